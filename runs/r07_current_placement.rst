=================================
r07: placement of the current RTL
=================================

1 Run
=====

Both levels were rebuilt from the RTL of the same checkout with the r05
outline and no placement regions. The partition was synthesized to 26,789
cells (5,063 registers) and the top to 16,690 (4,089 registers), with the
SRAMs and the four partitions on top of these. Timing is at the slow corner
with ideal clocks, scan flops in place, 5% OCV and 3% setup uncertainty. The
top's figures rest on the partition's placed views and are estimates.

2 Result
========

The placed figures of each clock are listed in the following table.

=============  ==========  =========  =========  =========
Level          Clock       Endpoints  WNS (ns)   TNS (ns)
=============  ==========  =========  =========  =========
lrx_channel    clk_core    8,611      1.101      0.000
lrx_channel    clk_rx      1,766      0.881      0.000
eldana_lrx     clk_core    8,416      0.670      0.000
eldana_lrx     clk_cfg     572        4.203      0.000
eldana_lrx     clk_rx0..3  25 each    3.664      0.000
=============  ==========  =========  =========  =========

The level figures are listed in the following table.

=============  ==========  ==============  ==========  ============  ==========
Level          Cells       Cell area um2   Hold (ns)   Utilization   Overflow
=============  ==========  ==============  ==========  ============  ==========
lrx_channel    29,872      544,266         -0.571      63.4%         22
eldana_lrx     20,953      405,234         -0.608      43.9%         111
=============  ==========  ==============  ==========  ============  ==========

The top's utilization is taken over its strip. The partition's worst paths
run from the ADC sample registers into the correlator's products (clk_rx)
and from the flag threshold register into the search lanes (clk_core). The
top's worst path is the 512x64 point buffer's read data into its capture
flops, and its tightest global-route area lies just below u_assembler's
buffer 0, where 1.7% of the die asks for more tracks than detailed routing
can give.

3 Partition regions
===================

The partition's three regions are loaded as the following table shows,
with the area of the SRAMs taken out and before the clock tree. The search
lanes fill the 400 um gap between the ping-pong pin rows and the east column,
and the front end, FIFO and record writer the south band.

========================  =======================  ===========  ===========  ===========================
Region                    Box (um)                 Free um2     Cells um2    Registers, most first
========================  =======================  ===========  ===========  ===========================
gap between pin rows      0, 596 to 790, 996       315,880      184,936      u_search 1,598, u_writer 30
east column               790, 478 to 1116, 1119   209,269      123,229      u_search 1,162, u_result_skid 130
south band                0, 0 to 1116, 478        483,446      236,101      u_writer 683, u_front_end 453, u_record_fifo 449
========================  =======================  ===========  ===========  ===========================

The gap is 58.5% full, the east column 58.9% and the south band 48.8%.

4 Open points
=============

The partition's cells average 18.2 um2 once placed with scan flops and
repair, before the clock tree, against the 20 um2 that the outline allows
after the tree and repair. Its placed utilization is 63.4%, over the 62%
target, and will rise with the tree. Hold misses are SRAM data inputs under
ideal clocks and wait for the clock tree and hold repair. Nothing was routed.
