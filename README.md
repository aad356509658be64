# Herkimer-SM

Herkimer-SM is the shot merger of a multi-column e-beam writer's data-path
ASIC. Each copy serves 16 writer columns. It takes four 64-bit shot records
per clk_core cycle from the pattern decompressor, expands cell-projection
characters from four copies of a 128-entry character table, trims shots at
the stitch lines between column fields, gives each overlap-zone shot to the
neighbouring column with less queued write time, merges abutting VSB shots
per column, and queues up to 264 shots per column in a 256x64 SRAM. A
deadline unit per column issues the queue head while the stage position lies
inside its window, and blanks the column and logs the shot for rewrite when
it does not. Control is a 32-bit AHB-Lite slave. The block is one flat level,
`herkimer_sm`, on ASAP7 at 1.06 GHz, with three asynchronous clocks and four
gated clock regions of four columns each.

## Status

**The block is not signed off.** Two targets of the requirements, which
only the project's clock report measures (`make clock-report`, part of
`make signoff`), are missed on every routed database so far:

- clk_core insertion delay of at most 350 ps at every flop and SRAM: the
  common region reaches 368.6 ps at best (283.0 to 368.6 ps, chain
  `route_14`; 276.1 to 384.6 ps on release 1.0), while regions 0 to 3
  meet it.
- Skew of at most 80 ps across all regions: 85.7 ps at SS at best (chain
  `route_14`; 108.5 ps on release 1.0), 67.3 ps at TT.

Ten tree runs tried to meet them (`cts_2` to `cts_10`, in `runs/`). What
limits both is the common region's own spread: its large gated branches
(dispatcher output, crossbar next and head, lane 0's trim) spread 22 to
40 ps inside, two to four stages below their gates, while the free
register tree and the small gated branches of the register file and the
event counters see the clock up to 45 ps before the regions' mean, and the
balancer moves no early branch. Both misses stand in `signoff/pending`
with these figures. `make signoff` fails while they stand.

Since release 1.0 the RTL has six repairs, each with a bench test that
fails without it. A lane reads a CP record's character entry while the
record waits in the input register, so a table write that starts after
the record was taken cannot change it. The core counts the passes of the
stage position, and each shot carries the pass of its window from the
edge at which `shot_in` takes it, so a shot whose window the stage passes
while it waits anywhere in the block (in the pipeline behind another
column's full queue, in the merge register, or behind a late head that a
full log holds) is logged when it reaches the head. Staged
shots win the queue memory's port unless the head is due a refill, and a
fifth staging entry with a sixth crossbar credit per column covers the
cycle that such a refill holds back, so streams that keep the stream
contract run at one word per cycle, also for a column whose queue memory
holds shots, and a column still drains a shot in every four cycles. The stage capture
register holds during a stage reset. The scan swap keeps every
synchroniser flop plain (chain 16 now holds the 95 clk_fab flops outside
synchronisers). These changes alter the routed database: chain `route_17`
builds it from commit `c195c03` (the RTL as it stands; later commits change
tests, documents and scripts), and until sign-off has read it the figures
below are those of release 1.0, on the RTL before the repairs. Chain
`route_17` is running and not finished; its first three attempts were
stopped after placement to shorten the new window-pass paths, to keep
the column offsets' wires off the die, and for a form of the RTL that
the four-state reset check could not compile (`runs/route_17.rst`). Its
fourth placement reads -11.0 ps on the placement estimate, but its tree
reads 136.7 ps of skew across all regions (one fine gate's 20 registers
at 427.6 to 430.8 ps, the rest of the common region at 384.7 ps or
earlier) and misses the port registers of the common region and region
2, and the repair after it ended 21.8 ps short of setup (hold +5.1 ps).
Its global route has no overflow and ends at -18.8 ps setup (TNS
-3,141 ps) and +8.0 ps hold; the chain was stopped in its first route. Chain `route_16`, on the RTL
before the sixth repair, reached its route fix stage and was stopped
there (`runs/route_16.rst`); its tree read 83.0 ps of skew across all
regions and 296.1 to 379.1 ps in the common region on the placement
estimate, with the port registers met.

Release 1.0 is commit `d298406` (tag `release-1.0`), the checkout of its
sign-off run. `signoff run --release` on the database of chain `route_13`
read SIGNOFF PASS (run `signoff_13`, `runs/signoff_13.rst`), and the
figures below are that run's. Chain `route_14` (commit `5403af2`) is the
best clock tree so far; `signoff run --only timing` on it passed slack at
every corner in both modes and failed max slew on seven pins at FF (up to
0.3216 ns against 0.32 ns, run `timing_14`), so it is not released.

![Clock regions](doc/images/routed.png)

The picture is `make region-picture` on the final database of run
`route_13`: standard cells coloured by the clock region of the register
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
| Mutants caught | 85% of 30, 70% of 20 | passed; survivors listed below | run `signoff_13` | met |
| Line and branch coverage | 90% | passed | run `signoff_13` | met |
| Setup, functional mode | met at SS, TT, FF | +5.7 ps at SS (lane 0's write-time register into the dispatcher's increment register); +119.3 ps at TT, +168.8 ps at FF | run `signoff_13` | met |
| Hold, functional mode | met at SS, TT, FF | +7.5 ps at FF (a scan hop from lane 2's out_record[23] into lane 3's out_record[9]), +19.1 ps at TT, +37.2 ps at SS | run `signoff_13` | met |
| Scan shift mode timing | met | hold +7.5 ps at FF on the same hop; setup +645.5 ps at SS | run `signoff_13` | met |
| Max slew | 0.32 ns | no pin over the limit at any corner | run `signoff_13` | met |
| clk_core insertion, every flop and SRAM | at most 350 ps | 276.1 to 384.6 ps in the common region; regions 0 to 3 within 303.1 to 349.1 ps; every region met at TT | `make clock-report`, run `signoff_13` | missed (common region) |
| Skew across all regions | at most 80 ps | 108.5 ps at SS, 87.0 ps at TT (the common region's own spread); 13.9 to 22.4 ps within each gated region; best 100.7 ps (run `signoff_10`) | `make clock-report`, run `signoff_13` | missed |
| Regional gate clock arrival | at most 150 ps | 123.0 to 124.8 ps | `make clock-report`, run `signoff_13` | met |
| Sink clock transition | at most 45 ps | 40.2 ps at SS and 33.8 ps at TT at flops and SRAMs (common region); sign-off's clock-pin slew at most 33.8 ps at TT | `make clock-report` and run `signoff_13` | met |
| Port registers from the mean arrival | at most 30 ps | 16.0 ps (common); 20.1 ps or less in regions 0 to 3 | `make clock-report`, run `signoff_13` | met |
| Idle standard-cell power | at most 20% of full load | 12.1% at SS 100 C, 7.4% at TT | `make idle-power`, run `signoff_13` | met |
| SLVT share | at most 28% of cells | 11.58% (17,524 of 151,278) | `make slvt`, run `signoff_13` | met |
| Static IR drop | at most 3% per rail | 1.96% on VSS (13.7 mV), 1.82% on VDD (12.7 mV) | run `signoff_13` | met |
| Scan chains | 16 on clk_core within 10%, one per slow clock | 1,597 to 1,598 flops on clk_core, 97 on clk_fab, 22 on clk_stage; all 18 shift | `make scan-shift`, run `signoff_13` | met |
| Routing | no marker, no open | 0 markers after the first route and after the route fix (1,370 left by the route repair's router); sign-off's routing check passed | runs `route_13`, `signoff_13` | met |
| DRC | clean | passed in the sampled windows | run `signoff_13` | met |
| LVS | clean | no short, no open | run `signoff_13` | met |
| Die area | at most 64,800 um2 | 64,738 um2 (outline frozen); cell area 22,281 um2 | run `signoff_13` | met |
| Starting utilization | 52% | 59.5% before repair on the repaired RTL (169,019 cells from synthesis) | `scripts/check_floorplan.tcl`, chain `route_17` | missed (listed in `signoff/pending`) |

The clock figures are on the hand-off SPEF of the run's final database,
whose cuts carry the platform's resistances as sign-off's extraction does.
The specification's clock and idle-power report of run `signoff_13` is
`doc/clock_power_report.rst`, written by `scripts/clock_power_report.py`
(the step of `make handoff-report`) in the run's checkout from the clock
reports at SS and TT, the idle-power and the SLVT outputs that the same
scripts gave on the final database beside sign-off.

The hand-off views of run `signoff_13` were written by its `make
signoff` and read back by `make views-check` in the same checkout: the
LEF and the Liberty at SS, TT and FF in a small top level timed from its
ports (1,469 endpoints; worst hold 15.0 ps at SS and 39.3 ps at FF from
the views), the written func SDC against `constraints/func.sdc` on the
netlist and SPEF (worst setup 5.7 ps and hold 37.2 ps at SS in both, no
check_setup line), the written scan_shift SDC against its source (the
same 45,435 check_setup lines: in shift mode scan_en holds every clock
gate's test enable at 1 and OpenSTA passes no clock edge through such a
gate, while sign-off times those registers), and the GDS (top cell and
outline as in the LEF) passed. The SDC comparison fails on a written
scan_shift SDC without the output delays of `scan_out[17]` (`make
views-check-fails`).

The pending list matches run `signoff_13` and names each miss's best
figure, its attempts and what limits it (`signoff/pending`).

Known weaknesses and open items, the next work in this order:

- The repaired RTL fills the frozen outline to 59.5% before repair
  against the requirements' starting utilization of 52%: the outline
  keeps the locked die area, and the stage pass count added most of the
  cells. `scripts/check_floorplan.tcl` reports it as a miss that
  `signoff/pending` lists, which CI accepts and `make signoff` does not.
- Chain `route_17` on the repaired RTL is to be finished from its tree
  stage on (the placed database of commit `c195c03` stands). Its tree needs
  a split of the scattered loads of fine gates like that of leaves (or
  lane 3's `y` registers kept beside their gate) and a look at the
  crossbar centre's next-word gate enable, the repair's worst endpoint;
  then routing, route repair and fix, threshold stage, final database and
  views, `make signoff` and the handoff report. Until then the repaired
  RTL has no signed-off layout.

- The two clock targets above. The next step is a tree that builds the
  common region's free registers and its gated branches to one depth,
  with each retap sized by the load it adds.
- The route repair and route fix stages take three to four hours
  together (chain `route_16`), most of it in router sessions stopped by
  DRT-1231 (a pin without access point) on scan pins of registers that
  had not changed. The fix stage starts a fresh session after each stop,
  with the nets of the cells within 2 um of the named pins rerouted, and
  from commit `1876727` on it treats the pins that the route repair's
  router named in the same way from its first session; the cause of the
  missing access points was not found.
- Margins are thin: setup at SS and hold at FF stay within a few ps of
  zero. Max slew at FF stood 1.6 ps over the limit on seven pins in run
  `timing_14`; the crossbar row-bus flops are SDFHx1, which the flow keeps
  from resizing, and drive 60 um nets.
- Static IR drop reads 1.82% on VDD and 1.96% on VSS (run `signoff_13`).
  The VSS pads of the bump map stop 40 um from the west and south edges,
  where the VSS drop is highest.
- The passes are counted modulo 256, so a shot is judged correctly while
  the stage stays within 127 passes of its window (over one second of
  travel at one count per clk_stage cycle). A shot's pass rests on the
  stream's rules: it is fixed from the position at which `shot_in` took
  the shot, and a shot read from the queue memory, which has no room for
  it, takes the pass nearest that of the shot ahead (the interface,
  sections What the stream carries and Stage position and windows). A
  shot that waits outside the two head places while the stage passes its
  window and then comes back to it is judged where the stage then stands.
- Tests that rest on chance or leave a case open: the stage reset test
  shows the capture fault only under the late-resolving synchroniser
  model, in about half of its eight rounds; the table write test takes no
  word while a write is in flight, so the case in which either entry is
  correct is not exercised; the test of a fresh shot after stale late
  shots needs the late shots' windows to turn during a 255-cycle merge
  hold, and the merge-hold
  window test needs the stage to carry a held shot's window 17 counts
  past its end within the same hold (20 counts in at most 168 ns against
  241 ns); the pipeline window test needs the pipeline to hold five words
  behind a full column (eight measured), which the interface does not
  state; the wrap test reaches 2^20 by a jump during a stage reset, and
  its stalled words near the wrap need empty, ready columns and a stream
  without gaps, so no run crosses the wrap under random traffic, and its
  words taken while the stage crosses 0 show a wrong pass only for the
  first three shots of a column, which bypass the queue memory; the
  offset test probes each lane's own, lower and upper column offset once
  per round with fixed offset patterns and window starts at 0 and
  2^20 - 1, in batches of at most two shots per column for the same
  reason, and its overlap probes break the order rule in the column that
  does not take them; the queue port's
  contract coverage rests on the bench's streams (the densest burst at
  each refill phase, the four groups in turn, random contract words), not
  a proof, and in the densest contract stream a column spends its last
  credit.
- Survivors 28 (region 1's enable held on) and 97 (held fields loaded on
  a flush) of sign-off's mutant draw stay survivors for sign-off. The
  regional clock check catches 28 (`make region-clock-fails`), and `make
  mutant-proofs` proves that 97 changes no output.
- Scan shift simulation and idle power run on zero-delay cell models, so
  they show function and activity, not timing or glitches.

## Size

The first synthesis gave 136,091 cells, about three times the 50,000 first
planned, because each column holds about 1,060 flops of record storage. We
kept 16 columns, since only 16 or more columns can drain four shots per cycle
at one shot per column every four cycles. The plan is corrected to about
150,000 placed cells, with a ceiling of 300,000 in the locked limits. The
count and the reasoning are in `runs/first_synthesis.rst`. The stage pass
count of the sixth repair raised synthesis from 147,807 to 169,019 cells
(chain `route_17`, `runs/route_17.rst`): 8 bits beside every queued shot
outside the queue memory, and the front end's offsets, window starts and
passes per lane.

## Building

Tools the project needs, all used where they are installed: `signoff` (the
project's sign-off command; the design is signed off when it reads SIGNOFF
PASS and the project's own measurements in `make signoff` pass),
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform in
`$FLOW_HOME`, OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, GNU make and sha256sum. The detailed router runs with Debian's
jemalloc (`libjemalloc2`) preloaded, which returns the memory that glibc's
allocator kept (`runs/route_3.rst`); routing needs a 48 GB machine with
a few GB of swap.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage checks, the four-state reset check, the bridge race runs, the core reset run with the slave's one-flop synchroniser, the regional clock check and its case with region 1's enable held on, the mutant proofs and their unmasked case, synthesis and the flow through placement, `signoff run --early` on the placed database, the floorplan and scan target check, the clock tree with the clock report, the scan shift simulation on the placed netlist, and the cases on which the floorplan check, the clock report, the scan shift simulation, the idle-power script and the SLVT script must fail |
| `make synth`, `floorplan`, `place` | ORFS synthesis at the slow corner; outline, SRAMs, pins, keep-out, scan flop swap, taps and power grid; placement with scan stitching and repair |
| `make cts` | regional gates at the hub, trunk, trees below the hub with each leaf buffer beside its registers, the common region's leaves split where their registers lie apart, a BUFx16f at each SRAM's clock pin, the common region's late gated branches on shared feeds placed to bring them to the regions' mean, and repair of setup at SS and hold at FF |
| `make route` | global routing with repair, and a first detailed route to the end (`DRT_END_ITER` passes at most) |
| `make route-extract`, `route-keep` | the first route extracted in a session of its own (OpenRCX writes wires back without the router's patches), then slew, setup, hold and clock-leaf repair on that extraction in a session that never extracts, the wiring of every untouched net kept and the router finishing the touched nets (`DRT_FINAL_ITER` passes at most) |
| `make route-fix` | the markers that the route repair's router left: their nets and those of the cells beside them routed again with the rest kept; a router stop on a pin without access point ends the session, and the next session starts afresh with the nets beside every such pin rerouted too (up to six); fails if markers remain |
| `make route-vt` | the repaired and fixed route extracted in a session of its own, then threshold swaps on that extraction: cells on setup paths under 5 ps at SS and drivers of pins over the slew limit go to the super-low threshold, cells on paths under 15 ps of hold slack at FF keep theirs; no new cell and no new wire |
| `make route-eco` | the timing ECO on the threshold stage's database and its extraction (`flow/route_eco.tcl`): tree siblings whose only load is another sibling removed, setup repaired to a 3 ps margin at SS and hold to 5 ps at FF, new and resized cells legalised, and the router finishing the touched nets and those beside the changed cells with the rest kept; a router stop on a pin without access point ends the session and the next reroutes the nets beside each such pin too (up to six); fails if markers remain |
| `make route-repair-session` | experimental, not in the chain: the first route, two rounds of that repair on the extracted wiring and the router finishing the touched nets from the kept wiring, in one session, into a folder of its own |
| `make final`, `gds` | fill, final database, DEF, netlist, GDS and layout picture, from the timing ECO (`FINAL_ROUTE=5_5_vt` takes the route before it, `FINAL_ROUTE=5_4_route` the one before the threshold swaps, `FINAL_ROUTE=5_2_route` the first route) |
| `make views`, `views-check`, `views-check-fails` | hand-off views: GDS, LEF abstract, SPEF, netlist, SDC of each mode (standing alone), Liberty at SS, TT and FF, one corner or mode a session; each view read back by the tool that uses it, each SDC against its source; and the SDC read-back failing on a bad input |
| `make signoff` | a check that every tool and library is installed (`make preflight`, which installs Debian's jemalloc when it can), every result from a clean checkout, `signoff run` on the whole configuration, then the clock report on extracted parasitics, the scan shift simulation, the idle-power script and the SLVT script on the final database |
| `make handoff-report RUN=name` | the specification's clock and idle-power report (`doc/clock_power_report.rst`) from the outputs of `make signoff` |
| `make region-picture` | the README's picture of a database, cells coloured by clock region |
| `make bridge-race-fails` | the reset runs under the late-resolving synchroniser model, and the bench seen to fail without the bridge's extra flops |
| `make core-reset-seen-fails` | the core reset run seen to fail with one flop after the AHB slave's core reset synchroniser |
| `make region-clock`, `region-clock-fails` | the workload run with a checker bound into every region (a quiet region's clock enable must be low over the idle window), and the same run seen to fail with region 1's enable held on |
| `make mutant-proofs`, `mutant-proofs-fails` | proofs that survivor 97 of sign-off's mutant draw and two mutants of earlier draws change no output, and the survivor-97 miter seen to fail without its mask |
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
