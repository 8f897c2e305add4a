#!/usr/bin/env python3
# Usage: flow/eco_plan.py MAPPED_VERILOG PATCH_MAP PLAN_TCL
# Turns the patch, mapped onto spare masters, and the map of its inputs and outputs into Tcl lists for the layout
# stage: the gates with their pin connections, the layout net or new register behind each patch input, the
# register pin that each patch output drives, and the clock and reset of each new register.
import json
import re
import sys


def fail(message):
    print(f"eco_plan: {message}", file=sys.stderr)
    sys.exit(1)


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def main():
    if len(sys.argv) != 4:
        fail("usage: MAPPED_VERILOG PATCH_MAP PLAN_TCL")
    text = open(sys.argv[1]).read()
    patch = json.load(open(sys.argv[2]))
    if re.search(r"^\s*assign\b", text, re.M):
        fail("the mapped patch has an assignment, which no spare can carry")

    # GATES
    gates = []
    for master, name, body in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = re.findall(r"\.(\w+)\(\s*([^\s()]+)\s*\)", body)
        if not pins:
            fail(f"gate {name} has no pins")
        gates.append((name, master, pins))
    if not gates:
        fail("the mapped patch has no gate")

    lines = ["# Written by flow/eco_plan.py from the mapped patch; one entry per gate, patch input and target", ""]
    lines.append("set eco_gates {")
    for name, master, pins in gates:
        lines.append(f"    {{{name} {master} {{{' '.join(f'{pin} {net}' for pin, net in pins)}}}}}")
    lines.append("}")
    lines.append("set eco_inputs {")
    for net, source in sorted(patch["inputs"].items()):
        lines.append(f"    {net} {{{source['kind']} {{{source['name']}}}}}")
    lines.append("}")
    lines.append("set eco_targets {")
    for target in patch["targets"]:
        lines.append(f"    {target['port']} {{{{{target['register']}}} {target['pin']} {int(target['new'])}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for register, body in sorted(patch["new_registers"].items()):
        pins = " ".join(f"{pin} {{{source['kind']} {{{source['name']}}}}}" for pin, source in sorted(body["pins"].items()))
        lines.append(f"    {{{register}}} {{{body['type']} {{{pins}}}}}")
    lines.append("}")
    open(sys.argv[3], "w").write("\n".join(lines) + "\n")
    print(f"eco_plan: {len(gates)} gates, {len(patch['inputs'])} patch inputs, {len(patch['targets'])} targets, "
          f"{len(patch['new_registers'])} new registers")


if __name__ == "__main__":
    main()
