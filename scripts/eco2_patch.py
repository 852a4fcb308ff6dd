# ------------------------------------------------------------------------------
# eco2_patch.py   ECO 2's added logic from the two synthesized netlists
# ------------------------------------------------------------------------------

"""Writes the logic that ECO 2 adds to the base as one combinational module.

Registers that the changed netlist has and the base lacks are new, and
their data input is written whole, cut at registers, macros and ports.
An existing register's data input, or an output port, whose cone reads a
new register changes with it. Its new function is written as the base's
value XOR (the new bit AND the Boolean difference of the cone in that bit),
since the base holds the same cone with the new bit at 0.
"""

import argparse
import random
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--verilog", required=True)
parser.add_argument("--points", required=True)
arguments = parser.parse_args()

CONSTANTS = {"1'b0": "0", "1'b1": "1", "1'h0": "0", "1'h1": "1"}
HELD_PINS = {"CLK", "RESET_B", "SET_B", "SCE", "SCD"}

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# Each cell's pins with direction and function, and its kind: tie,
# combinational, or cut (flip-flops, latches, clock gates, macros, blocks).
cells = {}
for path in arguments.liberty:
    with open(path) as channel:
        liberty = channel.read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", liberty):
        depth = 1
        index = match.end()
        while depth > 0:
            depth += {"{": 1, "}": -1}.get(liberty[index], 0)
            index += 1
        body = liberty[match.end():index]
        pins = {}
        for pin in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            head = body[pin.end():pin.end() + 4000]
            head = re.split(r"\n\s*(?:pin|bus|timing|internal_power)\s*\(", head)[0]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", head)
            pins[pin.group(1)] = (direction.group(1) if direction else "",
                                  function.group(1) if function else None)
        outputs = [pin for pin, (direction, function) in pins.items() if direction == "output"]
        stateful = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "clock_gating" in body
        if len(outputs) == 1 and pins[outputs[0]][1] in ("0", "1"):
            kind = "tie"
        elif not stateful and outputs and all(pins[pin][1] for pin in outputs):
            kind = "combinational"
        else:
            kind = "cut"
        cells.setdefault(match.group(1), {"pins": pins, "kind": kind})


def evaluate(function, operands, mask):
    """A Liberty function on bit patterns held in integers."""
    python = {"!": "~", "*": "&", "&": "&", "+": "|", "|": "|", "^": "^", "(": "(", ")": ")"}
    tokens = re.findall(r"\w+|[!*+^()&|]", function)
    expression = " ".join(python.get(token, f"operands[{token!r}]") if token not in ("0", "1")
                          else ("mask" if token == "1" else "0") for token in tokens)
    return eval(expression) & mask


def pin_direction(master, pin):
    return cells[master]["pins"].get(pin.split("[")[0], ("", None))[0]


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

TOKEN = r"\\\S+\s*(?:\[\d+(?::\d+)?\])?|[\w$.]+(?:\[\d+(?::\d+)?\])?|\d+'[bh][01]+"


def name_of(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def net_bits(expression, widths):
    """Bits of a connection, most significant first. A bare vector or a
    part select stands for its bits."""
    bits = []
    expression = expression.strip()
    tokens = re.findall(TOKEN, expression[1:-1]) if expression.startswith("{") else [expression]
    for token in tokens:
        token = token.strip()
        select = re.match(r"^(.*?)\s*\[(\d+):(\d+)\]$", token)
        constant = re.match(r"^(\d+)'b([01]+)$", token)
        if select:
            name, high, low = name_of(select.group(1)), int(select.group(2)), int(select.group(3))
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        elif constant:
            bits.extend(f"1'b{value}" for value in constant.group(2))
        elif name_of(token) in widths:
            high, low = widths[name_of(token)]
            step = -1 if high >= low else 1
            bits.extend(f"{name_of(token)}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(name_of(token))
    return bits


class Netlist:
    def __init__(self, path):
        with open(path) as channel:
            text = channel.read()
        body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*?)\bendmodule", text, re.S).group(1)
        self.widths = {}
        for high, low, name in re.findall(r"^\s*(?:wire|input|output)\s+\[(\d+):(\d+)\]\s+(\S+)\s*;", body, re.M):
            self.widths[name_of(name)] = (int(high), int(low))
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            for name in names.split(","):
                name = name_of(name)
                if width:
                    high, low = [int(value) for value in re.findall(r"\d+", width)]
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        self.aliases = {}
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
            for target, origin in zip(net_bits(left, self.widths), net_bits(right, self.widths)):
                self.aliases[target] = origin
        self.instances = {}
        statement = r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);"
        for master, name, connections in re.findall(statement, body, re.M | re.S):
            if master not in cells:
                continue
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\}|[^()])*)\)", connections, re.S):
                if not expression.strip():
                    continue
                bits = net_bits(expression, self.widths)
                bus = expression.strip().startswith("{") or re.search(r"\[\d+:\d+\]", expression) \
                    or name_of(expression) in self.widths
                if not bus:
                    pins[pin] = self.resolve(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = self.resolve(bit)
            self.instances[name_of(name)] = (master, pins)
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin_direction(master, pin) == "output" and net not in CONSTANTS:
                    self.drivers[net] = (name, pin)

    def resolve(self, net):
        seen = set()
        while net in getattr(self, "aliases", {}) and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def source(self, net):
        """A constant, a cut point (port or cut cell pin) or a gate."""
        net = self.resolve(net)
        if net in CONSTANTS:
            return ("constant", CONSTANTS[net])
        if net in self.drivers:
            name, pin = self.drivers[net]
            master = self.instances[name][0]
            if cells[master]["kind"] == "tie":
                return ("constant", cells[master]["pins"][pin][1])
            if cells[master]["kind"] == "combinational":
                return ("gate", name)
            return ("cut", f"{name}/{pin}")
        if self.ports.get(net) == "input":
            return ("cut", net)
        return ("open", net)

    def support(self, net):
        """Cut points that a net's cone reads."""
        if not hasattr(self, "supports"):
            self.supports = {}
        net = self.resolve(net)
        if net in self.supports:
            return self.supports[net]
        kind, value = self.source(net)
        found = frozenset()
        if kind == "cut":
            found = frozenset([value])
        elif kind == "gate":
            self.supports[net] = found
            master, pins = self.instances[value]
            parts = [self.support(other) for pin, other in pins.items() if pin_direction(master, pin) == "input"]
            found = frozenset().union(*parts)
        self.supports[net] = found
        return found

    def simulate(self, net, values, width, memo):
        """A net's value on the given patterns of the cut points, bit per
        pattern, or None where it reads a cut point without a pattern."""
        net = self.resolve(net)
        if net in memo:
            return memo[net]
        mask = (1 << width) - 1
        kind, value = self.source(net)
        result = None
        if kind == "constant":
            result = mask if value == "1" else 0
        elif kind == "cut":
            result = values.get(value)
        elif kind == "gate":
            memo[net] = None
            master, pins = self.instances[value]
            operands = {}
            for pin, other in pins.items():
                if pin_direction(master, pin) == "input":
                    operands[pin] = self.simulate(other, values, width, memo)
            if None not in operands.values():
                function = cells[master]["pins"][self.drivers[net][1]][1]
                result = evaluate(function, operands, mask)
        memo[net] = result
        return result

    def registers(self):
        return {name for name, (master, pins) in self.instances.items()
                if cells[master]["kind"] == "cut" and "CLK" in pins and "D" in pins}


base = Netlist(arguments.base)
changed = Netlist(arguments.changed)
new_registers = sorted(changed.registers() - base.registers())
if changed.registers().isdisjoint(base.registers()):
    sys.exit("eco2_patch: the netlists share no register")


# ------------------------------------------------------------------------------
# Nets of the base's layout
# ------------------------------------------------------------------------------

# A net of the changed cone that the base's final netlist already carries,
# as a function of the same registers and ports, is read from there rather
# than built again. Candidates are found by simulation on random patterns
# and kept only when their cones agree on every pattern of their cut
# points, exhaustively up to 2^20 patterns and on 65,536 random ones
# beyond. Equivalence checking of the final layout proves the result.
final = Netlist(arguments.final)
generator = random.Random(20261226)
WIDTH = 256
patterns = {}


def pattern(cut):
    if cut not in patterns:
        patterns[cut] = generator.getrandbits(WIDTH)
    return patterns[cut]


for netlist in (changed, final):
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            kind, value = netlist.source(net)
            if kind == "cut":
                pattern(value)
for port, direction in list(changed.ports.items()) + list(final.ports.items()):
    if direction == "input":
        pattern(port)

final_memo = {}
signatures = {}
for net, (name, pin) in final.drivers.items():
    master = final.instances[name][0]
    if cells[master]["kind"] != "combinational" or master.startswith("sg13g2_antenna"):
        continue
    signature = final.simulate(net, patterns, WIDTH, final_memo)
    if signature not in (None, 0, (1 << WIDTH) - 1):
        signatures.setdefault(signature, []).append(net)
changed_memo = {}


def agree(net, other, invert, fixed=None):
    """Whether a changed net, with the cut points in fixed held at their
    constants, equals a final net (or its complement) on every pattern of
    their cut points."""
    fixed = fixed or {}
    cuts = sorted((changed.support(net) - set(fixed)) | final.support(other))
    if len(cuts) <= 20:
        width = 1 << len(cuts)
        values = {}
        for index, cut in enumerate(cuts):
            block = (1 << (1 << index)) - 1
            period = 1 << (index + 1)
            value = 0
            for start in range(1 << index, width, period):
                value |= block << start
            values[cut] = value
        rounds = [(values, width)]
    else:
        rounds = []
        for round_index in range(16):
            rounds.append(({cut: generator.getrandbits(4096) for cut in cuts}, 4096))
    for values, width in rounds:
        mask = (1 << width) - 1
        values = dict(values, **{cut: mask if value == "1" else 0 for cut, value in fixed.items()})
        first = changed.simulate(net, values, width, {})
        second = final.simulate(other, values, width, {})
        if first is None or second is None:
            return False
        if invert:
            second = ~second & ((1 << width) - 1)
        if first != second:
            return False
    return True


matches = {}


def base_match(net):
    """The final net that carries a changed net, as (name, inverted), or None."""
    net = changed.resolve(net)
    if net in matches:
        return matches[net]
    matches[net] = None
    signature = changed.simulate(net, patterns, WIDTH, changed_memo)
    if signature is None:
        return None
    mask = (1 << WIDTH) - 1
    for invert, key in ((False, signature), (True, ~signature & mask)):
        for other in signatures.get(key, []):
            if agree(net, other, invert):
                matches[net] = (other, invert)
                return matches[net]
    return None


def register_output(name):
    return f"{name}/{'Q' if 'Q' in changed.instances[name][1] else 'Q_N'}"


new_outputs = {register_output(name) for name in new_registers}

# ------------------------------------------------------------------------------
# Points that change
# ------------------------------------------------------------------------------

def support(net, seen):
    kind, value = changed.source(net)
    if kind == "cut":
        return {value}
    if kind != "gate" or value in seen:
        return set()
    seen.add(value)
    master, pins = changed.instances[value]
    found = set()
    for pin, other in pins.items():
        if pin_direction(master, pin) == "input":
            found |= support(other, seen)
    return found


# Data inputs of cut cells, and output ports, whose cones read a new register
changed_points = []
for name, (master, pins) in sorted(changed.instances.items()):
    if cells[master]["kind"] != "cut" or name in new_registers:
        continue
    for pin, net in sorted(pins.items()):
        if pin_direction(master, pin) != "input" or pin in HELD_PINS:
            continue
        reads = support(net, set()) & new_outputs
        if reads:
            changed_points.append(("pin", f"{name}/{pin}", net, sorted(reads)))
for port, direction in sorted(changed.ports.items()):
    if direction == "output":
        reads = support(port, set()) & new_outputs
        if reads:
            changed_points.append(("port", port, port, sorted(reads)))

# ------------------------------------------------------------------------------
# Module
# ------------------------------------------------------------------------------

def verilog_expression(function, operands):
    """A Liberty function as a Verilog expression of the given wires."""
    parts = []
    for token in re.findall(r"\w+|[!*+^()&|]", function):
        if token == "!":
            parts.append("~")
        elif token in ("*", "&"):
            parts.append("&")
        elif token in ("+", "|"):
            parts.append("|")
        elif token in ("^", "(", ")"):
            parts.append(token)
        elif token in ("0", "1"):
            parts.append(f"1'b{token}")
        else:
            if token not in operands:
                sys.exit(f"eco2_patch: function {function} reads {token}, the cell has {sorted(operands)}")
            parts.append(operands[token])
    return " ".join(parts)


inputs = {}
lines = []
emitted = {}


def input_wire(cut):
    if cut not in inputs:
        inputs[cut] = f"in_{len(inputs)}"
    return inputs[cut]


def emit(net, fixed, prefix):
    """The wire that carries a net, with the cut points in fixed held at
    constants. The assignments of its cone are added on the way. A net that
    reads none of the fixed points is shared between the copies."""
    kind, value = changed.source(net)
    if kind == "constant":
        return f"1'b{value}"
    if kind == "cut":
        return f"1'b{fixed[value]}" if value in fixed else input_wire(value)
    if kind == "open":
        sys.exit(f"eco2_patch: net {value} has no driver")
    net = changed.resolve(net)
    if changed.support(net).isdisjoint(fixed):
        fixed = {}
        prefix = "n"
        match = base_match(net)
        if match is not None:
            wire = input_wire(f"net:{match[0]}")
            return f"~{wire}" if match[1] else wire
    key = (prefix, net)
    if key not in emitted:
        master, pins = changed.instances[value]
        function = cells[master]["pins"][changed.drivers[net][1]][1]
        operands = {pin: emit(other, fixed, prefix) for pin, other in pins.items()
                    if pin_direction(master, pin) == "input"}
        emitted[key] = f"{prefix}_{len(emitted)}"
        lines.append(f"    wire {emitted[key]} = {verilog_expression(function, operands)};")
    return emitted[key]


outputs = []
records = []
gate_count = 0

# New registers: the data input whole. One behind a clock gate keeps its
# value, through its own output, while the gate's enable is low.
for name in new_registers:
    master, pins = changed.instances[name]
    clock = pins["CLK"]
    enable = None
    gate = changed.drivers.get(clock)
    if gate is not None and "GATE" in changed.instances[gate[0]][1]:
        enable = changed.instances[gate[0]][1]["GATE"]
        clock = changed.instances[gate[0]][1]["CLK"]
    if changed.ports.get(clock) != "input":
        sys.exit(f"eco2_patch: the clock of {name} does not come from a port")
    reset = "none"
    if "RESET_B" in pins:
        kind, value = changed.source(pins["RESET_B"])
        reset = "none" if kind == "constant" and value == "1" else pins["RESET_B"]
    data = emit(pins["D"], {}, "n")
    if enable is not None:
        data = f"{emit(enable, {}, 'n')} ? {data} : {input_wire(register_output(name))}"
    output = f"out_{len(outputs)}"
    outputs.append(output)
    lines.append(f"    assign {output} = {data};")
    records.append(("register", output, name, clock, reset, pins.get("Q", pins.get("Q_N"))))


def constant_value(netlist, net, depth=0):
    """A net's value where its cone holds constants alone, else None."""
    kind, value = netlist.source(net)
    if kind == "constant":
        return value
    if kind == "cut" or depth > 20:
        return None
    master, pins = netlist.instances[value]
    operands = {}
    for pin, other in pins.items():
        if pin_direction(master, pin) == "input":
            operands[pin] = constant_value(netlist, other, depth + 1)
            if operands[pin] is None:
                return None
    function = cells[master]["pins"][netlist.drivers[netlist.resolve(net)][1]][1]
    python = {"!": " not ", "*": " and ", "&": " and ", "+": " or ", "|": " or ", "^": " != "}
    expression = "".join(python.get(token, f" ({operands[token] == '1'}) " if token in operands else token)
                         for token in re.findall(r"\w+|[!*+^()&|]", function))
    return "1" if eval(expression) else "0"


def base_value(kind, point):
    """The base's net at a point, as a constant where its cone is constant."""
    if kind == "port":
        net = base.resolve(point)
    else:
        name, pin = point.rsplit("/", 1)
        if name not in base.instances or pin not in base.instances[name][1]:
            sys.exit(f"eco2_patch: the base has no pin {point}")
        net = base.instances[name][1][pin]
    return constant_value(base, net)


# Changed points
# The bit's effect at a point is its difference there: the new value is
# the base's XOR (the bit AND the difference). It is made cheaply on a base
# net m of the point's cone whose loads lead to the point alone: flipping m
# flips the point wherever m's own difference at the point holds, so m XOR
# (the bit AND h) at m's loads serves when h AND m's difference equals the
# point's difference, and h is a base net (or 1). Otherwise the point
# itself takes the base's value XOR (the bit AND its difference), built
# from the changed cone.
final_loads = {}
for name, (master, pins) in final.instances.items():
    for pin, net in pins.items():
        if pin_direction(master, pin) == "input":
            final_loads.setdefault(net, []).append((name, pin))


def reached_points(net):
    """Data inputs of cut cells, and output ports, that a final net reaches."""
    found = set()
    seen = set()
    front = [final.resolve(net)]
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        if final.ports.get(net) == "output":
            found.add(net)
        for alias, origin in final.aliases.items():
            if origin == net and final.ports.get(alias) == "output":
                found.add(alias)
        for name, pin in final_loads.get(net, []):
            master, pins = final.instances[name]
            if cells[master]["kind"] == "combinational":
                front.extend(other for other_pin, other in pins.items() if pin_direction(master, other_pin) == "output")
            else:
                found.add(f"{name}/{pin}")
    return found


def final_cone(net, seen=None):
    """Gate-driven nets of a final net's cone, the net included."""
    seen = set() if seen is None else seen
    kind, value = final.source(net)
    net = final.resolve(net)
    if kind != "gate" or net in seen:
        return seen
    seen.add(net)
    master, pins = final.instances[value]
    for pin, other in pins.items():
        if pin_direction(master, pin) == "input":
            final_cone(other, seen)
    return seen


def exhaustive(cuts):
    """Patterns that enumerate every value of the cut points, or None when
    they are too many."""
    if len(cuts) > 20:
        return None
    width = 1 << len(cuts)
    values = {}
    for index, cut in enumerate(sorted(cuts)):
        block = (1 << (1 << index)) - 1
        value = 0
        for start in range(1 << index, width, 1 << (index + 1)):
            value |= block << start
        values[cut] = value
    return values, width


def rectify(point, base_point_net, bit):
    """A base net m whose loads lead to the point alone, and a base net h,
    such that m XOR (bit AND h) at m's loads gives the point its new value.
    Returns (m, h, h inverted, exact) or None. The patterns enumerate the
    cut points where they are at most 22, and are 2^20 random ones beyond,
    since a difference such as one register address is too rare for a few
    hundred (exact is then false)."""
    net = changed_point_nets[point]
    cuts = (changed.support(net) | final.support(base_point_net)) - {bit}
    enumerated = exhaustive(cuts) if len(cuts) <= 22 else None
    if enumerated:
        values, width = enumerated
    else:
        width = 1 << 20
        values = {cut: generator.getrandbits(width) for cut in cuts}
    mask = (1 << width) - 1
    difference = changed.simulate(net, dict(values, **{bit: mask}), width, {}) ^ \
        changed.simulate(net, dict(values, **{bit: 0}), width, {})
    if difference == 0:
        return None
    shared = {}
    conditions = [("1", mask)]
    for other in final.drivers:
        master = final.instances[final.drivers[other][0]][0]
        if cells[master]["kind"] == "combinational" and final.support(other) <= cuts:
            signature = final.simulate(other, values, width, shared)
            if signature is not None:
                conditions.append((other, signature))
    for m in sorted(final_cone(base_point_net), key=lambda m: len(final_cone(m))):
        if reached_points(m) != {point}:
            continue
        flips = final.simulate(base_point_net, values, width, {m: 0}) ^ \
            final.simulate(base_point_net, values, width, {m: mask})
        if difference & ~flips:
            continue
        for h, signature in conditions:
            if signature & flips == difference:
                return m, h, False, bool(enumerated)
            if ~signature & mask & flips == difference:
                return m, h, True, bool(enumerated)
    return None


changed_point_nets = {point: net for kind, point, net, reads in changed_points}

for kind, point, net, reads in changed_points:
    if len(reads) != 1:
        sys.exit(f"eco2_patch: {point} reads {len(reads)} new registers, {', '.join(reads)}")
    bit = reads[0]
    output = f"out_{len(outputs)}"
    outputs.append(output)
    found = None
    if kind == "pin":
        name, pin = point.rsplit("/", 1)
        if name in final.instances and pin in final.instances[name][1]:
            found = rectify(point, final.instances[name][1][pin], bit)
    if found is not None:
        m, h, inverted, exact = found
        condition = "1'b1" if h == "1" else ("~" if inverted else "") + input_wire(f"net:{h}")
        lines.append(f"    assign {output} = {input_wire(f'net:{m}')} ^ ({input_wire(bit)} & {condition});")
        records.append(("net", output, m, bit, point, "exact" if exact else "simulated"))
        continue
    one = emit(net, {bit: "1"}, f"one{len(outputs)}")
    zero = emit(net, {bit: "0"}, f"zero{len(outputs)}")
    constant = base_value(kind, point)
    old = f"1'b{constant}" if constant is not None else input_wire(f"base:{point}")
    lines.append(f"    assign {output} = {old} ^ ({input_wire(bit)} & ({one} ^ {zero}));")
    records.append((kind, output, point, bit, old))

with open(arguments.verilog, "w") as channel:
    channel.write("// ECO 2's added logic, written by scripts/eco2_patch.py\n")
    channel.write(f"module eco2_patch ({', '.join(list(inputs.values()) + outputs)});\n")
    for wire in inputs.values():
        channel.write(f"    input {wire};\n")
    for wire in outputs:
        channel.write(f"    output {wire};\n")
    channel.write("\n".join(lines) + "\nendmodule\n")

# Points: inputs by their cut point (a port, INSTANCE/PIN of the changed
# netlist, or base:POINT for the base's value at a changed point), then
# outputs by what they drive.
with open(arguments.points, "w") as channel:
    channel.write("# ECO 2's points, written by scripts/eco2_patch.py\n")
    for cut, wire in inputs.items():
        channel.write(f"input\t{wire}\t{cut}\n")
    for record in records:
        channel.write("\t".join(record) + "\n")

print(f"new registers {len(new_registers)}")
for record in records:
    print("  " + "  ".join(record))
print(f"cut points {len(inputs)}, outputs {len(outputs)}, cone gates written {len(emitted)}")
