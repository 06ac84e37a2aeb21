=========================================
r10: scan shift hold and the clk_cfg tree
=========================================

1 Run
=====

Both levels were rebuilt through the GDS merge after r08 and r09, with the
flow platform's technology LEF, and checked by a partial sign-off (slack,
electrical, clocks, routing and antennas). The top's figures rest on the
partition's routed timing views.

2 Findings
==========

Sign-off of the r09 top failed hold in the scan shift mode and the port skew
of the AXI registers in that mode:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -1.2761 ns (at least 0), axi_arvalid to u_axi_slave.state[1]$_DFFE_PP0P_/D; 55 of 8836 endpoints miss
   fail port_skew/shift/slow_1p08V_125C/clk_core: 1.8669 ns (at most 1.2), u_axi_slave.req_wdata[25]$_DFFE_PP0P_/CLK at 4.232, mean 2.365

The flow repaired only the functional mode. In scan shift every register
runs on clk_core, and the AXI registers sat behind the configuration clock
gate at 4.4 ns against a clk_core mean of 2.4 ns. The tree builder had hung
the gate on a leaf of the clk_core tree and then built the gated branch as a
chain of nine single buffers, 2 ns deep.

3 Fixes
=======

The fixes were these:

- A stage after the clock tree (4_modes) repairs hold with the scan shift
  constraints alone, before the functional repairs on the global routes.
- The tree of a clock made by a gate is built first and the clk_core tree
  after it, so that the outer tree sees the gated branch's insertion.
- Slew and load are repaired 10% inside their limits, after sign-off found
  two partition nets at 314 fF against 300 fF.
- The top repairs setup 0.5 ns beyond zero, after sign-off's slow extraction
  read the 1.7 mm path from the bridge to channel 0's stage 0.54 ns later
  than the flow.

4 Result
========

The partial sign-off results are compared in the following table.

=====================  =================  =================  =================
Figure                 partition r10      top r09            top r10
=====================  =================  =================  =================
Setup slack            0.933 ns           -0.615 ns          -0.382 ns
Hold slack             0.129 ns           -1.276 ns          0.133 ns
clk_cfg insertion      (none)             3.82 to 4.33 ns    2.73 to 3.16 ns
slack                  PASS               FAIL               FAIL, scan only
clocks                 PASS               FAIL               PASS
electrical             PASS               FAIL               FAIL
routing, antenna       PASS               PASS               PASS
drc, lvs               PASS               not run            not run
=====================  =================  =================  =================

At the top, setup misses only on the scan ports into and out of the
partitions (10 inputs and 10 outputs, worst -0.382 ns from scan_in[15]),
whose budgets in the constraints leave no time for the wire across the
strip. The electrical check fails on the 96 ADC inputs, which run from
their pins across the 10 um gap straight into the partitions with no buffer:
the gap has no row for one.

The partition's GDS then passed sign-off's DRC (the kit's main rules, 739 s,
density not checked) and LVS (255 s), with the SRAMs as black boxes. DRC and
LVS of the top, IR drop, the power grid and flat timing were not run.
