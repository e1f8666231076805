#!/usr/bin/env python3
"""Cones of ECO 1: compares the patched RTL's synthesis with release 1.1's
routed netlist, register by register, and writes the cells to copy into the
routed top. The routed netlist, not release 1.1's synthesis, is the
reference: the layout's repairs rewrote some gates, with inverters moved to
other cells, so a gate can keep its name and compute the complement.

Both netlists are simulated on the same random values at every register
output, port and partition output. A register, partition input or port
whose function differs, or that is new, is an ECO point. Its fan-in cone is
taken from the new netlist, down to signals that release 1.1's routed
database already carries: a register, a port, a partition output, or a
gate whose output has the same values as the new gate's. Equivalence of the
finished netlist to the new synthesis is proved afterwards, so a match by
simulation only saves cells and is never taken on trust."""

import argparse
import json
import os
import subprocess
import random
import re
import sys
from collections import defaultdict

SAMPLES = 1 << 15
MASK = (1 << SAMPLES) - 1
# A signal that is almost constant over the samples is never matched, since
# two different rare decodes could look equal
MATCH_FLOOR = 64
# Steps of one comparison on diagrams, beyond which the two are taken as
# different: the cone is then copied, which costs cells but never function
DIAGRAM_BUDGET = 50000


# Liberty: pins, directions and functions of each cell
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[match.end():position]
        sequential = re.search(r"\b(ff|latch)\s*\(", body) is not None
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            start = pin.end()
            depth = 1
            cursor = start
            while depth:
                brace = re.compile(r"[{}]").search(body, cursor)
                depth += 1 if brace.group() == "{" else -1
                cursor = brace.end()
            pin_body = body[start:cursor]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body).group(1)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin.group(1)] = (direction, function.group(1) if function else None)
        cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(text):
    """Liberty's operators as Python's on integers of SAMPLES bits; the
    caller masks the result, so ~ may go negative"""
    table = {"!": "~", "*": "&", "+": "|", "^": "^", "(": "(", ")": ")", " ": " "}
    expression = ""
    for word in re.findall(r"\w+|.", text):
        if word == "1":
            expression += "MASK"
        elif word == "0":
            expression += "0"
        elif re.match(r"\w+", word):
            expression += word
        else:
            expression += table[word]
    return expression


# Gate-level Verilog as synthesis writes it
TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\{[^}]*\}")


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].strip()
    return token


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"module\s+(\w+)\s*\((.*?)\);(.*)endmodule", text, re.S)
    body = module.group(3)
    ports = {}
    widths = {}
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                widths[name] = (int(msb), int(lsb))
                for bit in range(int(lsb), int(msb) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[\w$.\[\]]+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, connections in pattern.findall(body):
        if cell in ("input", "output", "wire", "module", "assign"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\}|[^()])*?)\s*\)", connections, re.S):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                parts = [net_name(part) for part in expression[1:-1].split(",")]
                width = len(parts)
                for index, part in enumerate(parts):
                    pins[f"{pin}[{width - 1 - index}]"] = part
            elif net_name(expression) in widths:
                base = net_name(expression)
                msb, lsb = widths[base]
                for bit in range(lsb, msb + 1):
                    pins[f"{pin}[{bit}]"] = f"{base}[{bit}]"
            else:
                pins[pin] = net_name(expression)
        instances[net_name(name)] = (cell, pins)
    return ports, instances


def base_name(instance):
    return instance.split("$")[0]



class Undecided(Exception):
    pass


class Diagram:
    """Reduced ordered decision diagrams, enough to prove two small cones
    equal where their structure differs"""

    def __init__(self, budget):
        self.unique = {}
        self.nodes = [None, None]
        self.memo = {}
        self.budget = budget
        self.steps = 0

    def node(self, variable, low, high):
        if low == high:
            return low
        key = (variable, low, high)
        found = self.unique.get(key)
        if found is None:
            found = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = found
        return found

    def variable(self, index):
        return self.node(index, 0, 1)

    def top(self, node):
        return self.nodes[node][0] if node > 1 else 1 << 60

    def ite(self, test, high, low):
        if test == 1:
            return high
        if test == 0:
            return low
        if high == low:
            return high
        if high == 1 and low == 0:
            return test
        key = (test, high, low)
        if key in self.memo:
            return self.memo[key]
        self.steps += 1
        if self.steps > self.budget:
            raise Undecided()
        variable = min(self.top(test), self.top(high), self.top(low))

        def branch(node, side):
            if node > 1 and self.nodes[node][0] == variable:
                return self.nodes[node][2 if side else 1]
            return node

        result = self.node(variable, self.ite(branch(test, 0), branch(high, 0), branch(low, 0)),
                           self.ite(branch(test, 1), branch(high, 1), branch(low, 1)))
        self.memo[key] = result
        return result


class Function:
    """A diagram node with Python's bitwise operators, so that the compiled
    Liberty functions run on it unchanged"""

    diagram = None

    def __init__(self, node):
        self.node = node

    @staticmethod
    def of(value):
        if isinstance(value, Function):
            return value.node
        return 1 if value else 0

    def __and__(self, other):
        return Function(self.diagram.ite(self.node, Function.of(other), 0))

    __rand__ = __and__

    def __or__(self, other):
        return Function(self.diagram.ite(self.node, 1, Function.of(other)))

    __ror__ = __or__

    def __xor__(self, other):
        other = Function.of(other)
        return Function(self.diagram.ite(self.node, self.diagram.ite(other, 0, 1), other))

    __rxor__ = __xor__

    def __invert__(self):
        return Function(self.diagram.ite(self.node, 0, 1))


class Design:
    """One netlist as sources, gates and compare points"""

    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.gates = {}
        self.source_of = {}
        self.points = {}
        self.flops = {}
        for name, kind in self.ports.items():
            if kind == "input":
                self.source_of[name] = ("port", name)
            else:
                self.points[("port", name)] = name
        for name, (cell, pins) in self.instances.items():
            liberty = library.get(cell)
            if liberty is None:
                for pin, net in pins.items():
                    if pin in OUTPUTS_OF_BLOCK:
                        self.source_of[net] = ("block", name, pin)
                    else:
                        self.points[("block", name, pin)] = net
                continue
            outputs = [pin for pin, (direction, _) in liberty["pins"].items() if direction == "output"]
            if liberty["sequential"] or not all(liberty["pins"][pin][1] for pin in outputs):
                self.flops[base_name(name)] = name
                for pin in outputs:
                    if pin in pins:
                        self.source_of[pins[pin]] = ("register", base_name(name), pin)
                for pin, net in pins.items():
                    if liberty["pins"][pin][0] == "input":
                        self.points[("register", base_name(name), pin)] = net
                continue
            for pin in outputs:
                if pin in pins:
                    self.driver[pins[pin]] = (name, pin)
            self.gates[name] = (cell, pins)

    def order(self):
        """Gates in an order in which every input is known before use"""
        done = set(self.source_of)
        order = []
        pending = dict(self.gates)
        waiting = defaultdict(list)
        ready = []
        missing = {}
        for name, (cell, pins) in pending.items():
            inputs = {net for pin, net in pins.items() if self.library[cell]["pins"][pin][0] == "input"}
            needed = {net for net in inputs if net not in done and net in self.driver}
            missing[name] = len(needed)
            for net in needed:
                waiting[net].append(name)
            if not needed:
                ready.append(name)
        while ready:
            name = ready.pop()
            order.append(name)
            cell, pins = self.gates[name]
            for pin, net in pins.items():
                if self.library[cell]["pins"][pin][0] == "output":
                    for follower in waiting.pop(net, []):
                        missing[follower] -= 1
                        if missing[follower] == 0:
                            ready.append(follower)
        if len(order) != len(self.gates):
            sys.exit("combinational loop in the netlist")
        return order

    def structure(self):
        """A hash of each net's cone, equal for equal structure"""
        shape = {}
        for net, source in self.source_of.items():
            shape[net] = hash(source)
        for name in self.order():
            cell, pins = self.gates[name]
            inputs = tuple(shape.get(pins.get(pin), 0) for pin, (direction, _) in sorted(self.library[cell]["pins"].items())
                           if direction == "input")
            for pin, (direction, function) in self.library[cell]["pins"].items():
                if direction == "output" and pin in pins:
                    shape[pins[pin]] = hash((function, inputs))
        return shape

    def diagram(self, net, variables, memo):
        """The net's function as a diagram node, over variables by source"""
        if net in memo:
            return memo[net]
        source = self.source_of.get(net)
        if source is not None:
            if source not in variables:
                variables[source] = len(variables)
            memo[net] = Function.diagram.variable(variables[source])
            return memo[net]
        if net not in self.driver:
            memo[net] = 0
            return 0
        name, output = self.driver[net]
        cell, pins = self.gates[name]
        scope = {"MASK": Function(1)}
        for pin, (direction, _) in self.library[cell]["pins"].items():
            if direction == "input":
                scope[pin] = Function(self.diagram(pins[pin], variables, memo)) if pin in pins else Function(0)
        result = eval(FUNCTIONS[cell][output], {}, scope)
        memo[net] = Function.of(result)
        return memo[net]

    def write_cones(self, path, outputs, source_names):
        """The cones of outputs (name, net) as combinational BLIF, with the
        sources named as source_names gives"""
        gates = []
        seen = set()
        stack = [net for _, net in outputs]
        while stack:
            net = stack.pop()
            if net in seen or net in self.source_of or net not in self.driver:
                continue
            seen.add(net)
            name, _ = self.driver[net]
            gates.append(name)
            cell, pins = self.gates[name]
            for pin, (direction, _) in self.library[cell]["pins"].items():
                if direction == "input" and pin in pins:
                    stack.append(pins[pin])

        def label(net):
            if net in self.source_of:
                return source_names[self.source_of[net]]
            if net not in self.driver:
                return "zero"
            return "n_" + re.sub(r"\W", "_", net)

        with open(path, "w") as blif:
            blif.write(".model cones\n")
            blif.write(".inputs " + " ".join(sorted(set(source_names.values()))) + "\n")
            blif.write(".outputs " + " ".join(name for name, _ in outputs) + "\n")
            blif.write(".names zero\n")
            for name in dict.fromkeys(gates):
                cell, pins = self.gates[name]
                inputs = [pin for pin, (direction, _) in self.library[cell]["pins"].items() if direction == "input"]
                for pin, (direction, _) in self.library[cell]["pins"].items():
                    if direction != "output" or pin not in pins:
                        continue
                    blif.write(".names " + " ".join(label(pins[i]) if i in pins else "zero" for i in inputs)
                               + " " + label(pins[pin]) + "\n")
                    for row in range(1 << len(inputs)):
                        scope = {"MASK": 1}
                        for index, i in enumerate(inputs):
                            scope[i] = (row >> index) & 1
                        if eval(FUNCTIONS[cell][pin], {}, scope) & 1:
                            blif.write("".join(str((row >> index) & 1) for index in range(len(inputs))) + " 1\n")
            for name, net in outputs:
                blif.write(f".names {label(net)} {name}\n1 1\n")
            blif.write(".end\n")

    def simulate(self, values):
        signal = {}
        for net, source in self.source_of.items():
            signal[net] = values(source)
        for name in self.order():
            cell, pins = self.gates[name]
            scope = {"MASK": MASK}
            for pin, (direction, _) in self.library[cell]["pins"].items():
                if direction == "input":
                    net = pins.get(pin)
                    scope[pin] = signal.get(net, 0) if net is not None else 0
            for pin, (direction, function) in self.library[cell]["pins"].items():
                if direction == "output" and pin in pins:
                    signal[pins[pin]] = eval(FUNCTIONS[cell][pin], {}, scope) & MASK
        return signal


OUTPUTS_OF_BLOCK = set()
FUNCTIONS = {}


def main():
    global OUTPUTS_OF_BLOCK
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release 1.1's routed netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="release 1.1's routed top")
    parser.add_argument("--block-lef", required=True, help="the partition's abstract, for its output pins")
    parser.add_argument("--scan-masters", required=True, help="pairs of plain and scan flop cells, comma separated")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--plan-tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--inserted-ports", nargs="*", default=[],
                        help="outputs that the layout drives and synthesis ties, such as the chains' scan_out")
    parser.add_argument("--work", required=True, help="folder for the miter's files")
    arguments = parser.parse_args()

    lef = open(arguments.block_lef).read()
    OUTPUTS_OF_BLOCK = {pin.replace("\\", "")
                        for pin, direction in re.findall(r"PIN\s+(\S+)\s.*?DIRECTION\s+(\w+)", lef, re.S)
                        if direction == "OUTPUT"}
    library = read_liberty(arguments.liberty)
    for cell, liberty in library.items():
        FUNCTIONS[cell] = {pin: compile(compile_function(function), cell, "eval")
                           for pin, (direction, function) in liberty["pins"].items()
                           if direction == "output" and function}
    scan_master = dict(zip(*[iter(arguments.scan_masters.split(","))] * 2))

    # Instances of the routed database
    placed = {}
    with open(arguments.def_file) as def_file:
        inside = False
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                placed[fields[1].replace("\\", "")] = fields[1]

    old = Design(arguments.old, library)
    new = Design(arguments.new, library)

    # The same random values at the same sources in both, over a few biases
    # so that wide decodes are seen both ways
    seed = random.Random(2026)
    cache = {}

    # Sources without the per-bit loop: one random integer a sample block
    def fast_values(source):
        if source not in cache:
            chunk = SAMPLES // 4
            halves = [seed.getrandbits(chunk), seed.getrandbits(chunk)]
            high = seed.getrandbits(chunk) | seed.getrandbits(chunk) | seed.getrandbits(chunk)
            low = seed.getrandbits(chunk) & seed.getrandbits(chunk) & seed.getrandbits(chunk)
            cache[source] = halves[0] | (halves[1] << chunk) | (high << (2 * chunk)) | (low << (3 * chunk))
        return cache[source]

    old_signal = old.simulate(fast_values)
    new_signal = new.simulate(fast_values)

    def point_value(design, signal, net):
        return signal.get(net, 0)

    # Equal values with a different structure are decided on diagrams
    old_shape = old.structure()
    new_shape = new.structure()
    undecided = []

    proven = {}

    def same_function(new_net, old_net):
        if new_shape.get(new_net) == old_shape.get(old_net) and new_shape.get(new_net) is not None:
            return True
        if (new_net, old_net) in proven:
            return proven[(new_net, old_net)]
        Function.diagram = Diagram(budget=DIAGRAM_BUDGET)
        variables = {}
        try:
            return new.diagram(new_net, variables, {}) == old.diagram(old_net, variables, {})
        except Undecided:
            undecided.append((new_net, old_net))
            return False

    # Pairs that the diagrams leave open go to one miter, which a SAT-based
    # sweep proves output by output; what it leaves open counts as different
    def prove_open_pairs(work):
        pairs = [pair for pair in dict.fromkeys(undecided) if pair not in proven]
        undecided.clear()
        if not pairs:
            return
        sources = {}
        for design, side in ((new, 0), (old, 1)):
            for net in [pair[side] for pair in pairs]:
                stack = [net]
                seen = set()
                while stack:
                    current = stack.pop()
                    if current in seen:
                        continue
                    seen.add(current)
                    if current in design.source_of:
                        source = design.source_of[current]
                        sources.setdefault(source, f"s_{len(sources)}")
                    elif current in design.driver:
                        cell, pins = design.gates[design.driver[current][0]]
                        stack.extend(net for pin, net in pins.items()
                                     if design.library[cell]["pins"][pin][0] == "input")
        new.write_cones(f"{work}/new.blif", [(f"p_{index}", pair[0]) for index, pair in enumerate(pairs)], sources)
        old.write_cones(f"{work}/old.blif", [(f"p_{index}", pair[1]) for index, pair in enumerate(pairs)], sources)
        script = (f"miter -m {work}/new.blif {work}/old.blif; strash; fraig -C 20000; "
                  f"fraig -C 200000; write_blif {work}/miter.blif")
        subprocess.run(["yosys-abc", "-c", script], check=True, stdout=open(f"{work}/miter.log", "w"),
                       stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
        text = open(f"{work}/miter.blif").read()
        outputs = re.search(r"\.outputs(.*?)\n(?!\s)", text.replace("\\\n", " "), re.S).group(1).split()
        # An output proved equal is a constant 0: a .names line with no
        # inputs and no row, or the single row " 0"
        constant = set()
        for block in re.finditer(r"^\.names\s+(\S+)[ \t]*\n((?:[^.\n][^\n]*\n)*)", text, re.M):
            rows = block.group(2).split()
            if rows in ([], ["0"]):
                constant.add(block.group(1))
        for index, pair in enumerate(pairs):
            proven[pair] = outputs[index] in constant

    # ECO points: compare points whose values differ, or that are new
    changed = []
    new_set = set(new.flops) - set(old.flops)
    for point, net in sorted(new.points.items()):
        if point[0] == "register" and point[1] in new.flops and base_name(new.flops[point[1]]) in new_set:
            continue
        if point[0] == "port" and point[1].startswith(tuple(arguments.inserted_ports)):
            continue
        if point not in old.points:
            changed.append(point)
            continue
        if point_value(new, new_signal, net) != point_value(old, old_signal, old.points[point]):
            changed.append(point)
        elif not same_function(net, old.points[point]):
            changed.append(point)
    prove_open_pairs(arguments.work)
    changed = [point for point in changed
               if point not in old.points or not proven.get((new.points[point], old.points[point]), False)]
    new_registers = sorted(set(new.flops) - set(old.flops))
    # Registers of the routed top that synthesis never had: the chains'
    # lockup latches and end flops
    removed_registers = sorted(set(old.flops) - set(new.flops))
    for register in new_registers:
        for point in [point for point in new.points if point[0] == "register" and point[1] == register]:
            if point not in changed:
                changed.append(point)

    # Signals of the routed database, by their values
    def usable(source_net):
        source = old.source_of.get(source_net)
        if source is not None:
            if source[0] == "register":
                return old.flops[source[1]] in placed
            return True
        driver = old.driver.get(source_net)
        return driver is not None and driver[0] in placed

    by_value = defaultdict(list)
    for net, value in old_signal.items():
        ones = bin(value).count("1")
        if ones < MATCH_FLOOR or SAMPLES - ones < MATCH_FLOOR:
            continue
        if usable(net):
            by_value[value].append(net)

    def matching(net):
        for old_net in by_value.get(new_signal.get(net), ()):
            if same_function(net, old_net):
                return old_net
        return None

    def database_reference(old_net):
        source = old.source_of.get(old_net)
        if source is not None:
            if source[0] == "port":
                return {"port": source[1]}
            if source[0] == "register":
                return {"instance": old.flops[source[1]], "pin": source[2]}
            return {"instance": source[1], "pin": source[2]}
        instance, pin = old.driver[old_net]
        return {"instance": instance, "pin": pin}

    # Cones, from each ECO point back to what the database has
    # The first pass meets pairs that the diagrams leave open; once the
    # miter has decided them, the cones are taken again
    def build():
        copied = {}
        reference = {}
        cone_of = {}

        def resolve(net, point):
            if net in reference:
                return reference[net]
            source = new.source_of.get(net)
            if source is not None:
                if source[0] == "port":
                    reference[net] = {"port": source[1]}
                elif source[0] == "register":
                    if source[1] in new_registers:
                        reference[net] = {"new_net": "eco_" + re.sub(r"\W", "_", source[1]) + "_" + source[2]}
                    else:
                        reference[net] = {"instance": old.flops[source[1]], "pin": source[2]}
                else:
                    reference[net] = {"instance": source[1], "pin": source[2]}
                return reference[net]
            # Synthesis buffers are left out: the layout's repair buffers
            # what the routed nets need
            instance, pin = new.driver[net]
            cell, pins = new.gates[instance]
            if library[cell]["pins"][pin][1] == "A":
                reference[net] = resolve(pins["A"], point)
                return reference[net]
            old_net = matching(net)
            if old_net is not None:
                reference[net] = database_reference(old_net)
                return reference[net]
            instance, pin = new.driver[net]
            cell, pins = new.gates[instance]
            reference[net] = {"new_net": f"eco_net_{len(reference)}"}
            connections = {}
            for gate_pin, gate_net in pins.items():
                if library[cell]["pins"][gate_pin][0] == "output":
                    connections[gate_pin] = {"new_net": reference[net]["new_net"]} if gate_net == net else None
            for gate_pin, gate_net in pins.items():
                if library[cell]["pins"][gate_pin][0] == "input":
                    connections[gate_pin] = resolve(gate_net, point)
            module = point[1][:point[1].rfind(".") + 1] if point[0] == "register" and "." in point[1] else ""
            copied[instance] = {"name": f"eco_{len(copied)}", "master": cell, "module": module,
                                "pins": {pin: ref for pin, ref in connections.items() if ref is not None}}
            cone_of.setdefault(point, set()).add(instance)
            return reference[net]

        reconnect = []
        flops = []
        for point in changed:
            if point[0] == "register" and point[1] in new_registers:
                continue
            net = new.points[point]
            target = resolve(net, point)
            if point[0] == "register":
                reconnect.append({"instance": old.flops[point[1]], "pin": point[2], "net": target})
            elif point[0] == "block":
                reconnect.append({"instance": point[1], "pin": point[2], "net": target})
            else:
                reconnect.append({"port": point[1], "net": target})

        # New registers: scan flops, with the clock, reset and enable nets of
        # existing registers that share them in the new netlist
        clock_pins = ("CLK", "RESET_B")
        for register in new_registers:
            instance = new.flops[register]
            cell, pins = new.instances[instance]
            entry = {"name": instance, "master": scan_master.get(cell, cell), "pins": {}, "anchors": {}}
            for pin, net in pins.items():
                direction = library[cell]["pins"][pin][0]
                if direction == "output":
                    entry["pins"][pin] = {"new_net": "eco_" + re.sub(r"\W", "_", register) + "_" + pin}
                elif pin in clock_pins:
                    # Synthesis buffers a wide reset into a tree, so registers
                    # share it when their nets carry the same values
                    value = new_signal.get(net)
                    anchors = sorted(old.flops[other] for other in old.flops
                                     if other in new.flops and old.flops[other] in placed
                                     and new_signal.get(new.instances[new.flops[other]][1].get(pin)) == value)
                    if not anchors:
                        sys.exit(f"no existing register shares {pin} of {register}")
                    entry["anchors"][pin] = anchors
                else:
                    entry["pins"][pin] = resolve(net, ("register", register, pin))
            flops.append(entry)
        return copied, reconnect, flops, cone_of

    for attempt in range(4):
        copied, reconnect, flops, cone_of = build()
        if not undecided:
            break
        prove_open_pairs(arguments.work)

    plan = {"copied": [copied[name] for name in sorted(copied, key=lambda name: copied[name]["name"])],
            "reconnect": reconnect, "flops": flops,
            "points": [list(point) for point in changed]}
    json.dump(plan, open(arguments.plan, "w"), indent=1)

    # The same for the layout session, with names spelt as the database
    # spells them, brackets escaped as in its DEF
    def spelt(name):
        return placed.get(name, name.replace("[", "\\[").replace("]", "\\]"))

    def tcl_reference(ref):
        if "new_net" in ref:
            return f"new {{{ref['new_net']}}}"
        if "port" in ref:
            return f"port {{{ref['port']}}}"
        return f"pin {{{spelt(ref['instance'])}}} {{{ref['pin']}}}"

    with open(arguments.plan_tcl, "w") as plan_tcl:
        plan_tcl.write("# ECO 1 plan, written by eco/cones.py from the two synthesized netlists\n")
        plan_tcl.write("set ::eco_cells {\n")
        for entry in plan["copied"]:
            pins = " ".join(f"{pin} {{{tcl_reference(ref)}}}" for pin, ref in sorted(entry["pins"].items()))
            plan_tcl.write(f"  {{{entry['name']} {entry['master']} {{{pins}}} {{{entry['module']}}}}}\n")
        plan_tcl.write("}\n")
        plan_tcl.write("set ::eco_flops {\n")
        for entry in plan["flops"]:
            pins = " ".join(f"{pin} {{{tcl_reference(ref)}}}" for pin, ref in sorted(entry["pins"].items()))
            anchors = " ".join(f"{pin} {{{' '.join('{' + spelt(name) + '}' for name in names)}}}"
                               for pin, names in sorted(entry["anchors"].items()))
            plan_tcl.write(f"  {{{{{spelt(entry['name'])}}} {entry['master']} {{{pins}}} {{{anchors}}}}}\n")
        plan_tcl.write("}\n")
        plan_tcl.write("set ::eco_reconnect {\n")
        for entry in plan["reconnect"]:
            if "port" in entry:
                plan_tcl.write(f"  {{port {{{entry['port']}}} {{}} {{{tcl_reference(entry['net'])}}}}}\n")
            else:
                plan_tcl.write(f"  {{pin {{{spelt(entry['instance'])}}} {{{entry['pin']}}} {{{tcl_reference(entry['net'])}}}}}\n")
        plan_tcl.write("}\n")

    # Gates of release 1.1 that only the changed points read: what the ECO
    # should find dead, before the layout's repair cells on those cones
    def fan_in(design, nets):
        gates = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in design.source_of or net not in design.driver:
                continue
            name = design.driver[net][0]
            if name in gates:
                continue
            gates.add(name)
            cell, pins = design.gates[name]
            stack.extend(net for pin, net in pins.items() if design.library[cell]["pins"][pin][0] == "input")
        return gates

    changed_set = set(changed)
    kept_points = [net for point, net in old.points.items() if point not in changed_set]
    dead = fan_in(old, [old.points[point] for point in changed if point in old.points]) - fan_in(old, kept_points)

    with open(arguments.report, "w") as report:
        report.write(f"samples {SAMPLES}\n")
        report.write(f"registers old {len(old.flops)} new {len(new.flops)} added {len(new_registers)} "
                     f"removed {len(removed_registers)}\n")
        report.write(f"eco points {len(changed)}\n")
        report.write(f"undecided comparisons {len(undecided)}\n")
        report.write(f"gates copied {len(copied)}\n")
        report.write(f"release 1.1 gates read only by the changed points {len(dead)}\n")
        report.write(f"reconnected pins {len(reconnect)}\n")
        cells = defaultdict(int)
        for entry in copied.values():
            cells[entry["master"]] += 1
        for master in sorted(cells):
            report.write(f"  copied {master} {cells[master]}\n")
        report.write("points\n")
        for point in changed:
            size = len(cone_of.get(point, ()))
            report.write(f"  {' '.join(point)} cone {size}\n")
        for register in removed_registers:
            report.write(f"register only in the routed top {register}\n")


if __name__ == "__main__":
    main()
