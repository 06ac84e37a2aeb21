#!/usr/bin/env python3
# ============================================================================
# unit_counts.py : cells of each unit from the synthesis cell report
# ============================================================================
"""Usage: unit_counts.py CELLS_BY_UNIT.rpt TOP

Reads the per-module cell report of the counting run (modules kept, logic
optimised across them) and prints, for each submodule of TOP, the standard
cells under it, macros and black boxes left out.
"""

import re
import sys
from collections import defaultdict


def read_modules(path):
    modules = {}
    name = None
    in_submodules = False
    for line in open(path):
        header = re.match(r"^=== (.+) ===", line)
        if header:
            name = header.group(1).lstrip("\\")
            modules[name] = {"cells": 0, "macros": 0, "children": defaultdict(int)}
            in_submodules = False
            continue
        if name is None or name == "design hierarchy":
            continue
        if re.match(r"^\s+\d+\s+-\s+submodules", line):
            in_submodules = True
            continue
        child = re.match(r"^\s+(\d+)\s+-\s+(\S+)\s*$", line)
        if in_submodules and child:
            modules[name]["children"][child.group(2).lstrip("\\")] += int(child.group(1))
            continue
        cell = re.match(r"^\s+(\d+)\s+[\d.]+\s+(\S+)\s*$", line)
        if cell:
            in_submodules = False
            if cell.group(2).startswith("sg13g2_"):
                modules[name]["cells"] += int(cell.group(1))
            else:
                modules[name]["macros"] += int(cell.group(1))
    return modules


def total(modules, name):
    module = modules.get(name)
    if module is None:
        return 0
    return module["cells"] + sum(count * total(modules, child)
                                 for child, count in module["children"].items())


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    modules = read_modules(sys.argv[1])
    top = sys.argv[2]
    if top not in modules:
        sys.exit(f"unit_counts.py: no module {top} in {sys.argv[1]}")
    rows = [(child, count, total(modules, child))
            for child, count in modules[top]["children"].items()]
    rows.sort(key=lambda row: -row[1] * row[2])
    print(f"{'unit (module)':32s} {'instances':>9s} {'cells':>8s}")
    for child, count, cells in rows:
        print(f"{child:32s} {count:9d} {count * cells:8d}")
    print(f"{top + ' own logic':32s} {1:9d} {modules[top]['cells']:8d}")
    print(f"{'total':32s} {'':9s} {total(modules, top):8d}")


main()
