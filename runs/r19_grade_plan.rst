.. ===========================================================================
.. r19_grade_plan.rst : plan of the 150 MHz speed grade, written before its runs
.. ===========================================================================

============================================
r19: plan of the 150 MHz grade (release 1.2)
============================================

This plan was written before any run at 150 MHz. Its slack figures are
estimates from the release 1.1 run (r18, 125 MHz): a path's slack at 150 MHz
is its slack at 125 MHz less 1.333 ns, since the clock uncertainty stays the
same (below). The runs that test it are recorded in r20 and after.

1 Grade and constraints
=======================

* The grade is one variable, ``LRX_GRADE`` (MHz of ``clk_core``): 150 by
  default, 125 for release 1.1. The functional constraints of both levels
  read it: periods (6.667 or 8.000 ns), the crossing bounds (one period) and
  the budgets between the levels (half a period: the partition's boundary,
  the core reset into the partitions, the channel resets). The shift mode
  stays at 25 MHz. The flow passes the grade in the environment and puts it
  into every stage's input checksum; sign-off takes it as ``-D grade=N``.
* Port budgets of the specification stay in ns: ADC 0.8 to 3.6, frame bus
  4.4/4.4, point stream and hop 3.2/3.6, AXI 6.4/6.4 on ``clk_cfg``.
* Setup uncertainty: the grade asks for 3% of each period (0.200 ns, and
  0.400 ns on ``clk_cfg``). The locked limits set 0.24 and 0.48 ns as the
  least uncertainty that sign-off accepts, so the constraints keep 0.24 and
  0.48 ns at both grades (3.6% at 150 MHz). This is 40 ps stricter than the
  grade asks and satisfies both.

2 Expected misses at 150 MHz
============================

============================================  ==============  ================  ======================================
Path class                                    r18 at 125 MHz  Estimate at 150   Plan
============================================  ==============  ================  ======================================
top: frame bus, west stage to east stage,     +0.321 ns       -1.01 ns          repeater plan (section 3)
2.7 mm, twelve buf_1 in series
top: channel 3 flag skid                      +0.461 ns       -0.87 ns          clock balance (section 5), then repair
top: configuration broadcast, cfg_wdata to    +0.474 ns       -0.86 ns          repeater plan; a registered copy of
channel stage 0                                                                 the broadcast per partition pair if
                                                                                the wire alone exceeds the cycle
top: SRAM 512x64 read to its capture flops    (not listed)    below -0.3 ns     RTL (section 4): the read is given two
                                                                                cycles; no layout can meet one
top: core reset recovery (27 buffers in       +1.04 ns        about -0.29 ns    reset tree (section 6)
series)
partition clk_rx: correlator quadrature       +1.194 ns       -0.14 ns          synthesis at the new clock first;
accumulator                                                                     RTL if it still misses (section 4)
partition clk_core: flag-threshold compare    +1.348 ns       +0.015 ns         synthesis at the new clock first;
(ten-deep a221oi ripple)                                                        registered threshold copies if not
============================================  ==============  ================  ======================================

Every other path of r18 with less than 1.333 ns of slack at 125 MHz misses
too. The first run (r20) synthesizes both levels at 150 MHz with the release
1.1 RTL and layout settings and reports each class at placement and global
route, so that each fix below is judged on its own path report.

3 Repeaters of long wires
=========================

The flow's repair put ``sg13g2_buf_1`` in series on the frame bus (40 to
146 fF each, slews up to 0.92 ns) and stopped at positive slack. The plan
gives each long net class a cell, a spacing, a layer and a slew target,
derived from the wire's resistance and capacitance in the flow's RC table
(read from the platform's ``setRC.tcl`` and recorded in r21 with the
resulting figures):

* frame bus, 144 bits, 2.7 mm between the stages on Metal5, 1 mm at each
  end: ``sg13g2_buf_4`` repeaters at a fixed spacing such that each segment
  stays under a 0.25 ns slew target, inserted by a flow step on the bus's
  nets after placement and placed on the bus's line; the result measured as
  delay per mm before and after;
* configuration broadcast (address, write data, command to the four
  channel stages): the same scheme from the broadcast's driver;
* threshold and other configuration fan-outs inside the partition: the
  repair's slew margin, and a slew limit of 0.3 ns given to the repair on
  these nets, so that repair sizes the drivers instead of chaining the
  smallest cell.

4 RTL changes
=============

Each change is made only where the path report of r20 shows the need, is
listed with its path in the freeze record (r13), and keeps the
specification's latencies: pixel time, the frame bus's two cycles, valid
records within two hops and blanking. The locked bench must pass unchanged.

* SRAM 512x64 reads in the point assembler: the macro gives data 6.42 ns
  after its clock at the slow corner (Liberty, smallest slew), 6.74 ns with
  the 5% late derate, above the 6.667 ns period before setup and
  uncertainty. Reads are never back to back (one read in flight), and a
  write does not change the macro's output (its read enable is low on
  writes). The capture flops at the macro are removed and the skid buffer
  takes the data two cycles after the read, which keeps the read pipeline's
  latency. The two-cycle path is a multicycle exception, checked by an
  assertion in the RTL that fails in any bench run where the output of a
  buffer could change between its read and the capture.
* Correlator accumulator and flag-threshold compare: first synthesis at the
  new clock. If they still miss, the accumulator's three-operand sum is
  split (products summed in their own register stage, with the accumulate
  enable delayed to match and the dwell's end read one cycle later), and
  the threshold is copied into one register per group of lanes.

5 Clocks across the hierarchy
=============================

r18's flat timing gave the top's ``clk_core`` registers an insertion of
2.096 ns against 1.77 to 1.79 ns at the partitions' registers. Paths from
the top into the partitions (launch late, capture early) lose that 0.3 ns;
paths out of the partitions gain it. The top's tree is built against the
partitions' clock-pin latency read from their timing views; the plan is to
read the top-to-partition and partition-to-top paths of r20 at 150 MHz and
balance the top's leaves to the partitions' latency only if the
top-to-partition class is among the misses.

6 Reset tree
============

The top's core reset leaves its synchronizer, and the flow's repair buffers
it before the clock tree with a 400 um wire limit. That built a serial chain
(about 27 buffers of fan-out 8, 5.8 ns). The plan replaces it by a tree
built by a flow step from the synchronizer: the sinks are clustered by
location into groups of at most eight, each group gets a buffer at its
centre, and the groups are clustered again until one driver remains, with
the cell sized by each level's load (``sg13g2_buf_4`` at the leaves,
``sg13g2_buf_8`` and ``sg13g2_buf_16`` above). Its insertion and the flat
recovery and removal table at 150 MHz are recorded.

7 Prerequisites
===============

``make signoff`` and ``make test`` check every tool, Python module and
environment variable they need before the first step, and name what is
missing (the scan shift needs pytest, which a new user found missing after
40 minutes of flow).
