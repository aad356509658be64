signoff_13: sign-off and release run of chain route_13
======================================================

Run: ``signoff run signoff/herkimer_sm.toml --release --out
build/signoff/herkimer_sm -j 6`` in the checkout of chain ``route_13``
(``runs/route_13.rst``; the figures are those of a clean build of
commit ``401319c``) at commit ``d298406`` (the clock-pin slew row of the
pending list removed), in place of the sign-off step of ``make
signoff``, which was stopped when that step started. A first start at
23:24 UTC on 25 December passed every check it reached (lock to
corners, 42 of 42 slack items) and then stopped on a full disk
(``OSError: [Errno 28] No space left on device``); older run folders
were deleted and the run started again at 00:18 UTC on 26 December.
The project's own measurements (clock report on the hand-off SPEF at SS
and at TT, scan shift, idle power, SLVT share) ran on the same final
database in a scratch folder beside sign-off, with the same scripts and
settings as ``make signoff``, and ``make views-check`` in the same
checkout.

Verdict
-------

::

   SIGNOFF PASS herkimer_sm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Exit status 0 after 4,560 s. Every check passed with the pending list
holding only the project's own clock-report rows: lock, size, design,
structure, bench, coverage, equivalence, RTL, gate-level simulation,
mutants (survivors 26, 94, 106 and 108, as in run ``signoff_11``),
placement, crossings, grid, LVS, DRC (135 of the die's 672 windows),
power (197.98 mW), electrical, parasitics, slack (42 of 42), corners,
macros, IR (1.96% on VSS, 13.7 mV; 1.82% on VDD, 12.7 mV), clocks (22
of 22; clock-pin slew 33.8 ps at TT at most, clock skew 100.9 ps, port
skew 36.7 ps as sign-off measures them), constrained, exceptions, SDC,
routing (0 router violations), goals and record (22 of 22 figures within
2% of ``runs/signoff.csv``, so the file was not renewed). Cell area
22,281 um2 on a die of 64,738 um2, wire 1.258 m, 143,290 cells after
synthesis.

Timing (sign-off's own reports):

=========================== ===================================== =====================================
Item                        signoff_11 (commit 36f8063)           signoff_13 (commit 401319c)
=========================== ===================================== =====================================
Setup, SS                   +5.8 ps                               +5.7 ps
Setup, TT and FF            +115.9 ps and +166.7 ps               +119.3 ps and +168.8 ps
Hold, FF (both modes)       +6.3 ps                               +7.5 ps
Hold, TT and SS             +19.2 ps and +32.5 ps                 +19.1 ps and +37.2 ps
Scan shift setup, SS        +658.5 ps                             +645.5 ps
Clock pin slew, TT          60.0 ps, 1 pin                        33.8 ps at most
=========================== ===================================== =====================================

The worst setup path (``runs/signoff_13_paths.txt``) runs from lane 0's
write-time register into the dispatcher's increment register at SS; the
worst hold path in both modes is a scan hop from lane 2's stitch-trim
register ``out_record[23]`` into lane 3's ``out_record[9]`` at FF.

The project's own measurements
------------------------------

Clock report, SS, hand-off SPEF::

   region      flops srams    min ps    max ps   mean ps    skew   max tran  insertion transition
   common       8422     4     276.1     384.6     335.6   108.5       40.2       MISS        met
   0            4305     4     303.1     325.5     314.5    22.4       38.0        met        met
   1            4305     4     318.9     332.8     325.3    13.9       30.3        met        met
   2            4305     4     326.6     349.1     336.8    22.4       38.7        met        met
   3            4305     4     311.5     330.7     319.6    19.1       32.1        met        met
   clk_core skew across all regions: 108.5 ps (target 80): MISS
   regional gate 0 to 3 clock arrival: 123.0 to 124.8 ps (target 150): met
   port registers off the mean: common 16.0, 0 20.1, 1 7.2, 2 13.6, 3 14.1 ps (target 30)

At TT: common 220.6 to 307.6 ps with 33.8 ps of sink transition; every
region meets insertion; skew 87.0 ps. An OpenROAD query of every
register, SRAM and clock-gate clock pin at TT on the same SPEF found one
pin over 40 ps, the rewrite log's entry 2 clock gate at 44.5 ps.

Against run ``signoff_11``: the common region's latest pin fell from
411.3 to 384.6 ps, its sink transition from 62.1 to 40.2 ps and its port
registers from 37.5 to 16.0 ps off the mean; regions 1 to 3 went from
352.6 to 362.9 ps to 330.7 to 349.1 ps; skew across all regions from
118.8 to 108.5 ps.

Scan shift: ``SCAN SHIFT PASS``, 16 clk_core chains of 1,597 to 1,598
flops, 97 on clk_fab and 22 on clk_stage. Idle power: ``IDLE_POWER
PASS`` 12.1% at SS 100 C (7.23 of 59.69 mW) and 7.4% at TT (5.16 of
69.67 mW). SLVT: ``SLVT_SHARE PASS`` 11.58% (17,524 of 151,278 cells).

Hand-off views: ``make views-check`` passed: the LEF and the Liberty at
SS, TT and FF read and timed in a small top level (1,469 endpoints;
worst setup 657.6 ps and hold 15.0 ps at SS, 39.3 ps of hold at FF), the
written func SDC on the netlist and SPEF as the source (worst setup 5.7
ps, hold 37.2 ps at SS, no check_setup line), the written scan_shift SDC
as its source (45,435 check_setup lines in both), and the GDS (top cell
and outline as in the LEF).
