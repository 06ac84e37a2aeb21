.. ===========================================================================
.. integration.rst : Eldana-LRX chip integration notes
.. ===========================================================================

=================================
Eldana-LRX chip integration notes
=================================

1 Design
========

Eldana-LRX is placed in the SoC as one hard macro, the top ``eldana_lrx``,
which holds four placed copies of the partition ``lrx_channel``. The SoC sees
only the top's ports, which are listed in the interface specification,
section 2.1. Every measured figure below names the run that gave it.

2 Outline and pins
==================

2.1 Outline
-----------

The four partitions stand in a row along the south edge, ``u_channel0`` in
the west, and the top's own logic fills the strip above them. ``u_channel2``
and ``u_channel3`` are mirrored about the vertical axis (MY), so that the
north pins of every partition face the centre. The point buffers stand
against the north edge at the centre, with the flag table west of them. The
outline is given in the following table.

=========================  =========================  ==========================
Item                       Value                      Source
=========================  =========================  ==========================
die                        4,582.56 x 1,527.12 um     release sign-off (run r43)
area                       6.998 mm2                  release sign-off (run r43)
aspect ratio               3.0008                     release sign-off (run r43)
partition                  1,125.60 x 1,171.80 um     release sign-off (run r43)
partition row              18.9 um above the south    release sign-off (run r43)
                           edge
channel width              20 um, between             release sign-off (run r43)
                           partitions
strip height               336.42 um, above the       release sign-off (run r43)
                           partitions
=========================  =========================  ==========================

2.2 Pins
--------

Every signal pin lies on the outline, on a routing track of its layer, and is
0.2 um wide and 0.72 um long. Pins on the west and east edges are on Metal3
(horizontal), and pins on the north and south edges are on Metal4 (vertical).
The supply pins are on TopMetal2 (section 6). Every bus stands in bit order at
one pitch, with bit 0 at the west end of the north and south edges and at the
south end of the west and east edges. Bit k of ``fb_in_data`` and of
``fb_out_data`` stand at one y, and ``fb_in_side`` and ``fb_out_side``
continue the data bits northwards at the same pitch, so the SoC sees one
144-bit bus on each edge in the order of the RTL's concatenation.

The positions are those of the top's pin table (flow/eldana_lrx/pins.txt),
which the floorplan holds every pin to. They are release 1.6's, signed off
in run r47. The south pins follow the partition's ADC and clock pins, which
moved with release 1.6's new layout (run r46). The pins are grouped by edge in the following table, with
the positions of their centres measured from the south-west corner.

=====  ======  ====  ==========  ===========================================
Edge   Layer   Pins  Pitch (um)  Position (um)
=====  ======  ====  ==========  ===========================================
north  Metal4  246   0.96        x = 2,156.16 to 2,424.00, between the point
                                 buffers, ``clk_core`` at x = 2,291.52
south  Metal4  104   2.88        under partition N, in the last table of
                                 this section
west   Metal3  144   1.68        y = 1,239.00 to 1,479.24
east   Metal3  144   1.68        y = 1,239.00 to 1,479.24
=====  ======  ====  ==========  ===========================================

``clk_core`` stands at the track nearest the centre of the north edge, with
3.84 um clear on either side. The other north interfaces follow each other
in the order of the following table, at 0.96 um within an interface and
2.88 um from one interface to the next. The first and last positions are
those of the first and last port listed, bit 0 and the highest bit of a bus.

=======================================================================  =========  =========
Ports, west to east                                                      First x    Last x
                                                                         (um)       (um)
=======================================================================  =========  =========
``rx0_blank_req``, ``rx0_blank_ack``, ``rx0_rst_n``                      2,156.16   2,158.08
``rx1_blank_req``, ``rx1_blank_ack``, ``rx1_rst_n``                      2,160.96   2,162.88
``cfg_phase``                                                            2,165.76
``axi_awaddr[15:0]``, ``axi_awvalid``, ``axi_awready``                   2,168.64   2,184.96
``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``, ``axi_wready``  2,187.84   2,223.36
``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``                       2,226.24   2,229.12
``axi_araddr[15:0]``, ``axi_arvalid``, ``axi_arready``                   2,232.00   2,248.32
``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_rvalid``, ``axi_rready``  2,251.20   2,284.80
``rst_core_n``                                                           2,287.68
``clk_core``                                                             2,291.52
``hop_code[7:0]``, ``hop_valid``                                         2,295.36   2,303.04
``pt_data[63:0]``, ``pt_valid``, ``pt_ready``                            2,305.92   2,368.32
``test_mode``, ``scan_en``                                               2,371.20   2,372.16
``scan_in[19:0]``                                                        2,375.04   2,393.28
``scan_out[19:0]``                                                       2,396.16   2,414.40
``rx2_blank_req``, ``rx2_blank_ack``, ``rx2_rst_n``                      2,417.28   2,419.20
``rx3_blank_req``, ``rx3_blank_ack``, ``rx3_rst_n``                      2,422.08   2,424.00
=======================================================================  =========  =========

The frame bus's bit 0 stands at y = 1,239.00 um on both edges,
``fb_*_data[127]`` at y = 1,452.36 um, ``fb_*_side[0]`` at y = 1,454.04 um and
``fb_*_side[15]`` at y = 1,479.24 um.

Each channel's 26 south pins lie under its own partition. ``clk_rxN`` stands
under the partition's clock pin, and ``rxN_adc_data`` is centred under the
partition's ADC pins, with ``rxN_adc_marker`` one pitch after bit 23. Their
positions are given in the following table.

=======  ==================  ======================  ======================  ======================
Channel  ``clk_rxN``         ``rxN_adc_data[0]``     ``rxN_adc_data[23]``    ``rxN_adc_marker``
         (x, um)             (x, um)                 (x, um)                 (x, um)
=======  ==================  ======================  ======================  ======================
0        660.96              583.68                  649.92                  652.80
1        1,806.72            1,729.44                1,795.68                1,798.56
2        2,775.84            2,784.00                2,850.24                2,853.12
3        3,921.60            3,929.76                3,996.00                3,998.88
=======  ==================  ======================  ======================  ======================

2.3 Pins of release 1.2
-----------------------

Release 1.2 kept the pins where the pin placer had put them for release 1.1,
on the same edges and within the same windows, but with no bus in bit order.
The changes are given in the following table.

=========================  =========================================  ==========================================
Ports                      Release 1.2                                Now (section 2.2)
=========================  =========================================  ==========================================
``fb_in_*``, ``fb_out_*``  y = 1,214.64 to 1,506.96 um at 0.84 to     y = 1,239.00 to 1,479.24 um in bit order
                           36 um, 52 of the 127 steps of each edge's  at 1.68 um, the two pins of a bit at one y
                           data bits the wrong way, the two pins of
                           a bit up to 4.2 um apart in y
north interfaces           x = 2,151.36 to 2,430.72 um, buses out of  x = 2,156.16 to 2,424.00 um, each bus in
                           order (``axi_araddr`` 8 of 15 steps,       bit order at 0.96 um, interfaces in the
                           ``axi_wdata`` 10 of 31 and ``pt_data`` 30  order of the table above
                           of 63 the wrong way)
``clk_core``               x = 2,381.76 um                            x = 2,291.52 um, the centre
``clk_rxN``                150 um from the partition's clock pin, at  under the partition's clock pin
                           x = 468.48, 1,614.72, 2,968.32 and
                           4,113.60 um
``rxN_adc_*``              over about 250 um, bits 0 to 23 running    72 um under the partition's ADC pins, in
                           west under partitions 0 and 1              bit order at 2.88 um
=========================  =========================================  ==========================================

3 Clocks
========

3.1 Clocks and cfg_phase
------------------------

``clk_core`` and ``clk_rx0`` to ``clk_rx3`` enter at their ports with a
6.667 ns period at the 150 MHz grade, or 8.0 ns at the requirements'
125 MHz grade. Release 1.6 is signed off at both. Each
``clk_rxN`` is forwarded by ADC N and is asynchronous to ``clk_core`` and to
the other ADC clocks. ``clk_cfg`` (13.333 ns, or 16.0 ns at 125 MHz) is not a
port.
It is made in the top by a clock gate on ``clk_core`` that opens on alternate
cycles, and it clocks the AXI4-Lite slave and its register file.

The record deadline counts SETTLE and the dwell as ``clk_core`` cycles, so
``clk_rxN`` may be at most 1% slower than ``clk_core``, and at the 150 MHz
grade the ADCs must run at 150 MHz. A slower ADC clock turns the records of
long hops into placeholders. The limit is derived in the block
specification, section 3.1.

The output ``cfg_phase`` is the gate's enable flop. It is high in the
``clk_core`` cycle that ends on a ``clk_cfg`` rising edge, so the SoC can find
the ``clk_cfg`` edges from it. ``cfg_phase`` is low during a core reset, and
``clk_cfg`` is then stopped. After the release ``cfg_phase`` is first high in
the cycle that ends at edge 3 (interface specification, section 5.2).

In scan shift every clock runs at 25 MHz, and the gate is held open by
``test_mode``, so ``clk_cfg`` follows ``clk_core``.

3.2 Insertion delays
--------------------

The port budgets of section 5 count from the mean clock arrival at the
block's port registers. For clock balancing, the SoC treats each clock port as
a sink with the insertion delay of the following table, which is the mean
arrival at the registers in functional mode at the slow corner (1.08 V,
125 C) and the fast corner (1.32 V, -40 C).

.. include:: figures/integration_insertion.rst

The top builds no tree on ``clk_rxN``, whose port feeds only the clock pin of
partition N, so only a wire lies between the port and the partition. The
spread of the clock arrival is given in the following table. For the port
registers it is the largest offset from their mean arrival, and the slow and
fast corners are separated by a slash where both were measured.

.. include:: figures/integration_spread.rst

The top's own ``clk_core`` registers arrive 0.09 to 0.11 ns after the
partitions' at the slow corner (1.937 ns against 1.827 to 1.846 ns, flat
timing). The top's tree is built through its clock gates in one run, so its
gated and free registers are balanced (1.829 to 2.059 ns and 1.728 to 2.081 ns, flat timing
at the slow corner). In flat timing at 150 MHz the paths from the top's
registers into the partitions meet setup (recovery included) by 1.378 ns
at the slow corner and hold by 0.815 ns at the fast corner, and the paths
from the partitions into the top by 1.374 ns and 0.255 ns (run r43,
``make flat-timing``).

4 Resets
========

4.1 Sequence and minimum lengths
--------------------------------

Both resets are active low. Each is asserted asynchronously and released
through synchronizers inside the block, so in functional mode the SoC can
assert and release it at any time. The minimum lengths are given in the
following table.

==============  ================================================  ==============================
Reset           Clears                                            Minimum length
==============  ================================================  ==============================
``rst_core_n``  the top except the frame-bus stages, the core     48 ns and 3 ``clk_cfg``
                side of each partition and every front end        cycles (six ``clk_core``
                                                                  cycles)
``rxN_rst_n``   front end, hop crossing and record FIFO pointers  3 cycles of ``clk_rxN`` and 3
                of partition N                                    of ``clk_core``, counted after
                                                                  ``clk_rxN`` runs
==============  ================================================  ==============================

``clk_cfg`` is stopped during the core reset and its domain is cleared
asynchronously, so the length of the core reset is counted on ``clk_core``.
``clk_core`` must run during every core reset, not only at power-up, because
the registers that drive each calibration SRAM's pins are cleared
synchronously on it (block specification, section 6).
At power-up the SoC proceeds as follows:

#. Start ``clk_core`` and every ``clk_rxN`` with both resets asserted.
#. Hold each reset for at least its minimum length, then release it. A front
   end leaves reset only once both its channel reset and the core reset are
   released.
#. Write every channel's calibration table through the AXI4-Lite port before
   setting CONTROL.run, because the calibration SRAMs are not cleared by any
   reset.

The first transfer that each port accepts after a reset is given in the
interface specification, section 5.2. The AXI4-Lite slave takes no access
before edge 7, and ``hop_valid`` rises no earlier than edge 258, after the
flag table has been cleared.

4.2 Test mode
-------------

With ``test_mode`` high each reset synchronizer and retiming flop is
bypassed, so that each reset port drives the trees of its own clock directly.
``rst_core_n`` drives the ``clk_core`` and ``clk_cfg`` trees of the top and
the ``clk_core`` trees of the partitions. ``rxN_rst_n`` drives the
``clk_rxN`` tree of partition N, which the core reset then does not reach. The
synchronizer flops are held out of reset and shift like any other flop. The
tester holds the resets inactive during shift and may pulse them between
patterns. The reset ports are then timed as synchronous inputs with the
budgets of the following table, and recovery and removal at the trees are
timed from the ports.

Every clock gate is open in shift. The gates that synthesis made from the
registers' enables and the partition's gates of the RTL (the search
pipeline, the record FIFO's entries and the correlator) take ``scan_en`` as
their test enable, so in capture (``scan_en`` low, ``test_mode`` high) they
follow their functional enables and capture patterns can test them. The gate of the
configuration clock takes ``test_mode``, so ``clk_cfg`` runs with
``clk_core`` in capture as well, and its enable (``cfg_phase``) is not
covered by scan tests. No gate has a reset. While a reset is held the
gates of the RTL are shut and the asynchronous clears act without a clock,
and the first cycle after the release loads what release 1.2 loads
wherever a valid flag or a read takes it.

==============  ===========  ==================================================
Port            Clock        Budget in shift (40 ns period)
==============  ===========  ==================================================
``rst_core_n``  clk_core     input delay 0.0 to 8.0 ns
``rxN_rst_n``   clk_rxN      input delay 0.0 to 4.0 ns at the pin of partition
                             N, the block's own wire from the port (at most
                             4.0 ns) included
==============  ===========  ==================================================

The recovery and removal slack of the reset trees is given in the following
table, recovery at the slow corner and removal at the fast corner.

.. include:: figures/integration_reset_trees.rst

5 Interfaces
============

5.1 Port budgets
----------------

Every input is taken as driven by ``sg13g2_buf_4`` and every output as loaded
by 10 fF. A budget is the SoC's share of the cycle, counted from the mean
clock arrival at the block's port registers, except for the ADC ports, whose
window counts from the clock at the pin. The functional-mode budgets are given
in the following table.

==========================================  ==================  ================  ================
Ports                                       Clock               Input delay       Output delay
                                                                (min, max, ns)    (min, max, ns)
==========================================  ==================  ================  ================
``rxN_adc_data``, ``rxN_adc_marker``        clk_rxN at the pin  0.8, 3.6
``fb_in_*``, ``fb_out_*``                   clk_core            0.0, 4.4          0.0, 4.4
``pt_ready``, ``pt_valid``, ``pt_data``     clk_core            0.0, 3.2          0.0, 3.6
``hop_valid``, ``hop_code``                 clk_core                              0.0, 3.6
``rxN_blank_req``, ``rxN_blank_ack``        clk_core            0.0, 3.2          0.0, 3.6
``cfg_phase``                               clk_core                              0.0, 3.6
``axi_*``                                   clk_cfg             0.0, 6.4          0.0, 6.4
``scan_in``, ``scan_out``                   clk_core, and       0.0, 1.0          0.0, 1.0
                                            clk_rxN for chain
                                            4 N + 3
==========================================  ==================  ================  ================

In functional mode ``rst_core_n`` and ``rxN_rst_n`` are asynchronous. Only
their wires inside the block are bounded: to one period for the core reset
(6.667 ns at 150 MHz, 8.0 ns at 125 MHz), and for a channel reset to half a
period up to the partition and half a period inside it (3.333 or 4.0 ns
each). The port
budgets of the table are the same in ns at both grades. In
scan shift the ADC ports keep their window, the resets are timed as in
section 4.2, and every other port has 0.0 to 8.0 ns of the 40 ns period on
each side.

The budgets are the requirements' in ns at both grades, so the shorter
150 MHz period leaves the block 1.333 ns less of each ``clk_core`` path. The
worst slack against them is given in the following table, setup at the slow
corner and hold at the fast corner. It was read by ``make port-slack`` on the
hand-off views, parasitics and functional constraints of the release run r47
at each grade, with the flow's own timer, which reads paths up to about
0.25 ns slower than sign-off does (run r15).

=================================  ============  ============  ============
Ports                              Setup,        Setup,        Hold, both
                                   150 MHz (ns)  125 MHz (ns)  grades (ns)
=================================  ============  ============  ============
``pt_ready``                       2.158         3.491         0.326
``pt_valid``, ``pt_data``          2.363         3.696         0.107
``axi_*`` inputs                   5.406         8.072         0.138
``axi_*`` outputs                  6.108         8.774         0.125
``fb_in_*``                        1.278         2.611         0.279
``fb_out_*``                       1.440         2.773         0.171
``hop_valid``, ``hop_code``        2.269         3.602         0.142
``rxN_blank_req``                  2.525         3.858         0.205
``rxN_blank_ack``                  1.913         3.246         0.266
``cfg_phase``                      2.181         3.514         0.348
=================================  ============  ============  ============

At both grades the frame bus's 4.4 ns input budget binds setup, followed by
its outputs and ``rxN_blank_ack``. Hold is bound by the point stream's
outputs and is the same at both grades, since the budgets and the fast
corner do not change with the period. The AXI4-Lite budgets, counted on
the 13.333 or 16.0 ns ``clk_cfg`` period, bind at neither grade.

5.2 Point stream and hop code
-----------------------------

The point stream follows the valid/ready rule of the interface specification,
section 4.3. Once ``pt_valid`` is high, it and ``pt_data`` stay unchanged
until the transfer. ``pt_ready`` may be held low for any time. Nothing is
lost, and the hop sequencer stops issuing hops while the assembler has no
room for further pixels. Points leave by pixel, channel 0 first, and the first
pixel after a core reset is pixel 0.

``hop_valid`` is high for one ``clk_core`` cycle per hop, with ``hop_code``
equal to the frequency index. It stays low while a pixel cannot start.

5.3 AXI4-Lite
-------------

The slave runs on ``clk_cfg``. The SoC's master runs either on a clock whose
rising edges are the ``clk_core`` edges that end a ``cfg_phase`` cycle, or on
``clk_core`` with ``cfg_phase`` as its enable. The slave has no AWPROT or
ARPROT inputs, WSTRB must be 4'b1111, and address bits 1:0 are driven as zero.
It serves one transfer at a time. The response to a flag-table or partition
register access waits on ``clk_core`` work, so its latency is not fixed. The
budgets of ``axi_*`` count from the mean arrival of ``clk_cfg`` at the slave's
registers, which section 3.2 gives. How the timing models present these ports
is described in section 8.

5.4 Blank handshake
-------------------

The SoC stops an ADC clock through the blank handshake of channel N:

#. The SoC raises ``rxN_blank_req`` and holds it high. Hops taken while it is
   high are not live and get placeholders.
#. ``rxN_blank_ack`` rises once no live hop of channel N is outstanding, and
   stays high while the request is high.
#. The SoC stops ``clk_rxN``, asserts ``rxN_rst_n`` for at least its minimum
   length, restarts the clock, releases the reset and drops the request.
#. ``rxN_blank_ack`` falls after the request falls.
#. Hops of channel N are live again once the request is low and the front end
   has seen its first marker after the reset. The hops that are then live are
   given in the interface specification, section 4.5.

The SoC may also stop ``clk_rxN`` or assert ``rxN_rst_n`` without the
handshake. Records in flight are then lost, and their hops get placeholders.
Every stop of ``clk_rxN`` must be followed by ``rxN_rst_n`` before the
channel's records are used again. Without it the sample count keeps an
origin that the stop has moved against the laser, and every later record of
the channel has a wrong phase until the next channel reset.

5.5 ADC samples and marker
--------------------------

``rxN_adc_data`` carries two samples per ``clk_rxN`` cycle, the earlier in
bits 11:0. The data and ``rxN_adc_marker`` may change between 0.8 and 3.6 ns
after the rising edge of ``clk_rxN`` at the pin, so the SoC routes the clock
and its data as a matched group from the ADC to the pins under partition N.

The marker is high for one ``clk_rxN`` cycle at a fixed phase of the laser's
modulation reference. It recurs with a period that is a multiple of every
modulation period in use. After each front-end reset the first marker sets
the sample count to zero and raises the front end's ready status, and later
markers are ignored. A channel that receives no marker after a reset stays not
live, and all of its hops become placeholders.

5.6 Frame bus
-------------

``fb_out_data`` and ``fb_out_side`` are ``fb_in_data`` and ``fb_in_side``
delayed by exactly two ``clk_core`` cycles, in every cycle. The two register
stages have no handshake and no reset, so the latency holds during and after
a core reset. After ``clk_core`` starts, the outputs are unknown until two
edges have passed. The bus enters on the west edge and leaves on the east
edge, so the SoC's driver belongs at the west side of the macro and its
receiver at the east side. Inside, the first stage stands 0.85 mm from the
west edge and the second 1.0 mm from the east edge, each register level
with its own pins, so each port's wire inside the block is at most about
1 mm long.

6 Power
=======

The block's supply pins are VDD and VSS straps on TopMetal2, horizontal and
6.0 um wide, with one strap of each net every 50 um over the whole width. Over
the strip they join the top's vertical TopMetal1 straps, which feed the Metal1
rails. Over the partitions they join the partitions' own TopMetal1 straps
directly. TopMetal2 over the block is the SoC's supply layer, and the SoC's
grid connects to the block's straps on it.

Static IR drop is limited to 2% per rail, shared as 1.0% in the partition and
1.0% in the top (block specification, section 10.6). The measured drops are
given in the following table.

.. include:: figures/integration_ir_drop.rst

Power in the bench's workload at 150 MHz is given by group in the following
table, from sign-off's power check. The spare cells never switch and add
only their leakage.

.. include:: figures/integration_power.rst

The drops are static and assume an ideal supply at each TopMetal2 pin shape
of the top. The drop of the SoC's
own grid down to those straps comes on top of them.

7 Routing layers and keep-outs
==============================

Each level keeps to the layers of the following table.

=======================  =====================  ============================================
Level                    Signal routing         Supply
=======================  =====================  ============================================
``lrx_channel``          Metal2 to Metal5       Metal1 rails, Metal5 straps at the SRAMs,
                                                TopMetal1 straps as its supply pins
``eldana_lrx``           Metal2 to TopMetal1    Metal1 rails, Metal5 straps at the SRAMs,
                                                TopMetal1 straps over the strip, TopMetal2
                                                straps as its supply pins
SoC, over the outline    none                   TopMetal2, joined to the block's straps
=======================  =====================  ============================================

The SoC places no cells and routes no signals inside the outline. The
abstract marks the block's own shapes as obstructions on the layers below
TopMetal2 rather than the whole outline, so the chip's floorplan adds a
placement blockage and a routing blockage on Metal1 to TopMetal1 over the
whole outline. The top's wires may reach the outline, so the SoC keeps its own
shapes outside it by at least the kit's spacing of each layer, except where it
connects to a pin.

8 Timing models
===============

Each level is delivered with its abstract, merged GDS, netlist, DEF and
parasitics at the slow, typical and fast corners, a Liberty model at each of
those corners, its constraints of both modes resolved at each corner and a
listing of its scan chains. A README.txt in the delivery names the source of
each file and the result of reading it back.

The Liberty models are written from the routed design, its parasitics and
the functional-mode constraints. They hold setup and hold arcs from every
input to its first registers and clock-to-output arcs for every output. They
leave the following out, or give it as an estimate:

* Scan shift is not modelled. The shift constraints, netlists and parasitics
  serve flat timing of that mode.
* Arcs of the ports whose paths start or end inside a partition
  (``rxN_adc_data``, ``rxN_adc_marker``, ``rxN_rst_n`` and the 16 bits of
  ``scan_in`` and ``scan_out`` that belong to the partitions' chains) rest on
  the partition's own model rather than its routed design, so they are
  estimates.
* The clock-to-output arcs carry no on-chip variation, while the setup and
  hold arcs carry the constraints' 5% derates. The SoC times the models with
  5% derates, as the block's sign-off does, and with its own clock
  uncertainty.
* Path exceptions given with ``-to`` or ``-through`` are not carried, among
  them the 4.0 ns bound on the wire of each ``rxN_rst_n`` to its partition.
* The AXI4-Lite arcs are related to ``clk_core``, because ``clk_cfg`` is made
  inside the block. These ports are launched and captured only on the
  ``clk_core`` edges that end a ``cfg_phase`` cycle, so the SoC times them over
  two ``clk_core`` cycles (a multicycle path of 2 for setup and 1 for hold),
  with the uncertainty of ``clk_cfg`` (0.48 ns for setup, 0.05 ns for hold).
* The resolved constraints carry each mean clock arrival as a number at their
  corner. They lose the common-path credit that the source constraints give,
  so they time port paths more pessimistically by up to that credit.

The block's own sign-off times the top with the partition's model as given.
Flat timing of both levels together is a separate check, and its open items
are listed in section 11.

Flat timing (``make flat-timing``) reads both levels' sign-off netlists and
parasitics together, one session for each mode and corner. Its worst slacks
are given in the following table.

.. include:: figures/integration_flat_timing.rst

The worst setup and hold path of each clock in flat timing is given in the
following table.

.. include:: figures/integration_flat_paths.rst

Sign-off times the enable of every clock gate as a setup and hold check at
the gate. The worst of each level, from ``make gating-slack`` on the routed
databases and sign-off's parasitics, is given in the following table.

.. include:: figures/integration_gating.rst

At the requirements' 125 MHz grade the same layout is signed off again with
the 8.0 ns constraints (``make signoff-125``), and flat timing and the gate
enables are read from that sign-off's netlists and parasitics. Their worst
slacks are given in the following three tables, and the workload power at
that grade in the fourth.

.. include:: figures/integration_flat_timing_125.rst

.. include:: figures/integration_reset_trees_125.rst

.. include:: figures/integration_gating_125.rst

.. include:: figures/integration_power_125.rst

9 GDS and fill
==============

The block's GDS is unfilled. It holds the cells, SRAMs and wiring of both
levels, with filler cells in the standard-cell rows, and no Activ, GatPoly or
metal fill. Density was not checked at block level, since fill is the chip's.
The chip's fill must cover the block's outline as well, and every density
window that falls inside it, against the kit's density rules given in the
following table.

======================================  ================================  ======================================
Rules                                   Layer                             Limit
======================================  ================================  ======================================
AFil.g, AFil.g1                         Activ                             35% to 55% over the chip
AFil.g2, AFil.g3                        Activ                             25% to 65% in any 800 x 800 um window
GFil.g                                  GatPoly                           at least 15% over the chip
M1.j to M5.j, M1.k to M5.k              Metal1 to Metal5                  35% to 60% over the chip
M1Fil.h to M5Fil.h, M1Fil.k to M5Fil.k  Metal1 to Metal5 with their fill  25% to 75% in any 800 x 800 um window
TM1.c, TM1.d                            TopMetal1                         25% to 70% over the chip
TM2.c, TM2.d                            TopMetal2                         25% to 70% over the chip
======================================  ================================  ======================================

10 Spare cells and metal-only changes
=====================================

10.1 Spare cells
----------------

Both levels carry clusters of spare cells beside their control logic: 23 in
each partition and 28 at the top. Specification section 9.4 gives the units,
the mix and the rules. ``make spares`` lists every cluster from the final
databases by query, with its cells and place, and for each unit the distance
from its registers to the nearest complete cluster and to the nearest spare
of each type. It fails when a planned cluster is missing or incomplete, when
an unused spare is not held under dont_touch, or when fewer than 80% of a
unit's registers have a complete cluster within 100 um.

A spare is in use when one of its inputs is on a net other than its
cluster's tie net, or when its output drives a load. The report finds such
cells by their connections and lists each one with its cluster, its cell,
the nets and drivers of its inputs, and the loads or ports that it drives.
Every other spare is judged as unused, with every input tied low and every
output open. The 80% rule belongs to the placement, which a metal-only
change cannot alter, so it is judged on every cluster as placed. Beside it,
the report gives the share of each unit's registers that still has a
complete unused cluster within 100 um, since a cluster with a cell in use is
no longer complete. A spare whose output drives a load while all
of its inputs are still tied gives a constant, and fails the report instead
of being listed as used. The 1% share counts every spare cell placed, used
or not, since it is a rule of the placement.

The spares do not change the function. Their outputs are open, so sign-off's
equivalence check finds no compare point behind them, and the structure
check finds no port or loop. The spare flops have a constant clock and data,
so they add no timed path and no clock sink, and they are in no scan chain.
They never switch, so in the power and IR checks they add only their
leakage.

10.2 Metal-only changes
-----------------------

A functional fix after tape-out is made on the release's final layout, in
stages of its own, so that make still rebuilds the release. Release 1.5 was
made so, as a change of release 1.4's layout. Its stages are kept in the
tree (``eco/``, ``rtl/release_1_4``, ``scripts/change_paths.tcl``,
``scripts/change_wires.tcl`` and ``scripts/handoff/mask_list.py``) and last
ran at commit d48c3f6, where ``make flow`` builds release 1.4's layout in
``build/base`` and changes it. The build of release 1.6 calls none of them.

A change finds the nets that it taps by their logic function in the base
netlist and proves each over every value of its inputs. It takes for each
new gate the free spare of its type nearest the register that the gate
serves, moves its inputs from the tie net to the found nets, and routes
only the touched nets again. No cell is added, removed, resized or moved,
and sign-off's frozen check holds the base layers, ports, pins, outline and
clock tree. The hand-off then lists the masks that differ from the base.

10.3 Release 1.6
----------------

Release 1.6 is a new layout of both levels from release 1.6's RTL, which
repairs the record writer's intake, the flag table's aging and the
calibration SRAMs' controls (design review, section 10). Every mask
differs from release 1.5's, and ID reads 0x4C525803. The partition's pins
stand where the pin placer puts them for the new netlist, so the top's ADC
and ``clk_rxN`` pins moved with them (section 2.2). Every other pin of the
top, the outline and the partitions' places are release 1.5's.

11 Open items
=============

The items that stay open are kept in ``signoff/pending``. At release 1.6 it
holds the utilization of both levels against the 60 to 62% band that holds
the 62% target: the partition is at 62.3% and the top at 57.9%, each for the
cause that its row gives. The target and floorplan checks read the rows,
and no sign-off check is open. Both levels give SIGNOFF PASS at 150 MHz and
at 125 MHz in the release run r47, and flat timing of both levels together
met every item at both grades (section 8).
