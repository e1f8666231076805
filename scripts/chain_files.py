#!/usr/bin/env python3
"""Scan chain files of deskew_top, traced through the routed netlists and checked against the stitch reports."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PARTITION = "deskew_partition"
TOP = "deskew_top"
PARTITION_CHAINS = 6
CHAINS = 32


class ChainError(Exception):
    pass


# Liberty: direction of every pin, buses by their name
def read_liberty(path, directions):
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            cell_depth = depth
            directions.setdefault(cell, {})
        match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if match and cell is not None:
            pin = re.sub(r"\[.*", "", match.group(1))
            pin_depth = depth
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and cell is not None and pin is not None:
            directions[cell].setdefault(pin, match.group(1))
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None


# Structural Verilog as the router writes it
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text + " "):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise ChainError(f"netlist: expected '{value}', found '{token[1]}'")
        self.at += 1
        return token

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take()[1] == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            while self.take()[1] != ")":
                pass
        self.take(";")
        while True:
            kind, word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif kind == "name":
                self.instance(module, word)
            else:
                raise ChainError(f"netlist: unexpected '{word}' in module {module.name}")

    def declaration(self, module, word):
        bounds = None
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()[1]
            if bounds:
                module.ranges[name] = bounds
            if word != "wire":
                module.ports[name] = word
            if self.take()[1] == ";":
                return

    def expression(self, module):
        kind, word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            self.take()
            size, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(size)))]
        name = self.take()[1]
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            lsb = msb
            if self.peek()[1] == ":":
                self.take()
                lsb = int(self.take()[1])
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return module.bits(name)

    def instance(self, module, cell):
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


# The top with its partitions flattened: nets by hierarchical name, each
# with its driver, and the pins of every leaf instance
class Design:
    def __init__(self, modules, directions):
        self.directions = directions
        self.modules = modules
        self.alias = {}
        self.drivers = defaultdict(list)
        self.pins = {}
        self.cells = {}
        top = modules[TOP]
        for port, direction in top.ports.items():
            if direction == "input":
                for bit in top.bits(port):
                    self.drivers[bit].append(("port", bit))
        self.flatten(top, "", {})

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def flatten(self, module, prefix, outside):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return self.find(outside.get(bit, prefix + bit))

        for left, right in module.assigns:
            for target, source in zip(left, right):
                target, source = net(target), net(source)
                if target != source:
                    self.alias[target] = source
                    self.drivers[source] += self.drivers.pop(target, [])
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in self.modules:
                inner = self.modules[cell]
                mapping = {}
                for pin, bits in pins.items():
                    for port_bit, bit in zip(inner.bits(pin), bits):
                        mapping[port_bit] = net(bit)
                self.flatten(inner, path + "/", mapping)
                continue
            if cell not in self.directions:
                raise ChainError(f"no Liberty view of {cell} ({path})")
            self.cells[path] = cell
            connected = {}
            for pin, bits in pins.items():
                direction = self.directions[cell].get(pin)
                if direction is None:
                    raise ChainError(f"{cell} has no pin {pin} ({path})")
                pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in reversed(range(len(bits)))]
                for pin_bit, bit in zip(pin_bits, bits):
                    connected[pin_bit] = net(bit)
                    if direction == "output":
                        self.drivers[connected[pin_bit]].append((path, pin_bit))
            self.pins[path] = connected

    def driver(self, net):
        net = self.find(net)
        if net.startswith("1'b"):
            return ("constant", net)
        found = self.drivers.get(net, [])
        if len(found) != 1:
            raise ChainError(f"net {net} has {len(found)} drivers")
        return found[0]

    def net(self, path, pin):
        if pin not in self.pins[path]:
            raise ChainError(f"{path} has nothing on {pin}")
        return self.pins[path][pin]


def is_scan_flop(cell):
    return re.match(r"sg13g2_sdfr", cell) is not None


def is_flop(cell):
    return re.match(r"sg13g2_dfr", cell) is not None


def is_latch(cell):
    return re.match(r"sg13g2_dll", cell) is not None


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate)", cell) is not None


def is_inverter(cell):
    return re.match(r"sg13g2_inv_", cell) is not None


# Clock root and polarity of a clock pin, through the tree and the gates
def clock_of(design, net):
    inverted = False
    for _ in range(64):
        kind, pin = design.driver(net)
        if kind in ("port", "constant"):
            return pin, inverted
        cell = design.cells[kind]
        if is_inverter(cell):
            inverted = not inverted
            net = design.net(kind, "A")
        elif is_buffer(cell):
            net = design.net(kind, "A")
        elif re.match(r"sg13g2_s?lgcp", cell):
            net = design.net(kind, "CLK")
        else:
            return f"{kind}/{pin}", inverted
    raise ChainError(f"clock net {net} deeper than 64 cells")


def element_of(design, path, cell, pin):
    """A storage element on a chain and the net of its scan input."""
    if (is_scan_flop(cell) or is_flop(cell)) and pin in ("Q", "Q_N"):
        root, inverted = clock_of(design, design.net(path, "CLK"))
        edge = "fall" if inverted else "rise"
        return {"kind": "flop", "clock": root, "phase": edge, "cell": cell, "name": path,
                "inverting": pin == "Q_N"}, design.net(path, "SCD" if is_scan_flop(cell) else "D")
    if is_latch(cell) and pin == "Q":
        root, inverted = clock_of(design, design.net(path, "GATE_N"))
        # GATE_N is active low: the latch is open while its clock is low
        level = "high" if inverted else "low"
        return {"kind": "lockup", "clock": root, "phase": level, "cell": cell, "name": path,
                "inverting": False}, design.net(path, "D")
    return None, None


def trace(design, chain):
    """Elements of one chain in shift order, and whether scan_out is inverted
    against scan_in. The chain is followed from scan_out back to scan_in, one
    scan input (SCD of a scan flop, D of a lockup latch or end flop) at a
    time, through buffers, inverters and the partition instances. An element
    holds the bit inverted where the router put an odd number of inverters
    before it."""
    steps = []
    net = design.find(f"scan_out[{chain}]")
    for _ in range(100000):
        kind, pin = design.driver(net)
        if kind == "port":
            if pin != f"scan_in[{chain}]":
                raise ChainError(f"chain {chain} starts at {pin}, not scan_in[{chain}]")
            break
        if kind == "constant":
            raise ChainError(f"chain {chain} is tied to {pin} at the scan input of {after(steps, chain)}")
        cell = design.cells[kind]
        if is_buffer(cell):
            net = design.net(kind, "A")
            continue
        if is_inverter(cell):
            steps.append("inverter")
            net = design.net(kind, "A")
            continue
        element, net = element_of(design, kind, cell, pin)
        if element is None:
            raise ChainError(f"chain {chain} reaches {cell} {kind}/{pin} before {after(steps, chain)}")
        steps.append(element)
    else:
        raise ChainError(f"chain {chain} has no end")

    elements = []
    inverted = False
    for step in reversed(steps):
        if step == "inverter":
            inverted = not inverted
            continue
        step["inverted"] = inverted
        inverted ^= step["inverting"]
        elements.append(step)
    return elements, inverted


def after(steps, chain):
    elements = [step for step in steps if step != "inverter"]
    return elements[-1]["name"] if elements else f"scan_out[{chain}]"


# Stitch reports
def read_reports(partition_report, top_report):
    partition = {}
    for line in Path(partition_report).read_text().splitlines():
        if not line.strip():
            continue
        words = line.replace("\\", "").split()
        if len(words) == 10 and words[0] == "chain" and words[2] == "length" and words[4] == "lockups" \
                and words[6] == "first" and words[8] == "last":
            partition[int(words[1])] = {"length": int(words[3]), "lockups": int(words[5]),
                                        "first": words[7], "last": words[9]}
        else:
            raise ChainError(f"unparsed line in {partition_report}: {line}")
    if sorted(partition) != list(range(PARTITION_CHAINS)):
        raise ChainError(f"{partition_report} lists chains {sorted(partition)}, expected 0 to {PARTITION_CHAINS - 1}")
    top = {}
    for line in Path(top_report).read_text().splitlines():
        if not line.strip():
            continue
        words = line.replace("\\", "").split()
        if len(words) == 10 and words[0] == "chain" and words[2] == "length" and words[4] == "lockups" \
                and words[6] == "first" and words[8] == "last":
            top[int(words[1])] = {"length": int(words[3]), "lockups": int(words[5]),
                                  "first": words[7], "last": words[9]}
        elif len(words) == 7 and words[0] == "chain" and words[2] == "partition" and words[5] == "end":
            port = re.fullmatch(r"scan_out\[(\d+)\]", words[4])
            if not port:
                raise ChainError(f"unparsed line in {top_report}: {line}")
            top[int(words[1])] = {"partition": words[3], "port": int(port.group(1)), "end": words[6]}
        else:
            raise ChainError(f"unparsed line in {top_report}: {line}")
    if sorted(top) != list(range(CHAINS)):
        missing = sorted(set(range(CHAINS)) - set(top))
        raise ChainError(f"{top_report} lacks chains {missing}")
    return partition, top


def compare(chain, elements, partition_report, top_report):
    """Differences between a traced chain and what the stitch reports say."""
    found = []
    flops = [element for element in elements if element["kind"] == "flop"]
    lockups = [element for element in elements if element["kind"] == "lockup"]
    entry = top_report[chain]
    if "partition" in entry:
        instance = entry["partition"]
        inside = [element for element in elements if element["name"].startswith(instance + "/")]
        outside = elements[len(inside):]
        expected = partition_report[entry["port"]]
        inside_flops = [element for element in inside if element["kind"] == "flop"]
        inside_lockups = [element for element in inside if element["kind"] == "lockup"]
        if elements[:len(inside)] != inside:
            found.append(f"passes other cells before leaving {instance}")
        if len(inside_flops) != expected["length"]:
            found.append(f"{len(inside_flops)} flops in {instance}, reported {expected['length']}")
        if len(inside_lockups) != expected["lockups"]:
            found.append(f"{len(inside_lockups)} lockup latches in {instance}, reported {expected['lockups']}")
        if inside_flops and inside_flops[0]["name"] != f"{instance}/{expected['first']}":
            found.append(f"first flop {inside_flops[0]['name']}, reported {instance}/{expected['first']}")
        if inside_flops and inside_flops[-1]["name"] != f"{instance}/{expected['last']}":
            found.append(f"last flop {inside_flops[-1]['name']}, reported {instance}/{expected['last']}")
        if inside and inside[-1]["name"] != f"{instance}/scan_lockup_{entry['port']}_end":
            found.append(f"leaves {instance} from {inside[-1]['name']}, not its chain {entry['port']}'s end latch")
        if [element["name"] for element in outside] != [entry["end"]]:
            found.append(f"top cells {[element['name'] for element in outside]}, reported {entry['end']} alone")
        if len(flops) != expected["length"] + 1:
            found.append(f"length {len(flops)}, expected {expected['length'] + 1}")
    else:
        if len(flops) != entry["length"]:
            found.append(f"length {len(flops)}, reported {entry['length']}")
        if len(lockups) != entry["lockups"]:
            found.append(f"{len(lockups)} lockup latches, reported {entry['lockups']}")
        if flops and flops[0]["name"] != entry["first"]:
            found.append(f"first flop {flops[0]['name']}, reported {entry['first']}")
        if flops and flops[-1]["name"] != entry["last"]:
            found.append(f"last flop {flops[-1]['name']}, reported {entry['last']}")
    return found


def domains(elements):
    order = []
    for element in elements:
        if element["kind"] == "flop" and (not order or order[-1][0] != element["clock"]):
            order.append([element["clock"], 0])
        if element["kind"] == "flop":
            order[-1][1] += 1
    return order


def write_chain(path, chain, elements, inverted, through):
    flops = [element for element in elements if element["kind"] == "flop"]
    lockups = [element for element in elements if element["kind"] == "lockup"]
    order = domains(elements)
    lines = [
        f"# Scan chain {chain} of deskew_top, written by scripts/chain_files.py from the routed netlists",
        f"chain {chain}",
        f"scan_in scan_in[{chain}]",
        f"scan_out scan_out[{chain}]",
        f"through {through}",
        f"length {len(flops)}",
        f"lockups {len(lockups)}",
        f"polarity {'inverted' if inverted else 'true'}",
        "domains " + ", ".join(f"{clock} {count}" for clock, count in order),
        f"crossings {len(order) - 1}",
        "#",
        "# One line per cell in shift order, from scan_in to scan_out. The position is the",
        "# shift cycle at whose rising edge the cell takes the bit applied before cycle 1.",
        "# Flops show their clock edge, lockup latches the clock level at which they are open.",
        "# Instance names run through the partition instance with a slash.",
        "# Polarity is that of the bit a cell holds against the bit at scan_in, as for",
        "# scan_out in the header.",
        "# position kind clock phase polarity cell instance",
    ]
    position = 0
    for element in elements:
        if element["kind"] == "flop":
            position += 1
            place = str(position)
        else:
            place = "-"
        polarity = "inverted" if element["inverted"] else "true"
        lines.append(f"{place} {element['kind']} {element['clock']} {element['phase']} {polarity} {element['cell']} "
                     f"{element['name']}")
    Path(path).write_text("\n".join(lines) + "\n")


def summary_table(rows):
    lines = [
        ".. list-table:: Scan chains of the routed block",
        "   :header-rows: 1",
        "",
        "   * - Chain",
        "     - Ports",
        "     - Through",
        "     - Shift length",
        "     - Lockup latches",
        "     - Clock domains in shift order",
        "     - Domain crossings",
    ]
    for row in rows:
        lockups = ", ".join(f"``{name}``, open while ``{clock}`` is {phase}"
                            for name, clock, phase in row["lockups"]) or "none"
        lines += [
            f"   * - {row['chain']}",
            f"     - ``scan_in[{row['chain']}]``, ``scan_out[{row['chain']}]``",
            f"     - {row['through_rst']}",
            f"     - {row['length']}",
            f"     - {lockups}",
            "     - " + ", then ".join(f"``{clock}`` ({count})" for clock, count in row["domains"]),
            f"     - {row['crossings']}",
        ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--partition-report", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        for name in (arguments.top_netlist, arguments.partition_netlist, arguments.top_report,
                     arguments.partition_report, *arguments.liberty):
            if not Path(name).is_file() or Path(name).stat().st_size == 0:
                raise ChainError(f"missing or empty: {name}")
        directions = {}
        for liberty in arguments.liberty:
            read_liberty(liberty, directions)
        modules = {}
        for netlist in (arguments.partition_netlist, arguments.top_netlist):
            modules.update(Parser(Path(netlist).read_text()).modules())
        for name in (TOP, PARTITION):
            if name not in modules:
                raise ChainError(f"no module {name} in the netlists")
        design = Design(modules, directions)
        partition_report, top_report = read_reports(arguments.partition_report, arguments.top_report)
    except (ChainError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("chain_*.txt"):
        old.unlink()
    failures = 0
    rows = []
    on_chains = defaultdict(list)
    for chain in range(CHAINS):
        try:
            elements, inverted = trace(design, chain)
        except ChainError as error:
            print(f"FAIL {error}")
            failures += 1
            continue
        problems = compare(chain, elements, partition_report, top_report)
        for problem in problems:
            print(f"FAIL chain {chain}: {problem}")
        failures += bool(problems)
        for element in elements:
            on_chains[element["name"]].append(chain)
        entry = top_report[chain]
        through = f"{entry['partition']} chain {entry['port']}" if "partition" in entry else "top"
        through_rst = f"``{entry['partition']}`` chain {entry['port']}" if "partition" in entry else "top"
        write_chain(out / f"chain_{chain:02d}.txt", chain, elements, inverted, through)
        order = domains(elements)
        rows.append({
            "chain": chain, "through": through, "through_rst": through_rst, "length": sum(e["kind"] == "flop" for e in elements),
            "lockups": [(e["name"], e["clock"], e["phase"]) for e in elements if e["kind"] == "lockup"],
            "domains": order, "crossings": len(order) - 1,
        })

    # Every scan flop of the design on exactly one chain
    scan_flops = [path for path, cell in design.cells.items() if is_scan_flop(cell)]
    off_chain = [path for path in scan_flops if path not in on_chains]
    twice = [path for path, chains in on_chains.items() if len(chains) > 1]
    if off_chain:
        print(f"FAIL {len(off_chain)} scan flops on no chain, first {off_chain[0]}")
        failures += 1
    if twice:
        print(f"FAIL {len(twice)} cells on more than one chain, first {twice[0]}")
        failures += 1

    (out / "summary.rst").write_text(summary_table(rows))
    print(f"{'chain':>5} {'length':>6} {'lockups':>7} {'crossings':>9}  through, domains")
    for row in rows:
        print(f"{row['chain']:>5} {row['length']:>6} {len(row['lockups']):>7} {row['crossings']:>9}  {row['through']}, "
              + ", ".join(f"{clock} {count}" for clock, count in row["domains"]))
    print(f"{len(rows)} chains traced, {len(scan_flops)} scan flops, files in {out}")
    if failures or len(rows) != CHAINS:
        print(f"chain_files FAIL: {failures} problems")
        return 1
    print("chain_files PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
