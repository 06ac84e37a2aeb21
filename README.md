# Eldana-LRX

Eldana-LRX is the four-channel receiver and range-unwrapping block of a
frequency-hopped AMCW lidar SoC, on IHP SG13G2, signed off at a 150 MHz core
clock and at the requirements' 125 MHz. Each
channel integrates its ADC samples against the current laser hop, converts I
and Q to phase and amplitude, corrects them from a calibration table and
tests 1,024 range candidates over the eight hops of each pixel. The top
issues the hops, avoids frequencies that show interference, streams one
point per channel and pixel to the SoC's DMA, serves a 32-bit AXI4-Lite port
at half the core clock and carries the SoC's 144-bit frame bus across in two
register stages.

The block has two levels: the partition `lrx_channel`, hardened once and
placed four times (the two eastern copies mirrored), and the top
`eldana_lrx`. It holds 15 SRAMs. In the release run r47 the partition has
23,250 cells after synthesis of release 1.6's RTL and 29,918 placed, and the
top 15,967 and 26,761 of its own.

![Routed top with its four partitions](runs/eldana_lrx_route.png)

## Status

Release 1.6 is a new layout of both levels, signed off at 150 MHz and at
the requirements' 125 MHz. Its RTL repairs three defects: the record writer
now keeps an on-time record that arrives behind a restarted hop with a
later deadline, the flag table keeps every requested halving at any
AGE_INTERVAL, and a core reset changes the calibration SRAMs' pins only at
`clk_core` edges (design review, section 10). ID reads 0x4C525803. Its
release run r47 (runs/r47_release.rst) was made from a clean checkout of
commit cf020b1 with an empty build folder: `make signoff
SIGNOFF_FLAGS=--record` (3,745 s), `make signoff-125 SIGNOFF_FLAGS=--record`
(2,842 s) and `make handoff` (54 s), each with status 0. Both levels give
SIGNOFF PASS at both grades. The figures of this README and of the
integration notes are r47's.

Release 1.6 also changes the following:

- CI fails on a router DRC violation and on negative setup or hold slack
  of the routed levels in either mode at either corner (`make
  route-check`), unless `signoff/pending` lists it.
- The target check holds each level's utilization to 60 to 62%.
- A structural check (`make memory-controls`) and a simulation (`make
  calibration-reset`) in CI show that only clocked registers without
  asynchronous clears reach the calibration SRAMs' pins.
- The partition's global placement starts from the planned floorplan
  (runs/r46).
- The documents settle eight rules at the ports and
  registers, among them the choice between a write and a read, the live
  hops after a restart, the channel reset that must follow a stop of
  `clk_rxN`, and the limit of 1% on an ADC clock slower than `clk_core`.

The scripts of release 1.5's metal-only change (`eco/`, `rtl/release_1_4`
and the change's path, wire and mask-list scripts) stay in the tree, unused
by the build. They last ran at commit d48c3f6 (integration notes, section
10.2).

What is closed and open:

- Closed: every target of the requirements at both grades, in the table
  below, except utilization.
- Open, in `signoff/pending`: utilization against the 60 to 62% band. The
  partition is at 62.3%, since the repairs added cells and the planned
  south band lengthens the writer's wires to buffer 0, and the top at
  57.9%, since the outline is the largest 3:1 rectangle under the 7 mm2 cap
  and leaves the strip 336 um high for a top derived to fill 290 um. Area
  recovery is deferred.
- Mutants: partition 28 of 30 and 18 of 20, top 26 of 30 (its bar) and 17 of 20 in
  r47. Every survivor but two has a written reason by its RTL line in
  runs/r44, under its release 1.5.1 number. Top 107
  (`rtl/lrx_sequencer.sv:280`, 108 in r44) has no test, though a legal
  stimulus probably exists, and the reason for top 8 (`rtl/lrx_skid.sv:29`,
  7 in r44) rests on the RTL's two-entry search. Top 108
  (`rtl/lrx_assembler.sv:245`) needs 32,768 pixels. Release 1.5.1's
  partition 110 (`rtl/lrx_search.sv:378`) is not in release 1.6's draw, so
  it still has no test.
- Not covered: the `clk_cfg` gate's enable in scan capture, and the fault
  coverage of capture as a whole, since the project has no pattern
  generation.
- Not checked: the kit's own metal and via decks on the merged GDS
  (sign-off's DRC passed at both levels), and density, since fill is the
  chip's.
- Weaknesses: the sequencer's use update relies on the flag table granting
  it within 11 cycles; a core reset now needs `clk_core` running, for up to
  three edges, to clear the calibration SRAMs' controls; the cap of 15 owed
  halvings and a core reset during a halving pass are not reached by any
  run; the record order case with a stopped ADC clock places the stop by a
  latency measured on the RTL; the bench checks the clear meeting a set in
  one cycle by sweeping its accesses, which assumes that the top delivers a
  read and a write taken at one AXI edge to the partition with equal delay;
  the bench's runs take about 40 s together, the sign-off's advised limit;
  the setup uncertainty stays at the locked floor of 0.24 ns; the power
  margins are narrow at 150 MHz (34.21 of 34.4 mW a partition, 179.33 of
  180.8 mW with the partitions); the top's `clk_core` registers arrive
  0.20 to 0.27 ns after the partitions'.

Releases 1.5.1 (commit 3073ea9, run r45), 1.5 (commit 1054787, run r43),
1.4 (layout commit 2b3290b, run r38), 1.3 (commit 8b003a9, run r33), 1.2
(commit f86d645, run r27) and 1.1 (commit c1c0a14, run r18) stay buildable
from their commits; none of them was rebuilt from its own commit in this
release's work. The grade is one variable, `LRX_GRADE` (150 by default, or
125), which the constraints, the flow and the project's own checks read;
sign-off takes it as `-D grade=N`. The port budgets are the requirements'
in ns at both grades (integration notes, section 5.1).

The block's GDS is unfilled, and the kit's density rules were not checked at
block level: fill is the chip's.

## Targets and results

The targets of the requirements are compared with the measured results of
the release run r47 at both grades in the following table, which
scripts/release_figures.py writes from the run's reports (`make
release-figures`). Flat timing reads both levels' sign-off netlists and
parasitics together.

<!-- generated by scripts/release_figures.py from release run r47 of commit cf020b1 -->

| Target | Required | Measured, 150 MHz | Measured, 125 MHz | Source |
|---|---|---|---|---|
| Sign-off verdict, partition / top | SIGNOFF PASS | SIGNOFF PASS / SIGNOFF PASS | SIGNOFF PASS / SIGNOFF PASS | sign-off (run r47) |
| Setup, partition | >= 0 | +0.545 ns | +0.907 ns | sign-off (run r47) |
| Setup, top | >= 0 | +0.198 ns | +1.531 ns | sign-off (run r47) |
| Setup, flat, func, slow | >= 0 | +0.320 ns (clk_core) | +1.653 ns (clk_core) | flat timing (run r47) |
| Hold, partition / top | >= 0 | +0.135 / +0.143 ns | +0.135 / +0.143 ns | sign-off (run r47) |
| Hold, flat, func / shift, fast | >= 0 | +0.109 (clk_core) / +0.066 ns (clk_core) | +0.109 (clk_core) / +0.066 ns (clk_core) | flat timing (run r47) |
| Recovery and removal, every reset tree, both corners and modes | >= 0 | worst recovery +1.165 ns (func slow, u_channel0.clk_core), removal +0.095 ns (shift fast, top.clk_cfg) | worst recovery +2.498 ns (func slow, u_channel0.clk_core), removal +0.095 ns (shift fast, top.clk_cfg) | flat timing (run r47) |
| Clock gate enables, setup slow / hold fast, partition and top | >= 0 | partition +1.145 / +0.179 ns (221 gates), top +0.627 / +0.258 ns (158 gates) | partition +1.811 / +0.179 ns (221 gates), top +1.960 / +0.258 ns (158 gates) | gating slack (run r47) |
| clk_core insertion | <= 5.1 ns | 2.348 ns top, 2.083 to 2.152 ns partitions | 2.348 ns top, 2.083 to 2.152 ns partitions | flat timing (run r47) |
| clk_core skew across partitions | <= 0.8 ns | 0.278 ns | 0.278 ns | flat timing (run r47) |
| clk_cfg insertion | <= 5.1 ns | 2.380 ns | 2.380 ns | flat timing (run r47) |
| clk_rx insertion / skew | <= 3.5 / 0.5 ns | 1.053 / 0.098 ns | 1.053 / 0.098 ns | flat timing (run r47) |
| Utilization | 62% (held to 60 to 62%) | partition 62.3% (listed miss), top 57.9% (listed miss) | partition 62.3% (listed miss), top 57.9% (listed miss) | check-targets (run r47) |
| Channels between partitions | <= 30 um | 20.00 um | 20.00 um | check-targets (run r47) |
| Static IR drop | <= 1% a level, 2% together | 0.036% + 0.165% = 0.200% | 0.030% + 0.137% = 0.167% | sign-off (run r47) |
| Outline | < 7 mm2, 3:1 | 6.998 mm2, 4,582.56 x 1,527.12 um (3.0008:1) | 6.998 mm2, 4,582.56 x 1,527.12 um (3.0008:1) | sign-off (run r47) |
| Pixel time at L = 12 | <= 8192 / L + 0.999 | 683 cycles | 683 cycles | bench, test=workload (run r47) |
| Blanking simulation | < 50,000 core cycles | 45,738 core cycles | 45,773 core cycles | bench, test=blanking (run r47) |
| DRC, LVS, router, antenna | clean | clean at both levels | clean at both levels | sign-off (run r47) |
| Coverage, lines and branches | >= 90% | 99.6% and 99.3% (top), 99.7% and 99.6% (partition) | 99.6% and 99.3% (top), 99.7% and 99.6% (partition) | sign-off (run r47) |
| Mutants caught, all / control | 85% / 70% | partition 28 of 30 / 18 of 20, top 26 of 30 / 17 of 20 | partition 28 of 30 / 18 of 20, top 26 of 30 / 17 of 20 | sign-off (run r47) |
| Power, workload | <= 34.4 mW a partition, 180.8 mW top with partitions | 34.21 mW a partition, 179.33 mW top with partitions | 28.51 mW a partition, 149.47 mW top with partitions | sign-off (run r47) |

The project's own checks in the same run are given in the following table,
written by the same script.

<!-- generated by scripts/release_figures.py from release run r47 of commit cf020b1 -->

| Check | Required | Result | Source |
|---|---|---|---|
| Scan shift, partition's chains | no mismatch | no mismatch in 1414 cycles | scan shift, build/scan_shift/lrx_channel (run r47) |
| Scan shift, top's chains with the partitions' | no mismatch | no mismatch in 1414 cycles | scan shift, build/scan_shift/through_top (run r47) |
| Scan shift, partition with one chain cut | must fail | failed on 1 chain | scan shift, build/scan_shift/lrx_channel_cut (run r47) |
| Scan shift, partition with its resets held active | must fail | failed on 4 chains | scan shift, build/scan_shift/lrx_channel_reset (run r47) |
| Four-state reset simulation, final netlists | no control output unknown | passed | four-state, build/four_state/final (run r47) |
| Four-state, netlist with a cut reset | must fail | failed (axi_bvalid is unknown) | four-state, build/four_state/cut_reset (run r47) |
| Spare cells, partition | >= 1% of the cell area, 80% of each unit's registers within 100 um of a complete unused cluster | 24 clusters, 384 cells, 6,053 um2, 1.06%, passed | spare report, build/checks/spares_lrx_channel.log (run r47) |
| Spare cells, top | >= 1% of the cell area, 80% of each unit's registers within 100 um of a complete unused cluster | 28 clusters, 504 cells, 7,519 um2, 1.42%, passed | spare report, build/checks/spares_eldana_lrx.log (run r47) |
| Spare report, partition with one cluster taken out | must fail | failed (cluster spare_record_writer_3 is missing) | spare report, build/checks/spares_fault.log (run r47) |

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | function, clocking, resets, blanking, floorplan derivation, budgets and verification |
| doc/interface.rst | ports, registers, protocols and the outcome where requests meet |
| doc/integration.rst | outline, pins, clocks, resets, timing, power and views for chip integration |
| doc/design_review.rst | review findings, their fixes and the runs that cover them |
| runs/ | the run table (`runs.csv`), the sign-off figures (`signoff.csv`) and the records of the runs that decided something |
| tools/README.rst | the synthesis, layout, simulation and equivalence tools, their versions and the steps each runs |

## Building and testing

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD's flow
platform for IHP SG13G2 under `$FLOW_HOME`, Verilator, Yosys, OpenROAD,
KLayout, Python 3 with pytest and numpy (`python3 -m pip install -r
requirements-model.txt`), the installed `signoff` command, which is the
project's sign-off, and the synthesis, place-and-route, simulation and
equivalence tools named in tools/README.rst. `make test` and `make signoff`
first check that all of these are present (`make prereqs`) and name what is
missing.

The test command is `make test`, which CI runs through `.ci/run`.

| Command | What it does |
|---|---|
| `make test` | the prerequisite check, model and script tests, the calibration SRAMs' control check and reset simulation, bench, mutants and coverage through `signoff`, the monitors, the four-state reset simulation on the RTL, the flow to GDS at both levels, the route check, the scan step's gate check on a floorplan that must fail, the four-state simulation of the final netlists, early sign-off on the placed levels, the floorplan check, the spare cell report and equivalence |
| `make flow` | the layout of both levels from the RTL into `build/LEVEL`, synthesis to GDS; a stage reruns only when its inputs' content changes |
| `make route-check` | each level's last router DRC report and its final setup and hold slack in every mode at both corners, failing on any violation that `signoff/pending` does not list, and a bad case that must fail |
| `make memory-controls calibration-reset` | the structural check that only clocked registers without asynchronous clears reach the calibration SRAMs' pins, with bad cases that must fail, and a simulation of core resets across a CAL_DATA write |
| `make signoff` | the prerequisite check, the flow, `signoff run` on the partition and on the top at the grade (`LRX_GRADE`, 150 by default), flat timing, the clock gates' enable slack, the target check, the scan shift and the four-state simulation on the final netlists, the monitors and the spare cell report |
| `make signoff-125` | `signoff run` on both levels of the built layout with the 125 MHz constraints, as each level's variant (`-D grade=125 -D variant=-125`), then flat timing, the clock gates' enable slack and the target check at 125 MHz |
| `make four-state four-state-final` | the four-state reset simulation on the RTL, and on the final netlists with a cut-reset copy that must fail |
| `make monitors` | every bench run with the configuration bridge's response monitor and the point buffers' read monitor bound in, and each monitor swapped, which must fail |
| `make port-slack` | the worst slack of each port group of the top on the hand-off views |
| `make handoff` | every hand-off view of both levels in `build/handoff/`, each read back |
| `make handoff-test` | each read-back of the hand-off shown failing on a damaged copy |
| `make views` | both levels' LEF abstracts and Liberty models at three corners |
| `make pictures` | placement, routed and congestion pictures of both levels |
| `make flat-timing check-targets` | flat timing across the hierarchy and the targets that `signoff` does not measure |
| `make scan-shift` | a shift through every chain of each level's final netlist and of the top with its partitions |
| `make spares` | the spare clusters of each level's final database against their plan, with the spares in use listed, the listed misses of `signoff/pending` shown failing without the list, and cases that must fail: one cluster taken out, one spare output loaded while its input stays tied, and a pending row on an item that passes |
| `make gating-slack` | each level's worst clock gate enable slack on the routed database and sign-off's parasitics, and cases that must fail |
| `make release-figures` | the README's and integration notes' tables of figures, from one release run's reports (`RELEASE_NAME` and `RELEASE_COMMIT` name the run and its commit, and `RELEASE_ALSO=125:-125` adds the 125 MHz grade) |
| `make scan-gate-fault` | the scan step on the partition's floorplan with one clock gate put back on `test_mode`, which must fail |

Build output goes to `build/`, which may be a link to a cache folder.
