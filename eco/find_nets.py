# ============================================================================
# find_nets.py : nets that a metal-only change connects to
# ============================================================================

import argparse
import sys

from netlist_functions import Netlist, QueryError

# Each level's queries: a Tcl variable, the function of the net it names
# over register outputs, and whether a net of the opposite sense may serve
# (then the variable names that net and the script uses it as such).
CONTROL = "u_control."
ADDRESS = "u_axi_slave.req_addr"

QUERIES = {
    "lrx_channel": {
        "names": dict(
            [(f"a{bit}", f"{CONTROL}held_addr[{bit}]") for bit in range(4)] +
            [("valid", CONTROL + "held_valid"), ("write", CONTROL + "held_write"),
             ("wait1", CONTROL + "cal_read_wait[1]")]),
        "nets": [
            ("status_address", "~a3 & a2 & a1 & ~a0", False),
            ("status_address_n", "~(~a3 & a2 & a1 & ~a0)", False),
            ("read_answer_n", "~(valid & ~write & ~wait1)", False),
        ],
        "registers": [f"{CONTROL}held_valid", f"{CONTROL}held_write", f"{CONTROL}held_wdata[4]",
                      "u_writer.placeholder_written", "u_writer.record_late"],
    },
    "eldana_lrx": {
        "names": dict(
            [(f"a{bit}", f"{ADDRESS}[{bit}]") for bit in range(2, 16)] +
            [("valid", "u_axi_slave.req_valid"), ("write", "u_axi_slave.req_write"),
             ("waiting", "u_register_file.waiting"), ("done", "u_bridge.bridge_done"),
             ("whole", "u_axi_slave.req_whole_word")]),
        "nets": [
            ("id_read_n", "~(valid & ~write & " + " & ".join(f"~a{bit}" for bit in range(2, 16)) +
             " & ~(waiting & done))", False),
        ],
        "registers": [],
    },
}


def pick(netlist, nets):
    """The net that no buffer drives, where copies of one function exist."""
    for net in nets:
        driver = netlist.driver.get(net)
        if driver and not driver[1].startswith(("sg13g2_buf", "sg13g2_dlygate")):
            return net
    return nets[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(QUERIES))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    query = QUERIES[args.level]
    try:
        netlist = Netlist(args.netlist, args.liberty)
    except (OSError, QueryError) as error:
        print(f"find_nets: FAIL {error}")
        return 1
    lines = []
    failed = False
    for name in list(query["names"].values()) + query["registers"]:
        if name not in netlist.loads and name not in netlist.driver:
            print(f"find_nets: FAIL register output {name} is not a net of the netlist")
            failed = True
    if failed:
        return 1
    for variable, expression, _ in query["nets"]:
        vector = netlist.evaluate(expression, query["names"])
        if vector in (0, netlist.mask):
            print(f"find_nets: FAIL {variable} is constant over the patterns")
            failed = True
            continue
        equal, _ = netlist.find(vector, set(netlist.driver))
        if not equal:
            print(f"find_nets: FAIL no net is {variable} = {expression}")
            failed = True
            continue
        chosen = pick(netlist, equal)
        try:
            proved = netlist.prove(chosen, expression, query["names"])
        except QueryError as error:
            print(f"find_nets: FAIL {variable}: {error}")
            failed = True
            continue
        if not proved:
            print(f"find_nets: FAIL {variable}: {chosen} equals {expression} on the random patterns only")
            failed = True
            continue
        print(f"find_nets: {variable} = {chosen} ({len(equal)} nets of that function, proved over its "
              f"{len(netlist.support(chosen))} inputs)")
        lines.append(f"set change_nets({variable}) {{{chosen}}}")
    for register in query["registers"]:
        variable = register.split(".")[-1].replace("[", "_").replace("]", "")
        lines.append(f"set change_nets({variable}) {{{register}}}")
    if failed:
        return 1
    with open(args.out, "w") as handle:
        handle.write("# Written by eco/find_nets.py from the base netlist\n")
        handle.write("\n".join(lines) + "\n")
    print(f"find_nets: {args.level} passed, {len(query['nets'])} nets found by function")
    return 0


if __name__ == "__main__":
    sys.exit(main())
