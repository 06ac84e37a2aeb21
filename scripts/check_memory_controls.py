#!/usr/bin/env python3
# ============================================================================
# check_memory_controls.py : retained SRAM pins driven only by clocked registers
# ============================================================================

import argparse
import fnmatch
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Register cells after elaboration, by how their outputs can change
CLOCKED = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
ASYNCHRONOUS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sr"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr"}

# The pin of each asynchronous cell that carries its clear, set or load
ASYNC_PINS = {
    "$adff": ["ARST"], "$adffe": ["ARST"], "$aldff": ["ALOAD"], "$aldffe": ["ALOAD"],
    "$dffsr": ["SET", "CLR"], "$dffsre": ["SET", "CLR"], "$sr": ["SET", "CLR"],
}

PENDING_PREFIX = "memory-controls"


def fail(message):
    print(f"check_memory_controls: {message}")
    sys.exit(2)


# ============================================================================
# Elaboration
# ============================================================================

def elaborate(level, sources, liberty, work):
    """The level's RTL, flattened, as Yosys's JSON netlist."""
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, f"{level}.json")
    script = os.path.join(work, f"{level}.ys")
    lines = [f"read_liberty -lib {path}" for path in liberty]
    lines += [
        f"read_slang --top {level} " + " ".join(sources),
        f"hierarchy -top {level}",
        "proc",
        "flatten",
        "memory",
        "opt_clean",
        f"write_json {netlist}",
    ]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log = os.path.join(work, f"{level}.yosys.log")
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], cwd=work, env=environment,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(netlist):
        fail(f"elaboration of {level} failed, see {log}")
    with open(netlist) as handle:
        return handle.read()


# ============================================================================
# Netlist tracing
# ============================================================================

class Netlist:
    def __init__(self, text, level):
        design = json.loads(text)
        if level not in design["modules"]:
            fail(f"{level} is not in the elaborated design")
        module = design["modules"][level]
        self.cells = module["cells"]
        self.drivers = {}
        self.inputs = {}
        self.names = {}

        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.inputs[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for bit in bits:
                        self.drivers[bit] = (name, port)

        # Visible names first, so that a register is reported as written
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
            for bit in net["bits"]:
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name

    def bit_name(self, bit):
        return self.names.get(bit, f"net {bit}")

    def register_name(self, cell):
        if cell.startswith("$driver$"):
            return cell[len("$driver$"):]
        bits = [bit for bit in self.cells[cell]["connections"]["Q"] if isinstance(bit, int)]
        return self.bit_name(bits[0]) if bits else cell

    def async_source(self, cell):
        kind = self.cells[cell]["type"]
        sources = []
        for pin in ASYNC_PINS.get(kind, []):
            for bit in self.cells[cell]["connections"].get(pin, []):
                if isinstance(bit, int):
                    sources.append(self.bit_name(bit))
        return ", ".join(sorted(set(sources))) or "a constant"

    def trace(self, bits):
        """Every source that reaches the bits without passing a clocked register."""
        found = []
        seen = set()
        pending = [bit for bit in bits if isinstance(bit, int)]
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.inputs:
                found.append(("port", self.inputs[bit], None))
                continue
            if bit not in self.drivers:
                found.append(("undriven", self.bit_name(bit), None))
                continue
            cell, _ = self.drivers[bit]
            kind = self.cells[cell]["type"]
            if kind in CLOCKED:
                continue
            if kind in ASYNCHRONOUS:
                found.append(("register", self.register_name(cell), self.async_source(cell)))
                continue
            if kind in LATCHES:
                found.append(("latch", self.register_name(cell), None))
                continue
            if not kind.startswith("$"):
                found.append(("cell", f"{cell} ({kind})", None))
                continue
            directions = self.cells[cell].get("port_directions", {})
            for port, inputs in self.cells[cell]["connections"].items():
                if directions.get(port) == "input":
                    pending.extend(bit for bit in inputs if isinstance(bit, int))
        return found


def strip_index(name):
    return name.split("[", 1)[0] if name.endswith("]") else name


# ============================================================================
# Listed misses
# ============================================================================

def read_pending(path, level):
    rows = []
    if not path:
        return rows
    prefix = f"{PENDING_PREFIX}/{level}/"
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and fields[0].startswith(prefix):
                rows.append(fields[0][len(prefix):])
    return rows


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="top module of the level")
    parser.add_argument("--design", required=True, help="the level's design description (JSON)")
    parser.add_argument("--memory", action="append", required=True,
                        help="instance path of a retained SRAM macro, * allowed")
    parser.add_argument("--clock-pin", action="append", default=[], help="macro pin left out of the trace")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file of a cell or macro")
    parser.add_argument("--substitute", action="append", default=[],
                        help="OLD=NEW: read NEW in place of the source OLD")
    parser.add_argument("--pending", help="list of misses with keys memory-controls/LEVEL/REGISTER")
    parser.add_argument("--work", required=True, help="folder for the elaborated netlist")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    replace = dict(item.split("=", 1) for item in arguments.substitute)
    for old in replace:
        if old not in design["files"]:
            fail(f"{old} is not a source of {arguments.level}")
    sources = [os.path.abspath(replace.get(path, os.path.join(ROOT, path))) for path in design["files"]]

    netlist = Netlist(elaborate(arguments.level, sources, arguments.liberty, arguments.work), arguments.level)

    # Retained macros and their traced pins
    memories = []
    for pattern in arguments.memory:
        matched = sorted(name for name, cell in netlist.cells.items()
                         if fnmatch.fnmatchcase(name, pattern) and not cell["type"].startswith("$"))
        if not matched:
            fail(f"no macro instance of {arguments.level} matches {pattern}")
        memories += matched

    reaches = {}
    for memory in memories:
        cell = netlist.cells[memory]
        directions = cell.get("port_directions", {})
        traced = [pin for pin in sorted(cell["connections"])
                  if directions.get(pin) == "input" and pin not in arguments.clock_pin]
        print(f"memory_controls: {arguments.level} {memory} ({cell['type']}): pins {' '.join(traced)}")
        for pin in traced:
            for kind, name, source in netlist.trace(cell["connections"][pin]):
                key = (kind, strip_index(name) if kind in ("register", "port") else name, source)
                reaches.setdefault(key, {}).setdefault(memory, set()).add(pin)

    # Verdict, with listed misses
    listed = read_pending(arguments.pending, arguments.level)
    used = set()
    failures = 0
    for (kind, name, source), targets in sorted(reaches.items()):
        where = "; ".join(f"{memory} {' '.join(sorted(pins))}" for memory, pins in sorted(targets.items()))
        if kind == "register":
            what = f"{name} (asynchronous clear or set from {source}) reaches {where}"
        elif kind == "port":
            what = f"input {name} reaches {where} through logic alone"
        else:
            what = f"{kind} {name} reaches {where}"
        rows = [row for row in listed if fnmatch.fnmatchcase(name, row)]
        used.update(rows)
        if rows:
            print(f"listed {PENDING_PREFIX}/{arguments.level}/{rows[0]}: {what}")
        else:
            print(f"FAIL {what}")
            failures += 1
    for row in listed:
        if row not in used:
            print(f"FAIL {PENDING_PREFIX}/{arguments.level}/{row} is on the pending list but passes")
            failures += 1

    if failures:
        print(f"memory_controls: {arguments.level} failed, {failures} items")
        return 1
    print(f"memory_controls: {arguments.level} passed, {len(memories)} retained macros, {len(used)} listed misses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
