cts_8: scattered leaves split in the common region
==================================================

Run: ``flow/cts.tcl`` with the leaf split below, on the placement of
chain ``route_11`` (``3_place.odb`` of commit ``36f8063``; chain
``route_12`` placed byte for byte the same database), into scratch
folders, 25 December from 18:45 UTC. Four variants were built; the clock
report (``scripts/clock_report.tcl``, slow corner, placement estimate)
read each tree and chain ``route_11``'s own ``4_1_cts.odb``.

Diagnosis
---------

Run ``signoff_11`` left one clock pin over 45 ps at TT: lane 3's
stitch-trim register ``out_record[10]``, 60.0 ps. An odb script on that
run's final database (every clock net's register and clock-gate loads,
grouped by single linkage at 20 um) read::

   clknet_3_1__leaf_u_front_end.g_lane[3].u_stitch_trim.trim_clk
       BUFx24 at (61, 89) um, 12 registers: 11 at (54, 90), 1 at (24, 90)

The one register lies west of lane 3's character table, the buffer and
the other eleven east of it, and the leaf wire runs round the table. The
tree builder's sink clustering does not see the tables; the leaf buffer
relocation of run ``cts_7`` moves a buffer to its loads' centroid, which
cannot serve a leaf whose loads lie on both sides. The same script found
69 of 1,862 clock nets with loads more than 20 um from every other load
of their net, 60 of them in the common region.

Fix
---

After the relocation, each leaf net (a tree buffer whose loads are all
registers) is split into groups by single linkage at 20 um; the largest
group stays on the leaf buffer, and each other group gets a buffer of
its own (BUFx4 for up to two registers, BUFx8 up to six, BUFx12f above)
at its centroid, fed from the leaf buffer's input net. The relocation
then runs once more, and the transition repair that follows upsizes any
driver whose loads see over 38 ps.

Variants
--------

========================= ======= ======== ================ ============ ===========================
Variant                   leaves  buffers  common min-max   common skew  port registers off mean
========================= ======= ======== ================ ============ ===========================
route_11's tree           n/a     n/a      282.4-386.4 ps   104.0 ps     common 13.9, region 2 17.9
all regions, stems 25 um  62      72       281.2-403.0 ps   121.8 ps     common 24.0, region 2 17.4
all regions, stems 50 um  62      72       281.2-381.3 ps   100.1 ps     common 24.0, region 2 17.2
all regions, no stem      62      72       279.1-385.6 ps   106.5 ps     common 21.0, region 2 32.9
common region, no stem    49      57       279.1-381.4 ps   102.4 ps     common 4.7, region 2 17.6
========================= ======= ======== ================ ============ ===========================

Stem repeaters (one every 25 or 50 um where the stem is over 30 um) add
a stage: region 0's latest register went from 340.0 to 360.4 ps and
region 2's from 357.3 to 401.5 ps with 25 um stages, region 2's to
384.8 ps with 50 um stages. Without stems, splits inside the gated
regions moved region 2's port registers from 17.9 to 32.9 ps off its
mean. With only the common region's leaves split and no stems, regions
0 to 3 read exactly as on route_11's tree, and every common-region
figure is as good or better. Maximum sink transition on the estimate
stayed at 37.2 to 37.8 ps in every variant; the estimate does not show
the routed leaf wire.

Decision
--------

The last variant is committed into the clock tree stage (``CTS_PART_STEM``
restores stems for an experiment) and was built by chain ``route_12``,
whose global route showed that the transition repair had moved two
character tables' clock buffers behind stems (``route_12.rst``); with
that fixed, chain ``route_13`` builds it, and its effect on sign-off's
clock-pin slew at TT is judged there.

Two further variants of the common region's balancing were built on the
same placement and not committed: a cap of two or four retapped gates on
any one net of the common tree (the balancer had moved ten fine-grained
gates onto one net, whose branches then came 25 ps later than its
estimate) gave a common region of 279.1 to 380.3 ps (skew 101.2 ps) and
279.1 to 384.4 ps (105.3 ps), against 279.1 to 381.4 ps without a cap.
