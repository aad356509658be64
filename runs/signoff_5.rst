signoff_5: sign-off of run route_4's first route
================================================

Run: ``signoff run signoff/herkimer_sm.toml --out build/signoff/herkimer_sm
-j 8`` from 02:50 UTC, with the configuration of commit 24cc125, on the
final database, netlist and GDS that ``make views FINAL_ROUTE=5_2_route``
made from the first route of run ``route_4`` (its repair route had crashed
the router). Then the project's own scripts on the same database, four
threads: ``make clock-report`` on the hand-off SPEF, ``slvt``,
``scan-shift`` and ``idle-power``. The figures were not recorded into
``runs/signoff.csv``, since the repair is not in this database.

Verdicts in the order they ended::

VERDICTS

Against run ``signoff_4``:

==================================== ===================== =====================
Item                                 signoff_4             signoff_5
==================================== ===================== =====================
Router markers                       3                     12 (Rect Only, trunk)
DRC (sampled windows)                0                     passed
LVS shorts / opens                   0 / 1                 0 / 0
Setup, func SS                       -45.5 ps, 90 ends     -22.9 ps, 125 ends
Setup TNS, func SS                   -1.35 ns              -0.80 ns
Hold, FF, both modes                 -12.0 ps, 9 ends      -7.8 ps, 3 ends
Hold, TT, both modes                 met                   -3.1 ps, 2 ends
Slew, SS                             12 pins, 0.331 ns     81 pins, 0.360 ns
Regional gate arrival                267 to 308 ps         123 to 125 ps
Insertion                            406 to 568 ps         241 to 396 ps
Skew across regions                  162 ps                154.2 ps
SLVT share                           7.80%                 9.70%
Idle power, SS 100 C / TT            9.2% / 6.3%          10.3% / 6.0%
==================================== ===================== =====================

The clock figures of ``signoff_4`` were read on a SPEF whose cuts had no
resistance, those of this run on one with the platform's resistances.

The worst paths (``runs/signoff_5_paths.txt``): setup from ``col_ready[1]``
into a deadline unit's shot register of region 0, whose clock arrives
before the mean that the port budget refers to; hold from ``scan_in[5]``
and ``scan_in[4]`` to the first flop of their chains. The slew misses are
a placement buffer driving 60 loads (net29274, 0.360 ns) and others whose
loads grew at routing, which the repair on the extracted wiring fixed on
its estimate, and the reset synchronisers' shared tie net. A new mutant
survives: the slave's new synchroniser taken down to one flop (survivor
109), which the interface's rule allows in simulation.

The pending rows of ``signoff_4`` on the open net and its parasitics no
longer had anything under them and are removed; the list now matches this
run.
