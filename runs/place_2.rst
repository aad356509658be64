place_2: placement after the log and reset changes
==================================================

Run: ``make place`` on the RTL with the registered log winner and the
per-unit reset stages (RTL of commit 6159531, flow of commit 113eb3e), 8 threads. Synthesis took
196 s, the floorplan stages 41 s, placement 394 s and the report 103 s.

Placed timing at SS is within the target of -47 ps::

   cells 138999 (RVT 117111, LVT 12270, SLVT 9618, SLVT 6.9%)
   setup WNS -3.1 ps
   setup TNS -35.4 ps
   hold WNS 19.8 ps (ideal clocks)

The worst paths are the per-cycle window compare of region 0's deadline
units into their port registers (21 levels), the character table's read data
into the lane's trim decision, and col_ready into the port registers. A trial
global route at the end of the run read -61 ps and -9.1 ns of TNS, which the
repair after the clock tree has to recover.

Not checked in this run: the clock tree, hold with propagated clocks, the
fast corner, routing, power and IR drop.
