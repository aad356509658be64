Herkimer-SM microarchitecture
=============================

The block is one flat level, ``herkimer_sm``, built from three large units
and a few small ones. The front end takes the stream, expands and trims
shots in four lanes, dispatches overlap shots and drives the crossbar. Four
regions of four columns each merge, queue and issue shots behind their own
clock gate. The control unit holds the AHB-Lite slave, the bridge into
clk_core, the registers, the counters and the rewrite log. The ports and
their behaviour are given in the interface document, and this one gives
the contracts between the units.

Units and files
---------------

=================== ============================================================
Module              Content
=================== ============================================================
herkimer_sm         top: reset synchronisers, stage path, units
herkimer_pkg        sizes, record types, field functions
front_end           shot_input, cp_expand x4, stitch_trim x4, dispatcher, crossbar
region (x4)         regional gate and enable register, four columns
column              shot_merge, column_queue, deadline_unit (with ready_select)
control             ahb_slave, bridge, register file, counters, rewrite_log
stage_capture       clk_stage capture register and position-valid flag
stage_sync          synchroniser, Gray to binary, pass count
reset_sync          per-domain reset synchroniser with scan bypass
sync_cell           multi-flop synchroniser wrapper
clock_gate          ICG wrapper
char_table_ram      fakeram7_128x64 wrapper
queue_ram           fakeram_256x64 wrapper
=================== ============================================================

Reset and clocking rules
------------------------

Each domain's ``reset`` is active high, asserts asynchronously from its pin
and is released on the second clock edge by ``reset_sync``. Every other
flop resets synchronously from it (``if (reset)``), because ASAP7's scan
flops have no asynchronous reset. Port handshakes are forced inactive
combinationally from the synchronised reset, so that no port takes a
transfer in the first cycle of a reset: ``shot_in_ready`` and ``col_valid``
are ANDed with ``!reset`` and ``col_blank`` is ORed with it.

Synchroniser flops have no reset. A signal enters a clock domain only
through ``sync_cell``, and the flops of a ``sync_cell`` feed nothing but the
next stage.

Every clock gate is a ``clock_gate`` instance whose ``test_enable`` is
``scan_en``. A flop in a gated group must never hold a pulse when its
clock stops: every pulse output of a gated group (credits, write-time
releases, counter events) is 0 before the group's enable may fall.

Front end to regions
--------------------

Crossbar delivery
~~~~~~~~~~~~~~~~~

``xbar_bus[row]`` holds four entries, one per slot, and is registered at
the row-bus stage. Row 0 serves columns 0 to 7 (north) and row 1 columns
8 to 15 (south). When ``xbar_valid[c]`` is 1, the entry
``xbar_bus[row(c)][xbar_slot[c]]`` belongs to column c in that cycle, and
the column takes it unconditionally. At most one entry per column arrives
per cycle. An entry is a column record with its write time, or a flush
(``flush`` = 1, other fields don't care). Each row also holds the stamp of
the word that its entries came from (``xbar_stamp[row]``), one per word,
from which the columns place the windows of their records (section Stage
position).

Credits
~~~~~~~

The front end holds ``XBAR_CREDITS`` (6) credits per column after reset,
spends one for each delivery and regains one for each cycle in which
``xbar_credit[c]`` is 1. A column returns a credit, from a register, for
each entry that leaves its merge and staging area: forwarded into the
queue, absorbed into a merge, or a flush consumed. The column can hold
``XBAR_CREDITS`` entries there (one held for merging and five staged), so a
delivery made with a credit is never lost.

Write-time release
~~~~~~~~~~~~~~~~~~

``write_time_release[c]`` is registered in the column and holds, for one
cycle, the sum of the write times that left column c in the cycle before:
a transfer at the port, a late head moving into the pending-miss register,
and the write time of a shot absorbed into a merge. The dispatcher
subtracts it from ``QUEUED_TIME[c]``.

Region enable
~~~~~~~~~~~~~

``region_inbound[r]`` is 1 while an entry for a column of region r sits in
the dispatcher output register, the crossbar centre or the row-bus
register. The region's enable register, clocked by the ungated clock,
loads the OR of ``reset``, ``inbound``, ``register_wake`` and the region's own
busy terms (held shots, staging, queue memory, head, pending misses,
pending pulse outputs, and ``col_valid`` not yet 0). The ``clock_gate`` beside
it passes the edge after the enable register rises, which is one edge
before the row-bus stage delivers the first entry.

Control to front end
--------------------

Character table access
~~~~~~~~~~~~~~~~~~~~~~

Control raises ``table_request`` with ``table_write``, ``table_copy``,
``table_index`` and ``table_wdata`` and holds them until the front end
answers with a one-cycle ``table_done``. It lowers the request in the
next cycle and leaves at least one idle cycle before the next one. The
front end stalls the lanes for the access cycle. A write stores
``{41'b0, table_wdata[22:0]}`` in all four copies in the same cycle. A read
returns bits 31:0 of the named copy's word in ``table_rdata`` in the
``table_done`` cycle.

A lane reads its copy for a CP record in the record's first cycle in the
input register, or in the next cycle when the access holds the port, and
keeps the entry in a register until the record is expanded. A write
requested after the cycle in which a record was taken therefore does not
change that record, however long the stall holds it.

Configuration
~~~~~~~~~~~~~

``field_width``, ``pitch``, ``window_*``, ``max_*`` and ``merge_timeout`` are
register outputs of the control unit and change only on an AHB write.
Each lane's trim stage compares ``field_width`` with the shot's x in the
cycle in which the table data arrive, so it keeps a registered copy of it
beside the lane. A new width therefore reaches the lanes one cycle after
the write, which the rule that these registers change only while the block
is idle allows.

Every column's merge unit uses ``max_width``, ``max_height`` and
``merge_timeout`` in the cycle of its compare, so each region keeps its own
registered copy of the three fields on its gated clock, beside its four
columns (run ``signoff_6`` found the path from the register file through
one buffer tree to all sixteen merge units 24.8 ps short at SS). A copy
takes a new value on the region's first gated edge after the write; a
region wakes two edges before its first entry can reach a merge compare,
so no compare uses a stale copy. The window fields ``window_before`` and
``window_after`` have such a copy in each region too, since each deadline
unit adds them to its column offset on every edge and the path from the
register file to all sixteen deadline units was the slowest once the
aperture fields had theirs (run ``route_session_1``, -18.4 ps at SS on
its extracted wiring). A column's window bases then follow a new window
one edge later, well before a shot that arrives after a wake reaches the
queue head.

A column's ``col_ready`` arrives late in the cycle (its input delay is
470 ps of the 943 ps cycle), so the deadline unit forms every value that
its port registers can load (valid, blank, shot and write time, once for
a transfer and once without) from registers and the window compare alone,
and ``col_ready`` only selects between the two. The select is a module of
its own, ``ready_select``, kept as a level in synthesis: flat synthesis
had folded ``col_ready`` into the compare and slot select, nine cells
ahead of the shot register's fan-out (run ``signoff_10``, -13.7 ps at SS;
run ``place_4``).

Each region's column ports (``col_valid``, ``col_blank``) are forced
inactive in reset by a reset stage of their own beside the region, which
asserts and releases on the same edges as the region's reset but drives
only the port gates (run ``signoff_6``: the region's reset net, which
reaches every flop of the region through a buffer tree, made
``col_valid[10]`` 5.6 ps late).

Control to regions
------------------

Column offsets
~~~~~~~~~~~~~~

``COL_OFFSET[c]`` lives in its column, on the region's gated clock. For a
write, control raises ``region_wake[r]`` and ``offset_write[c]`` with
``offset_data`` for three consecutive clk_core cycles. The column loads the
offset on every gated edge at which ``offset_write[c]`` is 1, so at least
one gated edge takes it whether or not the region was running. The region
returns every offset on ``col_offset`` for reads.

Misses
~~~~~~

``miss_valid[c]`` is the full flag of column c's pending-miss register and
``miss_record[c]`` and ``miss_position[c]`` its content. The rewrite log picks
one column with ``miss_valid`` set per cycle, in round-robin order starting
after the last one taken, when it has a free entry. It raises
``miss_taken[c]`` combinationally in that cycle, writes the entry at the
edge, and the column clears its pending register at the same edge.

Events and status
~~~~~~~~~~~~~~~~~

The front end reports per cycle, from registers, the number of VSB and CP
records taken at ``shot_in`` (``count_shots_in``), of empty or out-of-range
records (``count_discard``) and of shots dropped by trimming
(``count_empty``), each 0 to 4. Each column reports one-cycle pulses
``count_merged``, ``count_issued`` and ``count_missed``. Control adds them into
its counters. ``queue_level``, ``queued_time``, ``col_offset``, the stage
position and ``block_idle`` are read as they stand.

Stage position
--------------

``stage_capture`` registers ``stage_pos_gray`` on every clk_stage edge
outside stage reset and raises its valid flag one edge after the first
capture out of it. The capture register holds during the reset, so the word
that crosses does not change at the edge at which the flag falls.
``stage_sync`` passes both through a three-flop ``sync_cell`` and converts
Gray to binary into a register. Each region registers the position, its pass and valid
flag again near its columns, and each column compares the position with its
head shot's window into the ``col_valid`` and ``col_blank`` registers. From
the capturing clk_stage edge that is seven clk_core edges: first sampling
edge, one edge of metastability allowance, two more synchroniser stages,
Gray to binary, region register, and the compare into the port register.

The region register stops while its region is gated. A region gates only
when it holds no shot, so the register is always refreshed before a head
shot can reach the compare.

``stage_sync`` also counts the passes of the position in ``lap`` (8
bits). It takes each step between valid positions the shorter way round:
a step forward across 2^20 adds one, a step back across it takes one off,
and a step of exactly 2^19 counts as a step back. While the position is
not valid the count and the last valid position (``lap_position``) hold,
so the jump of a stage reset is one step. The reference register has no
reset, so a flag (``started``) that the core reset clears marks the first
valid position after it. That position loads the reference and takes no
step, and ``shot_input`` keeps ``shot_in_ready`` at 0 until the flag is
set, because no window could be placed before.

A word is stamped with ``lap`` and ``lap_position`` of the first cycle in
which it is offered at ``shot_in``. ``shot_input`` samples the pair into an
offer register in every cycle in which no offered word is waiting, and
keeps it while one waits for ``shot_in_ready``. A word taken in the cycle
in which it is first offered takes the pair directly. The offer register
keeps sampling until the cycle after the count has started, because the
flag that holds it (``offered``) is formed from the registered
``started``. In that cycle the reference already holds the first valid
position, so a word offered before then, also one that waited through a
core reset, gets that position. The stamp (28 bits)
moves with the word through the lanes, the trim register, the dispatcher
output and the crossbar centre. The row-bus stage turns it into the row
stamp, which holds the opposite position (the stamp's position plus 2^19,
modulo 2^20) and the passes of a window start above it and at or below
it. While the stamp's position lies in the lower half of the revolution
those are the pass before the stamp's and the stamp's own, and otherwise
the stamp's own and the one after it.

A shot gets its pass as it moves from the entry register of its
column's merge stage into the hold register. Every shot takes that step,
also a CP shot and every shot at ``MERGE_TIMEOUT`` 0, which are marked
not mergeable there and leave on the next edge. Its window start is lo = y -
``low_base`` modulo 2^20, where ``low_base`` is the deadline unit's
registered ``WINDOW_BEFORE`` + ``COL_OFFSET``. The pass is the one that puts
lo nearest to the stamp's position, which is the row stamp's above pass
when lo lies above the opposite position and its other pass otherwise.
For example, with the stamp at position 1,000 in pass 5, the opposite
position is 525,288. A shot with lo = 1,040,000 lies above it and gets
pass 4, since its window started 9,576 counts before the stamp, and one
with lo = 5,000 gets pass 5.

The row bus's wires cross the die to the entry registers, and on the
extracted wiring of run ``route_17`` the worst setup slack into them was
180 ps at SS, with only the slot select on the way. The subtraction and
compare of the placement would add two carry chains there, and synthesis
maps them against the whole clock period because it does not see the
wires. Each region therefore registers its row's stamp beside its
columns, on the edges at which their entry registers load, and the
placement runs in the next cycle between local registers. There the test
of lo against the opposite position takes the sign of y - ``low_base`` -
opposite - 1, a three-input sum in carry-save form, beside the compare of
y with ``low_base``, which says whether y - ``low_base`` wraps. The region's
36 flops replace the eight of each column's entry register that held the
pass before, 16 flops more in all. ``low_base`` is refreshed on every
gated edge. After a wake the region's copy of ``WINDOW_BEFORE`` loads on
the first gated edge and ``low_base`` on the second, two edges before the
first shot enters a hold register.

A merged shot keeps the held shot's pass, and each staging entry keeps
its pass beside it. The queue memory is 64 bits wide and has no room for
it. A shot read from the memory takes its pass as it moves from the fetch
register into a head slot, where the deadline unit forms the slot's tag.
The pass is the one that puts its lo nearest to the lo of the shot ahead
of it in queue order (``chained_lap_of`` in the package). That shot is
always in the other head slot, still waiting or just gone, because fills
alternate between the two slots and a slot keeps its record and tag, lo
and pass included, until the next fill overwrites it.

This gives the shot its own pass only while the two windows start less
than 2^19 counts apart. The stream keeps that gap between consecutive
input shots of a column, but the shots that the column holds can lie
further apart. A y-merge keeps the first shot's lo and so widens the gap
to the next shot by up to 254 counts, and an overlap shot that the
neighbour column takes leaves a gap of up to 2^20 - 2 between the shots
on either side of it in this column. A shot that trimming drops widens
the gap in the same way. We therefore check each shot as the
merge stage pushes it into staging, while its own pass is still known.
The queue keeps y, the below-base flag and the pass of the shot pushed
before, which is the one ahead of it at the head, and applies the same
function to them. Each staging entry keeps the outcome in two flags.
When the function gives the shot its own pass, nothing more is needed.
When it gives the pass before, the shot is written to the memory as
usual and its memory address goes into the column's pass store, three
8-bit entries in write order. When a read's address equals the oldest
address in the store, that entry leaves the store, and the head slot
takes the function's pass plus one. For example, column 0 holds shots
with lo = 40 in pass 0 in its queue memory, an overlap shot with lo = 200,040 goes to column
1, and column 0's next shot has lo = 524,328. The step is exactly 2^19,
which the function reads as a step back into pass 255, so that shot goes
into the memory with its address in the store and comes back in pass 0.
Shots behind it with the same lo chain from it as usual.

One pass more is always enough for a stream that keeps the contract.
Let A be the shot ahead and B the new one, and T the stage travel between
their offers. A was offered with d below 2^19 and B with d of at least
-2^19, so their windows start T + d(A) - d(B) apart, which is less than
2^20 + T, and window order keeps the gap at 0 or more. From 2^19 up to
3 x 2^19 the function is exactly one pass short. A wider gap needs the
stage to stand at least 2^20 beyond A's window start when B is offered,
so A has waited in the column while the stage moved more than 2^19
counts, which takes over 4 ms at one count per clk_stage cycle. A
column that drains at the contract's rate holds no shot that long, so by
then A and every shot before it have left, the memory is empty, and B
takes the bypass. The same holds for the store's depth. The windows of
successive shots in the store start at least 2^19 counts apart, so a
fourth one cannot be offered until the stage stands 2^20 beyond the
first one's window start, and by the same argument the first has left
by then. Three entries are therefore enough.

A shot that finds the store full waits in staging until a read frees an
entry or the memory is empty. A shot that the function leaves two or
more passes short waits until the memory is empty and no read is on its
way, and then takes the bypass with its own pass. Both happen only
outside the contract, for example after a stage reset, in which the
position can jump by up to 2^19 - 1 counts in one step, or behind a
column that does not drain. Only the stream waits then, and the column
drains its memory as usual.

The function needs lo - ahead lo modulo 2^20, which is y - ahead y, and
whether lo lies below ahead lo. When both y lie on the same side of
``low_base`` that is y < ahead y, and otherwise it holds when y is at or
above ``low_base``. The merge stage compares y with ``low_base`` for the
placement anyway and keeps the result beside the held shot, and each head
tag keeps it too, so the check and the read each take one 21-bit
subtraction. ``low_base`` is the same for both shots because it changes
only while the column is empty. The first shot after that, like the
first after a reset, finds the memory empty and takes the bypass whatever
the check says.

The deadline unit compares both head slots with the position and its pass
in every cycle. The 20-bit compares give d modulo 2^20 as before, and the
difference of the region's pass and the slot's pass (8 bits) places d:
before the window when that difference is negative, or zero with the
position below lo; inside when it is zero with the position at or above
lo, or one with the position below lo, and the modulo compare says
inside; past otherwise. A shot found past its window in either slot gets a
mark, kept per slot together with the column position of that cycle for
its log entry, so the mark moves with the shot when the head pointer
moves. A marked shot is never offered, and once it is the head it moves
to the pending-miss register. For example, with ``WINDOW_BEFORE`` +
``WINDOW_AFTER`` = 512, a shot that waits in the pipeline while a full log
holds another column's queue for 2^19 - 512 stage counts (4.2 ms at one
count per clk_stage cycle) reads as before its window modulo 2^20 when it
reaches the head, but its pass is one behind the region's, so it is found
past and logged. The passes add 8 bits to each staging entry, merge
register and head tag, and the check adds 74 flops to each column: y,
flag and pass of the last pushed shot, two flags per staging entry, the
pass store with its pointers, the flag beside a read and in the fetch
register, and the below-base flag in the hold register and in each head
tag. The front end keeps a
28-bit stamp in the offer register and each pipeline stage, each word
slot of the crossbar centre keeps one, each row and each region 36 bits,
and each column a three-input sum and a compare for the placement.

AHB bridge
----------

The AHB slave on clk_fab reaches the registers on clk_core through a
toggle pair. The fabric end flips its request toggle for each access and
holds the address, write flag and data until the access is done. The core
end sees the toggle through a three-flop ``sync_cell`` and two more flops,
performs the access, flips its acknowledge toggle and holds the read data.
The fabric end takes the acknowledge through a three-flop ``sync_cell`` and
two more flops.

The register file starts an access in the cycle after the core end takes
the request and decodes it in the next, where writes to plain registers
take effect. A read selects its register in one more cycle, a
``COL_OFFSET`` write holds the region's wake for three, and a character
table access waits four for the front end's table port. The acknowledge
flips at the edge after the access ends, so a plain write is acknowledged
at the fourth clk_core edge after the request is taken and a table access
at the eighth. The read data are ready one edge before the acknowledge
flips, and the slave takes them at the sixth clk_fab edge after it.

Each end also sends its reset state, from a register, through a
three-flop ``sync_cell`` to the other end, where it clears that end's toggle
and overrides the delayed toggle. The two extra flops on each toggle make
sure that a reset is always seen at least one cycle before the toggle
change that it caused, even when the two synchronisers resolve one cycle
apart. Without them, a core reset just before a write completes could clear
the acknowledge into a false match, and the slave would answer OKAY for a
write that never happened. The minimum reset lengths in the interface
document cover these round trips.

The reset state alone reaches the slave one clk_core edge and three
clk_fab edges after ``rst_core_n`` falls, and an acknowledge already on its
way could still end an access OKAY in that time. The slave therefore also
has a ``reset_sync`` of its own on ``rst_core_n`` in clk_fab, followed by a
two-flop ``sync_cell``, and answers ERROR once either path shows the core
in reset. A transfer that turns into ERROR before its launch is never put
into the bridge.
