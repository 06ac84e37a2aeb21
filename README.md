# Eldana-LRX

Eldana-LRX is the four-channel receiver and range-unwrapping block of a
frequency-hopped AMCW lidar SoC, on IHP SG13G2 at a 150 MHz core clock. Each
channel integrates its ADC samples against the current laser hop, converts I
and Q to phase and amplitude, corrects them from a calibration table and
tests 1,024 range candidates over the eight hops of each pixel. The top
issues the hops, avoids frequencies that show interference, streams one
point per channel and pixel to the SoC's DMA, serves a 32-bit AXI4-Lite port
at half the core clock and carries the SoC's 144-bit frame bus across in two
register stages.

The block has two levels: the partition `lrx_channel`, hardened once and
placed four times (the two eastern copies mirrored), and the top
`eldana_lrx`. It holds 15 SRAMs. In the release run r43 the partition has
22,994 cells after synthesis of release 1.5's RTL and 28,856 placed, and the
top 15,736 and 26,103 of its own. Sign-off counts 104,015 logic cells in the
two levels together.

![Routed top with its four partitions](runs/eldana_lrx_route.png)

## Status

Release 1.5 is a metal-only change of release 1.4. Its layout is built by
commit 1054787 in the release run r43 (runs/r43_release.rst): one `make
signoff SIGNOFF_FLAGS=--record` from a clean checkout with an empty build
folder, then `make handoff`, which took 4,628 s in all. The flow first
rebuilds release 1.4's layout of both levels (commit 2b3290b, run r38) from
release 1.4's RTL files, kept in `rtl/release_1_4`, and its DEFs equal those
of run r38. It then makes the change on that layout with release 1.4's spare
cells alone. Both levels give SIGNOFF PASS at 150 MHz, with the frozen check
applicable and passing, and flat timing, the clock gates' enable slack, the
paths through the change, the target check, the scan shift, the four-state
runs, the monitors, the spare report and the hand-off passed in the same
run. `signoff/pending` is empty. The figures of this README and of the
integration notes are that run's.

The change asked by the SoC's firmware:

- Bit 4 of each channel's STATUS register reads 1 once a placeholder has
  been written or a record dropped as late, and is cleared by writing 1 to
  it, also by a broadcast write to 0x1418. A set in the cycle of a clear
  wins. The channel reset keeps it and the core reset clears it (interface
  document, sections 3.2, 5 and 6).
- ID reads 0x4C525802. Its low byte is the layout's revision, which every
  metal fix raises.

How it was made (runs/r40 plan and review, r41 deciding runs, r42 change
record, integration notes section 10):

- A change stage of each level finds the nets that it taps by their logic
  function in the base netlist, each proved over every value of its inputs,
  and wires the nearest free spares to them. Each partition takes one spare
  flop and eight spare gates, and the top three spare gates. Only the
  touched nets are routed again, with metal bridges for antennas.
- No cell is added, removed, resized or moved at either level, fill
  included. The mask list of the hand-off gives Via1, Metal2, Via2, Metal3,
  Via3, Metal4, Via4 and Metal5 as the only layers that differ from release
  1.4's GDS, at both levels.
- The new flop takes a clk_core leaf with room and the core reset of the
  register that it feeds. Its worst hold path meets by 0.226 ns at the fast
  corner, and every path through the change meets setup by at least 2.026 ns.
- The flop stays off the scan chains, so 34 stuck-at faults per partition
  are not tested in capture (specification section 9.4).

The release also answers the findings of release 1.4's review
(doc/design_review.rst, section 8): the generated tables name the release
run and its commit instead of a build folder, and the top's IR drop rise of
release 1.4 is traced to channel 0's ADC port buffers (runs/r39).

What is closed and open:

- Closed: every target of the requirements at 150 MHz, in the table below,
  on the changed layout.
- Not rebuilt: the 125 MHz grade was last signed off on release 1.2's
  layout (r27). A 125 MHz sign-off of both levels is a second whole
  sign-off run, which was not made for release 1.4 or 1.5, and the `-125`
  rows of runs/signoff.csv are release 1.2's.
- Not covered: the new flop's faults and the `clk_cfg` gate's enable in scan
  capture, and the fault coverage of capture as a whole, since the project
  has no pattern generation.
- Not checked: the kit's own metal and via decks on the merged GDS
  (sign-off's DRC passed at both levels), and density, since fill is the
  chip's.
- Weaknesses: the bench checks the clear meeting a set in one cycle by
  sweeping its accesses, which assumes that the top delivers a read and a
  write taken at one AXI edge to the partition with equal delay; one gate of
  the partition's read select is taken from a cluster 92 um away; after the
  change the top's bridge unit has a complete unused spare cluster within
  100 um for only 76% of its registers (86% as placed); the top's registers
  still arrive about 0.1 ns after the partitions'; the bench does not drive
  `test_mode`; the setup uncertainty stays at the locked floor of 0.24 ns.

Releases 1.4 (layout commit 2b3290b, run r38), 1.3 (commit 8b003a9, run
r33), 1.2 (commit f86d645, run r27) and 1.1 (commit c1c0a14, run r18) stay
buildable from their commits; none of them was rebuilt from its own commit
in this release's work, though the release run rebuilt release 1.4's layout
as its base. The grade is one variable, `LRX_GRADE` (150 by default, or
125), which the constraints, the flow and the project's own checks read;
sign-off takes it as `-D grade=N`. The port budgets stay in ns at both
grades.

The block's GDS is unfilled, and the kit's density rules were not checked at
block level: fill is the chip's.

## Targets and results

The targets of the requirements are compared with the measured results of
the release run r43 at 150 MHz in the following table, which
scripts/release_figures.py writes from the run's reports (`make
release-figures`). Flat timing reads both levels' sign-off netlists and
parasitics together.

<!-- generated by scripts/release_figures.py from release run r43 of commit 1054787 -->

| Target | Required | Measured | Source |
|---|---|---|---|
| Sign-off verdict, partition / top | SIGNOFF PASS | SIGNOFF PASS / SIGNOFF PASS | sign-off (run r43) |
| Setup, partition | >= 0 | +0.585 ns | sign-off (run r43) |
| Setup, top | >= 0 | +0.281 ns | sign-off (run r43) |
| Setup, flat, func, slow | >= 0 | +0.308 ns (clk_core) | flat timing (run r43) |
| Hold, partition / top | >= 0 | +0.130 / +0.128 ns | sign-off (run r43) |
| Hold, flat, func / shift, fast | >= 0 | +0.116 (clk_core) / +0.099 ns (clk_core) | flat timing (run r43) |
| Recovery and removal, every reset tree, both corners and modes | >= 0 | worst recovery +1.378 ns (func slow, u_channel2.clk_core), removal +0.252 ns (func fast, u_channel0.clk_core) | flat timing (run r43) |
| Clock gate enables, setup slow / hold fast, partition and top | >= 0 | partition +1.065 / +0.178 ns (228 gates), top +0.770 / +0.319 ns (155 gates) | gating slack (run r43) |
| clk_core insertion | <= 5.1 ns | 1.937 ns top, 1.827 to 1.846 ns partitions | flat timing (run r43) |
| clk_core skew across partitions | <= 0.8 ns | 0.195 ns | flat timing (run r43) |
| clk_cfg insertion | <= 5.1 ns | 2.005 ns | flat timing (run r43) |
| clk_rx insertion / skew | <= 3.5 / 0.5 ns | 1.021 / 0.060 ns | flat timing (run r43) |
| Utilization | 62% | partition 61.8%, top 51.9% | check-targets (run r43) |
| Channels between partitions | <= 30 um | 20.00 um | check-targets (run r43) |
| Static IR drop | <= 1% a level, 2% together | 0.034% + 0.212% = 0.246% | sign-off (run r43) |
| Outline | < 7 mm2, 3:1 | 6.998 mm2, 4,582.56 x 1,527.12 um (3.0008:1) | sign-off (run r43) |
| Pixel time at L = 12 | <= 8192 / L + 0.999 | 683 cycles | bench, test=workload (run r43) |
| Blanking simulation | < 50,000 core cycles | 45,738 core cycles | bench, test=blanking (run r43) |
| DRC, LVS, router, antenna | clean | clean at both levels | sign-off (run r43) |
| Coverage, lines and branches | >= 90% | 99.4% and 98.8% (top), 99.4% and 98.9% (partition) | sign-off (run r43) |
| Mutants caught, all / control | 85% / 70% | partition 27 of 30 / 16 of 20, top 26 of 30 / 16 of 20 | sign-off (run r43) |
| Power, workload | <= 34.4 mW a partition, 180.8 mW top with partitions | 32.39 mW a partition, 171.59 mW top with partitions | sign-off (run r43) |

The project's own checks in the same run are given in the following table,
written by the same script.

<!-- generated by scripts/release_figures.py from release run r43 of commit 1054787 -->

| Check | Required | Result | Source |
|---|---|---|---|
| Scan shift, partition's chains | no mismatch | no mismatch in 1410 cycles | scan shift, build/scan_shift/lrx_channel (run r43) |
| Scan shift, top's chains with the partitions' | no mismatch | no mismatch in 1410 cycles | scan shift, build/scan_shift/through_top (run r43) |
| Scan shift, partition with one chain cut | must fail | failed on 1 chain | scan shift, build/scan_shift/lrx_channel_cut (run r43) |
| Scan shift, partition with its resets held active | must fail | failed on 4 chains | scan shift, build/scan_shift/lrx_channel_reset (run r43) |
| Four-state reset simulation, final netlists | no control output unknown | passed | four-state, build/four_state/final (run r43) |
| Four-state, netlist with a cut reset | must fail | failed (axi_bvalid is unknown) | four-state, build/four_state/cut_reset (run r43) |
| Spare cells, partition | >= 1% of the cell area, 80% of each unit's registers within 100 um | 23 clusters, 368 cells, 5,801 um2, 1.02%, passed | spare report, build/checks/spares_lrx_channel.log (run r43) |
| Spare cells, top | >= 1% of the cell area, 80% of each unit's registers within 100 um | 28 clusters, 504 cells, 7,519 um2, 1.45%, passed | spare report, build/checks/spares_eldana_lrx.log (run r43) |
| Spare report, partition with one cluster taken out | must fail | failed (cluster spare_record_writer_3 is missing) | spare report, build/checks/spares_fault.log (run r43) |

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
| `make test` | the prerequisite check, model and script tests, bench, mutants and coverage through `signoff`, the monitors, the four-state reset simulation on the RTL, the flow to GDS at both levels with the metal-only change, the scan step's gate check on a floorplan that must fail, the four-state simulation of the final netlists, early sign-off on the placed levels, the floorplan check, the spare cell report, the mask list's moved-cell case and equivalence |
| `make flow` | release 1.4's layout of both levels from its RTL in `build/base`, then release 1.5's metal-only change on it into `build/LEVEL`; a stage reruns only when its inputs' content changes |
| `make signoff` | the prerequisite check, the flow, `signoff run` on the partition and on the top at the grade (`LRX_GRADE`, 150 by default), flat timing, the clock gates' enable slack, the paths through the change, the target check, the scan shift and the four-state simulation on the final netlists, the monitors and the spare cell report |
| `make signoff-125` | `signoff run` on both levels of the built layout with the 125 MHz constraints, as each level's variant (`-D grade=125 -D variant=-125`) |
| `make four-state four-state-final` | the four-state reset simulation on the RTL, and on the final netlists with a cut-reset copy that must fail |
| `make monitors` | every bench run with the configuration bridge's response monitor and the point buffers' read monitor bound in, and each monitor swapped, which must fail |
| `make port-slack` | the worst slack of each port group of the top on the hand-off views |
| `make handoff` | every hand-off view of both levels in `build/handoff/`, each read back, and the mask list of each level against release 1.4's GDS |
| `make handoff-test` | each read-back of the hand-off shown failing on a damaged copy |
| `make mask-list-fault` | the mask list shown failing on the base GDS with one standard cell moved |
| `make change-paths change-wires` | the worst setup and hold path through each net of the metal-only change, and the routed length of its nets before and after |
| `make views` | both levels' LEF abstracts and Liberty models at three corners |
| `make pictures` | placement, routed and congestion pictures of both levels |
| `make flat-timing check-targets` | flat timing across the hierarchy and the targets that `signoff` does not measure |
| `make scan-shift` | a shift through every chain of each level's final netlist and of the top with its partitions |
| `make spares` | the spare clusters of each level's final database against their plan, with the spares in use listed, and two bad layouts that must fail: one cluster taken out, and one spare output loaded while its input stays tied |
| `make gating-slack` | each level's worst clock gate enable slack on the routed database and sign-off's parasitics, and cases that must fail |
| `make release-figures` | the README's and integration notes' tables of figures, from one release run's reports (`RELEASE_NAME` and `RELEASE_COMMIT` name the run and its commit) |
| `make scan-gate-fault` | the scan step on the partition's floorplan with one clock gate put back on `test_mode`, which must fail |

Build output goes to `build/`, which may be a link to a cache folder.
