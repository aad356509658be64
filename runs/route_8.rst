route_8: the chain of commit d371178, stopped in its first route
================================================================

Run: ``make signoff`` from a clean checkout of commit ``d371178``, eight
threads, 24 December from 21:12 UTC. The commit has the window field
copies of commit ``89e4770`` and the new routing stage (first route,
repair on its extraction and route repair in one session, in two rounds:
``flow/route.tcl``), with the clock tree script of commit ``2fa886e``.

The run was stopped at 22:43 in the third pass of its first route, so
that chain ``route_9`` (the same commit with the clock tree of run
``cts_5``, started at 21:45) had the machine to itself; no later stage of
this run exists.

What the tool reported
----------------------

Repair after the tree (``4_2_repair``), placement estimate::

   worst slack max -88.73     worst slack min -147.07   (before)
   [INFO RSZ-0046] Found 4364 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4804 hold buffers.
   worst slack max -26.02     worst slack min 10.80     tns max -754.88

Global route with repair (``5_1_grt``)::

   worst slack max -20.07     worst slack min 8.01      tns max -587.11

First route::

   [INFO DRT-0199]   Number of violations = 38735.   (15:49)
   [INFO DRT-0199]   Number of violations = 4881.    (14:18)
   [INFO DRT-0199]   Number of violations = 2680.    (9:34)

The same stage of chain ``route_7`` (commit ``2fa886e``) read -1.36 ps
after the repair with 2,258 hold buffers, and -0.22 ps at global route.
Read on the placement estimate of its global-route database, every
violating clk_core endpoint (104) is a deadline unit's shot register,
worst from the col_ready[4] input into region 1's first column (-32.5 ps
there), the class that the port buffers at their pins had closed in
chain ``route_7``. The clock report on this
chain's tree (placement estimate) read skew across all regions of
244.4 ps, the base of run ``cts_5``.
