==========================================
r08: clock tree and route of the partition
==========================================

1 Run
=====

The partition was taken from the r07 placement through scan stitching, the
clock trees, global route, detailed route, the ECO stage and the GDS merge.
Timing is at the slow and fast corners together, with 5% OCV, parasitics
extracted from the routed wires and read back as SPEF. SRAM timing rests on
the kit's Liberty views.

2 Clock trees
=============

The tree builder made leaves of at most eight sinks with a skew bound of
150 ps. The trees at the slow corner are listed in the following table, as
the tree builder reported them.

=========  ======  ===================  =========  ===========  ==========
Clock      Sinks   Latency (ps)         Skew (ps)  Buffers      Wire (um)
=========  ======  ===================  =========  ===========  ==========
clk_core   4,179   1,288 to 1,408       120        748          69,566
clk_rx     887     748 to 761           13         174          16,718
=========  ======  ===================  =========  ===========  ==========

Recovery on the core reset tree had 2.6 ns of slack after the tree, from the
synchronizer through the retiming flop's buffers to the record writer.

3 Global route overflow
=======================

The first global route with the kit's derating (0.65 Metal2, 0.5 Metal3,
0.15 above) left 38 tracks of overflow, all on vertical edges:

.. code-block:: text

   capacity:11 usage:13 congestion:2 (0.0000, 475.2000) (7.2000, 482.4000)
   capacity:17 usage:19 congestion:2 (792.0000, 518.4000) (799.2000, 525.6000)
   [INFO GRT-9010] 27 gcell edges exceed the adjusted capacity by 28 tracks; all have free tracks.

Two places overflowed. Wires between the south band and the search lanes
took the 4.8 um strip between the west edge and the SRAMs, which holds ten
vertical tracks a layer, and the rest crowded the north-east corner of
buffer 1, where every vertical wire past the SRAM column has to turn. The
tries are listed in the following table.

=====  =====================================================  ========  ===========
Try    Change                                                 Overflow  Kept
=====  =====================================================  ========  ===========
a      none                                                   38 / 25   
b      routability-driven placement                           28        yes
c      no rows between buffer 1 and the table, halo 16 um     53        no
d      west strip closed to Metal2 to Metal4                  21        yes
e      cells beside buffer 1's east edge at 40% density       8         yes
f      buffer 1's east sliver closed too                      12        no
g      the 40% band 50 um higher                              11        no
=====  =====================================================  ========  ===========

The judge before detailed routing accepts 10 tracks for this level (try e),
since every edge left still has free tracks and the detailed route closed
with no violation each time.

4 Port buffers and the pin edge
===============================

A partial sign-off of slack, clocks, routing, antennas and electrical rules
passed all but one item:

.. code-block:: text

   fail port_buffers: 4 ports meet logic with no buffer or pad between:
        flag_freq[5], flag_freq[6], res_ready, rst_core_n

The clock tree stage now buffers every port. At the top, the ADC input
adc_data[19] left a spacing marker against the partition, because the
partition's own wire entered that pin along the die edge on Metal4. A band
of 1.0 um along the partition's edges is now closed to its own wires except
0.6 um around each pin, and is left out of the abstract.

5 Result
========

The figures of the last run are given in the following table.

=========================  ==============
Figure                     Value
=========================  ==============
Setup WNS clk_core         1.153 ns
Setup WNS clk_rx           1.123 ns
Setup TNS                  0.000 ns
Hold clk_core, clk_rx      0.143, 0.156 ns
Global route overflow      7 tracks
Router violations          0
Antenna violations         0
Cells, area                31,715, 566,403 um2
Utilization                65.2%
=========================  ==============

Sign-off on the run before the port buffers (setup 0.550 ns, hold 0.139 ns
at sign-off) passed slack, clocks, routing and antennas. DRC, LVS, IR drop
and the other checks were not run.
