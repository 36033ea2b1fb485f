#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

WIRING = ("ROUTED", "FIXED", "COVER", "SHIELD")
# keywords that qualify the wiring item before them rather than start a new one
QUALIFIERS = ("SHAPE", "STYLE", "MASK")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


class ParseError(Exception):
    pass


def sections(path):
    found = {}
    with open(path) as handle:
        section = None
        entry = []
        for number, line in enumerate(handle, 1):
            text = line.strip()
            header = re.match(r"^(VIAS|SPECIALNETS) (\d+) ;$", text)
            if header and section is None:
                section = header.group(1)
                found[section] = {"declared": int(header.group(2)), "entries": []}
                continue
            if section is None:
                continue
            if text == f"END {section}":
                if entry:
                    raise ParseError(f"{path}:{number}: {section} ends inside an entry")
                section = None
                continue
            if not text:
                continue
            if not entry and not text.startswith("- "):
                raise ParseError(f"{path}:{number}: unexpected line in {section}: {text[:80]}")
            entry.append(text)
            if text.endswith(";"):
                found[section]["entries"].append(" ".join(entry)[1:-1].split())
                entry = []
        if section is not None:
            raise ParseError(f"{path}: no END {section}")
    for name, content in found.items():
        if len(content["entries"]) != content["declared"]:
            raise ParseError(f"{path}: {name} declares {content['declared']} entries and holds {len(content['entries'])}")
    if "SPECIALNETS" not in found:
        raise ParseError(f"{path}: no SPECIALNETS section")
    return found


def expand_points(tokens):
    text = " ".join(tokens)
    previous = [None, None]
    parts = []
    position = 0
    for match in POINT.finditer(text):
        values = [match.group(1), match.group(2)]
        for axis in (0, 1):
            if values[axis] == "*":
                if previous[axis] is None:
                    raise ParseError(f"'*' without a point before it in: {text[:100]}")
                values[axis] = previous[axis]
        previous = values
        extension = f" {match.group(3)}" if match.group(3) else ""
        parts.append(text[position:match.start()] + f"( {values[0]} {values[1]}{extension} )")
        position = match.end()
    parts.append(text[position:])
    return "".join(parts)


def special_net(tokens):
    name = tokens[0]
    groups = [[]]
    for token in tokens[1:]:
        if token == "+":
            groups.append([])
        else:
            groups[-1].append(token)
    connections = " ".join(groups[0])
    merged = []
    for group in groups[1:]:
        if not group:
            raise ParseError(f"{name}: empty '+' item")
        if group[0] in QUALIFIERS and merged:
            merged[-1] += ["+"] + group
        else:
            merged.append(group)
    items = Counter()
    for group in merged:
        if group[0] in WIRING:
            segment = []
            for token in group[1:] + ["NEW"]:
                if token == "NEW":
                    if not segment:
                        raise ParseError(f"{name}: empty wiring segment")
                    items[("wire", f"{group[0]} {expand_points(segment)}")] += 1
                    segment = []
                else:
                    segment.append(token)
        elif group[0] in ("RECT", "POLYGON", "VIA"):
            items[("shape", " ".join(group))] += 1
        else:
            items[("property", " ".join(group))] += 1
    return name, connections, items


def vias_of(text):
    words = text.split()
    if "(" not in words:
        return []
    return [word for word in words[words.index("(") + 1:]
            if word not in ("(", ")", "*", "+", "MASK", "DO", "BY", "STEP") and not re.fullmatch(r"-?\d+", word)]


def summary(items):
    wires = vias = shapes = 0
    layers = set()
    for (kind, text), count in items.items():
        if kind == "wire":
            layers.add(text.split()[1])
            vias += count * len(vias_of(text))
            wires += count * (len(POINT.findall(text)) > 1)
        elif kind == "shape":
            shapes += count
    return wires, vias, shapes, sorted(layers)


def move_strap(source, target, layer):
    pattern = re.compile(rf"^(\s*(?:NEW|\+ ROUTED)\s+{layer}\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+)"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)(.*)$")
    inside = False
    moved = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("SPECIALNETS "):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                inside = False
            match = pattern.match(line) if inside and moved is None else None
            if match:
                start, x1, y1, x2, y2, rest = match.groups()
                vertical = x2 == "*" or x2 == x1
                # 1 um across the strap
                if vertical:
                    x1 = str(int(x1) + 1000)
                    x2 = x2 if x2 == "*" else str(int(x2) + 1000)
                else:
                    y1 = str(int(y1) + 1000)
                    y2 = y2 if y2 == "*" else str(int(y2) + 1000)
                moved = line.strip()
                line = f"{start}( {x1} {y1} ) ( {x2} {y2} ){rest}\n"
            writer.write(line)
    return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", help="DEF of the frozen base revision")
    parser.add_argument("--eco", help="DEF of the ECO revision")
    parser.add_argument("--examples", type=int, default=3)
    parser.add_argument("--move-strap", nargs=3, metavar=("LAYER", "INPUT", "OUTPUT"))
    args = parser.parse_args()

    if args.move_strap:
        layer, source, target = args.move_strap
        moved = move_strap(source, target, layer)
        if not moved:
            print(f"no {layer} strap found in {source}")
            return 1
        print(f"moved by 1 um: {moved}")
        return 0

    try:
        base = sections(args.base)
        eco = sections(args.eco)
        base_nets = {name: (connections, items) for name, connections, items
                     in (special_net(tokens) for tokens in base["SPECIALNETS"]["entries"])}
        eco_nets = {name: (connections, items) for name, connections, items
                    in (special_net(tokens) for tokens in eco["SPECIALNETS"]["entries"])}
    except (ParseError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    failed = 0

    def verdict(passed, text):
        nonlocal failed
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {text}")

    verdict(base_nets.keys() == eco_nets.keys(),
            f"special nets: {' '.join(sorted(base_nets))} in the base, {' '.join(sorted(eco_nets))} in the ECO revision")
    if not base_nets:
        verdict(False, "the base has special nets")

    # via definitions by name, as both files declare them
    base_vias = {tokens[0]: " ".join(tokens[1:]) for tokens in base.get("VIAS", {"entries": []})["entries"]}
    eco_vias = {tokens[0]: " ".join(tokens[1:]) for tokens in eco.get("VIAS", {"entries": []})["entries"]}
    used = set()
    for name in sorted(base_nets.keys() & eco_nets.keys()):
        base_connections, base_items = base_nets[name]
        eco_connections, eco_items = eco_nets[name]
        wires, vias, shapes, layers = summary(base_items)
        print(f"{name}: {wires} wires, {vias} vias and {shapes} shapes on {' '.join(layers)} in the base")
        for kind, text in base_items.keys() | eco_items.keys():
            if kind == "wire":
                used.update(vias_of(text))
            elif text.startswith("VIA "):
                used.add(text.split()[1])
        missing = base_items - eco_items
        extra = eco_items - base_items
        detail = f"{sum(missing.values())} missing, {sum(extra.values())} added"
        for label, difference in (("missing", missing), ("added", extra)):
            for kind, text in list(difference)[:args.examples]:
                detail += f"\n    {label} {kind}: {text[:160]}"
        verdict(not missing and not extra, f"{name}: every wire, via and shape as in the base ({detail})")
        verdict(base_connections == eco_connections,
                f"{name}: connections as in the base ({base_connections} against {eco_connections})")

    changed = sorted(via for via in used if base_vias.get(via) != eco_vias.get(via))
    verdict(not changed, f"definitions of the {len(used)} vias that the special nets use, as in the base"
            + (f" ({len(changed)} differ, such as {changed[:args.examples]})" if changed else ""))

    print(f"{'FAIL' if failed else 'PASS'}: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
