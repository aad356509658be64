cts_10: shared feeds for the common region's late branches
=========================================================

Run: ``flow/cts.tcl`` in seven variants on the placement of chain
``route_13`` (the same ``3_place.odb`` that a clean build of commit
``b1690f0`` gives), eight threads (variant g four), 26 December from
02:53 UTC, into a scratch folder. The clock report read each tree on the
placement estimate at the slow corner, and an OpenROAD query listed every
gated branch of the common region with its registers' arrivals and depth
below the gate.

Diagnosis
---------

On chain ``route_13``'s tree the common region read 279.1 to 376.3 ps on
the estimate (384.6 ps on the routed SPEF). Three groups of registers made
the late tail:

- The rewrite log's 32 entry gates (88 registers each) saw the clock at
  262 to 284 ps, and their registers at up to 376.3 ps. The balancer had
  retapped them one at a time onto three nets of the common tree (nine on
  ``clknet_1_1_0_clk_core_common_regs``, eight on ``clk_split_47``, seven
  on ``clk_stem_20``), each with a stem of its own, and they came 15 to
  35 ps after the arrival that its estimate promised.
- The crossbar's ``next_gate`` branch spread from 279.1 to 374.3 ps, three
  to seven buffers below the gate. A level-one buffer of its tree with one
  register and eleven leaf buffers had been moved onto that register at
  x = 12 um, because leaf relocation counted only registers. Its leaves
  lie at x = 13 to 71 um, and the transition repair then split it twice,
  each sibling at the centroid of loads on both sides of it, so that the
  stems ran west and back east.
- Free registers of the common tree reached 373.1 ps through the same
  kind of zig-zag (the stage synchroniser's leaf at x = 7 um, nine buffers
  below the hub).

Fix
---

- Late gates within 30 um of each other whose branches want their clock
  within 12 ps are grouped, up to eight a group. Each group gets one
  BUFx12f at its centroid, fed through a stem from the net that best gives
  the wanted arrival. Each round gives the gates that are late then a
  group, and then tries each group, worst first, on the net that its
  measured error calls for, keeping the move only if the group is
  measured nearer the target.
- A split sibling takes the loads around the farthest load that lie
  nearer to it than to the relieved buffer, at most half of them.
- Leaf relocation counts every load of a buffer that clocks registers or
  gates.

What the tool reported
----------------------

Clock report, placement estimate, slow corner:

========= ==================================== ================ =============
Variant   Change                               common min-max   skew, all
========= ==================================== ================ =============
base      chain ``route_13``'s tree            279.1-376.3 ps   97.2 ps
a         feeds, root buffer on every gate     target moved     rejected
b         feeds, moved all at once             282.0-390.4 ps   108.4 ps
c         b with coherent sibling split        292.0-386.0 ps   94.1 ps
d         c with relocation on every load      286.0-367.1 ps   81.1 ps
e         d with measured moves, new groups    288.4-364.5 ps   76.1 ps
f         e with late leaves moved up          288.4-369.7 ps   81.3 ps
g         f judged on the net's latest pin     288.4-365.7 ps   77.4 ps
========= ==================================== ================ =============

Regions 0 to 3 read the same in every variant: 312.4 to 354.9 ps, with
region 2's latest register 4.9 ps over the 350 ps target. Variant a gave a
root buffer to every gate at its largest size, the regional gates too,
which moved the regions' mean from 332.9 to 347.3 ps. In variant b the
groups swung from 12 to 24 ps off over three rounds, because each move
changed the nets of the others. Variants f and g tried each leaf 12 ps or
more after the mean on the two nets above it. f moved 33 leaves, judged
on the moved leaf alone, and their old nets' other leaves came later. g
moved 13 of 34, judged on the latest register below the new net, and
took 15 minutes more than e for nothing.

Gated branches, base against e:

============================= ================ ================
Branch                        base             e
============================= ================ ================
rewrite log entries (32)      310.2-376.3 ps   325.4-345.8 ps
crossbar ``next_gate``        279.1-374.3 ps   322.1-362.4 ps
dispatcher ``output_gate``    328.4-355.4 ps   331.4-364.5 ps
crossbar ``head_gate``        323.2-341.6 ps   334.7-357.1 ps
lane 0 trim                   333.8-359.0 ps   341.2-364.5 ps
free registers (1,072)        285.5-373.1 ps   291.5-339.3 ps
============================= ================ ================

Decision
--------

Variant e, without a gate root buffer that none of its runs used, is
commit ``b1690f0`` and builds chain ``route_14``; the chain's tree stage
gave the same report. The dispatcher's and the crossbar's large branches
and lane 0's trim branch still spread 22 to 40 ps inside, two to four
stages below their gates, and set the common region's latest pin. The
skew across all regions is met on the estimate. The insertion target is
not, in the common region (364.5 ps) nor in region 2 (354.9 ps), and on
earlier chains the routed SPEF read the common region's latest pin 8 ps
later than the estimate.
