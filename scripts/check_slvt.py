#!/usr/bin/env python3
# SLVT share check

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def def_masters(path):
    inside = False
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
            continue
        if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
            return
        if inside:
            statement.extend(words)
            if statement[-1] == ";":
                if statement[0] == "-":
                    yield statement[2]
                statement = []


def netlist_masters(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+([\w$]+)(.*?)\bendmodule\b", text, re.S):
        modules[match.group(1)] = Counter(
            instance.group(1)
            for instance in re.finditer(r"^\s*([\w$]+)\s+(?:\\\S+|[\w$]+)\s*\(", match.group(2), re.M)
            if instance.group(1) not in ("module", "input", "output", "inout", "wire", "assign"))

    # Expand submodules from the top, which no other module instantiates
    used = set(child for counts in modules.values() for child in counts if child in modules)
    tops = [name for name in modules if name not in used]
    totals = Counter()
    pending = [(top, 1) for top in tops]
    while pending:
        module, weight = pending.pop()
        for child, count in modules[module].items():
            if child in modules:
                pending.append((child, weight * count))
            else:
                totals[child] += weight * count
    for master, count in totals.items():
        for _ in range(count):
            yield master


def main():
    parser = argparse.ArgumentParser(description="hold the share of SLVT cells to the specification's limit")
    parser.add_argument("design", help="DEF or structural Verilog netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    # Count the cells of each threshold
    masters = def_masters(args.design) if args.design.endswith(".def") else netlist_masters(args.design)
    flavours = Counter()
    physical = 0
    other = Counter()
    for master in masters:
        match = CELL.search(master)
        if not match:
            other[master] += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            flavours[match.group(1)] += 1
    cells = sum(flavours.values())
    print(f"slvt: {args.design}")
    print(f"slvt: {cells} standard cells ({flavours['L']} LVT, {flavours['R']} RVT, {flavours['SL']} SLVT), "
          f"{physical} tap, fill and decap cells left out, {sum(other.values())} macros and other instances left out")
    if cells == 0:
        print("slvt: FAIL, no standard cells found")
        return 1

    # Compare the share with the limit
    share = 100.0 * flavours["SL"] / cells
    if share > args.limit:
        print(f"slvt: FAIL, SLVT share {share:.2f}% over the limit of {args.limit:g}%")
        return 1
    print(f"slvt: PASS, SLVT share {share:.2f}% within the limit of {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
