#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys
import tomllib

SETTINGS = ["tech_lef", "cell_lefs", "macro_lefs", "aspect_ratio", "core_margin",
            "regfile_channel", "ram_channel", "macro_edge_keepout", "signal_layers", "pin_groups",
            "scan_domains", "synchronizer_first_stage", "scan_enable_fanout", "utilization_target"]
TOLERANCE = 0.01
DBU = 1000


def read_settings(path):
    words = "\n".join(f'puts "{name}\\t[string map {{"\\n" " "}} [set {name}]]"' for name in SETTINGS)
    script = f"source {path}\n{words}\n"
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in text.splitlines():
        name, value = line.split("\t", 1)
        values[name] = value
    return values


def tcl_list(text):
    script = f"foreach word {{{text}}} {{ puts $word }}\n"
    return subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.splitlines()


def read_lefs(paths):
    cells = {}
    name = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                cells[name] = {"size": (0, 0), "block": False, "outputs": set(), "pins": set()}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (round(float(words[1]) * DBU), round(float(words[3]) * DBU))
            elif name and words[0] == "CLASS":
                cells[name]["block"] = words[1] == "BLOCK"
            elif name and words[0] == "PIN":
                pin = words[1]
                cells[name]["pins"].add(pin)
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                cells[name]["outputs"].add(pin)
    return cells


def def_sections(path):
    text = open(path).read()
    sections = {}
    for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        sections[section] = match.group(1) if match else ""
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    sections["DIEAREA"] = tuple(int(value) for value in die.groups())
    return sections


def read_def(path):
    sections = def_sections(path)
    components = {}
    for entry in sections["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, status, int(x), int(y), orient)
    pins = {}
    for entry in sections["PINS"].split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if match and place:
            pins[match.group(1).replace("\\", "")] = (match.group(2).replace("\\", ""), layer.group(1) if layer else "",
                                                    int(place.group(1)), int(place.group(2)))
    nets = {}
    for entry in re.split(r"^\s*-\s+", sections["NETS"], flags=re.M)[1:]:
        header = entry.split(None, 1)
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        nets[header[0].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in terms]
    return {"die": sections["DIEAREA"], "components": components, "pins": pins, "nets": nets,
            "special": sections["SPECIALNETS"]}


def bbox(component, cells):
    master, _, x, y, orient = component
    width, height = cells[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed += 0 if passed else 1


def keepouts(design, cells, settings, core):
    channel = {"fakeregfile_128x64": float(settings["regfile_channel"]), "fakeram_256x64": float(settings["ram_channel"])}
    edge = round(float(settings["macro_edge_keepout"]) * DBU)
    boxes = []
    for component in design["components"].values():
        master = component[0]
        if master not in channel:
            continue
        x0, y0, x1, y1 = bbox(component, cells)
        half = round(channel[master] * DBU / 2)
        if component[4] == "N":
            x0 -= half
            x1 += edge
        else:
            x1 += half
            x0 -= edge
        boxes.append((max(core[0], x0), max(core[1], y0 - edge), min(core[2], x1), min(core[3], y1 + edge)))
    return boxes


def trace_back(net, drivers, loads_of, cells, design, stop):
    seen = 0
    while seen < 64:
        driver = drivers.get(net)
        if driver is None or stop(driver):
            return driver
        inst, pin = driver
        master = design["components"][inst][0]
        inputs = [term for term in cells[master]["pins"] - cells[master]["outputs"] if term not in ("VDD", "VSS")]
        if not re.match(r"(BUF|INV|HB|CKINV|ICG)", master):
            return driver
        follow = "CLK" if master.startswith("ICG") else inputs[0]
        net = loads_of.get((inst, follow))
        seen += 1
    return None


def check_scan(design, cells, settings, phy_chains, report):
    drivers, net_of = {}, {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, ("", "", 0, 0))[0] and pin.startswith(("scan_in", "core_clk", "phy_clk", "scan_en")):
                    drivers[net] = ("PIN", pin)
            elif pin in cells[design["components"][inst][0]]["outputs"]:
                drivers[net] = (inst, pin)
    scan_flops = [name for name, component in design["components"].items() if component[0].startswith("SDF")]

    def is_flop(driver):
        return driver[0] == "PIN" or design["components"][driver[0]][0].startswith("SDF")

    def is_clock_root(driver):
        return driver[0] == "PIN" or driver[0].endswith("u_clock_mux")

    previous = {}
    for flop in scan_flops:
        driver = trace_back(net_of.get((flop, "SI")), drivers, net_of, cells, design, is_flop)
        previous[flop] = driver[1] if driver and driver[0] == "PIN" else (driver[0] if driver else None)
    following = {value: key for key, value in previous.items() if value}

    outputs = {}
    for port in design["pins"]:
        if port.startswith("scan_out"):
            driver = trace_back(design["pins"][port][0], drivers, net_of, cells, design, is_flop)
            outputs[port] = driver[0] if driver else None

    domains = {}
    for flop in scan_flops:
        root = trace_back(net_of.get((flop, "CLK")), drivers, net_of, cells, design, is_clock_root)
        if root is None:
            domains[flop] = "unclocked"
        else:
            domains[flop] = root[1] if root[0] == "PIN" else "lite_clk"

    chains = []
    for index in range(16):
        order, flop = [], following.get(f"scan_in[{index}]")
        while flop and len(order) <= len(scan_flops):
            order.append(flop)
            flop = following.get(flop)
        chains.append(order)
        ends = outputs.get(f"scan_out[{index}]")
        report.check(f"chain {index} ends at scan_out", bool(order) and ends == order[-1],
                     f"{len(order)} flops, last {order[-1] if order else None}, scan_out driven by {ends}")

    stitched = sum(len(order) for order in chains)
    report.check("every scan flop in a chain", stitched == len(scan_flops), f"{stitched} of {len(scan_flops)}")

    pattern = settings["synchronizer_first_stage"]
    allocation = tcl_list(settings["scan_domains"])
    expected = []
    for clock, count in zip(allocation[0::2], allocation[1::2]):
        expected += [clock] * int(count)
    for index, order in enumerate(chains):
        kinds = {domains[flop] for flop in order}
        report.check(f"chain {index} in one domain", kinds == {expected[index]}, f"{sorted(kinds)} against {expected[index]}")
        first_stages = [position for position, flop in enumerate(order) if fnmatch.fnmatchcase(flop, pattern)]
        report.check(f"chain {index} synchronizers", all(position + 1 < len(order) and
                     order[position + 1].startswith(order[position].rsplit("stage1", 1)[0]) for position in first_stages),
                     f"{len(first_stages)} first stages, each followed by its second stage")
    sdc_phy = sorted(index for index, clock in enumerate(expected) if clock == "phy_clk")
    report.check("phy chains as constrained", sdc_phy == sorted(phy_chains), f"settings {sdc_phy}, constraints {sorted(phy_chains)}")
    for clock in dict.fromkeys(expected):
        lengths = [len(order) for order, kind in zip(chains, expected) if kind == clock]
        mean = sum(lengths) / len(lengths)
        report.check(f"{clock} chain lengths", all(abs(length - mean) <= 0.25 * mean for length in lengths),
                     f"{lengths}, mean {mean:.1f}")

    fanout = int(settings["scan_enable_fanout"])
    heavy = [net for net, terms in design["nets"].items()
             if sum(1 for inst, pin in terms if pin == "SE") > 2 * fanout]
    report.check("scan_en buffered as a tree", not heavy, f"{len(heavy)} nets with over {2 * fanout} scan enable pins")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings")
    parser.add_argument("--limits")
    parser.add_argument("--scan-sdc")
    parser.add_argument("--start")
    parser.add_argument("--placed")
    parser.add_argument("--shift-macro", nargs=4, metavar=("MASTER", "MICRONS", "INPUT", "OUTPUT"))
    parser.add_argument("--spares", help="instance name pattern of spare cells, left out of the starting utilization")
    parser.add_argument("--base", help="DEF of a layout whose macro placement must be kept")
    args = parser.parse_args()

    if args.shift_macro:
        master, microns, source, target = args.shift_macro
        text = open(source).read()
        pattern = re.compile(rf"(-\s+\S+\s+{master}\s.*?\+\s+FIXED\s+\(\s*)(-?\d+)(\s)", re.S)
        text = pattern.sub(lambda match: f"{match.group(1)}{int(match.group(2)) + round(float(microns) * DBU)}{match.group(3)}", text, count=1)
        open(target, "w").write(text)
        return 0

    settings = read_settings(args.settings)
    limits = tomllib.load(open(args.limits, "rb"))
    lefs = [settings["tech_lef"]] + tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"])
    cells = read_lefs(lefs)
    report = Report()

    start = read_def(args.start)
    placed = read_def(args.placed)

    margin = round(float(settings["core_margin"]) * DBU)
    die = placed["die"]
    core = (margin, margin, die[2] - margin, die[3] - margin)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = float(settings["aspect_ratio"])
    report.check("outline", die[:2] == (0, 0) and start["die"] == die and abs(width / height - aspect) <= 0.01 * aspect,
                 f"core {width / DBU:.3f} x {height / DBU:.3f} um, ratio {width / height:.3f}, die {die[2] / DBU:.3f} x {die[3] / DBU:.3f} um")

    macros = {name: component for name, component in start["components"].items() if cells[component[0]]["block"]}
    macro_area = sum(area(bbox(component, cells)) for component in macros.values())
    blocked = union_area([bbox(component, cells) for component in macros.values()] + keepouts(start, cells, settings, core))
    standard = sum(area(bbox(component, cells)) for name, component in start["components"].items()
                   if not cells[component[0]]["block"] and not component[0].startswith(("FILLER", "DECAP"))
                   and not (args.spares and fnmatch.fnmatchcase(name, args.spares)))
    utilization = standard / (area(core) - blocked)
    if args.spares:
        spare_area = sum(area(bbox(component, cells)) for name, component in start["components"].items()
                         if fnmatch.fnmatchcase(name, args.spares))
        print(f"note: spares {args.spares} hold {spare_area / DBU ** 2:.1f} um2 and are left out of the starting utilization; "
              f"with them it is {(standard + spare_area) / (area(core) - blocked):.4f}")
        report.check("spares present", spare_area > 0, f"{spare_area / DBU ** 2:.1f} um2 of cells named {args.spares}")
    target = float(settings["utilization_target"])
    report.check("starting utilization", abs(utilization - target) <= TOLERANCE,
                 f"{utilization:.4f} ({standard / DBU ** 2:.0f} um2 of cells over {(area(core) - blocked) / DBU ** 2:.0f} um2; "
                 f"macros {macro_area / DBU ** 2:.0f} um2, keep-outs {(blocked - macro_area) / DBU ** 2:.0f} um2), target {target}")

    placed_macros = {name: component for name, component in placed["components"].items() if cells[component[0]]["block"]}
    regfiles = sorted((name for name, component in placed_macros.items() if component[0] == "fakeregfile_128x64"), key=natural)
    rams = sorted((name for name, component in placed_macros.items() if component[0] == "fakeram_256x64"), key=natural)
    report.check("macro count", len(regfiles) == 24 and len(rams) == 12, f"{len(regfiles)} regfiles, {len(rams)} RAMs")
    for name, component in placed_macros.items():
        box = bbox(component, cells)
        report.check(f"macro {name}", component[1] == "FIXED" and component[4] in ("N", "FN") and
                     core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3] and
                     component[3] % 48 == 0,
                     f"{component[1]} {component[4]} at ({component[2] / DBU:.3f}, {component[3] / DBU:.3f})")

    if args.base:
        kept = read_def(args.base)["components"]
        moved = [name for name in placed_macros if kept.get(name) != placed_macros[name]]
        report.check("macros as in the base", bool(placed_macros) and not moved,
                     f"{len(placed_macros) - len(moved)} of {len(placed_macros)} at the base's place and orientation"
                     + (f", such as {moved[:3]} moved" if moved else ""))

    for group, channel in ((regfiles, settings["regfile_channel"]), (rams, settings["ram_channel"])):
        gap = round(float(channel) * DBU)
        for name in group:
            master, _, x, y, orient = placed_macros[name]
            box = bbox(placed_macros[name], cells)
            if orient == "FN":
                partner = [other for other in group if placed_macros[other][4] == "N" and placed_macros[other][3] == y
                           and placed_macros[other][2] == box[2] + gap]
                report.check(f"pin channel of {name}", len(partner) == 1, f"faces {partner} across {gap / DBU:.3f} um")

    north = [0 <= core[3] - placed_macros[name][3] - cells["fakeregfile_128x64"]["size"][1] < 48 for name in regfiles[:12]]
    south = [placed_macros[name][3] == core[1] for name in regfiles[12:]]
    west = min(placed_macros[name][2] for name in regfiles) == core[0]
    report.check("regfile rows", all(north) and all(south) and west,
                 "banks 0-3 within a pin track of the north edge, banks 4-7 flush with the south edge, rows from the west edge")
    east = max(bbox(placed_macros[name], cells)[2] for name in rams) == core[2]
    half_a = min(placed_macros[name][3] for name in rams[:6]) >= max(placed_macros[name][3] for name in rams[6:]) - 42000
    report.check("report RAM column", east and half_a, "flush with the east edge, half A in the north")

    boxes = keepouts(placed, cells, settings, core)
    intruders = [name for name, component in placed["components"].items() if not cells[component[0]]["block"]
                 and any(overlap(bbox(component, cells), box) for box in boxes)]
    report.check("keep-outs", not intruders, f"{len(intruders)} cells inside, such as {intruders[:3]}")

    edges = {}
    groups = tcl_list(settings["pin_groups"])
    for group, edge, span, patterns in zip(groups[0::4], groups[1::4], groups[2::4], groups[3::4]):
        for pattern in tcl_list(patterns):
            for port in placed["pins"]:
                if fnmatch.fnmatchcase(port, pattern):
                    edges[port] = edge
    top_layer = limits["routing"]["top_layer"]
    layer_number = lambda layer: int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 99
    for port, (net, layer, x, y) in sorted(placed["pins"].items()):
        if port in ("VDD", "VSS"):
            continue
        side = min((x, "left"), (die[2] - x, "right"), (y, "bottom"), (die[3] - y, "top"))[1]
        report.check(f"pin {port}", edges.get(port) == side and layer_number(layer) <= layer_number(top_layer),
                     f"{side} on {layer}, table says {edges.get(port)}")

    signal_top = settings["signal_layers"].split("-")[1]
    report.check("signal routing layers", signal_top == top_layer, f"flow {settings['signal_layers']}, limit {top_layer}")
    supply_top = limits["routing"]["top_supply_layer"]
    report.check("supply pins", re.search(rf"\b{supply_top}\b", placed["special"]) is not None
                 and layer_number(supply_top) > layer_number(top_layer), f"grid reaches {supply_top}")

    phy_chains = [int(value) for value in re.search(r"set phy_chains \{([\d ]*)\}", open(args.scan_sdc).read()).group(1).split()]
    check_scan(placed, cells, settings, phy_chains, report)

    print(f"{'FAIL' if report.failed else 'PASS'}: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
