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

The last full sign-off run (`signoff_4`) was made on the route of record,
run `route_3`, built by the flow of commit `23848ac`. It is **not signed
off**: setup misses by 45.5 ps at SS and hold by 12 ps at FF, one net is
open, and the clock targets miss. Every miss of that run stands in
`signoff/pending`.

The flow has changed since, and its new chain (run `route_4`, from
synthesis at commit `8b0d3e7`) has reached the timing repair after the
clock tree; its routing had not finished when this was written.

- The clock tree is the planned structure by default: the trunk as the
  script builds it, trees only below the hub, SLVT clock cells, and the
  common region's late gated branches moved up their own path toward the
  hub (run `cts_3`). On the placement estimate the regional gates see the
  clock at 128 to 130 ps (target 150), the common region's mean lies on the
  regions' mean and every region's port registers lie within 30 ps of it.
  The common region still spreads from 239 to 374 ps, so skew across
  regions (135 ps) and insertion (374 ps) miss.
- The port budgets' reference register is now chosen on the tree's wire
  estimate in the flow, as sign-off does on extracted wiring. Read before
  it, the flow had taken a register 21 ps past the mean.
- The character tables stand 0.48 um apart, since the three M4 markers of
  run `route_3` sat at the first read-data pin of each abutted table.
- The first detailed route goes to the end, the timing repair works on its
  extracted wiring, and only the nets that the repair changed, and those
  beside new cells, are routed again. A pin without an access point
  (DRT-1231) adds its net and the stage runs again.
- The outline is frozen at the size of the first full synthesis.

![Clock regions](doc/images/routed.png)

The picture is `make region-picture` on the clock tree database of run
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
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30 and 18 of 20 (four survivors, below) | `make ci` | met |
| Line and branch coverage | 90% | 99.7% and 99.1% | run `signoff_4`, and CI | met |
| Setup, functional mode | met at SS, TT, FF | -45.5 ps at SS, 90 endpoints, TNS -1.35 ns; met at TT and FF (`route_3`). New chain after the tree: -17.8 ps, TNS -0.62 ns on the placement estimate | runs `signoff_4`, `route_4` | missed |
| Hold, functional mode | met at SS, TT, FF | -12.0 ps at FF, 9 endpoints (`route_3`). New chain after the tree: +10.1 ps with 4,856 hold buffers | runs `signoff_4`, `route_4` | missed |
| Scan shift mode timing | met | hold -12.0 ps at FF on the same 9 hops; the rest met | run `signoff_4` | missed |
| clk_core insertion, every flop and SRAM | at most 350 ps | 406 to 568 ps routed (`route_3`); 239 to 374 ps on the placement estimate with the new tree | `route_3_clock_report.txt`, run `cts_3` | missed |
| Skew across all regions | at most 80 ps | 162 ps routed (`route_3`); 135 ps on the placement estimate with the new tree | `route_3_clock_report.txt`, run `cts_3` | missed |
| Regional gate clock arrival | at most 150 ps | 267 to 308 ps routed (`route_3`); 128 to 130 ps on the placement estimate with the new tree | `route_3_clock_report.txt`, run `cts_3` | missed (met on the estimate) |
| Sink clock transition | at most 45 ps | 57 ps routed in the common region and 54.4 ps at TT in sign-off (`route_3`); 37.8 ps on the placement estimate with the new tree | `route_3_clock_report.txt`, runs `signoff_4`, `cts_3` | missed |
| Port registers from the mean arrival | at most 30 ps | 35.9 ps routed (`route_3`); 25.7 ps at worst on the placement estimate with the new tree | `route_3_clock_report.txt`, run `cts_3` | missed (met on the estimate) |
| Idle standard-cell power | at most 20% of full load | 9.2% at SS 100 C, 6.3% at TT | `make idle-power` on run `route_3` | met |
| SLVT share | at most 28% of cells | 7.80% (11,602 of 148,733) | `make slvt` on run `route_3` | met |
| Static IR drop | at most 3% per rail | 1.85% VDD, 1.94% VSS | run `signoff_4` | met |
| Scan chains | 16 on clk_core within 10%, one per slow clock | 1,580 to 1,581, 95 and 22 flops, all shift | `make scan-shift` on run `route_3` | met |
| DRC | clean | 0 markers in the sampled windows; the router left 3 M4 spacing markers | run `signoff_4` | missed |
| LVS | clean | no short, 1 open net | run `signoff_4` | missed |
| Die area | at most 64,800 um2 | 64,738 um2 (outline frozen) | `make floorplan` | met |

A clock target counts as met only in the clock report on the routed
database's extracted parasitics, so the new tree's figures on the
placement estimate are not yet a result.

Run `signoff_4` ended in SIGNOFF FAIL: the open net and its parasitics had
no pending row when it ran, and pending rows of the first route no longer
failed. 22 checks passed; drc, lvs and parasitics failed, and routing,
slack, clocks and electrical missed (`runs/signoff_4.rst`). Its figures
were not recorded into `runs/signoff.csv`.

Known weaknesses and open items, the next work in this order:

- The new chain's route, repair on its extracted wiring and incremental
  route have not run to the end yet, so neither the route repair stage
  nor the table spacing has been seen to clear the open net and markers
  of run `route_3`.
- The common region's gated branches can only be moved by whole nets of
  the tree, 25 to 60 ps a step, which is more than the 30 ps window. Two
  lane 0 branches overshot to 239 ps. Moving gates earlier also takes
  time from their enable paths (the crossbar's head gate enable is the
  worst such path after repair), and the early common registers cost
  4,856 hold buffers in the repair after the tree, against 14 with the
  tree builder's own balancing. Building each branch to a given delay is
  the next step (run `cts_3`).
- Setup from `col_ready` into the deadline units' shot registers: the
  path itself uses the whole internal budget (-2.2 ps with ideal clocks at
  placement), so any region whose registers capture before the mean loses
  slack. Region 1 captures about 17 ps before the mean.
- Hold misses by 12 ps at FF on 9 scan shift hops, and 12 pins on the
  nets that the functional case analysis holds constant are up to 11 ps
  over the 0.32 ns slew limit (run `signoff_4`). Both are repaired in the
  new chain on the first route's extracted wiring, which keeps its wiring
  afterwards, but not yet measured.
- Routability mode at placement gave no change against the crowded band
  below the keep-out (run `place_3`). The band carries the traffic across
  the die rather than dense logic.
- Static IR drop reads 1.85% on VDD and 1.94% on VSS (run `ir_1`). The VSS
  pads of the bump map still stop 40 um from the west and south edges,
  where the VSS drop is highest.
- A burst of more than five consecutive words for one column costs cycles,
  because head refills win over writes at the queue memory's one port. The
  interface states this limit of the stream contract.
- Four mutants survive, and on every bench run each gives outputs equal to
  the design's, edge for edge: two keep a region's clock enabled (power
  only), one loads held fields that a flush has already emptied, and one
  holds a crossbar row register enabled. An assertion on the regional gate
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
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage checks, the four-state reset check, the bridge race runs, synthesis and the flow through placement, `signoff run --early` on the placed database, the floorplan and scan target check, the clock tree with the clock report, the scan shift simulation on the placed netlist, and the cases on which the floorplan check, the clock report, the scan shift simulation, the idle-power script and the SLVT script must fail |
| `make synth`, `floorplan`, `place` | ORFS synthesis at the slow corner; outline, SRAMs, pins, keep-out, scan flop swap, taps and power grid; placement with scan stitching and repair |
| `make cts` | regional gates at the hub, trunk, trees below the hub, the common region's gated branches moved toward the regions' mean, and repair of setup at SS and hold at FF |
| `make route` | global routing with repair, and a first detailed route to the end (`DRT_END_ITER` passes at most) |
| `make eco`, `route-finish` | timing, slew and hold repair on the extracted first route, then only the changed nets and those beside new cells routed again, with a retry for a pin without an access point (`DRT_FINAL_ITER` passes at most) |
| `make final`, `gds` | fill, final database, DEF, netlist, GDS and layout picture, from the second route |
| `make views`, `views-check` | hand-off views: GDS, LEF abstract, SPEF, netlist, SDC of each mode (standing alone), Liberty at SS, TT and FF, one corner or mode a session; and each view read back by the tool that uses it |
| `make signoff` | a check that every tool and library is installed (`make preflight`, which installs Debian's jemalloc when it can), every result from a clean checkout, `signoff run` on the whole configuration, then the clock report on extracted parasitics, the scan shift simulation, the idle-power script and the SLVT script on the final database |
| `make handoff-report RUN=name` | the specification's clock and idle-power report (`doc/clock_power_report.rst`) from the outputs of `make signoff` |
| `make region-picture` | the README's picture of a database, cells coloured by clock region |
| `make bridge-race-fails` | the reset runs under the late-resolving synchroniser model, and the bench seen to fail without the bridge's extra flops |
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
