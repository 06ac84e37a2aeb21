=================================
r12: full sign-off of both levels
=================================

1 Run
=====

Both levels were built to GDS from the r11 flow and put through a whole
sign-off, the partition first, since the top's check of the levels reads
the partition's run. The partition was unchanged from r11. The top was
rebuilt once more with a larger setup margin before its sign-off.

2 Partition
===========

The partition passed every check. Its figures are given in the following
table, against those of its r10 partial sign-off.

=====================  ===========  ===========
Figure                 r10          r12
=====================  ===========  ===========
Setup slack            0.933 ns     1.364 ns
Hold slack             0.129 ns     0.137 ns
Clock skew                          0.138 ns
Router violations      0            0
DRC                    pass         pass
LVS                    pass         pass
IR drop                not run      0.029%
Power                  not run      40.7 mW
Cells                               31,710
=====================  ===========  ===========

The first whole run failed only the mutants, under a pending row since
removed, and the record, since no figures had been written yet. The run
with the figures recorded passed.

3 Top: setup after extraction
=============================

The partial sign-off of r11 left one setup miss at the slow corner:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.027065 ns (at least 0), u_bridge.cfg_wdata[11]$_DFFE_PP0P_/Q to u_bridge.cfg_wdata[11]$_DFFE_PP0P_/D; 1 of 8844 endpoints miss

The register's output runs across the strip towards channel 3 through a
chain of single-drive repeaters, and its hold multiplexer is fed back from
the far end of that wire. The flow read the same path with 0.547 ns to
spare. Sign-off extracts the slow corner with 1.12 times the capacitance of
the flow's nominal rules, which on these long wires costs about 0.57 ns, so
the top's setup margin of 0.5 ns did not cover it.

The top's setup margin was raised to 0.8 ns in every repair. The flow's
repair stopped at 0.594 ns, where it judged further steps not worth their
area, but that was enough:

.. code-block:: text

   pass setup/func/slow_1p08V_125C: 0.2466 ns (at least 0), u_bridge.cfg_wdata[27]$_DFFE_PP0P_/Q to u_stage3.u_cfg_skid.main_data[27]$_DFFE_PP_/D
   pass hold/func/slow_1p08V_125C: 0.39478 ns (at least 0), u_sequencer.u_table_control.sram_wdata[20]$_DFFE_PP0P_/Q to u_sequencer.u_flag_table.u_macro/A_DIN[20]

The ADC inputs, now through their port buffers, meet their window at the
partition pins with wide margins on the partition's timing views: setup
3.98 ns at the slow corner (adc_marker) and hold 0.48 ns (adc_data[20]).

4 Top: result
=============

The whole run of the top ended in SIGNOFF FAIL on three items, and passed
every other check (slack, clocks, electrical, sdc, levels, placement,
routing, antenna, grid, IR drop, power, DRC, LVS, equivalence, gate-level
simulation and coverage):

.. code-block:: text

   fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
   fail other/u_channel*.scan_out: matches no crossing that an earlier entry has not taken
   open all: 80 % (at least 85), 24 of 30 caught

The AXI byte offset selects nothing, since every register is a whole word,
so the four bits are now listed as unread with that reason. The crossing
entry for the partitions' scan outputs matched nothing once the chains were
stitched, and was removed. A run of ``--only structure,crossings`` on the
same layout then passed both (7 of 7 and 4 of 4 items). The mutant bar stays
open in the pending list. No whole run of the top was made after these two
configuration changes.

The runs of the top are compared in the following table.

=========================  ============  ============  ============
Figure                     r10           r11           r12
=========================  ============  ============  ============
Setup slack, sign-off      -0.382 ns     -0.027 ns     0.247 ns
Hold slack, sign-off       0.133 ns      0.123 ns      0.091 ns
Setup WNS, flow            -0.199 ns     0.547 ns      0.594 ns
Global route overflow      278           593           661
Router violations          0             0             0
Ports without a buffer     96            0             0
Cells                                    24,788        25,013
Utilization of the strip   46.0%         46.5%         46.6%
=========================  ============  ============  ============
