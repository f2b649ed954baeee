#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import os
import re
import sys


class EcoError(Exception):
    pass


# NETLIST
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index("module"):text.index("endmodule")]
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[[^\]]*\]\s*)?([^;]+);", body):
        for name in names.split(","):
            ports[name.strip()] = direction
    instances = {}
    pattern = re.compile(r"\n\s*(\w+)\s+(\\\S+|[\w\[\]\.$]+)\s*\((.*?)\);", re.S)
    for cell, name, pins in pattern.findall(body):
        if cell in ("input", "output", "wire", "module", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            net = net.strip()
            if net:
                connections[pin] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (cell, connections)
    return ports, instances


# LIBERTY
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 0
            end = match.end() - 1
            for index in range(match.end() - 1, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        end = index
                        break
            body = text[match.end():end]
            pins = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin_match.end():pin_match.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0])
                pins[pin_match.group(1)] = (direction.group(1) if direction else None,
                                            function.group(1) if function else None)
            cells[name] = {"pins": pins, "sequential": bool(re.search(r"\b(ff|latch)\s*\(", body))}
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise EcoError("no Liberty view for " + ", ".join(missing))
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise EcoError("unbalanced function " + text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    tree = expression()
    if position != len(tokens):
        raise EcoError("unparsed function " + text)
    return tree


def apply_function(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask & ~apply_function(tree[1], values, mask)
    left = apply_function(tree[1], values, mask)
    right = apply_function(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# DEF
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for name, x, y in re.findall(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return places


class Design:
    def __init__(self, netlist, liberty, def_path):
        self.ports, self.instances = read_netlist(netlist)
        self.cells = read_liberty(liberty, {cell for cell, _ in self.instances.values()})
        self.places = read_def(def_path)
        self.functions = {}
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = self.cells[cell]["pins"].get(pin, (None, None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
        self.registers = {}
        for name, (cell, _) in self.instances.items():
            if self.cells[cell]["sequential"]:
                self.registers[name.split("$")[0]] = name

    # QUERIES
    def register(self, name):
        if name not in self.registers:
            raise EcoError("register %s is not in the netlist" % name)
        return self.registers[name]

    def pin_net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        if net is None:
            raise EcoError("pin %s/%s is not connected" % (instance, pin))
        return net

    def function_of(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            text = self.cells[cell]["pins"][pin][1]
            if text is None:
                raise EcoError("cell %s pin %s has no function" % (cell, pin))
            self.functions[key] = parse_function(text)
        return self.functions[key]

    def evaluate(self, net, leaves, mask, depth=0, memo=None):
        memo = {} if memo is None else memo
        if net in leaves:
            return leaves[net]
        if net in memo:
            return memo[net]
        if depth > 40 or net not in self.driver:
            raise EcoError("net %s leaves the expected cone" % net)
        instance, pin = self.driver[net]
        if instance == "PORT":
            raise EcoError("net %s reaches port %s outside the expected cone" % (net, pin))
        cell, pins = self.instances[instance]
        if self.cells[cell]["sequential"]:
            raise EcoError("net %s reaches register %s outside the expected cone" % (net, instance))
        values = {}
        for input_pin, (direction, _) in self.cells[cell]["pins"].items():
            if direction == "input":
                values[input_pin] = self.evaluate(pins[input_pin], leaves, mask, depth + 1, memo)
        memo[net] = apply_function(self.function_of(cell, pin), values, mask)
        return memo[net]

    def place(self, instance):
        if instance not in self.places:
            raise EcoError("instance %s has no placement" % instance)
        return self.places[instance]


def variables(count):
    size = 1 << count
    mask = (1 << size) - 1
    patterns = []
    for bit in range(count):
        value = 0
        for row in range(size):
            if (row >> bit) & 1:
                value |= 1 << row
        patterns.append(value)
    return patterns, mask


def expect(condition, message):
    if not condition:
        raise EcoError(message)


# REGISTER NETS
def inverted_output(design, register):
    return design.pin_net(design.register(register), "QN")


def reset_tree(design, leaves):
    # Every net whose cone ends at the synchronizer's last stage and the reset and test_mode
    # ports, and that equals the released reset or its inverse. The polarity is 1 where the net
    # is high out of reset.
    (stage, port, test), mask = variables(3)
    inputs = {leaves[0]: mask & ~stage, leaves[1]: port, leaves[2]: test}
    released = (test & port) | (mask & ~test & stage)
    polarity = {}
    frontier = list(leaves)
    seen = set(leaves)
    while frontier:
        net = frontier.pop()
        for instance, _ in design.loads.get(net, []):
            cell, pins = design.instances[instance]
            if design.cells[cell]["sequential"]:
                continue
            for pin, (direction, _) in design.cells[cell]["pins"].items():
                if direction != "output" or pin not in pins or pins[pin] in seen:
                    continue
                out = pins[pin]
                seen.add(out)
                try:
                    value = design.evaluate(out, inputs, mask)
                except EcoError:
                    continue
                if value == released:
                    polarity[out] = 1
                elif value == mask & ~released:
                    polarity[out] = 0
                else:
                    continue
                frontier.append(out)
    return polarity


def reset_leaf(design, register, tree):
    # The reset net that gates the register's next state, with its polarity.
    d_net = design.pin_net(design.register(register), "D")
    cone = set()
    stack = [d_net]
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        if net in tree:
            continue
        instance, _ = design.driver.get(net, ("PORT", None))
        if instance == "PORT":
            continue
        cell, pins = design.instances[instance]
        if design.cells[cell]["sequential"]:
            continue
        for pin, (direction, _) in design.cells[cell]["pins"].items():
            if direction == "input":
                stack.append(pins[pin])
    leaves = sorted(net for net in cone if net in tree)
    expect(leaves, "%s: no reset net in its next state" % register)

    # Repeaters may feed the cone from several nets of the tree, which all carry the reset. Take
    # the one driven nearest the register.
    home = design.place(design.register(register))

    def distance(net):
        x, y = design.place(design.driver[net][0])
        return abs(x - home[0]) + abs(y - home[1]), net

    leaf = min(leaves, key=distance)
    return leaf, tree[leaf]


def nearest_released(design, tree, point):
    candidates = []
    for net, polarity in tree.items():
        if polarity != 1:
            continue
        x, y = design.place(design.driver[net][0])
        candidates.append((abs(x - point[0]) + abs(y - point[1]), net))
    expect(candidates, "no net carries the released reset")
    return sorted(candidates)[0][1]


def check_read_next(design, read_next, strobe_inverted, held_inverted, address, status_address, reset_leaves):
    # The next state of read data bit 4 holds the bit while the read strobe is low, and is 0 on a
    # read of STATUS, whose bit 4 is free in A0. Random values on every other leaf of its cone; the
    # proof of A1 against its RTL decides.
    import random
    generator = random.Random(4)
    mask = (1 << 64) - 1
    leaves_of_cone, _ = cone_leaves(design, read_next)
    for trial in range(2):
        leaves = {net: generator.getrandbits(64) for net in leaves_of_cone}
        stage_inverted, port, test = reset_leaves
        released = ((leaves.get(test, 0) & leaves.get(port, mask))
                    | (mask & ~leaves.get(test, 0) & ~leaves.get(stage_inverted, 0)))
        if trial == 0:
            leaves[strobe_inverted] = mask
            value = design.evaluate(read_next, leaves, mask)
            expect(value == released & ~leaves[held_inverted] & mask,
                   "bus_rdata[4]: the next state does not hold the bit while the read strobe is low")
        else:
            leaves[strobe_inverted] = 0
            for bit in range(16):
                if address[bit] in leaves:
                    leaves[address[bit]] = 0 if (status_address >> bit) & 1 else mask
            value = design.evaluate(read_next, leaves, mask)
            expect(value == 0, "bus_rdata[4]: a read of STATUS does not give 0 in bit 4")


def cone_leaves(design, net):
    leaves = set()
    stack = [net]
    seen = set()
    while stack:
        item = stack.pop()
        if item in seen:
            continue
        seen.add(item)
        instance, _ = design.driver.get(item, ("PORT", None))
        if instance == "PORT":
            leaves.add(item)
            continue
        cell, pins = design.instances[instance]
        if design.cells[cell]["sequential"]:
            leaves.add(item)
            continue
        for pin, (direction, _) in design.cells[cell]["pins"].items():
            if direction == "input":
                stack.append(pins[pin])
    return leaves, seen


def ungated(design, net, port):
    # A clock net reached from the port through buffers alone.
    for _ in range(64):
        if net == port:
            return True
        instance, _ = design.driver.get(net, ("PORT", None))
        if instance == "PORT":
            return False
        cell, pins = design.instances[instance]
        if not re.match(r"(BUF|CLKBUF|HB)", cell):
            return False
        net = pins["A"]
    return False


# SPARES
SPARE_NAME = re.compile(r"spare_(\d+)_")

class Spares:
    def __init__(self, design, avoid=()):
        self.design = design
        self.free = {}
        for name, (cell, pins) in design.instances.items():
            if not re.match(r"spare_\d+_", name) or name in avoid:
                continue
            tie = all(re.match(r"spare_\d+_low_\d+$", pins.get(p, "")) for p, (d, _) in
                      design.cells[cell]["pins"].items() if d == "input" and p not in ("CLK", "SE", "SI"))
            outputs = [p for p, (d, _) in design.cells[cell]["pins"].items() if d == "output" and p in pins]
            if design.cells[cell]["sequential"]:
                if tie:
                    self.free.setdefault(cell, []).append(name)
            elif tie and not outputs:
                self.free.setdefault(cell, []).append(name)
        self.used = []

    def home(self, point, needs):
        clusters = {}
        for cell, names in self.free.items():
            for name in names:
                cluster = SPARE_NAME.match(name).group(1)
                clusters.setdefault(cluster, {"cells": {}, "places": []})
                clusters[cluster]["cells"][cell] = clusters[cluster]["cells"].get(cell, 0) + 1
                clusters[cluster]["places"].append(self.design.place(name))
        fitting = []
        for cluster, found in clusters.items():
            if all(found["cells"].get(cell, 0) >= count for cell, count in needs.items()):
                places = found["places"]
                center = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
                fitting.append((abs(center[0] - point[0]) + abs(center[1] - point[1]), cluster, center))
        expect(fitting, "no spare cluster holds %s" % needs)
        return sorted(fitting)[0][2]

    def take(self, cell, point, reach):
        names = self.free.get(cell, [])
        expect(names, "no free spare %s is left" % cell)
        best = min(names, key=lambda n: (abs(self.design.place(n)[0] - point[0]) +
                                         abs(self.design.place(n)[1] - point[1]), n))
        x, y = self.design.place(best)
        distance = abs(x - point[0]) + abs(y - point[1])
        expect(distance <= reach, "nearest free %s (%s) lies %.1f um from (%.1f, %.1f), over %d um" %
               (cell, best, distance, point[0], point[1], reach))
        names.remove(best)
        self.used.append(best)
        return best


def centroid(design, instances):
    points = [design.place(i) for i in instances]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# CHANGE
# The FLOOR bit's clear and read cross about 250 um between the register file and the pivot
# cluster. Each leg starts with a BUFx2 beside its driver and has one every 70 um: with hops of
# 110 um and the OAI22 driving the first, the slew at SS reached the 320 ps limit.
HOP_UM = 70.0


def plan(design, names, avoid=()):
    spares = Spares(design, avoid)
    gates = []
    moves = []

    def gate(change, cell, point, reach, pins, output_pin, output_net):
        name = spares.take(cell, point, reach)
        gates.append({"change": change, "instance": name, "cell": cell, "inputs": pins,
                      "output": [output_pin, output_net]})
        return name

    def move(change, instance, pin, old, new):
        expect(design.instances[instance][1].get(pin) == old,
               "%s/%s is on %s, not on %s" % (instance, pin, design.instances[instance][1].get(pin), old))
        moves.append({"change": change, "instance": instance, "pin": pin, "from": old, "to": new})

    pivot = names["pivot"]
    regs = names["regs"]
    bridge = names["bridge"]

    # COMPARATOR OPERANDS
    forward = [design.register("%s.forward_d[%d]" % (pivot, 8 + i)) for i in range(8)]
    stage = [design.register("%s.input_d[%d]" % (pivot, 8 + i)) for i in range(8)]
    floor = [design.register("%s.floor_q[%d]" % (pivot, i)) for i in range(8)]
    data_inverted = [design.pin_net(f, "QN") for f in forward]
    data_true = []
    (one,), mask = variables(1)
    for bit in range(8):
        net = design.pin_net(stage[bit], "D")
        expect(design.evaluate(net, {data_inverted[bit]: mask & ~one}, mask) == one,
               "input_d[%d]/D does not carry forward_d[%d]" % (8 + bit, 8 + bit))
        data_true.append(net)
    floor_inverted = [design.pin_net(f, "QN") for f in floor]

    diagonal_register = design.register("%s.forward_diagonal" % pivot)
    diagonal_inverted = design.pin_net(diagonal_register, "QN")

    # Every gate of the comparator and the select comes from one cluster, the nearest to the
    # stage that holds them all, so that the carry chain runs on short wires.
    needs = {"MAJx2_ASAP7_75t_R": 7, "INVx1_ASAP7_75t_R": 2, "NAND2xp5_ASAP7_75t_R": 1,
             "AOI22xp5_ASAP7_75t_R": 6, "OAI22xp5_ASAP7_75t_R": 4, "AO22x1_ASAP7_75t_R": 2}
    home = spares.home(centroid(design, stage + forward + floor), needs)

    # PIVOT FLOOR
    # Signed a < b is unsigned a + ~b + 1 with no carry out, with both sign bits inverted:
    # c0 = 1, c(i+1) = MAJ(a(i), ~b(i), c(i)), and c8 = MAJ(~a7, b7, c7). The true floor bits
    # 0 and 7 come from inverters on the field's QN; bit 7 is early, off the chain. The select
    # and its inverse are made side by side from c8, in two copies each for the eight
    # multiplexers.
    change = "floor"
    gate(change, "INVx1_ASAP7_75t_R", home, 40, {"A": floor_inverted[0]}, "Y", "a1_floor_b0")
    gate(change, "NAND2xp5_ASAP7_75t_R", home, 40, {"A": "a1_floor_b0", "B": data_inverted[0]}, "Y",
         "a1_floor_carry_1")
    for bit in range(1, 7):
        gate(change, "MAJx2_ASAP7_75t_R", home, 40,
             {"A": data_true[bit], "B": floor_inverted[bit], "C": "a1_floor_carry_%d" % bit},
             "Y", "a1_floor_carry_%d" % (bit + 1))
    gate(change, "INVx1_ASAP7_75t_R", home, 40, {"A": floor_inverted[7]}, "Y", "a1_floor_b7")
    gate(change, "MAJx2_ASAP7_75t_R", home, 40,
         {"A": data_inverted[7], "B": "a1_floor_b7", "C": "a1_floor_carry_7"}, "Y", "a1_floor_carry_8")
    for copy in ("a", "b"):
        gate(change, "AOI22xp5_ASAP7_75t_R", home, 40,
             {"A1": "a1_floor_carry_8", "A2": "a1_floor_carry_8", "B1": diagonal_inverted,
              "B2": diagonal_inverted}, "Y", "a1_floor_replace_" + copy)
        gate(change, "AO22x1_ASAP7_75t_R", home, 40,
             {"A1": "a1_floor_carry_8", "A2": "a1_floor_carry_8", "B1": diagonal_inverted,
              "B2": diagonal_inverted}, "Y", "a1_floor_keep_" + copy)
    for bit in range(8):
        out = "a1_floor_d_%d" % (8 + bit)
        if bit < 4:
            gate(change, "AOI22xp5_ASAP7_75t_R", home, 40,
                 {"A1": "a1_floor_replace_a", "A2": floor_inverted[bit], "B1": "a1_floor_keep_a",
                  "B2": data_inverted[bit]}, "Y", out)
        else:
            gate(change, "OAI22xp5_ASAP7_75t_R", home, 40,
                 {"A1": "a1_floor_keep_b", "A2": floor_inverted[bit], "B1": "a1_floor_replace_b",
                  "B2": data_inverted[bit]}, "Y", out)
        move(change, stage[bit], "D", data_true[bit], out)

    # FLOOR RESET VALUE
    # floor_q[7] resets to one: its next state is ORed with the reset. The gates go in at the
    # driver of the next state, ahead of any repeaters on its way to the flop, where the reset
    # net that it already reads runs.
    tree = reset_tree(design, names["reset_leaves"])
    floor_7 = floor[7]
    reset, polarity = reset_leaf(design, "%s.floor_q[7]" % pivot, tree)
    sink = (floor_7, "D")
    next_state = design.pin_net(floor_7, "D")
    while True:
        driver, _ = design.driver[next_state]
        cell, pins = design.instances[driver]
        if not re.match(r"(BUF|HB)", cell) or len(design.loads.get(next_state, [])) != 1:
            break
        sink = (driver, "A")
        next_state = pins["A"]
    near = design.place(design.driver[next_state][0])
    if polarity == 1:
        gate(change, "INVx1_ASAP7_75t_R", near, 40, {"A": next_state}, "Y", "a1_floor_reset_n")
        gate(change, "NAND2xp5_ASAP7_75t_R", near, 40, {"A": "a1_floor_reset_n", "B": reset}, "Y",
             "a1_floor_reset_d")
    else:
        gate(change, "NOR2xp33_ASAP7_75t_R", near, 40, {"A": next_state, "B": reset}, "Y", "a1_floor_reset_n")
        gate(change, "INVx1_ASAP7_75t_R", near, 40, {"A": "a1_floor_reset_n"}, "Y", "a1_floor_reset_d")
    move(change, sink[0], sink[1], next_state, "a1_floor_reset_d")

    # STICKY FLOOR BIT
    change = "status"
    valid_1 = design.register("%s.valid[1]" % pivot)
    valid_event = design.pin_net(valid_1, "D")
    clear_strobe = design.register("%s.status_clear" % regs)
    clear_inverted = design.pin_net(clear_strobe, "QN")
    wdata_4_inverted = inverted_output(design, "%s.bus_wdata[4]" % bridge)
    pivot_reset, pivot_polarity = reset_leaf(design, "%s.valid[1]" % pivot, tree)
    valid_0_inverted = inverted_output(design, "%s.valid[0]" % pivot)
    patterns, mask2 = variables(2)
    valid_0, reset_ok = patterns
    reset_value = reset_ok if pivot_polarity == 1 else mask2 & ~reset_ok
    expect(design.evaluate(valid_event, {valid_0_inverted: mask2 & ~valid_0, pivot_reset: reset_value}, mask2)
           == valid_0 & reset_ok, "valid[1]/D is not valid[0] out of reset")

    flops = [n for n in spares.free.get("SDFHx1_ASAP7_75t_R", [])]
    expect(flops, "no free spare flop")
    on_leaf = [n for n in flops if ungated(design, design.pin_net(n, "CLK"), "clk")]
    expect(on_leaf, "no free spare flop on an ungated clk leaf")
    flop = min(on_leaf, key=lambda n: (abs(design.place(n)[0] - home[0]) + abs(design.place(n)[1] - home[1]), n))
    spares.free["SDFHx1_ASAP7_75t_R"].remove(flop)
    spares.used.append(flop)
    flag_inverted = design.pin_net(flop, "QN")
    flop_tie = design.pin_net(flop, "D")
    flop_place = design.place(flop)

    clear_place = design.place(clear_strobe)
    regs_released = nearest_released(design, tree, clear_place)
    gate(change, "OAI22xp5_ASAP7_75t_R", clear_place, 40,
         {"A1": clear_inverted, "A2": wdata_4_inverted, "B1": regs_released, "B2": regs_released},
         "Y", "a1_status_clear_0")
    hops = max(1, math.ceil((abs(flop_place[0] - clear_place[0]) + abs(flop_place[1] - clear_place[1])) / HOP_UM))
    previous = "a1_status_clear_0"
    for hop in range(0, hops):
        point = (clear_place[0] + (flop_place[0] - clear_place[0]) * hop / hops,
                 clear_place[1] + (flop_place[1] - clear_place[1]) * hop / hops)
        gate(change, "BUFx2_ASAP7_75t_R", point, 40, {"A": previous}, "Y", "a1_status_clear_%d" % (hop + 1))
        previous = "a1_status_clear_%d" % (hop + 1)
    gate(change, "NOR2xp33_ASAP7_75t_R", flop_place, 40, {"A": flag_inverted, "B": previous}, "Y", "a1_status_hold")
    gate(change, "AO22x1_ASAP7_75t_R", flop_place, 40,
         {"A1": "a1_floor_replace_a", "A2": valid_event, "B1": "a1_status_hold", "B2": "a1_status_hold"},
         "Y", "a1_status_next")
    move(change, flop, "D", flop_tie, "a1_status_next")

    # STATUS DECODE
    address = [inverted_output(design, "%s.bus_addr[%d]" % (bridge, i)) for i in range(16)]
    _, cone = cone_leaves(design, design.pin_net(design.register("%s.bus_rdata[3]" % regs), "D"))
    patterns, mask16 = variables(16)
    leaves = {address[i]: mask16 & ~patterns[i] for i in range(16)}
    status_row = 1 << names["status_address"]
    decode = []
    for net in sorted(cone):
        if net in leaves:
            continue
        net_leaves, _ = cone_leaves(design, net)
        if not net_leaves or not net_leaves <= set(address):
            continue
        value = design.evaluate(net, leaves, mask16)
        if value == mask16 & ~status_row:
            instance, _ = design.driver[net]
            x, y = design.place(instance)
            decode.append((abs(x - clear_place[0]) + abs(y - clear_place[1]), net))
    expect(decode, "no net decodes the STATUS address (active low) in the read data of STATUS bit 3")
    decode_inverted = sorted(decode)[0][1]

    # STATUS READ
    read_register = design.register("%s.bus_rdata[4]" % regs)
    read_next = design.pin_net(read_register, "D")
    mux, mux_pin = design.driver[read_next]
    mux_cell, mux_pins = design.instances[mux]
    strobe_inverted = inverted_output(design, "%s.read" % regs)
    held_inverted = design.pin_net(read_register, "QN")
    mux_place = design.place(mux)
    hops = max(1, math.ceil((abs(flop_place[0] - mux_place[0]) + abs(flop_place[1] - mux_place[1])) / HOP_UM))
    previous = flag_inverted
    for hop in range(0, hops):
        point = (flop_place[0] + (mux_place[0] - flop_place[0]) * hop / hops,
                 flop_place[1] + (mux_place[1] - flop_place[1]) * hop / hops)
        gate(change, "BUFx2_ASAP7_75t_R", point, 40, {"A": previous}, "Y", "a1_status_read_%d" % (hop + 1))
        previous = "a1_status_read_%d" % (hop + 1)

    # Where the next state's last gate is a hold multiplexer with a pin of its own for the read
    # data, the FLOOR term goes into that pin. Otherwise it is ORed into the next state.
    data_pins = []
    for pin, (direction, _) in design.cells[mux_cell]["pins"].items():
        if direction != "input":
            continue
        leaves, _ = cone_leaves(design, mux_pins[pin])
        if strobe_inverted not in leaves and held_inverted not in leaves:
            data_pins.append(pin)
    read_inverted = None
    data_pin = None
    if len(data_pins) == 1:
        data_pin = data_pins[0]
        data_net = mux_pins[data_pin]
        patterns, mask4 = variables(4)
        strobe, held, data, released_value = patterns
        leaves = {strobe_inverted: mask4 & ~strobe, held_inverted: mask4 & ~held}
        for net, polarity in tree.items():
            leaves[net] = released_value if polarity == 1 else mask4 & ~released_value
        values = {}
        for pin, (direction, _) in design.cells[mux_cell]["pins"].items():
            if direction != "input":
                continue
            values[pin] = data if pin == data_pin else design.evaluate(mux_pins[pin], leaves, mask4)
        result = apply_function(design.function_of(mux_cell, mux_pin), values, mask4)
        data_driver, _ = design.driver[data_net]
        driver_cell, driver_pins = design.instances[data_driver]
        if result == released_value & ((strobe & data) | (mask4 & ~strobe & held)) and driver_cell.startswith("INV"):
            read_inverted = driver_pins["A"]
    if read_inverted is not None:
        gate(change, "OAI22xp5_ASAP7_75t_R", mux_place, 40,
             {"A1": decode_inverted, "A2": previous, "B1": read_inverted, "B2": read_inverted},
             "Y", "a1_status_read_data")
        move(change, mux, data_pin, data_net, "a1_status_read_data")
    else:
        data_pin = None
        check_read_next(design, read_next, strobe_inverted, held_inverted, address, names["status_address"],
                        names["reset_leaves"])
        mux_released = nearest_released(design, tree, mux_place)
        gate(change, "NOR2xp33_ASAP7_75t_R", mux_place, 40, {"A": strobe_inverted, "B": decode_inverted}, "Y",
             "a1_status_read_select")
        gate(change, "NAND2xp5_ASAP7_75t_R", mux_place, 40, {"A": "a1_status_read_select", "B": mux_released}, "Y",
             "a1_status_read_select_n")
        gate(change, "NOR2xp33_ASAP7_75t_R", mux_place, 40, {"A": "a1_status_read_select_n", "B": previous}, "Y",
             "a1_status_read_floor")
        gate(change, "AO22x1_ASAP7_75t_R", mux_place, 40,
             {"A1": "a1_status_read_floor", "A2": "a1_status_read_floor", "B1": read_next, "B2": read_next},
             "Y", "a1_status_read_data")
        move(change, read_register, "D", read_next, "a1_status_read_data")

    return {"gates": gates, "moves": moves, "flop": flop,
            "found": {"forward_d_true": data_true, "forward_d_inverted": data_inverted,
                      "floor_q_inverted": floor_inverted, "diagonal_inverted": diagonal_inverted, "home": home,
                      "floor_q7_next": next_state, "floor_q7_reset": reset,
                      "valid_event": valid_event, "status_clear_inverted": clear_inverted,
                      "bus_wdata4_inverted": wdata_4_inverted, "regs_released": regs_released,
                      "status_decode_inverted": decode_inverted, "read_mux": mux,
                      "read_data_pin": data_pin, "read_data_inverted": read_inverted}}


def write_tcl(change, path):
    # Names are braced, since register instances hold '$' and brackets.
    lines = ["# Written by flow/a1_eco_map.py from the routed A0 netlist and DEF."]
    for item in change["gates"]:
        inputs = " ".join("{{%s} {%s}}" % (pin, "-" if net is None else net) for pin, net in item["inputs"].items())
        lines.append("a1_gate %s {%s} %s {%s} {{%s} {%s}}" % (item["change"], item["instance"], item["cell"], inputs,
                                                            item["output"][0], item["output"][1]))
    for item in change["moves"]:
        lines.append("a1_move %s {%s} %s {%s} {%s}" % (item["change"], item["instance"], item["pin"], item["from"],
                                                       item["to"]))
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="map the A1 change onto the spares of the routed A0 netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--limit", type=int, default=30)
    parser.add_argument("--avoid", help="file of spares that the router could not reach")
    args = parser.parse_args()
    names = {"pivot": "u_pivot", "regs": "u_regs", "bridge": "u_reg_cdc", "status_address": 2}
    try:
        design = Design(args.netlist, args.liberty, args.def_path)
        synchronizer = sorted(r for r in design.registers if r.startswith("u_rst_sync_clk."))
        expect(synchronizer, "no register of the clk reset synchronizer")
        names["reset_leaves"] = [design.pin_net(design.register(synchronizer[-1]), "QN"), "rst_n", "test_mode"]
        avoid = set()
        if args.avoid and os.path.exists(args.avoid):
            avoid = {line.strip() for line in open(args.avoid) if line.strip()}
        change = plan(design, names, avoid)
        counts = {}
        for item in change["gates"]:
            counts[item["change"]] = counts.get(item["change"], 0) + 1
        for name, count in counts.items():
            expect(count <= args.limit, "change %s needs %d spare gates, over %d" % (name, count, args.limit))
    except EcoError as error:
        print("a1_eco_map: ERROR: %s" % error, file=sys.stderr)
        return 1
    change["counts"] = counts
    json.dump(change, open(args.json, "w"), indent=1)
    write_tcl(change, args.tcl)
    for name, count in sorted(counts.items()):
        print("a1_eco_map: change %s uses %d spare gates" % (name, count))
    print("a1_eco_map: FLOOR flop %s" % change["flop"])
    if avoid:
        print("a1_eco_map: spares avoided: %s" % " ".join(sorted(avoid)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
