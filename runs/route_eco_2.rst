route_eco_2: route repair that keeps the untouched wiring, across sessions
=========================================================================

Run: ``flow/route_eco_incremental.tcl`` (now ``make route-eco-incremental``)
on the first route of run ``route_6`` (release 1.0, ``5_2_route.odb``),
eight threads, jemalloc preloaded, 24 December from 14:52 UTC. Stopped by
hand in the router's first pass after 18 minutes. The stage stays outside
the main chain.

Aim
---

The chain repairs the first route on its extracted wiring and then routes
the whole block again, so sign-off reads other wiring than the repair saw
(run ``signoff_6``: setup -24.8 ps and hold -1.4 ps after a repair to
+5 ps and +8 ps margins). This stage keeps the wiring of every net that
the repair does not touch. It opens the incremental global route before
the edits, makes the chain's repair (with the new margins of 10 ps setup
and 12 ps hold), legalises only new and resized cells, removes the wiring
of every net on a new, resized or moved cell, closes the incremental
global route and starts the router.

What the tool reported
----------------------

The extraction read the same slack as the chain's repair stage::

   before repair   worst slack max -12.48   worst slack min -9.97   tns max -122.68

The repair ran through. Its changed nets were timed on wire-load models
in this run, since the script left out the placement estimate ahead of the
SPEF (``EST-0027``; the script now makes it, as ``flow/eco.tcl`` does)::

   [INFO RSZ-0051] Resized 163 instances: 41 up, 0 up match, 0 down, 122 VT
   [INFO RSZ-0049] Cloned 5 instances.
   [INFO RSZ-0032] Inserted 734 hold buffers.
   max displacement            7.4 u
   wiring removed from 1291 of 2168 nets of new, resized or moved cells

With the touched nets' wiring removed before it closed, the incremental
global route ended without the ``GRT-0703`` stop of run ``route_4``. The
router then read the block with the kept wiring and the new guides, and
counted nearly two million violations a fifth of the way into its first
pass::

   Completing 10% with 0 violations.
   Completing 20% with 0 violations.
   Completing 30% with 1903609 violations.
   elapsed time = 00:02:38, memory = 11878.46 (MB).
   Completing 40% with 1903609 violations.

Diagnosis
---------

This is the failure of run ``route_5`` (2.8 million violations with the
first route's guides put back on the kept nets), now with guides from the
incremental global route. In both, a router started in a new session on
a routed database with changed cells takes the kept wiring as broken
across whole areas. Run ``route_eco_1``, which changed no cell, read the
same kind of database with 579 markers. Four tries to finish a repair
from kept wiring in a new session have failed (``route_eco_1``,
``route_4``, ``route_5``, ``route_eco_2``). What is left untried is the
repair inside the session that routed, where the router keeps its own
state of the design.

Result
------

No database. The chain keeps its second route of the whole block.
