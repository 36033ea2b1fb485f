#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import check_floorplan as floorplan  # noqa: E402

SPARE_SETTINGS = ["spare_groups", "spare_mix", "spare_tie_low", "spare_tie_high", "spare_tied_high", "spare_distance"]
SPARE = re.compile(r"^spare_(\d+)_([a-z]+)(?:_(\d+))?$")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
SUPPLY = {"VDD", "VSS"}


def centre(component, cells):
    box = floorplan.bbox(component, cells)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def remove_groups(count, source, target):
    text = Path(source).read_text()
    present = sorted({int(number) for number in re.findall(r"^\s*-\s+spare_(\d+)_\S+\s", text, re.M)})
    if len(present) < count:
        raise SystemExit(f"{source} holds {len(present)} spare groups, fewer than {count}")
    doomed = {f"spare_{number:02d}_" for number in present[:count]}

    def is_doomed(name):
        return any(name.startswith(prefix) for prefix in doomed)

    for section in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
        entries = re.findall(r"^\s*-\s.*?;[ \t]*\n", match.group(1), re.S | re.M)
        kept = []
        for entry in entries:
            name = entry.split()[1]
            if is_doomed(name):
                continue
            if section == "NETS":
                entry = re.sub(r"\(\s*(\S+)\s+\S+\s*\)", lambda term: "" if is_doomed(term.group(1)) else term.group(0), entry)
            kept.append(entry)
        body = f"{section} {len(kept)} ;\n{''.join(kept)}"
        text = text[:match.start()] + body + text[match.start(1) + len(match.group(1)):]
    Path(target).write_text(text)
    print(f"removed groups {', '.join(sorted(prefix[:-1] for prefix in doomed))} from {source}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/c0_settings.tcl")
    parser.add_argument("--def", dest="layout", help="placed or later DEF")
    parser.add_argument("--distance", type=float, help="largest distance from a register to each kind of spare, um; "
                        "default: the flow settings")
    parser.add_argument("--registers", help="write every register's distance to each kind of spare to this file")
    parser.add_argument("--kept", help="registers whose distances are also given apart, such as u_lite_regs.*")
    parser.add_argument("--used", action="store_true", help="spares may be wired into the logic by a metal change; "
                        "distances count the free ones")
    parser.add_argument("--remove-groups", nargs=3, metavar=("COUNT", "INPUT", "OUTPUT"))
    args = parser.parse_args()

    if args.remove_groups:
        count, source, target = args.remove_groups
        remove_groups(int(count), source, target)
        return 0

    floorplan.SETTINGS = floorplan.SETTINGS + SPARE_SETTINGS
    try:
        settings = floorplan.read_settings(args.settings)
    except subprocess.CalledProcessError:
        settings = {}
    missing = [name for name in SPARE_SETTINGS if name not in settings]
    if missing:
        print(f"FAIL spare settings: {args.settings} does not set {', '.join(missing)}")
        return 1
    lefs = [settings["tech_lef"]] + floorplan.tcl_list(settings["cell_lefs"]) + floorplan.tcl_list(settings["macro_lefs"])
    cells = floorplan.read_lefs(lefs)
    design = floorplan.read_def(args.layout)
    report = floorplan.Report()
    dbu = floorplan.DBU

    mix_words = floorplan.tcl_list(settings["spare_mix"])
    mix = {kind: (master, int(count)) for kind, master, count in zip(mix_words[0::3], mix_words[1::3], mix_words[2::3])}
    ties = {"tielo": settings["spare_tie_low"], "tiehi": settings["spare_tie_high"]}
    tied_high = set(floorplan.tcl_list(settings["spare_tied_high"]))
    limit = args.distance if args.distance is not None else float(settings["spare_distance"])

    used = {}
    groups = defaultdict(dict)
    for name, component in design["components"].items():
        match = SPARE.match(name)
        if match:
            groups[match.group(1)][name] = (match.group(2), component)
    if not groups:
        print(f"FAIL spare groups: none in {args.layout}")
        return 1

    net_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net

    # groups
    print(f"{'group':8} {'x':>9} {'y':>9}  cells  contents")
    for group in sorted(groups, key=int):
        members = groups[group]
        prefix = f"spare_{group}"
        kinds = Counter(kind for kind, _ in members.values())
        boxes = [floorplan.bbox(component, cells) for _, component in members.values()]
        x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
        contents = ", ".join(f"{kind} {kinds[kind]}" for kind in list(mix) + list(ties) if kinds[kind])
        print(f"{prefix:8} {x0 / dbu:9.3f} {y0 / dbu:9.3f}  {len(members):5}  {contents}")

        expected = {kind: master for kind, (master, _) in mix.items()} | ties
        wrong = [name for name, (kind, component) in members.items() if component[0] != expected.get(kind)]
        complete = all(kinds[kind] == count for kind, (_, count) in mix.items()) and all(kinds[kind] == 1 for kind in ties)
        report.check(f"{prefix} mix", complete and not wrong,
                     contents + (f"; unexpected cells such as {wrong[0]}" if wrong else ""))

        fixed = [name for name, (_, component) in members.items() if component[1] != "FIXED"]
        report.check(f"{prefix} fixed", not fixed, f"{len(members) - len(fixed)} of {len(members)} cells FIXED")

        low = net_of.get((f"{prefix}_tielo", "L"))
        high = net_of.get((f"{prefix}_tiehi", "H"))
        faults = []
        for name, (kind, component) in members.items():
            if kind in ties:
                continue
            master = cells[component[0]]
            inputs = sorted(master["pins"] - master["outputs"] - SUPPLY)
            loads = [term for pin in master["outputs"] for term in design["nets"].get(net_of.get((name, pin)), [])
                     if term != (name, pin)]
            if args.used and (loads or any(net_of.get((name, pin)) not in (low, high) for pin in inputs)):
                tied = [pin for pin in inputs if net_of.get((name, pin)) in (low, high, None)]
                used[name] = (kind, component, tied, len(loads))
                continue
            master = cells[component[0]]
            for pin in sorted(master["pins"] - master["outputs"] - SUPPLY):
                expected = high if kind in tied_high else low
                if expected is None or net_of.get((name, pin)) != expected:
                    faults.append(f"{name}/{pin} on {net_of.get((name, pin))}")
            for pin in master["outputs"]:
                others = [term for term in design["nets"].get(net_of.get((name, pin)), []) if term != (name, pin)]
                if others:
                    faults.append(f"{name}/{pin} drives {len(others)} pins")
        for net, tie in ((low, f"{prefix}_tielo"), (high, f"{prefix}_tiehi")):
            outsiders = [inst for inst, _ in design["nets"].get(net, []) if inst not in members]
            if net is None:
                faults.append(f"{tie} drives no net")
            elif outsiders:
                faults.append(f"{net} reaches {len(outsiders)} pins outside the group, such as {outsiders[0]}")
        in_use = sorted(name for name in members if name in used)
        report.check(f"{prefix} ties", not faults, (f"low on {low}, high on {high}" if not faults else "; ".join(faults[:3]))
                     + (f"; in use: {', '.join(in_use)}" if in_use else ""))

    if args.used:
        print(f"\n{'used spare':22} {'kind':5} {'x':>9} {'y':>9}  wiring")
        for name in sorted(used, key=floorplan.natural):
            kind, component, tied, loads = used[name]
            x, y = centre(component, cells)
            master = cells[component[0]]
            pins = ", ".join(f"{pin} {net_of.get((name, pin))}" for pin in sorted(master["pins"] - SUPPLY))
            print(f"{name:22} {kind:5} {x / dbu:9.3f} {y / dbu:9.3f}  {pins}")
        faults = [f"{name} keeps {', '.join(tied)} on its tie net" if tied else f"{name} drives nothing"
                  for name, (kind, component, tied, loads) in used.items() if tied or not loads]
        report.check("used spares wired", not faults, f"{len(used)} used, every input on a logic net and every output "
                     f"driving a pin" if not faults else "; ".join(faults[:3]))

    scan = [name for members in groups.values() for name, (_, component) in members.items() if component[0].startswith("SDF")]
    report.check("spare flops without scan", not scan, f"{len(scan)} scan cells among the spares")

    # count and area by kind
    standard = sum(floorplan.area(floorplan.bbox(component, cells)) for component in design["components"].values()
                   if not cells[component[0]]["block"] and not component[0].startswith(("FILLER", "DECAP")))
    counts, areas, masters = Counter(), Counter(), {}
    for members in groups.values():
        for kind, component in members.values():
            counts[kind] += 1
            areas[kind] += floorplan.area(floorplan.bbox(component, cells))
            masters[kind] = component[0]
    print(f"\n{'kind':6} {'cell':22} {'count':>6} {'area um2':>9}")
    for kind in list(mix) + list(ties):
        print(f"{kind:6} {masters.get(kind, '-'):22} {counts[kind]:6} {areas[kind] / dbu ** 2:9.3f}")
    spare_area = sum(areas.values())
    print(f"{'all':29} {sum(counts.values()):6} {spare_area / dbu ** 2:9.3f}")
    print(f"spare area {spare_area / dbu ** 2:.2f} um2 in {len(groups)} groups, {100 * spare_area / standard:.2f}% of "
          f"{standard / dbu ** 2:.0f} um2 of standard cells")

    # distance from every register to the nearest spare of each kind
    spares = defaultdict(list)
    for members in groups.values():
        for name, (kind, component) in members.items():
            if kind in mix and name not in used:
                spares[kind].append(centre(component, cells))
    registers = {name: centre(component, cells) for name, component in design["components"].items()
                 if REGISTER.match(component[0]) and not SPARE.match(name)}
    report.check("registers found", bool(registers), f"{len(registers)} sequential cells other than spares")
    if not registers:
        print(f"FAIL: {report.failed} failed")
        return 1

    distances = {}
    for kind in mix:
        places = spares.get(kind, [])
        distances[kind] = {name: min((abs(x - px) + abs(y - py) for px, py in places), default=float("inf")) / dbu
                           for name, (x, y) in registers.items()}
    print(f"\n{'kind':6} {'largest um':>10} {'mean um':>8}  farthest register{', free spares only' if args.used else ''}")
    for kind in mix:
        values = distances[kind]
        farthest = max(values, key=values.get)
        mean = sum(values.values()) / len(values)
        print(f"{kind:6} {values[farthest]:10.1f} {mean:8.1f}  {farthest}")
    for kind in mix:
        values = distances[kind]
        farthest = max(values, key=values.get)
        beyond = sum(1 for value in values.values() if value > limit)
        report.check(f"{kind} near every register", beyond == 0,
                     f"largest {values[farthest]:.1f} um at {farthest}, {beyond} of {len(values)} registers beyond {limit:.1f} um")

    if args.kept:
        kept = [name for name in registers if fnmatch.fnmatchcase(name, args.kept)]
        report.check("kept registers found", bool(kept), f"{len(kept)} registers match {args.kept}")
        for kind in mix:
            farthest = max(kept, key=distances[kind].get, default=None)
            if farthest:
                print(f"{kind:6} {distances[kind][farthest]:10.1f} um at most from {args.kept}, at {farthest}")

    if args.registers:
        with open(args.registers, "w") as table:
            table.write("register " + " ".join(mix) + "\n")
            for name in sorted(registers, key=floorplan.natural):
                table.write(name + " " + " ".join(f"{distances[kind][name]:.1f}" for kind in mix) + "\n")

    print(f"{'FAIL' if report.failed else 'PASS'}: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
