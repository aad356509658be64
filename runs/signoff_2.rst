signoff_2 and signoff_3: sign-off with the revised scan shift constraints
=========================================================================

Runs: ``signoff run signoff/herkimer_sm.toml -j 6`` (``signoff_2``, from
12:20 UTC, configuration of commit 8bc4acf) and the same with ``--record``
(``signoff_3``, from 13:48 UTC, commit 2756010). Both read the database,
netlist and GDS of run ``route_1``, unchanged since run ``signoff_1``, in
both modes at SS, TT and FF.

What changed since ``signoff_1``
--------------------------------

In ``signoff_1`` the scan shift mode missed by up to 7.5 ns. The reset pins
carried the shift SDC's 4 ns input delay into a one-period bound, so the
reset bypass failed recovery and two reset-to-output paths, and the stage
synchroniser's first stage missed hold by 0.43 ns with all clocks in phase.
Neither is a shift path. The shift SDC now holds the three reset pins
released, as the scan shift simulation does, and bounds the paths between
the clocks by one clk_core period with no hold check. An STA query on the
final netlist found that those paths end only at synchronisers' first
stages (non-scan DFFHQN cells) and at the D pins of the AHB read data and
bridge request registers, which the scan mux does not select in shift.

``signoff_2`` showed two more things. The ``other`` reset crossing that
listed shift mode matched nothing once the resets were held, since
sign-off does not search shift mode for crossings, so that entry was
removed. The first version of the bound used 10 ns, and ``sdc`` failed it
against the limits file::

   FAIL  sdc          23 of 24 items passed, 3557 s
           fail limits/scan_shift: set_max_delay: 10 (at most 0.9433)

The bound is now 943.3 ps in both modes. The bench also gained a check of
every OKAY register access against the bridge's shortest round trip, which
catches the short acknowledge synchroniser that had survived.

Result of ``signoff_3``
-----------------------

The verdicts in the order they ended (about 90 minutes)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 64 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        17 of 17 items passed, 76 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  placement    4 of 4 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  grid         7 of 7 items passed, 307 s
   OPEN  lvs          6 of 7 items passed, 459 s
   PASS  crossings    8 of 8 items passed, 537 s
   PASS  gatesim      24 of 24 items passed, 710 s
   PASS  rtl          6 of 6 items passed, 716 s
   PASS  macros       11 of 11 items passed, 728 s
   OPEN  drc          3 of 10 items passed, 1478 s
   PASS  mutants      2 of 2 items passed, 1563 s
   PASS  power        5 of 5 items passed, 2164 s
   OPEN  electrical   7 of 13 items passed, 2708 s
   PASS  parasitics   3 of 3 items passed, 2710 s
   OPEN  slack        39 of 42 items passed, 2714 s
   PASS  corners      11 of 11 items passed, 2714 s
   OPEN  ir           0 of 2 items passed, 3678 s
   PASS  exceptions   3 of 3 items passed, 4490 s
   PASS  constrained  19 of 19 items passed, 4491 s
   OPEN  clocks       20 of 22 items passed, 4491 s
   PASS  sdc          24 of 24 items passed, 4493 s
   OPEN  routing      3 of 33 items passed, 5394 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN herkimer_sm (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, level

============================== ================= =================
Figure                         signoff_1         signoff_3
============================== ================= =================
Scan shift setup, worst (SS)   -7,544 ps         +649 ps
Scan shift hold, worst (FF)    -432 ps (SS)      -4.6 ps
Functional setup (SS)          -29.5 ps          -29.5 ps
Functional hold (FF)           -4.6 ps           -4.6 ps
Mutants caught                 27/30, 18/20      28/30, 18/20
Verdict                        FAIL              OPEN
============================== ================= =================

Shift mode now misses only the 17 scan hops into the dispatcher, which
miss hold by 4.6 ps at FF in functional mode too. Every other miss is
that of run ``signoff_1`` on the same database, and each stands in
``signoff/pending``, so the verdict is OPEN. The run recorded its figures
in ``runs/signoff.csv``. The clock report, scan shift simulation, idle
power and SLVT share were not run again, since the database did not change
(their figures are those of run ``route_1``).
