Herkimer-SM integration notes
=============================

Herkimer-SM is delivered as one flat hard block, ``herkimer_sm``, and the
ASIC places four of them, each serving 16 columns. The die is
278.478 x 232.470 um (64,738 um2), and the core inside it is
276.318 x 230.310 um with a 1.08 um margin on every side. The outline was
frozen with the RTL at the size of the first full synthesis (the
specification, section Outline). Signals are routed on M1 to M7, M8 and M9
carry the supply, and the supply pins are on M9. All coordinates below are
in um from the southwest corner of the die, which is the origin of the LEF
abstract.

Figures from the layout come from release 1.0, the database of run
``route_13``, on which ``signoff run --release`` read SIGNOFF PASS (run
``signoff_13``). The block is not signed off, because two targets of the
requirements that only the project's clock report measures are missed:
clk_core insertion of at most 350 ps at every flop and SRAM (the common
region reaches 384.6 ps there, 368.6 ps at best in run ``route_14``) and
skew of at most 80 ps across all regions (108.5 ps there, 85.7 ps at
best). The clock and power figures are also in the Herkimer-SM clock and
idle-power report, which ``make handoff-report`` writes. The RTL as it now stands, with the repairs made since release 1.0,
has no finished layout yet: its chain ``route_17`` is not finished, so
no figure here comes from it.

Clocks
------

========= ========= =================== ======== ===================================
Clock     Frequency Source              Pin side Pin position
========= ========= =================== ======== ===================================
clk_core  1.06 GHz  chip PLL            west     y = 115.235 to 117.235, mid-height
clk_fab   400 MHz   fabric              east     within y = 45.104 to 187.360
clk_stage 125 MHz   stage controller    west     within y = 45.104 to 187.360
========= ========= =================== ======== ===================================

The three clocks need no phase relation in functional operation. For scan
shift the tester drives all three pins at 100 MHz, in phase, with
``scan_en`` and ``scan_mode`` at 1.

The block's own clock trees start at its clock pins, so the parent only
delivers each clock to its pin. The Liberty views carry the insertion of
each tree as its clock-tree path, and the parent's timer must not add it a
second time as source latency. The port budgets count from the mean clock
arrival at the block's registers, and the registers behind the ports are
held near that mean. At SS with extracted parasitics (run ``signoff_13``)
the arrivals are:

========= ================= ============= ===========================================
Clock     Arrival at sinks  Mean arrival  Port registers from the mean
========= ================= ============= ===========================================
clk_core  276.1 to 384.6 ps 327.8 ps      16.0 ps (common region), 20.1 ps
                                          (region 0), 14.1 ps or less (regions
                                          1 to 3), target 30 ps
clk_fab   138.9 to 152.4 ps 145.6 ps      not measured apart
clk_stage 66.1 to 68.1 ps   67.3 ps       not measured apart
========= ================= ============= ===========================================

The clk_core figures miss the insertion target of 350 ps in the common
region (regions 0 to 3 reach 303.1 to 349.1 ps). The SRAM clock pins count among the
sinks, so the clk_core figures at SS are estimates.

Resets
------

``rst_core_n``, ``rst_fab_n`` and ``rst_stage_n`` are active low, assert
asynchronously and are released inside the block through a synchroniser
on their own clock. Each can be used alone while the other domains keep
working, and no port of a domain takes a transfer while that domain is in
reset.

=========== ========= ============== ================================================
Reset       Clock     Minimum length Effect
=========== ========= ============== ================================================
rst_core_n  clk_core  32 ns          clears the pipeline, columns, log, counters and
                                     registers; the character table keeps its content
rst_fab_n   clk_fab   32 ns          returns the AHB slave to idle
rst_stage_n clk_stage 32 ns          clears the position-valid flag, so every column
                                     stays blanked until a new position has crossed
=========== ========= ============== ================================================

The 32 ns cover the longest round trip that a reset must clear, 22.2 ns for
``rst_fab_n``, and equal four clk_stage periods (the specification, section
Resets). The exact behaviour at the ports is in the Herkimer-SM interface,
section Resets. With ``scan_mode`` at 1 the pins reach the flops directly,
so the tester controls them.

Shot stream
-----------

The decompressor abuts the west edge and drives a 256-bit valid/ready
stream of four shot records per word. The block takes one word per
clk_core cycle as long as the stream keeps its contract:

* the four records of a word name four different columns, and no other
  record of the word names either column of an overlap shot's zone,
* a word holds at most one overlap shot,
* over any 64 consecutive words each column is named by at most 16
  records, and no column is named in more than five consecutive words,
* every column drains at least one shot in four cycles on average.

The limits on one column's records come from its six crossbar credits
(its held shot and five staging entries) and the single port of its queue
memory. A credit comes back five cycles after its delivery when the shot
leaves staging in the first cycle that it can, so five credits carry one
word per cycle for a column. Staged shots therefore win the port over
memory reads, except when the column's head is due a refill, that is when
no shot is on its way from the memory and the head is empty or its last
shot is on offer. That read comes at most once in four cycles and holds
the waiting shots, and with them every later credit, back by one cycle.
The sixth credit covers that cycle, and the word without the column that
must follow five in a row gives it back. The limit of 16 records in 64
words ends a burst before its refills can outnumber the words between its
runs. In the densest stream that the contract allows (runs of five, five,
five and one word with one word between them, 16 records in 19 words) a
column whose queue memory holds shots spends its last credit but never
waits for one, at each of the four phases of its refill reads (the
bench's backpressure run; a simulation of that stream, not a proof). A stream
that breaks the contract is still handled correctly, but costs cycles,
for example one extra cycle for each extra record for one column in a
word. The exact terms are in the Herkimer-SM
interface, section Throughput and back-pressure.

The decompressor also sends each column's shots in the order in which the
stage reaches their windows, and sends each shot less than 2^19 stage
counts before its window starts. The 20-bit position cannot tell the
passes of the stage apart, so these two rules place each window on a
pass; from then on the block counts the passes itself, and a shot that
waits in the block while the stage passes its window is logged, for up to
127 passes of stage travel (interface, sections What the stream carries
and Stage position and windows).

Pins
----

============ ======================================== ===== ============ =============================
Edge         Ports                                    Pins  Layers       Position
============ ======================================== ===== ============ =============================
west         clk_core, clk_stage, rst_core_n,         320   M4, M6       y = 45.104 to 187.360
             rst_stage_n, shot_in_*, stage_pos_gray,                     (clk_core as above)
             scan_en, scan_mode, scan_in, scan_out
north        col_shot, col_valid, col_ready and       536   M5, M7       over the SRAM pair channels
             col_blank of columns 0 to 7
south        the same of columns 8 to 15              536   M5, M7       over the SRAM pair channels
east         clk_fab, rst_fab_n, ahb_*                92    M4, M6       y = 45.104 to 187.360
============ ======================================== ===== ============ =============================

The pin placer is offered M4 and M6 on the west and east edges and M5 and
M7 on the north and south edges, at least two tracks apart, and uses both
layers of an edge. The LEF abstract of release 1.0 (``make views``) gives each pin's
layer and place.

A column port has 67 pins (64 of ``col_shot`` and one each of
``col_valid``, ``col_ready`` and ``col_blank``). The two columns of an SRAM
pair share the channel between their SRAMs, so 134 pins lie over each
channel:

======= ================= ================= ===================
Pair    North columns     South columns     x
======= ================= ================= ===================
0       0 and 1           8 and 9           18.300 to 52.886
1       2 and 3           10 and 11         87.326 to 121.912
2       4 and 5           12 and 13         156.352 to 190.938
3       6 and 7           14 and 15         225.378 to 259.964
======= ================= ================= ===================

The column drivers of the parent should sit opposite their channel. The
port budgets are in the specification, section Port budgets.

Keep-out
--------

The keep-out for the column array's process and temperature monitor is
the 25 x 25 um square from (99.107, 126.766) to (124.107, 151.766), centred
40% across and 60% up the core. The block places no cell in it or in a
5 um halo around it (94.107 to 129.107 by 121.766 to 156.766) and has no
rows there. It draws no wire and no supply shape on M1 to M5 inside the
square, where the floorplan sets routing obstructions.

What crosses the keep-out is the block's own wiring above M5: signal wires
on M6 and M7, which the crossbar's row buses may use there, and the supply
straps on M6, M7, M8 and M9. The LEF
abstract blocks every layer that the block uses over the whole block,
apart from M1 to M5 over the keep-out, which it leaves open for the
monitor. How the monitor's own signals and supply reach it is still open:
the block offers no channel to it, and M6 to M9 are blocked above it.

Supply
------

The grid is made of these straps, each pair of one VDD and one VSS strap:

====== ============ ======= ======================================================
Layer  Width        Pitch   Use
====== ============ ======= ======================================================
M1, M2 0.018 um     0.54 um rails along the cell rows
M5     0.12 um      5.4 um  straps over the cells; over each SRAM at 2.7 um, to
                            meet its M4 supply pins
M6     0.288 um     5.4 um  straps
M7     0.544 um     10.8 um narrow straps that carry the via stacks from M6 to M8
M8     1.6 um       10.8 um straps
M9     1.6 um       10.8 um straps, the block's VDD and VSS pins
====== ============ ======= ======================================================

The supply comes in through bump pads over the block, 16 um square on a
40 um pitch for each rail. VDD pad centres lie at (21.08 + 40i,
21.08 + 40j) and VSS pad centres at (41.08 + 40i, 41.08 + 40j), 20 and
40 um in from the core's corner, wherever the whole pad falls inside the
core. That gives 42 VDD pads (i = 0 to 6, j = 0 to 5) and 30 VSS pads
(i = 0 to 5, j = 0 to 4). Each pad lands on the M9 straps of its rail
under it over the whole 16 um, and sign-off's IR check feeds each of them
along that length (run ``ir_1``). The chip's bump map must put the pads
there. The VSS pads stop 40 um from the west and south edges, where the
VSS drop is highest.

The static drop limit is 3% per rail. Sign-off measures it at the typical
corner from the workload's power, and this level uses 1.82% on VDD
(12.7 mV) and 1.96% on VSS (13.7 mV) (run ``signoff_13``). That is 61% and
65% of the limit. The drop of the parent's grid, bumps and package adds
to it, so the parent has 1.18% on VDD and 1.04% on VSS left if the 3% is
to hold at every cell. A parent that needs more must ask for a denser bump
map over the block.

Power
-----

=============================================== ================= ================
Load                                            Figure            Source
=============================================== ================= ================
16 queue SRAMs at 3.0 mW each                   48 mW             estimate
4 character tables at 2.0 mW each               8 mW              estimate
block at TT, full-load window of the workload   198.0 mW          run ``signoff_13``
standard cells with all regions idle            12.1% of full     run ``signoff_13``
                                                load at SS 100 C,
                                                7.4% at TT
=============================================== ================= ================

The SRAM figures are the specification's estimates, which sign-off's
power check takes for each SRAM instance, because the fakeram models are
not real memories. The block's
198.0 mW is more than twice the early estimate of about 84 mW in the
specification (section IR budget), and the IR figures above rest on it.
The idle ratio comes from the idle-power script on the routed netlist
with extracted parasitics.

Scan
----

Flops are scan flops (SDFH) stitched by location into 18 chains. Every
scan port is on the west edge, and each chain starts and ends near it.

======== ========= ================ ===================================================
Chain    Clock     Flops            Ports
======== ========= ================ ===================================================
0 to 15  clk_core  1,597 to 1,598   ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]``
                                    to ``scan_out[15]``, chain k on ``scan_in[k]``
16       clk_fab   97               ``scan_in[16]``, ``scan_out[16]``
17       clk_stage 22               ``scan_in[17]``, ``scan_out[17]``
======== ========= ================ ===================================================

The lengths are those of run ``signoff_13`` (``make scan-shift``), where
every chain shifts. No chain mixes
clocks, so there are no lock-up latches. The SDFH cell has only an
inverted output, so the data inverts at every flop: a bit comes out of a
chain of odd length inverted. Synchroniser flops and the SRAMs are not
scanned. ``scan_en`` and ``scan_mode`` must be held at 0 in functional
operation.

Timing modes
------------

There are two SDC files, one per mode.

``constraints/func.sdc`` is functional operation. It defines the three
clocks as asynchronous, holds ``scan_en`` and ``scan_mode`` at 0, and sets
the port budgets from the mean clock arrival at the port registers. Every
crossing between the clocks and every reset input is bounded by
``set_max_delay -ignore_clock_latency`` of one clk_core period (943.3 ps),
with the hold check dropped on the same paths. Use it at SS for setup and
at SS and FF for hold.

``constraints/scan_shift.sdc`` is scan shift. It drives all three clock
pins at 10 ns in phase, holds ``scan_en`` and ``scan_mode`` at 1 and the
three reset pins released, and gives every port 40% of the period. Paths
between the clocks keep the functional bound of one clk_core period, with
no hold check, because no chain crosses a clock.
Use it for hold at FF and setup at SS on the shift paths.

Both files take the reference register for the port budgets from the
sign-off command's helper (``at_mean_arrival``), and expect the clock tree to be propagated
once it is built. The hand-off SDC files below are the same constraints
written out on the final layout, and need nothing else. At the parent, the
port budgets of the block stand for the paths outside it, and the parent's
own timing replaces them.

Hand-off views
--------------

``make views`` writes every view from the final database into
``build/herkimer_sm/views/``, and ``make views-check`` reads them back.

============================== ===================================================================
View                           Content
============================== ===================================================================
``herkimer_sm.gds``            the routed block with the kit's cells, the fakeram cells left empty
``herkimer_sm.lef``            outline, pins, M9 supply pins, and obstructions over the whole block
                               on every layer it uses, open on M1 to M5 over the keep-out
``herkimer_sm_slow.lib``,      one Liberty file per corner (SS, TT and FF), each written in its own
``herkimer_sm_typical.lib``,   timing session with the SPEF, in functional mode and without the
``herkimer_sm_fast.lib``       SDC's port drivers, so that the parent's own drivers count once
``herkimer_sm.v``              the final Verilog netlist without fill and taps, scan chains included
``herkimer_sm.spef``           the extracted parasitics of the routed block, from the kit's one
                               extraction corner
``herkimer_sm_func.sdc``,      each mode as sign-off reads it, written by the timer with the port
``herkimer_sm_scan_shift.sdc`` drivers and loads, and each port budget tied to the clock pin of
                               the register that lay nearest the mean arrival
============================== ===================================================================

The Liberty views hold functional mode only, so scan shift through the
block is timed on the netlist and SPEF with the scan shift SDC. The read
back instantiates the block from its LEF and Liberty files in a small top
level and times it from the top ports at each corner, reads each SDC on
the netlist and SPEF with nothing else loaded, and reads the GDS in
KLayout against the LEF's outline. It has been run on a stand-in block,
not yet on the final views.

What is estimated
-----------------

The fakeram SRAM models are typical only (0.7 V, 25 C). Every figure that
rests on them is an estimate: the SRAM access and setup times at SS and
FF, which timing derates by 10% instead of 5%, the clock figures at SS
that include the SRAM clock pins, and the SRAM power, which uses 3.0 mW
per queue SRAM and 2.0 mW per character table. The fakeram cells have no
layout, so the GDS holds them as empty cells, and real SRAMs must match
their LEF.
