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

Route fix at ``5403af2``, a fresh session after each DRT-1231, 6,960 s
in all::

   session 1: 1264 markers, 8696 nets; DRT-1231 on the row bus's xbar_bus[515]/SI
              and region 0's deadline miss_position[1]/SI
   session 2: 330 nets beside them too, 8977 nets; DRT-1231 on the rewrite log's
              g_entry[28].data[80] and lane 3's out_record[2]
   session 3: 717 nets beside four cells, 9274 nets; DRT-1231 on g_entry[2].data[11]
   session 4: 892 nets beside five cells, 9395 nets; DRT-1231 on g_entry[21].data[43]
   session 5: 1061 nets beside six cells, 9555 nets
   Number of violations = ..., 890, 9, 0
   round 1: 0 markers after the router

Each session named new cells, four of six in the rewrite log's entry
registers, whose gates run ``cts_10`` put on shared feeds. Whether the
feeds or the extra hold buffers crowd those pins was not looked at, and
why kept wiring leaves such a pin no access point is still not known.

Threshold swaps on the fixed route's extraction (``5_5_vt``)::

   Before the threshold swaps, extracted wiring of the final route
   worst slack max -18.90   worst slack min 5.57
   Threshold round 1: 17 endpoints under 5.0 ps, 12 cells swapped
   worst slack max 5.89

The project's own measurements on the final database and the hand-off
SPEF (``make signoff`` was stopped when its sign-off step started, so no
full sign-off run has read this database yet). Clock report, slow
corner, against chain ``route_13`` (run ``signoff_13``):

========= ================== ================== ============
Region    route_13           route_14           target
========= ================== ================== ============
common    276.1-384.6 ps     283.0-368.6 ps     350 ps
0         303.1-325.5 ps     300.1-324.0 ps     350 ps
1         318.9-332.8 ps     319.1-333.1 ps     350 ps
2         326.6-349.1 ps     322.9-346.2 ps     350 ps
3         311.5-330.7 ps     321.7-341.2 ps     350 ps
========= ================== ================== ============

Skew across all regions: 85.7 ps at SS (108.5 ps), 67.3 ps at TT (87.0
ps), target 80 ps. Sink transition at most 39.7 ps at SS and 33.8 ps at
TT, regional gates at 121.5 to 123.2 ps, port registers at most 23.6 ps
off their region's mean: met. SLVT share 11.57% (17,495 of 151,171
cells), scan shift passed, idle power 11.8% at SS and 7.1% at TT (limit
20%).

Diagnosis and decisions
-----------------------

- The shared feeds took the skew across all regions from 108.5 to 85.7
  ps at SS and met it at TT; at SS it stays 5.7 ps over the target, and
  the common region's latest pin 18.6 ps over the insertion target. Both
  stay in the pending list with these figures.
- The route fix stage reached 0 markers only in fresh sessions, five of
  them. The DRT-1231 cells differ from session to session, so naming
  them ahead is no cure; the cause is open.
- ``signoff run --only timing`` on this database (run ``timing_14``,
  six checks side by side, from 09:49 UTC) read slack, parasitics and
  corners as passed (42 of 42 slack items: setup and hold met at SS, TT
  and FF in both modes) and failed electrical on max slew at FF: seven
  pins up to 0.3216 ns against 0.32 ns, the worst ``_143128_/A``, in
  both modes. Its clocks check had not ended when this record was
  written. No full sign-off run has read this database, so release 1.0
  (chain ``route_13``) stands; the slew miss needs a driver upsized on
  the routed database before a release.
