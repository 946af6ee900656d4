#!/usr/bin/env python3
# Broken scan chain netlist

import argparse
import json
import re
import sys


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with one scan chain cut or shortened")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the same netlist")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--mode", choices=("open", "skip"), default="open",
                        help="open ties a shift input low, skip bypasses one flop")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Pick a flop in the middle of the chain
    cells = [cell for cell in json.load(open(args.chains))["chains"][args.chain]["cells"] if cell["kind"] == "flop"]
    position = len(cells) // 2
    target = cells[position]["name"]
    text = open(args.netlist).read()

    # Find the shift input nets of the target and of the flop before it
    def shift_input(name):
        start = re.search(r"\s" + re.escape(escaped(name)) + r"\s*\(", text).start()
        end = text.find(";", start)
        match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
        return start + match.start(1), start + match.end(1), match.group(1)

    begin, finish, original = shift_input(target)
    if args.mode == "open":
        replacement = "1'b0"
    else:
        replacement = shift_input(cells[position - 1]["name"])[2]
    text = text[:begin] + replacement + text[finish:]
    open(args.output, "w").write(text)
    print(f"break chain: chain {args.chain} flop {position} {target}, shift input {original.strip()} -> "
          f"{replacement.strip()} ({args.mode}), in {args.output}")


if __name__ == "__main__":
    sys.exit(main())
