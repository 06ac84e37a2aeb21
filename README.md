# Eldana-LRX

Eldana-LRX is the four-channel receiver and range-unwrapping block of a
frequency-hopped AMCW lidar SoC, on IHP SG13G2 at a 125 MHz core clock. Each
channel integrates its ADC samples against the current laser hop, converts I
and Q to phase and amplitude, corrects them from a calibration table and
tests 1,024 range candidates over the eight hops of each pixel. The top
issues the hops, avoids frequencies that show interference, streams one
point per channel and pixel to the SoC's DMA, serves a 32-bit AXI4-Lite port
at half the core clock and carries the SoC's 144-bit frame bus across in two
register stages.

The block has two levels: the partition `lrx_channel`, hardened once and
placed four times, and the top `eldana_lrx`. It holds 15 SRAMs and about
117,000 logic cells.

![Routed top with its four partitions](runs/eldana_lrx_route.png)

## Status

The partition is signed off: `signoff run signoff/lrx_channel.toml` gave
SIGNOFF PASS (run r12). The top is **not signed off**. Its whole run (r12)
failed three items. Two were configuration faults, fixed since and passed
by `signoff run --only structure,crossings` on the same layout. The third,
the mutant bar, stays open in `signoff/pending` (24 of 30 caught against a
bar of 26). No whole run of the top has been made since those two fixes.

The project's own checks that stay open are listed in `signoff/pending`
under keys without a colon: the partition's utilization and two figures of
flat timing. The README's figures come from the runs named in the table,
made on the layout of commit afdfc9a.

The RTL is frozen at commit 36db518 (runs/r13_rtl_freeze.rst). The scan
shift has been simulated through every chain of the netlists written at
stitching, at each level and through the top, and not yet on the final
netlists.

## Targets and results

The targets of the requirements are compared with the measured results in
the following table. Flat timing reads both levels' sign-off netlists and
parasitics together (`make flat-timing`, `make check-targets`).

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup, slow corner, partition | >= 0 | +1.364 ns | r12 sign-off |
| Setup, slow corner, top | >= 0 | +0.247 ns (flat +0.192 ns) | r12 sign-off, flat timing |
| Hold, fast corner, partition / top | >= 0 | +0.137 / +0.091 ns | r12 sign-off |
| Hold, flat, shift mode, fast corner | >= 0 | **-0.071 ns** (open) | flat timing |
| Recovery and removal, every reset tree, both corners and modes | >= 0 | recovery +2.152 ns, removal +0.198 ns (func; resets held in shift) | flat timing |
| clk_core insertion | <= 5.1 ns | 2.34 ns top, 1.93 to 2.01 ns partitions | flat timing |
| clk_core skew across partitions | <= 0.8 ns | 0.322 ns | flat timing |
| clk_cfg insertion | <= 5.1 ns | 3.32 ns | flat timing |
| clk_rx insertion / skew | <= 3.5 / 0.5 ns | 0.71 / 0.033 ns | flat timing |
| Utilization | 62% | partition **65.3%** (open), top 42.8% | check-targets |
| Channels between partitions | <= 30 um | 20 um | check-targets |
| Static IR drop | <= 1% a level, 2% together | 0.029% + 0.046% = 0.075% | r12 sign-off |
| Outline | < 7 mm2, 3:1 | 6.888 mm2, 4,544.16 x 1,515.78 um (2.998) | r12 sign-off |
| Pixel time at L = 12 | <= 8192 / L + 0.999 | 683 cycles | bench run test=workload |
| Blanking simulation | < 50,000 core cycles | 49,618 | bench run test=blanking |
| DRC, LVS, router, antenna | clean | clean at both levels | r12 sign-off |
| Coverage, lines and branches | >= 90% | 99.2% and 99.0% (top), 99.4% and 99.4% (partition) | signoff coverage |
| Mutants, all / control | 26 of 30 / 14 of 20 | partition 29 / 15, top **24** / 16 (open) | signoff mutants |
| Power, workload | | 198.98 mW top with partitions, 40.72 mW a partition | r12 sign-off |

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | function, clocking, resets, blanking, floorplan derivation and budgets |
| doc/interface.rst | ports, registers, protocols and the outcome where requests meet |
| doc/design_review.rst | review findings, their fixes and the runs that cover them |
| runs/ | the run table (`runs.csv`) and the records of the runs that decided something |
| tools/README.rst | the synthesis, layout, simulation and equivalence tools, their versions and the steps each runs |

## Building and testing

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD's flow
platform for IHP SG13G2 under `$FLOW_HOME`, Verilator, Yosys, OpenROAD,
KLayout, Python 3 with pytest and numpy, the installed `signoff` command,
which is the project's sign-off, and the synthesis, place-and-route,
simulation and equivalence tools named in tools/README.rst.

The test command is `make test`, which CI runs through `.ci/run`.

| Command | What it does |
|---|---|
| `make test` | model and script tests, bench, coverage and mutants through `signoff`, the four-state reset simulation, the flow to GDS at both levels, early sign-off on the placed levels, the floorplan check and equivalence |
| `make flow` | both levels from RTL to GDS; a stage reruns only when its inputs' content changes |
| `make signoff` | the flow, then `signoff run` on the partition and on the top |
| `make views` | the partition's LEF and its Liberty at three corners |
| `make flat-timing check-targets` | flat timing across the hierarchy and the targets that `signoff` does not measure |
| `python3 scripts/scan_shift.py` | a shift through every scan chain of a stitched netlist (tests/scan) |

Build output goes to `build/`, which may be a link to a cache folder.
