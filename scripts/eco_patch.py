#!/usr/bin/env python3
"""Derives a functional ECO's cell and net edits from two flat netlists.

The start netlist is the routed database's, the patched netlist the synthesized
patched copy's. Both are simulated from the same random values of the ports,
registers and macro outputs that they share, so that a net of one can be found
in the other by its values. Register, port and macro inputs whose values differ
are the changed points. Each is mended by moving the loads of a start register's
output to a patched net where that mends it alone, then by moving the loads of a
gate output that several points share to a cheap patched net or to a new gate of
it and a new register's output, and otherwise by copying the patched driver cone
down to nets that the start netlist already has. The copied gates are mapped
again as one block. The edits are written as a Tcl file that flow/eco1.tcl and
flow/eco2.tcl source, and is generated, never edited.
"""

import argparse
import hashlib
import os
import subprocess
import heapq
import random
import re
import sys
from collections import ChainMap, defaultdict

# The edits follow the order in which sets of net names are walked, and that
# order follows Python's string hash seed, which is drawn afresh in each run
# unless PYTHONHASHSEED is set: the script runs itself again with a fixed
# seed, so that the same netlists give the same edit file in every run.
if os.environ.get("PYTHONHASHSEED") != "0":
    os.environ["PYTHONHASHSEED"] = "0"
    os.execv(sys.executable, [sys.executable] + sys.argv)

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
# a net that is 1 (or 0) in fewer patterns than this is matched by name only
SPARSE = PATTERNS // 64
SCAN_PINS = {"SCD", "SCE"}
# gate outputs whose loads may move: levels searched in front of a changed point,
# cells that a new driver may cost, and cells that a trial move may change
GATE_DEPTH = 3
GATE_COST = 3
GATE_FANOUT = 3000
GATE_FORMS = (("sky130_fd_sc_hd__and2_1", "A", "B", lambda net, select: net & select),
              ("sky130_fd_sc_hd__and2b_1", "B", "A_N", lambda net, select: net & ~select),
              ("sky130_fd_sc_hd__or2_1", "A", "B", lambda net, select: net | select),
              ("sky130_fd_sc_hd__or2b_1", "A", "B_N", lambda net, select: net | ~select))


def read_liberty(path):
    """Cells with their pins' directions, output functions and sequential kind."""
    text = open(path).read()
    headers = list(re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text))
    cells = {}
    for number, match in enumerate(headers):
        end = headers[number + 1].start() if number + 1 < len(headers) else len(text)
        body = text[match.end():end]
        cell = {"inputs": [], "outputs": {}, "clocks": set(), "kind": "comb", "buses": {}}
        if re.search(r"\bff\s*\(", body):
            cell["kind"] = "ff"
        elif re.search(r"\blatch\s*\(", body):
            cell["kind"] = "latch"
        elif "clock_gating_integrated_cell" in body:
            cell["kind"] = "gate"
        pins = list(re.finditer(r'\n\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body))
        for index, pin in enumerate(pins):
            chunk = body[pin.end():pins[index + 1].start() if index + 1 < len(pins) else len(body)]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
            direction = direction.group(1) if direction else "input"
            name = pin.group(2)
            if pin.group(1) == "bus":
                cell["buses"][name] = direction
                cell["kind"] = "macro"
                continue
            if re.search(r"\bclock\s*:\s*true", chunk):
                cell["clocks"].add(name)
            if direction == "output":
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk)
                cell["outputs"][name] = function.group(1) if function else None
            elif direction == "input":
                cell["inputs"].append(name)
        if cell["kind"] == "comb" and cell["outputs"] and any(function is None for function in cell["outputs"].values()):
            cell["kind"] = "macro"
        cells[match.group(1)] = cell
    return cells


def pin_direction(cell, pin):
    base = pin.split("[", 1)[0]
    if pin in cell["outputs"]:
        return "output"
    if pin in cell["inputs"]:
        return "input"
    return cell["buses"].get(base, "input")


def compile_function(expression):
    """A function of the input values for a Liberty expression."""
    if expression is None:
        return None
    code = expression.replace("!", "~").replace("'", "").replace("+", "|").replace("*", "&")
    code = re.sub(r"\b1\b", "MASK", code)
    code = re.sub(r"\b0\b", "0", code)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", code)) - {"MASK"})
    arguments = ", ".join(names)
    function = eval(f"lambda {arguments}: ({code}) & MASK", {"MASK": MASK})
    return names, function


class Netlist:
    """A flat structural Verilog netlist as OpenROAD writes it."""

    def __init__(self, path, library):
        self.library = library
        self.inputs = []
        self.outputs = []
        self.insts = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.aliases = {}
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:]
        statements = self.statements(body)
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output"):
                for name in self.declared(words[1]):
                    (self.inputs if keyword == "input" else self.outputs).append(name)
            elif keyword in ("wire", "endmodule"):
                continue
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                self.aliases[self.identifier(left)] = self.identifier(right)
            else:
                self.instance(statement)

    @staticmethod
    def statements(body):
        result = []
        current = []
        index = 0
        length = len(body)
        while index < length:
            character = body[index]
            if character == "\\":
                end = index
                while end < length and not body[end].isspace():
                    end += 1
                current.append(body[index:end])
                index = end
                continue
            if character == ";":
                result.append("".join(current).strip())
                current = []
            else:
                current.append(character)
            index += 1
        return result

    @staticmethod
    def identifier(token):
        # an escaped name keeps its brackets escaped in the database
        token = token.strip()
        if token.startswith("\\"):
            return token[1:].strip().replace("[", "\\[").replace("]", "\\]")
        return token

    def declared(self, text):
        text = text.strip()
        bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text)
        if bus:
            high, low, names = int(bus.group(1)), int(bus.group(2)), bus.group(3)
            step = -1 if high >= low else 1
            return [f"{self.identifier(name)}[{bit}]" for name in names.split(",")
                    for bit in range(high, low + step, step)]
        return [self.identifier(name) for name in text.split(",")]

    def instance(self, statement):
        tokens = re.findall(r"\\\S+|[\w$'\[\]:]+|[.(){},]", statement)
        master, name = tokens[0], self.identifier(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] != ".":
                index += 1
                continue
            pin = tokens[index + 1]
            index += 3
            if tokens[index] == "{":
                nets = []
                index += 1
                while tokens[index] != "}":
                    if tokens[index] != ",":
                        nets.append(self.identifier(tokens[index]))
                    index += 1
                index += 1
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            elif tokens[index] != ")":
                pins[pin] = self.identifier(tokens[index])
                index += 1
        self.insts[name] = (master, pins)
        cell = self.library.get(master)
        for pin, net in pins.items():
            if cell and pin_direction(cell, pin) == "output":
                self.drivers[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 8:
            net = self.aliases[net]
            seen += 1
        return net


# Random values miss the corners where words are equal, so some patterns hold
# every source at 0 or 1, and some draw bits that are rarely 1 or rarely 0.
ZEROS = sum(1 << bit for bit in range(0, 64))
ONES = sum(1 << bit for bit in range(64, 128))
RARE = sum(1 << bit for bit in range(128, 1152))
COMMON = sum(1 << bit for bit in range(1152, 2176))


def source_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = generator.getrandbits(PATTERNS)
    rare = generator.getrandbits(PATTERNS) & generator.getrandbits(PATTERNS) & generator.getrandbits(PATTERNS)
    common = generator.getrandbits(PATTERNS) | generator.getrandbits(PATTERNS) | generator.getrandbits(PATTERNS)
    value = (value & ~(ZEROS | ONES | RARE | COMMON)) | ONES | (rare & RARE) | (common & COMMON)
    return value & MASK


def simulate(netlist, library, functions, held, extra=None):
    """Values of every net; sequential and macro outputs are sources named by instance."""
    values = {}
    for name in netlist.inputs:
        values[name] = held.get(name, source_value("port:" + name))
    if extra:
        values.update(extra)
    pending = []
    for name, (master, pins) in netlist.insts.items():
        cell = library.get(master)
        if cell is None or (not cell["outputs"] and not cell["buses"]):
            continue
        if cell["kind"] == "comb":
            pending.append(name)
            continue
        for pin, net in pins.items():
            if pin_direction(cell, pin) == "output":
                if pin == "Q_N":
                    values[net] = MASK ^ source_value(f"seq:{name}")
                else:
                    values[net] = source_value(f"seq:{name}" if pin == "Q" else f"seq:{name}/{pin}")
    order = topological(netlist, library, pending)
    for name in order:
        evaluate(netlist, functions, name, values)
    for alias, target in netlist.aliases.items():
        if target in values:
            values[alias] = values[target]
        elif constant(target) is not None:
            values[alias] = MASK if target.endswith("1") else 0
    return values, order


def topological(netlist, library, names):
    waiting = {}
    users = defaultdict(list)
    ready = []
    for name in names:
        master, pins = netlist.insts[name]
        cell = library[master]
        count = 0
        for pin in cell["inputs"]:
            net = pins.get(pin)
            if net is None:
                continue
            driver = netlist.drivers.get(net)
            if driver and library[netlist.insts[driver[0]][0]]["kind"] == "comb":
                users[driver[0]].append(name)
                count += 1
        waiting[name] = count
        if count == 0:
            ready.append(name)
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    if len(order) != len(names):
        sys.exit(f"eco_patch: combinational loop among {len(names) - len(order)} cells")
    return order


def evaluate(netlist, functions, name, values, moved=None):
    master, pins = netlist.insts[name]
    for pin, compiled in functions[master].items():
        net = pins.get(pin)
        if net is None or compiled is None:
            continue
        arguments, function = compiled
        inputs = []
        for argument in arguments:
            input_net = pins.get(argument)
            if moved and input_net in moved:
                inputs.append(moved[input_net])
                continue
            inputs.append(values.get(input_net, 0) if input_net else 0)
        values[net] = function(*inputs)


def constant(net):
    if re.fullmatch(r"1'[bh][01]", net):
        return MASK if net.endswith("1") else 0
    return None


class Patch:
    def __init__(self, start, patched, library, label):
        self.start = start
        self.patched = patched
        self.library = library
        self.label = label
        self.functions = {}
        for name, cell in library.items():
            self.functions[name] = {pin: compile_function(function)
                                    for pin, function in cell["outputs"].items()}
        held = {"scan_en": 0, "scan_mode": 0}
        self.start_values, self.start_order = simulate(start, library, self.functions, held)
        self.moved = {}
        self.dirty = set()
        self.patched_values, self.patched_order = simulate(patched, library, self.functions, held)
        self.index_start()

    def value(self, netlist, values, net):
        fixed = constant(net)
        if fixed is not None:
            return fixed
        return values.get(netlist.resolve(net), values.get(net))

    def index_start(self):
        # nets behind a moved output change with the edit, so nothing new may read them
        self.by_value = defaultdict(list)
        for net, value in self.start_values.items():
            if net not in self.dirty:
                self.by_value[value].append(net)

    def sparse(self, value):
        ones = bin(value).count("1")
        return ones < SPARSE or ones > PATTERNS - SPARSE

    def match(self, net):
        """Start nets equal to a patched net, the same name first; empty if none may stand in."""
        fixed = constant(net)
        if fixed is not None:
            return [net]
        value = self.patched_values.get(self.patched.resolve(net))
        if value is None:
            return []
        candidates = self.by_value.get(value, [])
        named = [candidate for candidate in candidates if candidate == net]
        if named:
            return named + [candidate for candidate in candidates if candidate != net]
        if self.sparse(value):
            return []
        return list(candidates)

    def sinks(self, netlist):
        """Data inputs of registers, latches, clock gates and macros, and output ports."""
        points = {}
        for name, (master, pins) in netlist.insts.items():
            cell = self.library.get(master)
            if cell is None or cell["kind"] == "comb":
                continue
            for pin, net in pins.items():
                if pin in cell["clocks"] or pin in SCAN_PINS or pin_direction(cell, pin) != "input":
                    continue
                if re.match(r"clk\d", pin) or (pin == "DE" and master.startswith("sky130_fd_sc_hd__sedf")):
                    continue
                points[(name, pin)] = net
        for name in netlist.outputs:
            if not name.startswith("scan_out"):
                points[("port", name)] = name
        return points

    def enabled(self, key, value, values):
        """Next state at the data pin of an enable flop, which holds its output while DE is low."""
        if key[0] == "port" or key[1] != "D":
            return value
        master, pins = self.start.insts[key[0]]
        if not master.startswith("sky130_fd_sc_hd__sedf"):
            return value
        enable = self.value(self.start, values, pins["DE"])
        output = values[self.start.resolve(pins["Q"])]
        return (enable & value) | (~enable & output & MASK)

    def changed_points(self):
        start_points = self.sinks(self.start)
        patched_points = self.sinks(self.patched)
        changed = []
        new_cells = []
        for key, net in sorted(patched_points.items()):
            if key not in start_points:
                if key[0] not in self.start.insts and key[0] != "port":
                    new_cells.append(key[0])
                continue
            patched_value = self.value(self.patched, self.patched_values, net)
            start_net = start_points[key]
            start_value = self.moved[start_net] if start_net in self.moved else \
                self.value(self.start, self.start_values, start_net)
            start_value = self.enabled(key, start_value, self.start_values)
            if patched_value != start_value:
                changed.append(key)
        return changed, sorted(set(new_cells)), start_points

    def run(self):
        changed, new_registers, start_points = self.changed_points()
        print(f"{self.label}: {len(new_registers)} new sequential cells, {len(changed)} changed points")
        substitutions = self.substitute(changed, start_points)
        changed, _, start_points = self.changed_points()
        substitutions += self.substitute_gates(changed, start_points)
        changed, _, start_points = self.changed_points()
        print(f"{self.label}: {len(substitutions)} load moves, {len(changed)} points left for cone copies")
        return self.copy(changed, new_registers, substitutions, start_points)

    def fanout_order(self, net):
        """Combinational start cells in the fan-out of a net, in evaluation order."""
        reached = set()
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for name, pin in self.start.loads.get(current, []):
                if name in reached or pin in SCAN_PINS:
                    continue
                master, pins = self.start.insts[name]
                if self.library[master]["kind"] != "comb":
                    continue
                reached.add(name)
                frontier.extend(pins[output] for output in self.library[master]["outputs"] if output in pins)
        return [name for name in self.start_order if name in reached]

    def fanin_registers(self, point, start_points):
        """Start registers and ports whose outputs reach a point without a register between."""
        found = set()
        seen = set()
        frontier = [start_points[point]]
        while frontier:
            net = self.start.resolve(frontier.pop())
            if net in seen:
                continue
            seen.add(net)
            driver = self.start.drivers.get(net)
            if driver is None:
                if net in self.start.inputs:
                    found.add(net)
                continue
            master, pins = self.start.insts[driver[0]]
            cell = self.library[master]
            if cell["kind"] == "comb":
                frontier.extend(pins[pin] for pin in cell["inputs"] if pin in pins)
            elif cell["kind"] in ("ff", "macro"):
                found.add(net)
        return found

    def substitute(self, changed, start_points):
        """Loads of a start register's output moved to a patched net, where that alone mends points."""
        accepted = []
        sources = set()
        for point in changed:
            sources |= self.fanin_registers(point, start_points)
        start_sinks = {net for net in start_points.values()}
        for net in sorted(sources):
            driver = self.start.drivers.get(net)
            if driver is None:
                continue
            # the same register's output in the patched netlist
            patched_net = self.patched.insts.get(driver[0], (None, {}))[1].get(driver[1])
            if patched_net is None or self.patched_values.get(patched_net) != self.start_values[net]:
                continue
            candidates = []
            frontier = [patched_net]
            for _ in range(3):
                reached = []
                for current in frontier:
                    for name, _ in self.patched.loads.get(current, []):
                        master, pins = self.patched.insts[name]
                        cell = self.library[master]
                        if cell["kind"] != "comb":
                            continue
                        for output in cell["outputs"]:
                            output_net = pins.get(output)
                            if output_net and output_net not in candidates and not self.match(output_net):
                                candidates.append(output_net)
                                reached.append(output_net)
                frontier = reached
            if not candidates:
                continue
            order = self.fanout_order(net)
            watched = [key for key, sink in start_points.items()
                       if key[0] in self.patched.insts or key[0] == "port"]
            before = {key for key in watched if self.point_equal(key, start_points, self.start_values, self.moved)}
            for candidate in candidates:
                trial = dict(self.start_values)
                moved = dict(self.moved)
                moved[net] = self.patched_values[candidate]
                for name in order:
                    evaluate(self.start, self.functions, name, trial, moved)
                after = {key for key in watched if self.point_equal(key, start_points, trial, moved)}
                if before <= after and len(after) > len(before):
                    accepted.append((net, candidate))
                    self.dirty |= {self.start.insts[name][1][output] for name in order
                                   for output in self.library[self.start.insts[name][0]]["outputs"]
                                   if output in self.start.insts[name][1]}
                    self.start_values = trial
                    self.moved = moved
                    self.index_start()
                    print(f"{self.label}: loads of {net} move to the patched net {candidate}, "
                          f"{len(after) - len(before)} points mended")
                    break
        self.moves = accepted
        return accepted

    def substitute_gates(self, changed, start_points):
        """Loads of a gate output in front of the changed points moved to a patched net that costs
        fewer cells than the points it mends, such as a shared clear term of a register group."""
        self.made = {}
        self.gated = []
        patched_nets = {}
        for point in changed:
            if point[0] == "port":
                patched_nets[point] = point[1]
            else:
                patched_nets[point] = self.patched.insts[point[0]][1][point[1]]

        # patched nets behind the points that no start net equals, cheapest first
        candidates = {}
        for point, net in patched_nets.items():
            frontier = [self.patched.resolve(net)]
            for _ in range(GATE_DEPTH):
                reached = []
                for current in frontier:
                    for other in self.fanin(current):
                        if other not in candidates and constant(other) is None and not self.match(other):
                            candidates[other] = self.cone_cost(other)
                            reached.append(other)
                frontier = reached
        ranked = sorted((cost, net) for net, cost in candidates.items() if cost <= GATE_COST)
        ranked = [(cost, net, None) for cost, net in ranked]

        # a two-input gate of the start net and a new register's output or a cheap patched net
        selects = []
        for name, (master, pins) in self.patched.insts.items():
            if name not in self.start.insts and self.library[master]["kind"] == "ff":
                selects += [(0, pins[pin]) for pin in self.library[master]["outputs"] if pin in pins]
        selects += [(cost, net) for cost, net, _ in ranked if cost <= 1]
        for cost, select in selects:
            for form in GATE_FORMS:
                ranked.append((cost + 1, select, form))
        ranked.sort(key=lambda item: item[0])

        # start gate outputs behind the points, nearest first
        nets = []
        for point in changed:
            frontier = [self.start.resolve(start_points[point])]
            for _ in range(GATE_DEPTH):
                reached = []
                for current in frontier:
                    driver = self.start.drivers.get(current)
                    if driver is None or current in nets or current in self.dirty or current in self.moved:
                        continue
                    master, pins = self.start.insts[driver[0]]
                    if self.library[master]["kind"] != "comb":
                        continue
                    nets.append(current)
                    inputs = [self.start.resolve(pins[pin]) for pin in self.library[master]["inputs"] if pin in pins]
                    # buffers of the placed netlist take no level
                    if self.library[master]["outputs"].get("X") in ("A", "(A)"):
                        frontier.extend(inputs)
                    else:
                        reached.extend(inputs)
                frontier = reached

        points_of = defaultdict(list)
        for key, net in start_points.items():
            if key[0] in self.patched.insts or key[0] == "port":
                points_of[self.start.resolve(net)].append(key)
                if key[0] != "port" and self.start.insts[key[0]][0].startswith("sky130_fd_sc_hd__sedf"):
                    points_of[self.start.resolve(self.start.insts[key[0]][1]["DE"])].append(key)
        accepted = []
        built = set()

        # the move that mends the most points for its cells, until none gains
        while True:
            best = None
            for net in nets:
                if net in self.dirty or net in self.moved:
                    continue
                order = self.fanout_order(net)
                if len(order) > GATE_FANOUT:
                    continue
                reached = {net} | {self.start.insts[name][1][output] for name in order
                                   for output in self.library[self.start.insts[name][0]]["outputs"]
                                   if output in self.start.insts[name][1]}
                keys = {key for item in reached for key in points_of.get(self.start.resolve(item), [])}
                if not keys:
                    continue
                before = {key for key in keys if self.point_equal(key, start_points, self.start_values, self.moved)}
                for cost, candidate, form in ranked:
                    if not form and candidate in built:
                        cost = 0
                    value = self.patched_values.get(self.patched.resolve(candidate))
                    if value is None:
                        continue
                    if form:
                        value = form[3](self.start_values[net], value) & MASK
                    trial = ChainMap({}, self.start_values)
                    moved = dict(self.moved)
                    moved[net] = value
                    for name in order:
                        evaluate(self.start, self.functions, name, trial, moved)
                    after = {key for key in keys if self.point_equal(key, start_points, trial, moved)}
                    gain = len(after) - len(before) - cost
                    if before <= after and gain > 0 and (best is None or gain > best[0]):
                        best = (gain, net, candidate, form, cost, len(after) - len(before), trial, moved, reached)
            if best is None:
                break
            gain, net, candidate, form, cost, mended, trial, moved, reached = best
            if form:
                self.gated.append((net, form, candidate))
            else:
                accepted.append((net, candidate))
                built.add(candidate)
            self.dirty |= reached - {net}
            self.start_values.update(trial.maps[0])
            self.moved = moved
            self.index_start()
            print(f"{self.label}: loads of {net} move to {form[0] + ' of it and ' if form else ''}"
                  f"the patched net {candidate}, {mended} points mended for {cost} cells")
        self.moves += accepted
        return accepted

    def point_equal(self, key, start_points, values, moved):
        if key[0] == "port":
            patched_net = key[1]
        else:
            pins = self.patched.insts.get(key[0], (None, {}))[1]
            patched_net = pins.get(key[1])
            if patched_net is None:
                return True
        start_net = start_points[key]
        start_value = moved[start_net] if start_net in moved else self.value(self.start, values, start_net)
        start_value = self.enabled(key, start_value, values)
        return self.value(self.patched, self.patched_values, patched_net) == start_value

    def copy(self, changed, new_registers, substitutions, start_points):
        """Cells to create, nets to make, and pins to connect."""
        self.cells = []
        self.made = {}
        self.building = set()
        self.building_nets = set()
        self.count = 0
        self.rewires = []
        self.port_drivers = []
        moved_nets = {candidate for _, candidate in substitutions}
        self.cost = []
        for point in changed:
            before = len(self.cells)
            self.cost.append((0, point))
            if point[0] == "port":
                net = self.net(point[1])
                self.port_drivers.append((point[1], net))
            else:
                master, pins = self.patched.insts[point[0]]
                self.rewires.append((point[0], point[1], self.net(pins[point[1]], hint=start_points[point])))
            self.cost[-1] = (len(self.cells) - before, point)
        before = len(self.cells)
        moves = [(net, self.net(candidate, force=True)) for net, candidate in substitutions]
        for net, form, select in self.gated:
            master, first_pin, select_pin, _ = form
            scope = net.rsplit("/", 1)[0] + "/" if "/" in net else ""
            output = ("new", self.fresh(f"{scope}eco_net_"))
            self.cells.append([self.fresh(f"{scope}eco_cell_"), master,
                               {first_pin: ("existing", [net]), select_pin: self.net(select), "X": output}, "comb"])
            moves.append((net, output))
        self.cost.append((len(self.cells) - before, "the load moves and the logic they read"))

        # new registers that no edit reads, such as flops that the start database lost as constants
        built = {cell[0] for cell in self.cells if cell[3] == "register"}
        unread = [name for name in new_registers if name not in built]
        if unread:
            print(f"{self.label}: {len(unread)} new sequential cells are needed by no edit and left out: {' '.join(unread)}")
        self.moves_made = moves
        return moves, moved_nets

    def reference_value(self, reference):
        """Values of a net that an edit reads."""
        if reference[0] == "existing":
            net = reference[1][0]
            fixed = constant(net)
            return fixed if fixed is not None else self.start_values[net]
        for patched_net, made in self.made.items():
            if made == reference and not isinstance(patched_net, tuple):
                return self.patched_values[patched_net]
        for key, made in self.made.items():
            if made == reference and isinstance(key, tuple):
                return MASK ^ self.patched_values[key[1]]
        sys.exit(f"eco_patch: no values for {reference}")

    def fresh(self, prefix):
        self.count += 1
        return f"{prefix}{self.label}_{self.count}"

    def net(self, patched_net, force=False, hint=None):
        """A start net, or a new net and its driver cone, with the patched net's values."""
        patched_net = self.patched.resolve(patched_net)
        if patched_net in self.made:
            return self.made[patched_net]
        if not force:
            candidates = self.match(patched_net)
            if candidates:
                reference = ("existing", candidates[:24])
                self.made[patched_net] = reference
                return reference
        driver = self.patched.drivers.get(patched_net)
        if driver is None:
            sys.exit(f"eco_patch: {patched_net} has no driver and no equal start net")
        if not force:
            twin = self.public_twin(patched_net)
            if twin:
                self.made[patched_net] = twin
                return twin
        if self.cone_cost(patched_net) > 2 or force:
            reference = self.mux(patched_net, hint)
            if reference:
                self.made[patched_net] = reference
                return reference
        name, _ = driver
        master, pins = self.patched.insts[name]
        cell = self.library[master]
        if cell["kind"] != "comb":
            reference = ("new", self.register(name)[driver[1]])
            self.made[patched_net] = reference
            return reference
        scope = name.rsplit("/", 1)[0] + "/" if "/" in name else ""
        outputs = {}
        for pin in cell["outputs"]:
            if pin in pins:
                outputs[pin] = self.fresh(f"{scope}eco_net_")
        reference = ("new", outputs[driver[1]])
        for pin, net_name in outputs.items():
            self.made[self.patched.resolve(pins[pin])] = ("new", net_name)
        connections = {pin: ("new", net_name) for pin, net_name in outputs.items()}
        self.cells.append([self.fresh(f"{scope}eco_cell_"), master, connections, "comb"])
        self.building |= set(outputs.values())
        self.building_nets.add(patched_net)
        for pin in cell["inputs"]:
            if pin in pins:
                connections[pin] = self.net(pins[pin])
        self.building -= set(outputs.values())
        self.building_nets.discard(patched_net)
        return reference

    def public_twin(self, net):
        """The same values, or their inverse, on a net that keeps an RTL name, made first."""
        if not hasattr(self, "patched_by_value"):
            self.patched_by_value = defaultdict(list)
            for other, value in self.patched_values.items():
                local = other.rsplit("/", 1)[-1]
                if not local.startswith("_") and not re.match(r"net\d+$", local) and other in self.patched.drivers:
                    self.patched_by_value[value].append(other)
        value = self.patched_values.get(net)
        if value is None or net in self.patched_by_value.get(value, []):
            return None
        for other in self.patched_by_value.get(value, []):
            if other != net and other not in self.building_nets and not self.downstream(net, other):
                return self.net(other)
        for other in self.patched_by_value.get(MASK ^ value, []):
            if other != net and other not in self.building_nets and not self.downstream(net, other):
                return self.inverse(other)
        return None

    def downstream(self, net, other):
        """Whether a patched net lies in the near fan-out of another."""
        frontier = {net}
        for _ in range(12):
            reached = set()
            for current in frontier:
                for name, _ in self.patched.loads.get(current, []):
                    master, pins = self.patched.insts[name]
                    if self.library[master]["kind"] != "comb":
                        continue
                    for output in self.library[master]["outputs"]:
                        if output in pins:
                            reached.add(self.patched.resolve(pins[output]))
            if other in reached:
                return True
            frontier = reached
            if not frontier or len(frontier) > 5000:
                break
        return False

    def inverse(self, net):
        """A new inverter of a patched net, shared by every register that needs it."""
        key = ("inverse", self.patched.resolve(net))
        if key not in self.made:
            scope = net.rsplit("/", 1)[0] + "/" if "/" in net else ""
            output = ("new", self.fresh(f"{scope}eco_net_"))
            self.made[key] = output
            self.cells.append([self.fresh(f"{scope}eco_cell_"), "sky130_fd_sc_hd__inv_1",
                               {"A": self.net(net), "Y": output}, "comb"])
        return self.made[key]

    def cone_cost(self, net, seen=None):
        """Cells that a copy of the net's driver cone would add."""
        seen = set() if seen is None else seen
        net = self.patched.resolve(net)
        if net in seen or net in self.made or len(seen) > 400 or constant(net) is not None:
            return 0
        seen.add(net)
        if self.match(net):
            return 0
        driver = self.patched.drivers.get(net)
        if driver is None:
            return 0
        master, pins = self.patched.insts[driver[0]]
        if self.library[master]["kind"] != "comb":
            return 1
        return 1 + sum(self.cone_cost(pins[pin], seen) for pin in self.library[master]["inputs"] if pin in pins)

    def known(self):
        """Values of the nets that an edit can read: start nets and nets made so far."""
        if not hasattr(self, "readable"):
            self.readable = {}
            for net, value in self.start_values.items():
                if net not in self.dirty and not self.sparse(value) and value not in self.readable:
                    self.readable[value] = ("existing", [net])
        for patched_net, reference in self.made.items():
            if isinstance(patched_net, tuple):
                continue
            value = self.patched_values.get(patched_net)
            if value is not None and reference[0] == "new" and value not in self.readable:
                self.readable[value] = reference
        return self.readable

    def mux(self, net, hint=None):
        """A two-input mux of readable nets with the patched net's values, if one exists."""
        value = self.patched_values[net]
        known = dict(self.known())
        ranked = heapq.nsmallest(12, (other for other, reference in known.items()
                                      if reference[0] != "new" or reference[1] not in self.building),
                                 key=lambda other: (value ^ other).bit_count())
        if hint is not None:
            hint_value = self.start_values[hint]
            known[hint_value] = ("existing", [hint])
            ranked = [hint_value] + [other for other in ranked if other != hint_value]
        selects = [select for select in self.near_nets(net) if select != net]
        scope = net.rsplit("/", 1)[0] + "/" if "/" in net else ""

        def build(master, connections):
            reference = ("new", self.fresh(f"{scope}eco_net_"))
            output = "Y" if master.endswith(("nand2_1", "nor2_1", "inv_1")) else "X"
            connections[output] = reference
            self.cells.append([self.fresh(f"{scope}eco_cell_"), master, connections, "comb"])
            return reference

        for first in ranked:
            for second in ranked:
                if first == second or (value ^ first) & (value ^ second):
                    continue
                care = first ^ second
                wanted = ~(value ^ first) & care
                for select in selects:
                    select_value = self.patched_values.get(select)
                    if select_value is None or (select_value & care) != wanted:
                        continue
                    if self.cone_cost(select) > 2:
                        continue
                    return build("sky130_fd_sc_hd__mux2_1",
                                 {"S": self.net(select), "A1": known[first], "A0": known[second]})

        # two-input gates of one readable net and one cheap net
        for first in ranked:
            for select in selects:
                select_value = self.patched_values.get(select)
                if select_value is None or self.cone_cost(select) > 2:
                    continue
                forms = (("sky130_fd_sc_hd__and2_1", "A", "B", first & select_value),
                         ("sky130_fd_sc_hd__and2b_1", "B", "A_N", first & ~select_value & MASK),
                         ("sky130_fd_sc_hd__or2_1", "A", "B", first | select_value),
                         ("sky130_fd_sc_hd__or2b_1", "A", "B_N", (first | ~select_value) & MASK),
                         ("sky130_fd_sc_hd__xor2_1", "A", "B", first ^ select_value))
                for master, first_pin, select_pin, result in forms:
                    if result == value:
                        return build(master, {first_pin: known[first], select_pin: self.net(select)})
        return None

    def register(self, name):
        """A new register, swapped to its scan twin, named as in the patched netlist."""
        for cell in self.cells:
            if cell[0] == name:
                return {pin: reference[1] for pin, reference in cell[2].items() if reference[0] == "new"}
        master, pins = self.patched.insts[name]
        cell = self.library[master]
        kind = re.match(r"sky130_fd_sc_hd__df(xtp|rtp|stp)_(\d+)$", master)
        if cell["kind"] != "ff" or not kind:
            sys.exit(f"eco_patch: new cell {name} ({master}) has no scan twin")
        outputs = {}
        connections = {}
        for pin in cell["outputs"]:
            if pin in pins:
                outputs[pin] = self.fresh(f"{name.rsplit('/', 1)[0]}/eco_net_" if "/" in name else "eco_net_")
                connections[pin] = ("new", outputs[pin])
                self.made[self.patched.resolve(pins[pin])] = ("new", outputs[pin])
        entry = [name, f"sky130_fd_sc_hd__sdf{kind.group(1)}_{kind.group(2)}", connections, "register"]
        self.cells.append(entry)
        data = self.patched.resolve(pins["D"])
        enable = self.enable_mux(name, data, pins.get("Q")) if kind.group(1) == "xtp" else None
        if kind.group(1) == "xtp" and enable:
            select, inverted, value = enable
            entry[1] = "sky130_fd_sc_hd__sedfxtp_1"
            connections["DE"] = self.inverse(select) if inverted else self.net(select)
            connections["D"] = self.net(value)
        else:
            for pin in cell["inputs"]:
                if pin in pins and pin not in cell["clocks"]:
                    connections[pin] = self.net(pins[pin])
        connections["CLK"] = ("clock", self.patched.resolve(pins["CLK"]))
        return outputs

    def enable_mux(self, name, data, output):
        """Enable and data nets of a register that holds its own output, found by its values."""
        if output is None:
            return None
        output = self.patched.resolve(output)
        cone = self.cone(data)
        values = {}
        for forced in (0, MASK):
            trial = dict(self.patched_values)
            trial[output] = forced
            for cell in cone:
                evaluate(self.patched, self.functions, cell, trial)
            values[forced] = trial[data]
        held, loaded = values[0], values[MASK]
        if held == loaded or held & ~loaded & MASK:
            return None
        enable = (held | ~loaded) & MASK
        nets = self.cone_nets(cone)
        enables = [net for net in nets if self.patched_values.get(net) == enable]
        inverted = not enables
        if inverted:
            enables = [net for net in nets if self.patched_values.get(net) == MASK ^ enable]
        if not enables:
            return None
        inputs = [net for net in nets if net != enables[0]
                  and self.patched_values.get(net, -1) & enable == held & enable
                  and output not in self.cone_nets(self.cone(net))]
        if not inputs:
            return None
        inputs.sort(key=lambda net: (not self.match(net), len(self.cone(net))))
        return enables[0], inverted, inputs[0]

    def cone(self, net):
        """Combinational patched cells behind a net, in evaluation order."""
        reached = set()
        frontier = [self.patched.resolve(net)]
        while frontier:
            driver = self.patched.drivers.get(frontier.pop())
            if driver is None or driver[0] in reached:
                continue
            master, pins = self.patched.insts[driver[0]]
            if self.library[master]["kind"] != "comb":
                continue
            reached.add(driver[0])
            frontier.extend(self.patched.resolve(pins[pin]) for pin in self.library[master]["inputs"] if pin in pins)
        if len(reached) > 2000:
            return []
        return [name for name in self.patched_order if name in reached]

    def near_nets(self, net, limit=400):
        """Patched nets behind a net, nearest first."""
        found = []
        seen = {self.patched.resolve(net)}
        frontier = [self.patched.resolve(net)]
        while frontier and len(found) < limit:
            reached = []
            for current in frontier:
                for other in self.fanin(current):
                    if other not in seen:
                        seen.add(other)
                        found.append(other)
                        reached.append(other)
            frontier = reached
        return found

    def fanin(self, net):
        """Input nets of the combinational patched cell that drives a net."""
        driver = self.patched.drivers.get(net)
        if driver is None:
            return []
        master, pins = self.patched.insts[driver[0]]
        if self.library[master]["kind"] != "comb":
            return []
        return [self.patched.resolve(pins[pin]) for pin in self.library[master]["inputs"] if pin in pins]

    def cone_nets(self, cone):
        nets = set()
        for name in cone:
            master, pins = self.patched.insts[name]
            for pin, net in pins.items():
                nets.add(self.patched.resolve(net))
        return nets


DONT_USE = ["*probe*", "*lpflow*", "*clkbuf*", "*clkinv*", "*dlygate*", "*dlymetal*", "*clkdlybuf*",
            "*sdf*", "*sedf*", "*edf*", "*df*", "*dl*", "*conb*", "*buf_16", "*mux4*", "*_0"]
# ABC scripts for the copied gates, tried in turn
AREA_SCRIPTS = [
    "strash; dch -f; amap; topo",
    "strash; dc2; dch -f; amap; topo",
    "strash; &get -n; &dch -f; &nf -R 1000; &put; topo",
    "strash; dc2; &get -n; &dch -f; &nf -R 1000; &put; topo",
    "strash; &get -n; &st; &synch2; &nf -R 1000; &put; topo",
]


def expression(function, pins, names):
    """A Liberty function as a Verilog expression over the given net names."""
    code = function.replace("!", "~")
    return re.sub(r"[A-Za-z_]\w*", lambda word: names[pins[word.group(0)]] if word.group(0) in pins else word.group(0), code)


def resynthesize(patch, liberty, folder):
    """Maps the copied gates again for area, as one block, and keeps the result if it is smaller and equal."""
    comb = [cell for cell in patch.cells if cell[3] == "comb"]
    if len(comb) < 4:
        return
    key = lambda reference: ("existing", reference[1][0]) if reference[0] == "existing" else ("new", reference[1])
    driven = {}
    for cell in comb:
        for pin, reference in cell[2].items():
            if pin_direction(patch.library[cell[1]], pin) == "output":
                driven[key(reference)] = reference
    inputs = {}
    for cell in comb:
        for pin, reference in cell[2].items():
            if pin_direction(patch.library[cell[1]], pin) == "input" and key(reference) not in driven:
                inputs[key(reference)] = reference
    used = set()
    for cell in patch.cells:
        if cell[3] != "comb":
            used |= {key(reference) for reference in cell[2].values() if reference[0] in ("new", "existing")}
    used |= {key(reference) for _, _, reference in patch.rewires}
    used |= {key(reference) for _, reference in patch.port_drivers}
    used |= {("new", reference[1]) for _, reference in patch.moves_made}
    outputs = {item: reference for item, reference in driven.items() if item in used}
    names = {}
    for index, item in enumerate(list(inputs) + list(driven)):
        names[item] = f"s{index}"
    lines = [f"module eco({', '.join(names[item] for item in list(inputs) + list(outputs))});"]
    lines += [f"  input {names[item]};" for item in inputs]
    lines += [f"  output {names[item]};" for item in outputs]
    lines += [f"  wire {names[item]};" for item in driven if item not in outputs]
    for cell in comb:
        library_cell = patch.library[cell[1]]
        pins = {pin: key(reference) for pin, reference in cell[2].items()}
        for pin, function in library_cell["outputs"].items():
            if pin in pins:
                lines.append(f"  assign {names[pins[pin]]} = {expression(function, pins, names)};")
    lines.append("endmodule")
    source = os.path.join(folder, f"{patch.label}_copied.v")
    open(source, "w").write("\n".join(lines) + "\n")

    # values of the copied gates
    values = {}
    for item, reference in inputs.items():
        values[names[item]] = patch.reference_value(reference)
    old = dict(values)
    pending = list(comb)
    while pending:
        progress = []
        for cell in pending:
            pins = {pin: names[key(reference)] for pin, reference in cell[2].items()}
            library_cell = patch.library[cell[1]]
            if all(pins[pin] in old for pin in library_cell["inputs"] if pin in pins):
                for pin, compiled in patch.functions[cell[1]].items():
                    if pin in pins:
                        arguments, function = compiled
                        old[pins[pin]] = function(*[old[pins[argument]] if argument in pins else 0 for argument in arguments])
                progress.append(cell)
        if not progress:
            cell = pending[0]
            missing = {pin: reference for pin, reference in cell[2].items()
                       if names[key(reference)] not in old and pin_direction(patch.library[cell[1]], pin) == "input"}
            print(f"{patch.label}: copied gates form a loop at {cell[0]} {cell[1]} {missing}, the copied gates stay")
            return
        pending = [cell for cell in pending if cell not in progress]

    # each script maps the block, and the smallest result that simulates equal is kept
    dont_use = " ".join(f"-dont_use {pattern}" for pattern in DONT_USE)
    remapped = None
    for number, area_script in enumerate(AREA_SCRIPTS):
        mapped = os.path.join(folder, f"{patch.label}_mapped_{number}.v")
        script = os.path.join(folder, f"{patch.label}_area_{number}.abc")
        open(script, "w").write(area_script.replace("; ", "\n") + "\n")
        commands = (f"read_verilog {source}; synth -flatten -top eco -noabc; "
                    f"abc -liberty {liberty} {dont_use} -script {script}; opt_clean -purge; write_verilog -noattr {mapped}")
        result = subprocess.run(["yosys", "-q", "-p", commands], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(mapped):
            print(f"{patch.label}: area mapping {number} failed\n{result.stderr[-2000:]}")
            continue
        trial = Netlist(mapped, patch.library)
        new, _ = simulate_block(trial, patch, values)
        differs = [names[item] for item in outputs
                   if new.get(trial.resolve(names[item]), new.get(names[item])) != old[names[item]]]
        if differs:
            print(f"{patch.label}: area mapping {number} differs at {differs[0]}")
            continue
        print(f"{patch.label}: area mapping {number} gives {len(trial.insts)} cells ({area_script})")
        if remapped is None or len(trial.insts) < len(remapped.insts):
            remapped = trial
    if remapped is None:
        print(f"{patch.label}: no area mapping simulates equal, the copied gates stay")
        return
    if len(remapped.insts) >= len(comb):
        print(f"{patch.label}: area mapping gives {len(remapped.insts)} cells for {len(comb)}, the copied gates stay")
        return
    reverse = {name: item for item, name in names.items()}

    # swap the block
    internal = {}
    def reference_of(net):
        net = remapped.resolve(net)
        if net in reverse:
            item = reverse[net]
            return inputs.get(item) or outputs.get(item) or driven[item]
        if net not in internal:
            internal[net] = ("new", patch.fresh("eco_net_"))
        return internal[net]
    cells = [cell for cell in patch.cells if cell[3] != "comb"]
    for name, (master, pins) in remapped.insts.items():
        connections = {pin: reference_of(net) for pin, net in pins.items()}
        cells.append([patch.fresh("eco_cell_"), master, connections, "comb"])
    same = {}
    for item, reference in outputs.items():
        source = remapped.resolve(names[item])
        if source != names[item] or remapped.drivers.get(names[item]) is None:
            # an output equal to a new net is read from that net, and one that is a
            # constant or an existing net gets a cell of its own
            if constant(source) is not None:
                cells.append([patch.fresh("eco_cell_"), "sky130_fd_sc_hd__conb_1",
                              {"HI" if source.endswith("1") else "LO": reference}, "comb"])
            elif reference_of(source)[0] == "new":
                same[key(reference)] = reference_of(source)
            else:
                cells.append([patch.fresh("eco_cell_"), "sky130_fd_sc_hd__buf_1",
                              {"A": reference_of(source), "X": reference}, "comb"])
    follow = lambda reference: same.get(key(reference), reference)
    for cell in cells:
        cell[2] = {pin: follow(reference) for pin, reference in cell[2].items()}
    patch.rewires[:] = [(inst, pin, follow(reference)) for inst, pin, reference in patch.rewires]
    patch.port_drivers[:] = [(port, follow(reference)) for port, reference in patch.port_drivers]
    patch.moves_made[:] = [(net, follow(reference)) for net, reference in patch.moves_made]
    print(f"{patch.label}: area mapping gives {len(cells) - len(patch.cells) + len(comb)} cells for {len(comb)}")
    patch.cells = cells


def simulate_block(netlist, patch, values):
    values = dict(values)
    names = [name for name in netlist.insts]
    order = topological(netlist, patch.library, names)
    for name in order:
        evaluate(netlist, patch.functions, name, values)
    for alias, target in netlist.aliases.items():
        fixed = constant(target)
        values[alias] = fixed if fixed is not None else values.get(target)
    return values, order


def clock_source(netlist, library, net):
    """Port or clock gate behind a clock net, through buffers and inverters."""
    for _ in range(64):
        net = netlist.resolve(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("port", net)
        master, pins = netlist.insts[driver[0]]
        if library[master]["kind"] == "gate":
            return ("gate", driver[0])
        if re.search(r"__(buf|clkbuf|inv|clkinv|clkdlybuf4s\d+|dlygate\w+)_", master) and "A" in pins:
            net = pins["A"]
            continue
        return ("cell", driver[0])
    return ("unknown", net)


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) else text


def write_tcl(patch, moves, path):
    lines = [f"# generated by scripts/eco_patch.py for {patch.label}; do not edit"]
    for name, master, connections, kind in patch.cells:
        lines.append(f"eco_cell {tcl_word(name)} {master} {kind}")
    for name, master, connections, kind in patch.cells:
        for pin, reference in sorted(connections.items()):
            if reference[0] == "clock":
                source = clock_source(patch.patched, patch.library, reference[1])
                lines.append(f"eco_clock {tcl_word(name)} {pin} {source[0]} {tcl_word(source[1])}")
            elif reference[0] == "new":
                lines.append(f"eco_pin {tcl_word(name)} {pin} new {tcl_word(reference[1])}")
            else:
                lines.append(f"eco_pin {tcl_word(name)} {pin} existing {tcl_list(reference[1])}")
    for inst, pin, reference in patch.rewires:
        lines.append(f"eco_rewire {tcl_word(inst)} {pin} {reference[0]} {tcl_list(reference[1]) if reference[0] == 'existing' else tcl_word(reference[1])}")
    for port, reference in patch.port_drivers:
        lines.append(f"eco_port {tcl_word(port)} {reference[0]} {tcl_list(reference[1]) if reference[0] == 'existing' else tcl_word(reference[1])}")
    for net, reference in moves:
        lines.append(f"eco_move {tcl_word(net)} {tcl_word(reference[1])}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="flat netlist of the start database")
    parser.add_argument("--patched", required=True, help="flat netlist of the patched copy")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--label", required=True)
    parser.add_argument("--edits", required=True, help="Tcl edits to write")
    arguments = parser.parse_args()

    library = {}
    for path in arguments.liberty:
        library.update(read_liberty(path))
    start = Netlist(arguments.start, library)
    patched = Netlist(arguments.patched, library)
    unknown = {master for master, _ in list(start.insts.values()) + list(patched.insts.values())} - set(library)
    for master in unknown:
        library[master] = {"inputs": [], "outputs": {}, "clocks": set(), "kind": "other", "buses": {}}

    patch = Patch(start, patched, library, arguments.label)
    moves, _ = patch.run()
    resynthesize(patch, arguments.liberty[0], os.path.dirname(os.path.abspath(arguments.edits)))
    write_tcl(patch, moves, arguments.edits)
    kinds = defaultdict(int)
    for _, master, _, _ in patch.cells:
        kinds[master] += 1
    print(f"{arguments.label}: {len(patch.cells)} new cells, {len(patch.rewires)} pins rewired, "
          f"{len(patch.port_drivers)} ports redriven, {len(moves)} load moves")
    for master, count in sorted(kinds.items()):
        print(f"  {count:4d} {master}")
    for count, point in patch.cost:
        print(f"  {count:4d} cells for {point}")


if __name__ == "__main__":
    main()
