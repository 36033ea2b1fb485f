#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import check_floorplan as floorplan  # noqa: E402

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*?)\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
TERM = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
CLASSES = ("logic", "clock tree", "taps", "fill", "macros")
KINDS = ("added", "removed", "moved", "resized in place")


class ParseError(Exception):
    pass


def statements(lines, path, section):
    entry = []
    for number, line in lines:
        text = line.strip()
        if text.startswith(f"END {section}"):
            if entry:
                raise ParseError(f"{path}:{number}: {section} ends inside an entry")
            return
        if not text:
            continue
        if not entry and not text.startswith("- "):
            raise ParseError(f"{path}:{number}: unexpected line in {section}: {text[:80]}")
        entry.append(text)
        if text.endswith(";"):
            yield number, " ".join(entry)
            entry = []
    raise ParseError(f"{path}: no END {section}")


def read_layout(path):
    components = {}
    clock_pins = []
    declared = None
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            header = re.match(r"^(COMPONENTS|NETS) (\d+) ;", line)
            if not header:
                continue
            section = header.group(1)
            count = 0
            for entry_line, entry in statements(lines, path, section):
                count += 1
                if section == "COMPONENTS":
                    match = COMPONENT.match(entry)
                    if not match:
                        raise ParseError(f"{path}:{entry_line}: component without a placement: {entry[:100]}")
                    name, master, _, _, x, y, orientation = match.groups()
                    components[name.replace("\\", "")] = (master, int(x), int(y), orientation)
                else:
                    head = entry.split("+", 1)
                    if len(head) == 2 and re.search(r"\+\s*USE\s+CLOCK\b", "+" + head[1]):
                        clock_pins += [(inst.replace("\\", ""), pin) for inst, pin in TERM.findall(head[0])
                                       if inst != "PIN"]
            if count != int(header.group(2)):
                raise ParseError(f"{path}: {section} declares {header.group(2)} entries and holds {count}")
            if section == "COMPONENTS":
                declared = count
    if declared is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    return components, clock_pins


def classify(components, clock_pins, cells):
    unknown = sorted({master for master, *_ in components.values() if master not in cells})
    if unknown:
        raise ParseError(f"masters missing from the LEF files: {unknown[:5]}")
    drivers = {inst for inst, pin in clock_pins if inst in components and pin in cells[components[inst][0]]["outputs"]}
    classes = {}
    for name, (master, *_) in components.items():
        if cells[master]["block"]:
            classes[name] = "macros"
        elif master.startswith("TAPCELL"):
            classes[name] = "taps"
        elif master.startswith(("FILLER", "DECAP")):
            classes[name] = "fill"
        elif name in drivers:
            classes[name] = "clock tree"
        else:
            classes[name] = "logic"
    return classes


def compare(base, eco, base_classes, eco_classes):
    counts = {group: dict.fromkeys(KINDS, 0) for group in CLASSES}
    changes = []
    moved_and_resized = 0
    for name in base.keys() - eco.keys():
        counts[base_classes[name]]["removed"] += 1
        changes.append(("removed", base_classes[name], name, base[name], None))
    for name in eco.keys() - base.keys():
        counts[eco_classes[name]]["added"] += 1
        changes.append(("added", eco_classes[name], name, None, eco[name]))
    for name in base.keys() & eco.keys():
        before, after = base[name], eco[name]
        if before == after:
            continue
        group = base_classes[name]
        if before[1:] != after[1:]:
            counts[group]["moved"] += 1
            moved_and_resized += before[0] != after[0]
            changes.append(("moved", group, name, before, after))
        else:
            counts[group]["resized in place"] += 1
            changes.append(("resized in place", group, name, before, after))
    return counts, changes, moved_and_resized


def move_cells(source, target, share):
    step = max(1, round(1 / share))
    seen = moved = 0
    placement = re.compile(r"^(\s*-\s+\S+\s+(\S+)\s.*\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")
    inside = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            match = placement.match(line) if inside else None
            if match and "_ASAP7_75t_" in match.group(2) and not match.group(2).startswith(("TAPCELL", "FILLER", "DECAP")):
                seen += 1
                if seen % step == 0:
                    # one placement site to the east
                    line = f"{match.group(1)}{int(match.group(3)) + 54}{match.group(4)}\n"
                    moved += 1
            writer.write(line)
    return moved, seen


def place_text(place):
    master, x, y, orientation = place
    return f"{master} ({x / floorplan.DBU:.3f} {y / floorplan.DBU:.3f}) {orientation}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--base", help="DEF of the frozen base revision")
    parser.add_argument("--eco", help="DEF of the ECO revision")
    parser.add_argument("--budget", type=float, default=0.04, help="share of the base's placed standard cells")
    parser.add_argument("--changes", help="file for the list of changed instances")
    parser.add_argument("--move-cells", nargs=3, metavar=("SHARE", "INPUT", "OUTPUT"))
    args = parser.parse_args()

    if args.move_cells:
        share, source, target = args.move_cells
        moved, seen = move_cells(source, target, float(share))
        print(f"{moved} of {seen} placed standard cells moved by one site")
        return 0

    settings = floorplan.read_settings(args.settings)
    lefs = [settings["tech_lef"]] + floorplan.tcl_list(settings["cell_lefs"]) + floorplan.tcl_list(settings["macro_lefs"])
    cells = floorplan.read_lefs(lefs)
    try:
        base, base_clock = read_layout(args.base)
        eco, eco_clock = read_layout(args.eco)
        base_classes = classify(base, base_clock, cells)
        eco_classes = classify(eco, eco_clock, cells)
    except (ParseError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    population = Counter(base_classes.values())
    standard = population["logic"] + population["clock tree"]
    if not standard or not population["clock tree"]:
        print(f"FAIL {args.base}: {standard} standard cells, {population['clock tree']} of them on the clock tree")
        return 1
    print(f"base {args.base}: {standard} placed standard cells ({population['clock tree']} of them drive clock nets), "
          f"{population['taps']} taps, {population['fill']} fill, {population['macros']} macros")
    eco_population = Counter(eco_classes.values())
    print(f"ECO {args.eco}: {eco_population['logic'] + eco_population['clock tree']} placed standard cells, "
          f"{eco_population['taps']} taps, {eco_population['fill']} fill, {eco_population['macros']} macros")

    counts, changes, moved_and_resized = compare(base, eco, base_classes, eco_classes)
    print(f"{'':12} {'added':>8} {'removed':>8} {'moved':>8} {'resized in place':>17}")
    for group in CLASSES:
        row = counts[group]
        print(f"{group:12} {row['added']:8} {row['removed']:8} {row['moved']:8} {row['resized in place']:17}")
    print(f"moved cells that were also resized: {moved_and_resized}")

    if args.changes:
        with open(args.changes, "w") as listing:
            for kind, group, name, before, after in sorted(changes, key=lambda change: (change[0], change[1], change[2])):
                if group == "fill":
                    continue
                listing.write(f"{kind}\t{group}\t{name}\t{place_text(before) if before else '-'}\t"
                              f"{place_text(after) if after else '-'}\n")
        print(f"changed instances, fill aside: {args.changes}")

    used = sum(counts[group][kind] for group in ("logic", "clock tree") for kind in ("added", "removed", "moved"))
    limit = int(args.budget * standard)
    with_fill = used + sum(counts["fill"][kind] for kind in ("added", "removed", "moved"))
    print(f"with fill included: {with_fill} added, removed or moved of {standard + population['fill']} "
          f"base standard cells and fill ({100 * with_fill / (standard + population['fill']):.2f}%)")
    resized = counts["logic"]["resized in place"] + counts["clock tree"]["resized in place"]
    passed = used <= limit
    print(f"{'PASS' if passed else 'FAIL'} change budget: {used} standard cells added, removed or moved of {standard} "
          f"({100 * used / standard:.2f}%), budget {100 * args.budget:g}% ({limit} instances); "
          f"{resized} resized in place, outside the budget")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
