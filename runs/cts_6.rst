cts_6: the free register tree, the retap target and an early region
===================================================================

Runs: ``flow/cts.tcl`` in three variants on the placed database of chain
``route_9`` (commit ``d940bea``), six threads, 25 December from 03:50 UTC,
each followed by ``scripts/clock_report.tcl`` at SS on the placement
estimate and, for variant 3, by the repair stage after the tree
(``flow/repair_cts.tcl``). The base is variant b of run ``cts_5``, the
tree of chain ``route_9``.

What run signoff_9 showed
-------------------------

Sign-off's setup misses at SS (199 endpoints, worst -52.1 ps) fall in
three classes, read from its own timing tables (``timing/func/SS``; the
first counts one path inside the trim stage, the third one inside the
dispatcher):

======================================================== ===== =========
Class                                                    Ends  Worst ps
======================================================== ===== =========
lane lookup register or character table to trim stage    98    -52.1
col_ready to the deadline unit's shot register           85    -27.3
lane write time to the dispatcher's increment register   16    -33.6
======================================================== ===== =========

The first launches on a fine-grained gate's branch near the regions'
mean (353 ps on the late side at SS) and captures on the common region's
free register tree (263 ps on the early side). The second is the
col_ready[4] input, whose budget refers to a region 3 register at 334
ps, into region 1's first column, clocked at 271 ps: region 1's tree was
the earliest of the four (15.6 ps before the regions' mean on the
placement estimate of run ``cts_5``). In the first and third, the data
paths also carried slow cells on long wires of the second route, which
no repair had seen (an OR4x1 of the regular threshold on 17.8 fF, 154
ps; a low-threshold BUFx3 on 32 fF with 147 ps of slew): run
``route_vt_1`` works on those.

Variants
--------

1. The free register tree's root (the tree builder's buffer that drives
   the common net's register tree) takes a repeater beside it while
   that brings the free registers' mean nearer the regions' mean. The
   stage added none: after the retaps the free registers' mean was
   already within the 8 ps tolerance, since the retapped gates' stems
   load the hub's common net. The tree is that of the base, line for
   line.
2. The retap target is the free registers' own mean instead of the
   regions' mean. That mean was 291.9 ps before the retaps and 358.8 ps
   after them (75 gates retapped against 49), the same loading of the
   hub's net again: skew across all regions 91.2 ps against 85.8, and
   the common region's port registers 29.2 ps off the mean against
   15.9. Rejected.
3. A region more than 12 ps before the regions' mean takes a repeater at
   its tree's root, beside the tree's first buffer, where the regional
   gate's output wire already ends, and keeps it only if that brings the
   region's mean nearer. Region 1 took one. Committed in ``5b44dd0``.

Figures (SS, placement estimate)
--------------------------------

=============================== ================= =================
Figure                          base (cts_5 b)    variant 3
=============================== ================= =================
Region 1                        307.5-333.6 ps    324.7-350.8 ps
Region 1 mean off regions' mean -15.6 ps          -2.7 ps
Common region                   284.9-370.7 ps    283.1-370.5 ps
Skew across all regions         85.8 ps           87.4 ps
Port registers off the mean     23.1 ps at most   20.1 ps at most
Late branches retapped          49                30
=============================== ================= =================

Repair after the tree, placement estimate (the base is chain
``route_9``'s own stage on the same placement)::

   base:       worst slack max -24.83   worst slack min 10.98   tns max -565.59   5,570 hold buffers
   variant 3:  worst slack max -12.97   worst slack min  9.96   tns max -302.33   4,884 hold buffers

Findings
--------

- Bringing region 1 to the regions' mean halved the setup miss and the
  total negative slack after the repair, and took 686 fewer hold
  buffers.
- Region 1's latest register moves to 350.8 ps, 0.8 ps over the 350 ps
  insertion target on the estimate; regions 0 and 2 and the common
  region missed it already.
- The free register tree cannot be moved by its root alone while the
  retaps load the hub's net: the two interact, and a target that
  follows the free tree runs away (variant 2).

Not run: global route and routing of the variants; chain ``route_10``
routes variant 3.

Noticed, and a fourth variant
-----------------------------

On the extraction of chain ``route_9``'s final route (run
``route_vt_1``), each regional gate drives its tree's first buffer over
one long wire from the hub: region 3's spans 138.9 um of bounding box and
its far pin sees 105.4 ps of transition at SS (regions 2, 1 and 0: 79.3,
74.9 and 48.8 ps).

4. Variant 3 with each regional gate's output wire driven through a
   stem of BUFx16f repeaters every 50 um (75 to 140 um), 25 December
   from 05:10 UTC. The repeaters add more than the wire loses: the
   regions came 27 to 33 ps later (region 0 337.9-390.3, region 1
   347.3-373.5, region 2 366.0-389.6, region 3 355.3-378.0 ps), the
   retap target rose to 359.9 ps and skew across all regions to 104.6
   ps. Rejected; its repair was not run.
