route_2: the router's finishing run from the repaired route (stopped)
======================================================================

Run: ``make route-finish`` (stage ``5_4_route``, ``flow/route_finish.tcl``)
on the database of run ``eco_1``, flow of commit 805f942, eight threads.

We expected the router to keep the wiring that it found, route the 1,169
nets that the repair had stripped, and then work through the violations
left by the two passes of run ``route_1``. It did not. Track assignment
took every net, as in a first route, and the first pass counted about two
million violations at 30%, against 41,203 at the end of the first pass of
``route_1``. The router held 46 GB from 20% of that pass on and the
machine swapped::

   [INFO DRT-0184] Done with 702174 vertical wires in 10 frboxes and 516237 horizontal wires in 9 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 20% with 0 violations.
       elapsed time = 00:05:21, memory = 43977.91 (MB).
       Completing 30% with 1964159 violations.
       elapsed time = 00:12:45, memory = 46302.28 (MB).

So the router routed every net again on top of the old wiring, which then
counts as shorts against the new. We stopped the run 16 minutes into its
first pass. The cause is not settled. The incremental global route at the
end of the repair may have written new guides for every net, or the router
may not take the wiring of a route that still has violations as finished.
Neither was tested.

The flow of record therefore goes from the two-pass route straight to
fill and GDS, as in run ``route_1``, and the repair and this stage stay
outside the main chain (``make eco`` and ``make route-finish``). A full
route of the repaired database from its guides, with all wiring removed,
is the other way forward. At about 45 minutes a pass it needs a session of
its own.
