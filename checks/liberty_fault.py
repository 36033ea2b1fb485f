#!/usr/bin/env python3
"""Planted faults for the read-back of the hand-off timing models.

--slow-clock-to-output SLOW FAST OUTPUT writes the fast model with the slow model's clock-to-output delays
(the cell_rise and cell_fall tables of every rising_edge or falling_edge arc, with the slow model's table
templates), as a timing model written with several corners loaded would carry them. The two models must list
the same pins and arcs in the same order.
"""
import argparse
import bisect
import re
import sys
from pathlib import Path

TABLE = re.compile(r"(cell_(?:rise|fall))\s*\(([^)]*)\)\s*\{\s*values\(([^;]*)\);")
PIN = re.compile(r"\b(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{")
TEMPLATE = re.compile(r"lu_table_template\s*\(\s*(\w+)\s*\)(\s*\{[^}]*\})")
CLOCK_TO_OUTPUT = {"rising_edge", "falling_edge"}
SLOW_PREFIX = "slow_"


def group_end(text, start):
    """Index just after the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"group at character {start} has no end")


def arcs(text):
    """Each timing group: its pin, related pin, timing type, sdf_cond, and its delay tables as match objects."""
    pins = [(match.start(), match.group(1)) for match in PIN.finditer(text)]
    starts = [start for start, _ in pins]
    found = []
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        end = group_end(text, match.end() - 1)
        body = text[match.start():end]
        owner = bisect.bisect_right(starts, match.start()) - 1
        if owner < 0:
            raise ValueError(f"timing group at character {match.start()} lies outside any pin")
        related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?\s*;", body)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
        condition = re.search(r"sdf_cond\s*:\s*([^;]+);", body)
        found.append({
            "key": (pins[owner][1], related.group(1) if related else "", kind.group(1) if kind else "combinational",
                    condition.group(1).strip() if condition else ""),
            "offset": match.start(),
            "tables": [table for table in TABLE.finditer(body)],
        })
    return found


def slow_clock_to_output(slow_text, fast_text):
    slow_arcs = arcs(slow_text)
    fast_arcs = arcs(fast_text)
    if [arc["key"] for arc in slow_arcs] != [arc["key"] for arc in fast_arcs]:
        raise ValueError("the two models do not list the same arcs in the same order")
    edits = []
    for slow, fast in zip(slow_arcs, fast_arcs):
        if slow["key"][2] not in CLOCK_TO_OUTPUT:
            continue
        # the corners index their tables on templates of their own, so each table is taken whole, with its
        # template under the name that the slow model's templates carry here
        slow_tables = {table.group(1): table for table in slow["tables"]}
        for table in fast["tables"]:
            name = table.group(1)
            if name not in slow_tables:
                raise ValueError(f"{fast['key']} has {name} in the fast model only")
            source = slow_tables[name]
            edits.append((fast["offset"] + table.start(), fast["offset"] + table.end(),
                          f"{name}({SLOW_PREFIX}{source.group(2).strip()}) {{\n values({source.group(3)});"))
    if not edits:
        raise ValueError("no clock-to-output table in the fast model")
    templates = list(TEMPLATE.finditer(fast_text))
    slow_templates = list(TEMPLATE.finditer(slow_text))
    if not templates or not slow_templates:
        raise ValueError("a model has no table template")
    copies = "".join(f"\n  lu_table_template({SLOW_PREFIX}{template.group(1)}){template.group(2)}"
                     for template in slow_templates)
    edits.insert(0, (templates[-1].end(), templates[-1].end(), copies))
    edited = len(edits) - 1
    pieces = []
    position = 0
    for start, end, values in edits:
        pieces.append(fast_text[position:start])
        pieces.append(values)
        position = end
    pieces.append(fast_text[position:])
    tables = sum(len(arc["tables"]) for arc in fast_arcs)
    return "".join(pieces), edited, tables


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--slow-clock-to-output", nargs=3, metavar=("SLOW", "FAST", "OUTPUT"), required=True)
    args = parser.parse_args()
    slow, fast, target = args.slow_clock_to_output
    try:
        text, edited, tables = slow_clock_to_output(Path(slow).read_text(), Path(fast).read_text())
    except ValueError as error:
        print(f"liberty_fault: {error}", file=sys.stderr)
        return 1
    Path(target).write_text(text)
    print(f"{edited} clock-to-output tables of {tables} delay tables in {target} given the slow model's values")
    return 0


if __name__ == "__main__":
    sys.exit(main())
