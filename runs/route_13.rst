route_13: scattered leaves split, larger SRAM clock buffers, and the route fix stage
====================================================================================

Run: ``make signoff`` in a clean checkout, eight threads, 25 December.
Synthesis and placement ran from commit ``b836f61`` at 18:45 UTC and
gave byte for byte the placed database of chain ``route_11`` (the RTL,
synthesis and placement scripts are the same). The chain was built from
the tree stage at 20:00 UTC with commit ``11a58a2``: against chain
``route_11`` it splits the common region's scattered leaves (run
``cts_8``), leaves each SRAM's clock buffer on its net in the transition
repair (chain ``route_12``) and makes that buffer a BUFx16f (run
``cts_9``). Its route repair stage ended with 1,370 markers (below), so
the route fix stage (``5_4_fix``, ``flow/route_fix.tcl``) was written
and the chain went on from it in the same checkout at commits
``181c647`` to ``401319c``; the first two tries of that stage stopped on
a script fault (escaped net names) and on a DRT-1231 that the script did
not yet handle, each before writing a database. The stages before the
new one have the same inputs at ``401319c``, so their content stamps
held, and the figures are those of a clean build of ``401319c``.
``make signoff`` was stopped when its sign-off step started, and
``signoff run --release`` took that step's place (run ``signoff_13``).

Stage times: tree 323 s, repair 312 s, global route 530 s, first route
2,017 s, its extraction 64 s, repair and route 3,443 s, route fix
2,404 s, extraction 68 s, threshold swaps 426 s, final and GDS 49 s.

What the tool reported
----------------------

Tree (``4_1_cts``)::

   Leaf clock buffers moved beside their loads: 48
   Scattered leaves split: 49, into 57 new leaf buffers
   Leaf clock buffers moved beside their loads: 9
   Late branches retapped: 47

Repair after the tree (``4_2_repair``), placement estimate::

   worst slack max -148.47  worst slack min -38.48    (before)
   [INFO RSZ-0032] Inserted 2711 hold buffers.
   worst slack max 0.09     worst slack min 11.69

Global route with repair (``5_1_grt``): total overflow 0 / 0 / 0,
1,540,052 um of wire; worst setup -0.02 ps on one endpoint (a column
deadline unit's shot register in region 1), hold +8.01 ps.

First route: 38,953, 4,965, 2,805, 54, 2, 2, 0 violations in 33.6
minutes. Its extraction, then the repair (``5_4_route``)::

   Before repair, extracted first route
   worst slack max -11.17   worst slack min -5.26
   [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
   [INFO RSZ-0051] Resized 87 instances: 11 up, 0 up match, 0 down, 76 VT
   [INFO RSZ-0032] Inserted 595 hold buffers.
   After repair, placement estimate on the touched nets
   worst slack max 10.37    worst slack min 12.01

The clock-leaf step upsized 17 clock drivers whose loads saw over 40 ps
at SS on the first route.

The route repair stage's router, on 11,521 touched nets::

   Number of violations = 20327   (pass 0)
   Number of violations = 1370    (pass 1)
   [ERROR DRT-1231] Pin g_region\[3\]...u_queue.level\[1\]$_SDFF_PP0_/SI does not have access point
   detailed_route stopped on a pin without access point; the neighbours within 2 um, clock nets too, lose their wiring
   wiring removed from 28102 of 39623 nets of new, resized or moved cells
   Number of violations = 40486, 6082, 4199, 1419, 1370, 1370, 1370, 1370, 1370, 1370, 1370

The second router call, in the same session, stood at exactly the count
at which the interrupted call had stopped, from its fifth pass to its
last; the markers (142 shorts, 181 spacing, 322 end-of-line keep-outs,
626 rechecks, on 627 nets, 213 of them naming a supply net) may be the
interrupted call's, kept in the session, rather than shapes that the
second call laid. That was not settled: the stage had no check on its
markers, and the chain went on to its views.

Route fix (``5_4_fix``), a new session on the route repair stage's
database and marker report::

   markers left by the route repair stage: 1370
   round 1: 1370 markers, 9284 nets
   [ERROR DRT-1231] Pin g_region\[3\]...u_queue.staging\[1\]\[37\]$_DFFE_PP_/SE does not have access point
   round 1: detailed_route stopped on a pin of g_region\[3\]...staging\[1\]\[37\]$_DFFE_PP_ without access point;
            139 nets of the cells within 2 um lose their wiring
   Number of violations = 39116, 4712, 2829, 49, 1, 0
   round 1: 0 markers after the router

Threshold swaps on the fixed route's extraction (``5_5_vt``)::

   Before the threshold swaps, extracted wiring of the final route
   worst slack max -3.91    worst slack min 7.48
   Threshold round 1: 35 endpoints under 5.0 ps, 65 cells swapped
   worst slack max 5.72     worst slack min 7.48

Clock-pin transition at TT on the final database and the hand-off SPEF
(an OpenROAD query of every register, SRAM and clock-gate clock pin over
40 ps): one pin, the clock gate of the rewrite log's entry 2, 44.5 ps;
lane 3's ``out_record[10]`` of run ``signoff_11`` (60.0 ps) no
longer shows.

Diagnosis and decisions
-----------------------

- The leaf split and the larger SRAM buffers did what the tree stage's
  estimate said; the routed clock figures are in ``signoff_13.rst``.
- DRT-1231 struck both router calls of this chain, each on a scan pin
  of a queue register of region 3's second column, and one call of
  chain ``route_11``. Taking the wiring off the nets of the cells within
  2 um of the named cell lets the router through; the cause, why the
  kept wiring leaves such a pin no access point, is not known.
- The route repair stage still ends without a check on its markers; the
  route fix stage now stands between it and the extraction and fails if
  any remain.
