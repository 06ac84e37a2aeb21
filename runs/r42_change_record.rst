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
