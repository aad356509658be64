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

![Placed design](doc/images/placed.png)

The picture shows the placed design of run `place_2` (see below): 16 queue
SRAMs along the north and south edges, the four character tables in the
west, and the keep-out with its halo (red) at 40% across and 60% up.

## Status

The RTL is complete and passes its self-checking testbench. The design is
synthesised, floorplanned, scan-swapped, given its power grid and placed at
the real clock. The clock tree, routing, GDS and the full sign-off run are
not done yet, so the design is **not signed off**.

Figures below come from commit `113eb3e` (RTL unchanged since `6159531`), as rebuilt by `make ci` from a clean copy, unless a row says otherwise.

| Target (the specification's) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Shots in per cycle, sustained | at least 3.96 | 4.00 | bench `test=workload` | met |
| Shots out per column per cycle | at least 0.2475 | 0.250 | bench `test=workload` | met |
| Stage clock edge to blanking | at most 8 clk_core edges | 7 | bench `test=stage_latency` | met |
| Setup at SS, placed, ideal clocks | WNS no worse than -47 ps (5%) | -3.1 ps, TNS -35 ps | `make place`, run `place_2` | met for placement |
| Hold | met at SS and FF | 19.8 ps at SS, ideal clocks | run `place_2` | open: no tree yet |
| SLVT share | at most 28% of cells | 6.9% | run `place_2` | met for placement |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | `signoff --only mutants` | met |
| Line and branch coverage | 90% | 99.6%, 99.1% | `signoff --only coverage` | met |
| Insertion delay, skew, gate arrival, sink transition | 350, 80, 150, 45 ps | not measured | needs the clock tree | open |
| Idle standard-cell power | at most 20% of full load | not measured | needs the routed netlist | open |
| Static IR drop | at most 3% per rail | not measured | needs the routed database | open |
| Utilization at floorplan | 52% starting | 49% effective, 53% after placement | run `place_2` | met |

The whole sign-off run has not been made yet. CI runs sign-off's lock,
design, bench, mutants and coverage checks and its early check of the placed
database, and all of them pass. The open rows above are the next work.

Known weaknesses, found by the bench and the reviews:

- A burst of more than five consecutive words for one column costs cycles,
  because head refills win over writes at the queue memory's one port. The
  interface states this limit of the stream contract.
- The AHB bridge race of the second review (a reset seen one cycle after the
  toggle change it caused) needs synchronisers that resolve apart, which RTL
  simulation does not show. Only a unit testbench outside the repository
  forced it.
- Five mutants survive: two keep a region's clock enabled (power only), one
  shortens the acknowledge synchroniser (timing only), one changes held
  fields that a flush empties anyway, and one lets the core acknowledge an
  access when it is taken rather than when it is done, which no port shows
  because every access ends before the acknowledge can cross.
- The inferred clock gates for shared-enable registers are not in the flow
  yet, so idle power is not known.
- A trial global route at the end of placement read -61 ps (TNS -9.1 ns),
  beyond the -47 ps that placement met. The worst paths are the window
  compare into the column port registers, the character table's read data
  into the trim decision, and the dispatcher's accumulator.
- The power grid has narrow M7 straps, because pdngen would not stack vias
  between the M6 and M8 straps without them; the plan keeps M7 for signals
  and via stacks. Its via cut pitches have not been through DRC, and IR drop
  has not been run.
- Sign-off's structure check finds ten unread AHB inputs (such as
  `ahb_htrans[0]`), which need an allow entry with a reason or an RTL change.

## Size

The first synthesis gave 136,091 cells, about three times the planned
50,000, because each column holds about 1,060 flops of record storage. We
kept 16 columns, since only 16 or more columns can drain four shots per cycle
at one shot per column every four cycles. The count and the reasoning are
in `runs/first_synthesis.rst`.

## Building

Tools the project needs, all used where they are installed: `signoff` (the
project's sign-off command), OpenROAD with OpenROAD-flow-scripts and its
ASAP7 platform in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, GNU make and sha256sum.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage checks, synthesis and the flow through global placement, `signoff run --early` on the placed database, the floorplan and scan target check, and that check seen to fail on a moved SRAM |
| `make synth` | ORFS synthesis at the slow corner |
| `make floorplan` | outline, SRAMs, pins, keep-out, scan flop swap, taps and power grid |
| `make place` | global and detailed placement with repair, placed timing report and picture |
| `scripts/xcheck_reset.sh` | the four-state reset check in Icarus |

`.ci/run` installs what is missing and runs `make ci`. The build folder is
`build/`, and every stage is redone when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the plan of the block with its floorplan, clocking and budgets
- `doc/interface.rst`: ports, records, registers and rules, from which the bench is written
- `doc/microarchitecture.rst`: the units and the contracts between them
- `doc/design_review.rst`: the findings of the plan's reviews and the run that covers each
- `doc/integration.rst`: notes for the chip team
- `runs/`: the table of runs and a record of each run that decided something
