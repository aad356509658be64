route_5: route repair with the first route's guides kept
========================================================

Run: the repair stage and the repair route of that time (commit 5ee348f's
``flow/eco.tcl`` with the change below, and ``flow/route_finish.tcl`` of
commit 9ce3760), eight threads, jemalloc preloaded, in a scratch folder on
the first route of run ``route_4``. Stopped by hand in the router's first
pass.

Run ``route_4`` had shown that with guides from a fresh global route the
router takes thousands of kept nets as broken. This run kept the first
route's guides on every net that keeps its wiring: the repair stage saved
them before its global route and put them back after it::

   wiring removed from 789 nets
   wiring removed from 4502 more nets beside 308 new or resized cells
   140190 nets keep their wiring and 1361260 guides
   1361260 guides put back on the nets that keep their wiring
   worst slack max -16.20   worst slack min 5.06     (repair's estimate)

The router no longer reported broken nets, but its first pass counted
violations in the millions from 30% of the die on::

   Completing 20% with 0 violations.
   Completing 30% with 1756382 violations.
   Completing 60% with 2818376 violations.
   Completing 80% with 3862917 violations.

It was stopped at 80% of that pass, after 20 minutes, so the kinds and
layers of the violations were not reported.

The router handles changes made in the session that routed (its database
callbacks follow moved, new and removed cells), but a fresh session reads
the kept wiring back in a way that does not finish here. This is the third
route repair on a routed database that failed (``route_eco_1``,
``route_4``, this run). The repair stage now takes the wiring off every
signal net after its edits and the whole block is routed again from a
fresh global route. The repair then rests on the first route's extracted
wiring while the signed database has a second route of its own, so each
repair keeps a margin (5 ps setup, 8 ps hold, a tenth of slew).
