#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import check_floorplan as floorplan  # noqa: E402


def net_entries(section):
    entries = {}
    for entry in re.split(r"^\s*-\s+", section, flags=re.M)[1:]:
        name = entry.split(None, 1)[0].replace("\\", "")
        head, _, routing = entry.partition("+ ROUTED")
        terms = frozenset((inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        entries[name] = (terms, routing)
    return entries


def layers_of(routing):
    return set(re.findall(r"\b(M\d+)\b", routing)) | {"V" + via[3] for via in re.findall(r"\bVIA\d\d", routing)}


def wire_length(routing):
    length = 0
    for points in re.findall(r"(\(\s*-?\d+\s+-?\d+\s*\)(?:\s*\(\s*[-\d*]+\s+[-\d*]+\s*\))+)", routing):
        coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
        x, y = int(coordinates[0][0]), int(coordinates[0][1])
        for next_x, next_y in coordinates[1:]:
            next_x = x if next_x == "*" else int(next_x)
            next_y = y if next_y == "*" else int(next_y)
            length += abs(next_x - x) + abs(next_y - y)
            x, y = next_x, next_y
    return length


def move_cell(source, target):
    text = Path(source).read_text()
    match = re.search(r"^(\s*-\s+\S+\s+FILLER\S*\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+PLACED\s+\(\s*)(-?\d+)", text, re.M)
    if not match:
        raise SystemExit(f"{source} holds no placed filler cell")
    text = text[:match.start(2)] + str(int(match.group(2)) + 54) + text[match.end(2):]
    Path(target).write_text(text)
    print(f"moved one filler cell by a site in {target}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", help="DEF of the routed database that the change starts from")
    parser.add_argument("--changed", help="DEF after the metal-only change")
    parser.add_argument("--layers", nargs="*", default=[], help="layers that the change may not touch")
    parser.add_argument("--nets", help="write each rerouted net with its layers to this file")
    parser.add_argument("--move-cell", nargs=2, metavar=("INPUT", "OUTPUT"))
    args = parser.parse_args()

    if args.move_cell:
        move_cell(*args.move_cell)
        return 0

    before = floorplan.def_sections(args.start)
    after = floorplan.def_sections(args.changed)
    report = floorplan.Report()
    dbu = floorplan.DBU

    # cells, fill included: master, status, place and orientation
    start_cells = floorplan.read_def(args.start)["components"]
    end_cells = floorplan.read_def(args.changed)["components"]
    added = sorted(set(end_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(end_cells))
    resized = sorted(name for name in set(start_cells) & set(end_cells) if start_cells[name][0] != end_cells[name][0])
    moved = sorted(name for name in set(start_cells) & set(end_cells)
                   if start_cells[name][1:] != end_cells[name][1:])
    fill = sum(1 for master, *_ in end_cells.values() if master.startswith("FILLER"))
    report.check("cells", not (added or removed or resized or moved),
                 f"{len(end_cells)} cells ({fill} fill) against {len(start_cells)}: {len(added)} added, {len(removed)} "
                 f"removed, {len(resized)} resized, {len(moved)} moved"
                 + "".join(f"; {kind} {names[0]}" for kind, names in
                           (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)) if names))

    for section in ("DIEAREA", "PINS", "SPECIALNETS"):
        report.check(section.lower(), before[section] == after[section],
                     "as in the start" if before[section] == after[section] else "differs from the start")

    # signal nets: a net may be routed again only where its pins changed
    start_nets = net_entries(before["NETS"])
    end_nets = net_entries(after["NETS"])
    new = sorted(set(end_nets) - set(start_nets))
    gone = sorted(set(start_nets) - set(end_nets))
    connected = sorted(name for name in set(start_nets) & set(end_nets) if start_nets[name][0] != end_nets[name][0])
    rerouted = sorted(name for name in set(start_nets) & set(end_nets) if start_nets[name][1] != end_nets[name][1])
    stray = [name for name in rerouted if name not in connected]
    report.check("nets", not gone, f"{len(end_nets)} nets: {len(new)} new, {len(gone)} gone, {len(connected)} with "
                 f"pins moved")
    report.check("rerouted nets", not stray, f"{len(rerouted) + len(new)} routed again, {len(stray)} of them with "
                 f"the same pins" + (f", such as {stray[0]}" if stray else ""))

    touched = Counter()
    for name in rerouted + new:
        touched.update(layers_of(end_nets[name][1]) | (layers_of(start_nets[name][1]) if name in start_nets else set()))
    held = [layer for layer in args.layers if touched[layer]]
    report.check("held layers", not held, f"{', '.join(args.layers) or 'none'} untouched" if not held
                 else f"{', '.join(held)} touched")

    lengths = [(name, wire_length(start_nets[name][1]) if name in start_nets else 0, wire_length(end_nets[name][1]))
               for name in sorted(set(rerouted + new), key=floorplan.natural)]
    print(f"\n{'net':24} {'before um':>10} {'after um':>10}  layers")
    for name, old, now in lengths:
        print(f"{name:24} {old / dbu:10.1f} {now / dbu:10.1f}  {' '.join(sorted(layers_of(end_nets[name][1]), key=floorplan.natural))}")
    print(f"{'all':24} {sum(old for _, old, _ in lengths) / dbu:10.1f} {sum(now for _, _, now in lengths) / dbu:10.1f}")
    if args.nets:
        Path(args.nets).write_text("".join(f"{name} {' '.join(sorted(layers_of(end_nets[name][1])))}\n"
                                           for name, _, _ in lengths))

    print(f"{'FAIL' if report.failed else 'PASS'}: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
