cts_14: clock gates in the columns, to the tree stage
====================================================

Run: ``make cts`` with the flow of commit ``c958e6a`` on a trial RTL in
which each column queue loads its five staging slots, its fetch register
and its two head slots, and each merge stage its hold register, through
clock gates of their own (``clock_gate`` wrappers opened by the same
enables) instead of enable multiplexers, 16 gates a column below the
regional gates. The twelve bench runs passed on it. Eight threads, beside
a CI run, from 29 December 17:56 UTC. The trial RTL is not in ``main``.

Cause
-----

The floorplan check reads 58.6% on the present RTL against 52% and a
window of 48% to 56% (run ``route_19``). Of a column's 1,140 um2 of
cells, the enable multiplexers in front of the queue's and merge stage's
registers take about 120 um2, and a clock gate per register group replaces
them.

Results
-------

Synthesis gave 148,234 cells and 32,900 um2 against 175,266 cells and
35,418 um2, and the floorplan check read 55.0% before repair (PASS). The
tree stage took 771 s. ``scripts/clock_report.tcl`` on its database
(placement estimate, SS; ``runs/cts_14_clock_report.txt``):

========================= ================ ================
Figure (SS, estimate)     ``route_19``     ``cts_14``
========================= ================ ================
common region             296.6-366.9      284.4-390.1
region 0                  313.8-355.8      329.2-407.8
region 1                  332.6-344.4      328.4-434.2
region 2                  336.6-358.0      358.5-413.6
region 3                  337.9-350.2      354.2-413.0
skew across all regions   70.3             149.8
regional gates            128.0-129.7      127.9-129.7
port registers, region 1  6.7              37.0
========================= ================ ================

The new gates put a second gate level over about three quarters of each
column's registers. The tree builder balanced the gated branches against
the free ones, but it found no path to the registers below the new
gates (CTS-0179, 1,000 warnings printed before the message limit, every
one of them on such a register), and every gated region's
latest register now sees the clock 55 to 90 ps later, far over 350 ps.

Decision
--------

The gates meet the utilization window but, with the tree stage as it is,
break insertion and skew. They stay out of ``main``. Before they can be
taken in, the tree stage must treat a column's gates as leaves of its
region tree, placed at the region root's level so that each gate takes
the place of a leaf buffer, and the balancer must see the registers below
them. Not run: the repair after the tree and everything after it.
