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

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  bench        17 of 17 items passed, 74 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 93 s
   PASS  coverage     3 of 3 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  gatesim      24 of 24 items passed, 622 s
   PASS  rtl          6 of 6 items passed, 675 s
   PASS  grid         7 of 7 items passed, 871 s
   PASS  mutants      2 of 2 items passed, 1139 s
   PASS  drc          3 of 3 items passed, 1260 s
   FAIL  lvs          7 of 8 items passed, 1379 s
   PASS  macros       11 of 11 items passed, 1452 s
   PASS  placement    4 of 4 items passed, 1948 s
   PASS  power        5 of 5 items passed, 2338 s
   PASS  crossings    8 of 8 items passed, 2473 s
   OPEN  electrical   7 of 13 items passed, 2890 s
   FAIL  parasitics   3 of 4 items passed, 2892 s
   FAIL  slack        37 of 42 items passed, 2897 s
   PASS  corners      11 of 11 items passed, 2897 s
   PASS  ir           2 of 2 items passed, 3115 s
   PASS  exceptions   3 of 3 items passed, 4600 s
   PASS  constrained  19 of 19 items passed, 4601 s
   OPEN  clocks       20 of 22 items passed, 4601 s
   PASS  sdc          24 of 24 items passed, 4602 s
   OPEN  routing      4 of 5 items passed, 5260 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       20 of 22 items passed, 0 s
   SIGNOFF FAIL herkimer_sm (not signed off): 22 passed; failed: lvs, parasitics, slack, record; open: routing, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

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

The FAIL verdict comes from rows that the run did not find: the pending
rows of ``signoff_4`` on the open net and its parasitics (nothing fails
under them any more), hold at TT (new in this run), and the record check,
which compares with the figures of run ``signoff_3`` in
``runs/signoff.csv`` (wire length and excepted endpoints changed). The
pending list has been rewritten for this run: the stale rows are gone, and
hold at TT, the clock slew (48.7 ps at TT on 8 pins), the trunk's Rect Only
markers and the record have rows. Routing reports the 12 markers and
notes that nets with a non-default rule were held to the LEF's spacing.
