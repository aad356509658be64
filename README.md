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

**The block is not signed off.** The repaired RTL (commit `c195c03`) has
a finished routed database, chain `route_17`, built by the flow of
commit `3823ed0`, and `signoff run --record` on it read SIGNOFF PASS (28 checks passed; run
`signoff_17`, `runs/signoff_17.rst`); the figures in the table below
are that run's and those of the project's own measurements on the same
final database. What stands open:

- The requirements' clock targets, which only the project's clock report
  measures (`make clock-report`, part of `make signoff`), are missed
  more widely than before: clk_core insertion reaches 428.8 ps in the
  common region and 350.8 to 389.6 ps at the latest register of each
  gated region against 350 ps; skew across all regions is 104.9 ps
  against 80; the regional gates see the clock at 150.4 to 152.3 ps
  against 150; and the port registers of the common region and region 2
  sit 47.7 and 34.6 ps off the mean arrival against 30 (all at SS on the
  hand-off SPEF). At TT every gated region meets 350 ps and the gates
  123 to 125 ps. The routed clock is 20 to 30 ps slower than the tree
  stage's placement estimate, which had read 312.8 to 364.9 ps in the
  gated regions. Release 1.0 (RTL before the repairs) met the gated
  regions, the gate arrival and the port registers.
- The starting utilization: the repaired RTL fills the frozen outline to
  59.5% before repair against 52%.
- `make signoff` fails on both (clock report and floorplan check). Each
  miss stands in `signoff/pending` with its figures, attempts and cause.

The chain ran to its end in this order (`runs/route_17.rst`): four
attempts at placement, the tree, global route without overflow, a first
route without markers, route repair, and a route fix that took three
sessions because its router stopped twice on DRT-1231 (a scan pin
without access point, both times in the control block's east side). The
threshold stage then ended at -9.44 ps of setup at SS, the five worst
paths launched from lane 3's `y` registers, whose clock came through
eight BUFx12f in series below their expand gate: the tree stage's
transition repair had moved each round's sibling behind the next on the
gate's net (run `cts_12` shows the tree without that chain; the tree
stage is changed from commit `dce64ba` on, after this chain's tree was
built). Two stages were added on the routed database. The timing ECO
(`5_6_eco`, `flow/route_eco.tcl`) removed the seven chained siblings,
repaired setup and the hold of the scan hops that the earlier clock
broke (12 hold buffers), and routed the 753 touched nets with the rest
kept (-3.54 ps on the placement estimate of the touched nets). The
useful-skew stage (`5_7_skew`, `flow/eco_skew.tcl`) moved the leaf clock
buffers of the last misses, six of them, to the low or regular threshold
where their registers kept launch setup, hold and clock transition:
+2.13 ps of setup and +5.77 ps of hold on the ECO route's extraction.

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
synchronisers).

Release 1.0 is commit `d298406` (tag `release-1.0`), the checkout of its
sign-off run: `signoff run --release` on the database of chain
`route_13` (RTL before the repairs) read SIGNOFF PASS (run `signoff_13`,
`runs/signoff_13.rst`). No `--release` run was made on chain
`route_17`.

![Clock regions](doc/images/routed.png)

The picture is `make region-picture` on the final database of chain
`route_17`: standard cells coloured by the clock region of the register
they feed, the 16 queue SRAMs along the north and south edges, the four
character tables in the west, the keep-out with its cell halo, and the
clk_core trunk from the west pin to the hub, where the four regional gates
sit (inset). The routed layout as the flow draws it is
`runs/route_17_final.png`.

Figures come from the run named in each row. Bench, mutant and coverage
figures are rebuilt by `make ci` on every commit.

| Target (the specification's) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Shots in per cycle, sustained | at least 3.96 | 4.00 | bench `test=workload`, run `signoff_17` | met |
| Shots out per column per cycle | at least 0.2475 | 0.250 | bench `test=workload`, run `signoff_17` | met |
| Stage clock edge to blanking | at most 8 clk_core edges | 7 | bench `test=stage_latency`, run `signoff_17` | met |
| Mutants caught | 85% of 30, 70% of 20 | passed; survivors 28 and 97, listed below | run `signoff_17` | met |
| Line and branch coverage | 90% | passed | run `signoff_17` | met |
| Setup, functional mode | met at SS, TT, FF | +2.1 ps at SS (lane 2's character table into its stitch trim's kept_column[14]); +107.1 ps at TT, +155.3 ps at FF | run `signoff_17` | met |
| Hold, functional mode | met at SS, TT, FF | +5.8 ps at FF (lane 3's stitch-trim x_upper[8] into its overlap register), +19.8 ps at TT, +39.3 ps at SS | run `signoff_17` | met |
| Scan shift mode timing | met | hold +5.8 ps at FF on the same hop; setup +633.0 ps at SS | run `signoff_17` | met |
| Max slew | 0.32 ns | sign-off's electrical check (slew, capacitance, fanout) passed, 13 of 13 items | run `signoff_17` | met |
| clk_core insertion, every flop and SRAM | at most 350 ps | 323.9 to 428.8 ps in the common region; regions 0 to 3 within 329.7 to 389.6 ps (each region's latest register over 350 ps); at TT every gated region met (264.5 to 315.8 ps), the common region 259.5 to 350.8 ps | `make clock-report`, chain `route_17` | missed |
| Skew across all regions | at most 80 ps | 104.9 ps at SS, 91.3 ps at TT (the common region's own spread); 21.1 to 31.1 ps within each gated region | `make clock-report`, chain `route_17` | missed |
| Regional gate clock arrival | at most 150 ps | 150.4 to 152.3 ps at SS, 122.9 to 124.8 ps at TT | `make clock-report`, chain `route_17` | missed |
| Sink clock transition | at most 45 ps | 42.5 ps at SS (region 2) and 36.3 ps at TT at flops and SRAMs | `make clock-report`, chain `route_17` | met |
| Port registers from the mean arrival | at most 30 ps | 47.7 ps (common) and 34.6 ps (region 2); 8.7 to 25.0 ps in regions 0, 1 and 3 | `make clock-report`, chain `route_17` | missed |
| Idle standard-cell power | at most 20% of full load | 13.6% at SS 100 C, 8.7% at TT | `make idle-power`, chain `route_17` | met |
| SLVT share | at most 28% of cells | 12.32% (22,641 of 183,715) | `make slvt`, chain `route_17` | met |
| Static IR drop | at most 3% per rail | 2.20% on VSS (15.4 mV), 2.00% on VDD (14.0 mV) | run `signoff_17` | met |
| Scan chains | 16 on clk_core within 10%, one per slow clock | 1,845 to 1,846 flops on clk_core, 95 on clk_fab, 22 on clk_stage; all 18 shift | `make scan-shift`, chain `route_17` | met |
| Routing | no marker, no open | 0 markers after the first route, the route fix (3,080 left by the route repair's router) and the timing ECO; sign-off's routing check passed | chain `route_17`, run `signoff_17` | met |
| DRC | clean | passed in the sampled windows (135 of 672) | run `signoff_17` | met |
| LVS | clean | passed, 7 of 7 items | run `signoff_17` | met |
| Die area | at most 64,800 um2 | 64,738 um2 (outline frozen); cell area 26,734 um2, 183,715 placed cells, 1.486 m of wire | run `signoff_17` | met |
| Starting utilization | 52% | 59.5% before repair on the repaired RTL (169,019 cells from synthesis) | `scripts/check_floorplan.tcl`, chain `route_17` | missed (listed in `signoff/pending`) |

The clock figures are on the hand-off SPEF of the final database,
whose cuts carry the platform's resistances as sign-off's extraction does.
The specification's clock and idle-power report of run `signoff_17` is
`doc/clock_power_report.rst`, written by `scripts/clock_power_report.py`
(the step of `make handoff-report`) in the chain's checkout from the
clock reports at SS and TT, the idle-power and the SLVT outputs that the
same scripts gave on the final database beside sign-off.

The hand-off views of chain `route_17` were written by its `make views`
and read back by `make views-check` in the same checkout: the LEF and the
Liberty at SS, TT and FF in a small top level timed from its ports (1,469
endpoints; worst hold 49.0 ps at SS and 34.1 ps at FF from the views),
the written func SDC against `constraints/func.sdc` on the netlist and
SPEF (worst setup 2.1 ps and hold 39.3 ps at SS in both, no check_setup
line), the written scan_shift SDC against its source (the same 51,222
check_setup lines: in shift mode scan_en holds every clock gate's test
enable at 1 and OpenSTA passes no clock edge through such a gate, while
sign-off times those registers), and the GDS (top cell and outline as in
the LEF) passed. The SDC comparison fails on a written scan_shift SDC
without the output delays of `scan_out[17]` (`make views-check-fails`).

The pending list names each miss of chain `route_17` with its figures,
its attempts and what limits it (`signoff/pending`).

Known weaknesses and open items, the next work in this order:

- The clock targets above. The tree stage no longer chains siblings on
  a gate's net (run `cts_12`, not yet in a routed chain), which brings
  the common region's latest register from 430.8 to 382.8 ps on the
  placement estimate; the routed clock then comes 20 to 30 ps later
  still. The next step is a tree that builds the common region's free
  registers and its gated branches to one depth, with each retap sized
  by the load it adds, and a trunk whose routed delay matches its
  estimate.
- The repaired RTL fills the frozen outline to 59.5% before repair
  against the requirements' starting utilization of 52%: the outline
  keeps the locked die area, and the stage pass count added most of the
  cells. `scripts/check_floorplan.tcl` reports it as a miss that
  `signoff/pending` lists, which CI accepts and `make signoff` does not.
- The route repair, route fix and timing ECO stages of chain `route_17`
  took 4,849, 5,907 and 2,420 s, most of it in router sessions stopped
  by DRT-1231 (a pin without access point), each time on a scan pin of
  a register in the control block's east side (rewrite log and register
  file) whose net had kept its wiring or was a touched scan-enable net.
  Each such stage starts a fresh session after a stop, with the nets of
  the cells within 2 um of the named pins rerouted; the cause of the
  missing access points was not found.
- Margins are thin: setup at SS and hold at FF stay within a few ps of
  zero (+2.1 ps and +5.8 ps in run `signoff_17`). Six leaf clock buffers stand at the low or regular
  threshold for useful skew (`5_7_skew`), so their registers see the
  clock 5 to 15 ps later than their neighbours on the same branch.
  Max slew at FF stood 1.6 ps over the limit on seven pins in run
  `timing_14`; the crossbar row-bus flops are SDFHx1, which the flow keeps
  from resizing, and drive 60 um nets.
- Static IR drop reads 2.00% on VDD and 2.20% on VSS (run `signoff_17`).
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
| `make route-skew` | the timing ECO's route extracted in a session of its own, then useful skew on that extraction: the leaf clock buffer of each setup miss under 2 ps at SS goes to the low threshold, or the regular one where the low one leaves it under the margin, when its registers keep 2 ps of launch setup, 5 ps of hold at FF and clock pins under 40 ps (leaves of port registers and leaves with other loads are left alone); no new cell and no new wire |
| `make route-repair-session` | experimental, not in the chain: the first route, two rounds of that repair on the extracted wiring and the router finishing the touched nets from the kept wiring, in one session, into a folder of its own |
| `make final`, `gds` | fill, final database, DEF, netlist, GDS and layout picture, from the useful-skew stage (`FINAL_ROUTE=5_6_eco` takes the timing ECO's route before it, `FINAL_ROUTE=5_5_vt` the route before the ECO, `FINAL_ROUTE=5_4_route` the one before the threshold swaps, `FINAL_ROUTE=5_2_route` the first route) |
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
