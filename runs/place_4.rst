place_4: ready only selects at the deadline unit's port registers
=================================================================

Runs: synthesis and placement (``make place``) of three versions of the
deadline unit, eight threads, 25 December. Versions 1a and 1b (kept
wires) in a scratch checkout from 11:58 and 12:16 UTC; version 2 (``ready_select``, commit
``5550cfd``) as the first stages of chain ``route_11`` from 12:32 UTC.
Timing read with ``report_checks`` on the placed database, slow corner,
ideal clocks, placement estimate.

Diagnosis
---------

Sign-off run ``signoff_10``'s worst setup path (-13.7 ps, all 31
failing endpoints alike) ran from col_ready[4] through nine logic cells
(NAND2, OR3, AO21, AO211, OR4, OA21, OA21, NOR2) and three fan-out
buffers into region 1's first column's shot register. The RTL already
formed both candidate values of the port registers without ready, and
ready only picked between them; but synthesis maps with every input
arriving at the start of the cycle, so ABC folded ready, which arrives
470 ps into the cycle, into the window compare and head slot select.

Version 1: ``(* keep *)`` on offer_second and hold_valid (1a), then
also on the two candidate shots (1b). The kept wires stayed in the
netlist, but the shot register's inputs were rebuilt round them: in
both, col_ready[3] still passed NAND2 (or a buffer), AND2, OR3, OA21,
OR3 and two buffers before a per-bit select between the two head
slots' records.

Version 2: a module of its own, ``ready_select`` with
``keep_hierarchy``, takes valid, ready and both candidates of valid,
blank, shot and write time, and gives transfer and the next values.
Flat synthesis cannot reach into it.

What the tool reported
----------------------

Version 2, col_ready[4]'s worst path::

   col_ready[4] (in)                                          472.9
   input57/Y (BUFx3_ASAP7_75t_R)                              509.4
   ...u_deadline.u_ready_select/_100_/Y (NAND2x2_ASAP7_75t_SL) 545.0
   ...u_deadline.u_ready_select/_103_/Y (INVx1_ASAP7_75t_SL)   587.5
   place19913/Y (BUFx5_ASAP7_75t_L)                            644.5
   ... column write time release, 5 cells                      817.0
   slack (MET)                                                  56.0

============================================= ========== ========== ========== ==========
Figure                                        signoff_10 version 1a version 1b version 2
============================================= ========== ========== ========== ==========
Worst col_ready endpoint, placement           n/a        -1.9 ps    -3.0 ps    +11.8 ps
Logic cells from col_ready to the shot select 9          5          5          2
Worst setup, placement (whole block)          n/a        -4.5 ps    n/a        -2.6 ps
Cells after synthesis                         137,999    136,400    143,860    143,313
Cell area after synthesis (um2)               31,003     30,900     31,523     31,484
============================================= ========== ========== ========== ==========

The worst col_ready endpoints are now the column's write time release
registers (+11.8 ps), not the shot registers. The bench (17 items),
coverage and mutants of sign-off passed on versions 1a, 1b and 2
(``make function`` in a scratch checkout).

Decision
--------

Version 2 is committed (``5550cfd``). Against commit ``cbb0d60``
(run ``signoff_10``), cells grow by 3.9% and cell area by 1.6% at
synthesis (a select per port bit in each of the 16 columns; 2,866 of the
143,313 cells lie in the 16 ready_select levels). Cell counts and areas
are the synthesis report's whole-design figures; that of version 1a is
rounded (30,900 from its 3.09E+04). The ``signoff_10`` column is that
chain's synthesis; its placement figures were not read.
