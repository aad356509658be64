Run bench_wide_gap
==================

Bench runs on the RTL of commit ``a46d8d6`` and on the RTL with the
queue's pass store, to show the stall of a stream that keeps the contract
behind a wide window gap, and its repair. All runs are Verilator builds as
``make ci`` makes them.

Cause
-----

A shot read from the queue memory takes the pass that puts its window
start nearest to that of the shot ahead of it. An overlap shot that the
neighbour column takes can leave a gap of 2^19 counts or more between two
shots of a column, and the rule then gives the second shot the pass
before its own. The queue checked every pushed shot for this and held
such a shot in staging until the memory was empty. The column's later
shots filled staging behind it, the crossbar ran out of credits, and
``shot_in_ready`` fell for as long as the memory took to drain.

Fix
---

The queue writes such a shot to the memory as usual and keeps its memory
address in a three-entry pass store. The read at that address gives the
rule's pass plus one (the Herkimer-SM microarchitecture, stage passes in
the columns). A shot that the rule leaves two or more passes short, or
that meets a full store, still waits, which a stream that keeps the
contract never causes without a stage reset.

Results
-------

``test=wide_gap`` runs six rounds with ``WINDOW_BEFORE`` and
``WINDOW_AFTER`` at 2^17 and ``MERGE_TIMEOUT`` 0. Every stream is checked
against the contract before it is sent, and every shot must be transferred
inside its window or logged as the interface says. The same rounds run at
the end of ``test=backpressure``, which sign-off's bench runs. Lines from
the runs, seed 1:

========================================== ======================= =======================
Stream (words across the gap)              RTL of ``a46d8d6``      pass store
========================================== ======================= =======================
gap of 2^19 behind 128 waiting shots       240 words, 569 cycles   240 words, 240 cycles
gap of 2^19 - 10,000 (control)             240 words, 240 cycles   240 words, 240 cycles
gap of 2^19 + 10 behind a 60-shot backlog  240 words, 417 cycles   240 words, 240 cycles
gap of 2^19 - 10 (control)                 240 words, 240 cycles   240 words, 240 cycles
three gaps of 2^19 + 10 in a row           413 to 417 cycles each  240 cycles each
gap of more than 2^20 across two overlap   240 words, 240 cycles   240 words, 240 cycles
shots
========================================== ======================= =======================

The old RTL fails ``test=wide_gap`` on the rate of five streams (seeds 1
to 7, and with clk_core 10% slow), and passes it on every correctness
check. The pass store passes the whole run in 1.9 to 3.5 s of wall time.
The gap over 2^20 passes on both, because the shots behind it can only be
offered after the stage has moved about 2^19 counts, by which time the
column has drained and the shot takes the bypass.

A further round holds column 0's port not ready behind a full log and
sends four streams across gaps of 2^19 plus 20 to 90 counts, so that shots
behind three and then four gaps wait in the column at once. The store
fills, and the fourth stream stops after 35 of its 84 words until the bench
reads eight entries out of the log (2,316 cycles for the 84 words). This
is outside the contract, since the column does not drain, and the
interface now says so (section Throughput and back-pressure). Every one of
the 80 late shots is logged and the two traces are exact.

Sign-off's mutant draw on the new RTL left a survivor in the read rule:
the new shot's below-base flag stuck at 0 in column 4's deadline unit. It
differs only when a shot read from the memory has y below ``low_base``
and the shot ahead of it does not, which no run sent through a queue
memory. ``test=stage_latency`` now sends, in every column, 18 shots with a
held port so that 15 go through the memory, with y stepping across 2^20
to below ``low_base`` and back up to it, under four kinds of
``low_base``. The survivor fails it (column 4 issues 4 of 18 shots), as
does the same fault in any one of the 16 columns, and the twelve runs pass
on the RTL (44.5 s in all).

The queue miter (``make mutant-proof-queue``) now compares the fill's new
pass flag, the staging flags and the live store entries. It proves the
design in 371 s and fails in frame 1 on a copy whose flag flips while no
shot is pushed, which the miter before it proved equal.

Not checked: a stage reset that moves the position by nearly 2^19 counts
while shots behind three wide gaps wait in a column, which the interface
lets stop the stream.
