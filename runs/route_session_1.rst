route_session_1: first route, repair and route repair in one session
====================================================================

Run: ``flow/route_repair_session.tcl`` (``make route-repair-session``) on
the global route of run ``route_7`` (commit ``2fa886e``), eight threads,
jemalloc preloaded, 24 December from 16:43 UTC, beside that run's own
chain. The stage stays outside the main chain. A first try on the global
route of run ``route_6`` stopped after its second route had reached 0
violations: the stage renamed the trunk buffers (as the repair stage does,
for the SPEF reader) after the first route, and the router, which writes
its wiring back by the names it read, ended with::

   [ERROR DRT-0297] inst clk_core_regions not found in db

The stage now renames them before the first route.

Aim
---

Four tries to finish a repair from a routed database read into a new
session failed (runs ``route_eco_1``, ``route_4``, ``route_5``,
``route_eco_2``): the router took the kept wiring as broken. This stage
routes, extracts, repairs and routes again in one session, in which the
router keeps its own state of the design, as the stock flow does around
its antenna repair.

What the tool reported
----------------------

The first route is that of run ``route_7`` to the violation (37,898,
4,650, 2,629, ... 0 in 39 minutes; the runs repeat exactly at eight
threads). The repair read the same wiring as the chain's repair stage and
made the same edits::

   Before repair, extracted wiring
   worst slack max -29.31   worst slack min -8.11   tns max -191.42
   [INFO RSZ-0040] Inserted 5 buffers.
   [INFO RSZ-0051] Resized 71 instances: 15 up, 0 up match, 0 down, 56 VT
   [INFO RSZ-0032] Inserted 124 hold buffers.
   wiring removed from 1030 of 1883 nets of new, resized or moved cells
   After repair, on the placement estimate for the touched nets
   worst slack max 10.41    worst slack min 12.00    tns max 0.00

The incremental global route gave the touched nets guides, and the
router, in the same session, finished from the kept wiring::

   [INFO DRT-0199]   Number of violations = 10517.   (pass 0, 8 min)
   [INFO DRT-0199]   Number of violations = 696.
   [INFO DRT-0199]   Number of violations = 336.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.
   elapsed time = 00:17:58, peak = 27363.68 (MB)

The chain's second route of the whole block takes 43 minutes for the same
repair (run ``route_7``). On the wiring of this route, extracted in the
same session::

   After the repair route, extracted wiring
   worst slack max -18.37   worst slack min 3.52   tns max -23.96

Three endpoints miss setup (-18.4, -3.9 and -1.7 ps), all in deadline
units' window bases. The worst path starts at the register file's
``window_after`` field and reaches region 0's column 3 through a tree of
placement buffers (``place24420``, BUFx5, 14 loads, 47.6 fF, 84 ps slew
at SS) and the 20-bit subtraction of ``offset - window_after``.

Diagnosis
-----------

The route repair in the session works: no violation left, in under half
the time of a second route of the whole block, and every untouched net
keeps the wiring that the repair saw. The repair's own view is still
optimistic by up to 29 ps on the nets it touched, which it times on the
placement estimate until they are routed: a repair round in the same
session on the new extraction is what follows from that, and is not yet
in the stage.

The path itself is the class that run ``signoff_6`` found at the aperture
field: a quasi-static register field that every column uses in the same
cycle, carried across the die by one tree. The window fields now get a
registered copy in each region as well (the RTL change that names this
run).

Sign-off of this database
-------------------------

The database was taken through the chain's final, GDS and view stages in
a copy of run ``route_7``'s build and given to sign-off's parasitics,
slack, clocks and electrical checks alone (``runs/signoff_7.rst``, last
section). Sign-off read setup -18.37 ps at SS on 3 endpoints, the figure
of the stage's own extraction; hold met at every corner in both modes,
no pin over the slew limit at any corner and no clock pin over the
transition limit at TT, where the chain's second route of the whole block
(run ``signoff_7``) reads 4 hold, 54 slew and 14 clock-pin misses after
the same repair. The port skew on the dispatcher's ``out_entry[68]``
stays (77.7 ps against 47.2 ps), since the tree is the same.
