.. ===========================================================================
.. r33_release.rst : release run of release 1.3
.. ===========================================================================

========================
r33: release 1.3 run
========================

Release 1.3 adds clock gates at both levels (r31, r32) and puts the top's
pins in bit order (r29). The release run was one ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 8b003a9 with an
empty build folder, followed by ``make handoff``. Sign-off ended with status
0 after 6,696 s and the hand-off with status 0 after 108 s, 6,804 s in all.

1 Sign-off
==========

Both levels gave SIGNOFF PASS at 150 MHz. The top's mutants item passed:
the two mutants that release 1.2's tool row named (``older_q`` never reset,
and bit 3 of ``~cfg_rvalid`` in the bridge) were both proved equivalent by
the sign-off command of this run (1.6d), which noted that nothing failed
under the row. The row is removed.

==========================  ===============  ===============
Figure                      lrx_channel      eldana_lrx
==========================  ===============  ===============
Verdict                     SIGNOFF PASS     SIGNOFF PASS
Setup, slow                 +0.635 ns        +0.161 ns
Hold, fast                  +0.128 ns        +0.150 ns
Power, workload             32.73 mW         173.64 mW
==========================  ===============  ===============

2 Power
=======

The workload power against release 1.2 (r27) is given in the following
table, in mW. The top's figures are its own logic; the total counts each
partition with its own run's 32.73 mW.

==================  ===========  ===========  ===========  ===========
Part                Partition    Partition    Top alone    Top alone
                    1.2          1.3          1.2          1.3
==================  ===========  ===========  ===========  ===========
Total               49.1         32.73        44.5         42.68
Sequential          32.8         17.68        26.0         21.60
Clock tree          11.7         10.64        10.2         12.61
Combinational       4.6          4.39         8.3          8.47
==================  ===========  ===========  ===========  ===========

The partition is 33% below release 1.2 (target 34.4 mW), and the top with
its partitions 173.64 mW, 28% below 241.1 mW (target 180.8 mW). Both targets
are met.

3 Project checks
================

All of ``make signoff``'s own steps passed in the same run.

* Flat timing: func/slow setup +0.054 ns, func/fast hold +0.058 ns, shift
  hold +0.064 ns; worst recovery +0.904 ns, worst removal +0.134 ns (shift
  fast, top ``clk_cfg``), every reset tree timed.
* Targets: utilization 61.5% (partition) and 53.0% (top); IR drop 0.033% +
  0.115% = 0.148%; ``clk_core`` insertion 2.887 ns (top) and 2.213 to
  2.269 ns (partitions), skew across partitions 0.276 ns; ``clk_cfg``
  3.905 ns; ``clk_rx`` 0.993 ns with 0.054 ns of skew; channels 20 um;
  6.998 mm2 at 3.0008:1. Gated leaves are in these figures.
* Scan shift through every chain (4 passed), the four-state runs of the
  final netlists (the cut-reset copy failed, as it must), the monitors.
* ``make handoff``: every view built and read back.

4 Not done
==========

The flat setup margin fell from +0.300 ns to +0.054 ns, and the top's own
clock tree power rose, because the gated trees at the top are built net by
net. The arrivals of gated and free leaves that flat timing now records were
not copied into this record. The kit's BEOL decks were not rerun on the
merged GDS, and no local CI run was made at the final commit.
