.. ===========================================================================
.. r43_release.rst : release run of release 1.5
.. ===========================================================================

====================
r43: release 1.5 run
====================

Release 1.5 is a metal-only change of release 1.4 (plan r40, deciding runs
r41, change record r42). The release run was one ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 1054787 with an
empty build folder, followed by ``make handoff``. Sign-off ended with status
0 after 4,059 s and the hand-off with status 0 after 569 s,
4,628 s in all. The flow rebuilt release 1.4's layout of both levels in
the base folder, and its DEFs equal those of release 1.4's run r38 but for
their header lines. The change stages then took the same spares and made
the same connections as in r41. A run of the CI script on a clean clone of
a later commit (bbc5121) overlapped the release run's first 34 minutes.

1 First attempts
================

A first release run, from commit 36a24ae, was stopped in its first minutes:
on the changed top, the spare report failed the bridge unit at 76% against
its 80% reach rule, because its used clusters no longer counted (r41
section 5). The report was changed in commit b1ed8f5.

The second, from commit b1ed8f5, gave SIGNOFF PASS at both levels with the
figures of section 2, frozen check included, but ``make signoff`` ended with
status 2 after 3,934 s at its four-state step::

    ERROR: tests/four_state/eldana_lrx_four_state_tb.sv:177: four_state: ID read 4c525802
    signoff failed: four-state-final

The four-state bench of the top still expected ID 0x4C525801. It was changed
to release 1.5's value in commit 957d1e9, and flat timing was made to name
the paths through the change (commit 1054787). Neither changes an input of
the flow or of sign-off. Its ``make handoff`` passed, with the mask list of
section 4. The run was then made again from a clean checkout.

2 Sign-off
==========

Both levels gave SIGNOFF PASS at 150 MHz::

    SIGNOFF PASS lrx_channel: 30 passed; not applicable: rebuilt, levels, goals, record
    SIGNOFF PASS eldana_lrx: 32 passed; not applicable: rebuilt, record

The frozen check passed at both levels against the base's final DEF, with
no cell added, removed, resized or moved (27 nets rerouted in the
partition, 26 at the top), and the partition's one exception, the used
spare flop, matched. Equivalence with the resynthesized netlist and the rtl
check passed at both levels, and the faults planted in the new logic each
failed the bench. The main figures are given in the following table, with
release 1.4's (r38) beside them.

==========================  ===============  ===============  ===============  ===============
Figure                      lrx_channel 1.4  lrx_channel 1.5  eldana_lrx 1.4   eldana_lrx 1.5
==========================  ===============  ===============  ===============  ===============
Verdict                     SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
Setup, slow                 +0.585 ns        +0.585 ns        +0.281 ns        +0.281 ns
Hold, fast                  +0.130 ns        +0.130 ns        +0.127 ns        +0.128 ns
Power, workload             32.38 mW         32.39 mW         171.55 mW        171.59 mW
Cells after synthesis       22,953           22,994           15,735           15,736
Cells placed                28,856           28,856           26,103           26,103
Mutants caught              27 of 30         27 of 30         27 of 30         26 of 30
==========================  ===============  ===============  ===============  ===============

The cells after synthesis are those of each release's RTL. The placed cells
are the same cells in both releases.

3 Project checks
================

All of ``make signoff``'s own steps passed in the same run.

* Flat timing: func/slow setup +0.308 ns (``fb_in_data[121]``), func/fast
  hold +0.116 ns, shift/fast hold +0.099 ns; worst recovery +1.378 ns and
  removal +0.252 ns, every reset tree timed. The worst path through the
  change is the new flop into ``cfg_rdata[4]``, +0.226 ns hold at the fast
  corner in each partition; the path listing names the worst setup and hold
  path through every net of the change in each mode and corner.
* Clocks: ``clk_core`` insertion 1.937 ns at the top and 1.827 to 1.846 ns
  in the partitions, skew across partitions 0.195 ns; ``clk_cfg`` 2.005 ns;
  ``clk_rx`` 1.021 ns with 0.060 ns of skew.
* Clock gate enables: the partition's 228 gates by +1.065 ns (setup, slow)
  and +0.178 ns (hold, fast), the top's 155 gates by +0.770 and +0.319 ns.
* Paths through the change (``make change-paths``): setup at least
  +2.026 ns at the slow corner and hold at least +0.226 ns at the fast
  corner (r42 section 6).
* Targets: utilization 61.8% (partition) and 51.9% (top); IR drop 0.034% +
  0.212% = 0.246%; channels 20 um; 6.998 mm2 at 3.0008:1.
* Scan shift through every chain, the four-state runs of the final
  netlists (the cut-reset copy failed, as it must), the monitors.
* Spare report: the used spares listed with what they drive, every unused
  one judged, and both bad layouts failed, as they must. The report is kept
  in runs/r43_spares.txt.
* ``make handoff``: every view built and read back, and the mask list of
  section 4.

4 Mask list
===========

Both levels differ from release 1.4's GDS on the same eight layers::

    PASS lrx_channel: 8 of 34 layers differ, on Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
    PASS eldana_lrx: 8 of 38 layers differ, on Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5

5 Not done
==========

The 125 MHz grade was not run (``make signoff-125``), so runs/signoff.csv's
``-125`` rows stay release 1.2's. The kit's own metal and via decks and the
stricter antenna deck of the tools' notes were not run on the merged GDS.
Releases 1.4 and 1.3 were not rebuilt from their own commits in this work.
