route_session_2: the in-session routing stage with the crash's moves left out
============================================================================

Run: ``flow/route.tcl`` of commit ``7cc05a6`` (as ``make
route-repair-session`` runs it) on the global route of chain ``route_9``,
eight threads at low priority beside that chain's sign-off, 25 December
from 00:13 UTC.

Aim: in chain ``route_9`` the router crashed (signal 11 in its pin access)
when the first round's incremental global route ended, after a repair
that had removed buffers, cloned gates and swapped pins. Here the repair
leaves those three moves out and counts every net whose pins changed as
touched.

What the tool reported
----------------------

The first route repeats that of chain ``route_9`` exactly (38,083
violations in pass 0). Round 1::

   Round 1, before repair, extracted wiring
   worst slack max -34.37   worst slack min -0.66   tns max -1662.90
   [INFO RSZ-0051] Resized 100 instances: 36 up, 0 up match, 0 down, 64 VT
   [INFO RSZ-0032] Inserted 447 hold buffers.
   wiring removed from 762 of 1276 nets of new, resized or moved cells
   Round 1, after repair, on the placement estimate for the touched nets
   worst slack max -31.52   worst slack min 12.00   tns max -1543.21

The router took the incremental global route without a crash and
finished from the kept wiring: 7,294, 415, 154, 1, 0 violations in 19
minutes. On the new route's extraction::

   Round 2, before repair, extracted wiring
   worst slack max -46.32   worst slack min 0.87   tns max -2528.65

Round 2's setup repair then stopped::

   [WARNING RSZ-0075] makeBufferedNet failed for driver _138150_/Y
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer29740/Y'
     and net 'net29739' at grid (71535, 133095): found route to 3 pins, expected 4

Findings
--------

- Leaving out buffer removal, gate cloning and pin swaps, and counting
  nets whose pins changed as touched, removed the crash of chain
  ``route_9``: the route repair of round 1 ended with 0 markers.
- Without those moves the repair is weaker: -31.5 ps on its own
  estimate against -30.4 ps with them, and -46.3 ps on the routed
  round's extraction, against -34.4 ps before the round. The extracted
  setup got worse through the round.
- The second round's rebuffering reads global routes of a net that a
  buffer of the first round split, and finds one pin fewer than the net
  has: the incremental global route is not kept in step with the
  repair's new nets. The stage is therefore still not in the chain.
