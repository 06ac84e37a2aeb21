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
`eldana_lrx`. It holds 15 SRAMs. In the release run r45 the partition has
22,994 cells after synthesis of release 1.5's RTL and 28,856 placed, and the
top 15,736 and 26,103 of its own. Sign-off counts 104,015 logic cells in the
two levels together.

![Routed top with its four partitions](runs/eldana_lrx_route.png)

## Status

Release 1.5.1 is release 1.5's layout, signed off at the requirements'
125 MHz as well as at 150 MHz. Its release run r45 (runs/r45_release.rst)
was made from a clean checkout of commit 3073ea9 with an empty build
folder: `make signoff SIGNOFF_FLAGS=--record` (3,960 s), `make signoff-125
SIGNOFF_FLAGS=--record` (2,888 s) and `make handoff` (500 s), each with
status 0. Both levels give SIGNOFF PASS at both grades, with the frozen
check applicable and passing. The final DEFs are byte for byte those of
release 1.5's run r43 and the GDS equal r43's, so no mask changes. The
figures of this README and of the integration notes are r45's.

Release 1.5 itself is a metal-only change of release 1.4 (runs/r40 to r43,
integration notes section 10). Bit 4 of each channel's STATUS register
reads 1 once a placeholder has been written or a record dropped as late,
and ID reads 0x4C525802. Each partition took one spare flop and eight spare
gates, and the top three spare gates. No cell was added, removed, resized
or moved, and only Via1 to Metal5 differ from release 1.4's GDS. The new
flop stays off the scan chains, so 34 stuck-at faults per partition are not
tested in capture (specification section 9.4).

Release 1.5.1 also changes the following (doc/design_review.rst, section 9):

- `make signoff-125` signs off both levels at 125 MHz and runs flat
  timing, the clock gates' enable slack and the target check at that grade.
- The bench drives `test_mode` and checks scan capture in the reset_core
  run, and two new checks in the restart run blank single hops beside a
  record's arrival. Of the 15 mutants that survived release 1.5, 3 are now
  caught, and each of the other 12 has a reason in runs/r44 or is listed as
  a miss there.
- The spare report's 80% reach bar counts complete unused clusters again.
- Utilization is defined once (specification section 9.1), and every check
  gives the top 57.2%.

What is closed and open:

- Closed: every target of the requirements at both grades, in the table
  below.
- Open, in `signoff/pending`: after release 1.5's change only 76% of the
  top's bridge registers have a complete unused spare cluster within
  100 um, against a bar of 80% (86% as placed). A metal-only change cannot
  add a cluster, so the next spare plan must restore it.
- Mutants without a test: partition 110 and top 108, for which a legal
  stimulus probably exists but none was found, and top 7, whose reason rests
  on the RTL's two-entry search rather than on the specification. Top 109
  needs 32,768 pixels, beyond the bench's run time. The top is at its bar of
  26 of 30.
- Not covered: the new flop's faults and the `clk_cfg` gate's enable in scan
  capture, and the fault coverage of capture as a whole, since the project
  has no pattern generation.
- Not checked: the kit's own metal and via decks on the merged GDS
  (sign-off's DRC passed at both levels), and density, since fill is the
  chip's.
- Weaknesses: aging intervals below 9 are not verified, and at 1 a bench
  probe saw 6 halvings in 13 pixels (specification section 5.1); the
  sequencer's use update relies on the flag table granting it within 11
  cycles; the bench checks the clear meeting a set in one cycle by sweeping
  its accesses, which assumes that the top delivers a read and a write taken
  at one AXI edge to the partition with equal delay; one gate of the
  partition's read select is taken from a cluster 92 um away; the top's
  registers still arrive about 0.1 ns after the partitions'; the bench's
  runs take 50 to 60 s together, over the 40 s that sign-off advises; the
  setup uncertainty stays at the locked floor of 0.24 ns.

Releases 1.5 (commit 1054787, run r43), 1.4 (layout commit 2b3290b, run
r38), 1.3 (commit 8b003a9, run r33), 1.2 (commit f86d645, run r27) and 1.1
(commit c1c0a14, run r18) stay buildable from their commits; none of them
was rebuilt from its own commit in this release's work, though the release
run rebuilt release 1.4's layout as its base. The grade is one variable,
`LRX_GRADE` (150 by default, or 125), which the constraints, the flow and
the project's own checks read; sign-off takes it as `-D grade=N`. The port
budgets are the requirements' in ns at both grades (integration notes,
section 5.1).

The block's GDS is unfilled, and the kit's density rules were not checked at
block level: fill is the chip's.

## Targets and results

The targets of the requirements are compared with the measured results of
the release run r45 at both grades in the following table, which
scripts/release_figures.py writes from the run's reports (`make
release-figures`). Flat timing reads both levels' sign-off netlists and
parasitics together.

<!-- generated by scripts/release_figures.py from release run r45 of commit 3073ea9 -->

| Target | Required | Measured, 150 MHz | Measured, 125 MHz | Source |
|---|---|---|---|---|
| Sign-off verdict, partition / top | SIGNOFF PASS | SIGNOFF PASS / SIGNOFF PASS | SIGNOFF PASS / SIGNOFF PASS | sign-off (run r45) |
| Setup, partition | >= 0 | +0.585 ns | +1.679 ns | sign-off (run r45) |
| Setup, top | >= 0 | +0.281 ns | +1.614 ns | sign-off (run r45) |
| Setup, flat, func, slow | >= 0 | +0.308 ns (clk_core) | +1.641 ns (clk_core) | flat timing (run r45) |
| Hold, partition / top | >= 0 | +0.130 / +0.128 ns | +0.130 / +0.128 ns | sign-off (run r45) |
| Hold, flat, func / shift, fast | >= 0 | +0.116 (clk_core) / +0.099 ns (clk_core) | +0.116 (clk_core) / +0.099 ns (clk_core) | flat timing (run r45) |
| Recovery and removal, every reset tree, both corners and modes | >= 0 | worst recovery +1.378 ns (func slow, u_channel2.clk_core), removal +0.252 ns (func fast, u_channel0.clk_core) | worst recovery +2.711 ns (func slow, u_channel2.clk_core), removal +0.252 ns (func fast, u_channel0.clk_core) | flat timing (run r45) |
| Clock gate enables, setup slow / hold fast, partition and top | >= 0 | partition +1.065 / +0.178 ns (228 gates), top +0.770 / +0.319 ns (155 gates) | partition +1.731 / +0.178 ns (228 gates), top +2.103 / +0.319 ns (155 gates) | gating slack (run r45) |
| clk_core insertion | <= 5.1 ns | 1.937 ns top, 1.827 to 1.846 ns partitions | 1.937 ns top, 1.827 to 1.846 ns partitions | flat timing (run r45) |
| clk_core skew across partitions | <= 0.8 ns | 0.195 ns | 0.195 ns | flat timing (run r45) |
| clk_cfg insertion | <= 5.1 ns | 2.005 ns | 2.005 ns | flat timing (run r45) |
| clk_rx insertion / skew | <= 3.5 / 0.5 ns | 1.021 / 0.060 ns | 1.021 / 0.060 ns | flat timing (run r45) |
| Utilization | 62% | partition 61.8%, top 57.2% | partition 61.8%, top 57.2% | check-targets (run r45) |
| Channels between partitions | <= 30 um | 20.00 um | 20.00 um | check-targets (run r45) |
| Static IR drop | <= 1% a level, 2% together | 0.034% + 0.212% = 0.246% | 0.028% + 0.177% = 0.205% | sign-off (run r45) |
| Outline | < 7 mm2, 3:1 | 6.998 mm2, 4,582.56 x 1,527.12 um (3.0008:1) | 6.998 mm2, 4,582.56 x 1,527.12 um (3.0008:1) | sign-off (run r45) |
| Pixel time at L = 12 | <= 8192 / L + 0.999 | 683 cycles | 683 cycles | bench, test=workload (run r45) |
| Blanking simulation | < 50,000 core cycles | 45,738 core cycles | 45,771 core cycles | bench, test=blanking (run r45) |
| DRC, LVS, router, antenna | clean | clean at both levels | clean at both levels | sign-off (run r45) |
| Coverage, lines and branches | >= 90% | 99.6% and 99.3% (top), 99.7% and 99.6% (partition) | 99.6% and 99.3% (top), 99.7% and 99.6% (partition) | sign-off (run r45) |
| Mutants caught, all / control | 85% / 70% | partition 28 of 30 / 17 of 20, top 26 of 30 / 17 of 20 | partition 28 of 30 / 17 of 20, top 26 of 30 / 17 of 20 | sign-off (run r45) |
| Power, workload | <= 34.4 mW a partition, 180.8 mW top with partitions | 32.39 mW a partition, 171.59 mW top with partitions | 27.00 mW a partition, 143.02 mW top with partitions | sign-off (run r45) |

The project's own checks in the same run are given in the following table,
written by the same script.

<!-- generated by scripts/release_figures.py from release run r45 of commit 3073ea9 -->

| Check | Required | Result | Source |
|---|---|---|---|
| Scan shift, partition's chains | no mismatch | no mismatch in 1410 cycles | scan shift, build/scan_shift/lrx_channel (run r45) |
| Scan shift, top's chains with the partitions' | no mismatch | no mismatch in 1410 cycles | scan shift, build/scan_shift/through_top (run r45) |
| Scan shift, partition with one chain cut | must fail | failed on 1 chain | scan shift, build/scan_shift/lrx_channel_cut (run r45) |
| Scan shift, partition with its resets held active | must fail | failed on 4 chains | scan shift, build/scan_shift/lrx_channel_reset (run r45) |
| Four-state reset simulation, final netlists | no control output unknown | passed | four-state, build/four_state/final (run r45) |
| Four-state, netlist with a cut reset | must fail | failed (axi_bvalid is unknown) | four-state, build/four_state/cut_reset (run r45) |
| Spare cells, partition | >= 1% of the cell area, 80% of each unit's registers within 100 um of a complete unused cluster | 23 clusters, 368 cells, 5,801 um2, 1.02%, passed | spare report, build/checks/spares_lrx_channel.log (run r45) |
| Spare cells, top | >= 1% of the cell area, 80% of each unit's registers within 100 um of a complete unused cluster | 28 clusters, 504 cells, 7,519 um2, 1.45%, passed, listed miss bridge at 76% | spare report, build/checks/spares_eldana_lrx.log (run r45) |
| Spare report, partition with one cluster taken out | must fail | failed (cluster spare_record_writer_3 is missing) | spare report, build/checks/spares_fault.log (run r45) |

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
