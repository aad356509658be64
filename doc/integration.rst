Herkimer-SM integration notes
=============================

Herkimer-SM is delivered as one flat hard block, ``herkimer_sm``, and the
ASIC places four of them, each serving 16 columns. The block is a
rectangle 1.2 wide to 1 tall. Its size follows from the first synthesis
(the specification, section Outline), and the estimate before that is
about 219.5 x 182.9 um of core. Signals are routed on M1 to M7, M8 and M9
carry the supply, and the supply pins are on M9.

Clocks
------

========= ========= =================== ======== ==============================
Clock     Frequency Source              Pin side Notes
========= ========= =================== ======== ==============================
clk_core  1.06 GHz  chip PLL            west     reference clock, mid-height
clk_fab   400 MHz   fabric              east     asynchronous to clk_core
clk_stage 125 MHz   stage controller    west     asynchronous to clk_core
========= ========= =================== ======== ==============================

The three clocks need no phase relation in functional operation. For scan
shift the tester drives all three pins at 100 MHz, in phase, with
``scan_en`` and ``scan_mode`` at 1.

Resets
------

``rst_core_n``, ``rst_fab_n`` and ``rst_stage_n`` are active low, assert
asynchronously and are released inside the block through a synchroniser
on their own clock. Each must be held low for at least 32 ns, and each can
be used alone while the other domains keep working. Their effect is given
in the Herkimer-SM interface, section Resets, and the derivation of the
length in the specification, section Resets. With ``scan_mode`` at 1 the
pins reach the flops directly, so the tester controls them.

Shot stream
-----------

The decompressor abuts the west edge and drives a 256-bit valid/ready
stream of four shot records per word. The block takes one word per
clk_core cycle as long as the four records of a word name four different
columns, a word holds at most one overlap shot, the columns are evenly
spread over the stream, and every column drains one shot in four cycles.
A word that breaks the contract is still handled correctly, at one extra
cycle for each extra record for one column. The exact terms are in the
Herkimer-SM interface, section Throughput and back-pressure.

Pins
----

The stream, the stage position, clk_core, clk_stage, their resets and the
scan ports are on the west edge. The column ports of columns 0 to 7 are on
the north edge and those of columns 8 to 15 on the south edge, 536 pins
each. The AHB-Lite slave, clk_fab and ``rst_fab_n`` are on the east edge.
Pins on the north and south edges are on M5 and those on the west and east
edges on M4. The pin list by edge and the pitch are in the specification,
section Pins, and the port budgets in its section Port budgets.

Supply
------

The supply enters through bump pads over the block, 16 um square on a
40 um pitch for each of VDD and VSS. VDD pad centres lie at
(20 + 40i, 20 + 40j) um and VSS pad centres at (40 + 40i, 40 + 40j) um from
the southwest corner of the core, wherever the whole pad falls inside the
core. At the synthesised outline (275.6 x 229.8 um) that is 42 VDD and
30 VSS pads. The block's VDD
and VSS pins are its M9 straps. Sign-off models each pad by a row of feed
points along every M9 strap of its rail under it, one strap width (1.6 um)
apart over the 16 um overlap, because the pad lands on that whole length.

The static drop limit is 3% per rail. The block is flat, so the whole 3%
is its own. A parent that adds its own grid must share the limit out,
because the drops add.

Power
-----

=============================================== =================
Load                                            Estimate
=============================================== =================
16 queue SRAMs at 3.0 mW                        48 mW
4 character tables at 2.0 mW                    8 mW
standard cells at full load                     about 28 mW
block at full load                              about 84 mW
standard cells with all regions idle            at most 20% of
                                                full load
=============================================== =================

The standard-cell figure is an early estimate. The idle-power
script replaces it with the figure from the workload run on the routed
netlist, at SS and at the typical corner.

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

Both files expect the clock tree to be propagated once it is built. At the
parent, the port budgets of the block stand for the paths outside it, and
the parent's own timing replaces them.

Hand-off views
--------------

The Makefile builds every view from the routed block.

============ ==================================================================
View         Content
============ ==================================================================
GDS          the routed block with the kit's cells, the fakeram cells left empty
LEF          outline, pins, M9 supply pins and obstructions
Liberty      one file per corner (SS and FF), each written in its own timing
             session with SPEF loaded, so no two corners mix, in func mode
netlist      the final Verilog netlist, scan chains included
SPEF         the extracted parasitics of the routed block
SDC          ``func`` and ``scan_shift``, as above
============ ==================================================================

What is estimated
-----------------

The fakeram SRAM models are typical only (0.7 V, 25 C). Every figure that
rests on them is an estimate: the SRAM access and setup times at SS and
FF, which timing derates by 10% instead of 5%, and the SRAM power, which
uses 3.0 mW per queue SRAM and 2.0 mW per character table. The fakeram
cells have no layout, so the GDS holds them as empty cells, and real SRAMs
must match their LEF. The outline and the bump count above are estimates
until the first synthesis fixes the cell area.
