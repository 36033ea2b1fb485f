#!/usr/bin/env python3
"""Functional ECO patch: the difference between a fixed synthesis and a frozen netlist.

Registers and output ports are paired by name. Every net of both netlists gets a signature by simulating
random words from the same register states, ports and macro outputs. An endpoint whose next-state signature
differs is changed. Its new fan-in cone is copied from the fixed synthesis down to the nets that the frozen
netlist already has (the same signature, or its complement behind an inverter), and the old cone's gates that
lose their last load are removed. A new gate takes the place of a removed one where both have the same pins.
The patch is a proposal: the equivalence proofs of the patched netlist decide.
"""

import argparse
import fnmatch
import gzip
import hashlib
import math
import re
import sys

import numpy as np

WORDS = 128
INVERTER = "INVx1_ASAP7_75t_R"
GATES = {"and": "AND2x2_ASAP7_75t_R", "or": "OR2x2_ASAP7_75t_R", "nand": "NAND2x1_ASAP7_75t_R",
         "nor": "NOR2x1_ASAP7_75t_R", "xor": "XOR2x1_ASAP7_75t_R", "xnor": "XNOR2x1_ASAP7_75t_R"}


# liberty: output functions of combinational cells, and which cells hold state
def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block_text(text, match.end() - 1)
            sequential = re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body) is not None
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = block_text(body, pin.end() - 1)
                pin_body = re.sub(r"\b(internal_power|timing|leakage_power)\s*\([^)]*\)\s*\{", "{", pin_body)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", strip_groups(pin_body))
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', strip_groups(pin_body))
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r'\bbus\s*\(\s*"?([\w]+)"?\s*\)\s*\{', body):
                bus_body = strip_groups(block_text(body, bus.end() - 1))
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", bus_body)
                pins[bus.group(1)] = (direction.group(1) if direction else "input", None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def block_text(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced liberty group")


def strip_groups(text):
    while True:
        stripped = re.sub(r"\w+\s*\([^()]*\)\s*\{[^{}]*\}", "", text)
        if stripped == text:
            return text
        text = stripped


# liberty function to a python expression over numpy words
def compile_function(function):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'()*&|+^01]", function)
    output = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        if previous is not None and operand_start and (previous == ")" or previous == "'"
                                                       or re.match(r"[A-Za-z_01]", previous)):
            output.append("&")
        if token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token == "^":
            output.append("^")
        elif token == "!":
            output.append("~")
        elif token == "'":
            output[-1] = "(~" + output[-1] + ")"
        elif token == "0":
            output.append("zero")
        elif token == "1":
            output.append("one")
        elif token in ("(", ")"):
            output.append(token)
        else:
            output.append("v['%s']" % token)
        previous = token
    return "(" + " ".join(output) + ")"


# netlist: ports and instances of the one flat module
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = [int(bound) for bound in width[1:-1].split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = kind
            else:
                ports[name] = kind
    instances = {}
    body = text[text.index(";", text.index("module")) + 1:]
    pattern = re.compile(r"(\S+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\)\s*;", re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire", "assign", "endmodule"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [clean(bit) for bit in re.findall(r"\\\S+\s|[^,{}\s]+", net)]
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            elif net:
                pins[pin] = clean(net)
        instances[clean(name)] = (master, pins)
    return ports, instances


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in list(self.instances.items()):
            cell = cells.get(master)
            if cell is None and re.match(r"(TAPCELL|FILLER|DECAP)", master):
                del self.instances[name]
                continue
            if cell is None:
                raise SystemExit("no liberty for cell %s (%s)" % (master, name))
            for pin, net in pins.items():
                direction = pin_direction(cell, pin)
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit("net %s has two drivers" % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))

    def is_leaf_cell(self, name):
        master = self.instances[name][0]
        cell = self.cells[master]
        return cell["sequential"] or macro_cell(cell)


def pin_direction(cell, pin):
    if pin in cell["pins"]:
        return cell["pins"][pin][0]
    base = re.sub(r"\[\d+\]$", "", pin)
    if base in cell["pins"]:
        return cell["pins"][base][0]
    raise SystemExit("unknown pin %s" % pin)


def output_pin(cell):
    outputs = [pin for pin, (direction, function) in cell["pins"].items() if direction == "output"]
    if len(outputs) != 1:
        raise SystemExit("a new gate must have one output")
    return outputs[0]


def macro_cell(cell):
    return all(function is None for direction, function in cell["pins"].values() if direction == "output")


# random words that both netlists share: ports, register states and macro outputs by name
def leaf_words(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = np.random.default_rng(seed)
    words = generator.integers(0, 2**64, size=WORDS, dtype=np.uint64)
    # a quarter of the words lean towards 0 or 1, so that wide decodes and rare terms are reached too
    lean = generator.integers(0, 2**64, size=(WORDS // 4, 2), dtype=np.uint64)
    if seed & 1:
        words[:WORDS // 4] &= lean[:, 0] & lean[:, 1]
    else:
        words[:WORDS // 4] |= lean[:, 0] | lean[:, 1]
    return words


class Simulator:
    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {}
        self.compiled = {}
        self.zero = np.zeros(WORDS, dtype=np.uint64)
        self.one = ~self.zero

    def state_key(self, name, pin):
        master, pins = self.netlist.instances[name]
        cell = self.netlist.cells[master]
        if cell["sequential"]:
            function = cell["pins"][pin][1] or ""
            return "state:" + name, function.strip().startswith("!") or function.strip() == "IQN"
        return "macro:%s/%s" % (name, pin), False

    def net(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = self.zero
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                self.values[current] = leaf_words("port:" + pin)
                stack.pop()
                continue
            if self.netlist.is_leaf_cell(name):
                key, inverted = self.state_key(name, pin)
                words = leaf_words(key)
                self.values[current] = ~words if inverted else words
                stack.pop()
                continue
            master, pins = self.netlist.instances[name]
            inputs = [other for other_pin, other in pins.items()
                      if pin_direction(self.netlist.cells[master], other_pin) != "output"]
            missing = [other for other in inputs if other not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = self.evaluate(master, pins, pin)
            stack.pop()
        return self.values[net]

    def evaluate(self, master, pins, pin):
        key = (master, pin)
        if key not in self.compiled:
            function = self.netlist.cells[master]["pins"][pin][1]
            self.compiled[key] = compile(compile_function(function), master, "eval")
        inputs = {other_pin: self.values[other] for other_pin, other in pins.items()
                  if pin_direction(self.netlist.cells[master], other_pin) != "output"}
        for other_pin, (direction, function) in self.netlist.cells[master]["pins"].items():
            if direction != "output" and other_pin not in inputs:
                inputs[other_pin] = self.zero
        return eval(self.compiled[key], {"zero": self.zero, "one": self.one}, {"v": inputs})


def signature(words):
    return hashlib.sha256(words.tobytes()).hexdigest()


# register next states and output ports of a netlist: endpoint name, net
def endpoints(netlist):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells[master]
        if cell["sequential"] and "D" in pins and not master.startswith("ICG"):
            found["register:" + name] = pins["D"]
    for port, kind in netlist.ports.items():
        if kind == "output":
            driver_net = port
            found["output:" + port] = driver_net
    return found


# endpoints of both netlists paired by name, ignored output ports aside, and those whose next state differs
def changed_endpoints(frozen, fixed, frozen_sim, fixed_sim, ignore_ports):
    frozen_ends = endpoints(frozen)
    fixed_ends = endpoints(fixed)
    for ends in (frozen_ends, fixed_ends):
        for end in list(ends):
            if any(fnmatch.fnmatchcase(end, "output:" + pattern) for pattern in ignore_ports):
                del ends[end]
    unpaired = sorted(set(fixed_ends) - set(frozen_ends))
    if unpaired:
        raise SystemExit("endpoints of the fixed synthesis missing from the frozen netlist: %s" % unpaired[:10])
    changed = [end for end in sorted(fixed_ends)
               if signature(fixed_sim.net(fixed_ends[end])) != signature(frozen_sim.net(frozen_ends[end]))]
    return frozen_ends, fixed_ends, changed


def read_places(path):
    places = {}
    units = 1000
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section, re.S):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units, master)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="netlist of the routed database")
    parser.add_argument("--fixed", required=True, help="synthesis of the fixed RTL")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed database")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="b0_eco")
    parser.add_argument("--patch", required=True, help="patch for the layout script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--ignore-port", action="append", default=[], help="output ports left out, such as scan outputs")
    parser.add_argument("--radius", type=float, default=40.0, help="um around an endpoint for the inputs of a correction")
    parser.add_argument("--no-swaps", action="store_true", help="add every new gate rather than reuse removed ones")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    frozen = Netlist(arguments.frozen, cells)
    fixed = Netlist(arguments.fixed, cells)
    places = read_places(arguments.def_path)
    frozen_sim = Simulator(frozen)
    fixed_sim = Simulator(fixed)
    report = open(arguments.report, "w")

    frozen_ends, fixed_ends, changed = changed_endpoints(frozen, fixed, frozen_sim, fixed_sim, arguments.ignore_port)
    print("endpoints: %d paired, %d changed" % (len(fixed_ends), len(changed)), file=report)
    for end in changed:
        print("changed %s" % end, file=report)
    if not changed:
        raise SystemExit("no endpoint differs: nothing to patch")

    # every frozen net by signature, and by the signature of its complement
    by_signature = {}
    for net in list(frozen.driver):
        words = frozen_sim.net(net)
        by_signature.setdefault(signature(words), []).append((net, False))
        by_signature.setdefault(signature(~words), []).append((net, True))

    def place_of(name):
        if name == "port" or name not in places:
            return None
        return places[name][:2]

    def distance(first, second):
        if first is None or second is None:
            return math.inf
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    def driver_place(net):
        name, pin = frozen.driver[net]
        return place_of(name)

    # endpoints keep their old nets until the patch moves them, so those nets are not reused for the new cone
    old_end_nets = {frozen_ends[end] for end in changed}
    new_cells = []
    new_nets = []
    resolved = {}

    def new_gate(master, inputs, near, origin):
        name = "%s_%d" % (arguments.prefix, len(new_cells) + 1)
        net = "%s_net_%d" % (arguments.prefix, len(new_nets) + 1)
        new_nets.append(net)
        cell = {"name": name, "master": master, "pins": dict(inputs), "near": near, "from": origin}
        cell["pins"][output_pin(cells[master])] = net
        new_cells.append(cell)
        return net

    # the fixed synthesis's cone, down to nets that the frozen netlist has
    def resolve(net, near):
        if net in resolved:
            return resolved[net]
        words = fixed_sim.net(net)
        candidates = [entry for entry in by_signature.get(signature(words), []) if entry[0] not in old_end_nets]
        plain = [entry for entry in candidates if not entry[1]]
        if plain:
            best = min(plain, key=lambda entry: distance(driver_place(entry[0]), near))
            resolved[net] = best[0]
            return best[0]
        if candidates:
            best = min(candidates, key=lambda entry: distance(driver_place(entry[0]), near))
            resolved[net] = new_gate(INVERTER, {"A": best[0]}, near, "complement of " + best[0])
            return resolved[net]
        name, pin = fixed.driver[net]
        if name == "port" or fixed.is_leaf_cell(name):
            raise SystemExit("net %s of the fixed synthesis has no counterpart" % net)
        master, pins = fixed.instances[name]
        inputs = {other_pin: resolve(other, near) for other_pin, other in pins.items()
                  if pin_direction(cells[master], other_pin) != "output"}
        resolved[net] = new_gate(master, inputs, near, "copy of " + name)
        return resolved[net]

    # nets near an endpoint, for a gate between its old next state and the new one
    def nearby_nets(near):
        found = []
        for net, (name, pin) in frozen.driver.items():
            if name != "port" and distance(place_of(name), near) <= arguments.radius and net not in old_end_nets:
                found.append(net)
        return found

    def nearest(nets, near):
        return min(nets, key=lambda net: distance(driver_place(net), near)) if nets else None

    def lookup(nets, mask, wanted):
        key = signature(wanted & mask)
        return [net for net in nets if signature(frozen_sim.net(net) & mask) == key]

    # the old next state corrected by one gate, or by one gate and an inverter
    def rectify(end, near):
        target = fixed_sim.net(fixed_ends[end])
        old_net = frozen_ends[end]
        old = frozen_sim.net(old_net)
        exact = [entry[0] for entry in by_signature.get(signature(target), []) if not entry[1]
                 and entry[0] not in old_end_nets]
        if exact:
            return nearest(exact, near)
        inverted = [entry[0] for entry in by_signature.get(signature(target), []) if entry[1]
                    and entry[0] not in old_end_nets]
        if inverted:
            other = nearest(inverted, near)
            return new_gate(INVERTER, {"A": other}, near, "complement of " + other)
        nets = nearby_nets(near)
        everything = ~np.zeros(WORDS, dtype=np.uint64)
        options = []
        for master, holds, mask, wanted in (
                (GATES["and"], not np.any(target & ~old), old, target),
                (GATES["or"], not np.any(old & ~target), ~old, target),
                (GATES["nand"], not np.any(~target & ~old), old, ~target),
                (GATES["nor"], not np.any(target & old), ~old, ~target),
                (GATES["xor"], True, everything, target ^ old),
                (GATES["xnor"], True, everything, ~(target ^ old))):
            if not holds:
                continue
            plain = lookup(nets, mask, wanted)
            if plain:
                options.append((1, master, nearest(plain, near), False))
            complement = lookup(nets, mask, ~wanted)
            if complement:
                options.append((2, master, nearest(complement, near), True))
        if not options:
            return None
        cost, master, other, invert = min(options, key=lambda option: (option[0], distance(driver_place(option[2]), near)))
        if invert:
            other = new_gate(INVERTER, {"A": other}, near, "complement of " + other)
        return new_gate(master, {"A": old_net, "B": other}, near, "old next state of %s corrected" % end)

    # new next states, endpoint by endpoint
    reconnect = []
    for end in changed:
        kind, name = end.split(":", 1)
        if kind != "register":
            raise SystemExit("a changed output port needs a patch of its driver: %s" % name)
        near = place_of(name)
        net = rectify(end, near)
        if net is None:
            net = resolve(fixed_ends[end], near)
        reconnect.append((name, "D", frozen_ends[end], net))

    # old gates that lose their last load
    loads = {net: list(entries) for net, entries in frozen.loads.items()}
    for name, pin, old_net, net in reconnect:
        loads[old_net].remove((name, pin))
    for cell in new_cells:
        for pin, net in cell["pins"].items():
            if pin_direction(cells[cell["master"]], pin) != "output":
                loads.setdefault(net, []).append((cell["name"], pin))
    removed = []
    work = [old_net for name, pin, old_net, net in reconnect]
    while work:
        net = work.pop()
        if loads.get(net):
            continue
        driver = frozen.driver.get(net)
        if driver is None or driver[0] == "port" or frozen.is_leaf_cell(driver[0]) or driver[0] in removed:
            continue
        name = driver[0]
        master, pins = frozen.instances[name]
        outputs = [other for other_pin, other in pins.items() if pin_direction(cells[master], other_pin) == "output"]
        if any(loads.get(other) for other in outputs):
            continue
        removed.append(name)
        for other_pin, other in pins.items():
            if pin_direction(cells[master], other_pin) != "output":
                loads[other].remove((name, other_pin))
                work.append(other)

    # a new gate takes the place of a removed one with the same pins, the nearest first
    swaps = []
    if not arguments.no_swaps:
        free = list(removed)
        for cell in new_cells:
            pin_names = sorted(cells[cell["master"]]["pins"])
            options = [name for name in free if sorted(cells[frozen.instances[name][0]]["pins"]) == pin_names]
            if not options:
                continue
            best = min(options, key=lambda name: distance(place_of(name), cell["near"]))
            free.remove(best)
            swaps.append((cell, best))
        for cell, host in swaps:
            removed.remove(host)
            cell["host"] = host

    # patch for the layout script
    with open(arguments.patch, "w") as patch:
        for net in new_nets:
            patch.write("net %s\n" % net)
        for cell in new_cells:
            if "host" in cell:
                patch.write("swap %s %s\n" % (cell["host"], cell["master"]))
                for pin in cells[frozen.instances[cell["host"]][0]]["pins"]:
                    patch.write("disconnect %s %s\n" % (cell["host"], pin))
                for pin, net in cell["pins"].items():
                    patch.write("connect %s %s %s\n" % (cell["host"], pin, net))
            else:
                x, y = cell["near"] if cell["near"] else (0.0, 0.0)
                patch.write("add %s %s %.3f %.3f\n" % (cell["name"], cell["master"], x, y))
                for pin, net in cell["pins"].items():
                    patch.write("connect %s %s %s\n" % (cell["name"], pin, net))
        for name, pin, old_net, net in reconnect:
            patch.write("disconnect %s %s\n" % (name, pin))
            patch.write("connect %s %s %s\n" % (name, pin, net))
        for name in removed:
            patch.write("remove %s\n" % name)

    # record
    print("", file=report)
    print("new gates: %d (%d in place of removed gates), removed gates: %d" % (
        len(new_cells), len(swaps), len(removed)), file=report)
    for cell in new_cells:
        where = ("in place of %s (%s)" % (cell["host"], frozen.instances[cell["host"]][0])) if "host" in cell else "added"
        inputs = " ".join("%s=%s" % (pin, net) for pin, net in sorted(cell["pins"].items()))
        print("gate %s %s %s: %s, from %s" % (cell["name"], cell["master"], where, inputs, cell["from"]), file=report)
    for name, pin, old_net, net in reconnect:
        print("reconnect %s/%s from %s to %s" % (name, pin, old_net, net), file=report)
    for name in removed:
        print("remove %s %s" % (name, frozen.instances[name][0]), file=report)
    report.close()
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
