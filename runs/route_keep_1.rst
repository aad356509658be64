route_keep_1: repair of the first route with the untouched wiring kept
======================================================================

Run: the steps of ``flow/route_keep.tcl`` (``make route-keep``, outside
the chain) on the first route of chain ``route_10`` (``5_2_route.odb``),
eight threads, jemalloc preloaded, 25 December from 09:43 UTC. The
session read the router's own database and the SPEF that the chain's
repair stage had extracted from it (the same wiring), and never
extracted itself. The script commits these steps with the extraction in
a session of its own (``flow/extract_route.tcl``).

Aim
---

Run ``route_10`` found that OpenRCX writes each wire back ordered and
without the router's patch shapes, and run ``route_clock_1`` that the
router could not use clock wiring kept through such a session. Here no
extraction touches the wiring that the router keeps.

What the tool reported
----------------------

Repair (``flow/route_repair.tcl``, as the in-session stage uses it: no
buffer removal, cloning or pin swaps)::

   Before repair, extracted first route
   worst slack max -3.22   worst slack min -3.38   tns max -4.76
   [INFO RSZ-0038] Inserted 8 buffers in 7 nets.
   [INFO RSZ-0045] Inserted 12 buffers, 2 to split loads.
   [INFO RSZ-0051] Resized 67 instances: 1 up, 0 up match, 0 down, 66 VT
   [INFO RSZ-0032] Inserted 147 hold buffers.
   wiring removed from 928 of 1637 nets of new, resized or moved cells
   After repair, placement estimate on the touched nets
   worst slack max -3.46   worst slack min 12.00   tns max -5.22

The router then finished from the kept wiring::

   [INFO DRT-0199]   Number of violations = 2086.
   [INFO DRT-0199]   Number of violations = 39.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 0.
   elapsed time = 00:15:52, peak = 27353.11 (MB)

Extracted in a session of its own, both corners, scan_en free::

   worst slack max -6.95   worst slack min 6.27   tns max -26.75
   (no pin over the slew limit)

Every setup endpoint under 0 is col_ready[4] into region 1's first
column. The clock report at TT on the same extraction reads the common
region's sink transition at 62.5 ps (63.8 ps in run ``signoff_10``) and
every region within insertion.

Against chain route_10's second route (same first route and repair)
-------------------------------------------------------------------

==================== ============================ =====================
Figure               route_10 second route        route_keep_1
==================== ============================ =====================
Router               31.5 min, whole block        15.9 min, 928 nets
Setup, SS            -30.4 ps, TNS -390 ps        -6.95 ps, TNS -26.8 ps
Hold, FF             -8.0 ps, 5 scan hops         +6.3 ps
Slew pins            20                           0
Sink transition, TT  63.8 ps                      62.5 ps
==================== ============================ =====================

Findings
--------

- The router finishes a repair from kept wiring in a new session once
  that wiring has not passed through an extraction: the patch shapes
  were the cause of the earlier failures.
- Keeping the first route's wiring keeps what the repair saw: hold is
  met at FF, setup is within 7 ps before any threshold swap, and the
  route takes half the time of a second route of the whole block.
- The clock-pin transition miss is already in the first route's leaves,
  not only in the second route's.
- The threshold stage (``flow/eco_vt.tcl``) on this route, from 10:38
  UTC, swapped no cell: on the 26 endpoints under 5 ps every cell is of
  the super-low threshold already or held for hold, and setup stays at
  -6.95 ps, all of it col_ready[4] into region 1's first column. That
  class needs a change to the path itself (its placement or the RTL
  behind the port), not to the route.
- Not run: the final database and sign-off on this route. The chain keeps its two-pass routing until a full run of this
  stage has been signed; ``make route-keep`` writes into a folder of its
  own.
