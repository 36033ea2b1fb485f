#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from equivalence import invert_output


def swap_gate(text, master, replacement):
    match = re.search(rf"^(\s*){master}(_ASAP7_75t_\w+\s+)(\S+)(\s*\()", text, re.M)
    if not match:
        raise ValueError(f"no {master} in the netlist")
    swapped = f"{match.group(1)}{replacement}{match.group(2)}{match.group(3)}{match.group(4)}"
    return text[:match.start()] + swapped + text[match.end():], match.group(3)


def float_output(text, port):
    match = re.search(rf"^(\s*BUF\w+\s+\S+\s*\(\s*\.A\()([^)]+)(\)[^;]*?\.Y\({port}\)[^;]*;)", text, re.M | re.S)
    if not match:
        raise ValueError(f"no buffer drives {port}")
    floating = f"{port}_floating"
    text = text[:match.start()] + f"{match.group(1)}{floating}{match.group(3)}" + text[match.end():]
    header_end = text.index(");") + 2
    return text[:header_end] + f"\n wire {floating};" + text[header_end:], match.group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--invert-output", nargs=3, metavar=("PORT", "INPUT", "OUTPUT"))
    parser.add_argument("--swap-gate", nargs=4, metavar=("MASTER", "REPLACEMENT", "INPUT", "OUTPUT"))
    parser.add_argument("--float-output", nargs=3, metavar=("PORT", "INPUT", "OUTPUT"))
    args = parser.parse_args()

    if args.invert_output:
        port, source, target = args.invert_output
        Path(target).write_text(invert_output(Path(source).read_text(), port))
        print(f"buffer before {port} turned into an inverter")
    elif args.swap_gate:
        master, replacement, source, target = args.swap_gate
        text, name = swap_gate(Path(source).read_text(), master, replacement)
        Path(target).write_text(text)
        print(f"{name} turned from {master} into {replacement}")
    elif args.float_output:
        port, source, target = args.float_output
        text, net = float_output(Path(source).read_text(), port)
        Path(target).write_text(text)
        print(f"buffer before {port} cut from {net}, its input left undriven")
    else:
        parser.error("name a fault")
    return 0


if __name__ == "__main__":
    sys.exit(main())
