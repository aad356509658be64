cts_13: the trunk round the keep-out, a hub buffer for the feeds, shorter stems
===============================================================================

Run: ``flow/cts.tcl`` in a scratch copy of the flow on the placement of
chain ``route_17`` (RTL ``c195c03``), eight threads, 28 December from
02:10 UTC, three trials in turn. ``scripts/clock_report.tcl`` read each
tree on the placement estimate at SS; the second trial's report is
``runs/cts_13_clock_report.txt``. No trial was routed.

Diagnosis
---------

On chain ``route_17``'s hand-off SPEF the regional gates saw the clock at
150.4 to 152.3 ps, about 22 ps over the tree stage's estimate. The trunk's
last net ran from its third buffer at (84.5, 131.8) to the hub at
(129.2, 138.8), across the keep-out's latitude, which is closed to M1 to
M5, and the router took it round the keep-out's north side::

   clk_core_trunk_2: M5 up to y = 155.05, M4 east to x = 129.28, M5 down
   16.3 fF of wire, 1,785 ohm (SPEF); 83 um routed for a 51 um span
   clk_core_regions_buffer  53.1 ps   (gate CLK at 150.8 ps)

The hub's common net drove 12 loads (the common tree's root and nine
shared feeds) and took 56.8 ps, where release 1.0's drove 3 in 28.6 ps.
Below the gates, the transition repair's siblings hung two or three
stages below their cousins: a stem of more than 30 um had a repeater
beside the relieved buffer and one every 50 um. The input word register,
the common region's port registers, read 346.3 to 402.6 ps: its leaves
under one such sibling (``clkbuf_split_25`` behind ``clkbuf_stem_15`` and
``_16``) came 30 to 40 ps after the rest.

Trials
------

1. The trunk runs east along the pin's row and then up the hub's column,
   and the feeds take a hub buffer of their own (``clkbuf_feed_hub``).
2. As 1, and a stem is cut into equal stages of at most 60 um with no
   repeater at its start.
3. As 2, and each regional gate's wire to its tree's root is cut the same
   way, and a stem hung on a hub net keeps a repeater at its start.

================================= ============= ============= ============= =============
Figure (SS, estimate)             cts_12        trial 1       trial 2       trial 3
================================= ============= ============= ============= =============
common region                     295.1-382.8   285.9-388.3   302.4-375.9   281.1-388.7
region 0                          312.8-339.5   313.1-339.8   313.1-336.7   326.0-349.6
region 1                          314.9-328.2   315.2-328.5   332.1-345.4   338.7-352.1
region 2                          330.2-364.9   330.4-365.1   330.4-366.5   338.3-374.4
region 3                          334.1-350.8   334.4-351.1   334.4-351.1   345.9-362.7
skew across all regions           87.7          102.4         73.5          107.6
regional gates                    128.0-129.7   128.3-130.0   128.3-130.0   128.3-130.0
port registers, common            39.0          39.6          34.6          24.2
port registers, region 2          34.0          32.4          26.7          27.7
================================= ============= ============= ============= =============

The trunk's new path cannot show on the estimate, which has no keep-out
detour; its effect waits for a routed chain. Trial 2 is the best: the
common region's latest register and the skew meet their marks, and only
the common region's port registers (the input word register, 341.1 to
374.0 ps) and regions 2 and 3 (366.5 and 351.1 ps) stay over. Trial 3's
root repeaters made every region 8 to 13 ps later, since a BUFx16f stage
costs more than the wire it halves.

Decision: trial 2 goes into the flow (commit ``e59361b``); trial 3's
changes do not. Regions 2 and 3, 15 and 1 ps over 350 ps on this
estimate, are not mended by this change.
