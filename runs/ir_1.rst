ir_1: bump pads modelled over their whole landing
=================================================

Run: ``signoff run signoff/herkimer_sm.toml --only ir`` on the final
database of run ``route_1``, with the feed points that ``make bumps`` now
writes (flow of this commit), 981 s.

Run ``signoff_3`` read 3.13% of static drop on VDD and 3.94% on VSS
against 3%. The drop map showed the worst VSS drop along the whole south
SRAM row (20 to 27 mV) and the worst VDD drop at the west character tables,
within 20 um of a VDD pad. So the drop was not only the distance to the
pads but the way the pads were fed in. Each pad had been modelled by one
point per strap at its centre, which sign-off turns into a single
strap-wide square, 1.6 x 1.6 um. A 16 um pad lands on 16 um of each M9
strap under it, so all of the pad's current was crowded into a tenth of
its real contact.

``flow/bump_sources.tcl`` now writes a row of points along each strap under
a pad, one strap width apart, over the whole overlap (ten points per strap
and pad). The bump map itself is unchanged: 42 VDD and 30 VSS pads.

============ ================ ================
Rail         signoff_3        ir_1
============ ================ ================
VDD          3.13% (21.9 mV)  1.85% (12.9 mV)
VSS          3.94% (27.5 mV)  1.93% (13.5 mV)
============ ================ ================

Both rails now meet the 3% limit, on the same database and power
(193 mW at the typical corner). The grid and the bump map were not
changed, and the figures are for the two-pass route of run ``route_1``.
