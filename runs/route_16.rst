route_16: the repaired RTL with five staging entries per column, from a clean build
===================================================================================

Run: ``make gds views`` in a clean build of commit ``0aee160`` (the RTL
as it stands; the later commits of this record change tests, documents
and scripts only), 27 December from 01:01 UTC. The stock synthesis and
placement ran at twelve threads (``NUM_CORES``), the project's stages at
eight. A continuous-integration run shared the machine from 01:31 to
about 03:05 UTC, so the stage times of that window are longer than the
work alone needs.

The chain was not finished when the working session closed: it stood in
the route fix stage, which restarts the router after each DRT-1231 (a pin
without access point). No final database exists, and no sign-off run
has read this layout. Everything below is what the stages reported.

Stage times: synthesis 369 s, placement 734 s, tree 1,794 s, repair
485 s, global route 1,802 s, first route 3,849 s, its extraction 142 s,
route repair 6,031 s; the route fix stage was running.

What the tool reported
----------------------

Tree (``4_1_cts``)::

   Leaf clock buffers moved beside their loads: 49
   Scattered leaves split: 55, into 57 new leaf buffers
   Leaf clock buffers moved beside their loads: 18
   Clock drivers upsized or split in rounds 0 to 9: 68, 46, 33, 14, 6, 7, 4, 2, 3, 2
   Clock transition over 38 ps: clk_split_58 45.5 ps, driver clkbuf_split_58 BUFx24_ASAP7_75t_SL, 9 pins

Clock report on the tree, placement estimate, slow corner
(``scripts/clock_report.tcl`` on ``4_1_cts.odb``, exit status 3):

========= ========= ======== ======== ===== ========== ============
Region    flops     min ps   max ps   skew  insertion  port regs
========= ========= ======== ======== ===== ========== ============
common    8,522     296.1    379.1    83.0  missed     22.7 ps
0         4,697     313.3    342.4    29.0  met        19.8 ps
1         4,697     330.9    345.5    14.5  met        7.7 ps
2         4,697     335.1    354.6    19.5  missed     18.5 ps
3         4,697     334.1    350.4    16.3  missed     10.7 ps
========= ========= ======== ======== ===== ========== ============

Skew across all regions 83.0 ps (target 80), regional gates at 128.1 to
129.7 ps, every sink transition met. Chain ``route_15``'s tree on the RTL
before the fifth repair read 107.7 ps and missed the port registers of
regions 0 and 2 (run ``cts_11``); chain ``route_14``'s read 76.1 ps.

Repair after the tree (``4_2_repair``), placement estimate::

   worst slack max -91.69   worst slack min -58.33    (before)
   [INFO RSZ-0032] Inserted 2724 hold buffers.
   worst slack max 0.10     worst slack min 11.22

Global route with repair (``5_1_grt``): total overflow 0 on every layer,
1,631,643 um of wire; worst setup -15.83 ps (TNS -191.4 ps, 44
endpoints, the worst on region 0's deadline unit ``shot`` register), hold
+8.02 ps after 323 hold buffers.

First route: 41,348, 5,350, 2,881, 42, 5, 4, 4, 0 violations in 54.7
minutes of routing. Its extraction (``5_3_extract``): worst setup -20.21 ps, TNS
-99.63 ps, hold -2.51 ps.

The clock report on the first route's extraction (exit status 3) gave a
skew across all regions of 85.0 ps (chain ``route_14``: 87.0 ps on the same
kind of extraction). That extraction lacks the trunk's pins (671
STA-1652 warnings: the regional gates all read 87.0 ps) and its cuts
carry no resistance, so its arrivals read early and its sink transitions
(45.3 ps in the common region, 48.4 ps in region 0) are not judged here.

Route repair (``5_4_route``)::

   worst slack max -21.00 on region 2's enable register, 282 endpoints (before)
   Resized 61 instances, inserted 13 buffers
   [INFO RSZ-0032] Inserted 728 hold buffers.
   After repair, placement estimate on the touched nets
   worst slack max -2.27    worst slack min 12.00    tns max -5.39
   wiring removed from 13807 of 14552 nets of new, resized or moved cells
   Number of violations = 25865, 1818, 1390 (second pass)
   [ERROR DRT-1231] Pin ...g_column[1].u_column.u_deadline.miss_record[58]$_DFFE_PP_/SI (region 1)
   [ERROR DRT-1231] Pin u_control.u_rewrite_log.g_entry[19].data[21]$_DFF_P_/SI
   wiring removed from 36609 of 51161 nets (cells within 2 um), second router call
   Number of violations = 42836, ..., 1390 from the fifth pass to the last

Route fix (``5_4_fix``), as far as it ran::

   markers left by the route repair stage: 1390
   session 1: 1390 markers, 9755 nets; 25339, ..., 2047 violations;
              DRT-1231 on region 2, column 1's deadline late/SE
   session 2: 176 nets beside that cell too, 9906 nets; 25484, ..., 2037 violations;
              DRT-1231 on the rewrite log's g_entry[19].data[21]/SI
   session 3: 348 nets beside two cells, 10016 nets (running at 06:35 UTC)

Session 2 stopped on a pin that the route repair stage's router had
already named (``g_entry[19].data[21]/SI``). The fix stage counts only
the cells named in its own sessions, so seeding it with the route repair
stage's DRT-1231 cells would have saved that session; the stage was not
changed while the chain ran.

Measurements on the route repair's database (``5_4_route.odb``, before
the route fix and the threshold stage, neither of which adds or removes
a clock cell): ``scripts/slvt_share.tcl`` read 11.27% SLVT (17,946 of
159,204 standard cells; limit 28%), and ``scripts/clock_cells.tcl`` found
2,740 cells that drive a clock net from the three clock ports to the
sinks, all SLVT, and 557 dummy loads of the tree builder (321 SLVT, 120
LVT, 116 RVT).

Diagnosis and decisions
-----------------------

- The tree on this RTL is close to chain ``route_14``'s: 83.0 ps of skew
  on the estimate against 76.1, the port registers met, and the common
  region's latest registers 29.1 ps over the insertion target on the
  estimate. The two clock targets stay in the pending list.
- The route repair inserted 728 hold buffers, against 332 in chain
  ``route_14``, and its router stopped on DRT-1231 as in every chain
  since ``route_13``; its second call ended at 1,390 markers. The route
  fix stage then reroutes the markers' nets in fresh sessions.
- Not done in this session: the route fix to the end, the threshold
  stage, the final database and views, sign-off and the project's
  measurements on the final database. The chain resumes from the route
  fix stage with ``make gds views`` while the build folder is kept; the
  content stamps of every earlier stage hold at this commit's inputs.
