route_clock_1: the second route with the clock tree's first-route wiring kept
============================================================================

Run: ``flow/eco.tcl`` and ``flow/route_finish.tcl`` of commit ``cbb0d60``
on the first route of chain ``route_10`` (``5_2_route.odb``), six
threads at low priority beside that chain's sign-off, 25 December from
07:40 UTC. One change in the repair stage: a clock net keeps its
first-route wiring unless a cell on it changed or is new; every other
signal net loses its wiring as in the chain.

Aim
---

In chain ``route_10`` the second route laid clock leaf wires longer than
the first: the five hold misses at FF are scan hops whose capture clock
pin sees 61.7 ps of transition and 19.8 ps of wire delay on a leaf of
the crossbar's next_entry branch, and sign-off's clock-pin slew misses
sit on such leaves. The repair had met both on the first route.

What the tool reported
----------------------

::

   wiring removed from 145820 nets, kept on 2467 clock nets
   Completing 100% with 328259 violations.     (pass 0, 16.7 minutes)
   Error: clknet_leaf_30_clk_core_common_regs 13 pin not visited #guides = 125
   Error: checkConnectivity break, net clknet_leaf_30_clk_core_common_regs
   ... (185 kept clock nets)
   [ERROR DRT-0206] checkConnectivity error.

Findings
--------

- The router could not use the kept clock wiring: after its first pass
  it found 185 of the 2,467 kept nets with pins that their wires no
  longer reach, and stopped.
- The repair stage extracts the first route in the same session before
  it writes its database, and run ``route_10`` showed that OpenRCX
  writes each wire back ordered and without the router's patch shapes.
  The kept wiring was therefore not the router's own wiring. Runs
  ``route_4`` and ``route_5`` (the repair stage's own database) and
  ``route_eco_2`` tried to finish from kept wiring written after such an
  extraction, so the same fault may lie behind them; run
  ``route_eco_1`` read the router's own database and met other
  faults (the root nets' spacing rule, DRT-1231). The next try extracts
  in a session of its own, as the threshold stage now does, and keeps
  the wiring of every untouched net. Not run here.
