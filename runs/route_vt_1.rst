route_vt_1: threshold swaps on the final route of chain route_9
===============================================================

Run: ``flow/eco_vt.tcl`` (stage ``5_5_vt``) on the final route of chain
``route_9`` (``5_4_route.odb``, the database that run ``signoff_9``
signed), eight threads, 25 December from 04:41 UTC. Its figures are the
flow's own timer on the stage's extraction (OpenRCX with the platform's
rules, both corners), not sign-off's.

Aim
---

Nothing repairs the final route: the repair stage (``5_3_eco``) works
on the first route's wiring and the second route lays every net again.
In run ``signoff_9`` the worst setup paths carried slow cells on long
wires of that route (an OR4x1 of the regular threshold on 17.8 fF, 154
ps; a low-threshold BUFx3 on 32 fF with 147 ps of slew), and 14 pins
broke the slew limit. A cell of another threshold flavour has the same
outline and pins in the kit's three LEFs, so a swap needs no placement
and no wire.

Tries
-----

1. ``repair_timing -setup -sequence vt_swap``: the repair's first swap
   crashed the session::

      Signal 11 received
       2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
       3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
       4# odb::dbInst::swapMaster(odb::dbMaster*)
       6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

   Setting the routing layers first, as the repair stage does, changed
   nothing.
2. The swaps made by the stage itself: each round takes the worst path
   of every endpoint under 5 ps at SS and moves each combinational cell
   and buffer on it to the super-low threshold; registers keep theirs
   (a faster flop shortens its own scan hop), and so does every cell on
   a path with under 15 ps of hold slack at FF (2,249 cells). Each round
   reads the extraction again. A first version looked the slew drivers
   up by their escaped names and stopped on a flop's name; the stage now
   maps the timer's cells to the database directly.

What the tool reported (try 2)
------------------------------

::

   Before the threshold swaps, extracted wiring of the final route
   worst slack max -52.15   worst slack min -4.55   tns max -2627.11
   Threshold round 1: 260 endpoints under 5.0 ps, 324 cells swapped
   worst slack max -26.50   tns max -812.88
   Threshold round 2: 91 endpoints under 5.0 ps, 36 cells swapped
   worst slack max -26.50   tns max -770.53
   Threshold round 3: 76 endpoints under 5.0 ps, 0 cells swapped
   Drivers of pins over the slew limit swapped to the super-low threshold: 2
   Cells swapped to another threshold: 362
   After the threshold swaps, extracted wiring of the final route
   worst slack max -26.50   worst slack min -4.55   tns max -770.53

Slew: 14 pins over 0.32 ns before (worst 393.7 ps), 6 after (worst
325.5 ps). Every setup endpoint left under 0 is col_ready[4] into region
1's first column (-26.5 ps), whose cells are all of the super-low
threshold already; the lane lookup class of run ``signoff_9`` is met.
Hold did not move (-4.55 ps at the shot input).

Findings
--------

- Threshold swaps on the final route took setup from -52.2 to -26.5 ps
  and the total from -2,627 to -771 ps with 362 cells (0.24% of the
  cells), and the slew misses from 14 pins to 6.
- What is left is skew against the port budget (run ``cts_6``, variant
  3) and the shot input's hold (the repair stage's shot-input margin);
  commit ``5b44dd0`` puts all three into the chain, and chain
  ``route_10`` runs them.
- Sign-off was not run on this database. Its database was written in
  the session that extracted the route, which drops the router's patch
  shapes (run ``route_10``); the stage now extracts in a session of its
  own.
