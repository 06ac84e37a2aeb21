=====================================================
r20: release 1.1's RTL and layout settings at 150 MHz
=====================================================

The first run of the 150 MHz grade: release 1.1's RTL and layout settings,
with the constraints at ``LRX_GRADE=150`` (commit c9a83ae). Both levels were
built by ``make views-lrx_channel`` and ``make grt-eldana_lrx``; the figures
are the flow's own, at the stage named.

1 Partition
===========

The partition was synthesized at 6.667 ns and reached its final stage.

==============================  ===========  ===========
Figure (flow, slow corner)      r18, 8 ns    r20, 6.667 ns
==============================  ===========  ===========
Setup, clk_core                 (sign-off    +0.525 ns
                                +1.348)
Setup, clk_rx                   (sign-off    +0.608 ns
                                +1.194)
Hold, fast corner               +0.139 ns    +0.136 ns
Cells placed                    31,800       31,837
Utilization                     61.9%        62.0%
==============================  ===========  ===========

The classes that the review of release 1.1 expected to miss, the
correlator's quadrature accumulator on ``clk_rx`` and the flag-threshold
compare on ``clk_core``, meet with about 0.5 ns: synthesis at the shorter
clock maps the adders and the compare for it. No partition RTL change was
needed.

2 Top
=====

At the clock tree stage (placement parasitics) the top missed setup by
0.710 ns, with 188 failing endpoints:

=====================================================  =========  ==========
Class                                                  Endpoints  Worst
=====================================================  =========  ==========
point buffer read, ``u_assembler.u_buffer1.u_macro``   128        -0.710 ns
to ``capture[1][0]``
core reset recovery, ``u_core_reset.stage[1]`` to      58         -0.502 ns
``u_sequencer.u_table_control.over_threshold[*]``
and ``u_assembler.present[*]``
other                                                  2          under 0.2 ns
=====================================================  =========  ==========

The point buffer's path: the macro's clock at 1.998 ns, its data 6.766 ns
later (the library's access time with the 5% late derate), against a capture
clock at 8.510 ns less 0.240 ns of uncertainty and 0.323 ns of setup. No
placement or tree can make up 0.7 ns of a macro's own access time.

The global route then stopped with congestion on Metal4: eight GCell edges
short near (2088, 1325) um, in the channel under ``u_assembler.u_buffer0``
and above ``u_channel1``, where 1,168 nets cross into 1,378 tracks.

3 What followed
===============

* The point buffer read became a two-cycle path in the RTL (commit
  45c8648), with a monitor of the buffer's accesses (runs/r21 and later).
* The reset net got a balanced tree and the frame bus planned repeaters
  (runs/r21).
