.. ===========================================================================
.. r30_activity.rst : register activity of the workload run at 150 MHz
.. ===========================================================================

==========================================
r30: register activity of the workload run
==========================================

Release 1.2 clocks every register in every cycle. This run measures how often
each register of the partition and of the top's own logic changes in the
bench's workload run, as the basis for the clock gates of the next release.

1 Run
=====

The run was made at commit b2204f0 in an empty ``build/activity``:

.. code-block:: text

   make activity

It simulates the workload run (``+test=workload +seed=1``, the first bench
run of the design description) on the RTL at the 150 MHz grade (6.667 ns),
with a VCD of the whole design and its arrays, and then reads the VCD with
``scripts/activity.py``. The bench passed. The run took 112 s at four
threads, of which the script took 88 s for 68.1 million value changes in a
VCD of 1.03 GB. The simulation lasted 91,013 ``clk_core`` cycles
(606.87 us), with 45,496 ``clk_cfg`` and 90,389 ``clk_rx`` edges of channel 0.

.. code-block:: text

   run workload: 288 points checked, 91010 frame bus cycles checked, 1335 AXI transfers, 91013 core cycles
   activity: 607 banks, 9326 bits, 6 SRAMs, 68,099,380 value changes read, 330 changes off their clock's edge, 88 s
   activity: eldana_lrx: 4097 register bits
   activity: u_channel0: 5229 register bits

The 330 changes off a clock edge are at most one for each register or array
element, the asynchronous clears of the power-on reset.

The partition is measured on its copy ``u_channel0`` in the top's bench, as
its own bench runs are. The top's own logic is everything outside the four
partitions, the channel stages and the frame-bus pipeline included.

2 Method
========

A bank is one register of the RTL, a variable assigned in an ``always_ff``
block, in one instance. An unpacked array is one bank that holds the elements
which an ``always_ff`` assigns, so the record FIFO's storage is one bank of
512 bits. The script takes the banks, their clocks and their enable
conditions from the RTL files and finds them in the VCD's scopes. A register
whose clock is none of ``clk_core``, ``clk_cfg`` and ``clk_rx0``, or that is
missing from the VCD, stops the script.

The load rate of a bank is the share of its clock's rising edges in which its
value changes. It is a lower bound of the share in which its enable is on,
because a load of an unchanged value does not show. The enable share is the
share of edges before which the enable condition of the RTL was true, read
from the VCD. A bank that is assigned in every cycle has the enable
``always``. The enable was read for 600 of the 607 banks. The other seven
have conditions that depend on a loop index (for example the assembler's
presence bits), and their enable column is blank.

For the search and for the correlator and its operands, the cycles are split
by an idle signal: ``u_search.busy`` for the search, and the front end's
``integrate`` for the capture, NCO and correlator registers. Idle cycles count
from the first edge at which every bit of a bank is known, because registers
without a reset hold unknown values until their first load and do not change
in the simulation before then. For these units the class of a bank follows
its load rate in the busy cycles.

The bank list was compared once with the registers of both levels' synthesized
netlists at the same commit (``make synth-lrx_channel synth-eldana_lrx``),
matched by register name. Every bank matched bit for bit, except bits that
synthesis removes as constant or unread: in the partition, 104 bits of the
record FIFO's storage (each entry's zero field and missing bit, which the
front end never sets), 46 of ``buffer_rdata_q``, 8 of the writer's
``sum_low``, 4 of its ``product_part``, 2 of the reduce tree's
``phase_next`` and 1 each of the NCO's ``theta_even`` and ``theta_odd``, and
in the top 2 bits of the AXI slave's ``req_addr`` and 4 of the flag table's
``older_q``. The run therefore counts 5,229 register bits in the partition
against synthesis's 5,063, and 4,097 in the top against 4,091.

3 Results
=========

The tables of this section were written by ``scripts/activity.py`` from
``build/activity/workload.vcd`` of this run.

3.1 Bits by class
-----------------

The register bits of each level and clock are split by their bank's load
class in the following table. The classes are a load rate over 50% (every
cycle), 10% to 50% (frequent), 1% to 10% (occasional) and under 1% (rare). A
hop takes 86 cycles (1.2%) and a pixel 683 (0.15%) in this run, so a bank that
loads once a hop is occasional and one that loads once a pixel is rare.

==========  ========  ====  ===========  ========  ==========  ====
Level       Clock     Bits  every cycle  frequent  occasional  rare
==========  ========  ====  ===========  ========  ==========  ====
eldana_lrx  clk_cfg    268            0         3          73   192
eldana_lrx  clk_core  3829          305         4         256  3264
u_channel0  clk_core  4236         1539        99         548  2050
u_channel0  clk_rx     993          284        52          32   625
==========  ========  ====  ===========  ========  ==========  ====

3.2 Bits by unit and clock
--------------------------

The following table gives each unit's bits by how often each bit changes, as
a share of its clock's edges over the whole run. The columns under 10% and
under 1% are cumulative. The partition's units are one level below
``u_channel0``, and the top's one level below the top.

=========================  ========  =====  ====  ========  =========  ========  =============
Unit                       Clock     Banks  Bits  Over 50%  Under 10%  Under 1%  Mean toggle %
=========================  ========  =====  ====  ========  =========  ========  =============
u_assembler                clk_core     24  1485         0       1485      1485            0.0
u_axi_slave                clk_cfg      14    95         0         95        56            0.8
u_bridge                   clk_core     13   124         0        124       121            0.3
u_channel0                 clk_core     14   247         0        247       246            0.2
u_channel0.u_control       clk_core     24   210         2        208       208            1.0
u_channel0.u_core_reset    clk_core      1     1         0          1         1            0.0
u_channel0.u_flag_skid     clk_core      4    18         0         18        18            0.0
u_channel0.u_front_end     clk_rx       38   455         3        224       129           18.1
u_channel0.u_hop_crossing  clk_core      7    54         0         54        54            0.1
u_channel0.u_hop_crossing  clk_rx        5     7         0          7         6            0.6
u_channel0.u_record_fifo   clk_core      6    24         0         24        24            0.2
u_channel0.u_record_fifo   clk_rx        6   529         0        529       529            0.0
u_channel0.u_result_skid   clk_core      4   130         0        130       130            0.0
u_channel0.u_rx_reset      clk_rx        1     2         0          2         2            0.0
u_channel0.u_search        clk_core    222  2827        18       1784      1660           10.2
u_channel0.u_writer        clk_core     58   725         1        721       704            0.5
u_clock_reset              clk_cfg       1     1         0          1         1            0.0
u_clock_reset              clk_core      2     3         1          2         2           33.3
u_frame_pipe               clk_core      2   288       150          0         0           50.0
u_register_file            clk_cfg      18   172         0        172       139            0.3
u_sequencer                clk_core     51   701         1        696       668            0.4
u_stage0                   clk_core     23   307         0        307       306            0.1
u_stage1                   clk_core     23   307         0        307       306            0.1
u_stage2                   clk_core     23   307         0        307       306            0.1
u_stage3                   clk_core     23   307         0        307       306            0.1
=========================  ========  =====  ====  ========  =========  ========  =============

3.3 SRAM chip enables
---------------------

The share of ``clk_core`` edges with each SRAM wrapper's chip enable on is
given in the following table. The assembler's second buffer is unused
because the run's 72 pixels all fall in the first half of the pixel range.

========================  ========  ========  =======  ======
Instance                  Clock     Enable %  Write %  Read %
========================  ========  ========  =======  ======
u_sequencer.u_flag_table  clk_core       6.8      3.4     3.4
u_assembler.u_buffer0     clk_core       0.6      0.3     0.3
u_assembler.u_buffer1     clk_core       0.0      0.0     0.0
u_channel0.u_calibration  clk_core       1.1      0.3     0.9
u_channel0.u_buffer0      clk_core       0.9      0.6     0.4
u_channel0.u_buffer1      clk_core       0.6      0.3     0.3
========================  ========  ========  =======  ======

3.4 Large banks that load rarely
--------------------------------

The 15 largest banks of the occasional and rare classes are listed in the
following table. Load is the load rate. Enable is the enable share, or
``always`` for a bank assigned in every cycle.

================================  ===============  ========  ======  ====  ======  ========
Unit                              Bank             Clock     Copies  Bits  Load %  Enable %
================================  ===============  ========  ======  ====  ======  ========
u_assembler                       present          clk_core       1  1024     0.6
u_channel0.u_record_fifo          storage          clk_rx         1   512     0.9       0.9
u_sequencer.u_table_control       over_threshold   clk_core       1   256     0.0       3.1
u_channel0.u_search               entry_freq       clk_core       1   128     0.1       0.1
u_assembler                       capture          clk_core       1   128     0.3       0.3
u_assembler                       port_wdata       clk_core       1   128     0.3       0.3
u_channel0.u_search.u_loader      k                clk_core       1   128     0.7       0.7
u_channel0.u_search.u_loader      phase            clk_core       1   128     0.7       0.7
u_channel0                        buffer_rdata_q   clk_core       1   128     0.7    always
u_channel0.u_writer               product_part     clk_core       1    80     0.9    always
u_channel0.u_writer               placeholder_tag  clk_core       1    76     0.0       0.0
u_assembler.u_point_skid          spare_data       clk_core       1    64     0.0       0.0
u_channel0.u_result_skid          spare_data       clk_core       1    64     0.0       0.0
u_channel0.u_search.u_flag_queue  storage          clk_core       1    64     0.0       0.0
u_stage0.u_result_skid            spare_data       clk_core       1    64     0.0       0.0
================================  ===============  ========  ======  ====  ======  ========

3.5 Banks that load in nearly every cycle
-----------------------------------------

The banks of the every-cycle class are listed in the following table. Copies
of one generate loop share a row with their rates averaged. Busy and Idle are
the load rates in the busy and idle cycles of the units with an idle signal,
and Idle edges counts the idle cycles after the bank first held known values.

====================================  ================  ========  ======  ====  ======  ========  ======  ======  ==========
Unit                                  Bank              Clock     Copies  Bits  Load %  Enable %  Busy %  Idle %  Idle edges
====================================  ================  ========  ======  ====  ======  ========  ======  ======  ==========
u_channel0.u_control                  cfg_ready         clk_core       1     1    99.4    always
u_channel0.u_control                  ready_seen        clk_core       1     1    99.4    always
u_channel0.u_front_end.u_correlator   in_phase          clk_rx         1    34    28.3      28.3    96.9     2.4      65,548
u_channel0.u_front_end.u_correlator   quadrature        clk_rx         1    34    28.3      28.3    96.9     2.4      65,548
u_channel0.u_front_end.u_correlator   product_cos_even  clk_rx         1    24    79.1    always   100.0   100.0      46,638
u_channel0.u_front_end.u_correlator   product_cos_odd   clk_rx         1    24    79.1    always   100.0   100.0      46,638
u_channel0.u_front_end.u_correlator   product_sin_even  clk_rx         1    24    79.1    always   100.0   100.0      46,638
u_channel0.u_front_end.u_correlator   product_sin_odd   clk_rx         1    24    79.1    always   100.0   100.0      46,638
u_channel0.u_front_end.u_nco          sample_count      clk_rx         1    16   100.0     100.0   100.0   100.0      65,548
u_channel0.u_front_end.u_nco          theta_even        clk_rx         1    16    79.1     100.0   100.0   100.0      46,640
u_channel0.u_front_end.u_nco          theta_odd         clk_rx         1    16    79.1     100.0   100.0   100.0      46,640
u_channel0.u_front_end.u_capture      sample_even       clk_rx         1    12    79.1    always   100.0    71.1      65,556
u_channel0.u_front_end.u_capture      sample_odd        clk_rx         1    12    79.1    always   100.0    71.1      65,556
u_channel0.u_front_end.u_nco          cos_even          clk_rx         1    12    79.1    always   100.0   100.0      46,639
u_channel0.u_front_end.u_nco          cos_odd           clk_rx         1    12    74.1    always    93.8    93.8      46,639
u_channel0.u_front_end.u_nco          sin_even          clk_rx         1    12    79.1    always   100.0   100.0      46,639
u_channel0.u_front_end.u_nco          sin_odd           clk_rx         1    12    74.1    always    93.8    93.8      46,639
u_channel0.u_search.u_reduce          level_sum         clk_core       1   266    54.8    always   100.0   100.0          86
u_channel0.u_search.g_lane[*].u_lane  r_q               clk_core      12   192    54.8    always   100.0   100.0          86
u_channel0.u_search.g_lane[*].u_lane  term              clk_core      12   192    54.6    always    99.6    99.9          86
u_channel0.u_search.g_lane[*].u_lane  high_c            clk_core      12   144    51.4    always    93.8    97.1          86
u_channel0.u_search.g_lane[*].u_lane  low_c             clk_core      12   144    51.3    always    93.7    94.1          86
u_channel0.u_search                   ring_k            clk_core       1   128    54.8     100.0   100.0   100.0          86
u_channel0.u_search                   ring_residual     clk_core       1   128    54.8     100.0   100.0   100.0          86
u_channel0.u_search.g_lane[*].u_lane  e8_b              clk_core      12    96    54.6    always    99.6    99.9          86
u_channel0.u_search.u_reduce          level_flags       clk_core       1    72    54.6    always    99.5     0.2      41,132
u_channel0.u_search.u_reduce          level_base        clk_core       1    33    54.4    always    99.3     0.0      41,123
u_channel0.u_search.u_reduce          pair_cost0        clk_core       1    19    52.8    always    96.5    98.8          86
u_channel0.u_search.u_reduce          pair_cost1        clk_core       1    19    54.8    always   100.0    93.0          86
u_channel0.u_search.u_reduce          pick_cost         clk_core       1    19    52.8    always    96.5    98.8          86
u_channel0.u_search                   window            clk_core       1    11    54.4      54.4    99.3     0.0      41,126
u_channel0.u_search.u_reduce          base_next         clk_core       1    11    54.4      54.4    99.3     0.0      41,126
u_channel0.u_search.u_reduce          pair_range0       clk_core       1    10    54.4    always    99.3     0.0      41,122
u_channel0.u_search.u_reduce          pair_range1       clk_core       1    10    54.4    always    99.3     0.0      41,122
u_channel0.u_search.u_reduce          pick_range        clk_core       1    10    54.4    always    99.3     0.0      41,121
u_channel0.u_search.u_reduce          level_hop         clk_core       1     9    54.4    always    99.3     0.0      41,123
u_channel0.u_search.u_reduce          pair_flags1       clk_core       1     8    53.6    always    97.6     0.2      41,131
u_channel0.u_search.u_reduce          phase_next        clk_core       1     3    54.3      54.4    99.2     0.0      41,126
u_channel0.u_search.u_reduce          pair_valid1       clk_core       1     1    54.3    always    99.2     0.0      41,122
u_channel0.u_writer                   now               clk_core       1    12   100.0    always
u_clock_reset                         cfg_phase         clk_core       1     1   100.0    always
u_frame_pipe                          east_stage        clk_core       1   144   100.0    always
u_frame_pipe                          west_stage        clk_core       1   144   100.0    always
u_sequencer                           timer             clk_core       1    16    73.3      73.3
====================================  ================  ========  ======  ====  ======  ========  ======  ======  ==========

3.6 Loads while idle
--------------------

The following table sums the loads of the search's and the correlator path's
registers in their idle cycles, weighted by bits. Idle edges is the mean
count of idle cycles over the unit's bits.

=====================================  ================================  =====  ====  ==========  ===========
Unit                                   Idle when low                     Banks  Bits  Idle edges  Idle load %
=====================================  ================================  =====  ====  ==========  ===========
u_channel0.u_front_end.u_capture       u_channel0.u_front_end.integrate      3    25      65,556         68.4
u_channel0.u_front_end.u_correlator    u_channel0.u_front_end.integrate      7   165      54,546         50.9
u_channel0.u_front_end.u_nco           u_channel0.u_front_end.integrate     14   155      48,958         62.4
u_channel0.u_search                    u_channel0.u_search.busy             27   631       2,883          1.2
u_channel0.u_search.g_lane[0].u_lane   u_channel0.u_search.busy             11    84          86         76.7
u_channel0.u_search.g_lane[10].u_lane  u_channel0.u_search.busy             11    84          86         76.2
u_channel0.u_search.g_lane[11].u_lane  u_channel0.u_search.busy             11    84          86         76.9
u_channel0.u_search.g_lane[1].u_lane   u_channel0.u_search.busy             11    84          86         76.5
u_channel0.u_search.g_lane[2].u_lane   u_channel0.u_search.busy             11    84          86         76.0
u_channel0.u_search.g_lane[3].u_lane   u_channel0.u_search.busy             11    84          86         75.9
u_channel0.u_search.g_lane[4].u_lane   u_channel0.u_search.busy             11    84          86         76.3
u_channel0.u_search.g_lane[5].u_lane   u_channel0.u_search.busy             11    84          86         76.3
u_channel0.u_search.g_lane[6].u_lane   u_channel0.u_search.busy             11    84          86         76.3
u_channel0.u_search.g_lane[7].u_lane   u_channel0.u_search.busy             11    84          86         76.8
u_channel0.u_search.g_lane[8].u_lane   u_channel0.u_search.busy             11    84          86         76.4
u_channel0.u_search.g_lane[9].u_lane   u_channel0.u_search.busy             11    84          86         76.0
u_channel0.u_search.u_flag_queue       u_channel0.u_search.busy              4    74       5,558          0.0
u_channel0.u_search.u_loader           u_channel0.u_search.busy             25   525       7,590          0.0
u_channel0.u_search.u_reduce           u_channel0.u_search.busy             34   589      13,046          0.5
=====================================  ================================  =====  ====  ==========  ===========

4 Findings
==========

The banks that load in nearly every cycle are the ones expected. The search
lanes, the hop ring and the reduce tree's sums load in about 94% to 100% of
the search's busy cycles, and in 54.8% of the whole run, since the search was
busy from its first pixel to the end of the run. The correlator's products,
the NCO's phase and table outputs and the capture registers change in nearly
every ``clk_rx`` cycle, and its accumulators in 96.9% of the dwell's cycles.
Outside these units, the frame-bus pipeline (288 bits), the writer's deadline
clock ``now``, ``cfg_phase``, the sequencer's hop ``timer`` and the channel
control's ``cfg_ready`` and ``ready_seen`` load in most cycles. The last two
alternate in every cycle while the channel's register port is free, because
``cfg_ready`` is rebuilt from its own inverse.

Nearly everything else loads about once a hop or less. The record FIFO's
storage (512 bits) loads in 0.9% of ``clk_rx`` cycles and the search's result
entries in 0.1% of ``clk_core`` cycles. The writer apart from ``now``, the
hop crossing, the channel stages and every skid buffer stay at or under 1.7%,
which is twice a hop, and the point assembler under 0.8%. The loader's
prepared hops load in 0.7%, while its multiply steps reach 8.8% during each
pixel's load. The frequent class is small: the lanes' flag bits and the
reduce tree's open sum and flags (24% to 48% of the busy cycles), the
loader's multiplier, the front end's dwell counter and the CORDIC (13% of
``clk_rx`` cycles), the AXI slave's state (11.7% of ``clk_cfg`` edges) and
the flag table's engine state (16.7%). In the partition, 2,598 of the 4,236 ``clk_core``
bits and 657 of the 993 ``clk_rx`` bits are in the occasional and rare
classes. In the top, 3,520 of the 3,829 ``clk_core`` bits and 265 of the 268
``clk_cfg`` bits are.

Of the bits that load in under 10% of cycles, 1,509 in 211 banks are
assigned in every cycle, so they have no enable that a clock gate could take
over directly. The largest are the SRAM capture registers ``buffer_rdata_q``
(128 bits, 0.7%) and ``cal_rdata_q`` (32), the writer's correction pipeline
(``product_part``, ``write_data``, ``sum_low``, ``sum_high``), the input
registers of the partition and the channel stages' ``cfg_rdata`` (32 bits
each, 0.005%). They would need an enable derived from the valid bit that
travels beside them.

The correlator path wastes the most on its data side. ``integrate`` was low
in 46,638 of the ``clk_rx`` cycles after the products first held known
values, and in every one of them all four product registers changed (96
bits). The NCO's table outputs changed in 94% to 100% of the idle cycles and
the capture registers in 71%. The accumulators are already enabled by
``accumulate`` and changed in 2.4% of the idle cycles.

The search's idle waste could not be measured well in this run. Before its
first pixel the search was idle for about 41,000 cycles, but its lanes, ring
and sums, which have no reset, still held unknown values and did not change.
After its first pixel it was idle in only 86 cycles, in which the lanes'
residual, error and product registers changed in 94% to 100% and the ring's
residuals in all of them. The ring
rotates in every cycle whether a window is active or not, so on silicon the
lanes are expected to toggle while idle about as much as while busy.

5 Not checked
=============

* The bench's ADC sources give every hop of a pixel the same amplitude, so the
  ring's ``ring_a8`` and ``ring_present`` and the lanes' ``a8_a``,
  ``a8_b`` and ``present_a`` (276 bits) never changed after their first load.
  A real scene will make them toggle, and their load rate here says nothing
  about them.
* Only channel 0 and the workload run at the 150 MHz grade were measured. The
  other channels differ in their ADC clocks' phase and frequency, and the
  125 MHz grade was not run.
* The figures are of the RTL. Scan, the clock tree, repair buffers and glitches
  of the netlist are not in them, and no power figure was computed.
* The enable shares of seven banks were not read (section 2).
