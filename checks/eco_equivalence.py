#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

from equivalence import PHYSICAL_CELLS, run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", help="frozen netlist")
    parser.add_argument("--netlist", help="netlist of the ECO revision")
    parser.add_argument("--work", help="a real folder; the inputs go one folder below it")
    parser.add_argument("--prove", help="command that compares in/golden.v with in/netlist.v in the work folder")
    args = parser.parse_args()

    # the prover refuses paths through symbolic links, and the build folder may be one
    work = Path(args.work).resolve()
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    for old in ("report.json", "proof.log", "prove.log"):
        (work / old).unlink(missing_ok=True)

    # copies without taps and fill, which have no function
    for source, target in ((args.golden, "golden.v"), (args.netlist, "netlist.v")):
        if not Path(source).is_file():
            print(f"FAIL no netlist {source}")
            return 1
        (inputs / target).write_text(PHYSICAL_CELLS.sub("", Path(source).read_text()))

    result, seconds = run(args.prove, work, work / "prove.log")
    lines = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    passed = result.returncode == 0
    print(f"{'PASS' if passed else 'FAIL'} {args.netlist} against {args.golden}: exit {result.returncode} after {seconds:.0f} s, "
          f"no input held")
    print("\n".join(lines[-6:]) if lines else "no output")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
