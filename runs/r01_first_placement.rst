===================================
r01: first placement of both levels
===================================

1 Run
=====

Both levels were synthesized from the first complete RTL and placed at full
size with the outline of the plan. The partition measured 1,070.40 x
1,141.56 um and the top 4,361.76 x 1,451.52 um, which left a strip of 296 um
above the partitions. Each SRAM had Metal5 straps over its whole outline.
Timing is at the slow corner with ideal clocks, scan flops in place, 5% OCV
and 3% setup uncertainty.

2 Result
========

The partition placed cleanly. The top met timing within 0.12 ns but its
global route overflowed, as the following table shows.

=============  =========  =========  =========  ==========  ============
Level          WNS (ns)   TNS (ns)   Hold (ns)  Overflow    Utilization
=============  =========  =========  =========  ==========  ============
lrx_channel    0.943      0.000      -0.638     4           62.4%
eldana_lrx     -0.118     -0.139     -0.647     36,436      58.8%
=============  =========  =========  =========  ==========  ============

3 Diagnosis
===========

The overflow lay in x 1,000 to 3,250 um and y 1,150 to 1,250 um, the band
below the flag table and the point buffers. The 512x64 buffers are 191 um
tall, so under them only about 100 um of the strip was left for the wires
that run east and west between the partitions' north pins and the top's
units, and those wires have only Metal3 and Metal5. Metal5 over the SRAMs was
further taken by supply straps, 2 um every 12 um over the whole macro.

The worst paths were the point buffers' read data into their capture flops
(slack 0.57 ns once the strip was relieved) and the synchronized core reset
into the partitions' rst_core_n, which is bounded by a 4 ns maximum delay.

4 Follow-up
===========

Run r02 draws the SRAMs' Metal5 straps over their supply pins only, lowers
the top's global-route layer reduction on Metal3 and Metal5, and places the
top with routability in view. The hold misses are SRAM data inputs under
ideal clocks (SRAM hold of 0.86 ns) and are left to the clock tree and hold
repair.
