route_4: the new chain from synthesis, planned tree by default
==============================================================

Run: ``make views`` in a fresh build folder, eight threads, from commit
8b0d3e7 onward (the flow files the run used are those of that commit; the
route repair's neighbourhood of one row came in at d7dc6e7 before the repair
stage started). Synthesis, floorplan, placement and the clock tree are
described in runs ``place_3`` and ``cts_3``; this record follows the chain
from the repair after the tree.

Repair after the tree
---------------------

The first repair read the SDC before the tree had any wire estimate, and
the port budgets' reference register came out 21 ps past the mean
arrival. With it, the inputs from ``col_ready`` into the deadline units'
shot registers led setup at -43.9 ps and TNS was -15.3 ns over 915
endpoints. The same database timed with the SDC read after the estimate
showed the reference at 324.3 ps and the worst ``col_ready`` path at
-22.4 ps, so the stage was stopped, the order changed in
``flow/repair_cts.tcl`` and ``flow/global_route.tcl``, and the repair run
again::

   before repair   worst slack max -120.18   worst slack min -58.20
   after repair    worst slack max -17.81    worst slack min 10.11    tns max -620.86
   [INFO RSZ-0046] Found 4668 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4856 hold buffers.

Before repair the worst path is the crossbar head gate's enable, since the
gate now takes its clock from higher up the common tree. The 4,856 hold
buffers (14 with run ``cts_1``'s tree, 860 with run ``cts_2``'s) come from
the common region's early registers (down to 239 ps) capturing data
launched from the regions and the later common branches. Standard-cell
area grew from 21,240 to 21,771 um2 (2.5%).

Global route
------------

No overflow on any layer (M2 44.5%, M3 46.1%, 27.9% over all), wire
length 1.51 m. Repair against the route estimate::

   before repair   worst slack max -44.90   worst slack min -0.87   tns max -8668.79
   after repair    worst slack max -18.52   worst slack min 8.03    tns max -360.29

The worst endpoint is again a deadline unit's shot register fed by
``col_ready``.
