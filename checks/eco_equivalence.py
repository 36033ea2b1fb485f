#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

from string import Template

from equivalence import PHYSICAL_CELLS, quoted, remove_ports, run


# a register's next state becomes a new input, the same in both copies, so that its logic is left out; a register
# is named as in the RTL, without the suffix that synthesis gives its flip-flop
def cut_registers(text, registers):
    header_end = text.index(");") + 2
    header, body = text[:header_end - 2], text[header_end:]
    for index, register in enumerate(registers):
        port = f"eco_cut_{index}"
        name = re.escape("\\" + register) + r"\$\S*\s"
        matches = list(re.finditer(rf"(\s{name}\s*\((?:[^;]*?))\.D\(([^()]*)\)", body, re.S))
        if len(matches) != 1:
            raise ValueError(f"{len(matches)} registers {register} with a D pin")
        match = matches[0]
        body = body[:match.start()] + f"{match.group(1)}.D({port})" + body[match.end():]
        header += f",\n    {port}"
        body = f"\n  input {port};" + body
    return header + ");" + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", help="frozen netlist")
    parser.add_argument("--netlist", help="netlist of the ECO revision")
    parser.add_argument("--work", help="a real folder; the inputs go one folder below it")
    parser.add_argument("--prove", help="command that compares in/golden.v with in/netlist.v in the work folder")
    parser.add_argument("--remove-ports", nargs="*", default=[], help="outputs taken off both copies")
    parser.add_argument("--cut-registers", nargs="*", default=[], help="registers whose next state is not compared")
    parser.add_argument("--top", default="cahir_csir")
    parser.add_argument("--job", help="job template, for a proof that needs more than the prove command's options")
    parser.add_argument("--libraries", nargs="*", default=[])
    parser.add_argument("--clocks", nargs="*", default=[])
    parser.add_argument("--constants", nargs="*", default=[], metavar="PORT=VALUE")
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # the prover refuses paths through symbolic links, and the build folder may be one
    work = Path(args.work).resolve()
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    for old in ("report.json", "proof.log", "prove.log", "job.yaml"):
        (work / old).unlink(missing_ok=True)

    # copies without taps and fill, which have no function
    for source, target in ((args.golden, "golden.v"), (args.netlist, "netlist.v")):
        if not Path(source).is_file():
            print(f"FAIL no netlist {source}")
            return 1
        text = PHYSICAL_CELLS.sub("", Path(source).read_text())
        try:
            text = remove_ports(text, [port for port in args.remove_ports if re.search(rf"output\s+(\[\d+:\d+\]\s+)?{port}\s*;", text)])
            text = cut_registers(text, args.cut_registers)
        except ValueError as error:
            print(f"FAIL {source}: {error}")
            return 1
        (inputs / target).write_text(text)

    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constants))
    if args.job:
        job = Template(Path(args.job).read_text()).substitute(
            top=args.top, libraries=quoted(args.libraries), clocks=quoted(args.clocks), constants=constants,
            budget=args.budget, threads=args.threads)
        (work / "job.yaml").write_text(job)

    result, seconds = run(args.prove, work, work / "prove.log")
    lines = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    passed = result.returncode == 0
    left_out = f", next state of {len(args.cut_registers)} registers left out" if args.cut_registers else ""
    removed = f", outputs {' '.join(args.remove_ports)} taken off" if args.remove_ports else ""
    print(f"{'PASS' if passed else 'FAIL'} {args.netlist} against {args.golden}: exit {result.returncode} after {seconds:.0f} s, "
          f"{'held ' + ' '.join(args.constants) if args.constants else 'no input held'}{removed}{left_out}")
    print("\n".join(lines[-6:]) if lines else "no output")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
