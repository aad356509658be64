route_9: the clock tree of run cts_5, and the in-session routing stage that crashed
===================================================================================

Run: ``make signoff`` from a clean checkout of commit ``d940bea``, eight
threads, 24 December from 21:45 UTC. The commit has the window field
copies of commit ``89e4770``, the clock tree of run ``cts_5`` (variant b:
stems of repeaters in the common tree and late gates retapped), and, as
its routing stage, the first route, repair and route repair in one
session (``flow/route.tcl``).

The routing stage crashed. Its first route was then repaired and routed
again by the two-pass stages of commit ``2fa886e`` (``flow/eco.tcl`` and
``flow/route_finish.tcl``), run by hand on the stage's saved first route
(``5_2_route.odb``), and ``make signoff`` went on from there in the same
checkout. Commit ``7cc05a6`` makes those two-pass stages the chain again,
so a clean ``make signoff`` of that commit runs the same steps; the one
difference is that the in-session stage renamed the trunk buffers (for
the SPEF reader) before the first route and the two-pass repair renames
them after it.

What the tool reported
----------------------

Clock tree (``4_1_cts``): as variant b of run ``cts_5``, line for line::

   Late branches retapped: 49
   Balance round 0: target 328.0 ps, worst branch 42.1 ps off, 30 gates moved, 28 moves undone

Repair after the tree (``4_2_repair``), placement estimate::

   worst slack max -109.86    worst slack min -44.12    (before)
   [INFO RSZ-0046] Found 5478 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5570 hold buffers.
   worst slack max -24.83     worst slack min 10.98     tns max -565.59

Global route with repair (``5_1_grt``)::

   worst slack max -41.21     worst slack min 8.06      tns max -2484.83

The worst endpoints on that database are the shot registers of region 1's
first column, from the col_ready[4] input (-20.4 ps on the placement
estimate); chain ``route_8``, with the previous tree, read the same class
(-32.5 ps), so it follows the placement of this commit, not the tree.

First route, in the routing stage: 38,083, 4,474, 2,443, 73, 4, 2, 2, 0
violations in 38 minutes. On its extracted wiring the first repair round
read and made::

   Round 1, before repair, extracted wiring
   worst slack max -34.37     worst slack min -0.66     tns max -1662.90
   [INFO RSZ-0059] Removed 2 buffers.
   [INFO RSZ-0040] Inserted 26 buffers.
   [INFO RSZ-0051] Resized 174 instances: 53 up, 0 up match, 0 down, 121 VT
   [INFO RSZ-0043] Swapped pins on 67 instances.
   [INFO RSZ-0049] Cloned 7 instances.
   [INFO RSZ-0032] Inserted 445 hold buffers.
   wiring removed from 864 of 1392 nets of new, resized or moved cells

and when the incremental global route ended, the router's pin access
crashed::

   Signal 11 received
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
    4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)
    8# drt::FlexPA::genInstRowPattern(...)

The repair of run ``route_session_1``, which the router took in the same
kind of session, had only inserted and resized cells. This one also
removed buffers, cloned gates and swapped pins; a removed buffer merges
two nets and a pin swap moves a net to another pin of an unchanged cell,
and neither net was counted as touched, so their kept wiring no longer
matched their pins. Commit ``7cc05a6`` leaves those three moves out of the
in-session repair and counts every net whose pins changed as touched; a
run of it on this chain's global route (``make route-repair-session``)
is recorded below.

Two-pass repair (``flow/eco.tcl``) on the saved first route: the same
repair as the crashed round (same figures, as the runs repeat exactly),
then every signal net's wiring removed and a fresh global route. The
second route:

38,646, 4,442, 2,390, 60, 3, 3, 0 violations in 38 minutes (44 minutes
for the stage). The repair's own report after the fresh global route
(-90.5 ps setup, -29.3 ps hold) times every net on the placement
estimate or stale values and is not a figure of the routed block; chain
``route_7`` read +11.2 and -43.1 ps there.

Clock report on the hand-off SPEF of the final database (SS), against
chain ``route_7`` (run ``signoff_7``) on the same kind of SPEF:

=============================== =================== ===================
Figure                          route_7             route_9
=============================== =================== ===================
Common region                   267.8-434.9 ps      294.6-400.4 ps
Skew across all regions         167.2 ps            105.8 ps
Region 0, 2 at most             352.7, 348.2 ps     369.5, 355.5 ps
Common sink transition          67.7 ps             70.5 ps
Port registers off the mean     45.0 (common),      45.3 (common); 17.4,
                                30.6, 37.2 (r0, r1) 23.1, 16.2, 10.0
                                                    (regions 0 to 3)
Regional gate arrival           124.4-125.6 ps      130.2-131.4 ps
=============================== =================== ===================

At TT the common region reads 232.9 to 321.5 ps with 68.2 ps of sink
transition, and every region meets insertion. The tree took the common
region's skew from 167 to 106 ps and every gated region's port
registers within the 30 ps target; insertion in regions 0 and 2 and the
common region's transition and port registers still miss.

Sign-off and the project's own measurements: ``runs/signoff_9.rst``.
