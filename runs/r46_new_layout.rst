.. ===========================================================================
.. r46_new_layout.rst : deciding runs of release 1.6's new layout
.. ===========================================================================

=======================================
r46: deciding runs of the new layout
=======================================

Release 1.6 changes the RTL of both levels, so both are laid out anew from
the RTL, with the flow of release 1.4 and no metal-only change. These runs
were made in working builds at 8 threads, each from the commit named or
from that commit with the one setting given.

1 Release 1.5's RTL
===================

A first layout of release 1.5's RTL (commit 9859b91 with the build from the
RTL) gave the figures of the following table. The top's pin table had to be
written again, because the partition's ADC pins moved by up to 37.4 um.

===========  ===========  ===========  ==========  ==========
Level        Setup, grt   Setup, final Hold, final Utilization
===========  ===========  ===========  ==========  ==========
partition    +0.181 ns    +0.519 ns    +0.118 ns   61.9%
top          +0.189 ns    +0.162 ns    +0.138 ns   57.3%
===========  ===========  ===========  ==========  ==========

Nothing of the top missed at global route after repair, so its limit went
from -1.2 to -0.3 ns, as the partition's.

2 The repaired RTL
==================

With the calibration controls, the flag table and the record writer
repaired (commit 9e6fb1b), the partition stopped at global route::

    [INFO GRT-9010] 38 gcell edges exceed the adjusted capacity by 43 tracks; all have free tracks.
    timing: clock clk_core   WNS   -0.429  TNS     -1.344  hold    0.100

The worst path ran from ``cal_rdata_q[6]`` to
``u_writer.product_part[1][18]`` through a ``sg13g2_buf_1`` that drove
0.231 pF in 1.08 ns. The placement picture showed the cause. The writer,
the FIFO and the channel control stood in the gap between the buffers'
pin rows, and most search lanes in the south band, the reverse of the
floorplan. The lanes' wires then crossed the column east of buffer 1,
where all the overflow lay, and the writer's gain path ran round buffer 1
from the calibration SRAM.

Thinning that corner further made it worse (density 30% in the band: 78
tracks, a band of 150 um: 75 tracks), since the cells stayed on the wrong
sides. A fence for the south band's units failed at legalization
(DPL-0036), and would have kept their combinational cells, which carry no
unit name in the flat netlist, out of their own band.

Global placement was then started from the plan: the registers of the
front end, the FIFO, the hop crossing, the writer and the control spread
over the south band, and those of the search lanes over the gap and the
east column, with ``global_placement -skip_initial_place -incremental``.
The placement took the planned shape. A start with the lanes in the gap
alone crowded the gap (382 tracks), and one with the south units east of
the calibration SRAM alone crowded the south band (504 tracks). The start
committed in df2f7fe gave the following figures.

=============================  ==========  ===========
Figure                         Before      Planned start
=============================  ==========  ===========
Setup at global route          -0.429 ns   +0.421 ns
Tracks over derated capacity   43          146
Router violations              not routed  0
Setup, final                   not routed  +0.413 ns
Utilization, final             not routed  62.8%
=============================  ==========  ===========

Every edge over the derated capacity still had real tracks free, and the
router left no violation, so the judge before detailed routing now takes
200 tracks. A recovery margin of 0.3 ns in place of 0.5 ns brought the
partition to 62.2% at a setup margin of +0.031 ns, and was not kept.

The spare report then failed: 76% of the search control's registers had a
cluster within 100 um, and the spares took 1.00% of the cell area, under
1%. A tenth search cluster mended both.

3 Result
========

The layout of commit df2f7fe, which the release run r47 rebuilds, gave the
following figures in the working build.

===========  ===========  ===========  ==========  ===========  ==========
Level        Setup, final Hold, final  Cells       Overflow     Utilization
===========  ===========  ===========  ==========  ===========  ==========
partition    +0.518 ns    +0.128 ns    29,918      134 tracks   62.3%
top          +0.190 ns    +0.134 ns    26,761      0            57.9%
===========  ===========  ===========  ==========  ===========  ==========

Flat timing on the flow's netlists and parasitics gave +0.294 ns at the
slow corner (``u_stage3.blank_ack`` to ``rx3_blank_ack``). The route check,
the floorplan check, early sign-off and the spare report passed at both
levels. The partition's utilization stays over the 60 to 62% band, and the
top's under it, as listed in ``signoff/pending``.

Not done: no other start was tried for the partition's utilization, and the
top's placement was not started from a plan.
