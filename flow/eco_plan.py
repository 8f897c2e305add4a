#!/usr/bin/env python3
import json
import re
import sys


def fail(message):
    print(f"eco_plan: {message}", file=sys.stderr)
    sys.exit(1)


def braced(text):
    text = str(text)
    if text.count("{") != text.count("}") or "\\" in text:
        fail(f"the name {text} cannot be written as a Tcl word")
    return "{" + text + "}"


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
    if not gates and (patch["targets"] or patch["new_registers"]):
        fail("the patch has targets for the spares but the mapped patch has no gate")
    if not gates and not patch["rewires"]:
        fail("the patch has neither a rewire nor a gate")

    # PLAN
    lines = ["set eco_rewires {"]
    for rewire in patch["rewires"]:
        source = rewire["source"]
        value = source["value"] if source["kind"] == "constant" else braced(source["name"])
        lines.append(f"    {{{braced(rewire['cell'])} {rewire['pin']} {braced(rewire['old_net'])} "
                     f"{{{source['kind']} {value}}}}}")
    lines.append("}")
    lines.append("set eco_gates {")
    for name, master, pins in gates:
        lines.append(f"    {{{name} {master} {{{' '.join(f'{pin} {net}' for pin, net in pins)}}}}}")
    lines.append("}")
    lines.append("set eco_inputs {")
    for net, source in sorted(patch["inputs"].items()):
        lines.append(f"    {net} {{{source['kind']} {braced(source['name'])}}}")
    lines.append("}")
    lines.append("set eco_targets {")
    for target in patch["targets"]:
        lines.append(f"    {target['port']} {{{braced(target['register'])} {target['pin']} {int(target['new'])}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for register, body in sorted(patch["new_registers"].items()):
        pins = " ".join(f"{pin} {{{source['kind']} {braced(source['name'])} {{{' '.join(braced(net) for net in source.get('nets', []))}}}}}"
                        for pin, source in sorted(body["pins"].items()))
        lines.append(f"    {braced(register)} {{{body['type']} {{{pins}}}}}")
    lines.append("}")
    open(sys.argv[3], "w").write("\n".join(lines) + "\n")
    print(f"eco_plan: {len(patch['rewires'])} rewires, {len(gates)} gates, {len(patch['inputs'])} patch inputs, "
          f"{len(patch['targets'])} targets, {len(patch['new_registers'])} new registers")


if __name__ == "__main__":
    main()
