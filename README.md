# Herkimer-SM

Herkimer-SM is the shot merger of a multi-column e-beam writer's data-path
ASIC. Each copy serves 16 writer columns. It takes four 64-bit shot records
per clk_core cycle from the pattern decompressor, expands cell-projection
characters from four copies of a 128-entry character table, trims shots at
the stitch lines between column fields, gives each overlap-zone shot to the
neighbouring column with less queued write time, merges abutting VSB shots
per column, and queues up to 263 shots per column in a 256x64 SRAM. A
deadline unit per column issues the queue head while the stage position lies
inside its window, and blanks the column and logs the shot for rewrite when
it does not. Control is a 32-bit AHB-Lite slave. The block is one flat level,
`herkimer_sm`, on ASAP7 at 1.06 GHz, with three asynchronous clocks and four
gated clock regions of four columns each.

## Status

Release 1.0 is commit `302fe9a` (chain `route_6`, sign-off `signoff_6`,
`runs/signoff_6.rst`), made by one `make signoff` from a clean checkout.
**The block is not signed off:** that run and the later full run below
both ended in SIGNOFF FAIL, and `signoff run --release` was not run,
since it needs SIGNOFF PASS.

The figures below come from the latest full run: one `make signoff` from
a clean checkout of commit `2fa886e` (chain `route_7`, sign-off
`signoff_7`, 24 December, `runs/signoff_7.rst`). That commit gives each
region a registered copy of the aperture and merge timeout fields and its
column ports a reset stage of their own, and raises the margins of the
repair on the routed database. Commit `89e4770` then gives each region a
copy of the window fields as well (bench and coverage pass on it), and
commit `d940bea` the common-region tree of run `cts_5`; the only chain on
them is run `route_9` below. Main's chain is that of `d940bea` with the
two-pass routing of `2fa886e` (commit `7cc05a6`); a clean `make signoff`
of it has not been run.

The RTL passed its self-checking testbench and was frozen at commit
`6159531` (the specification, section RTL freeze). Two findings changed it
since, each in a commit that names its reason: every lane's trim stage
keeps a registered copy of `FIELD_WIDTH` (run `signoff_4`), and the AHB
slave answers ERROR to any access whose data phase ends on the fifth or a
later clk_fab edge with `rst_core_n` low, and never earlier (the interface,
section Resets).

Closed in run `signoff_7`: LVS (no short, no open), DRC, routing with no
marker and no open, output budgets, crossings, equivalence, gate-level
simulation, power, grid, IR, macros, placement, SDC, exceptions, mutants
and coverage, the regional gate arrival, scan shift on all 18 chains,
idle power and SLVT share. Open: setup at SS (-1.9 ps, 2 endpoints), hold
at FF (-2.8 ps, 4 scan hops), 54 pins over the slew limit at SS, clock pin
transition at TT (64.7 ps on 14 pins), port skew on 2 of 1,792 port
registers, and the clock report's insertion, skew, transition and
port-register targets.

A later run, `route_9` / `signoff_9` (25 December, `runs/route_9.rst`,
`runs/signoff_9.rst`), is not a clean full run and its figures are not in
the table: `make signoff` of commit `d940bea` (window field copies, and
the common-region clock tree of run `cts_5`) crashed in its routing
stage, which then routed in one session (signal 11 in the router's pin
access); its first route was repaired and routed again by hand with the
two-pass stages, which commit `7cc05a6` makes the chain again, and `make
signoff` went on from there. Sign-off read SIGNOFF FAIL: setup -52.1 ps
at SS on 199 endpoints, hold -4.8 ps at FF on 16, 14 slew pins (worst
0.394 ns), clock-pin slew 68.2 ps at TT on 16 pins; port skew met; LVS,
DRC, IR, crossings, mutants, gate-level simulation, SDC and exceptions
passed. Verdict: SIGNOFF FAIL, 25 passed; failed: clocks (clock-pin
slew, and the port skew pending row, now removed since port skew met);
open: slack, electrical, record. The new tree took
skew across all regions from 167.2 to 105.8 ps and every gated region's
port registers within 30 ps of the mean, but its retapped branches
brought the worst setup path (90 ps of skew between a retapped gate's
registers and the common register tree) and the hold miss at the shot
input. Scan shift, idle power (11.8%) and SLVT (8.92%) pass there.

What changed in the flow for release 1.0:

- Each port's buffer stands at its pin, so the col_ready port nets carry
  under 1 fF instead of 21 fF; setup met on the global route estimate for
  the first time, and the col_ready setup class of every earlier run is
  gone.
- One tie cell per load, so the reset synchronisers no longer share a tie
  net across 236 um.
- The trunk is routed at the default width; its Rect Only markers are gone
  and both routes end with no marker.
- The clock transition repair runs to convergence and names what is left,
  and the balancing undoes a move whose stem slows the new net (run
  `cts_4`). Skew across regions fell from 154 to 111 ps.
- The timing repair on the first route's extracted wiring is applied: the
  router could not finish from that route's kept wiring in three tries
  (runs `route_eco_1`, `route_4`, `route_5`), so the repaired block is
  routed again from a fresh global route.

The chain of commit `2fa886e` (run `route_7`) is that of release 1.0 with
the RTL change above and repair margins of 10 ps setup and 12 ps hold on
the routed database. Its repair after the tree came out at -1.4 ps
instead of -14.0 ps, with half the hold buffers (2,258).

![Clock regions](doc/images/routed.png)

The picture is `make region-picture` on the final database of run
`route_9`: standard cells coloured by the clock region of the register
they feed, the 16 queue SRAMs along the north and south edges, the four
character tables in the west, the keep-out with its cell halo, and the
clk_core trunk from the west pin to the hub, where the four regional gates
sit (inset).

Figures come from the run named in each row. Bench, mutant and coverage
figures are rebuilt by `make ci` on every commit.

| Target (the specification's) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Shots in per cycle, sustained | at least 3.96 | 4.00 | bench `test=workload` | met |
| Shots out per column per cycle | at least 0.2475 | 0.250 | bench `test=workload` | met |
| Stage clock edge to blanking | at most 8 clk_core edges | 7 | bench `test=stage_latency` | met |
| Mutants caught | 85% of 30, 70% of 20 | passed; the same five survivors (below) | run `signoff_7` | met |
| Line and branch coverage | 90% | passed | run `signoff_7` | met |
| Setup, functional mode | met at SS, TT, FF | -1.9 ps at SS, 2 endpoints, TNS -2.2 ps; every output met; met at TT and FF | run `signoff_7` | missed |
| Hold, functional mode | met at SS, TT, FF | -2.8 ps at FF (4 scan hops); met at TT and SS | run `signoff_7` | missed |
| Scan shift mode timing | met | hold on the same four hops; the rest met | run `signoff_7` | missed |
| Max slew | 0.32 ns | 54 pins at SS, 9 at TT, 15 at FF, worst 0.342 ns | run `signoff_7` | missed |
| clk_core insertion, every flop and SRAM | at most 350 ps | 267.8 to 434.9 ps in the common region, 299.4 to 352.7 ps in the regions | `make clock-report`, run `signoff_7` | missed |
| Skew across all regions | at most 80 ps | 167.2 ps; 22 to 47 ps within each gated region | `make clock-report`, run `signoff_7` | missed |
| Regional gate clock arrival | at most 150 ps | 124.4 to 125.6 ps | `make clock-report`, run `signoff_7` | met |
| Sink clock transition | at most 45 ps | 67.7 ps at SS in the common region; sign-off reads 64.7 ps at TT on 14 pins | `make clock-report` and run `signoff_7` | missed |
| Port registers from the mean arrival | at most 30 ps | 45.0 ps (common), 37.2 ps (region 1), 30.6 ps (region 0), 18.2 ps or less elsewhere; sign-off's port skew misses on 2 of 1,792 | `make clock-report` and run `signoff_7` | missed |
| Idle standard-cell power | at most 20% of full load | 10.5% at SS 100 C, 6.3% at TT | `make idle-power`, run `signoff_7` | met |
| SLVT share | at most 28% of cells | 9.61% (14,101 of 146,744) | `make slvt`, run `signoff_7` | met |
| Static IR drop | at most 3% per rail | 1.82% VDD, 1.93% VSS | run `signoff_7` | met |
| Scan chains | 16 on clk_core within 10%, one per slow clock | 1,587 to 1,588 flops, all 18 shift | `make scan-shift`, run `signoff_7` | met |
| Routing | no marker, no open | 0 markers after both routes; 0 of 147,863 nets open | runs `route_7`, `signoff_7` | met |
| DRC | clean | passed in the sampled windows | run `signoff_7` | met |
| LVS | clean | no short, no open | run `signoff_7` | met |
| Die area | at most 64,800 um2 | 64,738 um2 (outline frozen) | run `signoff_7` | met |

The clock figures are on the hand-off SPEF of the run's final database,
whose cuts carry the platform's resistances as sign-off's extraction does.
The specification's clock and idle-power report of run `signoff_7` is
`doc/clock_power_report.rst` (`make handoff-report RUN=signoff_7`); that
of release 1.0 is in its commit. The release 1.0 views were read back by
`make views-check`: the LEF and the Liberty at SS,
TT and FF in a small top level timed from its ports, and the functional
SDC on the netlist and SPEF (worst setup -24.8 ps, as sign-off) passed.
Each written SDC is now compared with the project's own SDC of its mode,
read the same way on the same netlist and SPEF: check_setup must report
the same lines and the worst setup and hold slacks must be equal. On the
release database's views both modes pass: func with no check_setup line,
and scan_shift with the same 44,922 unconstrained endpoints as
`constraints/scan_shift.sdc`, since in shift mode scan_en holds every
clock gate's test enable at 1 and OpenSTA passes no clock edge through
such a gate (sign-off times those registers). The comparison fails on a
written scan_shift SDC without the output delays of `scan_out[17]`
(`make views-check-fails`). On the views of run `signoff_7` the same
script passed the top-level step (LEF and Liberty at SS, TT and FF) and
both SDC comparisons (func with worst setup -1.9 ps as sign-off; shift
with 45,114 pins listed, as the source); its GDS read-back step was not
run on those views.

Run `signoff_7` ended in SIGNOFF FAIL: 24 checks passed; slack failed on
its stale output row (the outputs meet their budgets) and on the new port
skew, electrical and record stayed open. The pending list now matches
this run (`runs/signoff_7.rst`); the recorded figures of
`runs/signoff.csv` are still those of run `signoff_3` and are renewed with
`--record` once the misses close.

Known weaknesses and open items, the next work in this order:

- Route repair in one session. The chain repairs the first route on its
  extracted wiring and then routes the whole block again, so sign-off
  reads other wiring than the repair saw: run `signoff_7` reads 54 slew
  misses, 4 hold misses and 14 slow clock pins that the repair had met on
  the first route. Four tries to finish a repair from kept wiring in a new
  session failed (runs `route_eco_1`, `route_4`, `route_5`,
  `route_eco_2`). In the session that routed, run `route_session_1`
  finished a repair in 18 minutes, but as the chain's stage (chain
  `route_9`) the router crashed after a repair that had also removed
  buffers, cloned gates and swapped pins. Without those moves (run
  `route_session_2`, `make route-repair-session`) the first round routed
  clean, but the repair was weaker, the extracted setup got worse
  (-34.4 to -46.3 ps), and the second round stopped on RSZ-0074 (global
  routes of a net split in the first round). The stage stays out of the
  chain.
- Setup: the aperture and timeout copies per region removed the class of
  release 1.0 (-24.8 ps, 40 endpoints) and the output miss at
  `col_valid[10]`; run `signoff_7` misses by 1.9 ps inside region 0's
  deadline unit. The same repair with kept wiring showed the window fields
  (`window_after` to the deadline units' bases, -18.4 ps), which commit
  `89e4770` now copies per region too. On that commit with the `cts_5`
  tree (run `signoff_9`) the worst paths are new: lane 2's lookup
  register on a retapped branch into the trim stage (-52.1 ps) and, at
  global route, the col_ready[4] inputs into region 1's first column,
  which the placement of that commit brought back (chain `route_8` read
  it with the previous tree too).
- Slew: the crossbar row-bus flops are SDFHx1, which the flow keeps from
  resizing, and drive 60 um nets; placement buffers drive up to 71 loads.
  Repair met both on the first route, and the second route laid them
  longer (see the route repair above).
- The common region's tree (runs `cts_2`, `cts_3`, `cts_4`, `cts_5`).
  Run `cts_5` found the cause of its late branches: the transition
  repair's split-off siblings hung on the hub's common net by long stems
  (143 to 253 ps of transition there). Stems of repeaters and retapped
  late gates took skew across all regions from 167.2 to 105.8 ps on the
  routed database of run `signoff_9` and every gated region's port
  registers within 30 ps, but the common region still reads 294.6 to
  400.4 ps (insertion), 70.5 ps of sink transition and 45.3 ps at its
  port registers, regions 0 and 2 reach 369.5 and 355.5 ps, and the
  retapping, which balances branch means only, cost setup and hold on
  paths between a retapped branch and the common register tree (see
  above). A tree that balances the free registers with the branches, and
  repair that does not upsize leaves the second route then lays long, is
  the next step.
- Routability mode at placement gave no change against the crowded band
  below the keep-out (run `place_3`). The band carries the traffic across
  the die rather than dense logic.
- Static IR drop reads 1.85% on VDD and 1.94% on VSS (run `ir_1`). The VSS
  pads of the bump map still stop 40 um from the west and south edges,
  where the VSS drop is highest.
- A burst of more than five consecutive words for one column costs cycles,
  because head refills win over writes at the queue memory's one port. The
  interface states this limit of the stream contract.
- Five mutants survive in runs `signoff_6` and `signoff_7`, and on every bench run each
  gives outputs equal to the design's, edge for edge: two keep a region's
  clock enabled (power only), one loads held fields that a flush has
  already emptied, one holds a crossbar row register enabled, and one
  (survivor 108) releases the AHB slave's view of `rst_core_n` one
  clk_fab edge early. A probe showed that the slave also waits for the
  bridge's own release (`core_down`), which at the specified clocks comes
  later, so no bench check can see 108; it is listed, not waived. The
  earlier survivor that took the slave's synchroniser down to one flop is
  now caught: the interface gives the earliest reset-caused ERROR (the
  fifth edge) and the bench checks it (`make core-reset-seen-fails`). An
  assertion on the regional gate enable was considered, but the bench may
  not reach inside the design and the mutant runs simulate a flattened
  netlist; the idle-power script's failing case (`make idle-power-fails`)
  is what sees a region's clock left on.
- The bridge race of the second review now has an in-repository test
  (`make bridge-race-fails`), which sign-off's bench cannot run, since it
  compiles the RTL's own synchroniser ahead of the model.
- The inferred clock gates for shared-enable registers are not in the flow.
- Scan shift simulation and idle power run on zero-delay cell models, so
  they show function and activity, not timing or glitches.
- The extracted clock report needs a full timing update before its pin
  queries, or OpenROAD crashes in Graph::pinVertices.

## Size

The first synthesis gave 136,091 cells, about three times the 50,000 first
planned, because each column holds about 1,060 flops of record storage. We
kept 16 columns, since only 16 or more columns can drain four shots per cycle
at one shot per column every four cycles. The plan is corrected to about
150,000 placed cells, with a ceiling of 300,000 in the locked limits. The
count and the reasoning are in `runs/first_synthesis.rst`.

## Building

Tools the project needs, all used where they are installed: `signoff` (the
project's sign-off command, whose SIGNOFF PASS alone signs the design off),
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform in
`$FLOW_HOME`, OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, GNU make and sha256sum. The detailed router runs with Debian's
jemalloc (`libjemalloc2`) preloaded, which returns the memory that glibc's
allocator kept (`runs/route_3.rst`); routing needs a 48 GB machine with
a few GB of swap.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage checks, the four-state reset check, the bridge race runs, the core reset run with the slave's one-flop synchroniser, synthesis and the flow through placement, `signoff run --early` on the placed database, the floorplan and scan target check, the clock tree with the clock report, the scan shift simulation on the placed netlist, and the cases on which the floorplan check, the clock report, the scan shift simulation, the idle-power script and the SLVT script must fail |
| `make synth`, `floorplan`, `place` | ORFS synthesis at the slow corner; outline, SRAMs, pins, keep-out, scan flop swap, taps and power grid; placement with scan stitching and repair |
| `make cts` | regional gates at the hub, trunk, trees below the hub, the common region's gated branches moved toward the regions' mean, and repair of setup at SS and hold at FF |
| `make route` | global routing with repair, and a first detailed route to the end (`DRT_END_ITER` passes at most) |
| `make eco`, `route-finish` | timing, slew, hold and clock-leaf repair on the extracted first route, then the repaired block routed again from a fresh global route (`DRT_FINAL_ITER` passes at most) |
| `make route-vt` | threshold swaps on the second route's extraction: cells on setup paths under 5 ps at SS and drivers of pins over the slew limit go to the super-low threshold, cells on paths under 15 ps of hold slack at FF keep theirs; no new cell and no new wire |
| `make route-repair-session` | experimental, not in the chain: the first route, two rounds of that repair on the extracted wiring and the router finishing the touched nets from the kept wiring, in one session, into a folder of its own |
| `make final`, `gds` | fill, final database, DEF, netlist, GDS and layout picture, from the repaired route after its threshold swaps (`FINAL_ROUTE=5_4_route` takes it before them, `FINAL_ROUTE=5_2_route` the first route) |
| `make views`, `views-check`, `views-check-fails` | hand-off views: GDS, LEF abstract, SPEF, netlist, SDC of each mode (standing alone), Liberty at SS, TT and FF, one corner or mode a session; each view read back by the tool that uses it, each SDC against its source; and the SDC read-back failing on a bad input |
| `make signoff` | a check that every tool and library is installed (`make preflight`, which installs Debian's jemalloc when it can), every result from a clean checkout, `signoff run` on the whole configuration, then the clock report on extracted parasitics, the scan shift simulation, the idle-power script and the SLVT script on the final database |
| `make handoff-report RUN=name` | the specification's clock and idle-power report (`doc/clock_power_report.rst`) from the outputs of `make signoff` |
| `make region-picture` | the README's picture of a database, cells coloured by clock region |
| `make bridge-race-fails` | the reset runs under the late-resolving synchroniser model, and the bench seen to fail without the bridge's extra flops |
| `make core-reset-seen-fails` | the core reset run seen to fail with one flop after the AHB slave's core reset synchroniser |
| `make bumps` | regenerates sign-off's bump feed points from the power grid |
| `scripts/xcheck_reset.sh` | the four-state reset check in Icarus, on the RTL or a netlist |

`.ci/run` installs what is missing and runs `make ci`. The build folder is
`build/`, and every stage is redone when the content of its inputs changes.
The block is one flat level, so there is no flat-timing merge of levels to
run.

## Documents

- `doc/specification.rst`: the plan of the block with its floorplan, clocking and budgets
- `doc/interface.rst`: ports, records, registers and rules, from which the bench is written
- `doc/microarchitecture.rst`: the units and the contracts between them
- `doc/design_review.rst`: the findings of the plan's reviews and the run that covers each
- `doc/integration.rst`: notes for the chip team
- `runs/`: the table of runs and a record of each run that decided something
