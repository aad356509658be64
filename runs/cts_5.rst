cts_5: stems of repeaters in the common tree, and late gates retapped
=====================================================================

Runs: ``flow/cts.tcl`` (stage ``4_1_cts``) in four variants on the placed
database of commit ``d371178`` (the placement of chain ``route_8``), eight
threads, 24 December from 21:20 UTC, each followed by ``scripts/clock_report.tcl``
at SS on the placement estimate. The base is that chain's own tree stage
(the script of commit ``2fa886e``). Variants a and b differ from it only
as described below; variant b is committed in ``d940bea`` and is the tree
of chain ``route_9``.

What the routed tree of run ``signoff_7`` showed
------------------------------------------------

A listing of every common-region sink on the hand-off SPEF of run
``signoff_7``, with the chain of clock cells above it, gave the cause of
the common region's late arrivals. The hub's common net drove eight loads
spread over 230 um (x 23 to 255 um, 22 to 32 um below the hub), six of
them split-off siblings that the transition repair had placed at the
centroid of their far loads and fed straight from the hub's net::

   clk_core_common_buffer/Y   BUFx16f (129.2,138.8) out arr 118.3 slew 55.0
   clkbuf_split_79/A          BUFx12f (255.3,115.8) in  arr 202.8 slew 252.7
   clkbuf_split_75/A          BUFx12f ( 23.0,107.2) in  arr 177.5 slew 187.3
   clkbuf_regs_0_/A           BUFx16f (133.7,110.4) in  arr 160.2 slew 143.5
   clkbuf_0_clk_core_common/A BUFx24  (135.8,111.0) in  arr 164.0 slew 153.2

So every common-region sink lost 42 to 85 ps on the hub's own net. The
fine-grained gates' clock pins came at 232 to 318 ps, and a gate whose
branch takes 100 ps (a few hundred registers) then put its registers up
to 435 ps. The character tables were hung on a "leaf" that fed only
fine-grained gates, levels above the registers, and saw the clock at
267.8 ps, 75 ps before the registers around them.

Changes
-------

a. A split-off sibling more than 30 um from the buffer it relieves is
   fed through a stem of BUFx16f repeaters, the first beside that buffer
   and then one every 50 um, as the trunk is; the net above sees one pin
   beside its driver. A character table hangs only on a leaf that clocks
   registers.
b. As a, and each fine-grained gate whose branch arrives more than 8 ps
   after the regions' mean is retapped before the balancing: it takes its
   clock from the net of the common tree or trunk whose driver's arrival,
   plus a stem of repeaters to the gate (25 ps a stage), best gives the
   arrival its branch needs. 49 of 103 gates were retapped, the first row
   bus gate from 321.8 to a wanted 226 ps::

      Retapped u_front_end.u_row_bus.g_row\[0\].u_row_gate.u_icg: branch 95.9 ps late,
         clock pin 321.8 ps, wanted 226.0 ps, estimate 224.3 ps from clknet_0_clk_core_common_regs
      Late branches retapped: 49
      Balance round 0: target 328.0 ps, worst branch 42.1 ps off, 30 gates moved, 28 moves undone

   Before the retapping, the balancing's worst branch was 87.7 ps off.

Figures
-------

Clock report at SS on the placement estimate, the same placement for all
three:

========== ============= ====== ========= ============== ======================
Variant    Common (ps)   Mean   Skew, all Common ports   Max tran (common)
========== ============= ====== ========= ============== ======================
base       267.1-511.5   339.7  244.4     36.6 (MISS)    37.1
a          276.8-427.3   335.4  150.5     51.6 (MISS)    37.1
b          284.9-370.7   328.3  85.8      15.9 (met)     37.1
c          284.9-370.7   328.3  85.8      15.9 (met)     37.1
d          276.2-497.5   341.0  221.3     28.3 (met)     37.1
e          270.8-362.2   315.8  91.4      41.6 (MISS)    37.4
========== ============= ====== ========= ============== ======================

Variant c is b with a split below a gate moving the near half to a
sibling too, so that both halves sit one stage below the gate; no gate
reached the split, so the tree equals b's. Variant d is b with stems only
beyond 60 um and a repeater every 60 um: shorter stems went back onto
the nets above, split nets reached 74.6 and 77.0 ps of transition in the
stage's own listing, and the common region spread to 497.5 ps. Variant e
is b with two trunk stages of 76 um in place of three of 51 um: every
region came 11 ps earlier (regions 0 and 2 at 352.7 and 345.4 ps at most),
but the retapping then chose other taps, and the common region's port
registers lay 41.6 ps from the mean. None of c, d and e is in the flow.

The hub's common net fell from 142 ps of transition (run ``cts_4``) to
47.3 ps in variant a. In variant b every region's port registers lie
within 23.1 ps of the mean (target 30), and skew across all regions is
85.8 ps against 80. Regions 0 to 3 are unchanged by the variants
(311.5-363.8, 307.5-333.6, 333.0-356.6 and 327.1-349.8 ps), so insertion
still misses 350 ps in regions 0 and 2 and in the common region.

What is left
------------

The latest common sinks are inside single branches: the lanes' trim
branches spread from 317 to 371 ps among their 90 registers, since the
transition repair hangs a split half one stage (and, with a stem, more)
below the gate. The trees of regions 0 and 2 reach 364 and 357 ps. These
figures are on the placement estimate; the clock report counts a target
as met only on the routed database's extracted parasitics (chain
``route_9``).

Clock report of variant b: ``runs/cts_5_clock_report.txt``.
