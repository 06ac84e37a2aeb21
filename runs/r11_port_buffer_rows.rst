==========================================
r11: port buffer rows under the partitions
==========================================

1 Run
=====

Both levels were rebuilt to GDS after the constraints gave each scan port
its chain's clock and the top's functional scan budgets 1.0 ns outside. The
partition came out as in r10. At the top, the floorplan was changed so that
every switching port gets a buffer at its pin, and the layout was checked by
a partial sign-off (slack, electrical, clocks).

2 Finding
=========

Sign-off of the r10 top failed the electrical check on the ADC inputs:

.. code-block:: text

   fail port_buffers: 96 ports meet logic with no buffer or pad between: rx0_adc_data[0], rx0_adc_data[10], ... and 91 more

The ADC ports lie on the south edge under their partitions and ran 10 um
straight up into the partition pins. The gap under the partitions had no
rows, so the flow held these ports out of port buffering, since their
buffers could only have been legalized into the strip above the partitions,
over a millimetre away.

3 Fix
=====

The gap under the partitions was raised from 10.0 to 18.9 um. It holds two
rows (3.78 to 11.34 um) for the port buffers and their antenna diodes, and
7.56 um above them, cut by the halo, for the wires up to the partition
pins. The row cutter drops the gap's rows although no macro covers them, so
the floorplan makes them again after cutting. The placement blockage now
starts at the halo under the partitions instead of at the die's edge.

The die height is now the row count nearest to a 3:1 aspect rather than
the one below it, which adds one row. The outline and the strip are given in
the following table.

=================  ==================  ==================
Figure             r10                 r11
=================  ==================  ==================
Die                4544.16 x 1512.00   4544.16 x 1515.78
Aspect             3.0054              2.9979
Die area           6.871 mm2           6.888 mm2
Partition gap      10.00 um            18.90 um
Strip              383.12 um           378.00 um
=================  ==================  ==================

Every switching port is now buffered, the ports wired only to a partition
included. Port buffering passes over the clock ports (clk_rx0 to clk_rx3
have no tree at the top) and the constant ones. A partition input on the
south edge gets its antenna diode in the gap's rows.

4 Result
========

All 100 ADC data and marker buffers were placed in the gap's two rows, with
their 100 diodes. The partial sign-off then passed the electrical check:

.. code-block:: text

   pass port_buffers: 0 ports meet logic with no buffer or pad between
   fail setup/func/slow_1p08V_125C: -0.027065 ns (at least 0), u_bridge.cfg_wdata[11]$_DFFE_PP0P_/Q to u_bridge.cfg_wdata[11]$_DFFE_PP0P_/D; 1 of 8844 endpoints miss

The new scan budgets cleared the scan port misses of r10. The one setup miss
left is a long hold loop of the bridge across the strip, which r12 takes up.

The runs are compared in the following table (sign-off figures at the slow
corner, flow figures after the ECO stage).

=========================  ============  ============
Figure                     r10           r11
=========================  ============  ============
Setup WNS, sign-off        -0.382 ns     -0.027 ns
Hold, sign-off             0.133 ns      0.123 ns
Setup WNS, flow            -0.199 ns     0.547 ns
Global route overflow      278           593
Router violations          0             0
Ports without a buffer     96            0
Cells                                    24,788
Utilization of the strip   46.0%         46.5%
=========================  ============  ============

The overflow at global route rose with the narrower strip and the scan
buffers, but stayed in the band under the point buffers and under the
judge's limit of 1,000, and the detailed route was clean. DRC, LVS and IR
drop were left to the full sign-off of r12.
