route_17: windows counted across stage passes, from a clean build
=================================================================

Run: ``make gds views`` in a clean build. The first attempt ran from
commit ``864435d`` (27 December, 09:18 UTC), the RTL with the stage pass
count, and was stopped after placement, when its worst paths were found
to be the new window-pass logic. The second ran from commit ``af7b0d3``
(10:06 UTC), with those paths shortened, and was stopped in the tree
stage after its placement showed the cost of the column offsets' wires
to the front end. The third ran from commit ``5b1eb97`` (10:46 UTC) and
was stopped in the tree stage when the CI run of that RTL failed its
four-state reset check at compile; the fourth runs from commit
``c195c03`` (11:38 UTC), whose only change is the form of the lane offsets'
select that Icarus could not compile. The function is the same in all
four. Synthesis and placement run at
twelve threads, the project's stages at eight. Sign-off function runs
(bench, mutants, coverage) shared the machine during the placements.

First attempt: synthesis and placement
--------------------------------------

Synthesis gave 170,072 cells against 147,807 for the RTL of chain
``route_16`` (both from ``synth_stat.txt``), with 29,403 flops against
27,423. The pass adds 8 bits to each crossbar, merge, staging and head
entry, 28 bits to each pipeline stage of the front end, two window starts
per lane and the 16 window bases beside the front end; most of the other
logic is the window bases' 16-to-1 selects per lane and the compares of
the passes. Placement took 1,737 s (734 s in ``route_16``) and ended with
its timing repair short of closure::

   Iter | ... |   WNS    |  StTNS   | EnTNS    | Viol | Worst
      0*| ... | -136.675 | -20244.5 | -91938.2 | 1491 | ...u_deadline.shot[34]$_SDFF_PP0_/D
  final | ... |  -27.367 | -14091.0 |  -4070.0 |  423 | u_front_end.lower_start[79]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

A report of the placed database (placement estimate, ideal clocks, SS)
read a worst slack of -37.8 ps and a TNS of -5,998 ps, with the worst path
of each group of endpoints:

=============================================== ========== ==========================================
Endpoints                                       Slack (ps) Path
=============================================== ========== ==========================================
``u_front_end.lower_start``                     -37.8      lane 3's overlap flop, 19 loads, zone, the
                                                           16-to-1 base select and the subtraction
``u_front_end.upper_start``                     -30.5      the same, one column on
``u_queue.slot_tag`` (region 3, column 0)       -31.6      fetch register, lo, the step from the shot
                                                           ahead's lo, the pass adder
``u_front_end.u_dispatcher.out_entry``          -27.2      queued write time compare into the overlap
                                                           decision, which now also selects a pass
``u_deadline.shot`` (region 0, column 2)        -26.3      region position through the window and pass
                                                           compares into ready_select
=============================================== ========== ==========================================

The overlap flop's path reached the base select at 336 ps, after four
buffers for its 19 loads, and the subtraction ended at 922.6 ps.

Fix (commit ``af7b0d3``): the trim stage gives a flop of its own that
says an overlap shot's zone lies below its tagged column, and the window
bases are selected by the record's own column and that flop; the trim
stage registers the taking pass with one back and one on, so the
dispatcher only selects; the deadline unit forms the step from the shot
ahead from the two records' y beside lo and selects among the ahead pass
and its neighbours. The bench passes every run on it.

Second attempt: placement
-------------------------

Synthesis gave 170,581 cells. The placer's repair ended at -95.8 ps, and
the report of the placed database read -169.1 ps (TNS -68,241 ps). The
worst path began at the offset register of region 0's column 2, which the
front end's window bases now also read across the die::

   offset[2]$_SDFFE_PP0P_/QN   fanout 5   19.7 fF   slew 306.9 ps   207.2 ps
   _168656_/Y (INVx1)                                slew 201.6 ps   392.8 ps
   ... 16 MAJx2 of the adder ...
   high_base[18]$_DFF_P_/D                                           1040.8 ps   slack -169.1 ps

The zone_below flop reached the 40 selects of the window bases through
three buffers at 434 ps (``upper_start`` -89.6 ps), and the path from lane
0's character table to ``kept_column`` read -99.1 ps. The tree stage was
stopped.

Fix (commit ``5b1eb97``): the front end keeps its own copy of the column
offsets, written by the register file's offset strobes, so no offset wire
crosses the die; the lookup stage picks each record's own offset and its
neighbours' by the one-hot column, and the trim stage only chooses between
those registers; the deadline unit's window test selects on past_low last.

Third attempt: placement
------------------------

Synthesis gave 172,292 cells. The placer's repair ended at -60.0 ps, and
the report of the placed database read -64.9 ps (TNS -48,277 ps):

=============================================== ========== ==========================================
Endpoints                                       Slack (ps) Path
=============================================== ========== ==========================================
``u_deadline.shot`` (region 1, column 1)        -64.9      region position through the window compare,
                                                           the offers and ready_select
``u_front_end.u_dispatcher.out_entry``          -61.4      queued write time compare into the overlap
                                                           decision, whose 30 loads take 100 ps of buffers
``u_queue.slot_tag`` (region 0, column 2)       -58.3      fetch register through lo and the chained pass
``u_front_end.upper_start``                     -29.3      offset select and subtraction
``u_deadline.late``                             -13.2      the mark of the slot that becomes the head
=============================================== ========== ==========================================

The offset wires were gone (no path from a column's offset register
among the worst). The three worst groups are logic of 20 to 25 levels;
the flow's repair after the tree closed a worst slack of -91.7 ps in
chain ``route_16``, so the tree stage was let run, until the CI failure
above stopped it.

Fourth attempt
--------------

Synthesis gave 169,019 cells, placement 172,527 (1,257 s). The placer's
repair ended at -8.65 ps, and the report of the placed database read a
worst slack of -11.0 ps and a TNS of -409 ps: ``u_deadline.shot`` -11.0,
``u_queue.slot_tag`` -9.8, ``upper_start`` -8.0, the dispatcher's
``out_entry`` -4.6 and ``lower_start`` -2.3 ps. The new paths are no
longer the worst by far; the three earlier placements differed mostly by
placement, not by logic.

Tree (``4_1_cts``, 2,135 s)::

   Scattered leaves split: 66, into 74 new leaf buffers
   Clock drivers upsized or split in rounds 0 to 9: 78, 49, 35, 24, 12, 6, 6, 4, 3, 4
   Clock transition over 38 ps: g_region[3].u_region.g_column[0].u_column.clk 113.4 ps,
      driver g_region[3].u_region.u_enable.u_gate.u_icg ICGx8DC_ASAP7_75t_SL, 2 pins
   (regions 1 and 2 likewise, 72.0 and 68.4 ps; clk_core_common 40.5 ps)

Clock report on the tree, placement estimate, slow corner
(``scripts/clock_report.tcl`` on ``4_1_cts.odb``, exit status 3):

========= ========= ======== ======== ===== ========== ============
Region    flops     min ps   max ps   skew  insertion  port regs
========= ========= ======== ======== ===== ========== ============
common    9,625     294.1    430.8    136.7 missed     40.7 ps
0         4,997     312.8    339.5    26.7  met        16.7 ps
1         4,997     314.9    328.2    13.3  met        15.2 ps
2         4,997     330.2    364.9    34.7  missed     33.7 ps
3         4,997     334.1    350.8    16.7  missed     13.8 ps
========= ========= ======== ======== ===== ========== ============

The report as the script wrote it is ``runs/route_17_clock_report.txt``.
Skew across all regions 136.7 ps (target 80), regional gates at 128.0 to
129.7 ps, every sink transition met, port registers missed in the common
region and region 2. The common region's spread comes from one branch: the
20 ``y`` registers of lane 3's ``cp_expand``, on the fine gate
``u_expand_gate`` (72 sinks, 46.4 um of average sink wire, no leaf
buffer), see the clock at 427.6 to 430.8 ps, while every other register of
the region sees it at 384.7 ps or earlier (the crossbar centre's next word
the latest). Those registers now also feed the window-start subtraction of
the trim stage, and the placer set them apart from the rest of their
gate's registers; the tree stage splits only scattered leaves of clock
buffers, not those of fine gates. Chain ``route_16``'s tree read 296.1 to
379.1 ps in the common region and 83.0 ps across all regions.

Repair after the tree (``4_2_repair``) starts from::

   worst slack max -174.79   worst slack min -72.81
   Found 1333 endpoints with setup violations.
   0* | ... | -174.790 | -25262.6 | -23858.7 | 1333 | u_front_end.u_crossbar_centre.u_next_gate.u_icg/ENA

against -91.69 and -58.33 ps in chain ``route_16``. The worst endpoint is
the enable of the crossbar centre's next-word clock gate. The repair
(1,657 s) ended at::

   final | 13 | 1694 | 153 | 14 | 158 | +0.1% | -18.550 | -14737.6 | -527.2 | 127 | u_front_end.upper_start[79]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   worst slack max -21.79    worst slack min 5.11

so setup is 21.8 ps short where chain ``route_16`` closed it (+0.10 ps),
with the worst endpoint behind lane 3's late ``y`` registers, while hold
needed 10 buffers against 2,724.

Global route with repair (``5_1_grt``, 1,659 s): total overflow 0 on
every layer (M2 53.1%, M3 52.9%, M4 43.1% used), 1,828,199 um of wire
(1,631,643 um in chain ``route_16``); before its repair -94.28 ps (TNS
-22,538 ps) and hold -12.76 ps, after it::

   final | 9 | 1520 | 231 | 8 | 202 | +0.1% | -18.755 | -15197.2 | -3140.7 | 460 | u_front_end.lower_start[79]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 151 hold buffers.
   worst slack max -18.75   tns max -3140.70   worst slack min 8.01

against -15.83 ps (TNS -191 ps) and +8.02 ps in chain ``route_16``. The
chain was stopped in its first route (``5_2_route``), so that the CI run
of the floorplan check's change had the machine; no routed database
exists. What follows for the next run: a
split of scattered fine-gate loads like that of leaves (or the lane's
``y`` registers kept beside their gate), and the timing of the crossbar
centre's gate enable against its early gate clock.

Cause of the late ``y`` registers
---------------------------------

The clock path of lane 3's ``y[14]`` on the tree database (capture side
of ``report_checks -format full_clock_expanded``, placement estimate,
SS) runs from the expand gate's ``GCLK`` (ICGx5, at 1,166.8 ps of the
second edge, that is 223.5 ps after it) through one stem buffer and then
eight ``BUFx12f`` in series, each driving only the next::

   u_expand_gate.u_icg/GCLK (ICGx5)        fanout 4   1166.8
   clkbuf_stem_205/Y (BUFx16f)             fanout 1   1186.5
   clkbuf_split_79/Y (BUFx12f)             fanout 1   1203.4
   clkbuf_split_78 ... clkbuf_split_67     fanout 1   12.3 to 12.4 ps each
   clkbuf_split_51/Y (BUFx12f)             fanout 3   1294.1
   clkbuf_3_2_0_..._expand_clk/Y (BUFx12f) fanout 7   1311.1
   y[14]$_DFF_P_/CLK                                  1313.2

The split buffers come from the tree stage's transition repair
(``repair_clock_transitions`` in ``flow/cts.tcl``). The expand gate is
at its largest size (ICGx5), and its net stayed over the 38 ps bound
(39.3 ps at the end), so each round gave it a sibling BUFx12f. A gate's
sibling hangs on the gate's own net, and the far load that each round
moved onto the new sibling was the sibling (or its stem) of the round
before: the chain grew by one buffer a round, about 98 ps in all, and
the net's transition did not change. Leaf buffers' siblings hang on the
net above, so they do not chain. The repair's split loop should leave
an earlier sibling and its stem on a gate's net where they are; this was
found after the chain's tree was built and is not in its database.

Fourth attempt, resumed: route, route repair and route fix
----------------------------------------------------------

``make gds views`` resumed the chain at its first route on 27 December
at 16:44 UTC, in the same checkout (commit ``f3af112``, whose stages up
to global route hash as those of ``c195c03``) and build folder, with the
tree as built (no change to the tree stage).

First route (``5_2_route``, 2,752 s): 49,048, 6,458, 4,119, 97 and 0
markers after passes 0 to 4.

Route repair (``5_4_route``, 4,849 s) on the first route's extraction
(``5_3_extract``, 89 s)::

   Before repair, extracted first route
   worst slack max -60.28   worst slack min -2.59   tns max -783.82
   [INFO RSZ-0045] Inserted 77 buffers, 2 to split loads.
   [INFO RSZ-0051] Resized 388 instances: 55 up, 0 up match, 0 down, 333 VT
   [INFO RSZ-0032] Inserted 417 hold buffers.
   After repair, placement estimate on the touched nets
   worst slack max -7.06    worst slack min 12.01
   [ERROR DRT-1231] Pin u_control.u_rewrite_log.g_entry\[2\].data\[66\]$_DFF_P_/SI does not have access point
   markers, second router call: 52,892, 9,356, 7,264, 3,177, then 3,080 in each of passes 4 to 10

Route fix (``5_4_fix``, 5,907 s, three sessions): the first two stopped
on DRT-1231 in their third pass, on the scan-enable pin of the register
file's ``log_field[9]`` and on the scan input of the rewrite log's
``g_entry[24].data[39]``; all three named registers stand on the east
side of the control block (x = 235 to 268 um, y = 99 to 112 um), and the
pins' nets (repair buffers of the scan enable and hold buffers of scan
hops) had kept their wiring. The third session, with the nets of the
cells within 2 um of all three rerouted as well (20,734 nets), ended
without a marker: 38,897, 3,021, 1,591, 18, 1, 1 and 0.

Threshold stage (``5_5_vt``, 507 s, on ``5_5_extract``, 98 s)::

   Before the threshold swaps, extracted wiring of the final route
   worst slack max -36.07   worst slack min 5.25
   Threshold round 1: 52 endpoints under 5.0 ps, 51 cells swapped
   worst slack max -9.44
   Threshold round 2: 27 endpoints under 5.0 ps, 0 cells swapped
   Drivers of pins over the slew limit swapped to the super-low threshold: 11
   worst slack max -9.44    worst slack min 5.25    tns max -35.83

Thirteen endpoints missed setup at SS. The five worst (-9.44 to -2.87
ps) run from lane 3's ``y[1]`` into the trim stage's ``lower_start`` and
``upper_start``, launched through the eight chained siblings below the
expand gate; then lane 2's character table into its stitch trim's
``kept_column`` (-3.59 ps, a 240 ps SRAM read and 20 levels of logic),
region 0's ``local_position`` into a deadline unit's ``shot`` (-2.29 ps)
and six more of -0.75 ps or less. The chain's final database and views
were not kept; a timing ECO stage (``5_6_eco``) was added.

Timing ECO on the final route (``5_6_eco``, 2,420 s, two sessions)
------------------------------------------------------------------

``flow/route_eco.tcl`` on the threshold stage's database and its
extraction::

   chained sibling clkbuf_split_79, _78, _77, _74, _72, _70, _67 removed: clkbuf_split_51 now on clk_stem_205
   net clk_stem_205 replaced by clk_eco_1
   After the chained siblings' removal, extracted wiring of the other nets
   worst slack max -3.59    worst slack min -19.64   tns max -11.42
   [INFO RSZ-0040] Inserted 1 buffers.
   [INFO RSZ-0051] Resized 10 instances: 2 up, 0 up match, 0 down, 8 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 12 hold buffers.
   After repair, placement estimate on the changed nets
   worst slack max -3.54    worst slack min 5.07     tns max -8.01
   changed cells: 22, nets on them or with changed pins: 54

With the chain gone, lane 3's ``y`` registers see the clock about 98 ps
earlier: their paths into the trim stage left the list of misses, and
the scan hops out of them lost the same at FF (the worst, -19.64 ps into
lane 1's ``lookup_record[61]/SI``), which 12 hold buffers mended. The
first session's router stopped in its first pass on DRT-1231, on the
scan-enable pin of the rewrite log's ``g_entry[30].data[39]`` (the east
side of the control block again; a scan-enable net was among the
touched ones). The second, with the nets of the cells within 2 um of it
rerouted as well (753 nets), ended without a marker: 1,606, 124, 50, 1,
1 and 0.

Useful skew (``5_7_skew``, 453 s, on ``5_7_extract``, 122 s)
------------------------------------------------------------

``flow/eco_skew.tcl`` on the ECO route's own extraction. Eleven endpoints
were under its 2 ps margin, on six leaves. Each line gives the figures
with the leaf at the low and at the regular threshold; "kept" there
means that the flavour passed the stage's conditions, and the stage
takes the low threshold where that meets the margin::

   leaf clkbuf_part_7 (lane 2's kept_column)       L: -3.45 -> 1.34   R: -3.45 -> 10.33, hold 28.40 -> 22.15
   clkbuf_leaf_138 of region 0, column 0           L: -2.37 -> 2.88, launched 211.95 -> 205.46, hold 25.11 -> 22.84
   clkbuf_leaf_175 of region 2, column 0           L: -1.64 -> 3.62, hold 17.17 -> 15.13
   clkbuf_leaf_116_clk_core_common_regs            L: -0.43 -> 6.15, launched 36.98 -> 29.29, hold 18.26 -> 15.43
   clkbuf_leaf_138 of region 2, column 0           L:  1.13 -> 6.36
   clkbuf_leaf_117_clk_core_common_regs            L:  1.23 -> 7.22
   Leaf clock buffers swapped to a slower threshold: 6
   After the skew swaps, extracted wiring of the timing ECO's route
   worst slack max 2.13     worst slack min 5.77     tns max 0.00

The final database has ``clkbuf_part_7`` at the regular threshold and
the other five at the low one (an OpenROAD query of the final database).
A first run of the stage took the regular threshold for all six (the
most setup into the leaf); it was stopped before its database was used,
and the stage was changed to take the smaller move (commit
``3823ed0``).
