=====================================
r29: the top's pins in bit order
=====================================

1 Cause
=======

Release 1.2 placed the top's pins from a table taken from release 1.1's
floorplan, where the pin placer had ordered them by its own cost. No bus
was in bit order. On each frame-bus edge 52 of the 127 steps from bit i to
bit i + 1 went south, the pitch ran from 0.84 to 36 um, and the input and
output pins of one bit stood up to 4.2 um apart in y, so the SoC's neighbours
would have met a scrambled 144-bit bus. On the north edge ``axi_araddr`` went
the wrong way in 8 of 15 steps, ``axi_wdata`` in 10 of 31 and ``pt_data``
in 30 of 63.

2 Fix
=====

``flow/eldana_lrx/pins.tcl`` is the top's pin plan. It groups the ports by
bus name, sorts each bus by bit index and places it on the routing tracks of
its layer, with bit 0 at the west or south end. The frame bus is on Metal3
at 1.68 um (4 tracks), ``fb_in_side`` following ``fb_in_data`` and bit k of
the input and the output at one y. The north interfaces are on Metal4 at
0.96 um (2 tracks), in the order of the strip's logic, with ``clk_core`` at
the track nearest the centre. Each ADC's data and marker are on Metal4 at
2.88 um (6 tracks), centred under the partition's own ADC pins, with
``clk_rxN`` under the partition's clock pin. Every interface keeps its edge
and its window of release 1.2, and the plan fails on a port that it has no
place for or a pin outside its window. The integration notes (section 2.2)
give the positions.

The plan writes ``flow/eldana_lrx/pins.txt`` as the record (``make
pin-table``), and the floorplan fails wherever a pin stands elsewhere than the
table says. With one row changed by hand it stopped with this line:

.. code-block:: text

   pins: 1 pins differ from .../flow/eldana_lrx/pins.txt: pt_data[7] stands at
   {Metal4 2312.640 1526.760 0.200 0.720}, the table says {Metal4 9.999 1526.760 0.200 0.720}

``make check-pins`` holds the table to the order. It passed on the new
table and failed on release 1.2's, as it must:

.. code-block:: text

   check_pins: FAIL fb_in_data: 52 of 127 steps from bit i to bit i + 1 do not go north
   check_pins: FAIL fb_in_data=fb_out_data: 95 of 128 bits stand at two y, up to 4.20 um apart
   check_pins: FAIL axi_araddr: 8 of 15 steps from bit i to bit i + 1 do not go east
   check_pins: FAIL axi_wdata: 10 of 31 steps from bit i to bit i + 1 do not go east
   check_pins: FAIL pt_data: 30 of 63 steps from bit i to bit i + 1 do not go east
   check_pins: FAIL tests/cases/pins/eldana_lrx_release_1_2.txt: 638 pins, 19 buses, 2 pairs, 2 chains, 41 failures

Nothing in the layout scripts needed a change. The frame-bus stage columns
take each register's row from its port's y, and the repeaters from the
registers' places, so both follow the new pins. In placement the 144
registers of each stage were pinned at x = 846 and 3,582 um and 720
repeaters put on the 144 lines, as in release 1.2.

3 Results
=========

Both columns of the following table were built in one build folder, from
the release's partition, the top's synthesis and ``make grt-eldana_lrx``,
``make line-delay`` and ``make final-eldana_lrx``. The release 1.2 column is
the same build with that release's ``flow/eldana_lrx/floorplan.tcl`` and
``pins.txt`` (commit b2ae787). It gave the release's flow figures exactly,
final setup +0.305 ns and hold +0.137 ns as in run r28 and 27,618 placed
cells as in r27. The figures are the flow's own, at the slow corner for
setup and at both corners for hold.

===========================================  =================  =================  ===========================
Figure                                       Release 1.2 pins   Bit-order pins     Make target
===========================================  =================  =================  ===========================
Global route: worst setup                    +0.203 ns          +0.150 ns          ``make grt-eldana_lrx``
Global route: worst hold                     +0.100 ns          +0.103 ns          ``make grt-eldana_lrx``
Global route: overflow                       0                  0                  ``make grt-eldana_lrx``
Global route: wire length                    3.589 m            3.473 m            ``make grt-eldana_lrx``
Placement's congestion estimate: overflow    5,674              4,011              ``make place-eldana_lrx``
Frame bus middle line: mean delay            1.701 ns           1.691 ns           ``make line-delay``
Frame bus middle line: worst delay           2.155 ns           2.207 ns           ``make line-delay``
Frame bus middle line: mean / worst per mm   0.621 / 0.793 ns   0.617 / 0.806 ns   ``make line-delay``
Final: worst setup                           +0.305 ns          +0.177 ns          ``make final-eldana_lrx``
Final: worst hold                            +0.137 ns          +0.140 ns          ``make final-eldana_lrx``
Final: router DRC violations, antenna nets   0, 0               0, 0               ``make final-eldana_lrx``
Final: placed cells of the top               27,618             27,570             ``make final-eldana_lrx``
===========================================  =================  =================  ===========================

The middle line's mean delay is 10 ps lower and its worst 52 ps higher,
within the spread of earlier runs (runs/r21_top_closing.rst, section 2).
The worst bits moved from lines below the SRAMs (bits 12 and 103, at
y = 1,255 and 1,232 um) to lines over the point buffers (bits 83 and 82, at
y = 1,378 and 1,377 um), whose repeaters the placer places.

Final setup is 0.128 ns lower. In both layouts the worst path is a frame-bus
input to its first stage through an sg13g2_buf_8 and an
sg13g2_dlygate4sd3_1 of the repair (0.83 and 0.85 ns), and the difference
lies in the clock rather than the wire:

.. code-block:: text

   release 1.2 pins  fb_in_data[101] -> west_stage[101]  launch 2.114, capture 1.855 ns  +0.305 ns
   bit-order pins    fb_in_data[74]  -> west_stage[74]   launch 2.140, capture 1.787 ns  +0.177 ns

The port budget counts from the mean clock arrival at the port registers
(2.140 against 2.114 ns), and the west stage's own clock now arrives 68 ps
earlier. The tree is rebuilt from ``clk_core``, which moved 90 um west to
the centre of the north edge. Which of the tree's changes sets the 68 ps was
not traced further.

4 Not run
=========

Sign-off, flat timing and ``make port-slack`` were not run on this layout,
so the port slacks and insertion delays of the integration notes remain
release 1.2's. The partition's final stage ran once in this build folder,
because its GDS merge settings name the folder's path. Its database came out
the same, since the views that read it found their inputs unchanged.
