route_4: the new chain from synthesis, planned tree by default
==============================================================

Run: ``make views`` in a fresh build folder, eight threads, from commit
8b0d3e7 onward (the flow files the run used are those of that commit; the
route repair's neighbourhood of one row came in at d7dc6e7 before the repair
stage started). Synthesis, floorplan, placement and the clock tree are
described in runs ``place_3`` and ``cts_3``; this record follows the chain
from the repair after the tree.

Repair after the tree
---------------------

The first repair read the SDC before the tree had any wire estimate, and
the port budgets' reference register came out 21 ps past the mean
arrival. With it, the inputs from ``col_ready`` into the deadline units'
shot registers led setup at -43.9 ps and TNS was -15.3 ns over 915
endpoints. The same database timed with the SDC read after the estimate
showed the reference at 324.3 ps and the worst ``col_ready`` path at
-22.4 ps, so the stage was stopped, the order changed in
``flow/repair_cts.tcl`` and ``flow/global_route.tcl``, and the repair run
again::

   before repair   worst slack max -120.18   worst slack min -58.20
   after repair    worst slack max -17.81    worst slack min 10.11    tns max -620.86
   [INFO RSZ-0046] Found 4668 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4856 hold buffers.

Before repair the worst path is the crossbar head gate's enable, since the
gate now takes its clock from higher up the common tree. The 4,856 hold
buffers (14 with run ``cts_1``'s tree, 860 with run ``cts_2``'s) come from
the common region's early registers (down to 239 ps) capturing data
launched from the regions and the later common branches. Standard-cell
area grew from 21,240 to 21,771 um2 (2.5%).

Global route
------------

No overflow on any layer (M2 44.5%, M3 46.1%, 27.9% over all), wire
length 1.51 m. Repair against the route estimate::

   before repair   worst slack max -44.90   worst slack min -0.87   tns max -8668.79
   after repair    worst slack max -18.52   worst slack min 8.03    tns max -360.29

The worst endpoint is again a deadline unit's shot register fed by
``col_ready``.

First detailed route
--------------------

Ten passes in 37 minutes (run ``route_3``: seven passes in 2 h 7 min),
peak memory 22.8 GB with jemalloc, wire length 1.23 m, 1.55 million
vias::

   pass        0       1      2     3    4    5    6    7    8    9
   markers  36,870  4,417  2,353   80   22   22   12   12   12   12

All twelve markers are Rect Only on M5, at three joints of the trunk's
double-width wiring (``clk_core_trunk_0`` and ``clk_core_trunk_2``). None
is at the character tables, which now stand apart. The second route takes
the non-default rule off every net with a marker and routes it again at
the default width.

Timing on the first route's extracted wiring (the repair stage's own
report before any edit, SS for setup and FF for hold)::

   worst slack max -22.06   worst slack min -7.28   tns max -723.09

The clock report of this run is on the final database made from this
route, with the hand-off SPEF (``runs/route_4_clock_report.txt``): insertion
241 to 396 ps (missed in the common region, 294 to 344 ps in the regions),
regional gate arrival 123 to 125 ps (met), port registers within 26.3 ps of
the mean (met), skew across regions 154.2 ps (missed: the common region
alone spans 241 to 396 ps) and sink transition 53.0 ps in the common region
(missed). The repair's clock check shows why the common region misses
transition: the nets on which the balancing hung moved-up gates carry long
wires, up to 177 ps of transition at SS (``clk_split_38``). The balancing
has no limit on the stem it adds, which is the next thing to add to it.

Two other readings of the same wiring were wrong and are not used. The
report's own extraction in its session read 158 to 225 ps with the gates at
87 ps, about a third low against the written and re-read SPEF, with or
without resistance on the cuts; that mode now stops with an error. The
repair stage's SPEF read on the routed database before the trunk buffers
were renamed read 175 to 329 ps, since the trunk's names did not match. The
hand-off SPEF now gives the cuts the platform's resistances, as the repair
stage and sign-off do; its effect on the clock figures alone was not
measured.

Repair on the extracted wiring
------------------------------

The first try stopped at the start of setup repair::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The stage had just upsized the drivers of five slow clock nets (BUFx16f
to BUFx24), whose output pins then no longer met the incremental global
route. The stage no longer upsizes them and only routes their nets again.

The second try stopped at the same place without any clock change, so
the incremental global route itself fails on this fully routed database.
The stage now repairs without it and gives every net guides from a fresh
global route after its edits (nets that keep their wiring ignore them).
That try ran through::

   before repair   worst slack max -22.06   worst slack min -7.28   tns max -723.09
   after repair    worst slack max -16.20   worst slack min 5.06    tns max -346.92
   [INFO RSZ-0040] Inserted 50 buffers.
   [INFO RSZ-0051] Resized 260 instances: 77 up, 0 up match, 0 down, 183 VT
   [INFO RSZ-0032] Inserted 12 hold buffers.
   wiring removed from 789 nets
   wiring removed from 4502 more nets beside 308 new or resized cells

The after-repair figures use the placement estimate on the changed nets.
Nine pins stay over the 320 ps slew limit after repair, all on the three
reset pins' nets at the reset synchronisers' SETN and D pins (up to
340 ps on ``u_fab_reset``), which repair did not buffer.

The nine reset pins share one net with a single TIEHIx1 at the west edge
(x = 8 um), which synthesis gave to the SETN and D pins of all four reset
synchronisers from x = 8 to 244 um. Repair leaves a constant net alone.
One tie cell per load (``repair_tie_fanout`` after placement) is the fix;
it was not put into this chain, since any change to an early stage would
rebuild it.

Second route (route repair)
---------------------------

The router read the repaired database, took the trunk's rule off its two
marked nets, and found in its first pass that thousands of kept nets no
longer connected to their pins through the fresh guides::

   Error: net36417 1 pin not visited #guides = 10
   Error: checkConnectivity break, net col_shot[838]
   Completing 100% with 4502036 violations.
   Segmentation fault

With guides from a new global route, the wiring that the router keeps no
longer lies inside each net's guides, and it takes those nets as broken.
This is the second repair route that has failed on a routed database
(run ``route_eco_1`` was the first, with the incremental global route and
the original guides). The sign-off of this run therefore uses the first
route (``make views FINAL_ROUTE=5_2_route``), with its repair not applied:
setup -22.1 ps, hold -7.3 ps and the twelve trunk markers on its own
extraction. A repair route that keeps the original guides for untouched
nets and gets guides only for the changed ones is the next try.
