==================
r13: RTL freeze
==================

1 Freeze
========

The RTL is frozen at commit 36db518, the last change to ``rtl/``, which
added the broadcast copy of the partition registers so that the four
calibration tables load within the blanking run's 50,000 core cycles. The
runs after it (r08 to r12) found nothing in the RTL to change: the
partition passed its whole sign-off, and the top's whole run failed only on
configuration and on the mutant bar, which asks for sharper tests and not
for RTL changes. A later change to ``rtl/`` needs a reason from a report, a
review finding or a failing test, and goes in as an ECO with its own
sign-off configuration.

2 Last RTL changes and their reasons
====================================

The RTL changes after the first complete RTL are listed in the following
table.

=========  ===================================================  =======================================
Commit     Change                                               Reason
=========  ===================================================  =======================================
8c92124    search reads the SRAMs two cycles after the request  the partition captures every SRAM output
                                                                in flops at the macro (SRAM read budget)
36db518    write-only broadcast of the partition registers      blanking run over 50,000 cycles with
                                                                1,024 calibration writes (bench run
                                                                test=blanking)
36ce713    test-mode bypass of every reset synchronizer and     reset trees were constant in scan shift,
           retiming flop passes the reset port to the tree      so recovery and removal went untimed in
                                                                shift and the reset logic untestable by
                                                                scan (design review, third table, R3-1)
e0f70e8    in test mode the clk_rx tree follows the channel     the core reset reached the clk_rx flops
           reset alone                                          in shift, a path between the clocks that
                                                                the crossings' 8 ns bound could not hold
45c8648    the point assembler captures each 512x64 read at     150 MHz grade (release 1.2): r20 missed
           the second edge after it; the buffer takes no        setup by 0.710 ns from
           access at the edge between (a write waits a cycle    u_assembler.u_buffer1.u_macro to
           in its channel's skid); a two-cycle path in the      capture[1][0], the macro's own access
           top's constraints                                    time (6.766 ns) being over the period
be734f2,   clock gates behind the clock-gate wrapper: the       power at 150 MHz (release 1.3): the
d99ad13    search's hop ring, each lane and the reduce tree     search pipeline's 2,200 bits change in
           (open from a pixel's start until 16 cycles after     every cycle while the search idles
           its last window), each record FIFO entry (open on    (41,000 idle cycles of the workload),
           its write), the correlator's products (open on       the FIFO's 512 bits load in 0.9% of
           ``integrate``) and sums (clear or accumulate);       ``clk_rx`` cycles, and the correlator's
           ``test_mode`` enters the search, FIFO and front end  products change in each of 46,638 idle
           as the gates' test enable                            cycles (r30); synthesis makes no gate
                                                                on ``clk_rx`` (r31)
fd6ca82    the partition's clock gates take ``scan_en`` as      review finding P-16 (release 1.3):
           their test enable instead of ``test_mode``, which    ``test_mode`` held the 24 gates open in
           keeps only the reset bypasses                        scan capture, so their enable logic
                                                                was untestable by scan
ef3fcaa    lrx_channel_control.sv: STATUS bit 4 of each         the SoC firmware's request (release
           partition, records lost, a flop set by a             1.5) for a lost-record status bit that
           placeholder or a late record, cleared by a write     does not wrap, as MISSING_COUNT and
           to STATUS with bit 4 set, a set in the clear's       LATE_COUNT do; and the revision byte of
           cycle winning; lrx_register_file.sv: ID              the metal fix, which every metal fix
           0x4C525801 to 0x4C525802                             raises (release 1.4's files kept in
                                                                rtl/release_1_4)
=========  ===================================================  =======================================

The freeze was reopened three times. Release 1.2's only RTL change, 45c8648,
keeps every latency that the specification fixes (pixel time, the frame
bus's two cycles, valid records within two hops, blanking) and passes the
locked bench. The point stream leaves one cycle later after each read, and
reads come at most every fifth cycle (specification, section 5.2). Release
1.3's changes, be734f2 and d99ad13, add clock gates only. They change no
value that a valid flag, a read or an output takes, and the locked bench
passes on them. The later change, fd6ca82, moves only the gates' test
enable, which the functional mode holds low as it held ``test_mode``, so it
changes no functional value either, and the locked bench passes on it. Each
reopening is signed off with the grade's constraints.

The fourth reopening, ef3fcaa, is release 1.5's metal-only change of
release 1.4's layout. It adds one flop and its gates to each partition's
channel control, made from the spare cells, and changes one constant of the
top's register file. Every other STATUS bit, every counter and every latency
that the specification fixes stay as they were. The bench checks each rule
of the new bit at the end of its restart run (specification, section 12.4),
and reads ID as 0x4C525802.
