cts_2: trees below the hub only, SLVT clock cells
=================================================

Runs: ``flow/cts.tcl`` on the placed database of run ``place_2``, in a
build folder of its own, with the clock report on the placement estimate
(``scripts/clock_report.tcl``), then ``flow/repair_cts.tcl`` on the best
variant. The variant of record is ``CTS_HUB_TREES=1`` of this commit; the
others were edits of the same script in a scratch copy. Four threads each.
Nothing after the repair was run, and the route of record keeps the tree
of run ``cts_1``.

The tree of run ``cts_1`` missed insertion (417 to 572 ps routed), skew
across regions (155 ps) and the regional gate arrival (267 to 309 ps). The
timing path into a regional gate's enable showed why. Without a list of
nets the tree builder takes the whole of ``clk_core``. It buffers our trunk
again and its latency balancer then pads every branch to the latest one,
with up to seven delay buffers in series ahead of the regional gates and
of the common registers::

   83.3 ^ clk_core_trunk_1/Y (BUFx24_ASAP7_75t_L)
  123.6 ^ clkbuf_0_clk_core_trunk_1/Y (BUFx16f_ASAP7_75t_L)
  ...
  189.5 ^ delaybuf_47_clk_core/Y (BUFx16f_ASAP7_75t_L)
  ...   (six more delay buffers)
  310.4 ^ delaybuf_53_clk_core/Y (BUFx16f_ASAP7_75t_L)

Variants, slow corner, placement estimate:

=========================== ========= ========= ========== ============ ==========
Variant                     Gates     Regions   Common     Skew, all    Max tran
=========================== ========= ========= ========== ============ ==========
``cts_1`` (flow)            250-292   489-532   390-553    164          43
a: ``-clk_nets`` below hub  248       456-518   414-572    158          43
b: a, trunk left alone      146-148   355-416   319-481    161          43
c: b, SLVT clock cells      128-130   303-355   279-414    135          40
d: c, clusters of 24        128-130   295-349   255-398    143          58
c, padded and moved         124-157   320-368   260-521    261          40
=========================== ========= ========= ========== ============ ==========

Gates is the regional gates' clock arrival (target 150 ps), Regions and
Common the range of arrivals at flops and SRAMs, all in ps. In variant a the
transition loop split the trunk's first buffer and hung the sibling on the
clock port, so the trunk buffers are now left out of that loop and the
trunk has a stage every 60 um. Variant c meets the regional gate arrival,
insertion in regions 0, 1 and 3 and every sink transition. The common
region still spreads over 135 ps. Its 103 fine-grained gates sit on one
tree of their own with an average sink wire of 154 um, and their branches
range from 8 to 361 registers, so their arrivals run from 282 ps (small
register-file gates) to 414 ps (the shot input's word gate). Larger leaf
clusters (d) broke the transition target in the common region.

A scratch balancing pass, which padded early groups with SLVT buffers and
moved late ones up the tree, overshot in both directions with a fixed
delay per buffer and made the common region worse (last row). It was
dropped.

Repair after the tree on variant c, against the tree of run ``cts_1``:

============================== ============= =============
                               cts_1         cts_2 (c)
============================== ============= =============
setup before repair (ps)       -121.9        -91.0
hold before repair (ps)        -83.7         -90.3
setup after repair (ps)        -2.1          -42.1
setup TNS after repair (ns)    -0.014        -5.68
hold after repair (ps)         +11.1         +11.6
hold buffers                   14            860
============================== ============= =============

The worst setup paths are the same class as on the route of record, the
port input ``col_ready`` into the deadline units' shot registers of
regions 0 and 1, which now capture about 50 ps before the common
registers that set the port budgets' reference. The many hold buffers come
from the same offset in the other direction. Variant c therefore stays an
option (``CTS_HUB_TREES=1``) and is not the flow's default. Balancing the
common region's gated branches against the regions, by placing the
fine-grained gates' tree taps by hand, is the next work on the tree.
