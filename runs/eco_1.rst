eco_1: timing and slew repair on the first route
=================================================

Run: ``make eco`` (stage ``5_3_eco``, ``flow/eco.tcl``) on the two-pass
route of run ``route_1``, flow of commit 805f942, eight threads, 497 s.

The first route missed functional setup by 29.5 ps and hold by 4.6 ps at
sign-off, and 38 pins missed the slew limit on nets that the functional case
analysis holds constant (run ``signoff_1``). Rather than route again from
the global route, we repair on the routed database and let the router
finish from there. The stage extracts the wiring with the kit's rules, reads
the SPEF for both corners, and gives only the nets that repair touches the
placement estimate. Cells that repair leaves alone are locked during
legalisation, and the 1,169 nets whose pins changed, moved or were resized
lose their wiring, so that the router routes them again.

Two tries went wrong before the run of record:

- With the SDC read before the parasitics, the port budgets took their
  reference register from the unextracted tree. Setup then read -22.6 ps
  where sign-off reads -29.5 ps. Reading the SDC after the SPEF gave
  -29.1 ps.
- With ``scan_mode`` left free for the timing repair, the reset bypass
  joined ``rst_fab_n`` to the AHB outputs and setup read -664 ps at
  ``ahb_hresp``, a path that functional mode never has. ``scan_mode`` is now
  freed for slew repair only and held at 0 again before timing repair.

Results on the repair's own estimate (extracted wiring, placement
estimate on the changed nets)::

   Before repair
   worst slack max -29.08
   worst slack min -4.59
   tns max -3161.35

   [INFO RSZ-0038] Inserted 10 buffers in 7 nets.
   [INFO RSZ-0045] Inserted 52 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 546 instances: 145 up, 0 up match, 0 down, 401 VT
   [INFO RSZ-0049] Cloned 10 instances.
   [INFO RSZ-0032] Inserted 24 hold buffers.
   wiring removed from 1169 nets

   After repair, placement estimates on the changed nets
   worst slack max -5.88
   worst slack min 5.10
   tns max -58.81

================================ =============== ==============
Figure                           Before          After
================================ =============== ==============
Setup at SS, worst               -29.1 ps        -5.9 ps
Setup at SS, total               -3.16 ns        -0.059 ns
Setup endpoints missed           494             52
Hold at FF, worst                -4.6 ps         +5.1 ps
Slew violations at SS            50 pins         12 pins
Clock leaf nets over 50 ps at SS 29             upsized, rerouted
================================ =============== ==============

The largest slew misses (1.2 ns on the ``scan_mode`` fan-out into the reset
bypass) are gone. Twelve pins of one net group (``_1997xx``) still read up
to 9 ps over 320 ps, because ``repair_design`` judged them within its own
margin. The 29 clock nets with sinks over 50 ps at SS had their drivers
raised to BUFx24 where they were smaller, and their wiring is routed again.
Setup still misses by 5.9 ps on 52 endpoints of the deadline units, against
the repair's 5 ps margin. Routing changes these figures, so only sign-off
on a finished route can decide them. The router's finishing run from this
database did not work (run ``route_2``), so this database has not been
through sign-off.
