signoff_6: sign-off of the release chain (run route_6)
======================================================

Run: ``make signoff`` in a fresh clone of commit 302fe9a with an empty
build folder, from 06:04 UTC (run ``route_6`` is its chain). Sign-off ran
with ``-j 4`` from 08:20 and ended at 10:08 UTC. The target then stopped on
sign-off's exit status before the project's own measurements, which were
run next by hand in the same folder (``make clock-report`` on the hand-off
SPEF, ``scan-shift``, ``idle-power``, ``slvt``). The target now runs them
whatever sign-off's verdict.

Verdicts in the order they ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 95 s
   PASS  design       14 of 14 items passed, 154 s
   PASS  bench        17 of 17 items passed, 158 s
   PASS  coverage     3 of 3 items passed, 233 s
   PASS  equiv        6 of 6 items passed, 258 s
   PASS  grid         7 of 7 items passed, 421 s
   PASS  crossings    8 of 8 items passed, 612 s
   PASS  lvs          7 of 7 items passed, 732 s
   PASS  placement    4 of 4 items passed, 746 s
   PASS  rtl          6 of 6 items passed, 849 s
   PASS  gatesim      24 of 24 items passed, 1030 s
   PASS  drc          3 of 3 items passed, 2504 s
   PASS  macros       11 of 11 items passed, 2603 s
   PASS  mutants      2 of 2 items passed, 2711 s
   PASS  power        5 of 5 items passed, 3073 s
   OPEN  electrical   11 of 13 items passed, 3326 s
   PASS  parasitics   3 of 3 items passed, 3326 s
   FAIL  slack        38 of 42 items passed, 3334 s
   PASS  corners      11 of 11 items passed, 3335 s
   PASS  ir           2 of 2 items passed, 4729 s
   PASS  exceptions   3 of 3 items passed, 5594 s
   OPEN  clocks       20 of 22 items passed, 5594 s
   PASS  constrained  19 of 19 items passed, 5595 s
   PASS  sdc          24 of 24 items passed, 5596 s
   FAIL  routing      5 of 6 items passed, 6109 s
   PASS  goals        4 of 4 items passed, 0 s
   OPEN  record       21 of 22 items passed, 0 s
   SIGNOFF FAIL herkimer_sm (not signed off): 24 passed; failed: routing, slack; open: clocks, electrical, record

Routing fails only on its pending row, which no longer matches anything:
the router left no marker and the trunk's Rect Only markers are gone.
Slack fails on one row that the pending list did not hold, an output
setup miss of 5.6 ps at ``col_valid[10]``. The pending list has been
rewritten for this run.

================================ ===================== =====================
Item                             signoff_5             signoff_6
================================ ===================== =====================
Router markers                   12 (Rect Only)        0
LVS shorts / opens               0 / 0                 0 / 0
Setup, func SS                   -22.9 ps, 125 ends    -24.8 ps, 40 ends
Setup TNS, func SS               -0.80 ns              -0.25 ns
Output setup, func SS            met                   -5.6 ps, 1 end
Hold, FF, both modes             -7.8 ps, 3 ends       -1.4 ps, 2 ends
Hold, TT                         -3.1 ps, 2 ends       met
Slew, SS                         81 pins, 0.360 ns     12 pins, 0.335 ns
Clock slew, TT                   48.7 ps, 8 pins       61.5 ps, 26 pins
Wire length                      1.233 m               1.239 m
Standard-cell area               n/a                   21,564 um2
Power, TT full load              n/a                   195.4 mW
================================ ===================== =====================

The worst setup path (``runs/signoff_6_paths.txt``) runs from the register
file's ``max_aperture`` field through a tree of placement buffers and a
CKINVDCx8 that carry it to every column's merge unit. The field is
quasi-static and used in the same cycle, the class that a registered copy
per lane closed for ``FIELD_WIDTH``; a copy per region is the next RTL
change, with ``merge_timeout``, whose paths to the queues follow. The
setup class from ``col_ready``, which led every earlier run, is gone: the
port buffers now stand at their pins. The two hold misses capture on a
leaf whose clock pin sees 53 ps at FF. The clock slew at TT grew: the
repair upsized the slow leaves of the first route, and the second route
laid others long.

The clock report on the hand-off SPEF of this database (SS): the common
region 294.8 to 405.3 ps, the gated regions 303.6 to 354.9 ps, skew 110.6
ps (was 154.2), regional gates at 130.3 to 131.9 ps (met), sink transition
63.4 ps in the common region, port registers up to 39.3 ps from the mean
(common) and 31.3 ps (region 1). Scan shift passes on all 18 chains.
