signoff_9: sign-off of chain route_9
====================================

Run: ``make signoff`` continued in the checkout of chain ``route_9``
(commit ``d940bea``) after its routing stage had crashed and its first
route had been repaired and routed again by hand with the two-pass stages
that commit ``7cc05a6`` makes the chain again (``runs/route_9.rst``);
``signoff run`` with six checks side by side, 25 December from 00:57 UTC.
The project's own measurements (clock report on the hand-off SPEF at SS
and at TT, scan shift, idle power, SLVT share) were run on the same final
database in a scratch folder beside sign-off, with the same scripts and
settings as ``make signoff``.

Verdict
-------

::

   SIGNOFF FAIL herkimer_sm (not signed off): 25 passed; failed: clocks;
   open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Clocks failed on clock-pin slew at TT (68.2 ps on 16 pins, open) and on
the pending row for port skew, since port skew met and nothing failed
under it; that row is now removed, and the pending rows name this run's
figures. Record stays open (setup -52.1 ps, 406 excepted endpoints and
197.85 mW against the recorded figures of run ``signoff_3``). Cell area
22,050 um2, wire 1.251 m, power 197.85 mW. The lock check ran (the
clone had the lock folder beside it) and passed.

Against run ``signoff_7``
-------------------------

=========================== ===================================== =====================================
Item                        signoff_7 (commit 2fa886e)            signoff_9 (commit d940bea, route by hand)
=========================== ===================================== =====================================
Setup, SS                   -1.9 ps, 2 endpoints, TNS -2.2 ps     -52.1 ps, 199 endpoints, TNS -2,693 ps
Hold, FF (both modes)       -2.8 ps, 4 endpoints                  -4.8 ps, 16 endpoints
Max slew                    54 pins at SS, worst 0.342 ns         14 pins at SS, worst 0.394 ns
Clock pin slew, TT          64.7 ps, 14 pins                      68.2 ps, 16 pins
Port skew                   93.4 ps against 47.2 ps, 2 of 1,792   met (the pending row then failed)
Routing, DRC, LVS           clean                                 clean (drc, lvs passed)
=========================== ===================================== =====================================

The worst setup path runs from lane 2's character lookup register, on a
gated branch that the tree retapped through stems (clock at 353 ps), to
lane 2's trim stage on the common register tree (clock at 263 ps): 90 ps
of the period go to the skew between a retapped branch and the free
register tree, and an OR4x1 drives 17.8 fF there. The retapping brought
each late branch's mean to the regions' mean (328 ps), while the common
region's free registers lie earlier (their mean was 313 ps on the
placement estimate), so paths from a retapped branch into them lost what
the branch means gained. The worst hold path is an input: shot_in_data
into the shot input's word register, whose gate was retapped too, so
its clock came later than the input's budget allows at FF. Both are
costs of the retapping, which balanced branch means without regard to
the data paths between branches (``runs/signoff_9_paths.txt``).

The project's own measurements
------------------------------

Clock report, SS, hand-off SPEF::

   region      flops srams    min ps    max ps   mean ps    skew   max tran  insertion transition
   common       8422     4     294.6     400.4     343.6   105.8       70.5       MISS       MISS
   0            4305     4     315.2     369.5     326.2    54.3       35.3       MISS        met
   1            4305     4     309.8     334.8     315.5    25.0       35.1        met        met
   2            4305     4     330.4     355.5     340.6    25.1       37.8       MISS        met
   3            4305     4     322.5     347.8     331.2    25.3       33.2        met        met
   clk_core skew across all regions: 105.8 ps (target 80): MISS
   regional gate 0 to 3 clock arrival: 130.2 to 131.4 ps (target 150): met
   port registers off the mean: common 45.3, 0 17.4, 1 23.1, 2 16.2, 3 10.0 ps (target 30)

At TT: common 232.9 to 321.5 ps, sink transition 68.2 ps in the common
region; every region meets insertion.

Scan shift: ``SCAN SHIFT PASS``, 16 clk_core chains of 1,597 to 1,598
flops, 97 on clk_fab and 22 on clk_stage. Idle power: ``IDLE_POWER
PASS`` 11.8% at SS 100 C (6.99 of 59.18 mW) and 7.5% at TT. SLVT:
``SLVT_SHARE PASS`` 8.92% (13,244 of 148,557 cells).
