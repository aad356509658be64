signoff_11: sign-off of chain route_11
======================================

Run: ``make signoff`` of commit ``36f8063`` in the checkout of chain
``route_11`` (``runs/route_11.rst``: a clean checkout of ``5550cfd``
whose route repair stage had stopped on DRT-1231; the same command redid
that stage and every later one), ``signoff run`` with six checks side by
side, 25 December from 15:12 UTC. The project's own measurements (clock
report on the hand-off SPEF at SS and at TT, scan shift, idle power, SLVT
share) were run on the same final database in a scratch folder beside
sign-off, with the same scripts and settings as ``make signoff``.

Verdict
-------

::

   SIGNOFF FAIL herkimer_sm (not signed off): 26 passed; failed: slack;
   open: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

Slack failed only on its three pending rows (setup at SS, hold in both
modes), since nothing fails under them any more; the rows are now
removed. Clocks stays open on one clock pin at TT. Record stays open:
406 excepted endpoints against the recorded 398, power 197.86 against
193.32 mW, setup slack +5.8 against -29.5 ps and 143,290 cells after
synthesis against 137,370, all against run ``signoff_3``. Cell area
22,283 um2 on a die of 64,738 um2, wire 1.262 m, 0 router violations,
static IR drop 1.95% on VSS (13.7 mV) and 1.81% on VDD.

Against run ``signoff_10``
--------------------------

=========================== ===================================== =====================================
Item                        signoff_10 (commit cbb0d60)           signoff_11 (commit 36f8063)
=========================== ===================================== =====================================
Setup, SS                   -13.7 ps, 31 endpoints, TNS -0.19 ns  +5.8 ps
Setup, TT and FF            met                                   +115.9 ps and +166.7 ps
Hold, FF (both modes)       -8.0 ps, 5 endpoints (scan hops)      +6.3 ps
Hold, TT and SS             met                                   +19.2 ps and +32.5 ps
Max slew                    none                                  none
Clock pin slew, TT          63.8 ps, 19 pins                      60.0 ps, 1 pin
Port skew                   met                                   met
Routing, DRC, LVS, IR       clean, IR 1.94%                       clean, IR 1.95%
Power                       197.11 mW                             197.86 mW
=========================== ===================================== =====================================

The worst setup path (``runs/signoff_11_paths.txt``) runs from region
0's position register through the window compare into a shot register of
its second column, now through that column's ready_select level; the
col_ready class is gone. The worst hold path in both modes is a scan
input into the shot input's word register at FF.

The one clock pin over 45 ps at TT is lane 3's stitch-trim register
out_record[10]: it stands west of lane 3's character table (x 24.8 um),
while the BUFx24 that drives its leaf and the leaf's other 11 registers
stand east of it (x 54 to 65 um), so the leaf wire runs 37.5 um round
the table. An ICG clock pin in the common region, lane 1's lookup gate,
reads 75.3 ps at TT in the project's own query of the same database;
sign-off's clock slew check did not list it.

The project's own measurements
------------------------------

Clock report, SS, hand-off SPEF::

   region      flops srams    min ps    max ps   mean ps    skew   max tran  insertion transition
   common       8422     4     292.4     411.3     350.7   118.8       62.1       MISS       MISS
   0            4305     4     313.5     337.3     324.6    23.8       38.3        met        met
   1            4305     4     332.2     352.6     339.2    20.4       32.0       MISS        met
   2            4305     4     339.4     362.9     350.1    23.5       39.3       MISS        met
   3            4305     4     331.6     355.6     339.5    24.0       33.2       MISS        met
   clk_core skew across all regions: 118.8 ps (target 80): MISS
   regional gate 0 to 3 clock arrival: 134.5 to 136.6 ps (target 150): met
   port registers off the mean: common 37.5, 0 24.5, 1 7.2, 2 14.0, 3 8.9 ps (target 30)

At TT: common 232.2 to 331.8 ps with 60.0 ps of sink transition; every
region meets insertion; skew 99.7 ps.

Scan shift: ``SCAN SHIFT PASS``, 16 clk_core chains of 1,597 to 1,598
flops, 97 on clk_fab and 22 on clk_stage. Idle power: ``IDLE_POWER
PASS`` 12.1% at SS 100 C (7.19 of 59.42 mW) and 7.4% at TT (5.14 of
69.41 mW). SLVT: ``SLVT_SHARE PASS`` 11.49% (17,391 of 151,347 cells).

Against run ``signoff_10`` the common region's clock is later and wider
(insertion up to 411.3 against 389.2 ps, skew 118.8 against 100.7 ps),
its sink transition and port registers better (62.1 against 69.9 ps,
37.5 against 49.0 ps); region 0 now meets insertion and regions 1 and 3
miss it by 2.6 and 5.6 ps.

Hand-off views: ``make views-check`` in the same checkout, after
``make signoff``, passed: the LEF and the Liberty at SS, TT and FF read
and timed in a small top level (1,469 endpoints; worst setup 659.7 ps
and hold 15.0 ps at SS, 27.8 ps of hold at FF), the written func SDC on
the netlist and SPEF as the source (worst setup 5.8 ps, hold 32.5 ps at
SS, no check_setup line), the written scan_shift SDC as its source
(45,434 pins listed by check_setup in both), and the GDS (top cell and
outline as in the LEF).

Record: ``signoff run signoff/herkimer_sm.toml --record --only
exceptions,power,slack,size`` on the same database in the same checkout,
with the pending list of this commit (the three slack rows removed),
from 16:32 UTC, 56 minutes::

   PASS  size         2 of 2 items passed, 37 s
   PASS  slack        42 of 42 items passed, 1758 s
   PASS  exceptions   3 of 3 items passed, 3195 s
   PASS  power        5 of 5 items passed, 3353 s
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row herkimer_sm:record: remove the row
         note: 8 figures were written to runs/signoff.csv, not compared

The eight figures (cells after synthesis 143,293, power 197.864 mW,
setup +5.781 ps, hold +6.325 ps, 406 excepted endpoints, 23 exceptions,
period and maximum delay 0.9433 ns) replace those of run ``signoff_3``;
the record's pending row is removed.

Not run: a full sign-off with the present pending list and record, and
``--release`` (it needs SIGNOFF PASS).
