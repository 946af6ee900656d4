#!/usr/bin/env python3
# Cell models for every threshold flavour

import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
SEQUENTIAL = re.compile(r"\baltos_(dff|latch)\w*\s*\(")
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b", re.M)
DIRECTIVE = re.compile(r"\s*`(ifdef|ifndef|else|endif|define|celldefine|endcelldefine|timescale)\b")
STATE_OUTPUT = re.compile(r"^(\s*)buf\s*\((Q|QN),")


def split_units(text):
    units = []
    current = []
    kind = None
    for line in text.splitlines(keepends=True):
        if DIRECTIVE.match(line):
            continue
        if kind is None and re.match(r"\s*(module|primitive)\b", line):
            kind = line.split()[0]
        current.append(line)
        if kind and re.match(r"\s*end" + kind + r"\b", line):
            units.append((kind, "".join(current)))
            current = []
            kind = None
    units.append(("text", "".join(current)))
    return units


def derive(unit, flavour, delay):
    unit = MODULE.sub(lambda match: f"module {match.group(1)}_ASAP7_75t_{flavour}", unit)
    if delay and SEQUENTIAL.search(unit):
        # Delay the stored value so that a register behind a clock gate samples its neighbour's old value
        unit = "\n".join(STATE_OUTPUT.sub(rf"\1buf #({delay}) (\2,", line) for line in unit.split("\n"))
    return unit


def main():
    parser = argparse.ArgumentParser(description="derive low and super-low threshold cell models from the kit's RVT ones")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT Verilog models")
    parser.add_argument("--delay", default="0.01", help="output delay of flops and latches in ns, 0 for none")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Collect the RVT sources
    kit = pathlib.Path(args.kit)
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
    delay = None if float(args.delay) == 0 else args.delay

    # Write each module once for each flavour
    modules = 0
    primitives = set()
    out = ["`timescale 1ns/10ps\n"]
    for source in sources:
        for kind, unit in split_units(source.read_text()):
            if kind == "primitive":
                name = re.search(r"primitive\s+(\w+)", unit).group(1)
                if name not in primitives:
                    primitives.add(name)
                    out.append("`celldefine\n" + unit + "`endcelldefine\n")
            elif kind == "module" and MODULE.search(unit):
                for flavour in FLAVOURS:
                    out.append("`celldefine\n" + derive(unit, flavour, delay) + "`endcelldefine\n")
                    modules += 1
    pathlib.Path(args.output).write_text("".join(out))
    print(f"cell models: {modules} modules, {len(primitives)} primitives from {len(sources)} files, "
          f"sequential delay {delay or 0} ns, in {args.output}")


if __name__ == "__main__":
    sys.exit(main())
