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
             ("wait1", CONTROL + "cal_read_wait[1]"), ("lookup", "u_writer.lookup_stage_valid")]),
        "nets": [
            ("status_address", "~a3 & a2 & a1 & ~a0", None),
            ("status_address_n", "~(~a3 & a2 & a1 & ~a0)", None),
            ("valid_n", "~valid", "~a3 & a2 & a1 & ~a0"),
            ("write_enable_n", "~(valid & write)", "~a3 & a2 & a1 & ~a0"),
            ("read_wait", "wait1", None),
        ],
        "registers": [f"{CONTROL}held_write", f"{CONTROL}held_wdata[4]",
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
             " & ~(waiting & done))", None),
        ],
        "registers": [],
    },
}

# A net takes one more load, and the library's fanout limit is 8
FANOUT_LIMIT = 8


def pick(netlist, nets):
    """The net with room for one more load, the least loaded first, where
    copies of one function exist."""
    roomy = [net for net in nets if len(netlist.loads.get(net, [])) < FANOUT_LIMIT]
    if not roomy:
        return None
    return min(roomy, key=lambda net: (len(netlist.loads.get(net, [])), net))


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
    for variable, expression, care in query["nets"]:
        vector = netlist.evaluate(expression, query["names"])
        care_vector = netlist.mask if care is None else netlist.evaluate(care, query["names"])
        if vector & care_vector in (0, care_vector):
            print(f"find_nets: FAIL {variable} is constant over the patterns")
            failed = True
            continue
        equal = [net for net in sorted(netlist.driver) if netlist.value(net) & care_vector == vector & care_vector]
        if not equal:
            print(f"find_nets: FAIL no net is {variable} = {expression}")
            failed = True
            continue
        chosen = pick(netlist, equal)
        if chosen is None:
            print(f"find_nets: FAIL every net of {variable} has {FANOUT_LIMIT} loads")
            failed = True
            continue
        try:
            proved = netlist.prove(chosen, expression, query["names"], care=care)
        except QueryError as error:
            print(f"find_nets: FAIL {variable}: {error}")
            failed = True
            continue
        if not proved:
            print(f"find_nets: FAIL {variable}: {chosen} equals {expression} on the random patterns only")
            failed = True
            continue
        where = "" if care is None else f" where {care}"
        print(f"find_nets: {variable} = {chosen}{where} ({len(equal)} nets of that function, "
              f"{len(netlist.loads.get(chosen, []))} loads, proved over its {len(netlist.support(chosen))} inputs)")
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
