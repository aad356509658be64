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

The RTL passed its self-checking testbench and was frozen at commit
`6159531` (the specification, section RTL freeze). Two findings changed it
since, each in a commit that names its reason: every lane's trim stage now
keeps a registered copy of `FIELD_WIDTH` (the worst setup path of run
`signoff_4`), and the AHB slave answers ERROR to any access whose data
phase ends on the fifth or a later clk_fab edge with `rst_core_n` low (the
interface, section Resets), with a bench case that drops `rst_core_n` in
every cycle of a read, a write and a table write.

The design is **not signed off**. The last whole sign-off run, `signoff_5`,
was made on run `route_4`, the chain of the present flow from synthesis
(flow of commit `8b0d3e7` to placement and tree, later stages up to commit
`24cc125`). Its route repair crashed the router, so the final database was
made from the first route (`FINAL_ROUTE=5_2_route`, now the default), without the
timing repair on its extracted wiring. Against run `signoff_4` (route of
record `route_3`), LVS is now clean (no short, no open), DRC passes, setup
misses by 22.9 ps instead of 45.5 ps and hold by 7.8 ps instead of 12 ps,
and the regional gates see the clock at 123 to 125 ps. Every miss stands in
`signoff/pending`.

What changed in the flow this time:

- The clock tree is the planned structure by default: the trunk as the
  script builds it, trees only below the hub, SLVT clock cells, and the
  common region's late gated branches moved up their own path toward the
  hub (run `cts_3`).
- The port budgets' reference register is chosen on the tree's wire
  estimate in the flow, as sign-off does on extracted wiring. Read before
  it, the flow had taken a register 21 ps past the mean.
- The character tables stand 0.48 um apart, since the three M4 markers of
  run `route_3` sat at the first read-data pin of each abutted table. Run
  `route_4` left no marker there.
- The first detailed route goes to the end (37 minutes, 12 markers), and
  the timing repair works on its extracted wiring. Routing only the nets
  that the repair changed has now failed twice (runs `route_eco_1` and
  `route_4`), so the repaired database is not yet routed.
- The outline is frozen at the size of the first full synthesis.

![Clock regions](doc/images/routed.png)

The picture is `make region-picture` on the final database of run
`route_4`: standard cells coloured by the clock region of the register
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
| Mutants caught | 85% of 30, 70% of 20 | passed; five survivors (below) | run `signoff_5` | met |
| Line and branch coverage | 90% | passed | run `signoff_5` | met |
| Setup, functional mode | met at SS, TT, FF | -22.9 ps at SS, 125 endpoints, TNS -0.80 ns; met at TT and FF | run `signoff_5` | missed |
| Hold, functional mode | met at SS, TT, FF | -7.8 ps at FF (3 endpoints), -3.1 ps at TT (2), scan_in ports to first flops | run `signoff_5` | missed |
| Scan shift mode timing | met | hold on the same scan_in hops; the rest met | run `signoff_5` | missed |
| clk_core insertion, every flop and SRAM | at most 350 ps | 241 to 396 ps in the common region, 294 to 344 ps in the regions | `route_4_clock_report.txt` | missed |
| Skew across all regions | at most 80 ps | 154.2 ps; 21 to 28 ps within each gated region | `route_4_clock_report.txt` | missed |
| Regional gate clock arrival | at most 150 ps | 123.4 to 125.4 ps | `route_4_clock_report.txt` | met |
| Sink clock transition | at most 45 ps | 53.0 ps at SS in the common region, 38.5 ps at most in the regions | `route_4_clock_report.txt` | missed |
| Port registers from the mean arrival | at most 30 ps | 26.3 ps at worst (region 1) | `route_4_clock_report.txt` | met |
| Idle standard-cell power | at most 20% of full load | 10.3% at SS 100 C, 6.0% at TT | `make idle-power` on run `route_4` | met |
| SLVT share | at most 28% of cells | 9.70% (14,015 of 144,510) | `make slvt` on run `route_4` | met |
| Static IR drop | at most 3% per rail | passed | run `signoff_5` | met |
| Scan chains | 16 on clk_core within 10%, one per slow clock | 1,581 to 1,582 flops, all shift | `make scan-shift` on run `route_4` | met |
| DRC | clean | passed in the sampled windows | run `signoff_5` | met |
| LVS | clean | no short, no open | run `signoff_5` | met |
| Die area | at most 64,800 um2 | 64,738 um2 (outline frozen) | run `signoff_5` | met |

The clock figures are on the hand-off SPEF of run `route_4`, whose cuts
carry the platform's resistances as sign-off's extraction does (the SPEF of
run `route_3` had none). The specification's clock and idle-power report
(`make handoff-report`) and the views read-back (`make views-check`) have
been written and tried on stand-ins only, not on this database.

Run `signoff_5` ended in SIGNOFF FAIL: 22 checks passed (among them drc,
crossings, equiv, gatesim, power, grid, ir, macros and placement), slack,
clocks, electrical and routing missed as listed, and lvs, parasitics and
record failed only on rows that the pending list did not yet match (the
old open net, hold at TT, the recorded figures of run `signoff_3`). The
pending list now matches this run (`runs/signoff_5.rst`).

Known weaknesses and open items, the next work in this order:

- Route repair on a routed database: with the incremental global route it
  stopped on GRT-0703 at the start of setup repair; with a fresh global
  route after the edits, the router took thousands of kept nets as broken
  and crashed (run `route_4`). The repair's own estimate reached -16.2 ps
  setup and +5.1 ps hold. A repair route that keeps the original guides for
  untouched nets and gets guides only for changed ones is next.
- The common region's gated branches are moved by whole nets of the tree,
  25 to 60 ps a step, more than the 30 ps window, and the moved gates hang
  on nets with long stems (up to 177 ps of transition at SS on
  `clk_split_38`). The moved gates also take time from their enable paths,
  and the early common registers cost 4,856 hold buffers after the tree
  (14 with the tree builder's own balancing). A limit on the added stem and
  branches built to a given delay come next (runs `cts_3`, `route_4`).
- The trunk's double-width rule leaves 12 Rect Only markers on M5 at its
  joints; the repair route was to take it off (run `route_4`).
- Setup from `col_ready` into the deadline units' shot registers: the path
  uses the whole internal budget (-2.2 ps with ideal clocks at placement),
  so any region whose registers capture before the mean loses slack.
- Slew: 81 pins over the limit at SS, from repair buffers whose loads grew
  at routing and from the reset synchronisers' SETN and D pins, which share
  one tie cell at the west edge across 236 um. One tie cell per load
  (`repair_tie_fanout`) is not in the flow yet.
- Routability mode at placement gave no change against the crowded band
  below the keep-out (run `place_3`). The band carries the traffic across
  the die rather than dense logic.
- Static IR drop reads 1.85% on VDD and 1.94% on VSS (run `ir_1`). The VSS
  pads of the bump map still stop 40 um from the west and south edges,
  where the VSS drop is highest.
- A burst of more than five consecutive words for one column costs cycles,
  because head refills win over writes at the queue memory's one port. The
  interface states this limit of the stream contract.
- Five mutants survive, and on every bench run each gives outputs equal to
  the design's, edge for edge: two keep a region's clock enabled (power
  only), one loads held fields that a flush has already emptied, one
  holds a crossbar row register enabled, and one (new with the AHB reset
  fix) takes the slave's reset synchroniser down to one flop, which the
  interface's rule on the fifth edge allows in simulation; only a
  metastability argument tells it apart. An assertion on the regional gate
  enable was considered, but the bench may not reach inside the design and
  the mutant runs simulate a flattened netlist; the idle-power script's
  failing case (`make idle-power-fails`) is what sees a region's clock left
  on.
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
| `make views`, `views-check` | hand-off views: GDS, LEF abstract, SPEF, netlist, SDC of each mode (standing alone), Liberty at SS, TT and FF, one corner or mode a session; and each view read back by the tool that uses it |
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
