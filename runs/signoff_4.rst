signoff_4: sign-off of the second route
=======================================

Run: ``signoff run signoff/herkimer_sm.toml -j 6`` from 18:50 UTC, with the
configuration of commit 07b60a1, on the final database, netlist and GDS of
run ``route_3`` (``make gds views``), in both modes at SS, TT and FF. The
run took 1 h 48 min, and for about 25 minutes of it the machine was also
running a router by mistake (a make call without ``DRT_FINAL_ITER=6``
started the second route again; it was stopped and the stamp restored).
The figures were not written to ``runs/signoff.csv``, since they are not
settled yet.

Verdicts in the order they ended::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  bench        17 of 17 items passed, 91 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 112 s
   PASS  coverage     3 of 3 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 288 s
   PASS  gatesim      24 of 24 items passed, 822 s
   PASS  rtl          6 of 6 items passed, 996 s
   PASS  power        5 of 5 items passed, 1192 s
   PASS  grid         7 of 7 items passed, 1378 s
   PASS  mutants      2 of 2 items passed, 1702 s
   FAIL  drc          3 of 7 items passed, 1788 s
   PASS  crossings    8 of 8 items passed, 2150 s
   FAIL  lvs          6 of 8 items passed, 2231 s
   OPEN  electrical   11 of 13 items passed, 2963 s
   FAIL  parasitics   0 of 3 items passed, 2965 s
   OPEN  slack        39 of 42 items passed, 2969 s
   PASS  corners      11 of 11 items passed, 2969 s
   PASS  macros       11 of 11 items passed, 2969 s
   PASS  exceptions   3 of 3 items passed, 5109 s
   OPEN  clocks       20 of 22 items passed, 5109 s
   PASS  constrained  19 of 19 items passed, 5110 s
   PASS  sdc          24 of 24 items passed, 5110 s
   PASS  ir           2 of 2 items passed, 5383 s
   PASS  placement    4 of 4 items passed, 5482 s
   OPEN  routing      3 of 5 items passed, 6463 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL herkimer_sm (not signed off): 22 passed; failed: drc, lvs, parasitics; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The FAIL verdict comes from items without a pending row: the open net and
its parasitics, and the pending rows of run ``signoff_3`` under which
nothing fails any more (DRC markers and LVS shorts). The pending list has
been rewritten for this run.

Against run ``signoff_3`` (first route, two passes):

==================================== ===================== =====================
Item                                 signoff_3             signoff_4
==================================== ===================== =====================
Router markers                       4,827                 3
DRC (sampled windows)                about 110 markers     0
LVS shorts / opens                   162 / 0               0 / 1
Setup, func SS                       -29.5 ps, 316 ends    -45.5 ps, 90 ends
Setup TNS, func SS                   -3.28 ns              -1.35 ns
Hold, FF, both modes                 -4.6 ps, 17 ends      -12.0 ps, 9 ends
Slew, SS                             38 pins, worst 1.2 ns 12 pins, worst 0.331 ns
Clock slew, TT                       125.6 ps, 52 pins     54.4 ps, 11 pins
IR drop VDD / VSS                    3.13% / 3.94%         1.85% / 1.94%
Power (TT, workload)                 193.3 mW              193.5 mW
Wire length                          1.26 m                1.26 m
==================================== ===================== =====================

The worst setup path now runs from the register file's field width into
lane 2's trim window (``u_control.u_register_file.u_field_width.value[3]``
to ``u_front_end.g_lane[2].u_stitch_trim.x_lower[9]``). The repair of run
``eco_1`` estimated -5.9 ps with the placement estimate on the nets it
changed, so the second route came out up to 40 ps slower than that
estimate on a few paths. A further timing repair on this route's extracted
wiring is the next step.

The open net is ``net38112``: sign-off's trace finds the pin
``_225677_/A`` on M1 at (159.92, 70.55) um not reached from its driver,
while the router counted the net as routed and reported no marker there.

Own measurements on the same database (``make clock-report``, ``slvt``,
``scan-shift``, ``idle-power``): the clock report is in
``runs/route_3_clock_report.txt``. Insertion is 406 to 568 ps, skew across
regions 162 ps, regional gate arrival 267 to 308 ps, the worst sink
transition 57 ps in the common region and under 40 ps in the regions, and
the common region's port registers lie 35.9 ps from the mean. SLVT is
7.80% of cells, idle power 9.2% at SS 100 C and 6.3% at TT, and all 17
scan chains shift.
