#!/usr/bin/env python3
# Fan-in cones of the functional ECO

import argparse
import gzip
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def read_directions(lef_files):
    """Pin directions of every cell in the LEF files."""
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances of a flat netlist: name -> (master, {pin: net})."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise SystemExit("functional_eco_cones: no module in %s" % path)
    body = module.group(2)
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = kind
    if re.search(r"^\s*assign\b", body, re.M):
        raise SystemExit("functional_eco_cones: %s has assign statements, which this reader does not follow" % path)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "inout", "wire", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            connections[pin] = unescape(net.strip())
        instances[unescape(name)] = (master, connections)
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description="Find the fan-in cones of changed and added registers")
    parser.add_argument("--netlist", required=True, help="the ECO's synthesized netlist")
    parser.add_argument("--start", required=True, help="the netlist of the database that the ECO patches")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", nargs="*", default=[], help="registers whose input logic changes")
    parser.add_argument("--output", required=True, help="Tcl file that the ECO script reads")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    ports, instances = read_netlist(arguments.netlist)
    _, start_instances = read_netlist(arguments.start)
    print("functional_eco_cones: %d instances in the new netlist, %d in the start" % (len(instances), len(start_instances)))

    # Index the driver of every net
    driver = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            raise SystemExit("functional_eco_cones: no LEF for %s (%s)" % (master, name))
        for pin, net in pins.items():
            if directions[master].get(pin) == "output":
                driver[net] = (name, pin)

    # Find the changed and added registers
    def is_register(master):
        return bool(FLOP.match(master)) and not master.startswith("ICG")

    new_registers = sorted(name for name, (master, _) in instances.items()
                           if is_register(master) and name not in start_instances)
    # Lockup latches join the scan chains in layout and have no counterpart in synthesis.
    start_registers = set(name for name, (master, _) in start_instances.items()
                          if is_register(master) and not name.startswith("scan_lockup_"))
    gone = sorted(name for name in start_registers if name not in instances)
    for name in arguments.changed:
        if name not in instances or name not in start_instances:
            raise SystemExit("functional_eco_cones: changed register %s is missing from a netlist" % name)
    if gone:
        raise SystemExit("functional_eco_cones: registers of the start are missing from the new netlist: %s"
                         % " ".join(gone[:10]))
    print("functional_eco_cones: changed %s; added %s" % (" ".join(arguments.changed), " ".join(new_registers)))

    # Walk back from each data input to registers, ports and clock gates
    targets = list(arguments.changed) + new_registers
    cone = set()
    boundary = {}
    stack = []
    for name in targets:
        master, pins = instances[name]
        for pin, net in pins.items():
            if directions[master].get(pin) == "input" and pin != "CLK":
                stack.append(net)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            if ports.get(net.split("[")[0]) == "input" or ports.get(net) == "input":
                boundary[net] = ("port", net, "")
                continue
            raise SystemExit("functional_eco_cones: net %s has no driver" % net)
        inst, pin = driver[net]
        master, pins = instances[inst]
        if is_register(master) or master.startswith("ICG") or master not in directions or master.startswith("fakeram"):
            if inst in new_registers:
                boundary[net] = ("new", inst, pin)
            elif inst in start_instances:
                boundary[net] = ("register", inst, pin)
            else:
                raise SystemExit("functional_eco_cones: cone ends on %s (%s), which the start lacks" % (inst, master))
            continue
        if not inst.startswith("_") and inst in start_instances:
            # A cell that the RTL instantiates keeps its name, so the start's own copy drives the cone.
            boundary[net] = ("register", inst, pin)
            continue
        cone.add(inst)
        for input_pin, input_net in pins.items():
            if directions[master].get(input_pin) == "input":
                stack.append(input_net)

    # Name each new register's clock source
    clocks = {}
    for name in new_registers:
        master, pins = instances[name]
        net = pins.get("CLK")
        if net in driver:
            inst, pin = driver[net]
            if not instances[inst][0].startswith("ICG"):
                raise SystemExit("functional_eco_cones: %s is clocked through %s, not a clock gate" % (name, inst))
            clocks[name] = ("gate", inst)
        elif ports.get(net) == "input":
            clocks[name] = ("port", net)
        else:
            raise SystemExit("functional_eco_cones: %s has no clock source" % name)

    # Write the Tcl lists
    def brace(items):
        return "{" + " ".join(items) + "}"

    def word(text):
        return "{" + text + "}"

    with open(arguments.output, "w") as handle:
        handle.write("# Generated by flow/functional_eco_cones.py from %s\n" % arguments.netlist)
        handle.write("set eco_cells {\n")
        for name in sorted(cone):
            master, pins = instances[name]
            handle.write("  %s\n" % brace([word(name), master, brace(word(p) + " " + word(n) for p, n in sorted(pins.items()))]))
        handle.write("}\n")
        handle.write("set eco_registers {\n")
        for name in new_registers:
            master, pins = instances[name]
            kind, source = clocks[name]
            handle.write("  %s\n" % brace([word(name), master, kind, word(source),
                                            brace(word(p) + " " + word(n) for p, n in sorted(pins.items()) if p != "CLK")]))
        handle.write("}\n")
        handle.write("set eco_changed {\n")
        for name in arguments.changed:
            master, pins = instances[name]
            handle.write("  %s\n" % brace([word(name), brace(word(p) + " " + word(n) for p, n in sorted(pins.items())
                                                             if directions[master].get(p) == "input" and p != "CLK")]))
        handle.write("}\n")
        handle.write("set eco_boundary {\n")
        for net in sorted(boundary):
            kind, inst, pin = boundary[net]
            handle.write("  %s\n" % brace([word(net), kind, word(inst), word(pin)]))
        handle.write("}\n")

    masters = {}
    for name in cone:
        masters[instances[name][0]] = masters.get(instances[name][0], 0) + 1
    print("functional_eco_cones: %d cone cells, %d new registers, %d boundary nets" % (
        len(cone), len(new_registers), len(boundary)))
    for master in sorted(masters):
        print("functional_eco_cones:   %5d %s" % (masters[master], master))
    for net in sorted(boundary):
        kind, inst, pin = boundary[net]
        if kind != "port":
            print("functional_eco_cones: boundary %s from %s %s.%s" % (net, kind, inst, pin))
        else:
            print("functional_eco_cones: boundary %s from input port" % net)
    return 0


if __name__ == "__main__":
    sys.exit(main())
