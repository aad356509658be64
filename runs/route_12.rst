route_12: the leaf split's first chain, stopped after global route
==================================================================

Run: ``make signoff`` of commit ``b836f61`` (the leaf split of run
``cts_8``) from a clean checkout, eight threads, 25 December from
18:45 UTC. Synthesis and placement gave byte for byte the database of
chain ``route_11``; the tree stage's database equalled that of run
``cts_8``'s committed variant. The chain was stopped in the first
detailed route, once the global route's figures were read.

What the tool reported
----------------------

Repair after the tree (``4_2_repair``)::

   [INFO RSZ-0032] Inserted 2894 hold buffers.
   worst slack max 0.08
   worst slack min 11.46

Global route and its repair (``5_1_grt``)::

   final |  12 |  787 |  124 |  15 |  88 | +0.1% | -37.076 | -14479.6 | -682.4 | 41 | u_front_end.g_lane\[0\].u_stitch_trim.kept_column\[12\]$_SDFFE_PP0N_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -37.08
   worst slack min 8.08

Chain ``route_11`` ended the same stage at +0.09 ps with no violating
endpoint.

Diagnosis
---------

The worst path, timed on the placement estimate of both chains' repaired
trees, starts at lane 0's character table and ends at lane 0's
stitch-trim register ``kept_column[12]``. The capture clock is the same
in both; the table's clock is not::

   route_11:  ... clkbuf_2_1_0 -> clkbuf_stem_8 -> clkbuf_split_35 -> clkbuf_ram_17     338.3 ps at the table
   route_12:  ... clkbuf_1_0_0 -> clkbuf_stem_16 -> clkbuf_split_44 -> clkbuf_stem_12
                  -> clkbuf_stem_22 -> clkbuf_stem_23 -> clkbuf_split_52 -> clkbuf_ram_17  381.4 ps

The split's new leaf buffers join the nets that also feed the SRAMs'
clock buffers. The transition repair then split those nets again, moving
their far loads, the SRAM buffer among them, to siblings fed through stem
repeaters; lane 0's table moved twice. Lane 3's table went from 337.5 to
358.7 ps the same way. The 43 ps of extra launch delay are the global
route's misses.

Fix
---

The transition repair's split leaves an SRAM's clock buffer on its net
(commit ``ae76bbe``). On the same placement (clock report, placement
estimate) the four tables then see 342.0 to 343.4 ps, the queue SRAMs
exactly what they saw before, and the clock report reads:

======================== ================= ============== =================
Figure                   route_11's tree   route_12       with the fix
======================== ================= ============== =================
Common region, min-max   282.4-386.4 ps    279.1-381.4 ps 279.1-376.3 ps
Common region skew       104.0 ps          102.4 ps       97.2 ps
Port registers, common   13.9 ps           4.7 ps         4.7 ps
Regions 0 to 3           as route_11       unchanged      unchanged
======================== ================= ============== =================

A second start from the tree stage with this fix (commit ``ae76bbe``)
was stopped in its global route, to take in the SRAM clock buffers of run
``cts_9``; the chain is built with both as ``route_13``.
