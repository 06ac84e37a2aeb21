.. ===========================================================================
.. r42_change_record.rst : metal-only change of release 1.5
.. ===========================================================================

=============================================
r42: metal-only change record, release 1.5
=============================================

1 Request
=========

The SoC's firmware reads each channel's counters once a frame.
MISSING_COUNT and LATE_COUNT wrap at 16 bits, so a burst of interference or
a blanking can go unseen. Release 1.5 adds bit 4 of each partition's STATUS
register (register 6), records lost. It is set by a placeholder or a record
dropped as late, cleared by a write to STATUS with bit 4 set, and a set in
the cycle of a clear wins. The core reset clears it and a channel reset
keeps it. A broadcast write to register 6 (0x1418) clears it in all four
channels. ID at 0x0000 reads 0x4C525802, whose low byte is the layout's
revision. The RTL change is entered in the freeze record (r13), and the plan
and its review are r40.

The change was made on release 1.4's layouts, rebuilt by the flow from
release 1.4's RTL files, with the spare cells of release 1.4 only. The
figures below are those of the release run r43 (commit b1ed8f5), whose
change stages gave the same connections as the deciding runs of r41.

2 Partition
===========

The partition takes one spare flop and eight spare gates, given in the
following table. The nets named ``_NNNNN_`` and ``netNNNN`` are the base
netlist's, found by function (r41 section 1).

==============================  =========  ====================================================  ==============================
Spare                           Cell       Inputs                                                Drives
==============================  =========  ====================================================  ==============================
channel_control_2 sdfrbpq_1_1   flop       D next, CLK clknet_leaf_209_clk_core, RESET_B net2997  mux2 A0, o21ai B1
channel_control_2 nor2_1_0      nor2       _00804_ (valid low), held_write                       nand2_1_1 A
record_writer_0 nor2_1_0        nor2       net1685 (cal_read_wait[1]), _08759_ (address 6 low)   nand2_1_1 B
channel_control_2 nand2_1_1     nand2      status request, status ready                          mux2 S
channel_control_2 mux2_1_0      mux2       A0 records_lost, A1 _08815_ (old next value)          cfg_rdata[4] D
channel_control_2 nand2_1_0     nand2      _08760_ (address 6), held_wdata[4]                    o21ai A1
channel_control_2 o21ai_1_0     o21ai      clear bit low, _00805_ (write enable low), Q          a21oi A2
search_control_3 nor2_1_0       nor2       placeholder_written, record_late                      a21oi A1
channel_control_2 a21oi_1_1     a21oi      event low, keep low, B1 on its tie                    flop D
==============================  =========  ====================================================  ==============================

3 Top
=====

The top takes three spare gates, given in the following table. ``_02133_``
is low for an ID read that loads ``resp_rdata``.

==============================  =========  ====================================================  ==============================
Spare                           Cell       Inputs                                                Drives
==============================  =========  ====================================================  ==============================
register_file_2 mux2_1_0        mux2       A0 on its tie, A1 net13484 (old bit 0), S _02133_     resp_rdata[0] D
bridge_2 inv_1_0                inv        net13475 (old bit 1)                                  nand2_1_0 A
bridge_2 nand2_1_0              nand2      old bit 1 low, _02133_                                resp_rdata[1] D
==============================  =========  ====================================================  ==============================

4 Clock, reset and scan of the new flop
=======================================

The read data register ``cfg_rdata[4]`` sits on ``clknet_leaf_203_clk_core``,
which already drives 8 sinks, so the records-lost flop takes the nearest
ungated clk_core leaf whose sinks are all register clocks and which has
room: ``clknet_leaf_209_clk_core``, 7 sinks before and 8 after. Its reset is
``net2997``, the core reset net of ``cfg_rdata[4]``, 7 loads before and 8
after. Its scan enable and scan input stay tied low, so it is on no chain.
The specification's spare section gives the 34 stuck-at faults per
partition that scan capture does not test.

5 Wire added
============

``make change-wires`` gives the routed length of every net that the change
touched, before and after. The router routes each of these nets anew, the
clock leaf and the tie nets included, and may move wires of neighbouring
nets, which the frozen check counts (27 nets in the partition, 26 at the
top).

=========  ====  ==========  ===========  ==========
Level      Nets  Base (um)   Change (um)  Added (um)
=========  ====  ==========  ===========  ==========
partition  27    1,470.8     3,570.3      2,099.5
top        9     111.4       490.7        379.3
=========  ====  ==========  ===========  ==========

6 Timing of the new paths
=========================

``make change-paths`` reads each level alone with sign-off's parasitics, one
corner a session, and gives the worst setup path at the slow corner and the
worst hold path at the fast one through each net of the change. Its results
are given in the following table.

=============================  ==========  =========  =================================================
Net                            Setup slow  Hold fast  Worst setup path
=============================  ==========  =========  =================================================
change_status_request          +3.240      +0.424     held_addr[2] to cfg_rdata[4]
change_status_ready            +3.267      +0.570     held_addr[1] to cfg_rdata[4]
change_status_read_n           +3.240      +0.424     held_addr[2] to cfg_rdata[4]
change_status_bit4             +2.026      +0.226     held_addr[2] to cfg_rdata[4]
u_control.records_lost         +5.389      +0.226     records-lost flop to cfg_rdata[4]
change_clear_bit_n             +2.870      +0.332     held_addr[1] to the records-lost flop
change_keep_n                  +2.683      +0.252     held_addr[2] to the records-lost flop
change_event_n                 +4.298      +0.389     record_late to the records-lost flop
change_records_lost_next       +2.683      +0.252     held_addr[2] to the records-lost flop
change_id_bit0 (top)           +3.395      +0.282     bridge_done to resp_rdata[0]
change_id_bit1_n (top)         +2.704      +0.291     hop[1] to resp_rdata[1]
change_id_bit1 (top)           +2.704      +0.291     hop[1] to resp_rdata[1]
=============================  ==========  =========  =================================================

The worst hold path of the change is the flop's own Q through the mux into
``cfg_rdata[4]`` (+0.226 ns at the fast corner), since the two registers
sit on different leaves. Flat timing names the worst setup and hold path
through each of these nets in every mode and corner of the four partitions
and the top, in its path listing.

7 Mask list
===========

The hand-off's mask list compares each level's GDS with the base GDS, layer
by layer. At both levels Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and
Metal5 differ, and no other layer: Metal1, TopVia1 and TopMetal1 and every
front-end layer are unchanged. A new mask set therefore needs these eight
masks, the same at both levels since the top's own change routes on the
same layers::

    PASS lrx_channel: 8 of 34 layers differ, on Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
    PASS eldana_lrx: 8 of 38 layers differ, on Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5

8 Spare report after the change
===============================

runs/r43_spares.txt holds the spare report of the release run. In the
partition 9 spare cells are in use, in 3 clusters, and 20 of 23 clusters are
complete and unused. At the top 3 spare cells are in use, in 2 clusters,
and 26 of 28 are complete and unused. Every unit keeps at least 81% of its
registers within 100 um of a cluster as placed. The share with a complete
unused cluster within reach fell for the top's bridge (86% to 76%) and
register file (89% to 82%), and for the partition's channel control (99%
to 87%) and record writer (98% to 81%).
