cts_7: leaf clock buffers beside their registers
================================================

Run: ``flow/cts.tcl`` with the leaf relocation below, on the placement of
chain ``route_10`` (``3_place.odb`` of commit ``5b44dd0``), eight
threads, 25 December from 12:01 UTC, into a scratch folder. The clock
report (``scripts/clock_report.tcl``, slow corner, placement estimate)
read this tree and chain ``route_10``'s own ``4_1_cts.odb``.

Diagnosis
---------

In run ``route_keep_1`` every clock pin over 45 ps at TT (21 pins, up to
62.5 ps) was a register of lane 0's stitch trim, on five leaf nets of its
trim and decision branches. On chain ``route_10``'s tree (read with an
odb script), those leaf buffers all stood at x = 47.6 um, just right of
the character tables (x 28.7 to 45.4 um), and their registers at x = 9
to 25 um, left of them::

   clknet_3_1__leaf_...g_lane[0].u_stitch_trim.trim_clk     BUFx24  2 registers  61.6 um away
   clknet_3_3_0_...g_lane[0].u_stitch_trim.decision_clk    BUFx12f 9 registers  up to 46.3 um
   clknet_3_0__leaf_...g_lane[0].u_stitch_trim.trim_clk     BUFx24  5 registers  up to 50.4 um

The tree builder puts a leaf buffer at its branch point; where that point
falls on a table, legalising moves the buffer to the table's edge, and
the leaf wire runs round the table. The distance was already there after
the tree (``4_1_cts.odb``), not made by routing. Upsizing, which the
flow applies to slow leaves, cannot help a wire of that length.

Fix
---

After the tree is built, each tree buffer that clocks registers or clock
gates and stands more than 15 um from the centroid of those loads moves
to it, with the builder's dummy loads on its net; the stem from the level
above then carries the distance, driven into one pin.

What the tool reported
----------------------

::

   Leaf clock buffers moved beside their loads: 28

Leaf nets of lane 0's trim branch afterwards (driver to farthest load)::

   clknet_3_0__leaf_...g_lane[0].u_stitch_trim.trim_clk   BUFx16f at (17.2, 120.2)  42.7 um
   clknet_3_2__leaf_...g_lane[0].u_stitch_trim.trim_clk   BUFx16f at (15.3, 135.0)  38.9 um

Clock report on the placement estimate, slow corner:

======================== ================= =================
Figure                   route_10's tree   cts_7
======================== ================= =================
Common region, min-max   283.1-370.5 ps    283.1-362.4 ps
Common region skew       87.4 ps           79.3 ps
Skew across all regions  87.4 ps           80.7 ps
Common max transition    37.1 ps           37.1 ps
clk_fab max transition   28.7 ps           18.1 ps
Port registers, common   12.9 ps           13.0 ps
Regions 0 to 3           unchanged         unchanged
======================== ================= =================

Decision
--------

Committed into the clock tree stage. The placement estimate does not
show the routed leaf transition, so the effect on sign-off's clock-pin
slew is judged on the next full chain.
