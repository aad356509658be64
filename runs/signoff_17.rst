signoff_17: sign-off run of chain route_17
==========================================

Run: ``signoff run signoff/herkimer_sm.toml --record --out
build/signoff/herkimer_sm -j 8`` in the checkout of chain ``route_17``
(``runs/route_17.rst``) on 27 December from 22:05 UTC, on the final
database of its useful-skew stage (flow of commit ``3823ed0``, RTL of
``c195c03``), beside the chain's views and a CI run of another
checkout. A first start with ``--release --record`` stopped at once
(``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``), so this run writes the record and no
release run followed in the session. The project's own measurements
(clock report on the hand-off SPEF at SS and TT, scan shift, idle power,
SLVT share, floorplan check, views read-back and the region picture) ran
on the same final database through their make targets, one after
another, beside sign-off.

Verdict
-------

::

   SIGNOFF PASS herkimer_sm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Exit status 0 after 7,140 s. Every check passed: lock, size, design,
structure, bench (17 of 17), coverage (lines 99.7%, branches 99.2%),
equivalence, crossings, placement, gate-level simulation (24 of 24),
RTL, mutants (96.7% and 95.0% of the control draw; survivors 28 and
97), grid, DRC (135 of the die's 672 windows), LVS, electrical (13 of
13), parasitics, slack (42 of 42), corners, exceptions, constrained,
clocks (22 of 22; clock skew 98.9 ps, port skew 45.4 ps and clock-pin
slew 36.3 ps as sign-off measures them), SDC (24 of 24), macros (11 of
11), power (210.8 mW), IR drop (2.00% on VDD, 14.0 mV; 2.20% on VSS,
15.4 mV), routing (5 of 5) and goals (4 of 4). The record check wrote
20 figures to ``runs/signoff.csv`` and compared none. Cell area 26,734
um2 on a die of 64,738 um2 (62.3% of the core with the SRAMs), 183,715
placed cells, 171,865 cells from synthesis, 1.486 m of wire, 123,844
timed endpoints.

Timing (sign-off's own reports, worst of each)
----------------------------------------------

=========================== ============ ===========================================================
Item                        Slack        Path
=========================== ============ ===========================================================
Setup, SS, func             +2.1 ps      lane 2's character table into its stitch trim's
                                         ``kept_column[14]``
Setup, TT and FF, func      +107.1 and   
                            +155.3 ps
Hold, FF, func              +5.8 ps      lane 3's stitch-trim ``x_upper[8]`` into its ``overlap``
                                         register
Hold, TT and SS, func       +19.8 and
                            +39.3 ps
Scan shift setup, SS        +633.0 ps
Scan shift hold, FF         +5.8 ps      the same hop
=========================== ============ ===========================================================

The next two setup paths at SS (+2.2 ps) run from region 0's
``local_position[3]`` into column 0's deadline ``shot`` register. Both
endpoint groups are those of the useful-skew stage, whose own extraction
read +2.13 ps; sign-off read the same to 0.1 ps.

The project's own measurements
------------------------------

Clock report at SS on the hand-off SPEF (``runs/signoff_17_clock_report.txt``,
exit status 3, targets missed) and at TT
(``runs/signoff_17_clock_report_typical.txt``):

========= ============== ===== ========== ============== ===== ==========
Region    SS min to max  skew  port regs  TT min to max  skew  port regs
========= ============== ===== ========== ============== ===== ==========
common    323.9 to 428.8 104.9 47.7       259.5 to 350.8 91.3  36.6
0         340.7 to 365.3 24.7  13.9       271.8 to 293.6 21.8  13.1
1         329.7 to 350.8 21.1  25.0       264.5 to 283.4 19.0  20.9
2         358.5 to 389.6 31.1  34.6       288.7 to 315.8 27.2  30.3
3         350.5 to 373.3 22.8  8.7        283.9 to 303.5 19.6  9.8
========= ============== ===== ========== ============== ===== ==========

Skew across all regions 104.9 ps at SS and 91.3 ps at TT; regional gates
at 150.4 to 152.3 ps at SS (123.4 to 124.8 at TT); sink transition at
most 42.5 ps at SS and 36.3 ps at TT. The common region's latest
registers (428.8 ps) are the front end's event counters
(``count_discard``, ``count_shots_in``), and many of its registers stand
near 416 ps (stage synchroniser, input word, dispatcher output): an
OpenROAD query of every common-region sink on the same SPEF.

- Scan shift (``make scan-shift`` on the final netlist): SCAN SHIFT PASS,
  16 clk_core chains of 1,845 to 1,846 flops, 95 flops on clk_fab and 22
  on clk_stage, all 18 shift.
- Idle power (``make idle-power``): IDLE_POWER PASS, 13.6% at SS 100 C
  (9.45 of 69.52 mW) and 8.7% at TT (7.04 of 80.80 mW) against 20%.
- SLVT share (``make slvt``): SLVT_SHARE PASS, 12.32% (22,641 of 183,715
  standard cells; RVT 146,092, LVT 14,982) against 28%.
- Floorplan check (``make check CHECK_MISSES=fatal``): every item passed
  but the starting utilization (59.5% against 52%, listed), so the
  target fails as ``make signoff`` runs it.
- Views read-back (``make views-check``): the LEF and the Liberty at SS,
  TT and FF timed in a small top level (1,469 endpoints; worst hold
  49.0 ps at SS and 34.1 ps at FF from the views), the written func SDC
  against its source (worst setup 2.1 ps, hold 39.3 ps at SS), the
  written scan_shift SDC against its source (the same 51,222
  check_setup lines) and the GDS passed.
- The clock and idle-power report, ``doc/clock_power_report.rst``
  (``make handoff-report RUN=signoff_17``).
