=====================================================
r21 to r26: closing the top at 150 MHz
=====================================================

Six runs of the top's flow from placement, each on the RTL with the point
buffers' two-cycle reads (commit 45c8648) and each judged at global route
before it was routed. The partition was the same in all of them (runs/r20).
Figures are the flow's own (slow corner, extracted after routing), and for
r24 to r26 also sign-off's timing groups (``signoff run
signoff/eldana_lrx.toml --only slack,clocks,electrical`` on the run's
layout, with its own output folder).

1 Runs
======

======  ================================================  ===========  ==========  ===========  ==========
Run     Change                                            Global       Setup,      Setup,       Hold,
                                                          route        flow        sign-off     sign-off
======  ================================================  ===========  ==========  ===========  ==========
r21     two-cycle reads; repeater and reset steps         overflow 2,  (not        (not run)    (not run)
        written but without effect (below)                +0.049 ns    routed)
r22     repeaters put in before global placement,         overflow 0,  +0.178 ns   (not run)    (not run)
        movable; reset trees built                        +0.526 ns
r23     repeaters fixed at the nearest row site           failed:      (not        (not run)    (not run)
                                                          Metal4, 4    routed)
                                                          edges
r24     repeaters fixed only within 10 um of their        overflow 0,  +0.002 ns   +0.056 ns    +0.148 ns
        line, movable over the SRAMs                      +0.334 ns
r25     repair barred from sg13g2_buf_1 and buf_2         overflow 0,  +0.049 ns   +0.075 ns    +0.151 ns
                                                          +0.356 ns
r26     also barred from sg13g2_inv_1 and inv_2; repair   overflow 0,  +0.224 ns   +0.284 ns    +0.143 ns
        slew target 0.5 ns                                +0.223 ns
======  ================================================  ===========  ==========  ===========  ==========

r21: the repeater step ran after global placement, whose timing-driven mode
had already buffered each bus line, so it found the first buffer as the
line's far load and put in 54 repeaters instead of 720. The reset tree step
ran at the clock tree stage, after the placement's repair had buffered the
reset net to the fanout limit, so no net had 200 clears left and no tree
was built. Both steps were moved (r22): the repeaters go in before global
placement, and the reset step first removes the repair's buffers from each
reset net.

r23: fixing each repeater at the nearest row site put the upper bits'
repeaters, whose lines pass over the SRAMs, into the rows under the point
buffers, and global route overflowed there (4 GCell edges on Metal4 near
(1728, 1339) um), the channel that r20 also overflowed.

r24 to r26: the worst paths were long wires between the west half of the
strip and channel 3's stage, strung by the repair with its smallest cells:

* r24: channel 3's read data ``u_channel3/cfg_rdata[0]`` to
  ``u_stage3.cfg_rdata[0]``, +0.056 ns at sign-off, through six
  ``sg13g2_buf_1`` driving 98 to 116 fF each at 0.62 to 0.74 ns slew,
  0.73 to 0.81 ns a stage;
* r25, with those barred: the hop broadcast ``u_sequencer.hop_index[2]`` to
  ``u_stage3.part_hop_index[2]``, +0.075 ns, through three
  ``sg13g2_inv_1`` and one ``inv_2`` driving 113 to 263 fF at up to 1.35 ns
  slew, 1.3 to 1.7 ns a stage;
* r26, with the small inverters barred too and a 0.5 ns slew target: the
  worst path is the frame bus's input port ``fb_in_data[29]`` to its first
  stage, +0.284 ns at sign-off.

2 Repeater plan: delay of the frame bus's middle line
=====================================================

``scripts/line_delay.tcl`` times each bit's line from the first stage
register's output to the second's data input at global route (the flow's
estimate, slow corner), and divides by its length (2.72 to 2.76 mm). The
repair-only case is r24's settings without the repeater line, built in a
separate build folder.

==============================  =========  =========  ==========  ==========
Case                            Mean       Worst      Mean per    Worst per
                                delay      delay      mm          mm
==============================  =========  =========  ==========  ==========
repair alone                    2.824 ns   4.263 ns   1.031 ns    1.566 ns
r22, planned, movable           1.710 ns   2.915 ns   0.624 ns    1.070 ns
r24, fixed on the line          1.830 ns   2.473 ns   0.668 ns    0.904 ns
r25                             1.709 ns   2.162 ns   0.624 ns    0.790 ns
r26                             1.635 ns   2.115 ns   0.596 ns    0.773 ns
==============================  =========  =========  ==========  ==========

In r22 the placer had pulled a line's movable repeaters together (line 70:
four of five within 10 um of x = 0.82 mm), which left the worst lines long
unrepeated spans.

3 Reset tree
============

================================  =====================  =====================
Figure                            r21 (repair's chain)   r22 (tree)
================================  =====================  =====================
Buffers on the core reset nets    369 and 362, removed   278 and 270, 3 levels
Buffers on the clk_cfg reset      57, removed            39, 2 levels
Worst recovery, global route      +0.059 ns (at r21;     +1.079 ns
                                  -0.502 ns at r20)
================================  =====================  =====================

The release run (r27) gives the flat recovery and removal table at 150 MHz.
