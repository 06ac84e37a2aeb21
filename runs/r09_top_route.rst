====================================
r09: clock tree and route of the top
====================================

1 Run
=====

The top was built from its r07 placement on the partition's routed abstract,
its slow, typical and fast timing views (one session a corner, from the
constraints without their driving cells) and its GDS. Timing is at the slow
and fast corners together, with 5% OCV and extracted parasitics. The
partition's inner paths enter only through its timing views, so the figures
are estimates of the flat design.

2 First route
=============

The first global route stopped at the judge:

.. code-block:: text

   [INFO CTS-0901]  Latency 1431.4 - 1431.4 ps, skew 0.0 ps, largest slew at a register 1310.4 ps, wire 4018 um
   [INFO GRT-9010] 9195 gcell edges exceed the adjusted capacity by 16945 tracks; all have free tracks.
   Error: grt.tcl, 108 grt: setup slack -2.549 ns at global route, under the limit of -0.3 ns

Each clk_rx port sits on the south edge under its partition's clock pin.
The tree builder gave it a root buffer, which could only be placed in the
strip above the partitions, so the clock ran 4 mm up and back down with a
slew of 1.3 ns. The antenna diodes at the ADC inputs were pulled into the
strip for the same reason. The kit's derating of the lower layers (0.65
Metal2, 0.5 Metal3) overflowed the band under the point buffers by 16,945
tracks.

The fixes were these:

- The clk_rx ports get no tree at the top, since they only enter the
  partitions, whose trees lie inside them.
- Diodes go only beside partition inputs that the top's own cells drive and
  beside the gates that partition outputs drive.
- The top's global route keeps the strip's placement derating (0.4 Metal2,
  0.25 Metal3, 0.15 Metal4, 0.1 above).
- Ports wired only to a partition are held out of port buffering.

3 Port paths
============

After these fixes the misses at global route were the scan ports and five
frame-bus outputs. A scan input is given 4.0 ns outside and the partition
asks for its own 4.0 ns, so the wire across the strip from the north-centre
pins has no time left. With the clocks treated as synchronous, a scan input
on clk_core is also timed into a partition chain on clk_rx:

.. code-block:: text

   Startpoint: scan_in[3] (input port clocked by clk_core)
   Endpoint: u_channel0 (rising edge-triggered flip-flop clocked by clk_rx0)
   -2.404   slack (VIOLATED)

Setup is now repaired 0.15 ns beyond zero before routing, and every port
that switches gets a buffer at its pin. The judge before detailed routing
lets the top pass with up to 1.2 ns of miss on these paths. The frame-bus
outputs and the sequencer then met timing.

4 Antennas and pin spacing
==========================

With the flow platform's technology LEF, which sign-off reads, the detailed
route left three spacing markers on Metal4 where rx0, rx1 and rx3_adc_data[19]
met their partition pins, and without a clean route the router's antenna
cure did not run (351 nets over the ratio, all long inputs of the frame bus
and AXI). The partition now keeps its own wires off a 1.0 um band along its
edges, and detailed routing is followed by up to three rounds of diodes and
reroutes, in the ECO stage as well.

5 Result
========

The runs are compared in the following table.

=========================  ============  ============  ============
Figure                     r09a          r09c          r09
=========================  ============  ============  ============
Setup WNS                  -2.549 ns     -0.478 ns     -0.188 ns
Setup TNS                                -6.389 ns     -0.870 ns
Hold                       -0.354 ns     0.115 ns      0.138 ns
Global route overflow      16,945        412           305
Router violations                        0             0
Antenna violations                       0             0
Cells                                                  24,664
Utilization of the strip                 46.4%         45.8%
=========================  ============  ============  ============

In r09 the clocks reach the following at the slow corner, partition trees
included from their views: clk_core 1.668 to 2.297 ns (skew 0.629 ns, with
the four partition pins within 0.1 ns of each other), clk_cfg 3.823 to
4.328 ns, clk_rx0 to 3 0.66 to 0.71 ns. What still missed was 13 scan port
paths (worst -0.188 ns at scan_out[12]) and one skid buffer input in
u_stage0 (-0.073 ns). A partial sign-off of this layout then showed the
shift mode's hold and port skew, which r10 takes up. DRC, LVS, IR drop and
flat timing were not run.
