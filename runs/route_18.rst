route_18: the stage pass fixed at the offer and placed in the columns
======================================================================

Run: ``make gds views`` in the build folder, twelve threads for synthesis
and placement, eight for the project's stages. The first attempt ran the
content of commit ``e59361b`` (RTL of ``878b359``, tree stage of run
``cts_13``) from 28 December, 04:01 UTC, and was stopped in the first
detailed route at 05:34, after its global route, when the review of the
plan found that a shot read from the queue memory could take the wrong
pass (``doc/design_review.rst``, row 26). The second attempt runs from
commit ``7f2e604``, whose RTL mends that at the queue's write side, from
05:34.

First attempt
-------------

Synthesis gave 167,054 cells and 34,403 um2 (``synth_stat.txt``), against
169,019 cells for chain ``route_17``, and the floorplan check read 58.6%
before repair (59.5% on ``route_17``). Placement took 933 s. A report of
the placed database (placement estimate, ideal clocks, SS) read:

=========================== ============ ============
Figure                      ``route_17`` first attempt
=========================== ============ ============
placed cells                172,527      169,954
setup WNS                   -11.0 ps     -22.1 ps
setup TNS                   -409.4 ps    -3,520.7 ps
hold WNS (ideal clocks)     16.6 ps      20.7 ps
=========================== ============ ============

The worst paths ran from the dispatcher's queued write time into its
output entry (-22.1 ps) and, as on ``route_17``, from each region's
position register into the deadline units' port registers (-20.2 ps).

The tree stage took 1,712 s. ``scripts/clock_report.tcl`` on its
database (placement estimate, SS):

========================= ==================== ====================
Figure (SS, estimate)     ``route_17``'s tree  first attempt
========================= ==================== ====================
common region             294.1 to 430.8 ps    300.0 to 373.8 ps
region 0                  312.8 to 339.5 ps    312.5 to 341.0 ps
region 1                  314.9 to 328.2 ps    332.6 to 343.6 ps
region 2                  330.2 to 364.9 ps    333.7 to 369.9 ps
region 3                  334.1 to 350.8 ps    333.7 to 349.5 ps
skew across all regions   136.7 ps             73.8 ps
regional gates            128.0 to 129.7 ps    127.9 to 129.5 ps
port registers, common    40.7 ps              23.4 ps
port registers, region 2  33.7 ps              31.6 ps
========================= ==================== ====================

Region 2 alone stays over its marks. Its latest register, a fill register
of column 0 at (21.7, 19.2) um, sees the clock at 369.9 ps after six tree
levels below its gate, which zig-zag from the tree's root at (102.6,
59.7) um to x = 67.0, 89.6, 62.8, 38.5 and 25.3 um; the gate drives the
104 um to the root alone (52.4 ps) and the leaf, a BUFx8 with 16
registers, takes 42 ps.

The repair after the tree took setup from -64.3 ps to -11.0 ps (TNS
-337.7 ps) and hold to +10.7 ps. The global route had no overflow (1.763 m
of wire); its repair ended at -35.9 ps of setup (TNS -10,308 ps) and
+8.0 ps of hold on the global route's estimate, with lane 3's stitch
trim register ``x_lower[0]`` the worst endpoint. On the placement
estimate the same database reads -11.4 ps (TNS -70 ps), so most of the
gap is the global route's wire.

Second attempt
--------------

Runs from commit ``7f2e604`` (the queue's write-side check of each staged
shot's pass, commit ``3f5f3f6``), beside a CI run from 06:00, so its
stage times are longer than the first attempt's. Synthesis gave 170,165
cells, 34,810 um2 and 29,557 flops, against 167,054 cells and 28,965
flops: the check keeps the last pushed shot's y, pass and base flag and a
flag per staging entry, 37 flops a column with their logic. The floorplan
check reads 59.3%. Placement took 1,431 s, and its report (placement
estimate, ideal clocks, SS):

=========================== ============== ==============
Figure                      first attempt  second attempt
=========================== ============== ==============
placed cells                169,954        174,516
setup WNS                   -22.1 ps       -60.3 ps
setup TNS                   -3,520.7 ps    -25,492.3 ps
hold WNS (ideal clocks)     20.7 ps        20.1 ps
trial global route WNS      -90.7 ps       -115.3 ps
=========================== ============== ==============

Every one of the worst hundred paths runs from a region's position or
pass register (``local_position``, ``local_lap``) into the deadline
units' port registers ``shot``, 23 and 24 levels deep, the class that was
-20.2 ps on the first attempt. The deadline unit's window judgement is the
same in both; the second netlist is 4,562 cells larger, and the placer's
repair ended at -54.0 ps with 770 endpoints failing. The cause of the
40 ps between the two placements was not found in this session. The
chain goes on to the tree stage.

The tree stage took 1,511 s. ``scripts/clock_report.tcl`` on its
database (placement estimate, SS; ``runs/route_18_clock_report.txt``):

========================= ============== ==============
Figure (SS, estimate)     first attempt  second attempt
========================= ============== ==============
common region             300.0-373.8    279.2-371.5
region 0                  312.5-341.0    313.6-344.8
region 1                  332.6-343.6    332.1-344.3
region 2                  333.7-369.9    337.4-366.1
region 3                  333.7-349.5    341.2-353.2
skew across all regions   73.8           92.3
regional gates            127.9-129.5    128.5-130.1
port registers, common    23.4           30.4
port registers, region 2  31.6           23.7
========================= ============== ==============

The common region's latest register and the regional gates meet their
marks on this estimate; regions 2 and 3 miss 350 ps by 16.1 and 3.2 ps,
the skew misses 80 ps because the common region's earliest registers
came 20.8 ps earlier, and the common region's port registers miss 30 ps
by 0.4 ps. The routed figures, which decide, are not yet measured.

The repair after the tree took 2,001 s beside the CI run. It started at
-109.9 ps of setup and -39.8 ps of hold on the propagated clocks and
ended at -19.5 ps (TNS -3,369 ps, the worst endpoint the merge stage's
``push_lap`` in region 2) and +11.4 ps of hold.

Routing
-------

The chain was resumed from the global route on the same content, alone
on the machine apart from a CI run until 11:21. Stage times and results:

============== ======== ===========================================================
Stage          Time (s) Result
============== ======== ===========================================================
global route   2,587    no overflow, 1.784 m of wire; repair -26.8 ps to -9.25 ps
                        (TNS -10.4 ps), 238 hold buffers, hold +8.0 ps
detailed route 4,136    0 markers after the fourth pass
extraction     161
route repair   5,417    on the extraction -9.37 ps of setup (TNS -151.7 ps) and
                        -1.32 ps of hold; 56 buffers, 285 cells resized, 758 hold
                        buffers; +2.01 ps and +12.0 ps on the estimate of the
                        touched nets
route fix      8,298    three sessions, 0 markers
threshold      93 + 491 on the extraction -1.86 ps (TNS -6.5 ps) and +1.11 ps of
                        hold; 55 cells swapped, then +1.20 ps of setup
============== ======== ===========================================================

The route repair's router stopped on DRT-1231 (a pin without access
point, the scan enable of column 3's staging register in region 3) on
its first pass over the 18,210 nets whose wiring the repair had removed. The wider round then took the wiring off 41,372
nets within 2 um of a changed cell, and the router ended its passes at
21,839 markers, unchanged from its fourth pass on, as in chains
``route_13`` and ``route_14``. The route fix rerouted the 90,373 nets
named by the markers or beside them. Its first two sessions stopped on
DRT-1231 at scan inputs (column 2's ``mark_position[24]`` in region 0,
then the crossbar's ``next_entry[210]``), and the third, with the nets
beside all three pins rerouted too, ended at 0 markers after seven
passes. These stops took most of the chain's time after the first route.

The timing ECO (``flow/route_eco.tcl``, 1,567 s) removed six chained
tree siblings; the extracted wiring of the other nets then read -4.14 ps
of setup and -9.05 ps of hold, and its repair (2 cells resized, 33 hold
buffers) reached +1.34 ps and +5.21 ps on the estimate of the changed
nets. Its router ended at 0 markers in one session. On that route's
extraction the useful-skew stage (425 s) read +1.22 ps of setup and
+4.23 ps of hold, and one leaf buffer (``clkbuf_part_2``, to the low
threshold) took setup to +5.45 ps. The final database and GDS followed
(62 s), and the views were being written when this record was written;
sign-off has not yet run on the result.

``scripts/clock_report.tcl`` on a copy of the final database and the
hand-off SPEF (SS, ``runs/route_18_final_clock_report.txt``), against
chain ``route_17`` on its own hand-off SPEF:

========================= ============== ==============
Figure (SS, routed)       ``route_17``   ``route_18``
========================= ============== ==============
common region             323.9-428.8    309.3-418.1
region 0                  340.7-365.3    339.9-373.2
region 1                  329.7-350.8    340.5-361.7
region 2                  358.5-389.6    362.7-385.6
region 3                  350.5-373.3    361.9-380.8
skew across all regions   104.9          108.9
regional gates            150.4-152.3    149.0-152.1
port registers, common    47.7           27.5
port registers, region 2  34.6           20.5
========================= ============== ==============

The port registers now meet 30 ps in every region. The regional gates
still see the clock about 21 ps later than on the tree's placement
estimate (128.5 to 130.1 ps), as on ``route_17``, although the trunk no
longer detours round the keep-out, so the detour was not the whole
cause; the routed trunk has not yet been examined. Every region's latest
register stays over 350 ps and the common region over release 1.0's
384.6 ps, about 20 to 45 ps later than the estimate throughout.

