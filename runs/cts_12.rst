cts_12: no chained siblings on a fine gate's net
================================================

Run: ``flow/cts.tcl`` on the placement of chain ``route_17`` (its fourth
attempt, commit ``c195c03``), in a scratch copy of the flow with the
change below, eight threads, 27 December from 17:14 UTC, beside the
chain's first route. ``scripts/clock_report.tcl`` read the tree on the
placement estimate at the slow corner (``runs/cts_12_clock_report.txt``,
exit status 3). A first start of the same run, whose change also kept
siblings and stems where they were on the nets of plain buffers, was
stopped in its balancing step: with it the common region's first tree
nets kept transitions of up to 125.8 ps, since a leaf buffer's siblings
and stems hang on the net above, where moving them chains nothing.

Diagnosis
---------

The 20 ``y`` registers of lane 3's ``cp_expand`` saw the clock at 427.6
to 430.8 ps on the chain's tree, behind eight ``BUFx12f`` in series
below the expand gate (``runs/route_17.rst``, section Cause of the late
``y`` registers). An OpenROAD query of every ``clkbuf_split_*`` whose
net has a single load that is another split or stem buffer found that
chain and no other (seven links, all below that gate).

Change
------

In the tree stage's transition repair, a gate's net (ICG at its largest
size) no longer offers an earlier sibling or stem as a far load to move
onto a new sibling; plain buffers' nets are split as before.

Result
------

The transition repair made 78, 49, 35, 24, 12, 6, 5, 2, 1 and 2 changes
in its ten rounds (78 to 4 on the chain's tree), and the expand gate's
net ends at 38.1 ps (39.3 ps on the chain's tree).

========================= ==================== ====================
Figure (SS, estimate)     chain route_17 tree  cts_12
========================= ==================== ====================
common region             294.1 to 430.8 ps    295.1 to 382.8 ps
skew across all regions   136.7 ps             87.7 ps
regions 0 to 3            312.8 to 364.9 ps    the same
common port registers     40.7 ps off mean     39.0 ps off mean
region 2 port registers   33.7 ps off mean     34.0 ps off mean
========================= ==================== ====================

The chain's removal brings the common region within 2 ps of chain
``route_16``'s tree (296.1 to 379.1 ps) but meets none of the missed
targets: the common region's insertion, regions 2 and 3, the skew and
two regions' port registers stay missed. Decision: the change goes into
the flow for the next tree stage, and chain ``route_17`` finishes on its
own tree, since a new tree means a new repair, global route and route of
about four hours and closes no target.
