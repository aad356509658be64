route_3: the repaired database routed afresh to the end
=======================================================

Run: stage ``5_4_route`` (``flow/route_finish.tcl``) on the database of run
``eco_1``, eight threads, ``DRT_FINAL_ITER=6``, with jemalloc preloaded,
then ``make gds views``. The router was started from a scratch copy of the
same script (it differs only in where its DRC report goes), and its
database was taken in as ``5_4_route.odb`` under the stamp that
``make ... DRT_FINAL_ITER=6`` computes for it, so the stage is not run
again.

Run ``route_2`` had tried to finish routing from the first route's wiring
and counted about two million violations against it. This run removes the
wiring of all 148,329 signal nets first and routes them again along the
global route that the repair left, which is what the repair's own
incremental global route describes.

Memory
------

Earlier runs reached 46 GB in the router's first pass whatever the thread
count, and ran on swap. The log of this run shows that the memory builds up
between the router's checkpoints in a pass and is freed at each one::

   Completing 20% with 0 violations.
   elapsed time = 00:03:26, memory = 28622.84 (MB).
   Completing 30% with 9316 violations.
   elapsed time = 00:05:32, memory = 10031.18 (MB).

With glibc's allocator that memory stayed with the process. Preloaded,
jemalloc returns it, so each later pass started again from 3 to 7 GB. The
peak of the first pass was still 46.5 GB, but only for a few minutes, and
the run needed 0.3 GB of swap. Both routing stages now preload it (Debian's
``libjemalloc2``), and make stops with a message when it is missing.

Passes
------

==== ================ =========== ==========
Pass Violations after Elapsed     Kind
==== ================ =========== ==========
0    41,376           31 min 39 s full route
1    4,660            44 min 4 s  repair
2    2,956            30 min 47 s repair
3    78               15 min 25 s repair
4    7                1 min 22 s  guide tiles
5    7                8 s         guide tiles
6    3                3 min 13 s  stubborn tiles
==== ================ =========== ==========

The route took 2 h 7 min after 4 min of pin access and track assignment,
against 1 h 36 min for the two passes of run ``route_1``. Passes 1 and 2
worked mostly on M2 and M3 in the band between the SRAM rows (y = 100 to
140 um), where the front end's logic is densest. Wire length is 1.26 m
with 1.59 million vias. The three markers that the router leaves are M4
spacing between the first read-data pin's net of character tables 0 to 2
and the SRAM of the next lane above it::

   violation type: Metal Spacing
     srcs: inst:u_front_end.g_lane\[1\].u_cp_expand.u_table.u_ram
           net:u_front_end.g_lane\[0\].u_cp_expand.read_data\[0\]
     bbox = (28.7280, 137.8080) - (28.7520, 137.8560) on Layer M4

Fill, the final database and the GDS took under a minute each. The routed
picture is ``doc/images/routed.png``.
