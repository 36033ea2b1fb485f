#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import check_floorplan as floorplan  # noqa: E402

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def core_box(design, settings):
    margin = round(float(settings["core_margin"]) * floorplan.DBU)
    die = design["die"]
    return (margin, margin, die[2] - margin, die[3] - margin)


def utilization(design, cells, settings):
    core = core_box(design, settings)
    macros = [component for component in design["components"].values() if cells[component[0]]["block"]]
    blocked = floorplan.union_area([floorplan.bbox(component, cells) for component in macros]
                                   + floorplan.keepouts(design, cells, settings, core))
    standard = sum(floorplan.area(floorplan.bbox(component, cells)) for component in design["components"].values()
                   if not cells[component[0]]["block"] and not component[0].startswith(("FILLER", "DECAP")))
    free = floorplan.area(core) - blocked
    return standard / free, standard, free


def spare_table(designs, cells, settings, pattern):
    print(f"{'layout':12} {'spares':8} {'cells':>7} {'area um2':>9} {'utilization':>11}")
    found = []
    for label, design in designs:
        spares = [name for name in design["components"] if fnmatch.fnmatchcase(name, pattern)]
        without = dict(design, components={name: component for name, component in design["components"].items()
                                           if name not in spares})
        for state, layout in (("with", design), ("without", without)):
            share, standard, _ = utilization(layout, cells, settings)
            count = sum(1 for component in layout["components"].values()
                        if not cells[component[0]]["block"] and not component[0].startswith(("FILLER", "DECAP")))
            print(f"{label:12} {state:8} {count:7} {standard / floorplan.DBU ** 2:9.1f} {share:11.4f}")
        found.append(len(spares))
    return found


def flavours(design, cells):
    counts = {"L": 0, "R": 0, "SL": 0}
    areas = dict.fromkeys(counts, 0)
    unknown = []
    for name, component in design["components"].items():
        master = component[0]
        if cells[master]["block"] or master.startswith(PHYSICAL):
            continue
        match = FLAVOUR.search(master)
        if not match:
            unknown.append(master)
            continue
        counts[match.group(1)] += 1
        areas[match.group(1)] += floorplan.area(floorplan.bbox(component, cells))
    return counts, areas, unknown


def swap_to_slvt(source, target, share):
    text = Path(source).read_text()
    step = max(1, round(1 / share))
    seen = 0

    def swap(match):
        nonlocal seen
        seen += 1
        if seen % step or match.group(2).startswith(PHYSICAL):
            return match.group(0)
        return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL "

    pattern = re.compile(r"^(\s*-\s+\S+\s+)(\S+?)_ASAP7_75t_(?:L|R) ", re.M)
    Path(target).write_text(pattern.sub(swap, text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--start", help="DEF at the start of placement")
    parser.add_argument("--placed", help="DEF of the placed or a later layout")
    parser.add_argument("--utilization-target", type=float, help="default: the flow settings")
    parser.add_argument("--slvt-target", type=float)
    parser.add_argument("--slvt-ceiling", type=float)
    parser.add_argument("--swap-to-slvt", nargs=3, metavar=("SHARE", "INPUT", "OUTPUT"))
    parser.add_argument("--spares", metavar="PATTERN", help="instance names of spare cells, to report the figures without them")
    args = parser.parse_args()

    if args.swap_to_slvt:
        share, source, target = args.swap_to_slvt
        swap_to_slvt(source, target, float(share))
        return 0

    settings = floorplan.read_settings(args.settings)
    lefs = [settings["tech_lef"]] + floorplan.tcl_list(settings["cell_lefs"]) + floorplan.tcl_list(settings["macro_lefs"])
    cells = floorplan.read_lefs(lefs)
    report = floorplan.Report()

    start = floorplan.read_def(args.start)
    placed = floorplan.read_def(args.placed)
    if not start["components"] or not placed["components"]:
        print("FAIL no components read")
        return 1

    target = args.utilization_target if args.utilization_target is not None else float(settings["utilization_target"])
    # the spares are judged apart, so the logic alone is held to the target
    logic = start
    if args.spares:
        logic = dict(start, components={name: component for name, component in start["components"].items()
                                        if not fnmatch.fnmatchcase(name, args.spares)})
    share, standard, free = utilization(logic, cells, settings)
    report.check("utilization at the start of placement", abs(share - target) <= floorplan.TOLERANCE,
                 f"{share:.4f} ({standard / floorplan.DBU ** 2:.0f} um2 of standard cells{' without spares' if args.spares else ''} over "
                 f"{free / floorplan.DBU ** 2:.0f} um2 of core less macros and keep-outs), target {target} "
                 f"within {floorplan.TOLERANCE}")
    final, standard, _ = utilization(placed, cells, settings)
    print(f"note: {Path(args.placed).name} fills {final:.4f} of the same area ({standard / floorplan.DBU ** 2:.0f} um2, fill excluded)")

    if args.spares:
        found = spare_table([(Path(args.start).name, start), (Path(args.placed).name, placed)], cells, settings, args.spares)
        report.check("spare cells found", min(found) > 0, f"{' and '.join(map(str, found))} cells named {args.spares}")

    counts, areas, unknown = flavours(placed, cells)
    report.check("threshold voltage of every standard cell known", not unknown,
                 f"{len(unknown)} cells without a flavour" + (f", such as {unknown[:3]}" if unknown else ""))
    total = sum(counts.values())
    slvt = counts["SL"] / total if total else 1.0
    area_share = areas["SL"] / sum(areas.values()) if total else 1.0
    detail = (f"{counts['SL']} SLVT, {counts['L']} LVT, {counts['R']} RVT of {total} placed standard cells "
              f"(taps, fill and decap aside): SLVT {100 * slvt:.1f}% of cells, {100 * area_share:.1f}% of their area")
    report.check("SLVT share within the revision target", slvt <= args.slvt_target, f"{detail}, target {100 * args.slvt_target:.0f}%")
    report.check("SLVT share within the requirement ceiling", slvt <= args.slvt_ceiling, f"{100 * slvt:.1f}%, ceiling {100 * args.slvt_ceiling:.0f}%")

    print(f"{'FAIL' if report.failed else 'PASS'}: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
