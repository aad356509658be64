signoff_7: sign-off of the chain of commit 2fa886e
==================================================

Run: the sign-off step of ``make signoff`` in a fresh clone of commit
``2fa886e`` (chain ``route_7``), ``signoff run`` with six checks side by
side, 24 December from 17:22 UTC, 97 minutes; then the project's own
measurements (clock report on the hand-off SPEF, scan shift, idle power,
SLVT share). The clone had no lock folder beside it, so the lock check was
not applicable in this run (it passes in CI, which has one).

Verdict
-------

::

   SIGNOFF FAIL herkimer_sm (not signed off): 24 passed; failed: slack, clocks;
   open: electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Against run ``signoff_6`` (release 1.0)
---------------------------------------

=========================== ===================================== =====================================
Item                        signoff_6 (commit 302fe9a)            signoff_7 (commit 2fa886e)
=========================== ===================================== =====================================
Setup, SS                   -24.8 ps, 40 endpoints, TNS -251 ps   -1.9 ps, 2 endpoints, TNS -2.2 ps
Output setup, SS            -5.6 ps at col_valid[10]              met
Hold, FF (both modes)       -1.4 ps, 2 endpoints                  -2.8 ps, 4 endpoints
Max slew                    12 pins at SS, worst 0.335 ns         54 at SS, 9 at TT, 15 at FF, worst 0.342 ns
Clock pin slew, TT          61.5 ps, 26 pins                      64.7 ps, 14 pins
Port skew                   met                                   93.4 ps against 47.2 ps, 2 of 1,792
Routing, DRC, LVS           clean                                 clean (0 of 147,863 nets open)
IR drop                     1.81% VDD, 1.93% VSS                  1.82% VDD, 1.93% VSS
Cell area, wire, power      21,564 um2, 1.239 m, 195.4 mW         21,831 um2, 1.244 m, 196.1 mW
=========================== ===================================== =====================================

The aperture fields' class is gone: their tree no longer appears among the
worst paths or the slew misses, and ``col_valid[10]`` meets its budget.
The worst setup path now lies inside region 0, from its local copy of the
stage position to a deadline unit's shot register (-1.9 ps). The hold
misses are direct scan hops from the character table's read-data
register, on its gated branch, into lane 2's trim stage on the common
register tree (``runs/signoff_7_paths.txt``).

The slew misses are on two kinds of net: crossbar row-bus flops
(``xbar_bus[465]``, ``xbar_bus[93]``; SDFHx1, which the flow keeps from
resizing) driving 60 um nets into the columns, and placement buffers with
65 to 71 loads over 46 to 62 um. The repair on the first route had met the
limit on its extracted wiring; the second route of the whole block laid
these nets longer. The clock-pin transition misses at TT and the port
skew come from the common region's tree in the same way (the repair
upsized 46 clock buffers whose loads were slow on the first route).

The project's own measurements
------------------------------

Clock report, SS, hand-off SPEF (``make clock-report``)::

   region      flops srams    min ps    max ps   mean ps    skew   max tran  insertion transition
   common       8422     4     267.8     434.9     367.9   167.2       67.7       MISS       MISS
   0            4265     4     305.9     352.7     317.8    46.7       35.4       MISS        met
   1            4265     4     299.4     323.8     305.2    24.4       33.0        met        met
   2            4265     4     326.1     348.2     334.6    22.2       37.2        met        met
   3            4265     4     318.5     345.4     329.0    26.8       33.2        met        met
   clk_core skew across all regions: 167.2 ps (target 80): MISS
   regional gate 0 to 3 clock arrival: 124.4 to 125.6 ps (target 150): met
   port registers off the mean: common 45.0, 0 30.6, 1 37.2, 2 9.3, 3 18.2 ps (target 30)

The common region's tree is worse than in run ``signoff_6`` (skew 110.6
ps then): the tree stage is the same, and the common region's latest
branch moved from 405 to 435 ps with the second route's wiring and the
upsized buffers.

Scan shift: ``SCAN SHIFT PASS``, 16 clk_core chains of 1,587 to 1,588
flops, 97 on clk_fab and 22 on clk_stage. Idle power: ``IDLE_POWER
PASS`` 10.5% at SS 100 C (6.09 of 57.88 mW) and 6.3% at TT. SLVT:
``SLVT_SHARE PASS`` 9.61% (14,101 of 146,744 cells).

Same repair, wiring kept
------------------------

The database of run ``route_session_1`` (the same global route and the
same repair, routed in one session with the untouched wiring kept) was
taken through the chain's final, GDS and view stages in a copy of this
build and given to sign-off's parasitics, slack and electrical checks
alone (``signoff run --only parasitics,slack,clocks,electrical``)::

   electrical: no slew miss at any corner (only the pending row failed, for lack of a miss)
   slack: setup -18.37 ps at SS, 3 endpoints (register file window_after to
          region 0's deadline unit); hold met at every corner in both modes
   clocks: no clock-pin transition miss at TT (the pending row failed, for lack of a miss);
           port skew 77.7 ps at SS on out_entry[68] (at 396.2 ps against a mean of 318.4 ps)

Sign-off read the same worst setup slack as the stage's own extraction in
its session (-18.37 ps), so that extraction serves the repair; and with
the wiring kept, the slew, hold and clock-pin transition misses of this
run do not appear. The port skew on the common region's latest branch
stays, since the tree is the same.
