#!/usr/bin/env python3
import heapq
import json
import random
import re
import subprocess
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
HELD_LOW = {"scan_en", "test_mode"}
# Outputs of the chains that the layout stitched after synthesis
SCAN_OUTPUTS = {"scan_out"}
SCAN_PINS = {"SCD", "SCE"}
MINIMUM_ONES = 8
PROOF_SECONDS = 1200
BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")
# Register names carry the kind of flop that synthesis chose, which can change between two syntheses of one RTL.
KIND_SUFFIX = re.compile(r"\$_[A-Z0-9]+_(_\d+)?$")
# Cells of the layout that the reference cannot have
LAYOUT_ONLY = re.compile(r"^(spare_|scan_lockup_)")
LOW, HIGH = 0, 1


def fail(message):
    print(f"eco_difference: {message}", file=sys.stderr)
    sys.exit(1)


def say(message):
    print(f"eco_difference: {message}", flush=True)


# LIBERTY
# Groups are read level by level, so that the pins and flop of a scan cell's test_cell do not mix with its own.
HEADER = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{')


def groups(text):
    index = 0
    while True:
        match = HEADER.search(text, index)
        if match is None:
            return
        depth = 1
        end = match.end()
        while depth:
            next_open = text.find("{", end)
            next_close = text.find("}", end)
            if next_close < 0:
                fail(f"unbalanced braces after {match.group(1)} ({match.group(2)})")
            if 0 <= next_open < next_close:
                depth += 1
                end = next_open + 1
            else:
                depth -= 1
                end = next_close + 1
        yield match.group(1), match.group(2).strip().strip('"'), text[match.end():end - 1]
        index = end


def attributes(body):
    depth = 0
    kept = []
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


def read_liberty(path):
    cells = {}
    for keyword, name, library in groups(open(path).read()):
        if keyword != "library":
            continue
        for keyword, name, body in groups(library):
            if keyword == "cell":
                cells[name] = read_cell(name, body)
    if not cells:
        fail(f"no cells in {path}")
    return cells


def read_cell(name, body):
    cell = {"outputs": {}, "inputs": [], "sequential": False, "next_state": None, "state": None, "compiled": {}}
    for keyword, arguments, group in groups(body):
        if keyword in ("ff", "latch"):
            cell["state"] = tuple(part.strip().strip('"') for part in arguments.split(","))
            next_state = re.search(r'next_state\s*:\s*"([^"]+)"', group)
            if next_state:
                cell["next_state"] = next_state.group(1)
            cell["sequential"] = True
        elif keyword == "statetable":
            cell["sequential"] = True
        elif keyword == "pin":
            top = attributes(group)
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', top)
            if direction is None:
                fail(f"pin {arguments} of {name} has no direction")
            function = re.search(r'\bfunction\s*:\s*"([^"]+)"', top)
            if direction.group(1) == "output":
                cell["outputs"][arguments] = function.group(1) if function else None
            else:
                cell["inputs"].append(arguments)
    if "clock_gating_integrated_cell" in attributes(body):
        cell["sequential"] = True
    return cell


def python_expression(function):
    expression = function.replace("!", " ~").replace("+", " | ").replace("*", " & ")
    expression = re.sub(r"\b1'b0\b|\b0\b", " 0 ", expression)
    return re.sub(r"\b1'b1\b|\b1\b", " MASK ", expression)


def verilog_expression(function):
    return function.replace("+", "|").replace("*", "&")


def compiled(function, variables):
    return eval(f"lambda {', '.join(variables + ['MASK'])}: ({python_expression(function)}) & MASK")


def substitute(function, operands):
    # Pin names are replaced longest first, so that A1 is never taken for A
    expression = verilog_expression(function)
    for name in sorted(operands, key=len, reverse=True):
        expression = re.sub(rf"\b{name}\b", operands[name], expression)
    return expression


# NETLISTS
# Bit 0 is logic 0 and bit 1 logic 1; Yosys numbers its own bits from 2.
def bit_index(bit):
    if isinstance(bit, int):
        return bit
    return HIGH if bit == "1" else LOW


class Netlist:
    def __init__(self, path, library):
        modules = json.load(open(path))["modules"]
        top = [name for name, body in modules.items() if body.get("attributes", {}).get("top")]
        body = modules[top[0] if top else "mce"]
        self.library = library
        self.ports = body["ports"]
        self.names = {}
        for name, net in sorted(body["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
        self.port_of = {}
        for port, description in self.ports.items():
            for index, bit in enumerate(description["bits"]):
                if isinstance(bit, int):
                    self.port_of[bit] = (port, index, description["direction"])
        self.cells = {}
        self.size = 2
        self.driver = {}
        self.loads = {}
        self.sequential = {}
        combinational = []
        for name, cell in body["cells"].items():
            kind = library.get(cell["type"])
            if kind is None:
                if not cell["connections"]:
                    continue
                if "port_directions" not in cell:
                    fail(f"no Liberty cell {cell['type']} for {name}")
                outputs = [pin for pin, way in cell["port_directions"].items() if way == "output"]
                inputs = [pin for pin, way in cell["port_directions"].items() if way != "output"]
                kind = {"outputs": {pin: None for pin in outputs}, "inputs": inputs, "sequential": True,
                        "next_state": None, "state": None, "compiled": {}, "macro": True}
            pins = {pin: [bit_index(bit) for bit in bits] for pin, bits in cell["connections"].items()}
            self.cells[name] = (cell["type"], kind, pins)
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    self.size = max(self.size, bit + 1)
                    if bit < 2:
                        continue
                    if pin in kind["outputs"]:
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, index))
            if not kind["outputs"]:
                continue
            if kind["sequential"] or any(function is None for function in kind["outputs"].values()):
                self.sequential[name] = kind
            else:
                combinational.append(name)
        self.order = self.sort(combinational)
        for description in self.ports.values():
            for bit in description["bits"]:
                self.size = max(self.size, bit_index(bit) + 1)
        self.position = {name: index for index, name in enumerate(self.order)}
        self.functions = {}
        for name in self.order:
            cell_type, kind, pins = self.cells[name]
            inputs = kind["inputs"]
            operands = [pins.get(pin, [LOW])[0] for pin in inputs]
            outputs = []
            for pin, function in kind["outputs"].items():
                if pin not in kind["compiled"]:
                    kind["compiled"][pin] = compiled(function, inputs)
                outputs.append((kind["compiled"][pin], pins.get(pin, [])))
            self.functions[name] = (operands, outputs)

    def sort(self, combinational):
        members = set(combinational)
        waiting = {}
        users = {}
        for name in combinational:
            cell_type, kind, pins = self.cells[name]
            sources = {bit for pin in kind["inputs"] for bit in pins.get(pin, [])
                       if bit in self.driver and self.driver[bit][0] in members}
            waiting[name] = len(sources)
            for bit in sources:
                users.setdefault(bit, []).append(name)
        ready = sorted(name for name, count in waiting.items() if count == 0)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            cell_type, kind, pins = self.cells[name]
            for pin in kind["outputs"]:
                for bit in pins.get(pin, []):
                    for user in users.get(bit, []):
                        waiting[user] -= 1
                        if waiting[user] == 0:
                            ready.append(user)
        if len(order) != len(combinational):
            fail(f"{len(combinational) - len(order)} cells lie on combinational loops")
        return order

    def net(self, bit):
        return self.names.get(bit, f"bit{bit}")

    def first_output(self, name):
        for function, bits in self.functions[name][1]:
            if bits:
                return bits[0]
        return None

    def is_combinational(self, bit):
        return bit in self.driver and self.driver[bit][0] in self.position

    def stripped(self, name):
        return KIND_SUFFIX.sub("", name)


# PAIRING
# Registers, latches and clock gates pair by the name of their output net, or else by their instance name without
# the flop kind; macros by instance name. Unpaired cells of the reference are new; unpaired cells of the layout
# other than spares and lockup latches stop the run.
def output_names(netlist, name):
    cell_type, kind, pins = netlist.cells[name]
    found = []
    for pin in sorted(kind["outputs"]):
        for bit in pins.get(pin, []):
            net = netlist.names.get(bit)
            if net and not net.startswith("_") and not net.startswith("$"):
                found.append(f"{pin}:{net}")
    return found


def pair(old, reference):
    by_net = {}
    by_name = {}
    for name, kind in reference.sequential.items():
        by_name.setdefault(reference.stripped(name), []).append(name)
        for net in output_names(reference, name):
            by_net.setdefault(net, []).append(name)
    pairs = {}
    taken = set()
    unpaired = []
    for name, kind in sorted(old.sequential.items()):
        partner = None
        if kind.get("macro"):
            partner = name if name in reference.sequential else None
        else:
            for net in output_names(old, name):
                if len(by_net.get(net, [])) == 1:
                    partner = by_net[net][0]
                    break
            if partner is None and len(by_name.get(old.stripped(name), [])) == 1:
                partner = by_name[old.stripped(name)][0]
        if partner is None or partner in taken:
            unpaired.append(name)
            continue
        if old.cells[name][1].get("macro") != reference.cells[partner][1].get("macro"):
            fail(f"{name} pairs with {partner}, which is not of its kind")
        taken.add(partner)
        pairs[name] = partner
    lost = [name for name in unpaired if not LAYOUT_ONLY.match(name)]
    if lost:
        fail(f"{len(lost)} registers or macros of the layout have no pair in the reference, such as {lost[:3]}")
    new = sorted(set(reference.sequential) - taken)
    return pairs, new


# FREE INPUTS
# Every port, register state, latch state, clock-gate output and macro output is a free input. Paired cells share
# one key, so both netlists see the same random values; scan_en and test_mode are held low.
class Keys:
    def __init__(self, old, reference, pairs, new):
        self.key = {"old": {}, "reference": {}}
        for name, partner in pairs.items():
            self.key["old"][name] = partner
            self.key["reference"][partner] = partner
        for name in old.sequential:
            self.key["old"].setdefault(name, f"layout:{name}")
        for name in new:
            self.key["reference"][name] = f"new:{name}"

    def cell_key(self, side, name):
        return self.key[side][name]


def free_key(netlist, side, keys, bit, held=HELD_LOW):
    # The key of a bit that no combinational cell drives, or None for a constant
    if bit < 2:
        return None
    if bit in netlist.driver:
        name, pin, index = netlist.driver[bit]
        kind = netlist.cells[name][1]
        if kind["state"] and kind["outputs"].get(pin) in kind["state"]:
            return ("state", keys.cell_key(side, name))
        return ("output", keys.cell_key(side, name), pin, index)
    if bit in netlist.port_of:
        port, index, direction = netlist.port_of[bit]
        if port in held:
            return None
        return ("port", port, index)
    return None


def state_polarity(netlist, bit):
    name, pin, index = netlist.driver[bit]
    kind = netlist.cells[name][1]
    return kind["outputs"][pin] == kind["state"][1]


class Values:
    def __init__(self, seed=1):
        self.generator = random.Random(seed)
        self.words = {}

    def word(self, key):
        if key not in self.words:
            self.words[key] = self.generator.getrandbits(PATTERNS)
        return self.words[key]


def simulate(netlist, side, keys, values, overrides=None, held=HELD_LOW):
    overrides = overrides or {}
    value = [0] * netlist.size
    value[HIGH] = MASK
    for bit in list(netlist.driver) + list(netlist.port_of):
        if netlist.is_combinational(bit):
            continue
        key = free_key(netlist, side, keys, bit, held)
        if key is None:
            continue
        word = values.word(key)
        if key[0] == "state" and state_polarity(netlist, bit):
            word ^= MASK
        value[bit] = word
    for name in netlist.order:
        operands, outputs = netlist.functions[name]
        inputs = [value[bit] for bit in operands]
        for position, source in overrides.get(name, {}).items():
            inputs[position] = value[source]
        for function, bits in outputs:
            result = function(*inputs, MASK)
            for bit in bits:
                value[bit] = result
    return value


def propagate(netlist, value, forced, overrides=None):
    # Values that change when the pins in forced ({cell: {input position: word}}) take other values. Returns a
    # dict of the bits that changed.
    overrides = overrides or {}
    changed = {}
    heap = [netlist.position[name] for name in forced]
    heapq.heapify(heap)
    queued = set(heap)
    while heap:
        name = netlist.order[heapq.heappop(heap)]
        operands, outputs = netlist.functions[name]
        inputs = [changed.get(bit, value[bit]) for bit in operands]
        for position, source in overrides.get(name, {}).items():
            inputs[position] = changed.get(source, value[source])
        for position, word in forced.get(name, {}).items():
            inputs[position] = word
        for function, bits in outputs:
            result = function(*inputs, MASK)
            for bit in bits:
                if result == changed.get(bit, value[bit]):
                    continue
                changed[bit] = result
                for load, pin, index in netlist.loads.get(bit, []):
                    if load in netlist.position and netlist.position[load] not in queued:
                        queued.add(netlist.position[load])
                        heapq.heappush(heap, netlist.position[load])
    return changed


# ENDPOINTS
# What the logic decides: the next state of every register (its Liberty function with scan held off), every other
# input of a register, latch, clock gate or macro, and every output port. An endpoint pairs by cell key and pin.
class Endpoint:
    def __init__(self, name, variables, bits, function, state):
        self.name = name
        self.variables = variables
        self.bits = bits
        self.function = function
        self.state = state
        self.evaluate = compiled(function, variables)

    def value(self, value, changed=None, values=None):
        words = [changed.get(bit, value[bit]) if changed else value[bit] for bit in self.bits]
        if self.state is not None:
            state = values.word(("state", self.state))
            words += [state, state ^ MASK]
        return self.evaluate(*words, MASK)


def endpoints(netlist, side, keys):
    found = {}
    for name, kind in netlist.sequential.items():
        cell_type, kind, pins = netlist.cells[name]
        key = keys.cell_key(side, name)
        used = set()
        if kind["next_state"]:
            variables = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", kind["next_state"])) - set(kind["state"]))
            held = {pin: LOW for pin in variables if pin == "SCE"}
            operands = [held.get(pin, pins.get(pin, [LOW])[0]) for pin in variables]
            found[(key, "next")] = Endpoint(f"{name} next state", variables + list(kind["state"]), operands,
                                            kind["next_state"], key)
            used.update(variables)
        for pin in kind["inputs"]:
            if pin in used or (kind["next_state"] and pin in SCAN_PINS) or pin not in pins:
                continue
            for index, bit in enumerate(pins[pin]):
                label = pin if len(pins[pin]) == 1 else f"{pin}[{index}]"
                found[(key, label)] = Endpoint(f"{name} {label}", ["P"], [bit], "P", None)
    for port, description in netlist.ports.items():
        if description["direction"] != "output" or port in SCAN_OUTPUTS:
            continue
        for index, bit in enumerate(description["bits"]):
            found[("port", f"{port}[{index}]")] = Endpoint(f"port {port}[{index}]", ["P"], [bit_index(bit)], "P", None)
    return found


# CONES
def cone_cells(netlist, bits):
    cells = set()
    stack = [bit for bit in bits if bit >= 2]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if not netlist.is_combinational(bit):
            continue
        name = netlist.driver[bit][0]
        if name in cells:
            continue
        cells.add(name)
        stack.extend(bit for bit in netlist.functions[name][0] if bit >= 2)
    return cells, seen


def support(netlist, side, keys, endpoint):
    cells, bits = cone_cells(netlist, endpoint.bits)
    found = {free_key(netlist, side, keys, bit) for bit in bits if not netlist.is_combinational(bit)}
    if endpoint.state is not None and re.search(r"\bIQ", endpoint.function):
        found.add(("state", endpoint.state))
    found.discard(None)
    return found


def fanout_bits(netlist, bits):
    seen = set()
    stack = list(bits)
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for name, pin, index in netlist.loads.get(bit, []):
            if name in netlist.position:
                for function, outputs in netlist.functions[name][1]:
                    stack.extend(outputs)
    return seen


def key_bits(netlist, side, keys, wanted):
    return [bit for bit in list(netlist.driver) + list(netlist.port_of)
            if not netlist.is_combinational(bit) and free_key(netlist, side, keys, bit) in wanted]


# PROOF
# Both cones of each endpoint are written out back to the free inputs, as one miter, and Yosys proves that no
# endpoint differs. A proof that does not finish within PROOF_SECONDS fails.
def export_cone(netlist, side, keys, bits, prefix, lines, free, done, overrides=None):
    overrides = overrides or {}
    stack = list(bits)
    while stack:
        bit = stack.pop()
        if bit < 2 or (prefix, bit) in done:
            continue
        done.add((prefix, bit))
        if not netlist.is_combinational(bit):
            key = free_key(netlist, side, keys, bit)
            if key is None:
                lines.append(f"  assign {prefix}{bit} = 1'b0;")
                continue
            free.setdefault(key, f"free{len(free)}")
            inverted = key[0] == "state" and state_polarity(netlist, bit)
            lines.append(f"  assign {prefix}{bit} = {'~' if inverted else ''}{free[key]};")
            continue
        name, pin, index = netlist.driver[bit]
        cell_type, kind, pins = netlist.cells[name]
        operands = {}
        for position, input_pin in enumerate(kind["inputs"]):
            source = overrides.get(name, {}).get(position, pins.get(input_pin, [LOW])[0])
            operands[input_pin] = operand(prefix, source)
            if source >= 2:
                stack.append(source)
        lines.append(f"  assign {prefix}{bit} = {substitute(kind['outputs'][pin], operands)};")


def operand(prefix, bit):
    if bit == LOW:
        return "1'b0"
    if bit == HIGH:
        return "1'b1"
    return f"{prefix}{bit}"


def endpoint_expression(endpoint, prefix, free):
    operands = {variable: operand(prefix, bit) for variable, bit in zip(endpoint.variables, endpoint.bits)}
    if endpoint.state is not None:
        key = ("state", endpoint.state)
        free.setdefault(key, f"free{len(free)}")
        state, inverted = endpoint.variables[-2:]
        operands[state] = free[key]
        operands[inverted] = f"~{free[key]}"
    return substitute(endpoint.function, operands)


def sat_model(lines, free, expression, path):
    wires = sorted({line.split()[1] for line in lines})
    inputs = ", ".join(f"input wire {name}" for name in free.values())
    text = [f"module miter ({inputs}{', ' if inputs else ''}output wire differ);"]
    text += [f"  wire {name};" for name in wires]
    text += lines
    text.append(f"  assign differ = {expression};")
    text.append("endmodule")
    open(path + ".v", "w").write("\n".join(text) + "\n")
    open(path + ".ys", "w").write(f"read_verilog {path}.v\nprep -top miter\nsat -prove differ 0 -show-inputs\n")
    try:
        result = subprocess.run(["yosys", "-q", "-l", path + ".log", path + ".ys"], capture_output=True, text=True,
                                timeout=PROOF_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"the proof in {path}.ys did not finish within {PROOF_SECONDS} s")
    log = open(path + ".log").read()
    if result.returncode != 0 or "SAT proof finished" not in log:
        fail(f"the proof in {path}.ys did not run")
    if "no model found: SUCCESS" in log:
        return None
    found = {name: int(word) & 1 for name, word in re.findall(r"\\(free\d+)\s+(\d+)\s", log)}
    if len(found) != len(free):
        fail(f"the counterexample in {path}.log gives {len(found)} of {len(free)} inputs")
    return found


def prove_endpoints(old, reference, keys, names, old_points, reference_points, overrides, path):
    lines = []
    free = {}
    done = set()
    differ = []
    for name in names:
        old_point = old_points[name]
        reference_point = reference_points[name]
        export_cone(old, "old", keys, old_point.bits, "o", lines, free, done, overrides)
        export_cone(reference, "reference", keys, reference_point.bits, "r", lines, free, done)
        differ.append(f"(({endpoint_expression(old_point, 'o', free)}) ^ "
                      f"({endpoint_expression(reference_point, 'r', free)}))")
    return sat_model(lines, free, " | ".join(differ) if differ else "1'b0", path) is None


# REWIRES
# Where the reference no longer reads a register or net that the old cones of the targets read, the change may be
# a pin of an existing gate moved to a constant or to another existing net. The candidates are the gate inputs that
# carry such a signal into the cone of a target. Each is judged by simulation of every endpoint: with the pin at
# 0 and at 1 the endpoints behind it take the values e0 and e1 in each pattern, so a source s gives e0 where s is
# 0 and e1 where it is 1, and a rewire is taken only if no endpoint that agreed with the reference disagrees after
# it. The one that makes the most targets agree is taken first, a constant before a net, and of equals the pin
# nearest the targets; then the search runs again on the changed netlist.
def search_rewires(old, reference, keys, values, old_points, reference_points, reference_words, targets, sources):
    overrides = {}
    rewires = []
    value = simulate(old, "old", keys, values)
    endpoints_of_bit = {}
    for name, point in old_points.items():
        for bit in point.bits:
            endpoints_of_bit.setdefault(bit, []).append(name)

    def agree(point_name, word):
        return ~(word ^ reference_words[point_name]) & MASK

    current = {name: agree(name, old_points[name].value(value, values=values)) for name in old_points}
    left = [name for name in targets if current[name] != MASK]
    while left:
        source_words = [(bit, value[bit]) for bit in sorted(sources)]
        dropped = set()
        for name in left:
            dropped |= support(old, "old", keys, old_points[name]) - support(reference, "reference", keys,
                                                                             reference_points[name])
        tainted = fanout_bits(old, key_bits(old, "old", keys, dropped))
        target_bits = [bit for name in left for bit in old_points[name].bits]
        cone = cone_cells(old, target_bits)[0]
        depth = {bit: 0 for bit in target_bits}
        frontier = list(target_bits)
        while frontier:
            following = []
            for bit in frontier:
                if not old.is_combinational(bit):
                    continue
                for source in old.functions[old.driver[bit][0]][0]:
                    if source >= 2 and source not in depth:
                        depth[source] = depth[bit] + 1
                        following.append(source)
            frontier = following
        candidates = []
        for name in cone:
            operands = old.functions[name][0]
            for position, bit in enumerate(operands):
                if bit in tainted and position not in overrides.get(name, {}):
                    candidates.append((depth.get(old.first_output(name), 0), name, position))
        say(f"rewire search: {len(left)} targets, {len(dropped)} inputs read only by the old cones, "
            f"{len(candidates)} gate inputs downstream of them")
        best = None
        for level, name, position in sorted(candidates):
            trial = {}
            for word in (0, MASK):
                changed = propagate(old, value, {name: {position: word}}, overrides)
                points = {point for bit in changed for point in endpoints_of_bit.get(bit, [])}
                trial[word] = {point: agree(point, old_points[point].value(value, changed, values)) for point in points}
            touched = set(trial[0]) | set(trial[MASK])
            fixed = {}
            for word in (0, MASK):
                after = {point: trial[word].get(point, current[point]) for point in touched}
                if any(current[point] == MASK and after[point] != MASK for point in touched):
                    continue
                fixed[word] = sum(1 for point in left if point in touched and after[point] == MASK)
            options = [(count, 1, ("constant", 1 if word else 0)) for word, count in fixed.items() if count]
            if not options:
                agree_low = MASK
                agree_high = MASK
                for point in touched:
                    agree_low &= trial[0].get(point, current[point])
                    agree_high &= trial[MASK].get(point, current[point])
                if agree_low | agree_high == MASK:
                    need_low = agree_low & ~agree_high & MASK
                    need_high = agree_high & ~agree_low & MASK
                    blocked = None
                    for bit, word in source_words:
                        if word & need_low or ~word & need_high & MASK:
                            continue
                        if blocked is None:
                            blocked = fanout_bits(old, [out for function, outs in old.functions[name][1] for out in outs])
                        if bit in blocked:
                            continue
                        count = sum(1 for point in left if point in touched)
                        options.append((count, 0, ("net", bit)))
                        break
            for count, constant, source in options:
                rank = (-count, -constant, level, name, position)
                if best is None or rank < best[0]:
                    best = (rank, name, position, source, count)
        if best is None:
            break
        rank, name, position, source, count = best
        bit = LOW if source == ("constant", 0) else HIGH if source == ("constant", 1) else source[1]
        overrides.setdefault(name, {})[position] = bit
        cell_type, kind, pins = old.cells[name]
        pin = kind["inputs"][position]
        rewires.append({"cell": name, "master": cell_type, "pin": pin, "old_net": old.net(old.functions[name][0][position]),
                        "source": {"kind": source[0], "value": source[1]} if source[0] == "constant"
                        else {"kind": "net", "name": old.net(bit)}})
        described = f"logic {source[1]}" if source[0] == "constant" else f"net {old.net(bit)}"
        say(f"rewire {name}/{pin} ({cell_type}) from {old.net(old.functions[name][0][position])} to {described}: "
            f"{count} targets agree")
        value = simulate(old, "old", keys, values, overrides)
        current = {point: agree(point, old_points[point].value(value, values=values)) for point in old_points}
        broken = [point for point in old_points if point not in targets and current[point] != MASK]
        if broken:
            fail(f"the rewire changed {len(broken)} endpoints outside the targets, such as {broken[:3]}")
        left = [point for point in targets if current[point] != MASK]
    return overrides, rewires, left, value


# DIFFERENCE OF A CHANGED REGISTER PIN
# What the rewires leave is written much as ECO 1 wrote it: the reference's function g of a changed pin is the old
# net f combined with a small function h of the free inputs (f | h, f & !h or f ^ h), h an OR of cubes. A SAT model
# where g and f differ and no cube yet covers gives a point, and the free inputs that flip the region that h may
# take there form its cube. SAT must prove the cube inside that region, else the inputs that flip it at the
# counterexample join. The region is g itself for f | h and !g for f & !h, not the difference alone as in ECO 1,
# whose cubes had to avoid every point where f already holds: a new term ORed into an old decode then needed
# the whole complement of that decode.
MAXIMUM_LITERALS = 32
MAXIMUM_CUBES = 16


def flip_simulation(netlist, side, keys, bit, point, keys_order, overrides=None):
    # The bit at the point and with each free input flipped in turn, as one word of len(keys_order) + 1 patterns
    count = len(keys_order) + 1
    mask = (1 << count) - 1
    words = {key: (mask if point[key] else 0) ^ (1 << (index + 1)) for index, key in enumerate(keys_order)}
    value = [0] * netlist.size
    value[HIGH] = mask
    for source in list(netlist.driver) + list(netlist.port_of):
        if netlist.is_combinational(source):
            continue
        key = free_key(netlist, side, keys, source)
        if key is None:
            continue
        word = words.get(key, 0)
        if key[0] == "state" and state_polarity(netlist, source):
            word ^= mask
        value[source] = word
    cells, bits = cone_cells(netlist, [bit])
    overrides = overrides or {}
    for name in netlist.order:
        if name not in cells:
            continue
        operands, outputs = netlist.functions[name]
        inputs = [value[source] for source in operands]
        for position, source in overrides.get(name, {}).items():
            inputs[position] = value[source]
        for function, outs in outputs:
            result = function(*inputs, mask)
            for out in outs:
                value[out] = result
    return value[bit], mask


def difference(old, reference, keys, bit, old_bit, overrides, path):
    lines = []
    free = {}
    done = set()
    export_cone(reference, "reference", keys, [bit], "r", lines, free, done)
    export_cone(old, "old", keys, [old_bit], "o", lines, free, done, overrides)
    order = list(free)
    new_net = operand("r", bit)
    old_net = operand("o", old_bit)
    differ = f"({new_net} ^ {old_net})"
    if sat_model(lines, free, f"{old_net} & !{new_net}", f"{path}.or") is None:
        operator, region = "or", new_net
    elif sat_model(lines, free, f"!{old_net} & {new_net}", f"{path}.and") is None:
        operator, region = "and_not", f"!{new_net}"
    else:
        operator, region = "xor", differ
    cubes = []

    def cube_text(cube):
        if not cube:
            return "1'b1"
        return "(" + " & ".join(free[key] if value else f"!{free[key]}" for key, value in cube.items()) + ")"

    def cover():
        return "(" + " | ".join(cube_text(cube) for cube in cubes) + ")" if cubes else "1'b0"

    def sensitive(point):
        reference_word, mask = flip_simulation(reference, "reference", keys, bit, point, order)
        if operator == "xor":
            old_word, mask = flip_simulation(old, "old", keys, old_bit, point, order, overrides)
            reference_word ^= old_word
        flips = reference_word & mask
        return [key for index, key in enumerate(order) if ((flips >> (index + 1)) & 1) != (flips & 1)]

    calls = 0
    while True:
        calls += 1
        model = sat_model(lines, free, f"{differ} & !{cover()}", f"{path}.{calls}")
        if model is None:
            break
        point = {key: model[free[key]] for key in order}
        cube = {key: point[key] for key in sensitive(point)}
        while True:
            calls += 1
            outside = sat_model(lines, free, f"{cube_text(cube)} & !({region})", f"{path}.{calls}")
            if outside is None:
                break
            other = {key: outside[free[key]] for key in order}
            added = {key: point[key] for key in sensitive(other) if key not in cube}
            if not added:
                added = {key: point[key] for key in order if key not in cube and point[key] != other[key]}
            if not added:
                fail(f"the cube at {path}.{calls} cannot be narrowed")
            cube.update(added)
            if len(cube) > MAXIMUM_LITERALS:
                fail(f"a cube of the difference at {path} reads more than {MAXIMUM_LITERALS} inputs")
        cubes.append(cube)
        if len(cubes) > MAXIMUM_CUBES:
            fail(f"the difference at {path} needs more than {MAXIMUM_CUBES} cubes")
    return cubes, operator, calls


# PATCH FOR THE SPARES
# Targets that the rewires leave: changed pins of old registers as old net and cubes, new registers as the reference
# cone cut at nets that SAT proves equal to a net of the old netlist. A cut never reads a port net, whose buffer or
# the chip's driver would carry the new wires, and of several equal nets takes the root of a buffer tree.
def build_patch(old, reference, keys, values, old_value, overrides, pairs, new, left, reference_points, patch_path):
    reference_value = simulate(reference, "reference", keys, values)
    port_bits = set(old.port_of)
    registers = {}
    for name in left:
        point = reference_points[name]
        register = point.name.split()[0]
        cell_type, kind, pins = reference.cells[register]
        if not point.name.endswith("next state") or kind["next_state"] not in ("D",):
            fail(f"{point.name} differs in a way that neither a rewire nor a change of the D pin can carry")
        registers[register] = pins["D"][0]

    def preference(bit):
        driver = old.driver.get(bit)
        buffered = driver is not None and BUFFER.search(old.cells[driver[0]][0]) is not None
        return (old.net(bit) != reference.net(bit), buffered, bit)

    old_by_value = {}
    for bit in old.driver:
        if bit in port_bits:
            continue
        word = old_value[bit]
        if bin(word).count("1") < MINIMUM_ONES or bin(word ^ MASK).count("1") < MINIMUM_ONES:
            continue
        if word not in old_by_value or preference(bit) < preference(old_by_value[word]):
            old_by_value[word] = bit

    new_outputs = {}
    for name in new:
        for bit in reference.cells[name][2].get("Q", []):
            new_outputs[bit] = name
    reads_new = {}

    def depends_on_new(bit):
        if bit in new_outputs:
            return True
        if bit in reads_new:
            return reads_new[bit]
        reads_new[bit] = False
        if reference.is_combinational(bit):
            reads_new[bit] = any(depends_on_new(source) for source in reference.functions[reference.driver[bit][0]][0]
                                 if source >= 2)
        return reads_new[bit]

    changed = {}
    for index, (register, bit) in enumerate(sorted(registers.items())):
        if register in new:
            continue
        old_register = [name for name, partner in pairs.items() if partner == register][0]
        if "DE" in old.cells[old_register][2]:
            fail(f"{old_register} loads through its enable pin, which a change of the D pin cannot follow")
        old_bit = old.cells[old_register][2]["D"][0]
        cubes, operator, calls = difference(old, reference, keys, bit, old_bit, overrides,
                                            f"{patch_path}.difference{index}")
        changed[register] = (old_register, old_bit, cubes, operator)
        say(f"{old_register} D = old net {operator} {len(cubes)} cubes of "
            f"{' '.join(str(len(cube)) for cube in cubes)} inputs, after {calls} SAT calls")

    refused = set()
    proved = set()
    while True:
        inputs = {}
        cone = []
        seen = set()

        def visit(bit):
            if bit in seen or bit < 2:
                return
            seen.add(bit)
            if bit in new_outputs:
                inputs[bit] = ("register", new_outputs[bit])
                return
            word = reference_value[bit]
            if word in old_by_value and bit not in refused and not depends_on_new(bit):
                inputs[bit] = ("net", old_by_value[word])
                return
            if not reference.is_combinational(bit):
                fail(f"reference net {reference.net(bit)} has no equal in the layout and no logic to rebuild it")
            name = reference.driver[bit][0]
            if name in cone:
                return
            cone.append(name)
            for source in reference.functions[name][0]:
                visit(source)

        for register, bit in registers.items():
            if register in new:
                visit(bit)
        unproved = [(bit, old_bit) for bit, (kind, old_bit) in inputs.items()
                    if kind == "net" and (bit, old_bit) not in proved]
        if not unproved:
            break
        failed = set()
        for pair_index, (bit, old_bit) in enumerate(unproved):
            lines = []
            free = {}
            done = set()
            export_cone(reference, "reference", keys, [bit], "r", lines, free, done)
            export_cone(old, "old", keys, [old_bit], "o", lines, free, done, overrides)
            if sat_model(lines, free, f"({operand('r', bit)} ^ {operand('o', old_bit)})",
                         f"{patch_path}.cut{len(proved) + len(refused)}_{pair_index}") is not None:
                failed.add((bit, old_bit))
        for pair_item in unproved:
            if pair_item in failed:
                refused.add(pair_item[0])
            else:
                proved.add(pair_item)
        say(f"{len(unproved) - len(failed)} cuts proved, {len(failed)} refused")
    return registers, changed, inputs, cone


def write_patch(old, reference, keys, registers, changed, inputs, cone, new, path):
    def wire(bit):
        return "1'b0" if bit == LOW else "1'b1" if bit == HIGH else f"n{bit}"

    targets = sorted(registers)
    extra = {}
    lines = ["module eco_patch ("]
    ports = [f"  input  wire n{bit}" for bit in sorted(inputs)]
    ports += [f"  output wire target_{index}" for index in range(len(targets))]
    body = []
    declared = set(inputs)
    for name in cone:
        cell_type, kind, pins = reference.cells[name]
        for pin in kind["outputs"]:
            for bit in pins.get(pin, []):
                if bit >= 2 and bit not in declared:
                    body.append(f"  wire n{bit};")
                    declared.add(bit)
    for name in reversed(cone):
        cell_type, kind, pins = reference.cells[name]
        operands = {pin: wire(pins.get(pin, [LOW])[0]) for pin in kind["inputs"]}
        for pin, function in kind["outputs"].items():
            for bit in pins.get(pin, []):
                if bit >= 2:
                    body.append(f"  assign n{bit} = {substitute(function, operands)};")
    new_names = sorted(new)
    for index, register in enumerate(targets):
        if register not in changed:
            body.append(f"  assign target_{index} = {wire(registers[register])};")
            continue
        old_register, old_bit, cubes, operator = changed[register]
        terms = []
        for cube in cubes:
            literals = []
            for key, polarity in cube.items():
                if key[0] == "state" and key[1].startswith("new:"):
                    name = f"q{new_names.index(key[1][4:])}"
                    extra[name] = ("register", key[1][4:])
                else:
                    source = [bit for bit in list(old.driver) + list(old.port_of)
                              if not old.is_combinational(bit) and free_key(old, "old", keys, bit) == key]
                    if not source:
                        fail(f"the free input {key} has no net in the layout")
                    bit = min(source, key=lambda item: (key[0] == "state" and state_polarity(old, item), item))
                    if key[0] == "state" and state_polarity(old, bit):
                        polarity = 1 - polarity
                    name = f"k{bit}"
                    extra[name] = ("net", old.net(bit))
                literals.append(name if polarity else f"!{name}")
            terms.append("(" + " & ".join(literals) + ")")
        function = "(" + " | ".join(terms) + ")" if terms else "1'b0"
        extra[f"k{old_bit}"] = ("net", old.net(old_bit))
        expression = {"or": f"k{old_bit} | {function}", "and_not": f"k{old_bit} & !{function}",
                      "xor": f"k{old_bit} ^ {function}"}[operator]
        body.append(f"  assign target_{index} = {expression};")
    ports = [f"  input  wire {name}" for name in sorted(extra)] + ports
    lines.append(",\n".join(ports))
    lines.append(");")
    lines += body
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")
    return targets, extra


# A new register's clock and reset are named by the port, or by the old nets with the same function while the test
# inputs run free too, so that a reset behind the test-mode bypass is not taken for its synchronizer's flop. The
# layout stage takes the nearest of those nets; the root of their buffer tree names them.
def register_pins(old, reference, keys, register, overrides):
    values = Values(3)
    old_value = simulate(old, "old", keys, values, overrides, held=set())
    reference_value = simulate(reference, "reference", keys, values, held=set())
    cell_type, kind, pins = reference.cells[register]
    found = {}
    for pin, bits in pins.items():
        if pin in ("D", "Q", "Q_N") or pin in SCAN_PINS:
            continue
        bit = bits[0]
        if bit < 2:
            found[pin] = {"kind": "constant", "name": str(bit)}
        elif bit in reference.port_of:
            found[pin] = {"kind": "port", "name": reference.port_of[bit][0]}
        else:
            word = reference_value[bit]
            match = [source for source in old.driver if old_value[source] == word and source not in old.port_of]
            if not match:
                fail(f"no layout net carries the function of {reference.net(bit)}")

            def rank(source):
                driver = old.driver[source][0]
                return (BUFFER.search(old.cells[driver][0]) is not None, source)
            found[pin] = {"kind": "net", "name": old.net(min(match, key=rank)),
                          "nets": sorted(old.net(source) for source in match)}
    return {"type": cell_type, "pins": found}


def main():
    if len(sys.argv) != 6:
        fail("usage: LIBERTY OLD_JSON REFERENCE_JSON PATCH_VERILOG PATCH_MAP")
    library_path, old_path, reference_path, patch_path, map_path = sys.argv[1:]
    library = read_liberty(library_path)
    old = Netlist(old_path, library)
    reference = Netlist(reference_path, library)
    say(f"layout: {len(old.order)} gates, {len(old.sequential)} registers, latches, clock gates and macros; "
        f"reference: {len(reference.order)} gates, {len(reference.sequential)}")

    # PAIRS AND ENDPOINTS
    pairs, new = pair(old, reference)
    by_net = sum(1 for name, partner in pairs.items() if name != partner)
    say(f"{len(pairs)} cells paired ({by_net} under another instance name), {len(new)} new in the reference")
    keys = Keys(old, reference, pairs, new)
    old_points = endpoints(old, "old", keys)
    reference_points = endpoints(reference, "reference", keys)
    for name in set(old_points) - set(reference_points):
        if name[0].startswith("layout:"):
            del old_points[name]
    missing = sorted(set(reference_points) - set(old_points))
    missing_old = [name for name in missing if not name[0].startswith("new:")]
    if missing_old or set(old_points) - set(reference_points):
        extra = sorted(set(old_points) - set(reference_points))
        fail(f"endpoints differ in kind: {[reference_points[name].name for name in missing_old][:3]} only in the "
             f"reference, {[old_points[name].name for name in extra][:3]} only in the layout")

    # RANDOM SIMULATION
    values = Values()
    old_value = simulate(old, "old", keys, values)
    reference_value = simulate(reference, "reference", keys, values)
    reference_words = {name: point.value(reference_value, values=values) for name, point in reference_points.items()}
    shared = sorted(name for name in reference_points if name in old_points)
    targets = [name for name in shared if old_points[name].value(old_value, values=values) != reference_words[name]]
    new_targets = [name for name in reference_points if name not in old_points and name[1] == "next"]
    for name in new:
        if reference.cells[name][1]["next_state"] is None:
            fail(f"{name} of the reference is new and no register")
    say(f"{len(shared)} endpoints compared over {PATTERNS} random patterns: {len(targets)} differ")
    for name in targets:
        say(f"target {old_points[name].name}")
    for name in new_targets:
        say(f"target {reference_points[name].name} (new register)")
    if not targets and not new_targets:
        fail("the reference has no endpoint that differs from the layout")

    # REWIRES
    sources = [bit for bit in old.driver if bit not in old.port_of]
    overrides, rewires, left, old_value = search_rewires(old, reference, keys, values, old_points, reference_points,
                                                         reference_words, targets, sources)
    if rewires:
        rewired_cells = set(overrides)
        reach = fanout_bits(old, [bit for name in rewired_cells for function, outs in old.functions[name][1]
                                  for bit in outs])
        proved = sorted(name for name in shared if any(bit in reach for bit in old_points[name].bits))
        proved = [name for name in proved if name not in left]
        fixed = [name for name in proved if name in targets]
        if not prove_endpoints(old, reference, keys, proved, old_points, reference_points, overrides,
                               f"{patch_path}.rewires"):
            fail(f"the rewires are not proved over the {len(proved)} endpoints behind them "
                 f"(counterexample in {patch_path}.rewires.log)")
        say(f"rewires proved by SAT over the {len(proved)} endpoints behind them, {len(fixed)} of them targets")
    say(f"{len(rewires)} rewires, {len(left)} targets and {len(new_targets)} new-register pins left for the spares")

    # GATES
    registers, changed, inputs, cone = {}, {}, {}, []
    if left or new_targets:
        registers, changed, inputs, cone = build_patch(old, reference, keys, values, old_value, overrides, pairs, new,
                                                       left + new_targets, reference_points, patch_path)
    targets_list, extra = write_patch(old, reference, keys, registers, changed, inputs, cone, new, patch_path)
    old_of = {partner: name for name, partner in pairs.items()}
    patch_map = {
        "rewires": rewires,
        "inputs": {**{f"n{bit}": {"kind": kind, "name": old.net(value) if kind == "net" else value}
                      for bit, (kind, value) in sorted(inputs.items())},
                   **{name: {"kind": kind, "name": value} for name, (kind, value) in sorted(extra.items())}},
        "targets": [{"port": f"target_{index}", "register": old_of.get(register, register), "pin": "D",
                     "new": register in new} for index, register in enumerate(targets_list)],
        "new_registers": {name: register_pins(old, reference, keys, name, overrides) for name in new},
        "reference_cells": len(cone),
    }
    json.dump(patch_map, open(map_path, "w"), indent=1)
    say(f"{len(rewires)} rewires, {len(targets_list)} register pins for the spares, {len(new)} new registers, "
        f"{len(cone)} reference cells between {len(inputs)} cut nets and the targets")


if __name__ == "__main__":
    main()
