.. ===========================================================================
.. r40_change_plan.rst : metal-only change plan of release 1.5
.. ===========================================================================

=========================================
r40: metal-only change plan, release 1.5
=========================================

Release 1.5 adds the records-lost bit (bit 4 of each channel's STATUS) and
raises the layout revision in ID to 0x02. Both changes are made on release
1.4's routed layouts with the spare cells that release 1.4 placed, so that
only metal and via masks change. This record gives the plan, written before
the first change was routed. Section 8 lists the findings of its review by
reading.

1 Base
======

``make signoff`` first rebuilds release 1.4's layout of each level with the
same stages, from release 1.4's RTL. Release 1.5 changes two RTL files, and
their release 1.4 versions are kept in ``rtl/release_1_4``. The base is built
in ``build/base``, and the change writes each level's final database,
netlist, parasitics and GDS into ``build/LEVEL``, where sign-off, flat timing
and the hand-off read them. The base must equal release 1.4's build, which is
checked by comparing the rebuilt DEFs with those of the release 1.4 release
run.

2 Logic
=======

The partition's new register and read data are the following, with
``status_address`` for ``held_addr == 6`` and ``read_answer`` for a read that
is answered from the registers (``held_valid & !held_write &
!cal_read_wait[1]``). At address 6 ``held_done`` equals ``held_valid``, so the
clear needs no term for the calibration port.

========================  ==========================================================================
Net                       Function
========================  ==========================================================================
records_lost (next)       ``placeholder_written | record_late | records_lost & !(held_valid & held_write & status_address & held_wdata[4])``
cfg_rdata[4] (next)       ``read_answer & status_address ? records_lost : old next value``
========================  ==========================================================================

The second row holds because a read of STATUS returned 0 in bit 4 before.
Both are made from spares as follows. The table gives the cells as built
after the review (section 8) and after the first sign-off run of the
partition (r41), which found a ninth load on ``read_answer_n``.

==========  ====================================  =========================================
Cell        Inputs                                Output
==========  ====================================  =========================================
nor2        valid_n, held_write                   status request
nor2        read_wait, status_address_n           status ready
nand2       status request, status ready          status read (low)
mux2        records_lost, old next value, S       next value of cfg_rdata[4]
nand2       status_address, held_wdata[4]         clear bit (low)
o21ai       clear bit (low), write_enable_n, Q    keep (low)
nor2        placeholder_written, record_late      event (low)
a21oi       event (low), keep (low), tie          next value of records_lost
sdfrbpq     next value, clk_core, core reset      records_lost
==========  ====================================  =========================================

``valid_n`` and ``write_enable_n`` are nets of the base that equal
``!held_valid`` and ``!(held_valid & held_write)`` wherever
``status_address`` holds, which is the only case in which the gates above
use them. ``read_wait`` is a buffered copy of ``cal_read_wait[1]``.

At the top, only bits 0 and 1 of ID change. With ``id_read`` true where
the register file loads the ID word into ``resp_rdata`` (a valid read of
word 0 that no bridge answer overrides), bit 0 becomes ``old & !id_read``
(a mux2 with its A0 input left on its tie) and bit 1 becomes ``old |
id_read`` (an inverter and a nand2).

3 Nets by function
==================

Net names change from one synthesis to the next, so the change script finds
its nets by function. ``eco/find_nets.py`` simulates the base netlist with
16,384 random patterns from the register outputs (each bus drawn with a
density of its own, between 1/16 and 15/16, in each of 256 segments, so that
wide decodes such as a zero address are hit) and returns the net whose
vector equals the wanted function, where given only within a care set.
Among copies it takes the least loaded net with fewer than 8 loads. The
chosen net is then proved over every value of its inputs, which must all be
named in the query (19 at most). Registers are found by name, which
synthesis keeps. A query that finds no net, a net without room, a function
that is constant over the patterns, or a failed proof stops the change.

4 Spares
========

Each new gate takes the free spare of its cell type nearest the register
that it serves, in Manhattan distance. A spare is free while all its inputs
are on a tie net and its output drives nothing. Its pins are moved from the
tie net to the new nets. dont_touch is cleared on the spare and on the two
nets of the pin only while the pin is moved, and each is set again as it
was. The spare flop takes its clock
from the nearest ungated clk_core leaf net with fewer than 8 sinks, the
library's fanout limit, and its reset from the nearest net of the same reset
tree as the read data register with fewer than 8 sinks. Its scan inputs stay
tied low, so it is not on a chain.

5 Routing
=========

Global routing runs incrementally. The wires of every touched net (new
nets, nets that gained or lost a pin, tie nets that lost a pin) are removed
and routed again by the detailed router, which cures antenna violations by
metal bridges only. No placement, sizing, repair, filler or diode step runs.
The final stage then writes the database, DEF, netlist and parasitics, and
the GDS is merged as before.

6 Sign-off
==========

Each level's configuration names the resynthesised netlist of the changed
RTL as ``files.synth`` and a ``[frozen]`` table whose start is the base's
final database, keeping ``base_layers``, ``ports``, ``pins``, ``outline``
and ``clock_tree``, with the used spare flop as the only exception. A mask
list compares each level's GDS with the base GDS, layer by layer, and stops
the hand-off where a layer other than Metal1 to Metal5 and Via1 to Via4
(TopMetal1 and TopVia1 at the top) differs.

7 Scan
======

The used spare flop is not joined to a chain. Its faults, and those of the
gates that only feed its D input, are not tested by scan capture. They are
listed in the change record.

8 Review by reading
===================

The plan was read before the first change was routed. The findings (P-1 to
P-11) are listed in the design review, section 8, with what was changed and
the run that covers each. The changes made before the first route were the
proof of every net found (P-4), the clock and reset choice (P-2), the stop on
a route violation or antenna (P-5), and the event gate near the record
writer with an AOI as the last gate (P-9).
