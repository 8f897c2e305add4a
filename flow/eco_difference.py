#!/usr/bin/env python3
# Usage: flow/eco_difference.py LIBERTY OLD_JSON REFERENCE_JSON PATCH_VERILOG PATCH_MAP
# Finds the logic difference between a layout's netlist (OLD) and a reference netlist synthesized from changed RTL,
# both read into JSON by Yosys before flattening. Registers are paired by instance name. A register pin whose
# driving function differs, and every data pin of a register that only the reference has, is a target. Each
# target's fan-in cone in the reference is cut at nets whose function equals a net of the old netlist, found by
# random simulation with registers, ports and macro outputs as free inputs. What lies between the cuts and the
# targets is written as a Verilog module of assignments, for mapping onto spare cells, with a map of its inputs
# and outputs onto the old netlist's nets and pins. Exits 1 on anything it cannot pair or evaluate.
import json
import random
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
HELD_LOW = {"scan_en", "test_mode"}
DATA_PINS = {"D", "DE"}
MINIMUM_ONES = 8
BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")


def fail(message):
    print(f"eco_difference: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            next_open = text.find("{", index)
            next_close = text.find("}", index)
            if next_open != -1 and next_open < next_close:
                depth += 1
                index = next_open + 1
            else:
                depth -= 1
                index = next_close + 1
        body = text[start:index]
        cell = {"outputs": {}, "inputs": [], "next_state": None, "sequential": False}
        state = re.search(r'\bff\s*\(\s*"(\w+)"', body)
        if state:
            cell["state"] = state.group(1)
            cell["next_state"] = re.search(r'next_state\s*:\s*"([^"]+)"', body).group(1)
        if re.search(r'\b(ff|latch|statetable)\s*\(', body) or "clock_gating_integrated_cell" in body:
            cell["sequential"] = True
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"(\w+)"\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
            pin_name, pin_body = pin.group(1), pin.group(2)
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body).group(1)
            function = re.search(r'\n\s*function\s*:\s*"([^"]+)"', pin_body)
            if direction == "output":
                cell["outputs"][pin_name] = function.group(1) if function else None
            else:
                cell["inputs"].append(pin_name)
        cells[name] = cell
    return cells


def python_expression(function):
    expression = function.replace("!", " ~").replace("&", " & ").replace("|", " | ").replace("+", " | ")
    expression = expression.replace("*", " & ").replace("^", " ^ ")
    expression = re.sub(r"\b1'b0\b|\b0\b", " 0 ", expression)
    expression = re.sub(r"\b1'b1\b|\b1\b", " MASK ", expression)
    return expression


def verilog_expression(function):
    return function.replace("+", "|").replace("*", "&")


# NETLISTS
class Netlist:
    def __init__(self, path, library):
        module = json.load(open(path))["modules"]
        top = [name for name, body in module.items() if body.get("attributes", {}).get("top")]
        body = module[top[0] if top else "mce"]
        self.ports = {name: port for name, port in body["ports"].items()}
        self.cells = body["cells"]
        self.library = library
        self.names = {}
        for name, net in sorted(body["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
        self.driver = {}
        self.registers = {}
        for name, cell in self.cells.items():
            kind = library.get(cell["type"])
            if kind is None:
                if not cell["connections"]:
                    continue
                if cell["type"].startswith("sky130_fd_sc_hd__"):
                    fail(f"no Liberty cell {cell['type']}")
                kind = {"outputs": {}, "inputs": [], "sequential": True}
            if kind.get("next_state"):
                self.registers[name] = cell
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin, "input") if "port_directions" in cell else (
                    "output" if pin in kind["outputs"] else "input")
                if direction != "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.driver[bit] = (name, pin, index)

    def net(self, bit):
        return self.names.get(bit, f"bit{bit}")


def one_bit(cell, pin):
    bits = cell["connections"].get(pin, [])
    if len(bits) != 1:
        return None
    return bits[0]


# SIMULATION
# Every register output, port, macro output and clock-gate output is a free input; registers and macros take the
# same random values in both netlists by instance name.
def simulate(netlist, free_values, mask=MASK):
    values = {}
    order = []
    pending = {}
    users = {}
    for name, cell in netlist.cells.items():
        kind = netlist.library.get(cell["type"])
        if kind is None or kind["sequential"] or not kind["outputs"]:
            continue
        inputs = [bit for pin in kind["inputs"] for bit in cell["connections"].get(pin, []) if isinstance(bit, int)]
        pending[name] = 0
        for bit in inputs:
            if bit in netlist.driver and netlist.driver[bit][0] in pending_candidates(netlist):
                pending[name] += 1
                users.setdefault(bit, []).append(name)
    ready = [name for name, count in pending.items() if count == 0]
    while ready:
        name = ready.pop()
        order.append(name)
        cell = netlist.cells[name]
        for pin in netlist.library[cell["type"]]["outputs"]:
            for bit in cell["connections"].get(pin, []):
                for user in users.get(bit, []):
                    pending[user] -= 1
                    if pending[user] == 0:
                        ready.append(user)
    if len(order) != len(pending):
        fail(f"{len(pending) - len(order)} cells lie on combinational loops")

    def value(bit):
        if bit == "0" or bit == "x" or bit == "z":
            return 0
        if bit == "1":
            return mask
        if bit in values:
            return values[bit]
        return free_values(netlist, bit)

    for name in order:
        cell = netlist.cells[name]
        kind = netlist.library[cell["type"]]
        scope = {"MASK": mask}
        for pin in kind["inputs"]:
            bits = cell["connections"].get(pin)
            scope[pin] = value(bits[0]) if bits else 0
        for pin, function in kind["outputs"].items():
            if function is None:
                continue
            result = eval(python_expression(function), {}, scope) & mask
            for bit in cell["connections"].get(pin, []):
                if isinstance(bit, int):
                    values[bit] = result
    return value


_combinational = {}


def pending_candidates(netlist):
    key = id(netlist)
    if key not in _combinational:
        _combinational[key] = {
            name for name, cell in netlist.cells.items()
            if cell["type"] in netlist.library and not netlist.library[cell["type"]]["sequential"]
            and netlist.library[cell["type"]]["outputs"]}
    return _combinational[key]


# PROOF OF CUTS
# Both cones of each pair are written out back to the free inputs, as one miter output per pair, and Yosys proves
# each output 0. Returns the pairs that are not proved.
def free_key(netlist, bit):
    if bit in netlist.driver:
        cell_name, pin, index = netlist.driver[bit]
        return f"cell {cell_name} {pin} {index}"
    for port, body in netlist.ports.items():
        if bit in body["bits"]:
            return None if port in HELD_LOW else f"port {port} {body['bits'].index(bit)}"
    return None


def export_cone(netlist, bit, prefix, lines, free, done):
    stack = [bit]
    while stack:
        bit = stack.pop()
        if not isinstance(bit, int) or (prefix, bit) in done:
            continue
        done.add((prefix, bit))
        if bit not in netlist.driver or netlist.driver[bit][0] not in pending_candidates(netlist):
            key = free_key(netlist, bit)
            if key is None:
                lines.append(f"  assign {prefix}{bit} = 1'b0;")
            else:
                free.setdefault(key, f"free{len(free)}")
                lines.append(f"  assign {prefix}{bit} = {free[key]};")
            continue
        cell = netlist.cells[netlist.driver[bit][0]]
        kind = netlist.library[cell["type"]]
        pin = netlist.driver[bit][1]
        expression = verilog_expression(kind["outputs"][pin])
        for input_pin in sorted(kind["inputs"], key=len, reverse=True):
            source = cell["connections"].get(input_pin, ["0"])[0]
            if isinstance(source, int):
                operand = f"{prefix}{source}"
                stack.append(source)
            else:
                operand = "1'b1" if source == "1" else "1'b0"
            expression = re.sub(rf"\b{input_pin}\b", operand, expression)
        lines.append(f"  assign {prefix}{bit} = {expression};")


def prove_cuts(library, reference, old, pairs, path):
    import subprocess
    lines = []
    free = {}
    done = set()
    for bit, old_bit in pairs:
        export_cone(reference, bit, "r", lines, free, done)
        export_cone(old, old_bit, "o", lines, free, done)
    wires = sorted({line.split()[1] for line in lines})
    text = [f"module miter (input wire [{max(len(free), 1) - 1}:0] free_inputs, output wire [{len(pairs) - 1}:0] differ);"]
    text += [f"  wire {name};" for name in wires]
    text += [f"  wire {name} = free_inputs[{index}];" for index, name in enumerate(free.values())]
    text += lines
    text += [f"  assign differ[{index}] = r{bit} ^ o{old_bit};" for index, (bit, old_bit) in enumerate(pairs)]
    text.append("endmodule")
    open(path + ".v", "w").write("\n".join(text) + "\n")
    script = [f"read_verilog {path}.v", "prep -top miter"]
    script += [f"sat -prove differ[{index}] 0" for index in range(len(pairs))]
    open(path + ".ys", "w").write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", path + ".log", path + ".ys"], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"the proof of the cuts did not run (see {path}.log)")
    verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)", open(path + ".log").read())
    if len(verdicts) != len(pairs):
        fail(f"{len(verdicts)} verdicts for {len(pairs)} cuts in {path}.log")
    return {pair for pair, verdict in zip(pairs, verdicts) if "FAIL" in verdict}


# SAT
# Proves a one-bit expression over the exported cones to be 0, or returns the values of the free inputs in a
# counterexample.
def sat_model(lines, free_names, expression, path):
    import subprocess
    wires = sorted({line.split()[1] for line in lines})
    inputs = ", ".join(f"input wire {name}" for name in free_names.values())
    text = [f"module miter ({inputs}{', ' if inputs else ''}output wire differ);"]
    text += [f"  wire {name};" for name in wires]
    text += lines
    text.append(f"  assign differ = {expression};")
    text.append("endmodule")
    open(path + ".v", "w").write("\n".join(text) + "\n")
    open(path + ".ys", "w").write(f"read_verilog {path}.v\nprep -top miter\nsat -prove differ 0 -show-inputs\n")
    result = subprocess.run(["yosys", "-q", "-l", path + ".log", path + ".ys"], capture_output=True, text=True)
    log = open(path + ".log").read()
    if result.returncode != 0 or "SAT proof finished" not in log:
        fail(f"the proof in {path}.ys did not run")
    if "no model found: SUCCESS" in log:
        return None
    values = {}
    for name, value in re.findall(r"\\(free\d+)\s+(\d+)\s", log):
        values[name] = int(value) & 1
    if len(values) != len(free_names):
        fail(f"the counterexample in {path}.log gives {len(values)} of {len(free_names)} inputs")
    return values


# DIFFERENCE OF A CHANGED REGISTER PIN
# The reference's function g of a pin that the layout already has is written as the old pin's net f combined with
# a small function h of the free inputs: f | h, f & !h or f ^ h, where h is an OR of cubes. A SAT model where g and
# f differ and no cube yet covers gives a point; the free inputs that flip the difference there form its cube,
# which SAT must prove to lie inside the difference, else the inputs that flip it at the counterexample join.
MAXIMUM_LITERALS = 32
MAXIMUM_CUBES = 16


def difference(reference, old, bit, old_bit, path):
    lines = []
    free_names = {}
    done = set()
    export_cone(reference, bit, "r", lines, free_names, done)
    export_cone(old, old_bit, "o", lines, free_names, done)
    keys = list(free_names)
    differ = f"(r{bit} ^ o{old_bit})"
    cubes = []

    def cube_text(cube):
        return "(" + " & ".join(free_names[key] if value else f"!{free_names[key]}" for key, value in cube.items()) + ")"

    def cover():
        return "(" + " | ".join(cube_text(cube) for cube in cubes) + ")" if cubes else "1'b0"

    def sensitive(point):
        count = len(keys) + 1
        words = {key: ((1 << count) - 1 if point[key] else 0) ^ (1 << (index + 1)) for index, key in enumerate(keys)}
        mask = (1 << count) - 1

        def values(netlist, source):
            return words.get(free_key(netlist, source), 0)

        flips = (simulate(reference, values, mask)(bit) ^ simulate(old, values, mask)(old_bit)) & mask
        return [key for index, key in enumerate(keys) if ((flips >> (index + 1)) & 1) != (flips & 1)]

    calls = 0
    while True:
        calls += 1
        model = sat_model(lines, free_names, f"{differ} & !{cover()}", f"{path}.{calls}")
        if model is None:
            break
        point = {key: model[free_names[key]] for key in keys}
        cube = {key: point[key] for key in sensitive(point)}
        while True:
            calls += 1
            outside = sat_model(lines, free_names, f"{cube_text(cube)} & !{differ}", f"{path}.{calls}")
            if outside is None:
                break
            other = {key: outside[free_names[key]] for key in keys}
            added = {key: point[key] for key in sensitive(other) if key not in cube}
            if not added:
                fail(f"the cube at {path}.{calls} cannot be narrowed")
            cube.update(added)
            if len(cube) > MAXIMUM_LITERALS:
                fail(f"a cube of the difference at {path} reads more than {MAXIMUM_LITERALS} inputs")
        cubes.append(cube)
        if len(cubes) > MAXIMUM_CUBES:
            fail(f"the difference at {path} needs more than {MAXIMUM_CUBES} cubes")
    if sat_model(lines, free_names, f"o{old_bit} & !r{bit}", f"{path}.or") is None:
        operator = "or"
    elif sat_model(lines, free_names, f"!o{old_bit} & r{bit}", f"{path}.and") is None:
        operator = "and_not"
    else:
        operator = "xor"
    return cubes, operator, calls


# EXISTING DECODES
# A cube's literals are taken, where possible, from old nets that compute an AND of some of them: a decode that the
# layout already has. Each old net is simulated at the cube's point and with each literal flipped, over random
# backgrounds; a net that is 1 at the point, falls exactly when one of a set of literals flips and never otherwise
# is a candidate, proved by SAT before it is used. Returns a list of (old net bit or None, literals it covers).
BACKGROUNDS = 32


def existing_decodes(old, cube, path):
    literals = list(cube)
    count = BACKGROUNDS * (len(literals) + 1)
    generator = random.Random(2)
    words = {}

    def values(netlist, source):
        key = free_key(netlist, source)
        if key is None:
            return 0
        if key not in words:
            word = 0
            for background in range(BACKGROUNDS):
                bit = generator.getrandbits(1)
                if key in cube:
                    bit = cube[key]
                for flip in range(len(literals) + 1):
                    value = bit ^ (1 if flip and literals[flip - 1] == key else 0)
                    word |= value << (background * (len(literals) + 1) + flip)
            words[key] = word
        return words[key]

    value = simulate(old, values, (1 << count) - 1)
    point_mask = sum(1 << (background * (len(literals) + 1)) for background in range(BACKGROUNDS))
    candidates = []
    for source in old.driver:
        if old.driver[source][0] not in pending_candidates(old):
            continue
        word = value(source)
        if word & point_mask != point_mask:
            continue
        covered = []
        for flip, key in enumerate(literals, start=1):
            flip_mask = point_mask << flip
            flipped = word & flip_mask
            if flipped == 0:
                covered.append(key)
            elif flipped != flip_mask:
                break
        else:
            if len(covered) > 1:
                candidates.append((len(covered), source, covered))
    chosen = []
    left = set(literals)
    for size, source, covered in sorted(candidates, key=lambda item: (-item[0], item[1])):
        if not set(covered) <= left:
            continue
        lines = []
        free_names = {}
        export_cone(old, source, "o", lines, free_names, set())
        for key in covered:
            free_names.setdefault(key, f"free{len(free_names)}")
        conjunction = " & ".join(free_names[key] if cube[key] else f"!{free_names[key]}" for key in covered)
        if sat_model(lines, free_names, f"o{source} ^ ({conjunction})", f"{path}.{len(chosen)}") is None:
            chosen.append((source, covered))
            left -= set(covered)
    chosen += [(None, [key]) for key in literals if key in left]
    return chosen


def main():
    if len(sys.argv) != 6:
        fail("usage: LIBERTY OLD_JSON REFERENCE_JSON PATCH_VERILOG PATCH_MAP")
    library = read_liberty(sys.argv[1])
    old = Netlist(sys.argv[2], library)
    reference = Netlist(sys.argv[3], library)

    # FREE INPUTS
    generator = random.Random(1)
    free = {}

    def free_values(netlist, bit):
        key = free_key(netlist, bit)
        if key is None:
            return 0
        if key not in free:
            free[key] = generator.getrandbits(PATTERNS)
        return free[key]

    old_value = simulate(old, free_values)
    reference_value = simulate(reference, free_values)

    # REGISTERS
    missing = sorted(set(old.registers) - set(reference.registers))
    missing = [name for name in missing if not name.startswith("spare_")]
    if missing:
        fail(f"{len(missing)} registers of the layout are not in the reference, such as {missing[:3]}")
    targets = []
    new_registers = []
    for name, cell in sorted(reference.registers.items()):
        if name not in old.registers:
            new_registers.append(name)
            for pin in cell["connections"]:
                if pin in DATA_PINS:
                    targets.append((name, pin, one_bit(cell, pin)))
            continue
        old_cell = old.registers[name]
        for pin in DATA_PINS:
            if pin not in cell["connections"]:
                continue
            if pin not in old_cell["connections"]:
                fail(f"{name} has pin {pin} only in the reference")
            if reference_value(one_bit(cell, pin)) != old_value(one_bit(old_cell, pin)):
                targets.append((name, pin, one_bit(cell, pin)))
    # A pin whose cone reads a new register differs too, though random patterns may never show it (a read select
    # of one address, say). Every cut below is proved, and so is the whole result at sign-off.
    new_outputs = {}
    for name in new_registers:
        for pin, bits in reference.registers[name]["connections"].items():
            if pin == "Q":
                new_outputs[bits[0]] = name
    reads_new = {}

    def depends_on_new(bit):
        if not isinstance(bit, int):
            return False
        if bit in new_outputs:
            return True
        if bit in reads_new:
            return reads_new[bit]
        reads_new[bit] = False
        if bit in reference.driver and reference.driver[bit][0] in pending_candidates(reference):
            cell = reference.cells[reference.driver[bit][0]]
            reads_new[bit] = any(depends_on_new(source) for pin in library[cell["type"]]["inputs"]
                                 for source in cell["connections"].get(pin, []))
        return reads_new[bit]

    targeted = {(register, pin) for register, pin, bit in targets}
    for name, cell in sorted(reference.registers.items()):
        for pin in DATA_PINS:
            if pin in cell["connections"] and (name, pin) not in targeted and depends_on_new(one_bit(cell, pin)):
                targets.append((name, pin, one_bit(cell, pin)))
    if not targets:
        fail("the reference has no register pin that differs from the layout")

    # CHANGED PINS OF OLD REGISTERS
    differences = {}
    for index, (register, pin, bit) in enumerate(targets):
        if register in new_registers:
            continue
        old_bit = one_bit(old.registers[register], pin)
        cubes, operator, calls = difference(reference, old, bit, old_bit, f"{sys.argv[4]}.difference{index}")
        decoded = [existing_decodes(old, cube, f"{sys.argv[4]}.decode{index}_{number}")
                   for number, cube in enumerate(cubes)]
        differences[index] = (old_bit, cubes, decoded, operator)
        for number, parts in enumerate(decoded):
            print(f"eco_difference: cube {number} of {len(cubes[number])} literals from "
                  f"{sum(1 for source, covered in parts if source is not None)} existing decodes and "
                  f"{sum(1 for source, covered in parts if source is None)} single inputs")
        print(f"eco_difference: {register} {pin} = old net {operator} {len(cubes)} cubes of "
              f"{' '.join(str(len(cube)) for cube in cubes)} inputs, after {calls} SAT calls")

    # CUTS
    # A reference net is cut where an old net has the same function over the random patterns, unless that function
    # is nearly constant there, since a sparse decode matches too easily, or the net reads a new register. Each cut
    # is then proved by SAT, and a cut that fails is dropped and the cone taken again.
    # Of several old nets with one function, the root of a buffer tree is taken, and never the net of a port: a patch
    # that read a port net would load the port's own buffer, or the chip's driver, with its wires.
    port_bits = {b for body in old.ports.values() for b in body["bits"]}

    def preference(bit):
        driver = old.driver.get(bit)
        buffered = driver is not None and BUFFER.search(old.cells[driver[0]]["type"]) is not None
        return (old.net(bit) != reference.net(bit), buffered)

    old_by_value = {}
    for bit in list(old.driver) + [b for body in old.ports.values() for b in body["bits"] if isinstance(b, int)]:
        if bit in port_bits:
            continue
        word = old_value(bit)
        if bin(word).count("1") < MINIMUM_ONES or bin(word ^ MASK).count("1") < MINIMUM_ONES:
            continue
        if word not in old_by_value or preference(bit) < preference(old_by_value[word]):
            old_by_value[word] = bit
    refused = set()
    proved = set()
    while True:
        inputs = {}
        cone = []
        seen = set()

        def visit(bit):
            if bit in seen or not isinstance(bit, int):
                return
            seen.add(bit)
            if bit in new_outputs:
                inputs[bit] = ("register", new_outputs[bit])
                return
            word = reference_value(bit)
            if word in old_by_value and bit not in refused and not depends_on_new(bit):
                inputs[bit] = ("net", old_by_value[word])
                return
            if bit not in reference.driver or reference.driver[bit][0] not in pending_candidates(reference):
                fail(f"reference net {reference.net(bit)} has no equal in the layout and no logic to rebuild it")
            cell_name = reference.driver[bit][0]
            if cell_name in cone:
                return
            cone.append(cell_name)
            cell = reference.cells[cell_name]
            for pin in library[cell["type"]]["inputs"]:
                for source in cell["connections"].get(pin, []):
                    visit(source)

        for register, pin, bit in targets:
            if register in new_registers:
                visit(bit)
        unproved = [(bit, old_bit) for bit, (kind, old_bit) in inputs.items()
                    if kind == "net" and (bit, old_bit) not in proved]
        if not unproved:
            break
        failed = prove_cuts(library, reference, old, unproved, sys.argv[4] + ".cuts")
        for pair in unproved:
            if pair in failed:
                refused.add(pair[0])
            else:
                proved.add(pair)
        print(f"eco_difference: {len(unproved) - len(failed)} cuts proved, {len(failed)} refused")
    inputs = {bit: (kind, old.net(value) if kind == "net" else value) for bit, (kind, value) in inputs.items()}

    old_keys = {}
    for source in list(old.driver) + [b for body in old.ports.values() for b in body["bits"] if isinstance(b, int)]:
        key = free_key(old, source)
        if key is not None and key.startswith(("cell", "port")) and (source not in old.driver or
                                                                    old.driver[source][0] not in pending_candidates(old)):
            old_keys.setdefault(key, source)

    # PATCH
    def wire(bit):
        if bit == "0":
            return "1'b0"
        if bit == "1":
            return "1'b1"
        return f"n{bit}"

    lines = ["module eco_patch ("]
    ports = [f"  input  wire n{bit}" for bit in sorted(inputs)]
    ports += [f"  output wire target_{index}" for index in range(len(targets))]
    lines.append(",\n".join(ports))
    lines.append(");")
    declared = set(inputs)
    for cell_name in cone:
        cell = reference.cells[cell_name]
        for pin in library[cell["type"]]["outputs"]:
            for bit in cell["connections"].get(pin, []):
                if isinstance(bit, int) and bit not in declared:
                    lines.append(f"  wire n{bit};")
                    declared.add(bit)
    for cell_name in reversed(cone):
        cell = reference.cells[cell_name]
        kind = library[cell["type"]]
        for pin, function in kind["outputs"].items():
            expression = verilog_expression(function)
            for input_pin in sorted(kind["inputs"], key=len, reverse=True):
                source = cell["connections"].get(input_pin, ["0"])[0]
                expression = re.sub(rf"\b{input_pin}\b", wire(source), expression)
            for bit in cell["connections"].get(pin, []):
                if isinstance(bit, int):
                    lines.append(f"  assign n{bit} = {expression};")
    extra = {}

    def support_input(key):
        if key in old_keys:
            name = f"k{old_keys[key]}"
            extra[name] = ("net", old.net(old_keys[key]))
            return name
        cell_name = key.split()[1]
        if cell_name in new_registers:
            name = f"q{new_registers.index(cell_name)}"
            extra[name] = ("register", cell_name)
            return name
        fail(f"the free input {key} is in neither netlist's registers or ports")

    for index, (register, pin, bit) in enumerate(targets):
        if index not in differences:
            lines.append(f"  assign target_{index} = {wire(bit)};")
            continue
        old_bit, cubes, decoded, operator = differences[index]
        terms = []
        for cube, parts in zip(cubes, decoded):
            literals = []
            for source, covered in parts:
                if source is not None:
                    extra[f"k{source}"] = ("net", old.net(source))
                    literals.append(f"k{source}")
                else:
                    key = covered[0]
                    literals.append(support_input(key) if cube[key] else f"!{support_input(key)}")
            terms.append("(" + " & ".join(literals) + ")")
        function = "(" + " | ".join(terms) + ")" if terms else "1'b0"
        old_input = f"k{old_bit}"
        extra[old_input] = ("net", old.net(old_bit))
        expression = {"or": f"{old_input} | {function}", "and_not": f"{old_input} & !{function}",
                      "xor": f"{old_input} ^ {function}"}[operator]
        lines.append(f"  assign target_{index} = {expression};")
    lines.append("endmodule")
    for name in sorted(extra):
        lines.insert(1, f"  input  wire {name},")
    open(sys.argv[4], "w").write("\n".join(lines) + "\n")

    # MAP
    patch_map = {
        "inputs": {**{f"n{bit}": {"kind": kind, "name": name} for bit, (kind, name) in sorted(inputs.items())},
                   **{name: {"kind": kind, "name": value} for name, (kind, value) in sorted(extra.items())}},
        "targets": [{"port": f"target_{index}", "register": register, "pin": pin,
                     "new": register in new_registers}
                    for index, (register, pin, bit) in enumerate(targets)],
        "new_registers": {name: {"type": reference.registers[name]["type"],
                                 "pins": {pin: inputs_name(reference, old, bits, old_by_value, reference_value)
                                          for pin, bits in reference.registers[name]["connections"].items()
                                          if pin not in DATA_PINS and pin != "Q"}}
                          for name in new_registers},
        "reference_cells": len(cone),
    }
    json.dump(patch_map, open(sys.argv[5], "w"), indent=1)
    print(f"eco_difference: {len(targets)} register pins differ, {len(new_registers)} new registers, "
          f"{len(cone)} reference cells between {len(inputs)} cut nets and the targets")
    for index, (register, pin, bit) in enumerate(targets):
        print(f"eco_difference: target_{index} {register} {pin}{' (new register)' if register in new_registers else ''}")
    for bit, (kind, name) in sorted(inputs.items()):
        print(f"eco_difference: input n{bit} = {kind} {name}")


# A new register's clock and reset pins are named by the old net with the same function, or by the port.
def inputs_name(reference, old, bits, old_by_value, reference_value):
    bit = bits[0]
    if not isinstance(bit, int):
        return {"kind": "constant", "name": bit}
    for port, body in reference.ports.items():
        if bit in body["bits"]:
            return {"kind": "port", "name": port}
    word = reference_value(bit)
    if word in old_by_value:
        return {"kind": "net", "name": old.net(old_by_value[word])}
    fail(f"no layout net carries the function of {reference.net(bit)}")


if __name__ == "__main__":
    main()
