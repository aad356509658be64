place_3: routability mode against the crowded middle band
=========================================================

Runs: ``flow/place.tcl`` with ``global_placement -routability_driven``
added, at the stock target (1.01) and at a target of 0.92, on the
floorplan of commit 37483b7, eight threads, and a global route of the
placed database (``set_routing_layers`` and layer adjustments as in
``flow/global_route.tcl``) with its guides counted per 10 um bin and
layer.

The guide count agrees with where run ``route_3`` spent its passes. The
band below the keep-out (y = 100 to 130 um, x = 50 to 180 um and the
east end) carries 90 to 124 guides a bin on M3, against 60 to 80 in the
rest of the core, and up to 47 on M4 against about 10. Cell area there is
45 to 56% of each bin, much as elsewhere, so the crowding is traffic
across the die rather than local density. The global route itself
converges without overflow (usage 27%).

The placer's own estimate never called for inflation::

   [INFO GPL-0047] Routability iteration weighted routing congestion: 0.9820
   [INFO GPL-0050] Weighted routing congestion is lower than target routing congestion(1.0100), end routability optimization.
   [INFO GPL-1012] Total routability artificial inflation: 0.00 (+0.00%)

At a target of 0.92 it inflated, found congestion no better after three
iterations, and went back to the first state::

   [INFO GPL-0054] No improvement in routing congestion for 3 consecutive iterations (limit is 3).
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1012] Total routability artificial inflation: 0.00 (+0.00%)

Both placements came out as without the option, at 7 minutes against 7,
so the option was taken out again. Lowering the band's demand needs
either fewer nets across it (the floorplan: where the front end sits
against the regions it feeds) or a partial placement blockage over it,
whose effect on the route has not been tried.
