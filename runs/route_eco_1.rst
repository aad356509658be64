route_eco_1: route repair of the open net and the last markers
==============================================================

Run: ``make route-eco`` (stage ``5_5_route_eco``, ``flow/route_eco.tcl``)
on the database of run ``route_3``, eight threads, jemalloc preloaded,
from 19:36 UTC. Stopped by the router's own error after 1 h 15 min. The
stage stays outside the main chain.

The stage removes the wiring of ``net38112`` (open at sign-off, run
``signoff_4``) and of the three read-data nets behind the router's last
markers, and starts the router on the routed database. The router
re-checked the whole die and did not keep the old route as clean::

   [INFO DRT-0199]   Number of violations = 579.     (after pass 0)
   Metal Spacing      143 (M1)   424 (M2)   1 (M3)   4 (M4)
   [INFO DRT-0199]   Number of violations = 571.     (after pass 1)

Pass 0 alone took 35 minutes and pass 1 another 33, since every worker of
the die runs in both. Of the 571 markers, 478 are between a supply rail
and another net, and the nets named most often are the tree builder's
root clock nets (``clknet_0_*``), which carry its non-default rule of
double spacing. Sign-off's trace of the same wiring held those nets to
the LEF's spacing and found no such marker, and run ``route_3`` routed
them under the rule without a marker. Why the router judges them again
after reading the database back was not found.

In pass 2 the router stopped on a pin that nobody had touched::

   [ERROR DRT-1231] Pin u_front_end.u_dispatcher.out_entry\[168\]$_DFF_P_/SE does not have access point

Next tries, each about an hour here: remove the wiring of every net with
a pin that the router reports without access as well, and take the
non-default rule off the root clock nets before the repair route, or
route the four nets once more from the global route with everything else
locked.
