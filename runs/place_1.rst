place_1: first placement of the complete RTL
============================================

Run: ``make place`` on the RTL of commit 7103c30 with the flow scripts of
that time, 8 threads.

The placed timing at SS missed by 262 ps, with three causes in the report::

   -261.9    1  scan_in[14] -> ...u_deadline.shot[8]$_SDFF_PP0_/SI
   -242.0   21  ...u_deadline.miss_valid$_SDFFE_PP0P_/QN -> u_control.u_rewrite_log.incoming[67]$_DFF_P_/D
   -197.7   13  u_core_reset.release_stage[1]$_DFF_PN0_/QN -> u_control.u_rewrite_log.read_select[30]$_SDFF_PP0_/D

The first is the flow's own doing. Until the chains are stitched, every
scan flop's SI pin hung on a scan_in port, so one port drove a few
thousand pins. The scan step now leaves SI open until the chains are
stitched after placement, and those paths are gone.

The second is the rewrite log's round-robin pick: the winner, formed from
the sixteen columns' pending-miss flags, selected 84 record bits in the same
cycle, across the whole die. The winner is now registered, and the record
is taken in the next cycle, while the column still holds it.

The third is the synchronised core reset, which reached about 25,000 flops
through 13 buffer levels. Each unit (front end, four regions, control) now
has its own reset stage, asserted asynchronously and released one edge
later, kept apart in synthesis by a module attribute.

=============== ========== ==========
Figure          place_1    place_2
=============== ========== ==========
setup WNS       -262 ps    -3.1 ps
setup TNS       -93.6 ns   -35 ps
cells           136,869    138,999
SLVT share      8.4%       6.9%
=============== ========== ==========
