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

The RTL is complete, passes its self-checking testbench and is frozen as
of commit `6159531` (the specification, section RTL freeze). The design is
synthesised, placed, clock-tree built, routed twice (a first route, a
timing repair on its extracted wiring, and a second route of the repaired
database to the end), filled and streamed to GDS. The whole sign-off run
has been made on that database in both modes at SS, TT and FF (run
`signoff_4`). The router left 3 markers, the sampled DRC windows are clean
and LVS finds no short, but one net is open. The design is **not signed
off**: setup misses by 45.5 ps at SS and hold by 12 ps at FF, and every
miss is listed in `signoff/pending`.

![Routed design](doc/images/routed.png)

The picture shows M2 to M7 of the routed design of run `route_3`: 16
queue SRAMs along the north and south edges, the four character tables in
the west, the keep-out (empty) at 40% across and 60% up, and the dense
SRAM pin channels.

Figures come from the commit named in each row's source. Bench, mutant and
coverage figures are rebuilt by `make ci` on every commit.

| Target (the specification's) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Shots in per cycle, sustained | at least 3.96 | 4.00 | bench `test=workload` | met |
| Shots out per column per cycle | at least 0.2475 | 0.250 | bench `test=workload` | met |
| Stage clock edge to blanking | at most 8 clk_core edges | 7 | bench `test=stage_latency` | met |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30 and 18 of 20 (four survivors, below) | run `signoff_4` | met |
| Line and branch coverage | 90% | 99.7% and 99.1% | run `signoff_4`, and CI | met |
| Setup, functional mode | met at SS, TT, FF | -45.5 ps at SS, 90 endpoints, TNS -1.35 ns; met at TT (+110.5 ps) and FF | run `signoff_4` | missed |
| Hold, functional mode | met at SS, TT, FF | -12.0 ps at FF, 9 endpoints; met at SS and TT | run `signoff_4` | missed |
| Scan shift mode timing | met | setup, recovery and output checks met; hold -12.0 ps at FF on the same 9 hops as in functional mode | run `signoff_4` | missed |
| clk_core insertion, every flop and SRAM | at most 350 ps | 406 to 568 ps, mean 499 ps | `route_3_clock_report.txt` | missed |
| Skew across all regions | at most 80 ps | 162 ps; 23 to 33 ps within each gated region | `route_3_clock_report.txt` | missed |
| Regional gate clock arrival | at most 150 ps | 267 to 308 ps (128 to 130 ps with the tree of run `cts_2`, not routed) | `route_3_clock_report.txt` | missed |
| Sink clock transition | at most 45 ps | 57 ps in the common region, under 40 ps in the regions; sign-off reads 54.4 ps at TT on 11 pins | `route_3_clock_report.txt`, run `signoff_4` | missed |
| Port registers from the mean arrival | at most 30 ps | 35.9 ps in the common region, 19 ps or less in the regions | `route_3_clock_report.txt` | missed |
| Idle standard-cell power | at most 20% of full load | 9.2% at SS 100 C, 6.3% at TT | `make idle-power` on run `route_3` | met |
| SLVT share | at most 28% of cells | 7.80% (11,602 of 148,733) | `make slvt` on run `route_3` | met |
| Static IR drop | at most 3% per rail | 1.85% VDD, 1.94% VSS, with each pad fed over its whole landing on the straps | run `signoff_4` | met |
| Scan chains | 16 on clk_core within 10%, one per slow clock | 1,580 to 1,581, 95 and 22 flops, all shift | `make scan-shift` on run `route_3` | met |
| DRC | clean | 0 markers in the sampled windows; the router left 3 M4 spacing markers | run `signoff_4` | missed |
| LVS | clean | no short, 1 open net (`net38112`) | run `signoff_4` | missed |

Runs `route_3` and `signoff_4` used the flow of commit `23848ac` (the
second route was taken in under the stamp of that flow, see
`runs/route_3.rst`) and the sign-off configuration of commit `07b60a1`.
Clock figures are on parasitics extracted from the routed database.

Run `signoff_4` ended in SIGNOFF FAIL, because the open net and its
parasitics had no pending row when it ran, and pending rows of the first
route no longer failed. Lock, size, structure, bench, design, coverage,
equiv, gatesim, rtl, power, grid, mutants, crossings, corners, macros,
exceptions, constrained, sdc, ir, placement, goals and record passed (22).
Drc failed only on those stale pending rows, with no marker left. Lvs and
parasitics failed on the open net, and routing, slack, clocks and
electrical missed. Antenna, frozen, rebuilt, levels and faults had nothing
to judge. The pending list now matches this run (`runs/signoff_4.rst`). The
run's figures were not recorded into `runs/signoff.csv`, which still holds
those of run `signoff_3`.

Known weaknesses and open items, the next work in this order:

- One net (`net38112`) is open at a cell pin on M1 although the router
  counted it routed, and the router left 3 M4 spacing markers between the
  first read-data net of character tables 0 to 2 and the SRAM above. The
  stage `make route-eco` (`flow/route_eco.tcl`, outside the main chain)
  routes those nets again. Its first try (run `route_eco_1`) re-checked
  the whole die, counted 571 markers after two passes, most of them
  between the supply rails and the root clock nets that carry the tree
  builder's double-spacing rule, and then stopped on a scan-enable pin
  without an access point (DRT-1231). It is not in the chain.
- Functional setup misses by 45.5 ps at SS (90 endpoints), from the
  register file's field width into lane 2's trim window and into the
  deadline units' shot registers. The repair of run `eco_1` estimated
  -5.9 ps with the placement estimate on the nets it changed, and the
  second route came out slower. A timing repair on the second route's
  extracted wiring, then a repair route of the changed nets, is next.
- Hold misses by 12 ps at FF on 9 scan shift hops from the shot input's
  word register into lane 2's trim stage, in both modes.
- 12 pins on the nets that the functional case analysis holds constant
  are up to 11 ps over the 0.32 ns slew limit.
- Clock insertion, skew across regions, regional gate arrival, the common
  region's port registers and its sink transition miss their targets. The
  tree builder buffers the trunk again and pads every branch to the latest
  one with up to seven delay buffers in series. Run `cts_2`
  (`CTS_HUB_TREES=1`: trees only below the hub, SLVT clock cells) meets
  the gate arrival and the insertion in three regions on the placement
  estimate, but the common region still spreads over 135 ps and repair
  then left -42 ps of setup, so it is not the default. Balancing the
  fine-grained gates' branches against the regions comes first.
- Static IR drop reads 1.85% on VDD and 1.94% on VSS, with the feed points
  over each pad's whole landing on the M9 straps (run `ir_1`). The VSS pads
  of the bump map still stop 40 um from the west and south edges, where
  the VSS drop is highest.
- Detailed routing passes 1 and 2 spend most of their time in the band
  between the SRAM rows (y = 100 to 140 um), where the front end's logic
  is densest.
- A burst of more than five consecutive words for one column costs cycles,
  because head refills win over writes at the queue memory's one port. The
  interface states this limit of the stream contract.
- The AHB bridge race of the second review (a reset seen one cycle after the
  toggle change it caused) needs synchronisers that resolve apart, which RTL
  simulation does not show. Only a unit testbench outside the repository
  forced it.
- Four mutants survive, and on every bench run each gives outputs equal to
  the design's, edge for edge: two keep a region's clock enabled (power
  only), one loads held fields that a flush has already emptied, and one
  holds a crossbar row register enabled. The bench's round-trip check on
  AHB accesses now catches the short acknowledge synchroniser.
- An access already in flight when `rst_core_n` asserts can still be
  answered OKAY a few clk_fab cycles into the reset, which the interface's
  rule on accesses during reset does not cover.
- The inferred clock gates for shared-enable registers are not in the flow.
- Scan shift simulation and idle power run on zero-delay cell models, so
  they show function and activity, not timing or glitches.
- The extracted clock report needs a full timing update before its pin
  queries, or OpenROAD crashes in Graph::pinVertices.

## Size

The first synthesis gave 136,091 cells, about three times the planned
50,000, because each column holds about 1,060 flops of record storage. We
kept 16 columns, since only 16 or more columns can drain four shots per cycle
at one shot per column every four cycles. The count and the reasoning are
in `runs/first_synthesis.rst`.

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
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage checks, the four-state reset check, synthesis and the flow through placement, `signoff run --early` on the placed database, the floorplan and scan target check, the clock tree with the clock report, the scan shift simulation on the placed netlist, and the cases on which the floorplan check, the clock report, the scan shift simulation, the idle-power script and the SLVT script must fail |
| `make synth`, `floorplan`, `place` | ORFS synthesis at the slow corner; outline, SRAMs, pins, keep-out, scan flop swap, taps and power grid; placement with scan stitching and repair |
| `make cts` | regional gates at the hub, trunk, trees, and repair of setup at SS and hold at FF (`CTS_HUB_TREES=1` builds trees only below the hub with SLVT clock cells, run `cts_2`) |
| `make route` | global routing with repair, and a first detailed route of two passes |
| `make eco`, `route-finish` | timing and slew repair on the extracted first route, then the repaired database routed afresh to the end (`DRT_FINAL_ITER` passes at most) |
| `make route-eco` | the nets behind the router's last markers and those in `flow/route_eco_nets.txt` routed again (outside the main chain) |
| `make final`, `gds` | fill, final database, DEF, netlist, GDS and layout picture, from the second route |
| `make views` | hand-off views: LEF abstract, SPEF, netlist, SDC of both modes, Liberty at SS, TT and FF, one corner a session |
| `make signoff` | every result from a clean checkout, `signoff run` on the whole configuration, then the clock report on extracted parasitics, the scan shift simulation, the idle-power script and the SLVT script on the final database |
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
