cts_4: clock transition repair to convergence, balancing with a stem limit
=========================================================================

Run: ``flow/cts.tcl`` of commit 302fe9a (stage ``4_1_cts``) on the
placement of that commit, eight threads, and two variants in scratch
folders on an equal placement made at four threads. Figures are on the
placement estimate at SS.

The transition repair stopped after four rounds in run ``route_4`` with
ten drivers still being upsized or split in the last round. It now runs
up to ten rounds and names every clock net left over 38 ps. With ten
rounds but without the stem limit below, nine nets were left, the hub's
common net at 163 ps among them; with the limit, five::

   Clock drivers upsized or split in round 8: 0
   Clock transition over 38 ps: clk_core_common 142.4 ps, driver clk_core_common BUFx16f, 6 pins
   Clock transition over 38 ps: g_region[3].u_region.g_column[0].u_column.clk 101.8 ps, driver ...u_icg ICGx8DC, 2 pins
   (regions 0 to 2: 39.7, 55.7 and 73.1 ps)
   Clock nets over 38 ps on the placement estimate: 5

Every net left over is one whose loads are tree buffers, not registers:
the hub's common net, whose loads are the common tree's root and the
siblings that the repair split off it, and the four regional gates'
outputs, each a single stem from the hub to its region's tree root. No
leaf net stays over 38 ps. These stems add insertion delay but no sink
transition.

The balancing now undoes a move whose new net's loads see over 38 ps, and
that gate stays where it is. Most moves went onto nets that were already
slow::

   Balance round 0: target 325.2 ps, worst branch 56.5 ps off, 19 gates moved, 16 moves undone
   Balance round 1: target 325.2 ps, worst branch 56.5 ps off, 4 gates moved, 1 moves undone
   Balance round 3: target 325.2 ps, worst branch 56.5 ps off, 0 gates moved, 0 moves undone

The worst branch stays 56.5 ps from the regions' mean, against 39 to 54 ps
in the unlimited balancing of run ``cts_3``, so the transition limit costs
skew in the common region.

A variant placed each split-off sibling halfway between the split driver
and its far loads (the repair puts it at the far loads' centroid, and
feeds a buffer's sibling from the buffer's input net). The hub's common
net fell from 142 to 58 ps, but a sibling of a fine-grained gate reached
168.6 ps on 14 spread loads, and eight nets stayed over 38 ps. It is not
in the flow.

What limits the common region is the tree itself: the tree builder builds
the common net's tree, and the repair and balancing then reshape it one
net at a time. A tree for the common region built to a given delay per
branch (the issue of runs ``cts_2`` and ``cts_3``) remains the next step.
