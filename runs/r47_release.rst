.. ===========================================================================
.. r47_release.rst : release run of release 1.6
.. ===========================================================================

====================
r47: release 1.6 run
====================

Release 1.6 is a new layout of both levels from release 1.6's RTL, which
repairs the record writer's intake, the flag table's aging and the
calibration SRAMs' controls (design review, section 10), with the layout
decided in r46. The release run was made from a clean checkout of commit
cf020b1 with an empty build folder, as three steps in a row. Each ended
with status 0, in the times of the following table, 6,641 s in all.

==============================================  ========  ======  ============================
Step                                            Time (s)  Status  Verdicts
==============================================  ========  ======  ============================
``make signoff SIGNOFF_FLAGS=--record``         3,745     0       SIGNOFF PASS at both levels
``make signoff-125 SIGNOFF_FLAGS=--record``     2,842     0       SIGNOFF PASS at both levels
``make handoff``                                54        0       36 files, every read-back
                                                                  passed
==============================================  ========  ======  ============================

The sign-off lines of the two grades were::

    SIGNOFF PASS lrx_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
    SIGNOFF PASS eldana_lrx: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS lrx_channel-125: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
    SIGNOFF PASS eldana_lrx-125: 31 passed; not applicable: frozen, rebuilt, record

A first attempt at commit 3703f50 gave SIGNOFF PASS for the partition, and
the top failed sign-off's faults check, because the ID revision's fault
patch no longer applied to the register file of ID 0x4C525803::

    ERROR faults       0 of 1 items passed, 2 s
            error id_revision: patch exited with 1: 1 out of 1 hunk FAILED

The patch now sets release 1.5's 0x4C525802 (commit 575608f and later), and
the attempt was stopped and made again from a clean checkout. A run of the
CI script on a clean clone of cf020b1, with an empty HOME, passed every
step in 36 minutes beside the release run.

1 Both grades
=============

The main figures of the two grades are given in the following table. Hold,
the clocks and the layout do not depend on the period, so their figures are
equal.

=============================================  ======================  ======================
Figure                                         150 MHz                 125 MHz
=============================================  ======================  ======================
Setup, partition / top                         +0.545 / +0.198 ns      +0.907 / +1.531 ns
Hold, partition / top                          +0.135 / +0.143 ns      +0.135 / +0.143 ns
Flat setup, func, slow                         +0.320 ns               +1.653 ns
Flat hold, func / shift, fast                  +0.109 / +0.066 ns      +0.109 / +0.066 ns
Static IR drop, partition + top                0.036% + 0.165%         0.030% + 0.137%
Power, partition / top with partitions         34.21 / 179.33 mW       28.51 / 149.47 mW
Mutants, partition, all / control              28 of 30 / 18 of 20     28 of 30 / 18 of 20
Mutants, top, all / control                    26 of 30 / 17 of 20     26 of 30 / 17 of 20
Coverage, partition, lines / branches          99.7% / 99.6%           99.7% / 99.6%
Coverage, top, lines / branches                99.6% / 99.3%           99.6% / 99.3%
=============================================  ======================  ======================

The survivors, by RTL line, are partition 14 (``rtl/lrx_record_fifo.sv:55``),
16 (``rtl/lrx_clock_gate.sv:12``), 94 (``rtl/lrx_channel_control.sv:170``)
and 102 (``rtl/lrx_record_writer.sv:433``), and top 8
(``rtl/lrx_skid.sv:29``), 12 (``rtl/lrx_axi_slave.sv:87``), 18
(``rtl/lrx_bus_bridge.sv:119``), 26 (``rtl/lrx_sync.sv:18``), 92
(``rtl/lrx_search_reduce.sv:102``), 107 (``rtl/lrx_sequencer.sv:280``) and
108 (``rtl/lrx_assembler.sv:245``). Each is the same change as a survivor of
r44 on the same line, where its reason or miss is given. The power figures
lie close to their targets at 150 MHz. The worst port slack of each group at
both grades, from ``make port-slack`` on this run's hand-off views, is in
the integration notes, section 5.1.

2 Project checks
================

Flat timing, the clock gates' enable slack, the target check, the scan
shift, the four-state runs of the final netlists, the monitors and the spare
report passed at 150 MHz, and flat timing, the gate enables and the target
check at 125 MHz, each with its cases that must fail. The target check gave
both levels' utilization as listed misses::

    check_targets/utilization/lrx_channel              pending  62.3 %                    60 to 62 %
    check_targets/utilization/eldana_lrx               pending  57.9 %                    60 to 62 %

The spare report passed at both levels with no listed miss: 24 clusters in
the partition (1.06% of its cell area) and 28 at the top (1.42%).

3 Not done
==========

The kit's own metal and via decks, the stricter antenna deck and the
density rules were not run on the merged GDS. No pattern generation was
run. Releases 1.5.1 and earlier were not rebuilt from their own commits.
