#!/usr/bin/env python3
# ============================================================================
# remove_ports.py : turn output ports of a netlist's top into wires
# ============================================================================
"""Copy a gate netlist with the named outputs of its top module made internal.

The scan chains' outputs are stitched after synthesis and are missing from
the RTL, so both sides of the equivalence check drop them.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);",
                       text, re.S | re.M)
    if not header:
        sys.exit(f"remove_ports: module {args.top} not found in {args.netlist}")

    # Port list
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"remove_ports: {args.top} has no port {port}")
    kept = [name for name in names if name not in args.port]
    start, end = header.span(1)
    text = text[:start] + ", ".join(kept) + text[end:]

    # Declarations inside the top module
    body_start = start + len(", ".join(kept))
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in args.port:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port} in {args.top}")
    text = text[:body_start] + body + text[body_end:]

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
