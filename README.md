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
**The block is not signed off:** that run and every later full run ended
in SIGNOFF FAIL, and `signoff run --release` was not run, since it needs
SIGNOFF PASS.

The figures below come from the latest full run, chain `route_11` with
sign-off `signoff_11` (25 December, `runs/route_11.rst`,
`runs/signoff_11.rst`): `make signoff` of commit `5550cfd` from a clean
checkout, whose route repair stage stopped on DRT-1231; commit `36f8063`
changes only that stage's script, and `make signoff` of `36f8063` in the
same checkout redid that stage and every stage after it (the stages
before it have the same inputs, so their content stamps held). The
figures are therefore those of a clean build of `36f8063`. Later commits
change records and documents only.

What chain `route_11` changed against run `signoff_10` (commit `cbb0d60`):

- The first route is repaired on its own extraction with the wiring of
  every untouched net kept, and the router finishes the touched nets
  (`5_3_extract`, `5_4_route`; run `route_keep_1`), in place of a second
  route of the whole block. Sign-off now reads the wiring that the
  repair saw: hold at FF went from -8.0 to +6.3 ps and clock-pin slew
  misses from 19 pins to 1.
- The deadline unit's port registers take col_ready only at their
  select, in a level of its own (`ready_select`; run `place_4`): the
  col_ready class (-13.7 ps) is gone, and setup at SS went to +5.8 ps.
- Leaf clock buffers that the tree builder left across a character
  table from their registers move beside them (run `cts_7`).

Sign-off read SIGNOFF FAIL, 26 checks passed; failed: slack, only on
its three pending rows for setup and hold, since nothing fails under them
any more (the rows are removed); open: clocks (one clock pin at TT,
60.0 ps against 45) and record. Setup is met at every corner (+5.8 ps
at SS), hold at every corner in both modes (+6.3 ps at FF), and LVS, DRC,
routing, IR, electrical, crossings, equivalence, gate-level simulation,
mutants, coverage, SDC and exceptions pass. The project's own
measurements pass for scan shift, idle power (12.1%) and SLVT share
(11.49%); the clock report misses insertion (common region, regions 1
to 3 by 2.6 to 12.9 ps), skew (118.8 ps), the common region's sink
transition (62.1 ps at SS) and its port registers (37.5 ps). The record check read four figures more than 2% off those of run
`signoff_3`; they and four more were renewed in `runs/signoff.csv` by
`signoff run --record --only exceptions,power,slack,size` on the same
database (slack passed there with the rows removed), and the record's
pending row is removed. The figures of that file not renewed are still
those of run `signoff_3`, within 2% of run `signoff_11`'s. A full
sign-off with the present pending list and record has not been run.

Closed on this database: setup and hold at every corner in both modes,
max slew, routing, DRC, LVS, IR drop, the record, scan chains and shift,
idle power and SLVT share. Open: one clock pin over the slew limit at TT
(sign-off), and the clock report's insertion, skew, sink transition and
port-register targets (the project's own script); each stands in
`signoff/pending` with its best figure, its attempts and what limits it.

The RTL passed its self-checking testbench and was frozen at commit
`6159531` (the specification, section RTL freeze). Findings changed it
since, each in a commit that names its reason: every lane's trim stage
keeps a registered copy of `FIELD_WIDTH` (run `signoff_4`), and the AHB
slave answers ERROR to any access whose data phase ends on the fifth or a
later clk_fab edge with `rst_core_n` low, and never earlier (the interface,
section Resets). Commits `2fa886e` and `89e4770` give each region
registered copies of the aperture, merge timeout and window fields, and
its column ports a reset stage of their own. Commit `5550cfd` gives each
deadline unit's port registers a select of their own for col_ready
(`ready_select`), called for by run `signoff_10`'s worst setup path; the
bench, coverage and mutants passed on it.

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
`route_11`: standard cells coloured by the clock region of the register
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
| Mutants caught | 85% of 30, 70% of 20 | passed; survivors listed below | run `signoff_11` | met |
| Line and branch coverage | 90% | passed | run `signoff_11` | met |
| Setup, functional mode | met at SS, TT, FF | +5.8 ps at SS (region 0's position register into a column's shot register); +115.9 ps at TT, +166.7 ps at FF | run `signoff_11` | met |
| Hold, functional mode | met at SS, TT, FF | +6.3 ps at FF (a scan hop into the shot input's word register), +19.2 ps at TT, +32.5 ps at SS | run `signoff_11` | met |
| Scan shift mode timing | met | hold +6.3 ps at FF on the same hop; setup +658.5 ps at SS | run `signoff_11` | met |
| Max slew | 0.32 ns | no pin over the limit at any corner | run `signoff_11` | met |
| clk_core insertion, every flop and SRAM | at most 350 ps | 292.4 to 411.3 ps in the common region; 352.6, 362.9 and 355.6 ps in regions 1, 2 and 3; region 0 within 337.3 ps; every region met at TT | `make clock-report`, run `signoff_11` | missed |
| Skew across all regions | at most 80 ps | 118.8 ps (common region's own spread); 20.4 to 24.0 ps within each gated region; best so far 100.7 ps (run `signoff_10`) | `make clock-report`, run `signoff_11` | missed |
| Regional gate clock arrival | at most 150 ps | 134.5 to 136.6 ps | `make clock-report`, run `signoff_11` | met |
| Sink clock transition | at most 45 ps | 62.1 ps at SS in the common region, 32.0 to 39.3 ps in the regions; sign-off reads 60.0 ps at TT on 1 of 25,773 clock pins (lane 3's out_record[10], whose leaf wire runs round a character table) | `make clock-report` and run `signoff_11` | missed |
| Port registers from the mean arrival | at most 30 ps | 37.5 ps (common); 24.5 ps or less in regions 0 to 3; sign-off's port skew met | `make clock-report` and run `signoff_11` | missed |
| Idle standard-cell power | at most 20% of full load | 12.1% at SS 100 C, 7.4% at TT | `make idle-power`, run `signoff_11` | met |
| SLVT share | at most 28% of cells | 11.49% (17,391 of 151,347) | `make slvt`, run `signoff_11` | met |
| Static IR drop | at most 3% per rail | 1.95% on VSS (13.7 mV), 1.81% on VDD | run `signoff_11` | met |
| Scan chains | 16 on clk_core within 10%, one per slow clock | 1,597 to 1,598 flops on clk_core, 97 on clk_fab, 22 on clk_stage; all 18 shift | `make scan-shift`, run `signoff_11` | met |
| Routing | no marker, no open | 0 markers after the first route and after the repair's route; sign-off's routing check passed | runs `route_11`, `signoff_11` | met |
| DRC | clean | passed in the sampled windows | run `signoff_11` | met |
| LVS | clean | no short, no open | run `signoff_11` | met |
| Die area | at most 64,800 um2 | 64,738 um2 (outline frozen); cell area 22,283 um2 | run `signoff_11` | met |

The clock figures are on the hand-off SPEF of the run's final database,
whose cuts carry the platform's resistances as sign-off's extraction does.
The specification's clock and idle-power report of run `signoff_11` is
`doc/clock_power_report.rst`, written by `scripts/clock_power_report.py`
(the step of `make handoff-report`) from the clock reports at SS and TT,
the idle-power and the SLVT outputs that the same scripts gave on the
final database beside sign-off; that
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

The pending list matches run `signoff_11` and names each miss's best
figure, its attempts and what limits it (`signoff/pending`). The hand-off views of run `signoff_11` were written by its `make
signoff` and read back by `make views-check` in the same checkout: the
LEF and the Liberty at SS, TT and FF in a top level timed from its ports
(1,469 endpoints, worst hold 15.0 ps at SS from the views), both SDC
comparisons (func with worst setup 5.8 ps as sign-off and no check_setup
line, scan_shift with the source's check_setup lines) and the GDS (top
cell and outline as in the LEF) passed.

Known weaknesses and open items, the next work in this order:

- One clock pin over the slew limit at TT (run `signoff_11`, 60.0 ps):
  lane 3's stitch-trim register out_record[10] stands west of its
  character table, and its leaf buffer and the leaf's other 11 registers
  east of it. The leaf relocation of run `cts_7` moves a buffer to its
  registers' centroid, but the tree builder's clustering does not see
  the tables, so a leaf can still straddle one. The next step is to
  split such a leaf at the tree stage: a register more than about 25 um
  from its leaf's other registers gets a sibling buffer of its own, fed
  from the level above.
- The route repair stage (`5_4_route`) stopped on DRT-1231, a register's
  scan-enable pin without an access point, although that register had
  not changed; the router went on only after the wiring of every signal
  and clock net within 2 um of a changed cell was removed, and then
  worked on as many violations as a route of the whole block (run
  `route_11`, 49 minutes for the stage). The cause was not found. Setup
  and hold on the kept wiring were met all the same (+5.8 and +6.3 ps
  at sign-off).
- Margins are thin: +5.8 ps of setup at SS and +6.3 ps of hold at FF. The
  worst setup path is region 0's position register through the window
  compare into a column's shot register; the worst hold path a scan
  input into the shot input's word register.
- Slew: met in runs `signoff_10` and `signoff_11` by the threshold
  stage's driver swaps and the repair on the kept wiring. The crossbar
  row-bus flops are SDFHx1, which the flow keeps from resizing, and drive
  60 um nets; they stay the first to miss again.
- The common region's tree (runs `cts_2` to `cts_7`). Stems of
  repeaters, retapped late gates and region 1's root repeater took skew
  across all regions from 167.2 ps (run `signoff_7`) to 100.7 ps (run
  `signoff_10`); in run `signoff_11` it reads 118.8 ps, all of it the
  common region's own spread (292.4 to 411.3 ps of insertion), with
  62.1 ps of sink transition and 37.5 ps at its port registers, and
  regions 1 to 3 reach 352.6 to 362.9 ps. The common region's free
  register tree and its gated branches differ by their depth; moving
  the free tree's root (run `cts_6`, variants 1 and 2) interacts with
  the retaps that load the hub's net, and stems on the regional gates'
  output wires made the regions later (variant 4). A tree that builds
  the free registers and the branches to one depth is the next step.
- Routability mode at placement gave no change against the crowded band
  below the keep-out (run `place_3`). The band carries the traffic across
  the die rather than dense logic.
- Static IR drop reads 1.81% on VDD and 1.95% on VSS (run `signoff_11`;
  1.85% and 1.94% in run `ir_1`). The VSS
  pads of the bump map still stop 40 um from the west and south edges,
  where the VSS drop is highest.
- A burst of more than five consecutive words for one column costs cycles,
  because head refills win over writes at the queue memory's one port. The
  interface states this limit of the stream contract.
- Five mutants survived in runs `signoff_6` and `signoff_7`, and four of
  the same kinds in runs `signoff_10` (survivors 25, 94, 106 and 108) and
  `signoff_11` (survivors 26, 94, 106 and 108; 26 and 25 each keep a
  region's clock enabled); on every bench run each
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
| `make cts` | regional gates at the hub, trunk, trees below the hub with each leaf buffer beside its registers, the common region's gated branches moved toward the regions' mean, and repair of setup at SS and hold at FF |
| `make route` | global routing with repair, and a first detailed route to the end (`DRT_END_ITER` passes at most) |
| `make route-extract`, `route-keep` | the first route extracted in a session of its own (OpenRCX writes wires back without the router's patches), then slew, setup, hold and clock-leaf repair on that extraction in a session that never extracts, the wiring of every untouched net kept and the router finishing the touched nets (`DRT_FINAL_ITER` passes at most) |
| `make route-vt` | the repaired route extracted in a session of its own, then threshold swaps on that extraction: cells on setup paths under 5 ps at SS and drivers of pins over the slew limit go to the super-low threshold, cells on paths under 15 ps of hold slack at FF keep theirs; no new cell and no new wire |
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
