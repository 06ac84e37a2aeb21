#!/usr/bin/env python3
# ============================================================================
# check_pins.py : bit order and pitch of a pin table
# ============================================================================
"""Checks a level's pin table (name, layer, centre x and y, width and height
in um, one pin a line) for the order of its buses. Every bus must lie on one
edge, with bit i + 1 east of bit i on the north and south edges and north of
it on the west and east edges, at one pitch. Each --pair IN=OUT names two
buses whose bits stand at one y, and each --chain A,B names buses that
continue one another in the same order. Exits 1 on any failure, and on a
table that it cannot read."""

import argparse
import re
import sys
from collections import defaultdict

TOLERANCE = 0.0005


class TableError(Exception):
    pass


def read_table(path):
    pins = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        if len(words) != 6:
            raise TableError(f"{path}:{number}: not a pin line: {line}")
        try:
            x, y, width, height = (float(word) for word in words[2:])
        except ValueError:
            raise TableError(f"{path}:{number}: not a pin line: {line}")
        if words[0] in pins:
            raise TableError(f"{path}:{number}: pin {words[0]} given twice")
        pins[words[0]] = {"layer": words[1], "x": x, "y": y, "width": width, "height": height}
    if not pins:
        raise TableError(f"{path} holds no pin")
    return pins


def pin_edges(pins):
    """Edge of each pin, from the outline that the pins' outer sides span."""
    right = max(pin["x"] + pin["width"] / 2 for pin in pins.values())
    top = max(pin["y"] + pin["height"] / 2 for pin in pins.values())
    edges = {}
    for name, pin in pins.items():
        touching = []
        if pin["x"] - pin["width"] / 2 <= TOLERANCE:
            touching.append("west")
        if pin["x"] + pin["width"] / 2 >= right - TOLERANCE:
            touching.append("east")
        if pin["y"] - pin["height"] / 2 <= TOLERANCE:
            touching.append("south")
        if pin["y"] + pin["height"] / 2 >= top - TOLERANCE:
            touching.append("north")
        if len(touching) != 1:
            raise TableError(f"pin {name} touches {len(touching)} edges of the outline")
        edges[name] = touching[0]
    return edges


def buses_of(pins):
    buses = defaultdict(dict)
    for name in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses[match.group(1)][int(match.group(2))] = name
    return {bus: [bits[bit] for bit in sorted(bits)] for bus, bits in buses.items()}


def position(pin, edge):
    return pin["y"] if edge in ("west", "east") else pin["x"]


def check_bus(label, names, pins, edges):
    """Failures of one bus, or of buses in a chain: edges, wrong-way steps
    and uneven pitch."""
    bus_edges = sorted({edges[name] for name in names})
    if len(bus_edges) != 1:
        return [f"{label}: on the {' and '.join(bus_edges)} edges"]
    edge = bus_edges[0]
    steps = [position(pins[b], edge) - position(pins[a], edge) for a, b in zip(names, names[1:])]
    failures = []
    wrong = sum(1 for step in steps if step <= TOLERANCE)
    if wrong:
        way = "north" if edge in ("west", "east") else "east"
        failures.append(f"{label}: {wrong} of {len(steps)} steps from bit i to bit i + 1 do not go {way}")
    sizes = [abs(step) for step in steps]
    if sizes and max(sizes) - min(sizes) > TOLERANCE:
        failures.append(f"{label}: pitch runs from {min(sizes):.2f} to {max(sizes):.2f} um")
    return failures


def check_pair(first, second, buses, pins):
    if first not in buses or second not in buses:
        return [f"{first}={second}: no bus {first if first not in buses else second}"]
    if len(buses[first]) != len(buses[second]):
        return [f"{first}={second}: {len(buses[first])} against {len(buses[second])} bits"]
    offsets = [abs(pins[a]["y"] - pins[b]["y"]) for a, b in zip(buses[first], buses[second])]
    apart = sum(1 for offset in offsets if offset > TOLERANCE)
    if apart:
        return [f"{first}={second}: {apart} of {len(offsets)} bits stand at two y, up to {max(offsets):.2f} um apart"]
    return []


def check_chain(chain, buses, pins, edges):
    missing = [bus for bus in chain if bus not in buses]
    if missing:
        return [f"{','.join(chain)}: no bus {missing[0]}"]
    names = [name for bus in chain for name in buses[bus]]
    return check_bus(",".join(chain), names, pins, edges)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--pair", action="append", default=[], metavar="IN=OUT")
    parser.add_argument("--chain", action="append", default=[], metavar="A,B")
    args = parser.parse_args(argv)

    try:
        pins = read_table(args.table)
        edges = pin_edges(pins)
    except TableError as error:
        print(f"check_pins: FAIL {error}")
        return 1
    buses = buses_of(pins)

    failures = []
    for bus in sorted(buses):
        failures += check_bus(bus, buses[bus], pins, edges)
    for pair in args.pair:
        first, _, second = pair.partition("=")
        failures += check_pair(first, second, buses, pins)
    for chain in args.chain:
        failures += check_chain(chain.split(","), buses, pins, edges)

    for failure in failures:
        print(f"check_pins: FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"check_pins: {verdict} {args.table}: {len(pins)} pins, {len(buses)} buses, "
          f"{len(args.pair)} pairs, {len(args.chain)} chains, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
