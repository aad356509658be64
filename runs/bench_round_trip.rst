Run bench_round_trip
====================

Bench runs on the RTL of commit ``dc10854`` (the RTL of ``9ca6ebf``) and
on copies, to settle how the testbench should see a register file that
acknowledges an access early. All runs are Verilator builds as ``make ci``
makes them, with clk_fab at 2.5 ns.

Cause
-----

A copy whose ``access_done`` is inverted (``tests/cases/access_done_inverted.patch``)
acknowledges every access one clk_core cycle after its start. The bench
then in use bounded an OKAY by six clk_core edges and six clk_fab edges for
every access, which the copy still meets, and it passed the copy in all
twelve runs. The read data and writes stay right, because the slave takes
the data at the sixth clk_fab edge after the acknowledge, which is later
than the register file's longest access at every clock period that the
interface allows. The copy passed the old bench's twelve runs at the
nominal period and at ``period_ns`` 1.0481 (clk_core 10% slow), and the 96
runs below.

Fix
---

The bench now counts the register file's own cycles in the bound: the
acknowledge flips no sooner than the 9th clk_core edge after the first
clk_fab edge of the data phase for a write, the 10th for a read, the 12th
for a ``COL_OFFSET`` write and the 13th for a character table access (the
Herkimer-SM interface, section AHB-Lite behaviour). To show that each count
is exact, four more copies of the bench raised one count each by one edge.

The 96-run sweep is ``test=ahb``, ``reset_core``, ``reset_fab``,
``reset_all``, ``cp_table`` and ``reset_stage``, seeds 1 to 8, each at
``period_ns`` 0.9433 and 1.0481. The 24-run sweep is ``test=ahb``,
``cp_table`` and ``reset_core``, seeds 1 to 4, at the same two periods.

============================================ ============== ========== ==========
Bench and RTL                                Runs           Passed     Failed
============================================ ============== ========== ==========
new bench, design                            twelve runs    12         0
new bench, design                            96-run sweep   96         0
new bench, ``access_done`` inverted          twelve runs    0          12
old bench, ``access_done`` inverted          twelve runs    12         0
old bench, ``access_done`` inverted, slow    twelve runs    12         0
old bench, ``access_done`` inverted          96-run sweep   96         0
new bench, every count one edge later        96-run sweep   0          96
write count 10, design                       24-run sweep   15         9
read count 11, design                        24-run sweep   0          24
``COL_OFFSET`` write count 13, design        24-run sweep   16         8
table count 14, design                       24-run sweep   12         12
new bench, design, late-resolving            96-run sweep   93         3
synchroniser model
============================================ ============== ========== ==========

Each failure of the inverted copy is the round-trip check, for example::

    BENCH FAIL AHB  read of 0x0000 answered OKAY 25.000 ns after its address phase,
    sooner than the bridge can return (test ahb, 221.060 ns)

The three failures under the late-resolving synchroniser model are
``test=reset_all`` with seeds 3, 4 and 6 at ``period_ns`` 1.0481::

    BENCH FAIL register accesses still answered ERROR long after rst_core_n ended
    (test reset_all, 8881.046 ns)

They fail the same way with the old bench. The first read after the core
reset was answered OKAY, 75.2 to 75.5 ns after the release, and the bench's
check compares that time with its 30 clk_fab cycle limit after the access
has returned, whatever the response (Herkimer-SM known issues, section
Tests).

Not run
-------

The bench was not run on netlists here, and no layout was built. Sign-off's
bench, mutant and coverage checks run in ``make ci``.
