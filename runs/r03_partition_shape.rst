===============================================
r03 to r05: partition shape and the top's strip
===============================================

1 Change
========

The partition keeps its area but becomes wider than tall. Four partitions
and their channels then set a wider die, whose 3:1 height leaves a taller
strip. Between r03 and r04 the RTL grew to 26,824 cells, and the outline was
re-derived from that count: (26,824 x 20 um2 + 235,850 um2) / 0.62 = 1.25 mm2.
At 1,104 um wide that shortened the strip to 357 um, and r05 widened the
partition to 1,116 um to restore it.

2 Result
========

The strip's height decides the top's congestion, as the following table
shows. Each row is one placement of both levels.

=====  ======================  ======================  ========  ==============  ==============
Run    Partition (um)          Die (um)                Strip     Top overflow    Top WNS (ns)
=====  ======================  ======================  ========  ==============  ==============
r02    1,070.40 x 1,141.56     4,361.76 x 1,451.52     296 um    13,133          -0.586
r03    1,104.00 x 1,107.54     4,496.16 x 1,496.88     379 um    33              0.554
r04    1,104.00 x 1,130.22     4,496.16 x 1,496.88     357 um    1,195           0.359
r05    1,116.00 x 1,118.88     4,544.16 x 1,512.00     383 um    76              -0.099
=====  ======================  ======================  ========  ==============  ==============

The r05 outline is 6.87 mm2 with an aspect of 3.005. The partition placed
with 22 overflow and a WNS of 0.916 ns (clk_rx), 1.192 ns on clk_core.

3 Worst paths
=============

The top's worst path in r05 is the synchronized core reset to u_channel3,
under its 4 ns maximum delay. Repair built it as a chain of 19 buffers
across 2.2 mm:

::

    u_clock_reset.u_core_reset.stage[1]$_DFF_PP0_/Q   0.315
    rebuffer6575/X (sg13g2_buf_1)                      2.872
    u_channel3/rst_core_n (lrx_channel)                3.533
    library setup time                                -0.566
    slack (VIOLATED)                                  -0.099

The partition's worst path runs from the ADC sample register into the
correlator's products on clk_rx (0.92 ns), and clk_core's from the
calibration read register into the record writer's products (1.19 ns).

4 Not checked
=============

The partition's abstract and timing views come from its placed database with
ideal clocks, so every figure of the top that rests on them is an estimate.
Nothing was routed, so there is no DRC count. Hold is not repaired at this
stage.
