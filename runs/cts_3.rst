cts_3: the planned tree as the default, and the common region's branches
========================================================================

Runs: ``flow/cts.tcl`` in six variants on the placed database of this
session's chain (commit 37483b7 for the floorplan and placement; the
first three on the placement before the character tables were spaced,
the last three after), each followed by ``scripts/clock_report.tcl`` at
SS on the placement estimate and a per-gate listing of clock pin arrival
and branch arrivals. Four threads each, about 12 minutes a variant. The
variant of record is the one committed in db50c44 (variant f).

Every variant builds the structure of run ``cts_2`` variant c: the trunk
as the script places it, the tree builder only below the hub
(``-clk_nets``), SLVT clock cells, and the regional gates at the hub. New
in all of them: each fine-grained gate starts at the centroid of its
registers, the tree builder's own rule on root nets is off
(``-apply_ndr none``) and the trunk's rule doubles only the width. The
regional gates read 128 to 130 ps in every variant, and regions 0 to 3
read 312-339, 301-331, 330-356 and 326-345 ps in variants d to f (298-347,
303-332, 305-366 and 328-347 ps in a to c, on the earlier placement).

The per-gate listing showed where the common region's spread comes from.
Branch delay from a gate's clock pin to its registers runs from 60 ps
(12 registers on an ICGx2) to 136 ps (312 registers behind an ICGx3 and
two levels of buffers), and the common tree delivers the gates' clock
pins between 232 and 285 ps. The late branches are the front end's large
ones (dispatcher output, crossbar, row bus, stitch lines, shot input, the
lanes' trim registers)::

   FE.u_dispatcher.u_output_gate.u_icg  x3  n=312 clk=262.9 mean=400.1
   FE.u_shot_input.u_word_gate.u_icg    x2  n=320 clk=269.4 mean=379.5
   CT.u_register_file.g_pitch[8]...     x2  n=12  clk=260.4 mean=322.3

Variants, common region only (the target mean is the regions' mean,
325 ps):

== ================================================ ============= ======= ========= ==========
   Variant                                          Common (ps)   Mean    Skew, all Max tran
== ================================================ ============= ======= ========= ==========
a  no balancing                                     289-420       343     131       46.3
b  re-tap to the nearby net whose load arrives at   261-420       353     160       46.4
   the wanted time, both ways, five rounds
c  re-tap along the gate's own path, both ways      279-409       341     130       46.3
d  c, ICGx8DC over branches of more than 150        290-421       338     131       37.5
   registers, moves only without overshoot
e  d, a late branch moves up while that comes       239-374       326     135       37.5
   nearer, early ones stay (six rounds)
f  e, with one step back down for an overshoot      269-430       328     160       37.5
== ================================================ ============= ======= ========= ==========

Variant b moved about 80 gates a round and c about 20, back and forth,
since each move
changes the load and arrival of the nets that others hang on. In d the
estimate of the new stem (output arrival plus an M5 Elmore term) was too
optimistic to allow any move at all. Variant e moves each late gate up
one net a round and never back; it brings the latest branches from 420 to
374 ps and the common mean onto the regions' mean, and all five regions'
port registers fall within 30 ps of the mean (worst 25.7 ps, region 2).
Its early end (239 ps) is the lane 0 decision and edge gates, which
overshot by two levels. Variant f let an overshooting gate step back
once; the others then came out later and could no longer move (worst
branch 125 ps late). Variant e is the flow's default.

What limits it: one net up the tree changes a branch by 25 to 60 ps, more
than the 30 ps window, so the tap point alone cannot place a branch
within a few ps. The rest of the window has to come from the branch
itself (gate drive, or a branch tree built to a given delay), which the
tree builder does not offer. Region 2 misses insertion by 6 ps at its
far corner. The clock report on the placement estimate, variant e::

   region      flops srams    min ps    max ps   mean ps    skew   max tran  insertion transition
   common       8418     4     239.2     374.5     326.1   135.3       37.5       MISS        met
   0            4241     4     311.8     338.9     320.0    27.1       37.8        met        met
   1            4241     4     300.5     331.3     308.9    30.8       32.3        met        met
   2            4241     4     329.7     355.8     340.1    26.1       34.8       MISS        met
   3            4241     4     326.0     345.2     332.0    19.2       32.6        met        met
   regional gate 0 clock arrival: 127.9 ps (target 150): met
   region common  256 port registers, worst arrival off the mean: 22.8 ps (target 30): met

The weakened-leaf case of ``make clock-check`` still reads region 1's
transition as missed on this tree (121.6 ps).
