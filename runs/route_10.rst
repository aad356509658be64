route_10: region 1's root repeater, the shot-input hold margin and threshold swaps on the final route
=====================================================================================================

Run: ``make signoff`` from a clean checkout of commit ``5b44dd0``, eight
threads, 25 December from 04:43 UTC. The commit is main's chain of
``7cc05a6`` (the ``cts_5`` tree, two-pass routing) with three changes:
a repeater at the root of any region more than 12 ps before the
regions' mean (run ``cts_6``, variant 3), a shot-input minimum delay 15
ps early for the hold repair on the first route, and the threshold-swap
stage ``5_5_vt`` on the second route (run ``route_vt_1``), from which the
final database is made. Stage times: synthesis 205 s, placement 466 s,
tree 356 s, repair 450 s, global route 754 s, first route 2,420 s,
repair 422 s, second route 2,232 s, threshold swaps 527 s, final and
GDS 53 s.

What the tool reported
----------------------

Tree (``4_1_cts``), as variant 3 of run ``cts_6`` line for line::

   Region 1: root repeater takes its mean from -15.6 to -2.7 ps off the regions' mean
   Late branches retapped: 30

Repair after the tree (``4_2_repair``), placement estimate::

   worst slack max -12.97   worst slack min 9.96   tns max -302.33
   [INFO RSZ-0032] Inserted 4884 hold buffers.

Global route with repair (``5_1_grt``): total overflow 0 / 0 / 0,
1,523,711 um of wire::

   worst slack max -8.06    worst slack min 8.00   tns max -67.02

(chain ``route_9``: -41.21 ps, TNS -2,484.83 ps).

First route: 38,253, 4,632, 2,522, 92, 0 violations in 34.5 minutes.
Repair on its extraction (``5_3_eco``)::

   Before repair: worst slack max -3.22   worst slack min -3.38   tns max -4.76
   [INFO RSZ-0040] Inserted 7 buffers.
   [INFO RSZ-0051] Resized 68 instances: 4 up, 0 up match, 0 down, 64 VT
   [INFO RSZ-0043] Swapped pins on 20 instances.
   [INFO RSZ-0049] Cloned 2 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 766 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The hold repair, with the shot inputs' minimum delay 15 ps early, stayed
at -15.9 ps on ``word[185]`` of the shot input for over 600 iterations
(its last pass reports 4 hold buffers). A copy of the stage on the same
database without the early shot inputs inserted 147 hold buffers and
reached its 12 ps margin everywhere; ``word[185]`` takes its data through
a port buffer that also drives the column-select logic, so it is 0.78
ps from a miss at FF before the repair.

Second route: 37,647, 4,302, 2,409, 40, 4, 4, 0 violations in 31.5
minutes. Threshold swaps (``5_5_vt``) on its extraction::

   Before the threshold swaps, extracted wiring of the final route
   worst slack max -30.41   worst slack min -7.99   tns max -390.17
   (20 pins over the slew limit, worst 371.7 ps at place12424/A)
   Cells held at their threshold on paths under 15.0 ps of hold slack: 2096
   Threshold round 1: 95 endpoints under 5.0 ps, 153 cells swapped
   worst slack max -13.60   tns max -184.69
   Threshold round 2: 34 endpoints under 5.0 ps, 0 cells swapped
   Drivers of pins over the slew limit swapped to the super-low threshold: 4
   Cells swapped to another threshold: 157
   After the threshold swaps, extracted wiring of the final route
   worst slack max -13.60   worst slack min -7.99   tns max -184.69
   (no pin over the slew limit)

Every setup endpoint left under 0 is col_ready[4] into region 1's first
column (the deadline unit's shot register), on cells of the super-low
threshold. The hold misses are five scan hops at FF (the crossbar's
next_entry and lane 3's held_entry, -8.0 to -2.9 ps), timed here with
scan_en free; the shot input's word registers meet hold (``word[185]``
+3.1 ps).

Findings
--------

- Region 1's root repeater took the global route's setup from -41.2 to
  -8.1 ps and its total from -2,485 to -67 ps; the first route's
  extraction read -3.2 ps before repair (chain ``route_9``: -34.4).
- The repair on the first route made its own setup estimate worse
  (-3.2 to -14.0 ps) and the second route ended at -30.4 ps: what the
  first route's repair gains, the second route loses, as in every
  chain since ``route_4``.
- The threshold swaps took the second route from -30.4 to -13.6 ps with
  157 cells and cleared every slew miss in the flow's timer.
- The early shot-input delay left the hold repair stuck on one endpoint
  for the rest of its run; the shot input met hold anyway, and the
  second route's drift fell on scan hops instead.

The first final database and its sign-off
------------------------------------------

The stage extracted the route and wrote its database in one session.
Sign-off of the final database made from it, stopped after its LVS and
DRC checks had read::

   FAIL  lvs   6 of 7 items passed
         fail gds/wires: 26 wires, vias or pins of the database are missing from the GDS
   FAIL  drc   2 of 9 items passed
         fail rule/V1.M2.EN.2: 35319 of 'enclosure of V1 by M2 on one side : 5nm'
         fail rule/M3.S.6: 2041 of 'Min. corner-to-corner spacing between two M3 : 20nm'
         (and M2.S.2, M2.S.6, M4.S.2, V1.S.3)

The final DEF had 160 MB against 245 MB in chain ``route_9``. Written
from ``5_4_route.odb`` before and after ``extract_parasitics`` in one
session, the DEF held 256,577 RECT patch shapes before and 1,497 after:
OpenRCX orders every wire before it extracts, and the ordered wire keeps
the paths and vias but not the router's patches (the M2 end caps at the
vias). Commit ``cbb0d60`` extracts in a stage of its own
(``5_5_extract``, ``flow/extract_route.tcl``), which writes only the
SPEF, and the threshold stage reads it with the untouched routed
database. ``make signoff`` of that commit, started again in the same
checkout at 07:37 UTC, redid the stages from ``5_5_extract`` on (the
stages before it keep their inputs' content, so their stamps held): the
same 157 swaps and figures, and a final DEF with all 256,577 patches.
Run ``route_vt_1`` had the same fault, and its database was never
signed.

Sign-off and the project's own measurements: ``runs/signoff_10.rst``.
