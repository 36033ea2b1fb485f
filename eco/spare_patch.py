#!/usr/bin/env python3
"""Metal-only patch: the changed next states of a fixed synthesis, made on a routed netlist's spare cells.

Endpoints are paired and compared as in the functional patch (eco/patch.py). Each changed register is mended
at one pin of its own fan-in cone, the register's D pin or a gate input whose gate feeds nothing else: the pin
is moved to a net that already carries the wanted value where the pin matters, or to the output of one spare
gate fed either by the pin's old net and one other net, or by two nets. New gates are dealt to the nearest
free spare of their function whose use leaves every register with a free spare of that kind within the spare
distance, and otherwise to one that keeps the named registers so served. No cell is added, removed, moved or
resized: the patch holds only new nets and pin connections, and gates that lose their last load stay in place,
but a spare that loses its last load has its inputs tied again. A pin moved to a net whose driver lies
far away hangs on a spare buffer beside that driver. A register that no single gate can mend takes the gates and
the pin move of a logic file, one statement a line:

    gate KIND NAME INPUT [INPUT]    a spare gate (inv, buf, and, or, nand, nor, xor) driving the new net NAME;
                                    a buffer is placed by its input's driver, to keep a far load off it
    move INSTANCE PIN NET           a pin moved to an existing net or to a new one

An input is an existing net or a NAME given before. The moves must give each register that they reach exactly the
fixed synthesis' next state over every random word, or the script stops.
The patch is a proposal: the equivalence proofs of the patched netlist decide.
"""

import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict

import numpy as np

import patch as base

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE_KINDS = ("inv", "buf", "and", "or", "nand", "nor", "xor")
TWO_INPUT_TABLES = {0b1000: "and", 0b1110: "or", 0b0111: "nand", 0b0001: "nor", 0b0110: "xor"}


def truth_table(cell):
    inputs = sorted(pin for pin, (direction, function) in cell["pins"].items() if direction != "output")
    output = base.output_pin(cell)
    if len(inputs) == 1:
        values = {inputs[0]: np.array([0b10], dtype=np.uint64)}
        mask = 0b11
    elif len(inputs) == 2:
        values = {inputs[0]: np.array([0b1100], dtype=np.uint64), inputs[1]: np.array([0b1010], dtype=np.uint64)}
        mask = 0b1111
    else:
        return None, inputs
    zero = np.zeros(1, dtype=np.uint64)
    result = eval(compile(base.compile_function(cell["pins"][output][1]), "cell", "eval"),
                  {"zero": zero, "one": ~zero}, {"v": values})
    return int(result[0]) & mask, inputs


def gate_kind(cell):
    if cell["sequential"] or base.macro_cell(cell):
        return None
    table, inputs = truth_table(cell)
    if table is None:
        return None
    if len(inputs) == 1:
        return {0b01: "inv", 0b10: "buf"}.get(table)
    return TWO_INPUT_TABLES.get(table)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="netlist of the routed database")
    parser.add_argument("--fixed", required=True, help="synthesis of the fixed RTL")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed database")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--spares", required=True, help="instance pattern of the spare cells, ties included")
    parser.add_argument("--keep", default=None, help="registers that keep each kind of spare near when nothing else can")
    parser.add_argument("--distance", type=float, required=True, help="um from every register to each kind of spare")
    parser.add_argument("--radius", type=float, default=40.0, help="um around a pin for the other input of a correction")
    parser.add_argument("--isolate", type=float, default=math.inf,
                        help="um from a net's driver beyond which a moved pin hangs on a spare buffer of that net")
    parser.add_argument("--words", type=int, default=256, help="random 64-bit words a net")
    parser.add_argument("--depth", type=int, default=4, help="gate levels of an endpoint's own cone searched for a pin")
    parser.add_argument("--prefix", default="c1_eco")
    parser.add_argument("--logic", default=None, help="gates and pin moves for registers that one gate cannot mend")
    parser.add_argument("--ignore-port", action="append", default=[], help="output ports left out, such as scan outputs")
    parser.add_argument("--patch", required=True, help="patch for the layout script")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    base.WORDS = arguments.words
    cells = base.read_liberty(arguments.lib)
    frozen = base.Netlist(arguments.frozen, cells)
    fixed = base.Netlist(arguments.fixed, cells)
    places = base.read_places(arguments.def_path)
    frozen_sim = base.Simulator(frozen)
    fixed_sim = base.Simulator(fixed)
    report = open(arguments.report, "w")
    everything = ~np.zeros(arguments.words, dtype=np.uint64)

    def say(text=""):
        print(text, file=report)

    frozen_ends, fixed_ends, changed = base.changed_endpoints(frozen, fixed, frozen_sim, fixed_sim, arguments.ignore_port)
    say("endpoints: %d paired, %d changed" % (len(fixed_ends), len(changed)))
    for end in changed:
        say("changed %s" % end)
    if not changed:
        raise SystemExit("no endpoint differs: nothing to patch")
    for end in changed:
        if not end.startswith("register:"):
            raise SystemExit("a changed output port needs a patch of its driver: %s" % end)

    def place_of(name):
        if name not in places:
            return None
        return places[name][:2]

    def distance(first, second):
        if first is None or second is None:
            return math.inf
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    # spares: free cells of one two-input or one-input function, with their inputs on the groups' tie nets
    spare_names = {name for name in frozen.instances if fnmatch.fnmatchcase(name, arguments.spares)}
    tie_nets = set()
    for name in spare_names:
        master, pins = frozen.instances[name]
        if master.startswith("TIE"):
            tie_nets.update(pins.values())
    free = defaultdict(list)
    for name in sorted(spare_names):
        master, pins = frozen.instances[name]
        cell = cells[master]
        kind = gate_kind(cell)
        if kind is None:
            continue
        inputs = [pin for pin in pins if base.pin_direction(cell, pin) != "output"]
        outputs = [pins[pin] for pin in pins if base.pin_direction(cell, pin) == "output"]
        if all(pins[pin] in tie_nets for pin in inputs) and not any(frozen.loads.get(net) for net in outputs):
            free[kind].append(name)
    say("free spares: " + ", ".join("%s %d" % (kind, len(free[kind])) for kind in GATE_KINDS))

    # candidate nets: every driven logic net but the spares' own and those that clock a register
    def is_candidate(net):
        driver = frozen.driver.get(net)
        if driver is None or net in tie_nets:
            return False
        if driver[0] != "port" and driver[0] in spare_names:
            return False
        return not any(pin in ("CLK", "GCLK") for name, pin in frozen.loads.get(net, []))

    pool_names = [net for net in frozen.driver if is_candidate(net)]
    pool = np.stack([frozen_sim.net(net) for net in pool_names])
    pool_place = [None if frozen.driver[net][0] == "port" else place_of(frozen.driver[net][0]) for net in pool_names]
    say("candidate nets: %d, %d random words each" % (len(pool_names), arguments.words))

    new_nets = []
    new_gates = []
    rewires = []
    buffered = {}

    def add_pool(net, words, where):
        nonlocal pool
        pool_names.append(net)
        pool = np.vstack([pool, words[np.newaxis, :]])
        pool_place.append(where)

    # the endpoint's own cone: gates whose every load lies in it, nearest the register first
    def own_cone(register):
        master, pins = frozen.instances[register]
        owned = {}
        order = []
        level = [pins["D"]]
        for depth in range(arguments.depth):
            following = []
            for net in level:
                driver = frozen.driver.get(net)
                if driver is None or driver[0] == "port" or frozen.is_leaf_cell(driver[0]) or driver[0] in owned:
                    continue
                loads = frozen.loads.get(net, [])
                if not all(name == register or name in owned for name, pin in loads):
                    continue
                name = driver[0]
                owned[name] = depth
                order.append(name)
                gate_master, gate_pins = frozen.instances[name]
                following += [other for pin, other in gate_pins.items()
                              if base.pin_direction(cells[gate_master], pin) != "output"]
            level = following
        return order

    compiled = {}

    def evaluate(master, inputs, pin):
        key = (master, pin)
        if key not in compiled:
            compiled[key] = compile(base.compile_function(cells[master]["pins"][pin][1]), master, "eval")
        zero = np.zeros(arguments.words, dtype=np.uint64)
        return eval(compiled[key], {"zero": zero, "one": ~zero}, {"v": inputs})

    # value at the register's D pin with one pin of the cone forced to the given words
    def with_pin(register, cone, forced_gate, forced_pin, words):
        values = {}
        for name in reversed(cone):
            master, pins = frozen.instances[name]
            inputs = {}
            for pin, net in pins.items():
                if base.pin_direction(cells[master], pin) == "output":
                    continue
                if name == forced_gate and pin == forced_pin:
                    inputs[pin] = words
                else:
                    inputs[pin] = values.get(net, frozen_sim.net(net))
            output = base.output_pin(cells[master])
            values[pins[output]] = evaluate(master, inputs, output)
        if forced_gate == register:
            return words
        return values[frozen.instances[register][1]["D"]]

    def nearest_rows(rows, where):
        return sorted(rows, key=lambda row: distance(pool_place[row], where))

    def matching(mask, wanted, rows=None, complement=False):
        subset = pool if rows is None else pool[rows]
        values = ~subset if complement else subset
        hits = np.nonzero(np.all(((values ^ wanted) & mask) == 0, axis=1))[0]
        return hits if rows is None else np.asarray(rows)[hits]

    # fixes at one pin, cheapest first: another net, or one spare gate
    def pin_fixes(register, cone, gate, pin, old_net, target, allow_gate):
        where = place_of(gate)
        zero = np.zeros(arguments.words, dtype=np.uint64)
        low = with_pin(register, cone, gate, pin, zero)
        high = with_pin(register, cone, gate, pin, ~zero)
        care = low ^ high
        if np.any(~care & (low ^ target)):
            return []
        wanted = ~(high ^ target) & care
        if not np.any(care):
            return []
        fixes = []
        for row in nearest_rows(matching(care, wanted), where)[:1]:
            if pool_names[row] != old_net:
                fixes.append((0, distance(pool_place[row], where), ("net", pool_names[row])))
        if fixes or not allow_gate:
            return fixes

        # one gate on the old net and a nearby one
        old = frozen_sim.net(old_net) if old_net in frozen.driver else pool[pool_names.index(old_net)]
        spots = np.array([place if place else (math.inf, math.inf) for place in pool_place])
        near = np.nonzero(np.abs(spots - where).sum(axis=1) <= arguments.radius)[0].tolist()
        for kind, holds, mask, other in (
                ("and", not np.any(wanted & ~old & care), care & old, wanted),
                ("or", not np.any(~wanted & old & care), care & ~old, wanted),
                ("nand", not np.any(~wanted & ~old & care), care & old, ~wanted),
                ("nor", not np.any(wanted & old & care), care & ~old, ~wanted),
                ("xor", True, care, wanted ^ old)):
            if not holds or not free[kind] or not np.any(mask):
                continue
            hits = nearest_rows(matching(mask, other, near), where)
            if len(hits):
                row = hits[0]
                fixes.append((1, distance(pool_place[row], where), ("gate", kind, old_net, pool_names[row])))

        # one gate on two nets, found among the nets that cover the wanted value or its complement
        for kind, complement_in, complement_out in (("and", False, False), ("nor", True, False),
                                                     ("nand", False, True), ("or", True, True)):
            if not free[kind]:
                continue
            goal = (~wanted if complement_out else wanted) & care
            values = ~pool if complement_in else pool
            covers = np.nonzero(np.all((goal & ~values) == 0, axis=1))[0]
            exact = set(matching(care, goal, covers, complement_in).tolist())
            covers = [row for row in covers if row not in exact]
            if not covers:
                continue
            tightness = np.bitwise_count(values[covers] & care).sum(axis=1)
            firsts = [covers[index] for index in np.argsort(tightness, kind="stable")[:32]]
            best = None
            for first in firsts:
                partners = matching(care & values[first], goal, covers, complement_in)
                for second in partners:
                    if second == first:
                        continue
                    cost = distance(pool_place[first], where) + distance(pool_place[second], where)
                    if best is None or cost < best[0]:
                        best = (cost, first, second)
            if best:
                fixes.append((1, best[0], ("gate", kind, pool_names[best[1]], pool_names[best[2]])))
        return fixes

    gate_words = {"inv": lambda a: ~a, "buf": lambda a: a, "and": lambda a, b: a & b, "or": lambda a, b: a | b,
                  "nand": lambda a, b: ~(a & b), "nor": lambda a, b: ~(a | b), "xor": lambda a, b: a ^ b}
    remaining = [end.split(":", 1)[1] for end in changed]

    # registers mended by the logic file
    if arguments.logic:
        named = {}
        waiting = []

        def logic_net(token, line):
            if token in named:
                return named[token]
            if token not in pool_names:
                raise SystemExit("logic file: %s is no candidate net: %s" % (token, line))
            return token

        for line in open(arguments.logic):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "gate" and words[1] in gate_words and len(words) == (4 if words[1] in ("inv", "buf") else 5):
                inputs = [logic_net(token, line) for token in words[3:]]
                net = "%s_%s" % (arguments.prefix, words[2])
                named[words[2]] = net
                new_nets.append(net)
                gate = {"kind": words[1], "inputs": inputs, "output": net}
                if words[1] == "buf":
                    gate["at"] = pool_place[pool_names.index(inputs[0])]
                new_gates.append(gate)
                waiting.append(gate)
                add_pool(net, gate_words[words[1]](*[pool[pool_names.index(other)] for other in inputs]), None)
            elif words[0] == "move" and len(words) == 4:
                instance, pin, net = words[1], words[2], logic_net(words[3], line)
                if instance not in frozen.instances or pin not in frozen.instances[instance][1]:
                    raise SystemExit("logic file: no pin %s/%s: %s" % (instance, pin, line))
                old_net = frozen.instances[instance][1][pin]
                words_in = pool[pool_names.index(net)]
                mended = []
                for register in remaining:
                    target = fixed_sim.net(fixed_ends["register:" + register])
                    if instance == register and pin == "D":
                        value = words_in
                    else:
                        cone = own_cone(register)
                        if instance not in cone:
                            continue
                        value = with_pin(register, cone, instance, pin, words_in)
                    if np.any(value ^ target):
                        raise SystemExit("logic file: moving %s/%s to %s leaves %s unlike the fixed synthesis" % (
                            instance, pin, words[3], register))
                    mended.append(register)
                if not mended:
                    raise SystemExit("logic file: moving %s/%s mends no changed register" % (instance, pin))
                for register in mended:
                    remaining.remove(register)
                    rewires.append((register, instance, pin, old_net, net, "logic"))
                for gate in waiting:
                    gate["load"] = (instance, pin)
                waiting = []
            else:
                raise SystemExit("logic file: cannot read: %s" % line.rstrip())
        if waiting:
            raise SystemExit("logic file: gates after the last move")

    # each changed register in turn, a fix without a gate first, and again after each new gate
    while remaining:
        done = None
        for allow_gate in (False, True):
            for register in remaining:
                target = fixed_sim.net(fixed_ends["register:" + register])
                cone = own_cone(register)
                pins = [(register, "D", frozen.instances[register][1]["D"])]
                for name in cone:
                    master, gate_pins = frozen.instances[name]
                    pins += [(name, pin, net) for pin, net in gate_pins.items()
                             if base.pin_direction(cells[master], pin) != "output"]
                options = []
                for gate, pin, net in pins:
                    for fix in pin_fixes(register, cone, gate, pin, net, target, allow_gate):
                        options.append(fix + ((gate, pin, net),))
                if options:
                    done = (register, min(options, key=lambda option: (option[0], option[1])))
                    break
            if done:
                break
        if not done:
            raise SystemExit("no pin of the own cone of %s can be mended with one spare gate: %s" % (
                remaining[0], ", ".join(remaining)))
        register, (cost, wire, fix, (gate, pin, old_net)) = done
        remaining.remove(register)
        if fix[0] == "net":
            net = buffered.get(fix[1], fix[1])
            source = pool_place[pool_names.index(fix[1])]
            if net == fix[1] and distance(source, place_of(gate)) > arguments.isolate:
                # a far load hangs on its own buffer at the driver, so that the driver's own paths keep their speed
                net = "%s_net_%d" % (arguments.prefix, len(new_nets) + 1)
                new_nets.append(net)
                new_gates.append({"kind": "buf", "inputs": [fix[1]], "output": net, "load": (gate, pin), "at": source})
                buffered[fix[1]] = net
                add_pool(net, pool[pool_names.index(fix[1])], source)
            rewires.append((register, gate, pin, old_net, net, "net"))
            continue
        kind, first, second = fix[1:]
        net = "%s_net_%d" % (arguments.prefix, len(new_nets) + 1)
        new_nets.append(net)
        words = gate_words[kind](pool[pool_names.index(first)], pool[pool_names.index(second)])
        new_gates.append({"kind": kind, "inputs": [first, second], "output": net, "load": (gate, pin)})
        rewires.append((register, gate, pin, old_net, net, "gate"))
        add_pool(net, words, place_of(gate))

    # registers and their nearest free spare of each kind
    registers = {name: place for name, (x, y, master) in places.items()
                 if REGISTER.match(master) and name not in spare_names for place in [(x, y)]}

    def critical(kind, spare, who):
        others = [other for other in free[kind] if other != spare]
        for name, where in who.items():
            if distance(where, place_of(spare)) > arguments.distance:
                continue
            if not any(distance(where, place_of(other)) <= arguments.distance for other in others):
                return True
        return False

    kept = {name: where for name, where in registers.items()
            if arguments.keep and fnmatch.fnmatchcase(name, arguments.keep)}

    def driver_place(net):
        row = pool_names.index(net)
        return pool_place[row]

    used = []
    for gate in new_gates:
        ends = [driver_place(net) for net in gate["inputs"]] + [place_of(gate["load"][0])]
        ends = [where for where in ends if where is not None]
        target = gate.get("at") or (sum(x for x, y in ends) / len(ends), sum(y for x, y in ends) / len(ends))
        options = sorted(free[gate["kind"]], key=lambda spare: distance(place_of(spare), target))
        choice = next((spare for spare in options if not critical(gate["kind"], spare, registers)), None)
        rule = "every register keeps one within %.0f um" % arguments.distance
        if choice is None:
            choice = next((spare for spare in options if not critical(gate["kind"], spare, kept)), None)
            rule = "the kept registers keep one within %.0f um" % arguments.distance
        if choice is None:
            choice = options[0]
            rule = "nearest; some kept registers lose this kind within %.0f um" % arguments.distance
        free[gate["kind"]].remove(choice)
        gate["spare"] = choice
        gate["rule"] = rule
        gate["target"] = target
        used.append(choice)

    loads = {net: list(entries) for net, entries in frozen.loads.items()}
    for register, gate, pin, old_net, net, how in rewires:
        loads[old_net].remove((gate, pin))
    for gate in new_gates:
        for net in gate["inputs"]:
            loads.setdefault(net, []).append((gate["spare"], "input"))
    unloaded = sorted({old_net for register, gate, pin, old_net, net, how in rewires if not loads.get(old_net)})

    # a spare that loses its last load is tied again as the free spares of its master are
    tie_level = {}
    for name in spare_names:
        master, pins = frozen.instances[name]
        levels = {frozen.instances[frozen.driver[net][0]][0][:5] for pin, net in pins.items()
                  if net in tie_nets and base.pin_direction(cells[master], pin) != "output"}
        if len(levels) == 1:
            tie_level[master] = levels.pop()
    freed = []
    for net in unloaded:
        spare = frozen.driver[net][0]
        if spare not in spare_names:
            continue
        master, pins = frozen.instances[spare]
        group = spare.rsplit("_", 2)[0]
        ties = [tie_pins for tie, (tie_master, tie_pins) in frozen.instances.items()
                if tie.startswith(group + "_") and tie_master[:5] == tie_level[master]]
        if len(ties) != 1:
            raise SystemExit("no single tie cell of %s for %s" % (tie_level[master], spare))
        freed.append((spare, net, next(iter(ties[0].values()))))

    # patch for the layout script
    with open(arguments.patch, "w") as patch:
        for net in new_nets:
            patch.write("net %s\n" % net)
        for gate in new_gates:
            master, pins = frozen.instances[gate["spare"]]
            cell = cells[master]
            inputs = sorted(pin for pin in pins if base.pin_direction(cell, pin) != "output")
            for pin, net in zip(inputs, gate["inputs"]):
                patch.write("disconnect %s %s\n" % (gate["spare"], pin))
                patch.write("connect %s %s %s\n" % (gate["spare"], pin, net))
            patch.write("connect %s %s %s\n" % (gate["spare"], base.output_pin(cell), gate["output"]))
        for register, gate, pin, old_net, net, how in rewires:
            patch.write("disconnect %s %s\n" % (gate, pin))
            patch.write("connect %s %s %s\n" % (gate, pin, net))
        for spare, net, tie in freed:
            master, pins = frozen.instances[spare]
            for pin in sorted(pin for pin in pins if base.pin_direction(cells[master], pin) != "output"):
                patch.write("disconnect %s %s\n" % (spare, pin))
                patch.write("connect %s %s %s\n" % (spare, pin, tie))

    # record
    say()
    say("spare gates: %d, pins moved: %d" % (len(new_gates), len(rewires)))
    for gate in new_gates:
        where = place_of(gate["spare"])
        say("spare %s %s at %.3f %.3f for %s/%s: inputs %s, output %s (aimed at %.1f %.1f, %s)" % (
            gate["spare"], gate["kind"], where[0], where[1], gate["load"][0], gate["load"][1],
            " ".join(gate["inputs"]), gate["output"], gate["target"][0], gate["target"][1], gate["rule"]))
    for register, gate, pin, old_net, net, how in rewires:
        say("move %s/%s from %s to %s, for %s" % (gate, pin, old_net, net, register))
    for net in unloaded:
        say("left in place without a load: %s, driver %s" % (net, frozen.driver[net][0]))
    for spare, net, tie in freed:
        say("freed %s: inputs tied to %s, output left on %s" % (spare, tie, net))
    report.close()
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
