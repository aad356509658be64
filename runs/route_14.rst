route_14: shared feeds in the common region's tree, and a route fix stage in fresh sessions
=======================================================================================

Run: ``make signoff`` in a clean checkout of commit ``b1690f0``, eight
threads, 26 December from 04:00 UTC. Synthesis and placement gave byte
for byte the placed database of chain ``route_13``. The tree stage builds
the common region's late gated branches on shared feeds (run ``cts_10``)
and gave the tree of that run's variant e. The route fix stage of that
commit ended each of its three rounds at exactly 1,005 markers, so the
chain was stopped at 07:35 UTC, the stage was changed to start a fresh
session after each DRT-1231 (commit ``5403af2``), and ``make signoff``
went on from it in the same checkout at that commit. The stages before it
have the same inputs at ``5403af2``, so their content stamps held.

Stage times: tree 622 s, repair 312 s, global route 615 s, first route
2,089 s, its extraction 73 s, repair and route 3,517 s.

What the tool reported
----------------------

Tree (``4_1_cts``)::

   Leaf clock buffers moved beside their loads: 47
   Scattered leaves split: 49, into 57 new leaf buffers
   Leaf clock buffers moved beside their loads: 9
   Feed round 0: target 332.9 ps, 16 new groups, worst group 12.2 ps off, 4 feeds moved
   Feed round 1: target 332.9 ps, 2 new groups, worst group 10.8 ps off, 2 feeds moved
   Feed round 2: target 332.9 ps, 1 new groups, worst group 12.2 ps off, 0 feeds moved
   Feed round 3: target 332.9 ps, 1 new groups, worst group 12.2 ps off, 0 feeds moved

Clock report on the tree, placement estimate: common region 288.4 to
364.5 ps, regions 0 to 3 312.4 to 354.9 ps, skew across all regions
76.1 ps (97.2 ps on chain ``route_13``'s tree).

Repair after the tree (``4_2_repair``), placement estimate::

   worst slack max -110.05  worst slack min -49.02    (before)
   [INFO RSZ-0032] Inserted 5053 hold buffers.
   worst slack max -1.33    worst slack min 11.13

The hold repair inserted 5,053 buffers against 2,711 in chain
``route_13``: the worst hold slack before repair was -49.0 ps against
-38.5 ps, on about as many endpoints (4,942 against 5,107).

Global route with repair (``5_1_grt``): total overflow 0 / 0 / 0,
1,538,043 um of wire; worst setup +0.01 ps, hold +8.01 ps.

First route: 38,494, 4,559, 2,567, 64, 0 violations in 34.8 minutes.
Its extraction, then the repair (``5_4_route``)::

   Before repair, extracted first route
   worst slack max -17.63   worst slack min 1.18
   [INFO RSZ-0032] Inserted 332 hold buffers.
   After repair, placement estimate on the touched nets
   worst slack max 10.09    worst slack min 12.01

The clock report on the first route's extraction (whose cuts carry no
resistance, so every arrival reads about 37 ps early) gave a skew across
all regions of 87.0 ps, against 109.1 ps for chain ``route_13`` on the
same kind of extraction, which read 108.5 ps on its hand-off SPEF.

The route repair stage's router stopped on DRT-1231 (a deadline unit's
``offset[9]/D`` in region 0 and the queue's ``level[1]/SI`` in region 3,
column 1, the pin of chain ``route_13``), and its second call stood at
1,264 markers from its fifth pass to its last.

Route fix, as committed at ``b1690f0`` (one session)::

   markers left by the route repair stage: 1264
   round 1: 1264 markers, 8696 nets
   [ERROR DRT-1231] Pin u_front_end.u_row_bus.xbar_bus\[515\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin g_region\[0\]...u_deadline.miss_position\[1\]$_DFFE_PP_/SI does not have access point
   round 1: ... 184 nets of the cells within 2 um lose their wiring
   round 1: 1005 markers after the router
   round 2: 1005 markers, 7250 nets
   round 2: 1005 markers after the router

Each call after the stopped one ended at exactly 1,005 markers, from its
fifth pass on, whatever nets were rerouted; the markers of round 1's
report and round 2's appear to be the stopped call's. Chain ``route_13``'s fix
stage got through the same retry to 0 markers, so the stale markers do
not follow every retry.

Route fix at ``5403af2``, a fresh session after each DRT-1231::

   session 1: DRT-1231 on xbar_bus[515]/SI and a deadline unit's miss_position[1]/SI
   session 2: 330 nets beside them rerouted too; DRT-1231 on the rewrite log's
              g_entry[28].data[80] and lane 3's out_record[2]
   session 3: 717 nets beside the four cells rerouted too

The third session was still routing when this record was written; the
record is completed when the chain reaches its final database.
