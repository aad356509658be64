cts_11: sibling stems fed from further up the branch
===================================================

Run: ``flow/cts.tcl`` on the placement of chain ``route_15`` (commit
``661a763``), once as committed (the chain's own tree stage) and once with
the change below in a scratch copy, six threads, 26 December from 22:32
UTC. The clock report read both trees on the placement estimate at the
slow corner, and an OpenROAD query traced the clock path of the latest
registers of regions 0 and 2.

Diagnosis
---------

With the RTL repairs each region holds 4,429 registers instead of 4,305,
and the tree builder's clusters moved. On the committed tree regions 0
and 2 reach 372.3 and 385.6 ps, and their port registers sit 42.0 and
45.1 ps off the mean arrival. The latest registers of both regions hang
on a split-off sibling whose stem starts beside the buffer that it
relieves, 80 um away:

::

   371.6 clkbuf_leaf_125_g_region[0]... BUFx8   (90.9,229.0) fo 17
   343.8 clkbuf_split_1                 BUFx12f (94.4,226.0) fo 5
   324.2 clkbuf_stem_2                  BUFx16f (88.9,206.3) fo 2
   296.9 clkbuf_stem_1                  BUFx16f (58.8,186.6) fo 2
   271.9 clkbuf_4_7_0_g_region[0]...    BUFx12f (53.4,185.2) fo 7

The two stem stages and the sibling add 72 ps to the relieved buffer's
75 ps.

Change tried
------------

The sibling's stem starts beside the buffer up the same branch, up to the
branch's gate, whose output arrival plus 35 ps per stem stage comes
nearest the relieved buffer's input arrival.

======================= =============== =============== =============== ======
Tree                    Common          Region 0        Region 2        Skew
======================= =============== =============== =============== ======
committed               282.9 to 390.6  292.0 to 372.3  331.3 to 385.6  107.7
stems from further up   238.4 to 436.9  268.5 to 387.8  296.8 to 408.6  198.6
======================= =============== =============== =============== ======

The change split more drivers (66 in the first round, ten rounds in all)
and moved every region's mean later; the port registers of region 0 went
85.8 ps off the mean. It was not kept, and the chain goes on with the
committed tree. The stem model of 35 ps a stage was not checked against
the trees' own stages, and no further variant was run.
