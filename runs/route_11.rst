route_11: the first route's repair with untouched wiring kept, leaf buffers beside their registers, ready_select
================================================================================================================

Run: ``make signoff`` from a clean checkout of commit ``5550cfd``, eight
threads, 25 December from 12:32 UTC. Against chain ``route_10``
(commit ``cbb0d60``) it has three changes: the first route is extracted
in a session of its own and repaired in a session that never extracts,
with the wiring of every untouched net kept (``5_3_extract``,
``5_4_route``; run ``route_keep_1``), in place of the second route of
the whole block; leaf clock buffers move beside their registers after
the tree (run ``cts_7``); and the deadline unit's port registers take
col_ready only at their select (run ``place_4``). The repair stage
stopped on DRT-1231 (below); commit ``36f8063`` changed only that
stage's script, and ``make signoff`` of ``36f8063`` in the same checkout
redid ``5_4_route`` and every stage after it. The stages before it have
the same inputs, so their content stamps held, and the figures are those
of a clean build of ``36f8063``.

Stage times: synthesis 218 s, placement 439 s, tree 376 s, repair 360 s,
global route 760 s, first route 2,293 s, its extraction 72 s, repair and
route 2,963 s, extraction 65 s, threshold swaps 442 s, final and GDS
53 s.

What the tool reported
----------------------

Tree (``4_1_cts``)::

   Leaf clock buffers moved beside their loads: 48
   Region 1: root repeater takes its mean from -14.2 to -1.2 ps off the regions' mean
   Late branches retapped: 46

Repair after the tree (``4_2_repair``), placement estimate::

   worst slack max -138.57  worst slack min -48.08    (before)
   [INFO RSZ-0032] Inserted 3314 hold buffers.
   worst slack max 0.08     worst slack min 11.69  tns max 0.00

(chain ``route_10``: -12.97 ps and 4,884 hold buffers).

Global route with repair (``5_1_grt``): total overflow 0 / 0 / 0,
1,546,245 um of wire::

   worst slack max 0.09     worst slack min 8.02   tns max 0.00

First route: 38,412, 4,817, 2,820, 65, 6, 6, 0 violations in 38.2
minutes. Its extraction (``5_3_extract``), then the repair
(``5_4_route``, ``flow/route_keep.tcl``)::

   Before repair, extracted first route
   worst slack max -3.48    worst slack min -0.61  tns max -9.55
   [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
   [INFO RSZ-0045] Inserted 7 buffers, 2 to split loads.
   [INFO RSZ-0051] Resized 65 instances: 19 up, 0 up match, 0 down, 46 VT
   [INFO RSZ-0032] Inserted 120 hold buffers.
   After repair, placement estimate on the touched nets
   worst slack max 0.67     worst slack min 12.00  tns max 0.00

The clock-leaf step upsized 25 clock drivers whose loads saw over 40 ps
at SS on the first route; the slowest was a leaf of lane 2's trim branch
at 91.1 ps.

DRT-1231
--------

In the stage of commit ``5550cfd``, 739 of 1,265 touched nets lost their
wiring, and the router stopped 1.5 minutes into its first pass::

   [ERROR DRT-1231] Pin g_region\[0\].u_region.g_column\[2\].u_column.u_queue.slot_record\[35\]$_DFFE_PP_/SE does not have access point

The register itself had not changed; its scan-enable net and the cells
round it (a placement buffer, the column's ready_select cells) are what
a repair changes. Commit ``36f8063`` takes the wiring off every signal
net with a pin on a cell within 0.5 um of a changed cell as well, and on
DRT-1231 once more within 2 um, clock nets included, before routing
again in the same session. With 0.5 um (5,861 cells, 10,333 nets without
wiring) the router stopped on the same pin; with 2 um (29,115 cells,
27,239 more nets) it went on::

   [INFO DRT-0199]   Number of violations = 38315.
   [INFO DRT-0199]   Number of violations = 4787.
   [INFO DRT-0199]   Number of violations = 2568.
   [INFO DRT-0199]   Number of violations = 43.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   elapsed time = 00:32:12

Its first pass counted as many violations as the first route's, so the
second call of the router in the session worked on far more than the
nets that lost their wiring; it took as long as a route of the whole
block. The cause of the missing access point was not found: the pin had
an access point in the first route, and the router names no reason.

Threshold swaps (``5_5_vt``) on the final route's own extraction, hold
timed with scan_en free::

   Before the threshold swaps, extracted wiring of the final route
   worst slack max -14.74   worst slack min 6.35   tns max -26.63
   Threshold round 1: 14 endpoints under 5.0 ps, 34 cells swapped
   Drivers of pins over the slew limit swapped to the super-low threshold: 0
   After the threshold swaps, extracted wiring of the final route
   worst slack max 5.78     worst slack min 6.35   tns max 0.00

Against chain route_10
----------------------

============================== ================== ==================
Figure                         route_10           route_11
============================== ================== ==================
Repair after the tree, setup   -12.97 ps          +0.08 ps
Hold buffers after the tree    4,884              3,314
Global route, setup            -8.06 ps           +0.09 ps
Final route before swaps       -30.41 / -7.99 ps  -14.74 / +6.35 ps
Final route after swaps        -13.60 / -7.99 ps  +5.78 / +6.35 ps
Slew pins on the final route   20                 0
============================== ================== ==================

(setup at SS / hold at FF, the flow's own extraction).

Sign-off of this database is run ``signoff_11``.
