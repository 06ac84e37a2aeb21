#!/usr/bin/env python3
# ============================================================================
# readme.py : listing and read-back results of the hand-off folder
# ============================================================================

import argparse
import re
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


class Listing:
    def __init__(self, handoff, build):
        self.handoff = Path(handoff)
        self.build = Path(build)
        self.rows = []
        self.faults = []

    def source(self, path):
        path = Path(path)
        for base, name in ((ROOT, ""), (self.build, "build/")):
            try:
                return name + str(path.resolve().relative_to(base.resolve()))
            except ValueError:
                continue
        return str(path)

    def add(self, name, view, source):
        path = self.handoff / name
        if not path.is_file():
            self.faults.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            self.faults.append(f"{name} is empty")
        self.rows.append((name, view, source))


def spef_header(path):
    header = {}
    with open(path, errors="replace") as spef:
        for number, line in enumerate(spef):
            found = re.match(r"^\*(DESIGN|C_UNIT|R_UNIT)\s+(.*)$", line.strip())
            if found:
                header[found.group(1)] = found.group(2).strip('"')
            if number > 40:
                break
    return header


def sdc_libraries(path):
    with open(path) as sdc:
        for line in sdc:
            if line.startswith("# libraries:"):
                return [name.strip() for name in line.split(":", 1)[1].split(",")]
    return []


def check_lines(path):
    """Result lines of a check report, each 'pass ...' or 'FAIL ...'."""
    if not path.is_file():
        return None
    return [line.rstrip() for line in path.read_text().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser(description="README.txt of the hand-off folder.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--check", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[])
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    arguments = parser.parse_args()
    check = Path(arguments.check)
    listing = Listing(arguments.handoff, arguments.build)
    build = Path(arguments.build)
    notes = []
    results = []

    # Views and their sources
    for level in arguments.levels:
        final = build / level
        views = final / "views"
        listing.add(f"{level}.odb", "routed database after the ECO, as sign-off reads it", listing.source(final / "final.odb"))
        listing.add(f"{level}.def", "the same design as DEF", listing.source(final / "final.def"))
        listing.add(f"{level}.gds", "merged GDS", listing.source(final / "final.gds"))
        listing.add(f"{level}.v", "final netlist with scan chains and clock tree", listing.source(final / "final.v"))
        for corner in arguments.corners:
            listing.add(f"{level}_{corner}.spef", f"parasitics, {corner} corner", listing.source(final / f"final_{corner}.spef"))
        listing.add(f"{level}.lef", "abstract", listing.source(views / f"{level}.lef"))
        for corner in arguments.corners:
            listing.add(f"{level}_{corner}.lib", f"timing model, {corner} corner", listing.source(views / f"{level}_{corner}.lib"))
        for mode in arguments.modes:
            for corner in arguments.corners:
                listing.add(f"{level}.{mode}.{corner}.sdc", f"{mode} constraints resolved at the {corner} corner",
                            f"constraints/{level}.{mode}.sdc by scripts/handoff/resolve_sdc.tcl")
        listing.add(f"{level}.scan_chains.txt", "scan chains traced through the netlist",
                    f"{level}.v by scripts/handoff/scan_chains.tcl")

    # Parasitics: the design's own, with the slow corner's capacitance unit
    # above the typical one's and that above the fast one's
    for level in arguments.levels:
        units = {}
        for corner in arguments.corners:
            path = listing.handoff / f"{level}_{corner}.spef"
            if not path.is_file():
                continue
            header = spef_header(path)
            if header.get("DESIGN") != level or "C_UNIT" not in header:
                listing.faults.append(f"{path.name} has the header of {header.get('DESIGN')}, not of {level}")
                continue
            value, unit = header["C_UNIT"].split()
            units[corner] = float(value)
            results.append(f"pass {path.name}: design {level}, capacitance unit {value} {unit}")
        order = [units[corner] for corner in ("slow", "typ", "fast") if corner in units]
        if order != sorted(order, reverse=True) or len(set(order)) != len(order):
            listing.faults.append(f"{level}: capacitance units {units} do not fall from slow to fast")

    # Read-back reports of the make targets
    reports = []
    for level in arguments.levels:
        reports.append((f"lef.{level}.log", f"abstract {level}.lef"))
        reports.append((f"gds.{level}.log", f"GDS {level}.gds"))
        for corner in arguments.corners:
            reports.append((f"liberty.{level}.{corner}.txt", f"timing model {level}_{corner}.lib"))
            for mode in arguments.modes:
                reports.append((f"sdc.{level}.{mode}.{corner}.txt", f"constraints {level}.{mode}.{corner}.sdc"))
    for name, title in reports:
        lines = check_lines(check / name)
        if lines is None:
            listing.faults.append(f"read-back of {title} did not run ({name} is missing)")
            continue
        if name.endswith(".log"):
            lines = [lines[-1]] if lines else []
            ok = bool(lines) and "FAIL" not in lines[-1]
        else:
            ok = bool(lines) and all(line.startswith("pass") for line in lines)
        if not ok:
            listing.faults.append(f"read-back of {title} failed, see {check / name}")
        results.append(f"{'pass' if ok else 'FAIL'} {title}")
        results.extend(f"    {line}" for line in lines)

    # Scan chains
    for level in arguments.levels:
        path = listing.handoff / f"{level}.scan_chains.txt"
        if path.is_file():
            chains = [line.split() for line in path.read_text().splitlines()
                      if re.match(r"^\s+\d+\s+scan_in\[", line)]
            results.append(f"pass {path.name}: {len(chains)} chains, "
                           f"{sum(int(chain[3]) for chain in chains)} scan flops")

    # Estimates: timing that rests on a block's abstract model or on a
    # typical-only library
    for level in arguments.levels:
        bits = set()
        for corner in arguments.corners:
            path = check / f"liberty.{level}.{corner}" / "block_ports.txt"
            if path.is_file():
                bits |= {line.strip() for line in path.read_text().splitlines() if line.strip()}
        ports = {}
        for bit in bits:
            ports.setdefault(re.sub(r"\[\d+\]$", "", bit), set()).add(bit)
        names = [name if members == {name} else f"{name} ({len(members)} bits)"
                 for name, members in sorted(ports.items())]
        if names and level not in arguments.blocks:
            notes.append(f"{level}_*.lib: estimate for the ports whose paths start or end inside a hardened "
                         f"block ({', '.join(names)}), because those arcs rest on the block's own timing "
                         f"model ({', '.join(arguments.blocks)}_*.lib) and not on its routed design.")
        for mode in arguments.modes:
            for corner in arguments.corners:
                path = listing.handoff / f"{level}.{mode}.{corner}.sdc"
                if corner != "typ" and path.is_file():
                    typical = [name for name in sdc_libraries(path) if "typ" in name]
                    if typical:
                        notes.append(f"{path.name}: estimate, timed with the typical-only {', '.join(typical)}.")
    notes.append("*_*.lib: the clock-to-output arcs are written without on-chip variation, and the setup and "
                 "hold arcs with the constraints' 5% derates; time the models with those derates, as sign-off "
                 "does, and with the clock uncertainty of the level above. Path exceptions given with -to or "
                 "-through are not carried into the models.")
    if "eldana_lrx" in arguments.levels:
        notes.append("eldana_lrx_*.lib: the arcs of the AXI4-Lite ports are related to clk_core, because "
                     "clk_cfg is made inside the block by gating it. Those ports are launched and captured only "
                     "on the clk_core edges that end a cfg_phase cycle, so the level above times them over two "
                     "clk_core cycles, with clk_cfg's uncertainty.")
    notes.append("*.sdc: port delays that the source SDC counts from the mean clock arrival carry that arrival "
                 "as a number, at the file's corner. In the source, the reference register shares clock paths "
                 "with the port paths' own registers and earns a common-path credit, which a number cannot "
                 "carry, so these files time port paths more pessimistically by up to that credit. A port path "
                 "under set_max_delay -ignore_clock_latency would differ too, because the source leaves the "
                 "reference register's arrival out there. The read-back compares every port path with the "
                 "credit off, where only such a path can differ.")
    notes.append("*.odb: written by the router's own database writer; tools that cannot read it take the DEF.")

    out = listing.handoff / "README.txt"
    out.unlink(missing_ok=True)
    with open(out, "w") as readme:
        readme.write("Eldana-LRX hand-off views\n")
        readme.write("=========================\n\n")
        readme.write("Generated by scripts/handoff/readme.py from the build and the read-back checks of\n")
        readme.write("scripts/handoff.mk (make handoff). Paths are relative to the repository.\n\n")
        readme.write("1 Files\n-------\n\n")
        width = max(len(row[0]) for row in listing.rows)
        for name, view, source in listing.rows:
            readme.write(f"{name:<{width}}  {view}\n{'':<{width}}  from {source}\n")
        readme.write("\n2 Notes and estimates\n---------------------\n\n")
        for note in notes:
            readme.write(textwrap.fill(note, width=78, initial_indent="- ", subsequent_indent="  ") + "\n")
        readme.write("\n3 Read-back\n-----------\n\n")
        for line in results:
            readme.write(line + "\n")
        if listing.faults:
            readme.write("\n4 Faults\n--------\n\n")
            for fault in listing.faults:
                readme.write(f"- {fault}\n")
    for fault in listing.faults:
        print(f"readme: FAIL {fault}")
    if listing.faults:
        return 1
    print(f"readme: {out}, {len(listing.rows)} files, every read-back passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
