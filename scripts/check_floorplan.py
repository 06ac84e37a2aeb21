#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

UTILIZATION_PCT = 62.0
PARTITION_CHANNEL_UM = 30.0
# The gap under the partitions holds two rows of ADC port buffers
ADC_GAP_UM = 19.0
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Pin sides, first match wins
PIN_SIDES = {
    "lrx_channel": [
        (r"^(clk_rx|adc_data|adc_marker)\b", "south"),
        (r".", "north"),
    ],
    "eldana_lrx": [
        (r"^(clk_rx\d|rx\d_adc_data|rx\d_adc_marker)\b", "south"),
        (r"^fb_in_", "west"),
        (r"^fb_out_", "east"),
        (r".", "north"),
    ],
}

# Macros by instance name: orientation and the core edges they stand against
MACROS = {
    "lrx_channel": [
        (r"^u_buffer0\.", "N", ["north", "west"]),
        (r"^u_buffer1\.", "FS", ["west"]),
        (r"^u_calibration\.", "N", ["west"]),
    ],
    "eldana_lrx": [
        (r"\.u_macro$", "N", ["north"]),
        (r"^u_channel[01]$", "N", ["die_south"]),
        (r"^u_channel[23]$", "FN", ["die_south"]),
    ],
}

SCAN_CHAINS = {"lrx_channel": 4, "eldana_lrx": 20}


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"LEF {path} is missing")
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"DEF {path} is missing")
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not (units and die and design):
        raise InputError(f"DEF {path} has no DESIGN, UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {
        "design": design.group(1),
        "die": tuple(int(v) / scale for v in die.groups()),
        "rows": [],
        "components": {},
        "pins": {},
        "nets": {},
    }

    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, nx, ny, sx, sy = row.groups()
        layout["rows"].append((site, int(x) / scale, int(y) / scale, int(nx), int(ny), int(sx) / scale, int(sy) / scale))

    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        layout["components"][words[1]] = {
            "master": words[2],
            "place": (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None,
        }

    for statement in def_statements(text, "PINS"):
        words = statement.split()
        if "SPECIAL" in words:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        layout["pins"][words[1]] = {
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
        }

    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        layout["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement)

    if not layout["rows"] or not layout["components"] or not layout["pins"]:
        raise InputError(f"DEF {path} has no rows, components or pins")
    return layout


def read_settings(path):
    if not os.path.isfile(path):
        raise InputError(f"settings {path} are missing")
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_figures(path):
    if not os.path.isfile(path):
        raise InputError(f"figures {path} are missing")
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    return figures


def read_pending(path):
    keys = set()
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#") and ":" not in words[0]:
                    keys.add(words[0])
    return keys


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def core_box(layout, sizes):
    xs, ys = [], []
    for site, x, y, nx, ny, sx, sy in layout["rows"]:
        width, height = sizes.get(site, (0.0, 0.0))
        xs += [x, x + (nx - 1) * sx + width if nx > 1 else x + width]
        ys += [y, y + (ny - 1) * sy + height if ny > 1 else y + height]
    return min(xs), min(ys), max(xs), max(ys)


def outline(component, sizes):
    x, y, orient = component["place"]
    width, height = sizes[component["master"]]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def nearest_side(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def touches(box, core, side, die, tolerance=1.0):
    if side == "die_south":
        return 0.0 <= box[1] - die[1] <= ADC_GAP_UM + tolerance
    edges = {"west": box[0] - core[0], "east": core[2] - box[2], "south": box[1] - core[1], "north": core[3] - box[3]}
    return abs(edges[side]) <= tolerance


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

FILLER_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")


def check(level, layout, sizes, settings, limits, figures):
    results = []

    def result(item, ok, detail):
        results.append((item, ok, detail))

    missing = sorted({c["master"] for c in layout["components"].values()} - set(sizes))
    if missing:
        raise InputError(f"no LEF size for {', '.join(missing[:5])}")

    # Utilization over the level's own core area, which at the top is the
    # strip above the partitions (specification, section 9.1). Filler cells
    # of a routed layout are not logic.
    core = core_box(layout, sizes)
    bottom = core[1]
    used = 0.0
    for name, component in layout["components"].items():
        if component["master"].startswith(FILLER_PREFIXES):
            continue
        if component["master"] == "lrx_channel":
            if component["place"] is None:
                raise InputError(f"{name} is not placed")
            bottom = max(bottom, outline(component, sizes)[3])
            continue
        width, height = sizes[component["master"]]
        used += width * height
    if core[3] <= bottom:
        raise InputError("the core is covered by partitions")
    utilization = 100.0 * used / ((core[2] - core[0]) * (core[3] - bottom))
    result("utilization", utilization <= UTILIZATION_PCT,
           f"{utilization:.1f}% of the level's own core area (target at most {UTILIZATION_PCT:.0f}%)")

    # Pin sides and layers
    top_layer = limits["routing"]["top_layer"]
    allowed = LAYERS[:LAYERS.index(top_layer) + 1]
    wrong_side, wrong_layer, unplaced = [], [], []
    for name, pin in sorted(layout["pins"].items()):
        if pin["place"] is None:
            unplaced.append(name)
            continue
        want = next(side for pattern, side in PIN_SIDES[level] if re.search(pattern, name))
        got = nearest_side(pin["place"], layout["die"])
        if got != want:
            wrong_side.append(f"{name} ({got}, not {want})")
        if pin["layer"] not in allowed:
            wrong_layer.append(f"{name} ({pin['layer']})")
    result("pins/placed", not unplaced, f"{len(unplaced)} unplaced: {' '.join(unplaced[:5])}")
    result("pins/sides", not wrong_side, f"{len(wrong_side)} on the wrong edge: {' '.join(wrong_side[:5])}")
    result("pins/layers", not wrong_layer, f"{len(wrong_layer)} above {top_layer}: {' '.join(wrong_layer[:5])}")

    # Under-partition ADC pins at the top
    if level == "eldana_lrx":
        strays = []
        for name, pin in layout["pins"].items():
            match = re.match(r"^(?:clk_rx(\d)|rx(\d)_adc_)", name)
            block = layout["components"].get(f"u_channel{(match.group(1) or match.group(2))}") if match else None
            if match and block and block["place"] and pin["place"]:
                box = outline(block, sizes)
                if not box[0] <= pin["place"][0] <= box[2]:
                    strays.append(name)
        result("pins/under_partition", not strays, f"{len(strays)} ADC pins outside their partition's span")

    # Macro orientation and edges
    macros = {name: c for name, c in layout["components"].items()
              if c["master"].startswith("RM_IHPSG13") or c["master"] == "lrx_channel"}
    faults = []
    for name, component in sorted(macros.items()):
        rule = next((r for r in MACROS[level] if re.search(r[0], name)), None)
        if rule is None:
            faults.append(f"{name} (no rule)")
            continue
        if component["place"] is None:
            faults.append(f"{name} (unplaced)")
            continue
        orient = component["place"][2]
        if orient != rule[1]:
            faults.append(f"{name} ({orient}, not {rule[1]})")
        box = outline(component, sizes)
        for side in rule[2]:
            if not touches(box, core, side, layout["die"]):
                faults.append(f"{name} (off the {side} edge)")
    expected = {"lrx_channel": 3, "eldana_lrx": 7}[level]
    result("macros", not faults and len(macros) == expected,
           f"{len(macros)} of {expected} macros, {len(faults)} misplaced: {' '.join(faults[:5])}")

    # Channels between partitions
    if level == "eldana_lrx":
        blocks = sorted((outline(c, sizes) for n, c in macros.items() if c["master"] == "lrx_channel" and c["place"]))
        gaps = [later[0] - earlier[2] for earlier, later in zip(blocks, blocks[1:])]
        result("partition_channels", len(blocks) == 4 and all(0 <= g <= PARTITION_CHANNEL_UM for g in gaps),
               f"{len(blocks)} partitions, channels {' '.join(f'{g:.1f}' for g in gaps)} um "
               f"(at most {PARTITION_CHANNEL_UM:.0f})")

    # Keep-outs around macros
    halo_x = float(settings.get("macro_halo", 0))
    halo_y = float(settings.get("pin_side_halo", 0))
    intruders = []
    macro_boxes = [outline(c, sizes) for c in macros.values() if c["place"]]
    for name, component in layout["components"].items():
        if name in macros or component["place"] is None:
            continue
        box = outline(component, sizes)
        for m in macro_boxes:
            if box[0] < m[2] + halo_x and box[2] > m[0] - halo_x and box[1] < m[3] + halo_y and box[3] > m[1] - halo_y:
                intruders.append(name)
                break
    result("keepouts", halo_x > 0 and halo_y > 0 and not intruders,
           f"halo {halo_x:g} x {halo_y:g} um, {len(intruders)} cells inside: {' '.join(intruders[:5])}")

    # Routing layers of the flow
    layers = settings.get("signal_layers", "")
    match = re.match(r"^(\w+)-(\w+)$", layers)
    ok = bool(match) and match.group(2) in allowed
    result("routing_layers", ok, f"signal layers {layers or 'unset'}, top layer at most {top_layer}")

    # Scan
    result("scan/flops", figures.get("plain_flops") == "0" and int(figures.get("scan_flops", "0")) > 0,
           f"{figures.get('scan_flops', '?')} scan flops, {figures.get('plain_flops', '?')} plain")
    result("scan/clock_gates",
           figures.get("gates_not_from_test_ports") == "0" and figures.get("gates_held_open_by_test_mode") == "0",
           f"{figures.get('gates_not_from_test_ports', '?')} clock gates with a test enable not from test_mode or "
           f"scan_en, {figures.get('gates_held_open_by_test_mode', '?')} held open in capture by test_mode")
    chains = SCAN_CHAINS[level]
    open_ends = []
    for index in range(chains):
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            net = next((n for n, c in layout["nets"].items() if ("PIN", port) in c), None)
            if not [c for c in layout["nets"].get(net, []) if c[0] != "PIN"]:
                open_ends.append(port)
    stitched = sum(1 for index in range(chains)
                   if f"scan_in[{index}]" not in open_ends and f"scan_out[{index}]" not in open_ends)
    result("scan/chains", not open_ends,
           f"{stitched} of {chains} chains reach cells at both ends; open: {' '.join(open_ends[:6])}")
    return results


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(PIN_SIDES))
    parser.add_argument("--def", dest="def_file", help="placed DEF (default build/LEVEL/3_place.def)")
    parser.add_argument("--settings", help="layout settings (default flow/LEVEL/settings.tcl)")
    parser.add_argument("--figures", help="scan figures (default build/LEVEL/2_scan.figures)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, for sizes")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    args = parser.parse_args()

    level = args.level
    def_file = args.def_file or os.path.join(ROOT, "build", level, "3_place.def")
    settings_file = args.settings or os.path.join(ROOT, "flow", level, "settings.tcl")
    figures_file = args.figures or os.path.join(ROOT, "build", level, "2_scan.figures")
    lefs = [os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")]
    for size in ("256x32", "256x64", "512x64"):
        lefs.append(os.path.join(PDK, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef"))
    if level == "eldana_lrx":
        lefs.append(os.path.join(ROOT, "build", "lrx_channel", "views", "lrx_channel.lef"))
    lefs += args.lef

    try:
        with open(os.path.join(ROOT, "signoff", f"{level}.limits.toml"), "rb") as handle:
            limits = tomllib.load(handle)
        layout = read_def(def_file)
        if layout["design"] != level:
            raise InputError(f"DEF {def_file} holds {layout['design']}, not {level}")
        results = check(level, layout, read_lef_sizes(lefs), read_settings(settings_file),
                        limits, read_figures(figures_file))
    except (InputError, OSError, ValueError, KeyError, StopIteration, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {level}: input not read: {error}")
        return 2

    pending = read_pending(args.pending)
    failed = 0
    for item, ok, detail in results:
        key = f"check_floorplan/{level}/{item}"
        if ok:
            verdict = "PASS"
        elif key in pending:
            verdict = "OPEN"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{verdict:5} {key}: {detail}")
    print(f"{'FAIL' if failed else 'PASS'} {level}: {failed} of {len(results)} items failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
