#!/usr/bin/env python3
# ============================================================================
# check_targets.py : layout, drop and clock targets outside sign-off
# ============================================================================

import argparse
import json
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets of the specification, sections 9 and 10
UTILIZATION_MIN_PCT = 60.0
UTILIZATION_PCT = 62.0
CHANNEL_MAX_UM = 30.0
IR_DROP_LEVEL_PCT = 1.0
IR_DROP_TOTAL_PCT = 2.0
ASPECT = 3.0
DIE_AREA_MAX_MM2 = 7.0
CLOCK_TARGETS_NS = {
    "clk_core": (5.1, 0.8),
    "clk_cfg": (5.1, None),
    "clk_rx0": (3.5, 0.5),
    "clk_rx1": (3.5, 0.5),
    "clk_rx2": (3.5, 0.5),
    "clk_rx3": (3.5, 0.5),
}

# Utilization is held to the 62% target within a band of 60 to 62%, judged
# on the figure as printed to 0.1%. Above the band the layout has used the
# routing margin that the outline was derived for, and below it the level
# leaves area unused that the outline was sized to fill.

# The aspect ratio is held to the third decimal, as the outline's limits do
ASPECT_TOLERANCE = 0.01

# Cells that carry no logic and stay out of the utilization
FILLER_PATTERN = re.compile(r"fill|decap", re.I)

MODES = ("func", "shift")
CORNERS = ("slow", "fast")

# Every reset tree is timed in both modes: each level's core tree, clk_cfg's
# tree at the top and each partition's clk_rx tree
RESET_KINDS = ("recovery", "removal")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_text(path, what):
    if not path or not os.path.isfile(path):
        raise InputError(f"{what} {path} is missing")
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        raise InputError(f"{what} {path} is empty")
    return text


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.S | re.M)
    if not match:
        raise InputError(f"DEF {path} has no {name} section")
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    text = read_text(path, "DEF")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not (design and units and die):
        raise InputError(f"DEF {path} lacks DESIGN, UNITS or a rectangular DIEAREA")
    scale = float(units.group(1))
    layout = {
        "path": path,
        "design": design.group(1),
        "die": tuple(int(value) / scale for value in die.groups()),
        "rows": [],
        "components": [],
    }

    row_pattern = re.compile(
        r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;", re.M)
    for match in row_pattern.finditer(text):
        x, y, columns, lines, step_x, step_y = (int(value) for value in match.groups())
        if lines != 1:
            raise InputError(f"DEF {path} has a vertical row, which is not read")
        layout["rows"].append((x / scale, y / scale, columns * step_x / scale))
    if not layout["rows"]:
        raise InputError(f"DEF {path} has no rows")

    place_pattern = re.compile(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"DEF {path}: component not understood: {statement[:60]}")
        place = place_pattern.search(statement)
        layout["components"].append({
            "name": words[1],
            "master": words[2],
            "place": (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None,
        })
    if not layout["components"]:
        raise InputError(f"DEF {path} has no components")
    return layout


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in read_text(path, "LEF").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words == ["END", macro]:
                macro = None
    return sizes


def read_report(path, level):
    text = read_text(path, f"sign-off report of {level}")
    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        raise InputError(f"sign-off report {path} is not JSON: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"sign-off report {path} has no figures")
    return figures


def read_flat_timing(path):
    figures = {}
    for number, line in enumerate(read_text(path, "flat timing report").splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2:
            raise InputError(f"{path} line {number} not understood: {line.strip()}")
        key, value = words
        if value == "none":
            figures[key] = None
            continue
        try:
            figures[key] = float(value)
        except ValueError:
            raise InputError(f"{path} line {number} has no number: {line.strip()}")
    return figures


def read_reset_trees(path):
    """Rows of the reset tree table by mode and corner: endpoints and slacks."""
    table = {}
    for number, line in enumerate(read_text(path, "reset tree table").splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 6:
            raise InputError(f"{path} line {number} not understood: {line.strip()}")
        mode, corner, tree, endpoints, *slacks = words
        try:
            row = (int(endpoints),) + tuple(None if value == "none" else float(value) for value in slacks)
        except ValueError:
            raise InputError(f"{path} line {number} has no number: {line.strip()}")
        trees = table.setdefault((mode, corner), {})
        if tree in trees:
            raise InputError(f"{path} line {number} repeats {mode} {corner} {tree}")
        trees[tree] = row
    return table


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def row_height(layout):
    heights = sorted({y for _, y, _ in layout["rows"]})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper > lower]
    if not steps:
        raise InputError(f"DEF {layout['path']} has one row only, so its height is unknown")
    return min(steps)


def core_box(layout):
    height = row_height(layout)
    rows = layout["rows"]
    return (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(x + width for x, _, width in rows), max(y for _, y, _ in rows) + height)


def outline(component, size):
    if component["place"] is None:
        raise InputError(f"{component['name']} is not placed")
    x, y, orient = component["place"]
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Results:
    def __init__(self, pending):
        self.rows = []
        self.pending = pending
        self.judged = set()

    def add(self, key, figure, target, passed):
        self.judged.add(key)
        if key in self.pending:
            state = "FAIL" if passed else "pending"
            if passed:
                figure += ", listed as pending but passes"
        else:
            state = "pass" if passed else "FAIL"
        self.rows.append((key, figure, target, state))

    def broken(self, key, reason):
        self.judged.add(key)
        self.rows.append((key, reason, "", "FAIL"))

    def stale(self):
        for key in sorted(self.pending - self.judged):
            self.rows.append((key, "listed as pending but names no item of this check", "", "FAIL"))

    def failed(self):
        return any(state == "FAIL" for _, _, _, state in self.rows)

    def print(self):
        width = max(len(key) for key, _, _, _ in self.rows)
        for key, figure, target, state in self.rows:
            print(f"{key:<{width}}  {state:<7}  {figure:<24}  {target}")


def utilization(layout, sizes, blocks):
    """Cells and macros over the level's own core area, at the top the strip above its blocks."""
    core = core_box(layout)
    bottom = core[1]
    used = 0.0
    for component in layout["components"]:
        master = component["master"]
        if FILLER_PATTERN.search(master):
            continue
        if master not in sizes:
            raise InputError(f"{layout['design']}: no size for master {master}")
        if master in blocks:
            bottom = max(bottom, outline(component, sizes[master])[3])
            continue
        width, height = sizes[master]
        used += width * height
    area = (core[2] - core[0]) * (core[3] - bottom)
    if area <= 0:
        raise InputError(f"{layout['design']}: the core is covered by blocks")
    return 100.0 * used / area


def check_utilization(results, top, partition, sizes):
    block_size = (partition["die"][2] - partition["die"][0], partition["die"][3] - partition["die"][1])
    top_sizes = dict(sizes)
    top_sizes[partition["design"]] = block_size
    target = f"{UTILIZATION_MIN_PCT:.0f} to {UTILIZATION_PCT:.0f} %"
    for layout, layout_sizes, blocks in ((partition, sizes, set()), (top, top_sizes, {partition["design"]})):
        key = f"check_targets/utilization/{layout['design']}"
        try:
            value = utilization(layout, layout_sizes, blocks)
        except InputError as error:
            results.broken(key, str(error))
            continue
        value = round(value, 1)
        results.add(key, f"{value:.1f} %", target, UTILIZATION_MIN_PCT <= value <= UTILIZATION_PCT)


def check_channels(results, top, partition, copies):
    key = "check_targets/partition_channels"
    block_size = (partition["die"][2] - partition["die"][0], partition["die"][3] - partition["die"][1])
    found = {component["name"]: component for component in top["components"]
             if component["master"] == partition["design"]}
    missing = [name for name in copies if name not in found]
    if missing:
        results.broken(key, f"no partition {' '.join(missing)} in {top['path']}")
        return
    try:
        boxes = sorted(outline(found[name], block_size) for name in copies)
    except InputError as error:
        results.broken(key, str(error))
        return
    channels = [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
    in_row = all(abs(box[1] - boxes[0][1]) < 1e-6 for box in boxes)
    figure = " ".join(f"{channel:.2f}" for channel in channels) + " um"
    if not in_row:
        figure += ", not in one row"
    passed = in_row and all(0.0 <= channel <= CHANNEL_MAX_UM for channel in channels)
    results.add(key, figure, f"0 to {CHANNEL_MAX_UM:.0f} um", passed)


def check_outline(results, top):
    x0, y0, x1, y1 = top["die"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    results.add("check_targets/outline/aspect", f"{aspect:.4f} ({width:.2f} x {height:.2f} um)",
                f"{ASPECT:.2f} +- {ASPECT_TOLERANCE}", abs(aspect - ASPECT) <= ASPECT_TOLERANCE)
    area = width * height / 1e6
    results.add("check_targets/outline/area", f"{area:.3f} mm2", f"< {DIE_AREA_MAX_MM2:.0f} mm2",
                area < DIE_AREA_MAX_MM2)


def worst_drop(figures, level):
    values = [value for key, value in figures.items() if key.startswith("ir_drop_pct")]
    if not values:
        raise InputError(f"the sign-off report of {level} has no ir_drop_pct")
    if not all(isinstance(value, (int, float)) for value in values):
        raise InputError(f"the sign-off report of {level} has an ir_drop_pct that is not a number")
    return max(values)


def check_ir_drop(results, reports):
    drops = {}
    for level, figures in reports.items():
        key = f"check_targets/ir_drop/{level}"
        if isinstance(figures, InputError):
            results.broken(key, str(figures))
            continue
        try:
            drops[level] = worst_drop(figures, level)
        except InputError as error:
            results.broken(key, str(error))
            continue
        results.add(key, f"{drops[level]:.3f} %", f"<= {IR_DROP_LEVEL_PCT} %", drops[level] <= IR_DROP_LEVEL_PCT)
    key = "check_targets/ir_drop/sum"
    if len(drops) != len(reports):
        results.broken(key, "a level's drop is missing")
        return
    total = sum(drops.values())
    results.add(key, f"{total:.3f} %", f"<= {IR_DROP_TOTAL_PCT} %", total <= IR_DROP_TOTAL_PCT)


def figure(timing, key):
    if key not in timing:
        raise InputError(f"flat timing has no {key}")
    if timing[key] is None:
        raise InputError(f"flat timing timed nothing for {key}")
    return timing[key]


def check_clocks(results, timing, copies):
    # Insertion and skew targets stand at the slow corner
    prefix = "func.slow"
    for clock, (insertion, skew) in CLOCK_TARGETS_NS.items():
        levels = ["top"] + list(copies) if clock == "clk_core" else [None]
        for level in levels:
            name = f"insertion_ns.{clock}" + (f".{level}" if level else "")
            key = f"check_targets/clock/{clock}/insertion" + (f"/{level}" if level else "")
            try:
                value = figure(timing, f"{prefix}.{name}")
            except InputError as error:
                results.broken(key, str(error))
                continue
            results.add(key, f"{value:.3f} ns", f"<= {insertion} ns", value <= insertion)
        if skew is None:
            continue
        name = f"skew_ns.{clock}" + (".partitions" if clock == "clk_core" else "")
        key = f"check_targets/clock/{clock}/skew"
        try:
            value = figure(timing, f"{prefix}.{name}")
        except InputError as error:
            results.broken(key, str(error))
            continue
        results.add(key, f"{value:.3f} ns", f"<= {skew} ns", value <= skew)


def check_flat_slack(results, timing):
    for mode in MODES:
        for corner in CORNERS:
            prefix = f"{mode}.{corner}."
            present = {key[len(prefix):]: value for key, value in timing.items() if key.startswith(prefix)}
            base = f"check_targets/flat/{mode}/{corner}"
            if not present:
                results.broken(base, f"flat timing has no {mode} {corner} figures")
                continue

            unannotated = present.get("unannotated_drivers")
            if unannotated is None:
                results.broken(f"{base}/parasitics", "flat timing has no unannotated_drivers")
            else:
                results.add(f"{base}/parasitics", f"{unannotated:.0f} drivers unannotated", "0",
                            unannotated == 0)

            kinds = ["hold"] + (["setup"] if corner == "slow" else [])
            for kind in kinds:
                values = {key.split(".", 1)[1]: value for key, value in present.items()
                          if key.startswith(f"{kind}_wns_ns.")}
                key = f"{base}/{kind}"
                if not values:
                    results.broken(key, f"flat timing has no {kind} figures")
                    continue
                untimed = sorted(clock for clock, value in values.items() if value is None)
                if untimed:
                    results.broken(key, f"nothing timed on {' '.join(untimed)}")
                    continue
                clock = min(values, key=values.get)
                results.add(key, f"{values[clock]:.3f} ns ({clock})", ">= 0 ns", values[clock] >= 0.0)


def expected_trees(copies):
    return ["top.clk_core", "top.clk_cfg"] + [f"{copy}.{clock}" for copy in copies for clock in ("clk_core", "clk_rx")]


def check_reset_trees(results, table, copies):
    for mode in MODES:
        for corner in CORNERS:
            trees = table.get((mode, corner), {})
            missing = [tree for tree in expected_trees(copies) if tree not in trees]
            for index, kind in enumerate(RESET_KINDS, 1):
                key = f"check_targets/flat/{mode}/{corner}/{kind}"
                if missing:
                    results.broken(key, f"no row for {' '.join(missing)}")
                    continue
                untimed = sorted(tree for tree, row in trees.items() if row[index] is None)
                if untimed:
                    results.broken(key, f"nothing timed on {' '.join(untimed)}")
                    continue
                tree = min(trees, key=lambda name: trees[name][index])
                value = trees[tree][index]
                results.add(key, f"{value:.3f} ns ({tree})", ">= 0 ns", value >= 0.0)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def read_pending(path):
    """Keys of the pending list that belong to this check."""
    keys = set()
    if path and os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and words[0].startswith("check_targets/"):
                    keys.add(words[0])
    return keys


def default_lefs():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    macros = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
              "RM_IHPSG13_1P_512x64_c2_bm_bist"]
    return [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + \
        [os.path.join(kit, "sg13g2_sram", "lef", f"{macro}.lef") for macro in macros]


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--partition-report", required=True)
    parser.add_argument("--flat-timing", required=True)
    parser.add_argument("--reset-trees", required=True, help="recovery and removal table of flat timing")
    parser.add_argument("--lef", action="append", help="cell and macro LEF files; the kit's by default")
    parser.add_argument("--copies", default="u_channel0 u_channel1 u_channel2 u_channel3")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    args = parser.parse_args(argv)

    results = Results(read_pending(args.pending))
    copies = args.copies.split()

    # Layout
    try:
        sizes = read_lef_sizes(args.lef or default_lefs())
        top = read_def(args.top_def)
        partition = read_def(args.partition_def)
    except InputError as error:
        results.broken("check_targets/layout", str(error))
    else:
        check_utilization(results, top, partition, sizes)
        check_channels(results, top, partition, copies)
        check_outline(results, top)

    # Static drop of both levels
    reports = {}
    for level, path in (("partition", args.partition_report), ("top", args.top_report)):
        try:
            reports[level] = read_report(path, level)
        except InputError as error:
            reports[level] = error
    check_ir_drop(results, reports)

    # Flat timing
    try:
        timing = read_flat_timing(args.flat_timing)
    except InputError as error:
        results.broken("check_targets/flat", str(error))
    else:
        check_clocks(results, timing, copies)
        check_flat_slack(results, timing)
    try:
        table = read_reset_trees(args.reset_trees)
    except InputError as error:
        results.broken("check_targets/flat/reset_trees", str(error))
    else:
        check_reset_trees(results, table, copies)

    results.stale()
    results.print()
    return 1 if results.failed() else 0


if __name__ == "__main__":
    sys.exit(main())
