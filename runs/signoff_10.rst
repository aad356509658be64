signoff_10: sign-off of chain route_10
======================================

Run: ``make signoff`` of commit ``cbb0d60`` in the checkout of chain
``route_10`` (``runs/route_10.rst``: a clean checkout of ``5b44dd0``
whose stages up to the second route had run, and whose first final
database had lost the router's patch shapes), ``signoff run`` with six
checks side by side, 25 December from 07:55 UTC. The project's own
measurements (clock report on the hand-off SPEF at SS and at TT, scan
shift, idle power, SLVT share) were run on the same final database in a
scratch folder beside sign-off, with the same scripts and settings as
``make signoff``.

Verdict
-------

::

   SIGNOFF FAIL herkimer_sm (not signed off): 25 passed; failed: electrical;
   open: slack, clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

Electrical failed only on its pending row for slew, since no pin is over
the slew limit any more; the row is now removed. Record stays open
(406 excepted endpoints against the recorded 398, and setup and power
figures against those of run ``signoff_3``). Cell area 21,989 um2 on a
die of 64,738 um2 (54.8% utilisation), 148,107 placed cells, wire 1.247
m, 1,587,366 vias, 0 router violations, power 197.11 mW (leakage 2.86
mW, clock 25.45 mW), static IR drop 1.94% (13.6 mV).

Against run ``signoff_9``
-------------------------

=========================== ===================================== =====================================
Item                        signoff_9 (commit d940bea, by hand)   signoff_10 (commit cbb0d60)
=========================== ===================================== =====================================
Setup, SS                   -52.1 ps, 199 endpoints, TNS -2.69 ns -13.7 ps, 31 endpoints, TNS -0.19 ns
Hold, FF (both modes)       -4.8 ps, 16 endpoints (shot input)    -8.0 ps, 5 endpoints (scan hops)
Max slew                    14 pins at SS, worst 0.394 ns         none
Clock pin slew, TT          68.2 ps, 16 pins                      63.8 ps, 19 pins
Port skew                   met                                   met
Routing, DRC, LVS, IR       clean, IR passed                      clean, IR 1.94%
=========================== ===================================== =====================================

Every setup miss is col_ready[4] into the shot register of region 1's
first column (``runs/signoff_10_paths.txt``): the port's budget refers to
a register of region 1's third column, whose clock comes at 332 ps on
the late side, and the capture register's comes at 281 ps on the early
side, 51 ps apart; the path from the port buffer through the deadline unit's issue
decision and its fanout to 64 shot bits is of super-low cells
throughout. The lane lookup class of run ``signoff_9`` (-52.1 ps) is
gone. The hold misses are five scan hops into the crossbar's
next_entry registers and lane 3's held_entry, a flop's QN straight into
the next flop's SI; their capture leaf came out of the second route with
61.7 ps of transition at the pin and 19.8 ps of wire delay at FF, and the
same pin is sign-off's worst clock-pin slew at TT (63.8 ps).

The project's own measurements
------------------------------

Clock report, SS, hand-off SPEF::

   region      flops srams    min ps    max ps   mean ps    skew   max tran  insertion transition
   common       8422     4     288.5     389.2     339.0   100.7       69.9       MISS       MISS
   0            4305     4     311.0     366.0     322.5    55.0       36.4       MISS        met
   1            4305     4     320.8     346.3     326.9    25.5       35.4        met        met
   2            4305     4     331.4     353.5     339.8    22.0       39.7       MISS        met
   3            4305     4     314.5     339.0     323.8    24.5       33.4        met        met
   clk_core skew across all regions: 100.7 ps (target 80): MISS
   regional gate 0 to 3 clock arrival: 128.8 to 129.9 ps (target 150): met
   port registers off the mean: common 49.0, 0 19.6, 1 10.4, 2 15.0, 3 16.0 ps (target 30)

At TT: common 227.4 to 311.0 ps with 63.8 ps of sink transition; every
region meets insertion; port registers 42.9 ps off the mean in the common
region.

Scan shift: ``SCAN SHIFT PASS``, 16 clk_core chains of 1,597 to 1,598
flops, 97 on clk_fab and 22 on clk_stage. Idle power: ``IDLE_POWER
PASS`` 11.2% at SS 100 C (6.57 of 58.70 mW) and 6.9% at TT. SLVT:
``SLVT_SHARE PASS`` 9.00% (13,333 of 148,107 cells).

Not run: ``signoff run --record`` (the figures are not settled while
misses remain) and ``--release`` (it needs SIGNOFF PASS).
