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

Release 1.0 is commit `302fe9a`, and every figure below comes from one
`make signoff` run from a clean checkout of that commit (chain `route_6`,
sign-off `signoff_6`, 24 December). **The block is not signed off:** the
run ended in SIGNOFF FAIL, and every miss is listed below and in
`signoff/pending`, and `signoff run --release` was not run, since it needs
SIGNOFF PASS. Later commits add records, documents and test work, and
the `make signoff` target that runs the project's own measurements after a
failing verdict. Commit `2fa886e` then changes the RTL (a registered
copy of the aperture and merge timeout fields in each region, and a reset
stage of its own for each region's column ports) and the margins of the
repair on the routed database; the figures below are still those of
release 1.0 until a run of that commit is recorded here.

The RTL passed its self-checking testbench and was frozen at commit
`6159531` (the specification, section RTL freeze). Two findings changed it
since, each in a commit that names its reason: every lane's trim stage
keeps a registered copy of `FIELD_WIDTH` (run `signoff_4`), and the AHB
slave answers ERROR to any access whose data phase ends on the fifth or a
later clk_fab edge with `rst_core_n` low, and never earlier (the interface,
section Resets).

Closed in run `signoff_6`: LVS (no short, no open), DRC, routing with no
marker, crossings, equivalence, gate-level simulation, power, grid, IR,
macros, placement, SDC, exceptions, mutants and coverage, the regional
gate arrival, scan shift on all 18 chains, idle power and SLVT share.
Open: setup at SS (-24.8 ps, 40 endpoints), one output (-5.6 ps), hold
at FF (-1.4 ps, 2 endpoints), 12 pins over the slew limit, clock pin
transition at TT (61.5 ps on 26 pins), and the clock report's insertion,
skew, transition and port-register targets.

What changed in the flow for this release:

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

![Clock regions](doc/images/routed.png)

The picture is `make region-picture` on the final database of run
`route_6`: standard cells coloured by the clock region of the register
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
| Mutants caught | 85% of 30, 70% of 20 | passed; five survivors (below) | run `signoff_6` | met |
| Line and branch coverage | 90% | passed | run `signoff_6` | met |
| Setup, functional mode | met at SS, TT, FF | -24.8 ps at SS, 40 endpoints, TNS -0.25 ns; one output -5.6 ps; met at TT and FF | run `signoff_6` | missed |
| Hold, functional mode | met at SS, TT, FF | -1.4 ps at FF (2 endpoints); met at TT and SS | run `signoff_6` | missed |
| Scan shift mode timing | met | hold on the same two endpoints; the rest met | run `signoff_6` | missed |
| Max slew | 0.32 ns | 12 pins, worst 0.335 ns | run `signoff_6` | missed |
| clk_core insertion, every flop and SRAM | at most 350 ps | 294.8 to 405.3 ps in the common region, 303.6 to 354.9 ps in the regions | `make clock-report`, run `signoff_6` | missed |
| Skew across all regions | at most 80 ps | 110.6 ps; 20 to 29 ps within each gated region | `make clock-report`, run `signoff_6` | missed |
| Regional gate clock arrival | at most 150 ps | 130.3 to 131.9 ps | `make clock-report`, run `signoff_6` | met |
| Sink clock transition | at most 45 ps | 63.4 ps at SS in the common region; sign-off reads 61.5 ps at TT on 26 pins | `make clock-report` and run `signoff_6` | missed |
| Port registers from the mean arrival | at most 30 ps | 39.3 ps (common), 31.3 ps (region 1), 20.9 ps or less elsewhere | `make clock-report`, run `signoff_6` | missed |
| Idle standard-cell power | at most 20% of full load | 10.6% at SS 100 C, 6.3% at TT | `make idle-power`, run `signoff_6` | met |
| SLVT share | at most 28% of cells | 9.31% (13,455 of 144,559) | `make slvt`, run `signoff_6` | met |
| Static IR drop | at most 3% per rail | passed | run `signoff_6` | met |
| Scan chains | 16 on clk_core within 10%, one per slow clock | 1,581 to 1,582 flops, all 18 shift | `make scan-shift`, run `signoff_6` | met |
| Routing | no marker, no open | 0 markers after both routes | runs `route_6`, `signoff_6` | met |
| DRC | clean | passed in the sampled windows | run `signoff_6` | met |
| LVS | clean | no short, no open | run `signoff_6` | met |
| Die area | at most 64,800 um2 | 64,738 um2 (outline frozen) | run `signoff_6` | met |

The clock figures are on the hand-off SPEF of the release database, whose
cuts carry the platform's resistances as sign-off's extraction does. The
specification's clock and idle-power report of this run is
`doc/clock_power_report.rst` (`make handoff-report RUN=signoff_6`). The
views were read back by `make views-check`: the LEF and the Liberty at SS,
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
(`make views-check-fails`).

Run `signoff_6` ended in SIGNOFF FAIL: 24 checks passed, slack, clocks,
electrical and record missed as listed, routing failed only on its stale
pending row (the run left no marker) and slack also on the new output
row. The pending list now matches this run (`runs/signoff_6.rst`); the
recorded figures of `runs/signoff.csv` are still those of run `signoff_3`
and are renewed with `--record` once the misses close.

Known weaknesses and open items, the next work in this order:

- Setup at SS (-24.8 ps) and the 12 slew misses come from quasi-static
  fields of the register file (`max_aperture`, `merge_timeout`) that every
  column's merge unit and queue use in the same cycle, carried across the
  die by one tree of placement buffers. A registered copy per region, as
  each lane's trim stage keeps for `FIELD_WIDTH`, is the next RTL change;
  it needs the bench, the whole chain and sign-off again (about four
  hours), so it is not in this release.
- The repair on the first route's extracted wiring reached -2.4 ps on its
  estimate, but the second route of the whole block gives other wiring,
  and sign-off reads -24.8 ps on it. The router could not finish from the
  first route's kept wiring across sessions (runs `route_eco_1`,
  `route_4`, `route_5`). It follows changes made in the session that
  routed, so repair and reroute in the routing session are the next try.
- The common region's tree: insertion 294.8 to 405.3 ps, skew 110.6 ps,
  sink transition 63.4 ps at SS (61.5 ps at TT in sign-off, 26 pins) and
  port registers up to 39.3 ps from the mean. The tree builder builds the
  common net's tree, and the repair and balancing reshape it one net at a
  time (runs `cts_2`, `cts_3`, `cts_4`). The hub's common net and the four
  regional stems keep 40 to 142 ps of transition at their buffer inputs.
  A common tree built to a given delay per branch is the next step. The
  hold misses (-1.4 ps, 2 endpoints) capture on such a slow leaf.
- The output miss at `col_valid[10]` (-5.6 ps) starts at region 2's reset
  register.
- Routability mode at placement gave no change against the crowded band
  below the keep-out (run `place_3`). The band carries the traffic across
  the die rather than dense logic.
- Static IR drop reads 1.85% on VDD and 1.94% on VSS (run `ir_1`). The VSS
  pads of the bump map still stop 40 um from the west and south edges,
  where the VSS drop is highest.
- A burst of more than five consecutive words for one column costs cycles,
  because head refills win over writes at the queue memory's one port. The
  interface states this limit of the stream contract.
- Five mutants survive in run `signoff_6`, and on every bench run each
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
| `make final`, `gds` | fill, final database, DEF, netlist, GDS and layout picture, from the repaired route (`FINAL_ROUTE=5_2_route` takes the first route) |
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
