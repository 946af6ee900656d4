#!/usr/bin/env python3
# Scan chain check

import argparse
import json
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DLL|DHL)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SYNCHRONIZERS = ("ame_reset_sync", "ame_sync")
STAGE = re.compile(r"stage\[(\d+)\]")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


class Design:
    def __init__(self):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.net_pins = defaultdict(list)
        self.port_nets = {}
        self.net_ports = defaultdict(list)


def read_def(path):
    # Collect instances, their pins' nets and the ports
    design = Design()
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "PINS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue
        if section == "COMPONENTS" and statement[0] == "-":
            design.masters[unescape(statement[1])] = statement[2]
        elif section == "NETS" and statement[0] == "-":
            net = unescape(statement[1])
            for match in re.finditer(r"\( (\S+) (\S+) \)", " ".join(statement[2:])):
                inst, pin = unescape(match.group(1)), match.group(2)
                if inst == "PIN":
                    design.port_nets[pin] = net
                    design.net_ports[net].append(pin)
                else:
                    design.pins[inst][pin] = net
                    design.net_pins[net].append((inst, pin))
        statement = []
    return design


def read_verilog(path):
    # Collect declarations, port aliases and instances statement by statement
    design = Design()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    identifier = r"(\\\S+\s|[\w$\[\]:]+)"
    ports = []
    for statement in text.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)$", statement)
        if declaration:
            _, high, low, name = declaration.groups()
            if high is None:
                ports.append(name)
            else:
                step = 1 if int(high) >= int(low) else -1
                ports.extend(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
            continue
        alias = re.match(r"assign\s+(\S+)\s*=\s*" + identifier + r"\s*$", statement + " ")
        if alias:
            net = unescape(alias.group(2).strip().lstrip("\\"))
            design.port_nets[alias.group(1)] = net
            design.net_ports[net].append(alias.group(1))
            continue
        instance = re.match(r"(\w+)\s+" + identifier + r"\s*\((.*)\)$", statement, re.S)
        if not instance or instance.group(1) in ("module", "wire", "assign"):
            continue
        name = instance.group(2).strip().lstrip("\\")
        design.masters[name] = instance.group(1)
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*" + identifier + r"?\s*\)", instance.group(3) + " "):
            if net.strip():
                net = net.strip().lstrip("\\")
                design.pins[name][pin] = net
                design.net_pins[net].append((name, pin))
    for port in ports:
        if port not in design.port_nets:
            design.port_nets[port] = port
            design.net_ports[port].append(port)
    return design


def synchronizer_paths(design_json):
    # Collect every module's instances
    config = json.load(open(design_json))
    texts = {}
    for path in config["files"]:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            texts[match.group(1)] = match.group(2)
    parameters = r"(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?"
    children = {}
    for module, body in texts.items():
        children[module] = [
            (match.group(1), match.group(2))
            for match in re.finditer(r"\b(\w+)\s*" + parameters + r"(\w+)\s*\(", body)
            if match.group(1) in texts
        ]
    # Walk the hierarchy from the top to each synchronizer
    found = []
    pending = [(config["top"], "")]
    while pending:
        module, prefix = pending.pop()
        for child, instance in children.get(module, []):
            path = prefix + instance
            if child in SYNCHRONIZERS:
                found.append(path)
            else:
                pending.append((child, path + "/"))
    return sorted(found)


def trace_chains(design, directions, chain_count):
    # Look up pins and drivers
    def direction(inst, pin):
        return directions.get((design.masters.get(inst, ""), pin), "INPUT")

    def driven_net(inst):
        for pin, net in design.pins[inst].items():
            if direction(inst, pin) == "OUTPUT":
                return pin, net
        return None, None

    def driver(net):
        for inst, pin in design.net_pins.get(net, []):
            if direction(inst, pin) == "OUTPUT":
                return inst
        return None

    # Follow a clock back through gates and buffers to its port
    def clock_root(net):
        seen = set()
        while not design.net_ports.get(net) and net not in seen:
            seen.add(net)
            inst = driver(net)
            if inst is None:
                return net
            master = design.masters[inst]
            if CLOCK_GATE.match(master):
                net = design.pins[inst].get("CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = design.pins[inst].get("A")
            else:
                return inst
        return (design.net_ports.get(net) or [net])[0]

    # Find the scan cells and ports that a net reaches through buffers and inverters
    def successors(net):
        found = []
        inversions = {net: 0}
        pending = [net]
        while pending:
            current = pending.pop()
            for port in design.net_ports.get(current, []):
                if port.startswith("scan_out"):
                    found.append(("port", port, inversions[current]))
            for inst, pin in design.net_pins.get(current, []):
                master = design.masters.get(inst, "")
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", inst, inversions[current]))
                elif LATCH.match(master) and pin == "D":
                    found.append(("lockup", inst, inversions[current]))
                elif (BUFFER.match(master) or INVERTER.match(master)) and direction(inst, pin) == "INPUT":
                    _, out = driven_net(inst)
                    if out and out not in inversions:
                        inversions[out] = inversions[current] + (1 if INVERTER.match(master) else 0)
                        pending.append(out)
        return found

    # Walk each chain from its scan input
    chains = []
    for index in range(chain_count):
        port = f"scan_in[{index}]"
        chain = {"scan_in": port, "scan_out": None, "cells": [], "inversions": 0, "fault": None}
        net = design.port_nets.get(port)
        visited = set()
        while net is not None:
            found = successors(net)
            if len(found) != 1:
                names = ", ".join(name for _, name, _ in found) or "nothing"
                chain["fault"] = f"net {net} leads to {names}"
                break
            kind, name, inversions = found[0]
            chain["inversions"] += inversions
            if kind == "port":
                chain["scan_out"] = name
                break
            if name in visited:
                chain["fault"] = f"loop at {name}"
                break
            visited.add(name)
            chain["cells"].append({"name": name, "kind": kind, "clock": clock_root(design.pins[name].get("CLK"))})
            pin, net = driven_net(name)
            if pin == "QN":
                chain["inversions"] += 1
        if net is None and chain["fault"] is None:
            chain["fault"] = f"{port} is not connected"
        chains.append(chain)
    return chains


def check(chains, synchronizers, chain_count, balance_pct):
    faults = []

    # Count the chains and their ends
    if len(chains) != chain_count:
        faults.append(f"{len(chains)} chains, expected {chain_count}")
    for index, chain in enumerate(chains):
        if chain.get("fault"):
            faults.append(f"chain {index}: broken, {chain['fault']}")
        if chain.get("scan_in") != f"scan_in[{index}]":
            faults.append(f"chain {index}: starts at {chain.get('scan_in')}, expected scan_in[{index}]")
        if chain.get("scan_out") != f"scan_out[{index}]":
            faults.append(f"chain {index}: ends at {chain.get('scan_out')}, expected scan_out[{index}]")

    # Balance the lengths
    lengths = [sum(1 for cell in chain["cells"] if cell["kind"] == "flop") for chain in chains]
    if lengths and min(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
        print(f"scan chains: lengths {min(lengths)} to {max(lengths)}, spread {spread:.2f}% (limit {balance_pct}%)")
        if spread > balance_pct:
            faults.append(f"lengths {min(lengths)} to {max(lengths)} differ by {spread:.2f}%, over {balance_pct}%")
    elif lengths:
        faults.append("an empty chain")

    # Keep each synchronizer's stages together and away from a chain's end
    owners = defaultdict(list)
    for index, chain in enumerate(chains):
        flops = [cell for cell in chain["cells"] if cell["kind"] == "flop"]
        for position, cell in enumerate(flops):
            # Flat netlists separate the hierarchy with dots and may escape brackets
            name = cell["name"].replace("\\", "").replace(".", "/")
            for path in synchronizers:
                if name.startswith(path + "/"):
                    stage = STAGE.search(name[len(path):])
                    owners[path].append((index, position, int(stage.group(1)) if stage else -1, len(flops)))
    for path in synchronizers:
        stages = sorted(owners.get(path, []), key=lambda entry: entry[2])
        if not stages:
            faults.append(f"synchronizer {path}: no stage found in any chain")
            continue
        places = " ".join(f"{stage}@{chain}:{position}" for chain, position, stage, _ in stages)
        print(f"scan chains: synchronizer {path} stages at {places}")
        for (chain, position, stage, _), (next_chain, next_position, next_stage, _) in zip(stages, stages[1:]):
            if next_chain != chain or next_position != position + 1:
                faults.append(f"synchronizer {path}: stage {next_stage} does not follow stage {stage} "
                              f"(chain {chain} position {position}, chain {next_chain} position {next_position})")
        for chain, position, stage, length in stages:
            if position == length - 1:
                faults.append(f"synchronizer {path}: stage {stage} ends chain {chain}")

    # Put a lockup latch at each change of clock
    lockups = 0
    for index, chain in enumerate(chains):
        previous = None
        latched = False
        for cell in chain["cells"]:
            if cell["kind"] == "lockup":
                lockups += 1
                latched = True
                continue
            if previous is not None and cell.get("clock") != previous and not latched:
                faults.append(f"chain {index}: clock changes from {previous} to {cell.get('clock')} "
                              f"at {cell['name']} without a lockup latch")
            previous = cell.get("clock")
            latched = False
    print(f"scan chains: {lockups} lockup latches")
    return lengths, faults


def main():
    parser = argparse.ArgumentParser(description="check the stitched scan chains against the scan targets")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="placed or routed DEF to trace")
    source.add_argument("--netlist", help="structural Verilog netlist to trace")
    source.add_argument("--chains", help="chain list written by --write")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files for pin directions")
    parser.add_argument("--design", default="design.json", help="design description with the RTL file list")
    parser.add_argument("--count", type=int, default=16)
    parser.add_argument("--balance", type=float, default=5.0, help="largest length spread in percent")
    parser.add_argument("--write", help="write the traced chains to this file")
    parser.add_argument("--header", help="write lengths and inversions as a SystemVerilog include")
    parser.add_argument("--trace", action="store_true", help="only trace and write, leaving the check to --chains")
    args = parser.parse_args()

    # Trace or read the chains
    if args.def_file or args.netlist:
        print(f"scan chains: tracing {args.def_file or args.netlist}")
        design = read_def(args.def_file) if args.def_file else read_verilog(args.netlist)
        chains = trace_chains(design, read_lef_directions(args.lef), args.count)
    else:
        print(f"scan chains: reading {args.chains}")
        chains = json.load(open(args.chains))["chains"]
    if args.write:
        with open(args.write, "w") as out:
            json.dump({"chains": chains}, out, indent=1)
        print(f"scan chains: wrote {args.write}")

    # Give the shift simulation its expected lengths
    if args.header:
        lengths = [sum(1 for cell in chain["cells"] if cell["kind"] == "flop") for chain in chains]
        inverted = [chain.get("inversions", 0) % 2 for chain in chains]
        with open(args.header, "w") as out:
            out.write(f"localparam int CHAINS = {len(chains)};\n")
            out.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
            out.write(f"localparam int INVERTED [CHAINS] = '{{{', '.join(map(str, inverted))}}};\n")
        print(f"scan chains: wrote {args.header}")

    # Check them
    if args.trace:
        broken = sum(1 for chain in chains if chain.get("fault"))
        print(f"scan chains: traced {len(chains)} chains, {broken} broken")
        return 0
    synchronizers = synchronizer_paths(args.design)
    print(f"scan chains: {len(synchronizers)} synchronizers in the RTL")
    lengths, faults = check(chains, synchronizers, args.count, args.balance)
    for index, (chain, length) in enumerate(zip(chains, lengths)):
        print(f"scan chains: chain {index} {chain.get('scan_in')} -> {chain.get('scan_out')} "
              f"{length} flops, {chain.get('inversions', 0)} inversions")
    for fault in faults:
        print(f"scan chains: FAIL {fault}")
    if faults:
        print(f"scan chains: FAIL, {len(faults)} faults")
        return 1
    print(f"scan chains: PASS, {len(chains)} chains, {sum(lengths)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
