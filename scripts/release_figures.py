#!/usr/bin/env python3
# ============================================================================
# release_figures.py : hand-off tables from one run's reports
# ============================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_targets  # noqa: E402

PARTITION = "lrx_channel"
TOP = "eldana_lrx"
LEVELS = (PARTITION, TOP)
COPIES = ("u_channel0", "u_channel1", "u_channel2", "u_channel3")
RX_CLOCKS = ("clk_rx0", "clk_rx1", "clk_rx2", "clk_rx3")
MODES = ("func", "shift")
CORNER_NAMES = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# Workload power, specification section 10.6
POWER_LIMIT_MW = {PARTITION: 34.4, TOP: 180.8}

# Blanking run length, specification section 12.3
BLANKING_MAX_CYCLES = 50000

# Power groups and levels must add up to within 1%
POWER_TOLERANCE = 0.01

# Shift runs of the scan test: the chains as built, then the two cases that
# must fail
SCAN_RUNS = (("lrx_channel", "partition's chains", True), ("through_top", "top's chains with the partitions'", True),
             ("lrx_channel_cut", "partition with one chain cut", False),
             ("lrx_channel_reset", "partition with its resets held active", False))


class Missing(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_text(path, what):
    if not os.path.isfile(path):
        raise Missing(f"{what} {path} is missing")
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        raise Missing(f"{what} {path} is empty")
    return text


class Report:
    """One level's sign-off report: verdict, figures and check items."""

    def __init__(self, path, level):
        self.path = path
        self.level = level
        try:
            data = json.loads(read_text(path, f"sign-off report of {level}"))
        except json.JSONDecodeError as error:
            raise Missing(f"sign-off report {path} is not JSON: {error}")
        for key in ("verdict", "figures", "checks"):
            if key not in data:
                raise Missing(f"sign-off report {path} has no {key}")
        self.verdict = data["verdict"]
        self.figures = data["figures"]
        self.checks = data["checks"]

    def figure(self, name):
        value = self.figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise Missing(f"sign-off report of {self.level} has no figure {name}")
        return float(value)

    def check(self, name):
        check = self.checks.get(name)
        if not isinstance(check, dict) or "status" not in check or "items" not in check:
            raise Missing(f"sign-off report of {self.level} has no check {name}")
        return check

    def item(self, check, name):
        for item in self.check(check)["items"]:
            if item.get("name") == name:
                return item
        raise Missing(f"sign-off report of {self.level} has no item {check}:{name}")

    def item_number(self, check, name, pattern):
        text = self.item(check, name).get("text", "")
        match = re.search(pattern, text)
        if not match:
            raise Missing(f"sign-off report of {self.level}: {check}:{name} not understood: {text[:80]}")
        return match.groups()


def read_summaries(path):
    """Worst path lines of the flat timing table, by mode, corner, check and clock."""
    paths = {}
    pattern = re.compile(r"^#\s+(\w+)\.(\w+)\.(setup|hold)_path\.(\S+)\s+(-?[0-9.]+)\s+"
                         r"(\S+) \((\S+)\) -> (\S+) \((\S+)\)$")
    for line in read_text(path, "flat timing table").splitlines():
        if not re.match(r"^#\s+\w+\.\w+\.(setup|hold)_path\.", line):
            continue
        match = pattern.match(line.strip())
        if not match:
            raise Missing(f"{path}: path line not understood: {line.strip()}")
        mode, corner, kind, clock, slack, start, _, end, _ = match.groups()
        paths[(mode, corner, kind, clock)] = (float(slack), start, end)
    return paths


def read_check_targets(path):
    """Rows of the target check's output: state, figure and target by key."""
    rows = {}
    for line in read_text(path, "target check output").splitlines():
        if not line.startswith("check_targets/"):
            continue
        fields = re.split(r"\s{2,}", line.strip())
        if len(fields) < 3:
            raise Missing(f"{path}: line not understood: {line.strip()}")
        key, state, figure = fields[:3]
        rows[key] = (state, figure)
    if not rows:
        raise Missing(f"target check output {path} has no rows")
    return rows


def read_gating(path):
    """Worst enable check of each level and corner."""
    rows = {}
    for number, line in enumerate(read_text(path, "gating slack table").splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 8:
            raise Missing(f"{path} line {number} not understood: {line.strip()}")
        level, corner, check, gates, wrapper, synthesis, slack, endpoint = words
        try:
            rows[(level, corner)] = (check, int(gates), int(wrapper), int(synthesis), float(slack), endpoint)
        except ValueError:
            raise Missing(f"{path} line {number} has no number: {line.strip()}")
    return rows


def read_scan(folder):
    """Shift cycles of a finished shift simulation, and the chains that mismatched."""
    text = read_text(os.path.join(folder, "sim.log"), "scan shift log")
    done = re.search(r"^SHIFT DONE (\d+) cycles", text, re.M)
    if not done:
        raise Missing(f"scan shift in {folder} did not finish")
    return int(done.group(1)), len(set(re.findall(r"^MISMATCH port (\d+)", text, re.M)))


def read_spares(path):
    """Clusters, spare area and share of the spare report of one level, which must have passed."""
    text = read_text(path, "spare report")
    amount = re.search(r"^spares: (\d+) clusters planned, (\d+) spare cells, ([0-9.]+) um2, ([0-9.]+)% of",
                       text, re.M)
    if not amount:
        raise Missing(f"{path}: no amount line in the spare report")
    passed = re.search(r"^spares: \S+ (passed|FAILED)(?:, listed misses open: (\d+))?$", text, re.M)
    if not passed:
        raise Missing(f"{path}: no verdict in the spare report")
    listed = re.findall(r"^spares: OPEN spares/\S+/(\S+) \(pending\): unit \S+: (\d+)% ", text, re.M)
    if len(listed) != int(passed.group(2) or 0):
        raise Missing(f"{path}: {passed.group(2) or 0} listed misses counted, {len(listed)} read")
    return int(amount.group(1)), int(amount.group(2)), float(amount.group(3)), float(amount.group(4)), \
        passed.group(1) == "passed", listed


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

class Run:
    """One grade's reports of a release run. The variant's suffix names its
    sign-off, flat timing, gating slack and target check folders; the scan,
    four-state and spare runs belong to the first grade alone."""

    def __init__(self, folder, name, flat_folder=None, gating_folder=None, variant=""):
        self.folder = folder
        self.name = name
        self.variant = variant
        flat = flat_folder or os.path.join(folder, f"flat{variant}")
        gating = gating_folder or os.path.join(folder, f"gating{variant}")
        self.reports = {level: Report(os.path.join(folder, "signoff", f"{level}{variant}", "report.json"), level)
                        for level in LEVELS}
        try:
            self.timing = check_targets.read_flat_timing(os.path.join(flat, "flat_timing.txt"))
            self.trees = check_targets.read_reset_trees(os.path.join(flat, "reset_trees.txt"))
        except check_targets.InputError as error:
            raise Missing(str(error))
        self.paths = read_summaries(os.path.join(flat, "flat_timing.txt"))
        self.targets = read_check_targets(os.path.join(folder, "checks", f"check_targets{variant}.txt"))
        self.gating = read_gating(os.path.join(gating, "gating_slack.txt"))
        if variant:
            return
        self.scan = {run: read_scan(os.path.join(folder, "scan_shift", run)) for run, _, _ in SCAN_RUNS}
        self.spares = {level: read_spares(os.path.join(folder, "checks", f"spares_{level}.log"))
                       for level in LEVELS}
        self.spares_fault = read_text(os.path.join(folder, "checks", "spares_fault.log"),
                                      "spare report of the layout with a cluster taken out")
        self.four_state = {
            "final": read_text(os.path.join(folder, "four_state", "final", "four_state.log"), "four-state log"),
            "cut_reset": read_text(os.path.join(folder, "four_state", "cut_reset", "four_state.log"),
                                   "four-state log of the cut netlist"),
        }

    def source(self, what):
        return f"{what} (run {self.name})"

    def flat(self, key):
        if key not in self.timing:
            raise Missing(f"flat timing has no {key}")
        if self.timing[key] is None:
            raise Missing(f"flat timing timed nothing for {key}")
        return self.timing[key]

    def flat_worst(self, mode, corner, kind):
        prefix = f"{mode}.{corner}.{kind}_wns_ns."
        values = {key[len(prefix):]: value for key, value in self.timing.items() if key.startswith(prefix)}
        if not values:
            raise Missing(f"flat timing has no {mode} {corner} {kind} figures")
        if any(value is None for value in values.values()):
            raise Missing(f"flat timing has an untimed clock in {mode} {corner} {kind}")
        clock = min(values, key=values.get)
        return values[clock], clock

    def path(self, mode, corner, kind, clock):
        key = (mode, corner, kind, clock)
        if key not in self.paths:
            raise Missing(f"flat timing table has no worst {kind} path of {clock} in {mode} {corner}")
        return self.paths[key]

    def clocks(self, mode):
        prefix = f"{mode}.slow.setup_wns_ns."
        clocks = sorted(key[len(prefix):] for key in self.timing if key.startswith(prefix))
        if not clocks:
            raise Missing(f"flat timing has no clocks in {mode}")
        return clocks

    def tree_rows(self, mode, corner):
        rows = self.trees.get((mode, corner))
        if not rows:
            raise Missing(f"reset tree table has no {mode} {corner} rows")
        return rows

    def target(self, key):
        if key not in self.targets:
            raise Missing(f"target check output has no {key}")
        return self.targets[key]

    def gate(self, level, corner):
        if (level, corner) not in self.gating:
            raise Missing(f"gating slack table has no {level} {corner} row")
        return self.gating[(level, corner)]


# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

def ns(value):
    return f"{value:.3f}"


def signed(value):
    return f"{value:+.3f} ns"


def grouped(value, digits):
    return f"{value:,.{digits}f}"


def span(values):
    low, high = min(values), max(values)
    return ns(low) if f"{low:.3f}" == f"{high:.3f}" else f"{ns(low)} to {ns(high)}"


def rst_table(header, rows):
    """A simple reStructuredText table; no first cell may be empty."""
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"


def markdown_table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# README
# ----------------------------------------------------------------------------

def clean(report, check):
    return report.check(check)["status"] == "pass"


def readme_targets(run, second=None):
    """The targets against the first grade's results, and the second
    grade's beside them where one is given."""
    rows = target_rows(run)
    if second is None:
        return markdown_table(("Target", "Required", "Measured", "Source"), rows)
    second_rows = target_rows(second[1])
    if [row[:2] for row in rows] != [row[:2] for row in second_rows]:
        raise Missing("the two grades' target tables have other rows")
    header = ("Target", "Required", f"Measured, {run.grade} MHz", f"Measured, {second[0]} MHz", "Source")
    return markdown_table(header, [first[:3] + (other[2], first[3]) for first, other in zip(rows, second_rows)])


def target_rows(run):
    part, top = run.reports[PARTITION], run.reports[TOP]
    signoff = run.source("sign-off")
    flat = run.source("flat timing")
    targets = run.source("check-targets")
    rows = []

    rows.append(("Sign-off verdict, partition / top", "SIGNOFF PASS",
                 f"SIGNOFF {part.verdict} / SIGNOFF {top.verdict}", signoff))
    rows.append(("Setup, partition", ">= 0", signed(part.figure("setup_slack_ns")), signoff))
    rows.append(("Setup, top", ">= 0", signed(top.figure("setup_slack_ns")), signoff))
    value, clock = run.flat_worst("func", "slow", "setup")
    rows.append(("Setup, flat, func, slow", ">= 0", f"{signed(value)} ({clock})", flat))
    rows.append(("Hold, partition / top", ">= 0",
                 f"{part.figure('hold_slack_ns'):+.3f} / {top.figure('hold_slack_ns'):+.3f} ns", signoff))
    func, func_clock = run.flat_worst("func", "fast", "hold")
    shift, shift_clock = run.flat_worst("shift", "fast", "hold")
    rows.append(("Hold, flat, func / shift, fast", ">= 0",
                 f"{func:+.3f} ({func_clock}) / {shift:+.3f} ns ({shift_clock})", flat))

    worst = {}
    for mode in MODES:
        for corner in ("slow", "fast"):
            for tree, (_, recovery, removal) in run.tree_rows(mode, corner).items():
                for kind, value in (("recovery", recovery), ("removal", removal)):
                    if value is None:
                        raise Missing(f"reset tree {tree} has no {kind} slack in {mode} {corner}")
                    if kind not in worst or value < worst[kind][0]:
                        worst[kind] = (value, f"{mode} {corner}, {tree}")
    rows.append(("Recovery and removal, every reset tree, both corners and modes", ">= 0",
                 f"worst recovery {signed(worst['recovery'][0])} ({worst['recovery'][1]}), "
                 f"removal {signed(worst['removal'][0])} ({worst['removal'][1]})", flat))

    setup = [run.gate(level, "slow") for level in LEVELS]
    hold = [run.gate(level, "fast") for level in LEVELS]
    rows.append(("Clock gate enables, setup slow / hold fast, partition and top", ">= 0",
                 f"partition {setup[0][4]:+.3f} / {hold[0][4]:+.3f} ns ({setup[0][1]} gates), "
                 f"top {setup[1][4]:+.3f} / {hold[1][4]:+.3f} ns ({setup[1][1]} gates)",
                 run.source("gating slack")))

    core_limit, skew_limit = check_targets.CLOCK_TARGETS_NS["clk_core"]
    partitions = [run.flat(f"func.slow.insertion_ns.clk_core.{copy}") for copy in COPIES]
    rows.append(("clk_core insertion", f"<= {core_limit} ns",
                 f"{ns(run.flat('func.slow.insertion_ns.clk_core.top'))} ns top, {span(partitions)} ns partitions",
                 flat))
    rows.append(("clk_core skew across partitions", f"<= {skew_limit} ns",
                 f"{ns(run.flat('func.slow.skew_ns.clk_core.partitions'))} ns", flat))
    cfg_limit, _ = check_targets.CLOCK_TARGETS_NS["clk_cfg"]
    rows.append(("clk_cfg insertion", f"<= {cfg_limit} ns", f"{ns(run.flat('func.slow.insertion_ns.clk_cfg'))} ns",
                 flat))
    rx_limit, rx_skew = check_targets.CLOCK_TARGETS_NS["clk_rx0"]
    insertion = max(run.flat(f"func.slow.insertion_ns.{clock}") for clock in RX_CLOCKS)
    skew = max(run.flat(f"func.slow.skew_ns.{clock}") for clock in RX_CLOCKS)
    rows.append(("clk_rx insertion / skew", f"<= {rx_limit} / {rx_skew} ns", f"{ns(insertion)} / {ns(skew)} ns",
                 flat))

    levels = []
    for level in (PARTITION, TOP):
        state, figure = run.target(f"check_targets/utilization/{level}")
        levels.append(f"{'partition' if level == PARTITION else 'top'} {figure.replace(' %', '%')}"
                      + ("" if state == "pass" else " (listed miss)" if state == "pending" else f" ({state})"))
    rows.append(("Utilization", f"{check_targets.UTILIZATION_PCT:.0f}% (held to {check_targets.UTILIZATION_MIN_PCT:.0f} "
                 f"to {check_targets.UTILIZATION_PCT:.0f}%)", ", ".join(levels), targets))
    state, figure = run.target("check_targets/partition_channels")
    widths = sorted(set(figure.replace(" um", "").split()))
    rows.append(("Channels between partitions", f"<= {check_targets.CHANNEL_MAX_UM:.0f} um",
                 " and ".join(widths) + " um" + ("" if state == "pass" else f" ({state})"), targets))

    drops = [report.figure("ir_drop_pct") for report in (part, top)]
    rows.append(("Static IR drop", f"<= {check_targets.IR_DROP_LEVEL_PCT:.0f}% a level, "
                 f"{check_targets.IR_DROP_TOTAL_PCT:.0f}% together",
                 f"{drops[0]:.3f}% + {drops[1]:.3f}% = {sum(drops):.3f}%", signoff))

    width, height = top.figure("die_width_um"), top.figure("die_height_um")
    rows.append(("Outline", f"< {check_targets.DIE_AREA_MAX_MM2:.0f} mm2, {check_targets.ASPECT:.0f}:1",
                 f"{top.figure('die_area_um2') / 1e6:.3f} mm2, {grouped(width, 2)} x {grouped(height, 2)} um "
                 f"({width / height:.4f}:1)", signoff))

    lanes = top.figure("bench_search_lanes")
    rows.append((f"Pixel time at L = {lanes:.0f}", "<= 8192 / L + 0.999",
                 f"{top.figure('bench_pixel_cycles'):.0f} cycles", run.source("bench, test=workload")))
    rows.append(("Blanking simulation", f"< {grouped(BLANKING_MAX_CYCLES, 0)} core cycles",
                 f"{grouped(top.figure('bench_blanking_cycles'), 0)} core cycles", run.source("bench, test=blanking")))

    state = {level: all(clean(run.reports[level], check) for check in ("drc", "lvs", "routing", "antenna"))
             for level in LEVELS}
    rows.append(("DRC, LVS, router, antenna", "clean",
                 "clean at both levels" if all(state.values())
                 else ", ".join(f"{level} {'clean' if ok else 'not clean'}" for level, ok in state.items()),
                 signoff))

    coverage = []
    limits = set()
    for level, label in ((TOP, "top"), (PARTITION, "partition")):
        report = run.reports[level]
        lines, = report.item_number("coverage", "lines", r"\(at least (\d+)\)")
        branches, = report.item_number("coverage", "branches", r"\(at least (\d+)\)")
        limits.update((lines, branches))
        coverage.append(f"{report.figure('lines_percent'):.1f}% and {report.figure('branches_percent'):.1f}% ({label})")
    rows.append(("Coverage, lines and branches", " / ".join(f">= {limit}%" for limit in sorted(limits)),
                 ", ".join(coverage), signoff))

    mutants = []
    bars = {}
    for level, label in ((PARTITION, "partition"), (TOP, "top")):
        report = run.reports[level]
        counts = []
        for item in ("all", "control"):
            bar, caught, total = report.item_number("mutants", item, r"\(at least (\d+)\), (\d+) of (\d+) caught")
            counts.append(f"{caught} of {total}")
            bars.setdefault(item, set()).add(f"{bar}%")
        mutants.append(f"{label} {counts[0]} / {counts[1]}")
    required = " / ".join(" or ".join(sorted(bars[item])) for item in ("all", "control"))
    rows.append(("Mutants caught, all / control", required, ", ".join(mutants), signoff))

    rows.append(("Power, workload", f"<= {POWER_LIMIT_MW[PARTITION]} mW a partition, "
                 f"{POWER_LIMIT_MW[TOP]} mW top with partitions",
                 f"{part.figure('power_mw'):.2f} mW a partition, {top.figure('power_mw'):.2f} mW top with partitions",
                 signoff))
    return rows


def readme_checks(run):
    rows = []
    for folder, label, clean_run in SCAN_RUNS:
        cycles, chains = run.scan[folder]
        wrong = f"{chains} {'chain' if chains == 1 else 'chains'}"
        if clean_run:
            result = f"no mismatch in {cycles} cycles" if chains == 0 else f"mismatches on {wrong}"
        else:
            result = f"failed on {wrong}" if chains else "did not fail"
        rows.append((f"Scan shift, {label}", "no mismatch" if clean_run else "must fail", result,
                     run.source(f"scan shift, build/scan_shift/{folder}")))
    passed = "four_state: PASS" in run.four_state["final"]
    rows.append(("Four-state reset simulation, final netlists", "no control output unknown",
                 "passed" if passed else "failed", run.source("four-state, build/four_state/final")))
    caught = re.search(r"four_state: (\S+ is unknown)", run.four_state["cut_reset"])
    rows.append(("Four-state, netlist with a cut reset", "must fail",
                 f"failed ({caught.group(1)})" if caught else "did not fail on a cut reset",
                 run.source("four-state, build/four_state/cut_reset")))
    for level, label in ((PARTITION, "partition"), (TOP, "top")):
        clusters, cells, area, share, passed, listed = run.spares[level]
        verdict = "passed" if passed else "failed"
        if listed:
            verdict += ", listed miss " + ", ".join(f"{item.split('/')[-1]} at {share_of}%" for item, share_of in listed)
        rows.append((f"Spare cells, {label}", ">= 1% of the cell area, 80% of each unit's registers within 100 um "
                     "of a complete unused cluster",
                     f"{clusters} clusters, {cells} cells, {grouped(area, 0)} um2, {share:.2f}%, {verdict}",
                     run.source(f"spare report, build/checks/spares_{level}.log")))
    missing = re.search(r"FAIL (cluster \S+ is missing)", run.spares_fault)
    rows.append(("Spare report, partition with one cluster taken out", "must fail",
                 f"failed ({missing.group(1)})" if missing else "did not fail on the missing cluster",
                 run.source("spare report, build/checks/spares_fault.log")))
    return markdown_table(("Check", "Required", "Result", "Source"), rows)


# ----------------------------------------------------------------------------
# Integration notes
# ----------------------------------------------------------------------------

def corner_figure(report, name, mode, corner):
    return report.figure(f"{name}_{mode}_{CORNER_NAMES[corner]}_ns")


def insertion(run):
    part, top = run.reports[PARTITION], run.reports[TOP]
    signoff_top = run.source("sign-off, eldana_lrx")
    signoff_part = run.source("sign-off, lrx_channel")
    flat = run.source("flat timing")
    rows = []
    # Sign-off's arrival is the mean over the level's port registers, flat
    # timing's the mean over every register of a partition copy
    for clock, report, where, source in (("clk_core", top, "top's port registers, from the clk_core port", signoff_top),
                                         ("clk_cfg", top, "top's port registers, from the clk_core port", signoff_top),
                                         ("clk_core", part, "partition's port registers, from its clock pin",
                                          signoff_part),
                                         ("clk_rx", part, "partition's port registers, from its clock pin",
                                          signoff_part)):
        rows.append((clock, where,
                     ns(corner_figure(report, f"clock_arrival_{clock}", "func", "slow")),
                     ns(corner_figure(report, f"clock_arrival_{clock}", "func", "fast")), source))
    for clock, names, where in (("clk_core", [f"clk_core.{copy}" for copy in COPIES],
                                 "each partition's registers, from the clk_core port"),
                                ("clk_rxN", list(RX_CLOCKS), "partition N's registers, from the clk_rxN port")):
        cells = [span([run.flat(f"func.{corner}.insertion_ns.{name}") for name in names])
                 for corner in ("slow", "fast")]
        rows.append((clock, where, *cells, flat))
    return rst_table(("Clock", "Registers, measured from", "Slow (ns)", "Fast (ns)", "Source"), rows)


def spread(run):
    rows = []
    for level, label in ((TOP, "top"), (PARTITION, "partition")):
        report = run.reports[level]
        clocks = ("clk_core", "clk_cfg") if level == TOP else ("clk_core", "clk_rx")
        for clock in clocks:
            values = []
            for corner in ("slow", "fast"):
                value, = report.item_number("clocks", f"port_skew/func/{CORNER_NAMES[corner]}/{clock}",
                                            r"^(-?[0-9.]+) ns")
                values.append(float(value))
            rows.append((f"{clock} port registers of the {label}", f"{ns(values[0])} / {ns(values[1])}",
                         run.source(f"sign-off, {level}")))
    for level, label in ((TOP, "top"), (PARTITION, "partition")):
        rows.append((f"clock skew over the {label}'s own registers", ns(run.reports[level].figure("clock_skew_ns")),
                     run.source(f"sign-off, {level}")))
    rows.append(("clk_core skew across the four partitions",
                 f"{ns(run.flat('func.slow.skew_ns.clk_core.partitions'))} / "
                 f"{ns(run.flat('func.fast.skew_ns.clk_core.partitions'))}", run.source("flat timing")))
    return rst_table(("Figure", "Value (ns)", "Source"), rows)


def reset_trees(run):
    rows = []
    for mode in MODES:
        slow, fast = run.tree_rows(mode, "slow"), run.tree_rows(mode, "fast")
        for kind, label in (("top.clk_core", "top, clk_core"), ("top.clk_cfg", "top, clk_cfg"),
                            ("clk_core", "each partition, clk_core"), ("clk_rx", "each partition, clk_rx")):
            names = [kind] if kind.startswith("top.") else [f"{copy}.{kind}" for copy in COPIES]
            missing = [name for name in names if name not in slow or name not in fast]
            if missing:
                raise Missing(f"reset tree table has no {mode} row of {' '.join(missing)}")
            recovery = [slow[name][1] for name in names]
            removal = [fast[name][2] for name in names]
            if None in recovery or None in removal:
                raise Missing(f"reset tree {label} is untimed in {mode}")
            rows.append((mode, label, ns(min(recovery)), ns(min(removal)), run.source("flat timing")))
    for level, label in ((TOP, "top alone"), (PARTITION, "partition alone")):
        report = run.reports[level]
        for mode in MODES:
            recovery, = report.item_number("slack", f"recovery/{mode}/{CORNER_NAMES['slow']}", r"^(-?[0-9.]+) ns")
            removal, = report.item_number("slack", f"removal/{mode}/{CORNER_NAMES['fast']}", r"^(-?[0-9.]+) ns")
            rows.append((mode, f"{label}, from its reset pins", ns(float(recovery)), ns(float(removal)),
                         run.source(f"sign-off, {level}")))
    return rst_table(("Mode", "Trees", "Recovery, slow (ns)", "Removal, fast (ns)", "Source"), rows)


def ir_drop(run):
    rows = []
    total = 0.0
    for level in LEVELS:
        report = run.reports[level]
        drop = report.figure("ir_drop_pct")
        total += drop
        rails = []
        for item in report.check("ir")["items"]:
            match = re.match(r"^drop/(\S+)$", item.get("name", ""))
            value = re.match(r"^(-?[0-9.]+) %", item.get("text", ""))
            if match and value:
                rails.append((float(value.group(1)), match.group(1)))
        if not rails:
            raise Missing(f"sign-off report of {level} has no drop item of a rail")
        rail = max(rails)[1]
        rows.append((f"``{level}``", f"{check_targets.IR_DROP_LEVEL_PCT:.1f}%",
                     f"{drop:.3f}% ({report.figure('ir_drop_mv'):.3f} mV, {rail})", run.source(f"sign-off, {level}")))
    rows.append(("both levels", f"{check_targets.IR_DROP_TOTAL_PCT:.1f}%", f"{total:.3f}%", "sum of the two above"))
    return rst_table(("Level", "Limit", "Worst rail", "Source"), rows)


def flat_slack(run):
    rows = []
    for mode in MODES:
        for corner in ("slow", "fast"):
            setup, setup_clock = run.flat_worst(mode, corner, "setup")
            hold, hold_clock = run.flat_worst(mode, corner, "hold")
            unannotated = run.flat(f"{mode}.{corner}.unannotated_drivers")
            rows.append((mode, corner, f"{ns(setup)} ({setup_clock})", f"{ns(hold)} ({hold_clock})",
                         f"{unannotated:.0f}", run.source("flat timing")))
    return rst_table(("Mode", "Corner", "Setup (ns)", "Hold (ns)", "Unannotated drivers", "Source"), rows)


def flat_paths(run):
    rows = []
    for mode in MODES:
        for clock in run.clocks(mode):
            for kind, corner in (("setup", "slow"), ("hold", "fast")):
                slack, start, end = run.path(mode, corner, kind, clock)
                recorded = run.flat(f"{mode}.{corner}.{kind}_wns_ns.{clock}")
                if f"{slack:.3f}" != f"{recorded:.3f}":
                    raise Missing(f"flat timing's {mode} {corner} {kind} path of {clock} gives {slack:.3f} ns, "
                                  f"its table {recorded:.3f} ns")
                rows.append((mode, clock, f"{kind}, {corner}", ns(slack), f"``{start}``", f"``{end}``",
                             run.source("flat timing")))
    return rst_table(("Mode", "Clock", "Check", "Slack (ns)", "Startpoint", "Endpoint", "Source"), rows)


def gating(run):
    rows = []
    for level in LEVELS:
        setup, hold = run.gate(level, "slow"), run.gate(level, "fast")
        if setup[1:4] != hold[1:4]:
            raise Missing(f"gating slack table counts other gates of {level} at the two corners")
        _, gates, wrapper, synthesis, _, _ = setup
        rows.append((f"``{level}``", f"{gates} ({wrapper} RTL, {synthesis} synthesis)",
                     f"{ns(setup[4])} (``{setup[5]}``)", f"{ns(hold[4])} (``{hold[5]}``)",
                     run.source("gating slack")))
    return rst_table(("Level", "Gates", "Setup, slow (ns)", "Hold, fast (ns)", "Source"), rows)


def power(run):
    """Power by group. The top counts its partition copies among its macros,
    each with the partition run's own power, beside its own SRAMs."""
    part, top = run.reports[PARTITION], run.reports[TOP]
    copies = len(COPIES)
    groups = (("sequential", "Sequential"), ("clock", "Clock tree"), ("combinational", "Combinational"))

    def near(first, second):
        return abs(first - second) <= POWER_TOLERANCE * max(abs(first), abs(second))

    def own(report):
        return sum(report.figure(f"{kind}_power_mw") for kind in ("internal", "switching", "leakage"))

    part_total = part.figure("power_mw")
    part_sram = part.figure("macro_power_mw")
    top_own = own(top)
    top_sram = top.figure("macro_power_mw") - copies * part_total
    if not near(own(part), part_total):
        raise Missing(f"partition power {part_total:.2f} mW is not its own {own(part):.2f} mW")
    for report, sram, total in ((part, part_sram, part_total), (top, top_sram, top_own)):
        parts = sum(report.figure(f"{group}_power_mw") for group, _ in groups) + sram
        if not near(parts, total):
            raise Missing(f"power groups of {report.level} add to {parts:.2f} mW, not {total:.2f} mW")
    if not near(top.figure("power_mw"), top_own + copies * part_total):
        raise Missing(f"top power {top.figure('power_mw'):.2f} mW is not its own {top_own:.2f} mW "
                      f"and {copies} partitions")

    rows = [("Total", f"{part_total:.2f}", f"{top_own:.2f}", f"{top.figure('power_mw'):.2f}")]
    for group, label in groups:
        part_group, top_group = part.figure(f"{group}_power_mw"), top.figure(f"{group}_power_mw")
        rows.append((label, f"{part_group:.2f}", f"{top_group:.2f}", f"{top_group + copies * part_group:.2f}"))
    rows.append(("SRAMs", f"{part_sram:.2f}", f"{top_sram:.2f}", f"{top_sram + copies * part_sram:.2f}"))
    rows = [row + (run.source("sign-off, both levels"),) for row in rows]
    return rst_table(("Group", "Partition (mW)", "Top alone (mW)", "Top with partitions (mW)", "Source"), rows)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

TABLES = (
    ("readme_targets.md", "README", readme_targets),
    ("readme_checks.md", "README", readme_checks),
    ("integration_insertion.rst", "rst", insertion),
    ("integration_spread.rst", "rst", spread),
    ("integration_reset_trees.rst", "rst", reset_trees),
    ("integration_ir_drop.rst", "rst", ir_drop),
    ("integration_flat_timing.rst", "rst", flat_slack),
    ("integration_flat_paths.rst", "rst", flat_paths),
    ("integration_gating.rst", "rst", gating),
    ("integration_power.rst", "rst", power),
)


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="build folder of the release run")
    parser.add_argument("--name", required=True, help="the run's name in the tables' sources, such as r34")
    parser.add_argument("--commit", required=True, help="commit that the run was built from")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flat", help="flat timing folder, if not the run's own flat/")
    parser.add_argument("--gating", help="gating slack folder, if not the run's own gating/")
    parser.add_argument("--grade", default="150", help="the first grade's clk_core frequency in MHz")
    parser.add_argument("--also", help="a second grade of the same run, as MHZ:VARIANT, such as 125:-125")
    args = parser.parse_args(argv)

    if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        print(f"release_figures: commit '{args.commit}' is not a commit hash", file=sys.stderr)
        return 1
    if not re.fullmatch(r"[A-Za-z0-9][A-Za-z0-9._-]*", args.name):
        print(f"release_figures: run name '{args.name}' is not a run name such as r34", file=sys.stderr)
        return 1

    second = None
    if args.also:
        found = re.fullmatch(r"(\d+):(-[A-Za-z0-9]+)", args.also)
        if not found:
            print(f"release_figures: second grade '{args.also}' is not MHZ:VARIANT such as 125:-125", file=sys.stderr)
            return 1
        second = found.groups()

    folder = os.path.abspath(args.run)
    try:
        run = Run(folder, args.name, args.flat, args.gating)
        run.grade = args.grade
        tables = [(file, kind, make(run)) for file, kind, make in TABLES]
        if second:
            other = Run(folder, args.name, variant=second[1])
            other.grade = second[0]
            tables[0] = (tables[0][0], tables[0][1], readme_targets(run, (second[0], other)))
            for file, kind, make in TABLES:
                if kind == "rst":
                    stem, extension = os.path.splitext(file)
                    tables.append((f"{stem}_{second[0]}{extension}", kind, make(other)))
    except Missing as error:
        print(f"release_figures: {error}", file=sys.stderr)
        return 1

    # The source names the run and its commit, never the folder that held it
    sources = f"release run {args.name} of commit {args.commit}"
    others = [what for what, given in (("flat timing", args.flat), ("gating slack", args.gating)) if given]
    if others:
        sources += f", with {' and '.join(others)} read from a folder given apart"
    os.makedirs(args.out, exist_ok=True)
    for file, kind, text in tables:
        note = f"generated by scripts/release_figures.py from {sources}"
        first = f"<!-- {note} -->" if kind == "README" else f".. {note}"
        with open(os.path.join(args.out, file), "w") as handle:
            handle.write(f"{first}\n\n{text}")
        print(f"release_figures: {os.path.join(args.out, file)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
