#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

GROUPS = [
    "CORDIC recurrence",
    "Gram multiply-add",
    "scaler",
    "crossbar and bank read",
    "ingest",
    "ports",
    "other",
]

REGFILE = "fakeregfile_128x64"
MACROS = (REGFILE, "fakeram_256x64")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# cause thresholds, at SS
DEEP_PATH_CELLS = 15
SLOW_VT_SHARE = 0.4
WIRE_SHARE = 0.15
LONG_NET_UM = 40.0
HIGH_FANOUT = 16
WEAK_DRIVER_SLEW_PS = 60.0
MACRO_SHARE = 0.25
SKEW_PS = 15.0
MAIN_STAGE_PS = 30.0

PIN_LINE = re.compile(r"^(?P<numbers>[\s\d.-]+?) (?P<edge>[\^v]) (?P<pin>\S+) \((?P<cell>[^)]+)\)$")
SLACK_LINE = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
SUMMARY_LINE = re.compile(r"(corner|stage) (\S+)|(period|lite_period|setup_limit|hold_limit|changed|lvt|rvt|slvt"
                          r"|worst slack max|worst slack min|tns max|tns min) (-?[\d.]+)")
SUMMARY_KEYS = ("corner", "period", "lite_period", "setup_limit", "hold_limit", "worst slack max",
                "worst slack min", "tns max", "tns min", "lvt", "rvt", "slvt")


class PlanError(Exception):
    pass


def ps(seconds):
    return seconds * 1e12


def flavour(cell):
    if cell in MACROS:
        return "macro"
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return FLAVOURS[match.group(1)] if match else "-"


def short_cell(cell):
    return re.sub(r"_ASAP7_75t_(SL|L|R)$", "", cell)


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def read_summary(path):
    if not path.exists():
        raise PlanError(f"{path}: missing")
    summary = {}
    for line in path.read_text().splitlines():
        match = SUMMARY_LINE.fullmatch(line)
        if not match:
            raise PlanError(f"{path}: cannot read '{line}'")
        if match.group(1):
            summary[match.group(1)] = match.group(2)
        else:
            summary[match.group(3)] = float(match.group(4))
    for key in SUMMARY_KEYS:
        if key not in summary:
            raise PlanError(f"{path}: no '{key}' line")
    return summary


def read_text_report(path):
    # each path's endpoint, slack and pins with their time, fanout and slew, in report order
    paths = []
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint: "):
            paths.append({"end": None, "slack": None, "pins": []})
            continue
        if not paths:
            if line.strip() and line.strip() != "No paths found.":
                raise PlanError(f"{path}: cannot read '{line}'")
            continue
        if line.startswith("Endpoint: "):
            paths[-1]["end"] = line.split()[1]
            continue
        match = SLACK_LINE.match(line)
        if match:
            if paths[-1]["slack"] is not None:
                raise PlanError(f"{path}: two slack lines in the path to {paths[-1]['end']}")
            paths[-1]["slack"] = float(match.group(1))
            continue
        match = PIN_LINE.match(line)
        if match:
            numbers = [float(number) for number in match.group("numbers").split()]
            if len(numbers) == 5:
                fanout, _, slew, _, time = numbers
            elif len(numbers) == 3:
                fanout, (slew, _, time) = None, numbers
            else:
                raise PlanError(f"{path}: cannot read '{line}'")
            paths[-1]["pins"].append((match.group("pin"), time, fanout, slew))
    for entry in paths:
        if entry["end"] is None or entry["slack"] is None:
            raise PlanError(f"{path}: a path without its endpoint or slack")
    return paths


class TimingPath:
    # json gives the points and their places, the text report the times, fanouts and slews to 0.01 ps
    def __init__(self, check, text, kind):
        self.kind = kind
        self.start = check["startpoint"]
        self.end = check["endpoint"]
        self.slack = text["slack"]
        if abs(ps(check["slack"]) - self.slack) > max(0.006, 1e-3 * abs(self.slack)):
            raise PlanError(f"slack of {self.end} is {ps(check['slack']):.3f} in json and {self.slack} in text")
        self.clock = check.get("target_clock", check.get("source_clock", "-"))
        points = check["source_path"]
        if not points:
            raise PlanError(f"{self.end}: path without points")
        pins = text["pins"]
        names = [pin[0] for pin in pins]
        if points[0]["pin"] not in names:
            raise PlanError(f"{self.end}: startpoint {points[0]['pin']} not in the text report")
        first = names.index(points[0]["pin"])
        for offset, point in enumerate(points):
            if first + offset >= len(pins) or pins[first + offset][0] != point["pin"]:
                raise PlanError(f"{self.end}: json and text paths part at {point['pin']}")
            _, point["time"], point["fanout"], point["slew_ps"] = pins[first + offset]
        self.start_cell = points[0]["cell"]
        self.end_cell = points[-1]["cell"]
        self.start_is_port = points[0]["instance"] == ""
        self.end_is_port = points[-1]["instance"] == ""
        self.stages = self.read_stages(points)
        self.clock_to_output = 0.0
        if not self.start_is_port and first > 0:
            self.clock_to_output = points[0]["time"] - pins[first - 1][1]
        launch = check.get("source_clock_path") or []
        capture = check.get("target_clock_path") or []
        self.skew = 0.0
        if launch and capture:
            self.skew = ps(launch[-1]["arrival"] - capture[-1]["arrival"] - check.get("crpr", 0.0))
            if kind == "hold":
                self.skew = -self.skew
        self.data_delay = points[-1]["time"] - points[0]["time"] + self.clock_to_output
        self.group = group_of(self)

    @staticmethod
    def read_stages(points):
        # consecutive points on one instance are one cell; the step into its first pin is the wire
        stages = []
        previous = points[0]
        index = 1
        while index < len(points):
            first = points[index]
            last = first
            while first["instance"] and index + 1 < len(points) and points[index + 1]["instance"] == first["instance"]:
                index += 1
                last = points[index]
            stages.append({
                "instance": first["instance"] or first["pin"],
                "cell": first["cell"],
                "flavour": flavour(first["cell"]),
                "cell_delay": last["time"] - first["time"],
                "wire_delay": first["time"] - previous["time"],
                "wire_um": 1e6 * (abs(first["x"] - previous["x"]) + abs(first["y"] - previous["y"])),
                "fanout": int(last["fanout"] or 1),
                "slew": last["slew_ps"],
                "pin": last["pin"],
            })
            previous = last
            index += 1
        return stages

    @property
    def cells(self):
        # the cells between the registers, the endpoint's own cell aside
        return self.stages[:-1]

    @property
    def start_instance(self):
        return instance_of(self.start)

    @property
    def end_instance(self):
        return instance_of(self.end)


def group_of(path):
    if path.start_is_port or path.end_is_port:
        return "ports"
    end = path.end_instance
    if path.start_cell == REGFILE or end.startswith("u_crossbar.") \
            or (path.end_cell == REGFILE and path.clock == "core_clk"):
        return "crossbar and bank read"
    if re.match(r"lane\[\d+\]\.u_lane\.u_engine[01]\.", end):
        return "CORDIC recurrence"
    if re.match(r"lane\[\d+\]\.u_lane\.u_gram\.", end):
        return "Gram multiply-add"
    if end.startswith("u_scaler."):
        return "scaler"
    if end.startswith("u_ingest.") or (path.end_cell == REGFILE and path.clock == "phy_clk"):
        return "ingest"
    return "other"


def causes(path):
    found = []
    cell_delay = sum(stage["cell_delay"] for stage in path.cells) + path.clock_to_output
    wire_delay = sum(stage["wire_delay"] for stage in path.stages)
    slow_delay = sum(stage["cell_delay"] for stage in path.cells if stage["flavour"] in ("LVT", "RVT"))
    if path.start_is_port or path.end_is_port:
        found.append("port budget")
    if path.start_cell in MACROS and path.clock_to_output > MACRO_SHARE * path.data_delay:
        found.append(f"macro clock-to-out ({path.clock_to_output:.0f} ps)")
    if len(path.cells) > DEEP_PATH_CELLS:
        found.append(f"long logic depth ({len(path.cells)} cells)")
    if cell_delay and slow_delay > SLOW_VT_SHARE * cell_delay:
        found.append(f"slow Vt ({slow_delay:.0f} ps in LVT and RVT cells)")
    longest = max((stage["wire_um"] for stage in path.stages), default=0.0)
    if wire_delay > WIRE_SHARE * path.data_delay or longest > LONG_NET_UM:
        found.append(f"long wires ({wire_delay:.0f} ps, longest net {longest:.0f} um)")
    fanout = max((stage["fanout"] for stage in path.cells), default=0)
    if fanout >= HIGH_FANOUT:
        found.append(f"high fanout ({fanout})")
    weak = [stage for stage in path.cells if stage["slew"] > WEAK_DRIVER_SLEW_PS]
    if weak:
        outputs = "output" if len(weak) == 1 else "outputs"
        found.append(f"weak drivers ({len(weak)} {outputs} over {WEAK_DRIVER_SLEW_PS:.0f} ps slew)")
    if path.skew > SKEW_PS:
        found.append(f"clock skew ({path.skew:.0f} ps)")
    # hold repair names its buffers hold*, and each one on a setup path costs a stage
    padding = [stage for stage in path.cells if stage["instance"].startswith("hold")]
    if padding and path.kind == "setup":
        delay = sum(stage["cell_delay"] + stage["wire_delay"] for stage in padding)
        found.append(f"hold buffers ({len(padding)}, {delay:.0f} ps)")
    return found


def load_reports(prefix, check, summary):
    json_path = Path(f"{prefix}_{check}.json")
    text_path = Path(f"{prefix}_{check}.rpt")
    for path in (json_path, text_path):
        if not path.exists():
            raise PlanError(f"{path}: missing")
    try:
        checks = json.loads(json_path.read_text())["checks"]
    except (ValueError, KeyError) as error:
        raise PlanError(f"{json_path}: {error}")
    text_paths = read_text_report(text_path)
    if len(text_paths) != len(checks):
        raise PlanError(f"{prefix}: {len(checks)} {check} paths in json against {len(text_paths)} in text")
    paths = {}
    for entry, text in zip(checks, text_paths):
        try:
            path = TimingPath(entry, text, check)
        except KeyError as error:
            raise PlanError(f"{json_path}: no {error} in the path to {entry.get('endpoint')}")
        if text["end"] not in (path.end, path.end_instance):
            raise PlanError(f"{prefix}: json endpoint {path.end} against {text['end']} in text")
        if path.end not in paths or path.slack < paths[path.end].slack:
            paths[path.end] = path

    # the lists must hold every endpoint under the limit, and only those
    limit = summary["setup_limit" if check == "setup" else "hold_limit"]
    worst = summary["worst slack max" if check == "setup" else "worst slack min"]
    if worst < limit and not paths:
        raise PlanError(f"{prefix}: worst {check} slack {worst} is under {limit} but no path was reported")
    if paths and abs(min(path.slack for path in paths.values()) - worst) > 0.006:
        raise PlanError(f"{prefix}: worst {check} slack {worst} is not among the reported paths")
    if any(path.slack > limit + 0.006 for path in paths.values()):
        raise PlanError(f"{prefix}: a {check} path over the limit {limit}")
    return paths


def load_session(reports, corner, period, trial=False):
    prefix = reports / (f"{corner}_{period:.1f}" + ("_trial" if trial else ""))
    summary = read_summary(Path(f"{prefix}_summary.txt"))
    if summary["corner"] != corner or abs(summary["period"] - period) > 0.05:
        raise PlanError(f"{prefix}: {summary['corner']} at {summary['period']} ps where {corner} at {period} was asked")
    if trial != ("changed" in summary):
        raise PlanError(f"{prefix}: trial and plain sessions mixed up")
    return summary, load_reports(prefix, "setup", summary), load_reports(prefix, "hold", summary)


def under(paths, limit):
    return {end: path for end, path in paths.items() if path.slack < limit}


def by_group(paths):
    groups = {group: [] for group in GROUPS}
    for path in paths.values():
        groups[path.group].append(path)
    for members in groups.values():
        members.sort(key=lambda path: path.slack)
    return groups


def swap_list(paths):
    # every LVT and RVT cell of the data paths, launching register included, to its SLVT twin
    changes = {}
    for path in paths.values():
        cells = [dict(instance=stage["instance"], cell=stage["cell"], flavour=stage["flavour"]) for stage in path.cells]
        if not path.start_is_port and path.start_cell not in MACROS:
            cells.append(dict(instance=path.start_instance, cell=path.start_cell, flavour=flavour(path.start_cell)))
        for cell in cells:
            if cell["flavour"] in ("LVT", "RVT"):
                changes[cell["instance"]] = re.sub(r"_(L|R)$", "_SL", cell["cell"])
    return changes


def write_changes(path, changes):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as out:
        for instance in sorted(changes):
            out.write(f"{{{instance}}} {changes[instance]}\n")


def table(header, rows):
    # a simple table, one row a line; an empty first cell would join its row to the one above
    cells = [[str(cell) if str(cell) else "-" for cell in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def name(text):
    return f"``{text}``"


def slack_text(value):
    return f"{value:+.2f}"


def sessions_table(sessions):
    rows = []
    for (corner, period), (summary, _, _) in sessions.items():
        rows.append([
            "SS" if corner == "slow" else "FF",
            f"{summary['period']:.1f}",
            f"{summary['lite_period']:.1f}",
            slack_text(summary["worst slack max"]),
            f"{summary['tns max']:.2f}",
            slack_text(summary["worst slack min"]),
            f"{summary['setup_limit']:.1f}",
            f"{summary['hold_limit']:.1f}",
        ])
    return table(["corner", "core_clk (ps)", "lite_clk (ps)", "worst setup (ps)", "setup TNS (ps)",
                  "worst hold (ps)", "setup paths listed under (ps)", "hold paths listed under (ps)"], rows)


def groups_table(failing, base_list, within_margin, shift, args):
    failing_groups = by_group(failing)
    base_groups = by_group(base_list)
    margin_groups = by_group(within_margin)
    rows = []
    for group in GROUPS:
        row = [group]
        for members in (failing_groups[group], base_groups[group], margin_groups[group]):
            row.append(len(members))
            row.append(slack_text(members[0].slack) if members else "")
        rows.append(row)
    rows.append(["all", len(failing), "", len(base_list), "", len(within_margin), ""])
    return table(["group", f"under 0 at {args.eco_period} ps", "worst",
                  f"under {shift:.1f} at {args.base_period} ps", "worst",
                  f"under +{args.margin:.0f} at {args.eco_period} ps", "worst"], rows)


def comparison_text(failing, base_list, within_margin, base_margin, shift, margin):
    both = sorted(set(failing) & set(base_list))
    differences = [base_list[end].slack - failing[end].slack for end in both]
    text = (f"{len(failing)} endpoints are under 0 ps at the ECO period and {len(base_list)} under {shift:.1f} ps at "
            f"the base period, {len(both)} of them in both lists.")
    if differences:
        text += f" Their slack moves by {min(differences):.2f} to {max(differences):.2f} ps between the periods."
    for label, ends in (("Only at the ECO period", set(failing) - set(base_list)),
                        ("Only at the base period", set(base_list) - set(failing))):
        if ends:
            text += f" {label}: " + ", ".join(name(end) for end in sorted(ends)) + "."
    text += (f" With the round's margin, {len(within_margin)} endpoints are under +{margin:.0f} ps at the ECO period "
             f"and {len(base_margin)} under {shift + margin:.1f} ps at the base period.")
    for label, ends, paths in (("only at the ECO period", set(within_margin) - set(base_margin), within_margin),
                               ("only at the base period", set(base_margin) - set(within_margin), base_margin)):
        for group, members in by_group({end: paths[end] for end in ends}).items():
            if members:
                text += (f" {len(members)} in the group {group} are {label}, at {members[0].slack:+.2f} to "
                         f"{members[-1].slack:+.2f} ps there.")
    return text + "\n"


def endpoint_table(failing, base_list, base_setup):
    rows = []
    for end in sorted(set(failing) | set(base_list), key=lambda end: (failing.get(end) or base_list[end]).slack):
        path = failing.get(end) or base_list[end]
        eco_slack = slack_text(failing[end].slack) if end in failing else "not listed"
        base_slack = slack_text(base_setup[end].slack) if end in base_setup else "not listed"
        rows.append([name(path.end), name(path.start), path.group, eco_slack, base_slack])
    return table(["endpoint", "startpoint", "group", "slack at ECO period (ps)", "slack at base period (ps)"], rows)


def worst_paths_table(paths):
    rows = []
    for group, members in by_group(paths).items():
        if not members:
            continue
        path = members[0]
        cell_delay = sum(stage["cell_delay"] for stage in path.cells) + path.clock_to_output
        wire_delay = sum(stage["wire_delay"] for stage in path.stages)
        rows.append([group, name(path.start), name(path.end), slack_text(path.slack), len(path.cells),
                     f"{cell_delay:.0f} / {wire_delay:.0f}", f"{path.skew:.1f}", "; ".join(causes(path))])
    return table(["group", "startpoint", "endpoint", "slack (ps)", "cells", "cell / wire delay (ps)",
                  "skew less CRPR (ps)", "cause"], rows)


def stages_tables(paths):
    out = []
    for group, members in by_group(paths).items():
        if not members:
            continue
        path = members[0]
        rows = []
        if not path.start_is_port:
            rows.append([name(path.start), short_cell(path.start_cell), flavour(path.start_cell),
                         f"{path.clock_to_output:.1f}", "", "", ""])
        others = 0
        other_delay = 0.0
        for stage in path.cells:
            if stage["cell_delay"] + stage["wire_delay"] < MAIN_STAGE_PS:
                others += 1
                other_delay += stage["cell_delay"] + stage["wire_delay"]
                continue
            rows.append([name(stage["pin"]), short_cell(stage["cell"]), stage["flavour"], f"{stage['cell_delay']:.1f}",
                         f"{stage['wire_delay']:.1f}", f"{stage['wire_um']:.1f}", stage["fanout"]])
        rows.append([f"{others} other cells", "", "", f"{other_delay:.1f} with their wires", "", "", ""])
        end = path.stages[-1]
        rows.append([name(path.end), short_cell(end["cell"]), end["flavour"], "", f"{end['wire_delay']:.1f}",
                     f"{end['wire_um']:.1f}", ""])
        out.append(f"{group}, slack {slack_text(path.slack)} ps at SS:\n\n")
        out.append(table(["pin", "cell", "Vt", "cell delay (ps)", "wire delay (ps)", "wire (um)", "fanout"], rows))
        out.append("\n")
    return "".join(out)


def hold_table(sessions, periods, limit):
    every = [(corner, period) for corner in ("fast", "slow") for period in periods]
    columns = [column for column in every if under(sessions[column][2], limit)]
    listed = {}
    for column in columns:
        for end, path in under(sessions[column][2], limit).items():
            listed.setdefault(end, path)

    def label(column):
        return f"{'FF' if column[0] == 'fast' else 'SS'} {column[1]:.1f}"

    def place(column):
        return f"{'FF' if column[0] == 'fast' else 'SS'} and {column[1]:.1f}"

    same = all(
        {end: round(path.slack, 2) for end, path in sessions[(corner, periods[0])][2].items()}
        == {end: round(path.slack, 2) for end, path in sessions[(corner, periods[1])][2].items()}
        for corner in ("fast", "slow"))
    scan_inputs = sum(1 for end in listed if end.endswith("/SI"))
    counts = [len(under(sessions[column][2], limit)) for column in every]
    text = (f"{counts[0]} endpoints have under {limit:.0f} ps of hold slack at {place(every[0])} ps, "
            + ", ".join(f"{count} at {place(column)} ps" for count, column in zip(counts[1:-1], every[1:-1]))
            + f" and {counts[-1]} at {place(every[-1])} ps. "
            + ("The lists and slacks are the same at both periods. " if same
               else "The lists or slacks differ between the periods. ")
            + f"{scan_inputs} of the {len(listed)} endpoints are scan inputs (SI).\n\n")
    if not listed:
        return text
    rows = []
    for end in sorted(listed, key=lambda end: listed[end].slack):
        path = listed[end]
        row = [name(path.end), name(path.start), path.group, path.clock]
        for column in columns:
            holds = sessions[column][2]
            row.append(slack_text(holds[end].slack) if end in holds else f"over {limit:.0f}")
        rows.append(row)
    header = ["endpoint", "startpoint", "group", "clock"] + [f"{label(column)} (ps)" for column in columns]
    return text + table(header, rows)


def plan_table(within_margin, trial_setup, changes, trial_summary, cells, budget, args):
    # Vt first; only a path with no LVT or RVT cell left is sized or buffered
    rows = []
    members_by_group = by_group(within_margin)
    left_by_group = by_group(under(trial_setup, args.margin))
    further_all = {}
    moves_all = set()
    for group in GROUPS:
        members = members_by_group[group]
        left = left_by_group[group]
        if not members and not left:
            continue
        swaps = swap_list({path.end: path for path in members})
        further = {instance: cell for instance, cell in swap_list({path.end: path for path in left}).items()
                   if instance not in changes}
        moves = set()
        for path in left:
            if any(stage["flavour"] in ("LVT", "RVT") for stage in path.cells):
                continue
            moves |= {stage["instance"] for stage in path.cells
                      if stage["slew"] > WEAK_DRIVER_SLEW_PS or stage["fanout"] >= HIGH_FANOUT
                      or stage["wire_um"] > LONG_NET_UM}
        fix = "Vt swap to SLVT" if swaps or further else ""
        if moves:
            fix += ", then sizing or buffering" if fix else "sizing or buffering"
        further_all.update(further)
        moves_all |= moves
        rows.append([group, len(members), fix, len(swaps), len(left),
                     slack_text(left[0].slack) if left else f"over +{args.margin:.0f}", len(further), len(moves)])
    rows.append(["all", len(within_margin), "", len(changes), len(under(trial_setup, args.margin)), "",
                 len(further_all), len(moves_all)])
    text = table(["group", f"endpoints under +{args.margin:.0f} ps", "fix", "cells to SLVT (in place)",
                  f"under +{args.margin:.0f} ps after the swaps", "worst after the swaps (ps)",
                  "further cells to SLVT", "added or moved, at most"], rows)
    slvt = trial_summary["slvt"] + len(further_all)
    if slvt > args.slvt_ceiling * cells:
        raise PlanError(f"the plan takes SLVT to {slvt:.0f} cells, over {args.slvt_ceiling:.0%}")
    text += (f"\nThe plan is expected to end with {slvt:,.0f} SLVT cells of {cells:,} ({100.0 * slvt / cells:.1f}%, "
             f"against a ceiling of {100.0 * args.slvt_ceiling:.0f}%) and {len(moves_all)} added or moved instances "
             f"of the {budget:,} allowed. The {len(changes) + len(further_all):,} cells swapped in place are counted "
             f"apart.\n")
    return text


def trial_table(before, after, hold_before, hold_after, base_hold, trial_hold, failing, within_margin,
                trial_setup, cells, budget, args):
    def share(count):
        return f"{count:,.0f} ({100.0 * count / cells:.1f}%)"

    if after["lvt"] + after["rvt"] + after["slvt"] != cells:
        raise PlanError("the trial changed the cell count")
    rows = [
        ["worst setup at SS, ECO period (ps)", slack_text(before["worst slack max"]),
         slack_text(after["worst slack max"])],
        ["setup TNS at SS, ECO period (ps)", f"{before['tns max']:.2f}", f"{after['tns max']:.2f}"],
        ["setup endpoints under 0 ps", len(failing), len(under(trial_setup, 0.0))],
        [f"setup endpoints under +{args.margin:.0f} ps", len(within_margin), len(under(trial_setup, args.margin))],
        ["worst hold at SS (ps)", slack_text(before["worst slack min"]), slack_text(after["worst slack min"])],
        ["worst hold at FF (ps)", slack_text(hold_before["worst slack min"]),
         slack_text(hold_after["worst slack min"])],
        [f"hold endpoints under {args.hold_limit:.0f} ps at FF", len(under(base_hold, args.hold_limit)),
         len(under(trial_hold, args.hold_limit))],
        ["SLVT cells", share(before["slvt"]), share(after["slvt"])],
        ["cells added or moved", "0", f"0 of {budget:,}"],
    ]
    text = table(["figure", "base", "after the swaps"], rows)

    left = under(trial_setup, args.margin)
    if left:
        text += f"\nSetup endpoints under +{args.margin:.0f} ps after the swaps:\n\n"
        text += table(["endpoint", "startpoint", "group", "slack (ps)", "cause"],
                      [[name(path.end), name(path.start), path.group, slack_text(path.slack), "; ".join(causes(path))]
                       for path in sorted(left.values(), key=lambda path: path.slack)])
    new_holds = {end: path for end, path in under(trial_hold, args.hold_limit).items()
                 if end not in under(base_hold, args.hold_limit)}
    if new_holds:
        text += f"\nHold endpoints at FF that the swaps took under {args.hold_limit:.0f} ps:\n\n"
        text += table(["endpoint", "startpoint", "group", "slack (ps)"],
                      [[name(path.end), name(path.start), path.group, slack_text(path.slack)]
                       for path in sorted(new_holds.values(), key=lambda path: path.slack)])
    return text


def round_tables(args):
    # what a round left: setup endpoints by group, the worst path of each, and hold under the limit at both corners
    sessions = {corner: load_session(args.reports, corner, args.eco_period) for corner in ("slow", "fast")}
    setup = sessions["slow"][1]
    rows = []
    for group, members in by_group(under(setup, args.margin)).items():
        failing = [path for path in members if path.slack < 0.0]
        rows.append([group, len(failing), slack_text(failing[0].slack) if failing else "",
                     len(members), slack_text(members[0].slack) if members else ""])
    rows.append(["all", len(under(setup, 0.0)), "", len(under(setup, args.margin)), ""])
    text = "setup endpoints by group\n------------------------\n\n"
    text += table(["group", f"under 0 at {args.eco_period} ps", "worst", f"under +{args.margin:.0f} ps", "worst"], rows)
    text += "\nworst path of each group\n------------------------\n\n"
    text += worst_paths_table(under(setup, args.margin)) if under(setup, args.margin) else "No endpoint is listed.\n"
    text += "\nhold endpoints\n--------------\n\n"
    for corner in ("fast", "slow"):
        summary, _, hold = sessions[corner]
        listed = under(hold, args.hold_limit)
        label = "FF" if corner == "fast" else "SS"
        text += (f"{label}: worst hold {slack_text(summary['worst slack min'])} ps, {len(listed)} endpoints under "
                 f"{args.hold_limit:.0f} ps, {sum(1 for end in listed if end.endswith('/SI'))} of them scan inputs.\n")
    for corner in ("slow", "fast"):
        summary = sessions[corner][0]
        text += (f"{'SS' if corner == 'slow' else 'FF'}: worst setup {slack_text(summary['worst slack max'])} ps, "
                 f"setup TNS {summary['tns max']:.2f} ps, SLVT {summary['slvt']:.0f} of "
                 f"{summary['lvt'] + summary['rvt'] + summary['slvt']:.0f} cells.\n")
    if not args.tables:
        raise PlanError("--round needs --tables")
    args.tables.parent.mkdir(parents=True, exist_ok=True)
    args.tables.write_text(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description="ECO work list from the timing reports of eco/plan.tcl")
    parser.add_argument("--reports", type=Path, required=True)
    parser.add_argument("--base-period", type=float, required=True)
    parser.add_argument("--eco-period", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True, help="setup margin of an ECO round, ps")
    parser.add_argument("--hold-limit", type=float, default=10.0)
    parser.add_argument("--budget-share", type=float, default=0.04)
    parser.add_argument("--slvt-ceiling", type=float, default=0.32)
    parser.add_argument("--changes", type=Path, help="SLVT swaps to write, one instance a line")
    parser.add_argument("--tables", type=Path, help="tables to write, after a trial of the swaps")
    parser.add_argument("--all-changes", type=Path, help="the swaps with those that the trial still asks for")
    parser.add_argument("--round", action="store_true",
                        help="tables of a round's result, from sessions at the ECO period alone")
    args = parser.parse_args()
    if args.round:
        return round_tables(args)
    if not args.changes:
        raise PlanError("--changes is needed for a work list")

    shift = round(args.base_period - args.eco_period, 3)
    periods = (args.base_period, args.eco_period)
    sessions = {}
    for corner, period in (("slow", args.eco_period), ("slow", args.base_period),
                           ("fast", args.base_period), ("fast", args.eco_period)):
        sessions[corner, period] = load_session(args.reports, corner, period)
    eco_summary, eco_setup, _ = sessions["slow", args.eco_period]
    base_summary, base_setup, _ = sessions["slow", args.base_period]
    if eco_summary["setup_limit"] < args.margin - 0.001 or base_summary["setup_limit"] < shift + args.margin - 0.001:
        raise PlanError(f"setup paths were listed under {eco_summary['setup_limit']} and {base_summary['setup_limit']} "
                        f"ps, which must be at least {args.margin} and {shift + args.margin}")
    for summary, _, _ in sessions.values():
        if summary["hold_limit"] < args.hold_limit:
            raise PlanError(f"hold paths were listed under {summary['hold_limit']} ps, not {args.hold_limit}")

    failing = under(eco_setup, 0.0)
    base_list = under(base_setup, shift)
    within_margin = under(eco_setup, args.margin)
    changes = swap_list(within_margin)
    write_changes(args.changes, changes)
    print(f"plan: {len(failing)} setup endpoints under 0 ps at {args.eco_period} ps, {len(base_list)} under {shift} ps "
          f"at {args.base_period} ps, {len(within_margin)} under {args.margin} ps; {len(changes)} cells to SLVT")
    if not args.tables:
        return 0

    trial_summary, trial_setup, _ = load_session(args.reports, "slow", args.eco_period, trial=True)
    trial_hold_summary, _, trial_hold = load_session(args.reports, "fast", args.eco_period, trial=True)
    for summary in (trial_summary, trial_hold_summary):
        if summary["changed"] != len(changes):
            raise PlanError(f"the trial changed {summary['changed']:.0f} cells, the list holds {len(changes)}")

    if args.all_changes:
        write_changes(args.all_changes, {**swap_list(under(trial_setup, args.margin)), **changes})

    cells = int(eco_summary["lvt"] + eco_summary["rvt"] + eco_summary["slvt"])
    budget = int(args.budget_share * cells)
    sections = [
        ("sessions", sessions_table(sessions)),
        ("setup endpoints by group", groups_table(failing, base_list, within_margin, shift, args)),
        ("comparison", comparison_text(failing, base_list, within_margin, under(base_setup, shift + args.margin),
                                       shift, args.margin)),
        ("setup endpoints", endpoint_table(failing, base_list, base_setup)),
        ("worst path of each group", worst_paths_table(within_margin)),
        ("main stages", stages_tables(within_margin)),
        ("hold endpoints", hold_table(sessions, periods, args.hold_limit)),
        ("plan", plan_table(within_margin, trial_setup, changes, trial_summary, cells, budget, args)),
        ("trial", trial_table(eco_summary, trial_summary, sessions["fast", args.eco_period][0], trial_hold_summary,
                              sessions["fast", args.eco_period][2], trial_hold, failing, within_margin, trial_setup,
                              cells, budget, args)),
    ]
    text = ""
    for title, body in sections:
        text += f"{title}\n{'-' * len(title)}\n\n{body}\n"
    args.tables.parent.mkdir(parents=True, exist_ok=True)
    args.tables.write_text(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PlanError as error:
        print(f"plan: {error}", file=sys.stderr)
        sys.exit(1)
