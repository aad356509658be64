First synthesis and the column count
====================================

Run: ``make synth`` at commit 7103c30 (the first complete RTL), ORFS
synthesis at the slow corner with the settings of ``flow/config.mk``.

What was seen
-------------

The whole block came out at 136,091 cells and 30,754 um2, of which the 20
SRAM macros take 12,680 um2. Lines from ``synth_stat.txt``::

   136091 3.08E+04 cells
    25457 7.42E+03   DFFHQNx1_ASAP7_75t_R
    12592  550.774   INVx1_ASAP7_75t_R
     7679  559.799   BUFx2_ASAP7_75t_SL
      108   28.344   ICGx1_ASAP7_75t_R

The flops dominate. Each column holds about 1,060 of them (its held merge
shot with an input register, four staged shots, a fetch register, two head
entries with their window bounds, the port register and the pending miss),
so the 16 columns account for about 17,000. The rewrite log holds 2,570 and
the front end 4,480. Every ASAP7 scan-ready flop has only a QN output, which
costs one inverter per flop where the true polarity is needed.

Estimate and choice
-------------------

Placement, repair and the clock tree add about 10% on such a block, so we
expect about 150,000 placed cells at 16 columns, three times the planned
50,000. The count scales with the columns: 12 columns would give about
110,000 and 20 about 180,000.

We keep 16 columns. The sustained rate of the specification is four shots in
per cycle with one shot out per column every four cycles, and only 16 or
more columns can drain four shots per cycle at that per-column rate. At 12
columns the input could sustain three shots per cycle and the locked
throughput goal (3.96) could not be met. No function was cut and nothing was
added to reach a size. The synthesised count stays under the sign-off size
bar of 150,000 cells.

What follows
------------

Yosys's ``clockgate`` pass, run ahead of flop mapping, turned the enable
multiplexers of shared-enable registers into clock gates and took one region
from 24,403 to 19,193 cells in a trial synthesis of that unit alone.
The pass is not in the flow yet. It also lowers clock power at idle.
It needs the scan step to tie the inferred gates' test enable to
``scan_en``. This is the next change to the flow.
