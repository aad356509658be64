route_6: the release chain, repair on the extracted first route and a second route
===================================================================================

Run: ``make signoff`` in a fresh clone of commit 302fe9a with an empty
build folder, eight threads, from 06:04 UTC. This record follows the chain
to the routed database; its sign-off is run ``signoff_6``. Synthesis and
placement are those of commit 302fe9a, and the tree is that of run
``cts_4``.

Placement
---------

Each port's buffer now stands at its pin, and every load of a tie cell has
its own::

   Port buffers placed at their pins: 1471
   [INFO RSZ-0042] Inserted 18 tie TIEHIx1_ASAP7_75t_R instances.
   [INFO RSZ-0042] Inserted 170 tie TIELOx1_ASAP7_75t_R instances.

On the placement estimate with ideal clocks the worst path is -5.2 ps (TNS
-46.7 ps), as before, and 7.3% of the cells are SLVT. The col_ready port
nets carry under 1 fF instead of 21 fF.

Repair after the tree and global route
--------------------------------------

::

   after the tree     worst slack max -75.94   worst slack min -58.24
   after repair       worst slack max -13.98   worst slack min 11.34   tns max -262.26
   [INFO RSZ-0032] Inserted 4521 hold buffers.
   global route       worst slack max -56.94   worst slack min -2.26   tns max -9296.12
   after repair       worst slack max 0.09     worst slack min 8.00    tns max 0.00

The global route has no overflow (M2 44.6%, M3 46.1%, 28.0% in all) and
1.51 m of wire. Setup closes on the route estimate for the first time;
run ``route_4`` ended this stage at -18.5 ps.

First route, repair, second route
---------------------------------

The first route reached 0 markers in its eighth pass (36,370, 4,589,
2,562, 60, 11, 7, 7, 0), in 41 minutes with a peak of 22.8 GB; without the
trunk's width rule no Rect Only marker is left. The repair stage read its
extracted wiring::

   before repair   worst slack max -12.48   worst slack min -9.97   tns max -122.68
   [INFO RSZ-0040] Inserted 8 buffers.
   [INFO RSZ-0051] Resized 130 instances: 32 up, 0 up match, 0 down, 98 VT
   [INFO RSZ-0032] Inserted 311 hold buffers.
   wiring removed from 145182 nets

It upsized 25 clock buffers whose loads saw over 40 ps at SS. The figures
that the stage prints after its global route (-18.8 ps setup, -33.9 ps
hold) mix the SPEF of the first route with estimates on nets whose wiring
is gone, and are not used. The second route reached 0 markers in its
eighth pass as well (36,916, 4,285, 2,563, 73, 11, 9, 9, 0), in 39
minutes. The final database is made from it.
