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
synthesised, placed, clock-tree built, routed, filled and streamed to GDS,
and the whole sign-off run has been made on that database in both modes at
SS, TT and FF (run `signoff_3`). The route is unfinished: the router ran
two of its passes and left 4,827 violations, because its memory (46 GB)
fills the build machine. The design is **not signed off**. Every miss is
listed in `signoff/pending`.

A timing and slew repair on the extracted first route (run `eco_1`) brought
setup from -29.1 ps to -5.9 ps and hold from -4.6 ps to +5.1 ps on its own
estimate, and buffered the constant-held nets. The router's finishing run
from that database routed every net again on top of the old wiring and was
stopped (run `route_2`), so the repaired database is not routed and the
figures below are still those of the first route.

![Routed design](doc/images/routed.png)

The picture shows M2 to M7 of the routed design of run `route_1`: 16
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
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30 and 18 of 20 (four survivors, below) | run `signoff_3` | met |
| Line and branch coverage | 90% | 99.7% and 99.1% | run `signoff_3`, and CI | met |
| Setup, functional mode | met at SS, TT, FF | -29.5 ps at SS, 316 endpoints, TNS -3.28 ns | run `signoff_3` | missed |
| Hold, functional mode | met at SS, TT, FF | -4.6 ps at FF, 17 endpoints | run `signoff_3` | missed |
| Scan shift mode timing | met | setup, recovery and output checks met; hold -4.6 ps at FF on the same 17 hops as in functional mode | run `signoff_3` | missed |
| clk_core insertion, every flop and SRAM | at most 350 ps | 417 to 572 ps, mean 501 ps | `route_1_clock_report.txt` | missed |
| Skew across all regions | at most 80 ps | 155 ps; 24 to 33 ps within each gated region | `route_1_clock_report.txt` | missed |
| Regional gate clock arrival | at most 150 ps | 267 to 309 ps | `route_1_clock_report.txt` | missed |
| Sink clock transition | at most 45 ps | 129 ps in the common region, 53 ps in region 0, under 40 ps in regions 1 to 3; sign-off reads 125.6 ps at TT on 52 pins | `route_1_clock_report.txt`, run `signoff_3` | missed |
| Port registers from the mean arrival | at most 30 ps | 17 ps or less in every region | `route_1_clock_report.txt` | met |
| Idle standard-cell power | at most 20% of full load | 9.1% at SS 100 C, 6.2% at TT | `make idle-power` on run `route_1` | met |
| SLVT share | at most 28% of cells | 7.5% (11,212 of 148,621) | `make slvt` on run `route_1` | met |
| Static IR drop | at most 3% per rail | 1.85% VDD, 1.93% VSS, with each pad fed over its whole landing on the straps | run `ir_1` (`runs/ir_1.rst`) | met |
| Scan chains | 16 on clk_core within 10%, one per slow clock | 1,580 to 1,581, 95 and 22 flops, all shift | `make scan-shift` on run `route_1` | met |
| DRC | clean | about 110 markers on M4, V3, V4 and V6, all at signal wiring | run `signoff_3` | missed |
| LVS | clean | 162 shorts | run `signoff_3` | missed |

Runs `route_1` and `signoff_3` used the flow of commit `9f7cc2e` with
`DRT_END_ITER=1`, and run `signoff_3` the configuration and constraints of
commit `2756010`. Clock figures are on parasitics extracted from the
routed database.

Run `signoff_3` ended in SIGNOFF OPEN. Lock, size, structure, bench,
design, coverage, placement, equiv, gatesim, rtl, grid, mutants,
parasitics, corners, power, crossings, macros, exceptions, constrained, sdc
and goals passed (21). Routing, ir, drc, lvs, slack, clocks and electrical
missed, each with its row in `signoff/pending`. Antenna, frozen, rebuilt,
levels, faults and record had nothing to judge. The run wrote its figures
to `runs/signoff.csv` (`runs/signoff_2.rst`).

Known weaknesses and open items, the next work in this order:

- The route is unfinished. The router's memory grows to 46 GB in each pass
  whatever its thread count, so on this 48 GB machine it ran with swap and
  took about 45 minutes a pass. Two passes left 4,827 router violations,
  which sign-off sees as about 110 DRC markers and 162 shorts.
- The router does not finish from the repaired database (run `route_2`):
  it assigned tracks to every net again and counted about two million
  violations against the old wiring. Whether the incremental global route
  rewrote every guide, or the router will not keep the wiring of a route
  that still has violations, was not tested. Routing the repaired database
  afresh from its guides, with every wire removed, is the next try.
- Functional setup misses by 29.5 ps after routing, against -0.24 ps on the
  global route estimate. The worst paths run from `col_ready` into the
  deadline units' shot registers. The repair of run `eco_1` leaves -5.9 ps
  on 52 endpoints against its 5 ps margin, on an estimate only.
- Hold misses by 4.6 ps at FF on 17 scan shift hops into the dispatcher, in
  both modes. The repair of run `eco_1` meets them with 5.1 ps.
- 38 pins miss the slew limit on nets that the functional case analysis
  holds constant (`scan_mode` into the reset bypass). The repair of run
  `eco_1` buffers them, and 12 pins up to 9 ps over remain there.
- Clock insertion, skew across regions and regional gate arrival miss
  their targets. The four gated regions are balanced within 33 ps, but the
  common region spreads over 155 ps, where the fine-grained gates'
  branches and the split leaves land apart, and the tree builder's latency
  balancer adds delay ahead of the regional gates. After routing, some
  leaf nets in the common region reach 129 ps of transition, because they
  took long detours. The repair of run `eco_1` raises their drivers and
  routes them again.
- Static IR drop now reads 1.85% on VDD and 1.93% on VSS (run `ir_1`),
  since the feed points cover each pad's whole landing on the M9 straps.
  The VSS pads of the bump map still stop 40 um from the west and south
  edges, where the VSS drop is highest.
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
| `make cts` | regional gates at the hub, trunk, trees, and repair of setup at SS and hold at FF |
| `make route` | global routing with repair, and a first detailed route of two passes |
| `make eco`, `route-finish` | timing and slew repair on the extracted first route, then the repaired database routed afresh to the end (`DRT_FINAL_ITER` passes at most) |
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
