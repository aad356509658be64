Herkimer-SM design review
=========================

The plan was reviewed by reading it against the requirements and working
concrete cases through it by hand, with no flow run. Every finding below
comes with the case that fails. Rows 1 to 17 are from the review of the
plan, rows 18 to 22 from the second review, which took the plan with
those fixes, rows 23 to 25 from the review of the repaired queue
port, the deadline unit's window state of waiting shots and the
character table read at take, rows 26 to 31 from the review of the
stage pass as fixed at the offer and placed in the columns, row 32 from a
simulation of a stream that keeps the contract, and rows 33 to 36 from
the review of the queue's pass store. The fixes are in the specification and in the Herkimer-SM
interface. Each row's test or run is where its fix is shown.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 33 16

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Test or run
   * - 1
     - Column 5 gets A0, A1 and A2 in slot 0 and B0, B1 and B2 in slot 1 of
       successive words. Lane 0 holds and merges A0 to A2 while lane 1
       passes B0 and B1, so the queue sees B0 B1 A012 B2, and A012 can miss
       its window.
     - serious
     - Merge per column, after the crossbar and before the staging FIFO.
     - ``test=merge``
   * - 2
     - A word moves as a unit and a column takes one write per cycle. With
       random columns a word costs 1.35 cycles, so the block takes only 2.97
       shots per cycle.
     - serious
     - The stream contract asks for four different columns per word and an
       even spread. No second write port, because each column drains 0.25
       shots per cycle and an uneven stream back-pressures anyway.
     - ``test=workload`` for the rate, ``test=backpressure`` for the cost of
       a colliding word
   * - 3
     - A CP shot reads the table at edge N and the stall rises at N. The
       capture register holds at N+1 while the SRAM output changes, and the
       character is lost.
     - serious
     - Capture read data in the cycle after every read whatever the stall,
       and schedule table accesses when no read is outstanding.
     - ``test=cp_table``
   * - 4
     - With ``col_ready`` registered and held high, head H transfers at the
       end of cycle t but valid and H stay up through t+1, so H is sent
       twice.
     - serious
     - ``col_ready`` drives the pop and the port register load directly.
     - the scoreboard of every run, with ready held high in
       ``test=workload``
   * - 5
     - With registered AHB inputs a read's address phase is seen only at the
       end of cycle n, when ``ahb_hreadyout`` for the data phase is already
       loaded. The master takes stale data, and IDLE transfers get wait
       states.
     - serious
     - The next ``ahb_hreadyout`` is formed from ``ahb_hsel``, ``ahb_htrans``,
       ``ahb_hwrite`` and ``ahb_hready``.
     - ``test=ahb``
   * - 6
     - An overlap shot in the outer zone of column 15 is sent to column 16,
       which wraps to column 0.
     - minor
     - The outer zones of the first and last column stay with their own
       column.
     - ``test=stitch``
   * - 7
     - A request is in flight and ``rst_core_n`` alone clears the core end of
       the bridge. After release the core performs the failed write and
       sends an acknowledge that answers the next transfer.
     - serious
     - Either reset clears both ends of the toggle pair, the slave answers
       ERROR until the core end is idle, and the minimum reset length
       covers the round trip.
     - ``test=reset_core``, ``test=reset_fab``
   * - 8
     - A region whose enable register starts at 0 gets no clock edge during
       reset, so its ``col_blank`` and offset flops keep their power-up or
       scan values.
     - serious
     - The regional enables are forced on while the core reset is asserted,
       and the reset length counts the enable and gate latency.
     - ``test=reset_all +seed=7`` on RTL and netlist, the four-state reset
       simulation
   * - 9
     - After ``rst_stage_n`` the capture register reads 0 until it reloads
       8 ns after release, so every head near 0xC0000 looks past its window
       and is dropped.
     - serious
     - No reset on the capture register, a position-valid flag crossing
       beside it, and no issue or pop until it is valid.
     - ``test=reset_stage``
   * - 10
     - With every column late, a log that takes one miss per cycle and a
       column that waits for its own pending miss let lateness grow by about
       three shots per cycle.
     - serious
     - Each column has its own pending-miss register, so every column can
       retire a late head in the same cycle instead of one column per cycle.
       The first version discarded a miss that found the register full, and
       row 19 replaced that, so nothing is discarded.
     - ``test=misses`` (every ``col_ready`` low for 2 us in mid-stream,
       then recovery)
   * - 11
     - With the enable taken from the crossbar centre, the first gated edge
       comes one edge after the staging FIFO should take the first shot, so
       the shot is lost with its credit.
     - serious
     - The first enable term is taken at the dispatcher output.
     - ``test=workload`` (first shot into each idle region), gating checks
       in placed timing at SS
   * - 12
     - About 6,500 flops stay on the ungated common tree, about 7.9 mW of
       clock power at idle against about 28 mW at full load, so idle power
       is about 33%.
     - serious
     - Gate the input stage and lanes on a valid word, the crossbar centre
       on a held word and each log entry on its write, and keep flops in
       RVT where timing allows.
     - the idle-power script on the routed netlist: 9.1% at SS 100 C and
       6.2% at TT (run ``route_1``). It fails at 49% with the regional
       gates held open.
   * - 13
     - A 16:1 select, a 20-bit compare, the decision fanout and a four-input
       add in series come to about 1,240 ps in RVT at SS, against 740 ps of
       logic time in the dispatcher loop.
     - serious
     - Compare every adjacent pair and form both candidate sums per column
       in parallel, then only select.
     - placed timing at SS
   * - 14
     - Kind, x, y, w, h, dose and the character index need 65 bits, more
       than the SRAM word and ``col_shot``, and the write time needed for the
       decrements is not carried.
     - serious
     - A one-bit kind at the column, and the CP character index and
       write-time adder in the w and h bits.
     - ``test=cp_table``, ``test=stitch``
   * - 15
     - The SRAMs alone draw 56 mW and the north row runs at about
       3.3 W/mm2, so a 50 um bump pitch gives about 3.7% drop by estimate.
     - serious (estimate)
     - 16 um pads on a 40 um pitch for each rail, modelled by rows of
       points along the M9 straps under them, with the densest straps over
       the SRAM rows. Run ``ir_1`` read 1.85% on VDD and 1.93% on VSS.
     - the signoff ir check
   * - 16
     - Sign-off's window around the mean clock arrival is 47 ps here, and
       80 ps of skew can put the west port registers 64 ps off.
     - serious
     - Port registers within 30 ps of the mean arrival.
     - the signoff clocks check, the extracted clock report. On parasitics
       extracted from the routed design (run ``route_1``) the port
       registers sit within 17 ps of the mean in every region.
   * - 17
     - Ten SRAMs per row with separate 10 um channels need 267 um, against
       about 240 um of width at 20 columns.
     - serious at 20 columns, minor at 16
     - Mirrored pairs around one 14 um pin channel, and a width of at
       least one row.
     - the floorplan check
   * - 18
     - An overlap shot at x 3850 in column 3 (``PITCH[3]`` = 3800) is taken
       by column 4 and keeps x 3850, so column 4 writes it 3800 counts to
       the right.
     - serious
     - A ``PITCH`` register per boundary, and a shot taken by the other
       column gets x in that column's coordinates.
     - ``test=stitch``
   * - 19
     - A second late head while the pending-miss register is full is
       discarded into ``LOG_LOST``, so a full log loses shots.
     - serious
     - The late head stays in its queue, with the column blanked, until the
       pending-miss register is free, and a pending miss waits for room in
       the log. Nothing is lost, and ``COUNT_LOG_WAIT`` replaces the lost-shot
       counter. This changes the fix of row 10.
     - ``test=misses``
   * - 20
     - A CP shot clipped at a stitch line reaches the column as a character
       index only, so the column writes the whole character and the clipped
       part is written twice.
     - serious
     - The column record of a CP shot carries cut side and cut width, and
       the write-time adder is narrowed to 7 bits to make room.
     - ``test=stitch``, ``test=cp_table``
   * - 21
     - A VSB shot at x 3750, w 200 in column 3 crosses the zone edge at 3800.
       Sent once, its part beyond the stitch line at 3900 is never written,
       and the copy for column 4 would start at x -50, which the input
       record cannot hold.
     - serious
     - A shot wholly inside a zone arrives once, a shot crossing a zone
       edge arrives uncut for both columns and each copy is clipped at the
       stitch line, and the input x is 13-bit signed.
     - ``test=stitch``
   * - 22
     - After an odd number of accesses both toggles are 1. A write flips
       the request to 0, and a core reset clears the acknowledge to 0 before
       the write is done. The acknowledge can cross one clk_fab cycle ahead
       of the core's reset state, so the slave answers OKAY for a lost
       write. A fabric reset can start a false core access the same way.
     - serious
     - Each synchronised toggle passes two more flops in the receiving
       domain, and the synchronised reset state of the other domain
       overrides it there, so a reset is always seen before the toggle
       change it caused.
     - ``test=reset_fab``, ``test=reset_core``, ``test=reset_all +seed=7``,
       and ``make bridge-race-fails`` (in CI): the reset runs repeated with
       a synchroniser model that resolves a changed input one edge late at
       random (``sim/sync_cell_race.sv``, define ``HERKIMER_SYNC_RACE``).
       They pass on the RTL, and the bench fails with either pair of extra
       flops removed (``tests/cases/bridge_*_delay_removed.patch``): an
       OKAY sooner than the bridge can return without the acknowledge
       flops, and a LOG_POP that the master never made without the request
       flops. Since the slave now sees rst_core_n through its own
       synchroniser, the acknowledge flops are caught by the round-trip
       bound rather than by the race itself.
   * - 23
     - Column 5 holds about 13 shots in its queue memory, every shot inside
       its window and col_ready at 1, and then gets the densest stream that
       the contract allows: runs of 5, 5, 5 and 1 words with one word
       between them. Refill reads come every four cycles, each holds a
       staged shot and its credit back by a cycle, and one gap word in six
       cycles cannot give them all back: at the 22nd word the crossbar
       waits for a credit, and 123 words take 124 cycles.
     - moderate
     - Fixed: a fifth staging entry and a sixth credit per column cover the
       cycle that a refill read holds back, and the gap word after each run
       gives it back. The integration notes give that count.
     - ``test=backpressure``, whose backlog rounds sweep the sink's start
       over eight words so that the refill reads fall at each phase of the
       runs: all
       eight rounds take 123 words in 123 cycles, and all eight fail with
       four staging entries and five credits
   * - 24
     - A late head is never offered, so with one shot at the head the
       refill is not due while staging holds a shot; the read waits for the
       cycle after the miss, and the next shot shows five cycles after the
       late one left, against the stated four.
     - minor
     - The interface and the specification state four cycles after a
       transfer and five after a miss.
     - none in the bench; the review's own simulation
   * - 25
     - An overlap shot tagged for column 3 and in order there goes to
       column 4, whose head waits for a window more than 2^19 counts away.
       In column 4 it breaks the window order that the deadline unit's
       judgement of waiting shots rests on, and it is logged although
       column 3 would have written it.
     - minor
     - The interface states that an overlap shot keeps the order rule with
       the shots of both columns of its zone.
     - none; a rule of the stream
   * - 26
     - The stage is held at P = 10,200 and col_ready[0] is 0. Column 0 gets
       three fillers with lo 10,000, then H (y 10,256, h 100) and N (y
       10,356, h 50), which merge into one shot with H's lo, then F with lo
       534,387, 524,287 after N. The merged shot and F go into the queue
       memory; read back, F takes the pass nearest the merged shot's lo,
       524,387 away, and is logged as past, 524,187 counts before its
       window. An overlap shot that the neighbour takes leaves the same
       kind of gap between the two shots around it.
     - serious
     - A staged shot whose pass the queue memory's read rule would not
       give back from the shot pushed before it stays out of the memory
       and reaches the head by the bypass with its own pass.
     - ``test=merge`` (y-merge), ``test=stitch`` (neighbour's overlap
       shot), ``test=stage_latency`` (random held gaps over 2^19)
   * - 27
     - Both resets low with the stage at 900,000, the stage moves across
       2^20 to 100,000 during them, and a word is offered meanwhile. If
       the offer register stopped sampling at the edge at which the count
       starts, it would keep the stale reference 900,000 and the shot
       would be issued a revolution late.
     - moderate
     - None needed in the RTL: the offer register samples until the cycle
       after the count has started. The specification and the
       microarchitecture now say so.
     - ``test=reset_stage`` (a stage move of more than 2^19 counts during
       a reset of all three domains)
   * - 28
     - A word that waits across a core reset had two rules for its pass:
       the first offer, and the first valid position after the release.
     - minor
     - The interface takes the first valid position after the release in
       both sections.
     - ``test=reset_stage``
   * - 29
     - A word changed while ``shot_in_valid`` stays 1 would keep the stamp
       of the first word, and "a column that has emptied" was not defined.
     - minor
     - The interface states that an offered word stays unchanged until it
       is taken, and defines when a column has emptied.
     - none; rules of the stream
   * - 30
     - The pipeline table, the registers named and the stated 13 clk_core
       edges from the take to ``col_valid`` did not agree, and the plan did
       not say where a shot read from the queue memory, or one that is
       never held for merging, takes its pass.
     - minor
     - The specification and the microarchitecture give the register of
       each step and where every shot takes its pass.
     - ``test=stage_latency``
   * - 31
     - At d = -2^19 a shot lies both "less than 2^19 counts before its
       window" and at "at least -2^19", and the source cannot see the
       core's delayed position.
     - minor
     - None: the interface's bound is the one the block places by, and a
       shot at exactly -2^19 is placed ahead of the stage.
     - ``test=stage_latency`` (random held gaps, some at d = -2^19)
   * - 32
     - Column 0 holds 128 shots with lo P + 40 in its queue memory. An
       overlap shot with lo P + 200,040 goes to column 1, and column 0's
       next shots have lo P + 40 + 2^19. Each waits in staging until the
       memory is empty, the crossbar credits run out, and 240 words that
       keep the contract take 588 cycles.
     - serious
     - A shot that the memory's read rule would give one pass too few is
       written to the memory, and its address goes into a three-entry pass
       store. The read at that address gives the rule's pass plus one.
     - ``test=wide_gap``, also run at the end of ``test=backpressure``
   * - 33
     - The queue used the pass store's pop signal before declaring it.
       Verilator accepted it, but Icarus stopped, and so the four-state
       reset check could not run.
     - serious
     - The declarations were moved ahead of their first use.
     - ``scripts/xcheck_reset.sh`` in ``make ci``
   * - 34
     - The queue miter compared neither the new pass flag of a memory fill
       nor the pass store, so a copy that flipped the flag while no shot
       was pushed was proved equal.
     - moderate
     - The miter compares the flag of every memory fill, the store's
       pointers, count and live entries, and the new staging flags.
     - ``make mutant-proof-queue``
   * - 35
     - A shot that met a full pass store was said to wait for the bypass,
       but the queue writes it as soon as a read frees an entry.
     - minor
     - The microarchitecture describes what the queue does.
     - none; a text fault
   * - 36
     - The argument that one pass more is enough left the stage travel
       between two offers unbounded. Three overlap shots in a row that the
       neighbour takes leave a gap of 2^21 - 4 counts, two passes short.
     - minor
     - The argument now shows that such a gap needs more than 2^19 counts
       of travel, after which the column has drained and the shot takes the
       bypass. Shots that trimming drops are named among the causes.
     - ``test=wide_gap`` (gap of more than 2^20)
