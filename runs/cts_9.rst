cts_9: a larger clock buffer at each SRAM
=========================================

Run: ``flow/cts.tcl`` of commit ``ae76bbe`` with each SRAM's clock buffer
a BUFx16f, on the placement of chain ``route_11`` (the same database as
chain ``route_12``'s), five threads, 25 December from 19:47 UTC, into a
scratch folder. An OpenROAD query read every SRAM's clock arrival on the
placement estimate at the slow corner, and the clock report read the
tree.

Diagnosis
---------

On the SPEF of run ``signoff_11`` the clock report's misses in regions 1
to 3 (352.6, 362.9 and 355.6 ps against 350) sit at the queue SRAMs: the
same query on that SPEF read the queue SRAMs at 347.9 to 352.6 ps in
region 1, 357.0 to 362.1 ps in region 2 and 347.1 to 355.6 ps in region
3, and the character tables at 346.1 to 354.6 ps. Each SRAM's clock pin
hangs on a buffer of its leaf's size (a BUFx8 in the cases read) at the
pin, fed beside the leaf; the pin and its stub carry about 25 fF, more
than a leaf of 16 registers, and on the estimate that buffer's stage
took 34.5 ps with 42 ps of transition, against 31 ps for a leaf buffer.

Fix
---

Each SRAM's clock buffer is a BUFx16f.

What the tool reported
----------------------

SRAM clock arrivals on the placement estimate, slow corner, before (the
tree of commit ``ae76bbe``) and after: every queue SRAM 9.7 to 10.4 ps
earlier, every character table 7.1 to 8.3 ps earlier::

   queue SRAMs, region 0   340.0 336.9 331.8 330.5  ->  330.2 326.6 322.1 320.4
   queue SRAMs, region 1   341.9 342.8 344.8 346.9  ->  332.2 332.6 335.0 336.9
   queue SRAMs, region 2   357.3 351.7 351.2 348.6  ->  346.9 341.9 341.4 338.5
   queue SRAMs, region 3   350.7 348.0 344.4 345.0  ->  340.4 337.6 334.4 334.8
   character tables        343.1 342.0 342.6 343.4  ->  336.0 334.3 334.3 336.3

Clock report, placement estimate:

========= ================== ================== =================
Region    before: min-max    after: min-max     skew before/after
========= ================== ================== =================
common    279.1-376.3 ps     279.1-376.3 ps     97.2 / 97.2 ps
0         312.4-340.0 ps     312.4-334.0 ps     27.7 / 21.6 ps
1         324.7-346.9 ps     324.7-339.7 ps     22.2 / 15.1 ps
2         335.2-357.3 ps     335.2-354.9 ps     22.1 / 19.7 ps
3         330.1-350.7 ps     330.1-342.8 ps     20.6 / 12.7 ps
========= ================== ================== =================

Regions 1 and 3 meet the insertion target on the estimate; region 2's
latest pin is now a register, 4.9 ps over it.

Decision
--------

Committed into the tree stage (commit ``11a58a2``) and built by chain
``route_13``. An earlier SRAM clock gives the SRAMs' read paths time and
takes it from their write and address paths; the chain's repairs judge
both.
