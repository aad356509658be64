route_7: the chain of commit 2fa886e (registered aperture and timeout copies per region)
======================================================================================

Run: ``make signoff`` in a fresh clone of commit ``2fa886e`` with an empty
build folder, eight threads, 24 December from 14:48 UTC. This record
follows the chain to the routed database; its sign-off is run
``signoff_7``. The clone had no lock folder beside it, so sign-off's lock
check read "nothing was compared" (not applicable) in this run.

What changed against run ``route_6``
------------------------------------

- RTL: each region keeps a registered copy of ``max_width``,
  ``max_height`` and ``merge_timeout`` on its gated clock, and each
  region's column ports take the reset from a stage of their own
  (``g_port_reset``), since run ``signoff_6`` found the aperture field's
  tree (-24.8 ps) and the region reset's tree (``col_valid[10]``, -5.6 ps)
  on its worst paths.
- Repair on the first route's extracted wiring: setup margin 10 ps (was
  5) and hold margin 12 ps (was 8).

Stage figures (the tool's own lines)
------------------------------------

::

   1_synth 287 s, 3_place 570 s, 4_1_cts 398 s, 4_2_repair 433 s, 5_1_grt 756 s,
   5_2_route 2951 s, 5_3_eco 508 s, 5_4_route 2565 s

   after the tree     worst slack max -106.29  worst slack min -72.35
   [INFO RSZ-0032] Inserted 2258 hold buffers.
   after repair       worst slack max -1.36    worst slack min 10.38   tns max -2.63
   global route       worst slack max -62.56   worst slack min -1.91   tns max -13380.49
   [INFO RSZ-0032] Inserted 106 hold buffers.
   after repair       worst slack max -0.22    worst slack min 8.00    tns max -0.22

After the tree's repair the block is 12.6 ps better than in run
``route_6`` (-1.36 against -13.98 ps) and needs half the hold buffers
(2,258 against 4,521). The global route has no overflow (M2 45.5%, M3
46.8%, 28.1% in all) and 1.52 m of wire.

The first route reached 0 violations in its seventh pass (37,898, 4,650,
2,629, 54, 5, 5, 0) in 42 minutes with a peak of 23.0 GB. The repair read
its extracted wiring::

   before repair   worst slack max -29.31   worst slack min -8.11   tns max -191.42
   [INFO RSZ-0040] Inserted 5 buffers.
   [INFO RSZ-0051] Resized 71 instances: 15 up, 0 up match, 0 down, 56 VT
   [INFO RSZ-0032] Inserted 124 hold buffers.
   wiring removed from 146836 nets

It upsized 46 clock buffers whose loads saw over 40 ps at SS. The worst
path before repair ran from the register file's ``window_after`` field to
region 0's deadline unit (``high_base[19]``), the class that the aperture
fields had in run ``signoff_6``. The second route reached 0 violations in
its seventh pass (38,466, 4,451, 2,407, 69, 1, 1, 0) in 37 minutes with a
peak of 23.3 GB. The final database is made from it.

The same global route, routed and repaired in one session with the
repair's wiring kept, is run ``route_session_1``.
