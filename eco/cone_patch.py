#!/usr/bin/env python3
"""Functional patch of a routed lane from the resynthesised netlist of the late change."""

import argparse
import fnmatch
import gzip
import json
import random
import re
import sys
from collections import defaultdict

WIDTH = 16384
MASK = (1 << WIDTH) - 1
NEW_PREFIX = "eco_"


# Liberty: pin directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))}
            for pin in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", rest.split("pin (")[0] if pin.group(1) == "pin" else "")
                width = 1
                if pin.group(1) == "bus":
                    bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", rest)
                    width_match = re.search(r"type\s*\(\s*\"?%s\"?\s*\)\s*\{[^}]*bit_width\s*:\s*(\d+)" % bus_type.group(1), text)
                    width = int(width_match.group(1))
                names = [pin.group(2)] if width == 1 else [f"{pin.group(2)}[{bit}]" for bit in range(width)]
                for pin_name in names:
                    if direction and direction.group(1) == "output":
                        cell["outputs"][pin_name] = function.group(1) if function else None
                    elif direction:
                        cell["inputs"].append(pin_name)
            cells[name] = cell
    for name, cell in cells.items():
        if name.startswith("TIEHI"):
            cell["outputs"] = {pin: "1" for pin in cell["outputs"]}
        if name.startswith("TIELO"):
            cell["outputs"] = {pin: "0" for pin in cell["outputs"]}
        cell["compiled"] = {}
        if cell["sequential"]:
            continue
        for pin, function in cell["outputs"].items():
            if function is None:
                continue
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", function)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"(v\['\w+'\])'", r"(~\1)", expression)
            expression = expression.replace("\"", "")
            if expression.strip() == "1":
                expression = "-1"
            cell["compiled"][pin] = compile(expression, f"{name}.{pin}", "eval")
    return cells


# Verilog: flat gate-level netlists of Yosys and OpenROAD
def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_top(text, separator=","):
    parts, depth, current, escaped = [], 0, [], False
    for char in text:
        if escaped:
            current.append(char)
            if char in " \t\n":
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        current.append(char)
    parts.append("".join(current))
    return parts


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.aliases = []
        self.widths = {}
        with open(path) as file:
            text = file.read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "wire", "inout"):
                match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                high, low = match.group(2), match.group(3)
                for name in split_top(match.group(4)):
                    name = unescape(name)
                    bits = [name]
                    if high is not None:
                        self.widths[name] = (int(high), int(low))
                        step = 1 if int(high) >= int(low) else -1
                        bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
                    if keyword == "input":
                        self.inputs += bits
                    elif keyword == "output":
                        self.outputs += bits
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                for target, source in zip(self.expand(left), self.expand(right)):
                    self.aliases.append((target, source))
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise ValueError(f"cannot read: {statement[:200]}")
                master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
                pins = {}
                for connection in split_top(connections):
                    connection = connection.strip()
                    if not connection:
                        continue
                    pin_match = re.match(r"\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
                    pin, expression = pin_match.group(1), pin_match.group(2).strip()
                    bits = self.expand(expression)
                    if len(bits) == 1 and not expression.startswith("{") and expression and not self.is_bus(expression):
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                self.cells[name] = (master, pins)

    @staticmethod
    def statements(body):
        current, escaped = [], False
        for char in body:
            if escaped:
                if char in " \t\n":
                    escaped = False
            elif char == "\\":
                escaped = True
            elif char == ";":
                yield "".join(current)
                current = []
                continue
            current.append(char)

    def is_bus(self, expression):
        return unescape(expression) in self.widths

    def expand(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for part in split_top(expression[1:-1]):
                bits += self.expand(part)
            return bits
        constant = re.match(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", expression)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
        name = unescape(expression)
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        part = re.match(r"(\S+)\[(\d+):(\d+)\]$", name)
        if part and part.group(1) in self.widths:
            high, low = int(part.group(2)), int(part.group(3))
            step = -1 if high >= low else 1
            return [f"{part.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def register_name(name):
    return re.sub(r"\$_[A-Za-z0-9_]*$", "", name)


# Bit-parallel simulation: cut points get biased random words, logic follows in order
class Simulation:
    def __init__(self, netlist, library, holds):
        self.netlist = netlist
        self.library = library
        self.holds = holds
        self.driver = {}
        self.loads = defaultdict(list)
        self.cut_points = {}
        self.endpoints = {}
        for name, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None and not pins:
                continue
            if cell is None:
                raise KeyError(f"no Liberty view of {master} ({name})")
            outputs = cell["outputs"]
            combinational = not cell["sequential"] and all(outputs.get(pin) is not None for pin in outputs)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                    if not combinational:
                        self.cut_points[net] = self.cut_key(name, master, pin)
                else:
                    self.loads[net].append((name, pin))
                    if not combinational:
                        self.endpoints[self.endpoint_key(name, master, pin)] = net
        for port in netlist.inputs:
            self.cut_points[port] = ("port", port)
        for port in netlist.outputs:
            self.endpoints[("port", port)] = port
        self.alias = {}
        for target, source in netlist.aliases:
            self.alias[target] = source

    def cut_key(self, name, master, pin):
        if master.startswith(("DFF", "SDF")):
            return ("register", register_name(name), "QN" if pin == "QN" else "Q")
        if master.startswith("ICG"):
            return ("clock", name)
        return ("macro", name, pin)

    def endpoint_key(self, name, master, pin):
        if master.startswith(("DFF", "SDF")):
            return ("register", register_name(name), pin)
        return ("cell", name, pin)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def run(self, stimulus):
        values = {}
        for net, key in self.cut_points.items():
            if key[0] == "port" and key[1] in self.holds:
                values[net] = MASK if self.holds[key[1]] else 0
                continue
            if key[0] == "register":
                state = stimulus(("register", key[1]))
                values[net] = state if key[2] == "Q" else ~state & MASK
            else:
                values[net] = stimulus(key)
        values["1'b0"] = 0
        values["1'b1"] = MASK
        order = self.order()
        for name in order:
            master, pins = self.netlist.cells[name]
            cell = self.library[master]
            inputs = {pin: values.get(self.resolve(net), 0) for pin, net in pins.items() if pin in cell["inputs"]}
            for pin, code in cell["compiled"].items():
                if pin in pins:
                    values[pins[pin]] = eval(code, {}, {"v": inputs}) & MASK
        for target in self.alias:
            values[target] = values.get(self.resolve(target), 0)
        self.values = values
        return values

    def order(self):
        if hasattr(self, "_order"):
            return self._order
        combinational = [name for name, (master, pins) in self.netlist.cells.items()
                         if master in self.library and not self.library[master]["sequential"] and self.library[master]["compiled"]
                         and any(pin in pins for pin in self.library[master]["compiled"])]
        waiting = {}
        users = defaultdict(list)
        for name in combinational:
            master, pins = self.netlist.cells[name]
            cell = self.library[master]
            count = 0
            for pin, net in pins.items():
                if pin in cell["inputs"]:
                    net = self.resolve(net)
                    source = self.driver.get(net)
                    if source and source[0] in self.netlist.cells and self.netlist.cells[source[0]][0] and net not in self.cut_points:
                        count += 1
                        users[source[0]].append(name)
            waiting[name] = count
        ready = [name for name, count in waiting.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(combinational):
            raise RuntimeError(f"combinational loop: {len(combinational) - len(order)} cells not ordered")
        self._order = order
        return order


def make_stimulus(seed):
    """Random words. In the third quarter every bus bit copies a byte that all buses
    share, and in the last quarter each bus repeats its own byte with a few bits flipped,
    so equal bytes and equal words (runs, inserts to one word) are common. Single bits
    stay random throughout, or resets and enables would follow the bytes."""
    generator = random.Random(seed)
    quarter = WIDTH // 4
    shared_bytes = [generator.getrandbits(8) for _ in range(quarter)]
    cache = {}
    bus_bytes = {}

    def stimulus(key):
        if key in cache:
            return cache[key]
        name = key[1] if key[0] in ("register", "port") else f"{key[1]}/{key[-1]}"
        match = re.match(r"(.*)\[(\d+)\]$", name)
        value = generator.getrandbits(WIDTH)
        if match:
            bus, bit = match.group(1), int(match.group(2))
            if bus not in bus_bytes:
                bus_bytes[bus] = [generator.getrandbits(8) for _ in range(quarter)]
            shared = 0
            own = 0
            for index in range(quarter):
                shared |= ((shared_bytes[index] >> (bit % 8)) & 1) << index
                own |= ((bus_bytes[bus][index] >> (bit % 8)) & 1) << index
            flips = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
            value = (value & ((1 << (2 * quarter)) - 1)) | (shared << (2 * quarter)) | ((own ^ flips) << (3 * quarter))
        cache[key] = value
        return value
    return stimulus


def degenerate(value):
    ones = bin(value).count("1")
    return ones < 16 or WIDTH - ones < 16


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--eco", required=True, help="resynthesised netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="ports held in functional mode")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"], help="ports that the layout adds or rewires")
    parser.add_argument("--out", required=True, help="patch as JSON")
    parser.add_argument("--tcl", help="patch as Tcl lists for the layout script")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    holds = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.hold}
    base = Netlist(arguments.base)
    eco = Netlist(arguments.eco)
    print(f"base: {len(base.cells)} cells, eco: {len(eco.cells)} cells")

    # Registers that synthesis left unnamed (the memory pass's read registers) are
    # numbered in the same order in both netlists, so they are paired by that order.
    def unnamed(netlist):
        names = [name for name, (master, _) in netlist.cells.items()
                 if master.startswith(("DFF", "SDF")) and re.fullmatch(r"_\d+_", name)]
        return sorted(names, key=lambda name: int(name.strip("_")))
    base_unnamed = unnamed(base)
    eco_unnamed = unnamed(eco)
    if len(base_unnamed) != len(eco_unnamed):
        raise ValueError(f"unnamed registers: {len(base_unnamed)} in the base, {len(eco_unnamed)} in the ECO netlist")
    original = {}
    for index, (base_name, eco_name) in enumerate(zip(base_unnamed, eco_unnamed)):
        paired = f"unnamed register {index}"
        base.cells[paired] = base.cells.pop(base_name)
        eco.cells[paired] = eco.cells.pop(eco_name)
        original[paired] = base_name

    base_sim = Simulation(base, library, holds)
    eco_sim = Simulation(eco, library, holds)
    stimulus = make_stimulus(arguments.seed)
    base_values = base_sim.run(stimulus)
    eco_values = eco_sim.run(stimulus)

    # changed endpoints
    base_registers = {key[1]: name for name in base.cells for key in [("register", register_name(name))]
                      if base.cells[name][0].startswith(("DFF", "SDF"))}
    eco_registers = {register_name(name): name for name, (master, _) in eco.cells.items() if master.startswith(("DFF", "SDF"))}
    # Nets that the added registers reach. Random words rarely show a difference that
    # needs a run, a set flag and one word address together (0.2 hits a flop in 16,384
    # words), so an endpoint that such a net reaches counts as changed, and such a net is
    # always built new rather than taken from the base.
    added_outputs = [net for net, key in eco_sim.cut_points.items()
                     if key[0] == "register" and key[1] not in base_registers]
    tainted = set(added_outputs)
    frontier = list(added_outputs)
    while frontier:
        net = frontier.pop()
        for name, pin in eco_sim.loads.get(net, []):
            master, pins = eco.cells[name]
            if library[master]["sequential"] or not library[master]["compiled"]:
                continue
            for output in library[master]["compiled"]:
                target = pins.get(output)
                if target is not None and target not in tainted:
                    tainted.add(target)
                    frontier.append(target)
    for target, source in eco.aliases:
        if source in tainted:
            tainted.add(target)

    changed = []
    added_registers = []
    for key, net in sorted(eco_sim.endpoints.items()):
        if key[0] == "register" and key[2] not in ("D",):
            continue
        if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.inserted):
            continue
        if key[0] == "register" and key[1] not in base_registers:
            added_registers.append(key[1])
            continue
        base_net = base_sim.endpoints.get(key)
        if key[0] == "register":
            base_net = base_sim.endpoints.get(("register", key[1], "D"))
        if base_net is None:
            if key[0] == "cell" and key[2] in ("CLK", "wclk", "rclk"):
                continue
            raise KeyError(f"endpoint {key} has no partner in the base netlist")
        if eco_sim.resolve(net) in tainted or eco_values.get(eco_sim.resolve(net), 0) != base_values.get(base_sim.resolve(base_net), 0):
            changed.append(key)
    print(f"changed endpoints: {len(changed)}, added registers: {added_registers}")
    groups = defaultdict(int)
    for key in changed:
        groups[re.sub(r"\[\d+\]", "[]", " ".join(key))] += 1
    for group, count in sorted(groups.items()):
        print(f"  {count:4d} {group}")

    # base nets by value
    by_value = {}
    for net, value in base_values.items():
        if net.startswith("1'b") or degenerate(value):
            continue
        if net not in base_sim.driver and net not in base_sim.cut_points:
            continue
        by_value.setdefault(value, []).append(net)
    for nets in by_value.values():
        nets.sort(key=lambda net: (len(base_sim.loads.get(net, [])), net))

    cells = []
    nets = {}
    memo = {}

    def new_net(origin):
        name = f"{NEW_PREFIX}net_{len(nets) + 1}"
        nets[name] = origin
        return name

    def realise(net):
        net = eco_sim.resolve(net)
        if net in memo:
            return memo[net]
        if net in ("1'b0", "1'b1"):
            raise ValueError("constant net in a changed cone")
        key = eco_sim.cut_points.get(net)
        if key and key[0] == "register":
            if key[1] in base_registers:
                flop = base.cells[base_registers[key[1]]]
                pin = "QN" if key[2] == "QN" else "Q"
                if pin not in flop[1]:
                    raise KeyError(f"{key[1]} has no {pin} in the base")
                memo[net] = ("base", flop[1][pin])
                return memo[net]
            name = eco_registers[key[1]]
            output = new_net(net)
            memo[net] = ("new", output)
            master, pins = eco.cells[name]
            cells.append({"name": name, "master": master, "register": key[1], "pins": {"QN": ("new", output)},
                          "d": pins["D"]})
            return memo[net]
        if key and key[0] == "port":
            memo[net] = ("base", net)
            return memo[net]
        if key:
            raise KeyError(f"cut point {key} of the ECO netlist is not a register or port")
        value = eco_values.get(net, 0)
        if net in tainted:
            value = 0
        if not degenerate(value) and value in by_value:
            memo[net] = ("base", by_value[value][0])
            return memo[net]
        inverse = ~value & MASK
        if not degenerate(value) and inverse in by_value:
            output = new_net(net)
            memo[net] = ("new", output)
            cells.append({"name": f"{NEW_PREFIX}cell_{len(cells) + 1}", "master": "INVx1_ASAP7_75t_R",
                          "pins": {"A": ("base", by_value[inverse][0]), "Y": ("new", output)}})
            return memo[net]
        driver = eco_sim.driver.get(net)
        if driver is None:
            raise KeyError(f"net {net} of the ECO netlist has no driver")
        name, output_pin = driver
        master, pins = eco.cells[name]
        # Synthesis buffers are left out, since the layout sizes and buffers on its own.
        if master.startswith("BUF"):
            memo[net] = realise(pins["A"])
            return memo[net]
        output = new_net(net)
        memo[net] = ("new", output)
        entry = {"name": f"{NEW_PREFIX}cell_{len(cells) + 1}", "master": master, "pins": {output_pin: ("new", output)}}
        cells.append(entry)
        for pin, input_net in pins.items():
            if pin in library[master]["inputs"]:
                entry["pins"][pin] = realise(input_net)
        return memo[net]

    connections = []
    for key in changed:
        if key[0] == "register":
            eco_net = eco_sim.endpoints[key]
            cell = base_registers[key[1]]
            connections.append({"cell": original.get(cell, cell), "pin": key[2], "net": realise(eco_net)})
        elif key[0] == "cell":
            connections.append({"cell": key[1], "pin": key[2], "net": realise(eco_sim.endpoints[key])})
        else:
            raise ValueError(f"an output port changed: {key}")
    for entry in list(cells):
        if "register" in entry:
            entry["pins"]["D"] = realise(entry.pop("d"))

    # A base signal that the layout buffered has several equal nets. New loads are dealt out
    # over them, so that no one copy takes a whole cone's fanout.
    used = defaultdict(int)
    group = {}
    for value, candidates in by_value.items():
        if len(candidates) > 1:
            for candidate in candidates:
                group[candidate] = candidates

    def spread(reference):
        if reference[0] != "base" or reference[1] not in group:
            return reference
        choice = min(group[reference[1]], key=lambda candidate: (len(base_sim.loads.get(candidate, [])) + used[candidate], candidate))
        used[choice] += 1
        return ("base", choice)
    for entry in cells:
        master = entry["master"]
        for pin in list(entry["pins"]):
            if pin in library[master]["inputs"]:
                entry["pins"][pin] = spread(entry["pins"][pin])
    for connection in connections:
        connection["net"] = spread(connection["net"])

    # Check: the patched base against the ECO netlist on new random words
    net_name = lambda reference: reference[1]
    for entry in cells:
        base.cells[entry["name"]] = (entry["master"], {pin: net_name(reference) for pin, reference in entry["pins"].items()})
    for connection in connections:
        cell = connection["cell"]
        for name, (master, pins) in base.cells.items():
            if name == cell or original.get(name) == cell:
                pins[connection["pin"]] = net_name(connection["net"])
    patched_sim = Simulation(base, library, holds)
    stimulus = make_stimulus(arguments.seed + 1)
    patched_values = patched_sim.run(stimulus)
    eco_values = eco_sim.run(stimulus)
    differing = []
    for key, net in eco_sim.endpoints.items():
        if key[0] == "register" and key[2] != "D":
            continue
        patched_net = patched_sim.endpoints.get(key)
        if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.inserted):
            continue
        if patched_net is None:
            continue
        if eco_values.get(eco_sim.resolve(net), 0) != patched_values.get(patched_sim.resolve(patched_net), 0):
            differing.append(key)
    print(f"check: {len(differing)} endpoints of the patched base differ from the ECO netlist")
    for key in differing[:20]:
        print("  " + " ".join(key))
    if differing:
        return 1

    patch = {"cells": cells, "connections": connections, "changed": [list(key) for key in changed]}
    with open(arguments.out, "w") as file:
        json.dump(patch, file, indent=1)
    if arguments.tcl:
        with open(arguments.tcl, "w") as file:
            file.write("set patch_cells {\n")
            for entry in cells:
                if "register" not in entry:
                    pins = " ".join(f"{pin} {{{reference[1]}}}" for pin, reference in sorted(entry["pins"].items()))
                    file.write(f"  {{{entry['name']} {entry['master']} {{{pins}}}}}\n")
            file.write("}\nset patch_registers {\n")
            for entry in cells:
                if "register" in entry:
                    pins = " ".join(f"{pin} {{{reference[1]}}}" for pin, reference in sorted(entry["pins"].items()))
                    file.write(f"  {{{{{entry['name']}}} {entry['master']} {{{pins}}}}}\n")
            file.write("}\nset patch_connections {\n")
            for connection in connections:
                file.write(f"  {{{{{connection['cell']}}} {connection['pin']} {{{connection['net'][1]}}}}}\n")
            file.write("}\n")
    masters = defaultdict(int)
    for entry in cells:
        masters[entry["master"]] += 1
    print(f"patch: {len(cells)} new cells, {len(connections)} pins reconnected")
    print("  " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
