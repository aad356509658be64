Herkimer-SM interface
=====================

Herkimer-SM takes shot records from the pattern decompressor, four in each
clk_core cycle, and hands them to ``COLUMNS`` writer columns (16 in this
build) through one valid/ready port per column. This document gives
everything that can be seen at the ports and registers. The testbench and
the reference model are written from it, so every rule that they check
is stated here once.

Parameters
----------

============ ====== ==================================================
Name         Value  Meaning
============ ====== ==================================================
COLUMNS      16     columns served (``herkimer_pkg::COLUMNS``)
LANES        4      shot records per input word
REGIONS      4      gated clock regions, ``COLUMNS/4``
LOG_DEPTH    32     entries of the rewrite log
QUEUE_DEPTH  264    shots one column can hold after the crossbar
============ ====== ==================================================

Ports
-----

All ports are synchronous to the clock named in the table and are sampled
on its rising edge. Every output is driven from a register. The handshake
outputs (``shot_in_ready``, ``col_valid``, ``col_blank``, ``ahb_hreadyout`` and
``ahb_hresp``) are also forced to their idle values by the synchronised
reset of their domain, which asserts without waiting for a clock edge.

===================== ========= === ========== =================================================
Port                  Width     Dir Clock      Function
===================== ========= === ========== =================================================
clk_core              1         in             core clock, 1.06 GHz
clk_fab               1         in             fabric clock, 400 MHz, asynchronous to clk_core
clk_stage             1         in             stage clock, 125 MHz, asynchronous to clk_core
rst_core_n            1         in  async      core reset, active low
rst_fab_n             1         in  async      fabric reset, active low
rst_stage_n           1         in  async      stage reset, active low
shot_in_data          256       in  clk_core   four shot records, slot s in bits 64s+63:64s
shot_in_valid         1         in  clk_core   word valid
shot_in_ready         1         out clk_core   word accepted when valid and ready are both 1
stage_pos_gray        20        in  clk_stage  stage position, Gray coded
col_shot              1024      out clk_core   column record of column c in bits 64c+63:64c
col_valid             COLUMNS   out clk_core   column c offers a shot
col_ready             COLUMNS   in  clk_core   column c takes the shot
col_blank             COLUMNS   out clk_core   column c must keep its beam blanked
ahb_hsel              1         in  clk_fab    AHB-Lite slave select
ahb_haddr             16        in  clk_fab    byte address
ahb_htrans            2         in  clk_fab    IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
ahb_hwrite            1         in  clk_fab    1 for a write
ahb_hsize             3         in  clk_fab    2 (word) is the only legal size
ahb_hwdata            32        in  clk_fab    write data, in the data phase
ahb_hready            1         in  clk_fab    bus ready (previous transfer complete)
ahb_hrdata            32        out clk_fab    read data
ahb_hreadyout         1         out clk_fab    slave ready
ahb_hresp             1         out clk_fab    0 OKAY, 1 ERROR
scan_en               1         in  any        scan shift enable, 0 in functional mode
scan_mode             1         in  any        test mode (reset bypass), 0 in functional mode
scan_in               18        in  any        scan chain inputs
scan_out              18        out any        scan chain outputs, 0 until chains are stitched
===================== ========= === ========== =================================================

Each clock may run up to 10% below its stated frequency, and never above
it. The minimum reset lengths (section `Resets`_) and the clock-domain
crossings hold over that range.

In functional operation ``scan_en`` and ``scan_mode`` are held at 0.
While ``scan_en`` is 1 every clock gate is held open. While ``scan_mode`` is
1 each reset pin acts on its domain directly, without the synchroniser, so
the tester controls the resets. The AHB slave then takes the first address
phase sampled after rst_fab_n rises.

Shot records
------------

Input record
~~~~~~~~~~~~

Each 64-bit slot of ``shot_in_data`` holds one record.

======= ========= ==============================================================
Bits    Field     Meaning
======= ========= ==============================================================
63:62   kind      0 VSB shot, 1 CP shot, 2 flush, 3 empty slot
61:57   column    target column, 0 to COLUMNS-1
56:37   y         stage-axis position in stage counts, modulo 2^20
36:24   x         left edge across the column's field, two's complement, -4096 to 4095
23:16   w         VSB width; for a CP shot bits 22:16 are the character index
15:8    h         VSB height; ignored for a CP shot
7:0     dose      exposure time in clk_core cycles
======= ========= ==============================================================

A VSB shot covers x to x+w-1 across the field and y to y+h-1 along the
stage axis. A CP shot takes its width and height from the character table.
A flush record releases the shot held for merging in its column and is not
itself passed on. An empty slot, and a record of any kind whose column is
COLUMNS or more, is dropped and counted in ``COUNT_DISCARD``.

Column record
~~~~~~~~~~~~~

``col_shot`` carries one 64-bit record per column.

======= ========== ==============================================================
Bits    Field      Meaning
======= ========== ==============================================================
63      kind       0 VSB, 1 CP
62:43   y          as in the input record
42:31   x          left edge of the exposed area in the column's own field, 0 to 4095
30:23   dose       as in the input record
22:0    shape      laid out by kind, below
======= ========== ==============================================================

======= ========== ===================================================================
Bits    VSB        CP
======= ========== ===================================================================
22:16   w bits 7:1 character index
15      w bit 0    adder bit 6
14:9    h bits 7:2 adder bits 5:0
8:7     h bits 1:0 bit 8 cut_side, bit 7 cut_width bit 7
6:0     0          cut_width bits 6:0
======= ========== ===================================================================

So a VSB shot has w in bits 22:15 and h in bits 14:7, and a CP shot has the
character index in bits 22:16, the write-time adder in bits 15:9, cut_side
in bit 8 and cut_width in bits 7:0. cut_side 0 means that the right part of
the character is removed, 1 that the left part is, and cut_width counts
the removed counts (0 when the character is whole, and cut_side is then 0). For a CP shot cut on
the left, x is the left edge of the exposed part and the character's
origin lies cut_width counts further left.

The write time of a shot is dose for a VSB shot and dose + adder for a CP
shot, in clk_core cycles. A column can compute it from its record alone.

Outside core reset, the 64 ``col_shot`` bits of column c are all 0 in every
cycle in which ``col_valid[c]`` is 0.

Character table entry
~~~~~~~~~~~~~~~~~~~~~

======= ========= ===================================================
Bits    Field     Meaning
======= ========= ===================================================
7:0     width     character width across the field, in counts
15:8    height    character height along the stage axis
22:16   adder     extra write time in clk_core cycles
31:23   zero      read as 0, written as don't care
======= ========= ===================================================

Fields, zones and stitch lines
------------------------------

Each column writes a field that spans x = 0 to ``FIELD_WIDTH``-1 in its own
coordinates. Column c+1's origin lies ``PITCH[c]`` counts to the right of
column c's, so a point at x in column c lies at x - ``PITCH[c]`` in column
c+1. The two fields overlap in the zone from ``PITCH[c]`` to
``FIELD_WIDTH``-1 in column c's coordinates, which is 0 to
``FIELD_WIDTH``-``PITCH[c]``-1 in column c+1's. The stitch line of that zone
lies at S(c) = floor((``PITCH[c]`` + ``FIELD_WIDTH``) / 2) in column c's
coordinates, which is S(c) - ``PITCH[c]`` in column c+1's.

Column 0 has no zone on its left and column COLUMNS-1 none on its right.
The part of each field that a column writes by itself is its window.

====================== ======================================= ========================================
Column                 Window low edge (inclusive)             Window high edge (exclusive)
====================== ======================================= ========================================
0                      0                                       S(0)
c, 0 < c < COLUMNS-1   S(c-1) - ``PITCH[c-1]``                   S(c)
COLUMNS-1              S(c-1) - ``PITCH[c-1]``                   ``FIELD_WIDTH``
====================== ======================================= ========================================

What the stream carries
~~~~~~~~~~~~~~~~~~~~~~~

The decompressor sends pattern at the stitch lines as follows, so that
every point is written exactly once.

* A shot that lies wholly inside the zone between columns c and c+1 is sent
  once, tagged with either column in that column's coordinates. It is an
  overlap shot.
* A shot that crosses an edge of a zone is sent twice without cutting, once
  for each of the two columns, each in its own coordinates. Each copy is
  cut at the stitch line (its x may be negative in the right-hand column).
* Any other shot is sent once for its column.

The shots of one column come in the order in which the stage reaches
their windows, and each window starts less than 2^19 counts after that of
the shot ahead of it in the column. A column that has emptied starts
afresh. It has emptied when it holds no shot, that is when every shot
sent to it, also one still in the pipeline, has left it by a transfer at
its port, by a miss or by being absorbed into a merge. ``QUEUE_LEVEL`` 0
alone does not show this, since it leaves out the pipeline and the shot
held for merging. Each shot reaches ``shot_in`` while the stage lies less
than 2^19 counts before its window (d, section `Stage position and windows`_,
is at least -2^19 when its word is offered). An overlap shot keeps
these rules with the shots of both columns of its zone, since either may
take it. The 20-bit position cannot tell which pass of the stage a window
belongs to, so these rules decide it.

Trimming
~~~~~~~~

A shot with width 0, or a VSB shot with h = 0, is dropped wherever it lies
and counted in ``COUNT_EMPTY``. For any other shot that is not an overlap
shot, the block clips the covered span x to x+width-1 to the column's
window. Width is w for a VSB shot and the character's width for a CP shot.

* A VSB shot keeps the clipped span as its new x and w.
* A CP shot keeps the character. Its x becomes the left edge of the
  exposed part, and the removed counts go into cut_side and cut_width.
* A shot with nothing left after clipping is dropped and counted in
  ``COUNT_EMPTY``.

An overlap shot is never clipped. Shots in the outer zones of column 0
and column COLUMNS-1 are ordinary shots of that column.

Example, with ``FIELD_WIDTH`` = 4000 and ``PITCH[3]`` = 3800, so S(3) = 3900.

================================ ======================================================
Input                            Result
================================ ======================================================
VSB col 3, x 3850, w 100         overlap shot: column 3 at x 3850, or column 4 at x 50
VSB col 4, x 50, w 100           the same overlap shot, tagged with column 4
VSB col 3, x 3750, w 200         column 3, x 3750, w 150
VSB col 4, x -50, w 200          column 4, x 100, w 50 (the second copy of the shot above)
CP col 3, x 3790, char width 130 column 3, x 3790, cut_side 0, cut_width 20
CP col 4, x 80, char width 40    overlap shot, x 80 in column 4 or 3880 in column 3
================================ ======================================================

Dispatch
~~~~~~~~

An overlap shot of the zone between c and c+1 goes to whichever of the two
columns has the smaller queued write time (``QUEUED_TIME``), and to column c
on a tie. Its x is given in the coordinates of the column that takes it.
The compare uses the queued write time as it stood after every earlier
decision. It includes an earlier overlap shot of the same word, and no
other shot of the word, nor issues, misses and merges of the last few cycles, so the choice is exact only when
the two queued times differ by more than what those can change. Otherwise
either column is correct.

Queued write time
~~~~~~~~~~~~~~~~~

``QUEUED_TIME[c]`` is the sum of the write times of the shots that have
been sent to column c and have not yet left it by a transfer at the port,
by a miss, or by being absorbed into a merge. A late head leaves
``QUEUE_LEVEL`` and ``QUEUED_TIME`` when it moves into the pending-miss
register.

Merging
-------

Each column holds its latest VSB shot back for merging. The next shot for
the column is merged into the held shot when both are VSB shots with equal
dose and one of these holds:

* the next shot starts where the held one ends in x (next.x = held.x +
  held.w) with equal y and equal h, and held.w + next.w is at most
  ``MAX_APERTURE`` width; the merged shot keeps held.x and y with the summed w;
* the next shot starts where the held one ends in y (next.y = held.y +
  held.h modulo 2^20) with equal x and equal w, and held.h + next.h is at
  most ``MAX_APERTURE`` height; the merged shot keeps held.x and held.y with
  the summed h.

The merged shot becomes the held shot and can merge again. The held shot
moves on into the queue when the column's next shot does not merge with
it, when a flush record for the column arrives, or after ``MERGE_TIMEOUT``
clk_core cycles in which no shot arrived for the column. With
``MERGE_TIMEOUT`` = 0 no shot is held and nothing merges. CP shots never
merge and are never held.

Because the timeout is internal, whether two abutting shots merge depends
on timing. The rule that can be checked at the ports is this: every shot
a column issues or logs is one input shot (after trimming and dispatch),
or the merge of consecutive input shots of that column, each abutting the
merge of the ones before it as above. A flush record for the column, or a
CP shot, always ends a merge. Each merge lowers ``QUEUED_TIME`` by the write
time of the absorbed shot and adds one to ``COUNT_MERGED``.

Order
-----

Each column issues and logs its shots in the order in which they reach it.
Within a word, the records reach their columns in slot order 0 to 3, and a
word's records reach their columns before those of the next word. An
overlap shot takes its place in the order of the column that takes it.

Stage position and windows
--------------------------

The stage controller drives ``stage_pos_gray`` from clk_stage. It changes by
at most one count in each clk_stage cycle. While rst_stage_n is low,
``stage_pos_gray`` may change by any amount. Every change of
``stage_pos_gray``, also while rst_stage_n is low, comes within 3.6 ns
after a rising clk_stage edge. The block samples it on each rising edge of
clk_stage and passes it to the core, where it is P, the binary stage
position. Column c sees the position p(c) = (P + ``COL_OFFSET[c]``)
modulo 2^20.

The block counts the passes of the stage. It takes each step of P the
shorter way round, so a step forward across 2^20 starts the next pass
and a step back across it returns to the pass before. A step of exactly
2^19 counts is taken as a step back. While the position is not valid the
block keeps the last valid position, and the first valid position after
it counts as one step from there. The count starts at the first valid
position after rst_core_n, which is no step, and until then the block
takes no word (section `Resets`_).

For a shot with stage-axis position y in column c, let W =
``WINDOW_BEFORE`` + ``WINDOW_AFTER`` and

   d = p(c) - y + ``WINDOW_BEFORE``,

counted on across passes instead of modulo 2^20: d grows by one for each
count that the stage moves forward and falls by one for each count back.
The shot's pass is fixed when its word is offered, in the first cycle
in which ``shot_in_valid`` is 1 with that word, however long the word
then waits for ``shot_in_ready``. d then lies between -2^19 and
2^19 - 1, with P the last valid position if the position is not valid
at that moment. A word offered before the first valid position after
the release of rst_core_n, also one offered before or during the core
reset and still waiting, takes its pass from that first valid position.
A merged shot keeps the pass of the first shot that it holds. The block
tells passes apart modulo 256, so the judgement below holds while d stays
between -127 × 2^20 and 127 × 2^20, which at one count per clk_stage
cycle is over one second of stage travel.

================================= =========== =========== =========================================
Head state                        col_valid   col_blank   Action
================================= =========== =========== =========================================
no head, or position not valid    0           1           none
d below 0 (before window)         0           1           wait
d from 0 to W (inside window)     1           0           transfer when col_ready is 1
d above W (past the window)       0           1           remove the head and log it for rewrite
================================= =========== =========== =========================================

``col_blank`` is the complement of ``col_valid`` in every cycle.

A transfer happens at a rising clk_core edge at which ``col_valid[c]`` and
``col_ready[c]`` are both 1. The two shots at the head follow each other
without a gap. A shot from the queue memory shows at ``col_valid[c]`` at
most four cycles after the shot before it leaves by a transfer, and five
after one that leaves by a miss. So while its shots are inside their
windows and ``col_ready[c]`` is 1, a column drains at least one shot in
four cycles, and three in five when no write to its queue memory
competes. With ``MERGE_TIMEOUT`` 0, a VSB shot for a column that holds no
shot, while the stage position lies inside its window, raises
``col_valid[c]`` at the 12th clk_core edge after the edge at which
``shot_in`` takes its word, so the 13th edge is the first at which it
can be transferred. Of three such shots in consecutive words the third
leaves at most three edges after the first. Unlike a plain valid/ready
port, ``col_valid[c]`` may fall without a transfer, at the moment the
head's window closes. ``col_ready[c]`` may be driven in any way.

The position that the block compares trails ``stage_pos_gray`` by the
synchroniser and pipeline. From the clk_stage edge that captures a
position to the clk_core edge at which ``col_blank`` shows the result, at
most 8 clk_core edges pass (7 in normal operation). A checker should
therefore accept a transfer or a miss when the rule holds for the position
of the current or of the previous clk_stage cycle.

The head and the next shot behind it are judged in every cycle, and a
shot found past its window in either place is logged even if the position
later comes back into the window. Every other shot, in the input
register, the pipeline, the merge register or the queue, is judged as it
reaches the head, with d counted on since its word was offered. So a shot
whose window the stage passed while it waited anywhere in the block, for
example behind another column's full queue or behind a late head that a
full log holds, is found past when it gets there.

Misses and the rewrite log
--------------------------

A late head leaves its queue into the column's pending-miss register,
which holds one shot, and the rewrite log takes pending misses into its
32 entries. When several columns have pending misses, the log takes one
per clk_core cycle in round-robin order, so the order of log entries
between columns is free. Within one column, entries are in queue order.

Nothing is discarded. While a column's pending-miss register is full, its
late head stays at the head of its queue, with the column blanked. While
the log is full, pending misses wait, and ``COUNT_LOG_WAIT`` counts the
cycles in which at least one pending miss waits on a full log. Software
drains the log through ``LOG_POP``. When the log and every pending-miss
register are full, late heads stay in their queues, the queues fill, and
the block stops taking words at ``shot_in``.

Each log entry holds the column record, the column number, and the
column's position p(c), modulo 2^20, in the cycle in which the shot was
found past. For a shot found past as it reached the head, after the stage
carried it 2^19 counts or more beyond its window start, that position
reads as before the window.

Throughput and back-pressure
----------------------------

``shot_in_ready`` is 1 when the input stage can take a word. While
``shot_in_valid`` is 1, ``shot_in_data`` must stay unchanged until the
word is taken, because the block keeps the stamp of its first offer
(section `Stage position and windows`_). ``shot_in_valid`` may fall
before the word is taken. A word offered again after that is a new
offer, and its pass is fixed then.
Once reset has ended, the block takes one word per clk_core cycle as long
as the stream keeps this contract:

* the four records of a word name four different columns, and no other
  record of the word names either column of an overlap shot's zone;
* a word holds at most one overlap shot;
* over any 64 consecutive words, each column is named by at most 16
  records, and no column is named in more than five consecutive words;
* every column drains at least one shot in four cycles on average.

A word whose records meet on one column costs one extra cycle for each
extra record for that column, and a word with k overlap shots costs k-1
extra cycles. Each column drains at most one shot per cycle, and the block
is built to sustain one shot per column in four cycles, which matches four
records per cycle over 16 columns.

A column holds up to 264 shots after the crossbar: one held for merging,
five staged, and 258 in its queue memory and at its head. When a column is
full, words for it wait in the pipeline and ``shot_in_ready`` falls.
A column that does not drain (for example a held port behind a full log)
can also stop taking shots before it is full. While its queue memory holds
three shots whose windows each start 2^19 counts or more after that of the
shot ahead of them, a fourth such shot waits until one of them has been
read, and a shot whose window starts 3 x 2^19 counts or more after that of
the shot ahead of it waits until the queue memory is empty. Words for the
column wait meanwhile. A stream that keeps the contract never gets there
without a stage reset.

Registers
---------

The registers are reached through the AHB-Lite slave on clk_fab. Every
register is 32 bits wide at a word address. Unused bits read as 0 and are
ignored when written. Counters are 32 bits, wrap around, and are cleared
by a write of any value. A counting event in the same clk_core cycle as
the clearing write is counted after the clear.

=============== ===================== ==== ========= ===========================================================
Address         Name                  Type Reset     Content
=============== ===================== ==== ========= ===========================================================
0x0000          ID                    RO   see text  bits 31:16 0x4853, bits 15:8 COLUMNS, bits 7:0 version 1
0x0004          STATUS                RO   see text  bit 0 position valid, bit 1 log full, bit 2 idle
0x0008          FIELD_WIDTH           RW   4000      bits 11:0
0x000C          WINDOW_BEFORE         RW   256       bits 19:0
0x0010          WINDOW_AFTER          RW   256       bits 19:0
0x0014          MAX_APERTURE          RW   0xFFFF    bits 7:0 width, bits 15:8 height
0x0018          MERGE_TIMEOUT         RW   8         bits 7:0, in clk_core cycles
0x001C          STAGE_POSITION        RO   0         bits 19:0, P as last seen by the core
0x0020          COUNT_SHOTS_IN        RC   0         VSB and CP records for columns 0 to COLUMNS-1
0x0024          COUNT_DISCARD         RC   0         empty slots and records for a column beyond COLUMNS-1
0x0028          COUNT_EMPTY           RC   0         shots dropped by trimming
0x002C          COUNT_MERGED          RC   0         shots absorbed into a merge
0x0030          COUNT_ISSUED          RC   0         transfers at the column ports
0x0034          COUNT_MISSED          RC   0         late heads taken into pending-miss registers
0x0038          COUNT_LOG_WAIT        RC   0         cycles in which a pending miss waited on a full log
0x0040          LOG_COUNT             RO   0         bits 5:0, entries in the log
0x0044          LOG_SHOT_LO           RO   0         bits 31:0 of the oldest entry's column record
0x0048          LOG_SHOT_HI           RO   0         bits 63:32 of that record
0x004C          LOG_INFO              RO   0         bits 28:24 column, bits 19:0 position p(c)
0x0050          LOG_POP               WO             a write removes the oldest entry; reads as 0
0x0100 + 4b     PITCH[b]              RW   3800      bits 11:0, b = 0 to COLUMNS-2
0x0200 + 4c     COL_OFFSET[c]         RW   0         bits 19:0, c = 0 to COLUMNS-1
0x0300 + 4c     QUEUE_LEVEL[c]        RO   0         bits 8:0, shots in column c's staging, queue memory and head
0x0400 + 4c     QUEUED_TIME[c]        RO   0         bits 17:0, queued write time of column c
0x1000 + 0x200k CHAR_TABLE[k][i]      RW   unknown   character i (0 to 127) at 0x1000 + 0x200k + 4i, copy k (0 to 3)
=============== ===================== ==== ========= ===========================================================

RC means read, and cleared by any write. After reset STATUS reads 4, or 5
once a stage position has crossed. STATUS bit 2 (idle) is 1 when no
shot is anywhere in the block: pipeline, crossbar, merge, queues, heads and
pending-miss registers. The log entries do not count. The LOG registers
read 0 when the log is empty, and ``LOG_POP`` on an empty log does nothing.

A write to any copy of the character table writes the same entry in all
four copies in one clk_core cycle. A read returns the entry of the copy
that its address names. The table is not reset. A CP shot whose character
entry has never been written gives an unknown result.

Register constraints
~~~~~~~~~~~~~~~~~~~~

The rules above hold when the registers satisfy these bounds. Outside them
the behaviour is not specified.

* ``PITCH[b]`` is at most ``FIELD_WIDTH``, and the two zones of one column do
  not overlap: ``FIELD_WIDTH`` - ``PITCH[c-1]`` is at most ``PITCH[c]``.
* Every window is at least 256 counts wide, so a character is never cut on
  both sides.
* ``WINDOW_BEFORE`` + ``WINDOW_AFTER`` is less than 2^19.
* Registers that the pipeline reads (``FIELD_WIDTH``, ``PITCH``,
  ``WINDOW_*``, ``COL_OFFSET``, ``MAX_APERTURE``, ``MERGE_TIMEOUT``) are changed
  only while STATUS shows idle. A change while shots are in flight takes
  effect for some shots before others.

AHB-Lite behaviour
------------------

The slave follows AHB-Lite. A transfer is started by an address phase with
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` all 1. IDLE and BUSY
transfers, and cycles without ``ahb_hsel``, get a zero-wait OKAY. A started
transfer is answered in its data phase as follows.

==================================================== ===================================
Condition                                            Response
==================================================== ===================================
hsize not 2, or haddr[1:0] not 0                     ERROR
address not in the register table                    ERROR
core in reset, or its end of the bridge not yet idle ERROR
otherwise                                            OKAY, after wait states
==================================================== ===================================

An ERROR takes two cycles, the first with ``ahb_hreadyout`` 0 and both with
``ahb_hresp`` 1. Register accesses cross to clk_core and back, so an OKAY
comes after several wait states. Every access is sent to clk_core at the
first clk_fab edge of its data phase, which samples ``ahb_hwdata``. The
acknowledge leaves at the clk_core edge given below, counting the first
clk_core edge after that clk_fab edge as 1. The count covers the request
toggle's trip through the bridge and the register file's own cycles. Then
``ahb_hreadyout`` rises at the sixth clk_fab edge after the acknowledge, the
acknowledge toggle's trip. An OKAY is never sooner. A counter read takes one
clk_core cycle more while the counter carries into its upper half.

=============================================== ============================
Access                                          Acknowledge at clk_core edge
=============================================== ============================
write, except to ``COL_OFFSET``                 9
read, except of the character table             10
write to ``COL_OFFSET`` (wakes the region)      12
character table read or write                   13
=============================================== ============================

A write to a read-only register is
ignored and answered OKAY, and so is a read of ``LOG_POP``. ``ahb_hrdata`` is 0
except in the last cycle of an OKAY read.

Requests that meet
------------------

======================================================= ================================================================
Case                                                    Outcome
======================================================= ================================================================
several records of one word for one column              taken in slot order, one extra cycle each
two overlap shots in one word                           decided in slot order, one per cycle, each seeing the earlier one
an overlap shot and a shot of the same word for one     both arrive, in slot order; the extra cycle applies
column
character table write while lanes read the table        the lanes pause for the write's cycle; a CP shot taken after the
                                                        write's response uses the new entry, one taken before the write
                                                        started the old one, and one taken in between either
character table read while lanes read the table         the lanes pause for one cycle; no shot is affected
AHB access to a register of a gated region              the region's clock is turned on for the access; the result is as
                                                        for any register
several columns miss in one cycle                       each takes its own pending-miss register; log order between
                                                        columns is free
a miss while the pending-miss register or log is full   the shot waits, nothing is lost (see `Misses and the rewrite log`_)
a counter read while it counts                          the value at some clk_core cycle between the address phase and
                                                        the response (also for ``LOG_COUNT`` and the log fields)
a counter write while it counts                         cleared, then the events of that cycle are counted
LOG_POP while a miss enters the log                     both happen; the pop removes the oldest entry
======================================================= ================================================================

A counter includes an event from the third clk_core edge after the edge at
which the event happens. For the column counters that is the edge of the
transfer, the miss or the merge. ``COUNT_SHOTS_IN``, ``COUNT_DISCARD`` and
``COUNT_EMPTY`` count a word's records at the edge at which they leave the
trim stage, which a stall delays.

Resets
------

Each reset asserts asynchronously and is released inside the block
through a synchroniser on its own clock. Each must be held low for at least
its minimum length.

=========== ============ ===============================================================
Reset       Minimum      Effect
=========== ============ ===============================================================
rst_core_n  32 ns        clears the pipeline, crossbar, columns, log, counters and
                         registers (the character table keeps its content); every
                         shot in the block is lost
rst_fab_n   32 ns        returns the AHB slave to idle; a write in flight either takes
                         effect or not, and no access is made that the master did not
                         issue
rst_stage_n 32 ns        clears the position-valid flag
=========== ============ ===============================================================

A reset of one domain leaves the others working. While a domain is in
reset, no port of that domain takes a transfer.

* From the first clk_core edge at which rst_core_n is low, ``shot_in_ready``
  and every ``col_valid`` are 0 and every ``col_blank`` is 1. They stay so
  until the reset is released. After the release ``shot_in_ready`` stays
  0 until the stage position has been valid, because no window can be
  placed before then. It rises within 8 clk_core cycles after the later
  of the release and the fifth rising clk_stage edge after rst_stage_n
  last rose. A word offered before then, also one offered before or
  during the reset and still waiting, waits at the port and takes its
  pass from the first valid position after the release (section `Stage
  position and windows`_).
* The slave sees rst_core_n through a reset synchroniser and two more
  flops on clk_fab. An access whose data phase ends on the fifth or a later
  rising clk_fab edge at which rst_core_n is low is answered ERROR, both an
  access already in flight when rst_core_n asserts and every access started
  later. The count allows one edge for the first flop to resolve, since the
  reset is asynchronous to clk_fab. An access whose data phase ends before
  the fifth such edge gets the response that it would get without the reset,
  because the slave acts on the reset at the third edge at the soonest and
  its ERROR takes two cycles. A write that the reset answers with ERROR may
  still have reached its register before the reset, which then clears it
  (the character table keeps it).
* After the release of rst_core_n, accesses are answered ERROR until the
  core end of the bridge is idle again. This window lasts at most 16
  clk_fab cycles.
* During rst_fab_n, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0, and the slave
  takes no transfer. Its release passes a two-flop synchroniser, so the
  first address phase that it takes is the one sampled on the third rising
  clk_fab edge after rst_fab_n rises. That transfer is served normally. The
  fabric's master, which leaves the same reset, must not start one earlier.
* During rst_stage_n, and until a new position has crossed after its
  release, the position is not valid. Every column stays blanked at least
  until the fourth rising clk_stage edge after rst_stage_n rises. The columns then stay blanked, and
  neither issue nor remove a head. Queued shots wait, and those whose
  window passed meanwhile, with the change of position during the reset
  taken as one step the shorter way round (section `Stage position and
  windows`_), are logged once the position is valid again.

The first access or word after the end of any reset, in the first cycle
in which its port allows it, is served normally.
