#!/usr/bin/env python3
# Release comparison table

import argparse
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_scan_chains import Design, trace_chains, unescape  # noqa: E402

KIT_LEF = "/opt/orfs/flow/platforms/asap7/lef"
LEFS = [f"{KIT_LEF}/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")] + \
       [f"{KIT_LEF}/fakeram_256x128.lef", f"{KIT_LEF}/fakeram_256x64.lef"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MODES = ("func", "mbist", "shift")
CORNERS = ("SS", "TT", "FF")
RAILS = ("VDD", "VSS")
CHAINS = 16
CHUNK = 1 << 24

# Repair messages of the resizer, and the lines that the flow scripts print
REPAIR_BUFFERS = {"RSZ-0038": re.compile(r"\] Inserted (\d+) buffers in \d+ nets\.$"),
                  "RSZ-0040": re.compile(r"\] Inserted (\d+) buffers\.$"),
                  "RSZ-0027": re.compile(r"\] Inserted (\d+) \S+ input buffers\.$"),
                  "RSZ-0028": re.compile(r"\] Inserted (\d+) \S+ output buffers\.$")}
HOLD_BUFFERS = {"RSZ-0032": re.compile(r"\] Inserted (\d+) hold buffers\.$")}
DELAY_BUFFER = re.compile(r"^\w+: round \d+, \S+ at -?[\d.]+ ps took a delay buffer$")
OVERFLOW = re.compile(r"^route: (\d+) gcell edges over their adjusted capacity( after repair)?$")
CELL_AREA = re.compile(r"^cells (\d+) area_um2 ([\d.]+) macros ([\d.]+)$")
DROP = re.compile(r"^([\d.]+) %")
SLVT_HEADER = re.compile(r"^slvt: (\S+\.def)$")
SLVT_COUNTS = re.compile(r"^slvt: (\d+) standard cells \(\d+ LVT, \d+ RVT, (\d+) SLVT\)")
CAPTURE = re.compile(r"^capture: setup slow WNS (-?[\d.]+) ps, hold fast WNS (-?[\d.]+) ps, "
                     r"hold slow WNS (-?[\d.]+) ps, (\d+) hold endpoints below 0 at fast$")
HOLD_CELL_KEYS = ("def", "def_sha256", "total", "by_class", "by_stage", "by_scene", "by_class_stage",
                  "by_class_scene", "endpoints_by_class", "sram_inputs", "classes")


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


class Release:
    def __init__(self, name, build):
        self.name = name
        self.build = build
        self.files = []
        self.values = {}

    def path(self, relative):
        return relative if os.path.isabs(relative) else os.path.normpath(os.path.join(self.build, relative))

    def read(self, path):
        if path not in self.files:
            self.files.append(path)
        return read_text(path)


# Sign-off reports

def read_report(release, path):
    text = release.read(path)
    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is not JSON: {error}")
    for key in ("verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise InputError(f"{path} has no '{key}'")
    return report


def figure(report, path, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise InputError(f"{path} has no figure {name}")
    return value


def rail_drops(report, path):
    items = {item.get("name"): item.get("text", "") for item in report["checks"].get("ir", {}).get("items", [])}
    drops = {}
    for rail in RAILS:
        if f"drop/{rail}" not in items:
            raise InputError(f"{path} has no item drop/{rail} in its ir check")
        match = DROP.match(items[f"drop/{rail}"])
        if not match:
            raise InputError(f"{path}: cannot read the drop of {rail} from '{items[f'drop/{rail}']}'")
        drops[rail] = float(match.group(1))
    return drops


# Stage logs

def log_lines(release, path):
    return release.read(path).splitlines()


def count_repairs(release, path, patterns):
    total = 0
    for line in log_lines(release, path):
        for message, pattern in patterns.items():
            if f"[INFO {message}]" in line:
                match = pattern.search(line.rstrip())
                if not match:
                    raise InputError(f"{path}: cannot read '{line.strip()}'")
                total += int(match.group(1))
    return total


def count_delay_buffers(release, path):
    lines = log_lines(release, path)
    marked = [line for line in lines if "took a delay buffer" in line]
    strange = [line for line in marked if not DELAY_BUFFER.match(line)]
    if strange:
        raise InputError(f"{path}: cannot read '{strange[0]}'")
    return len(marked)


def route_overflow(release, path):
    found = {}
    for line in log_lines(release, path):
        match = OVERFLOW.match(line)
        if match:
            found["repaired" if match.group(2) else "first"] = int(match.group(1))
    for key, text in (("first", "gcell edges over their adjusted capacity"), ("repaired", "... after repair")):
        if key not in found:
            raise InputError(f"{path} has no line 'route: N {text}'")
    return found


def capture_timing(release, path):
    lines = [line.strip() for line in log_lines(release, path) if line.startswith("capture: setup slow WNS")]
    matches = [CAPTURE.match(line) for line in lines]
    if len(lines) != 1 or not matches[0]:
        raise InputError(f"{path}: expected one line 'capture: setup slow WNS X ps, hold fast WNS Y ps, hold slow "
                         f"WNS Z ps, N hold endpoints below 0 at fast', found {len(lines)}"
                         + (f", '{lines[0]}'" if len(lines) == 1 else ""))
    setup, hold_fast, hold_slow, violators = matches[0].groups()
    return {"setup_SS": float(setup), "hold_FF": float(hold_fast), "hold_SS": float(hold_slow),
            "violators": int(violators)}


def cell_area(release, path):
    lines = [line.strip() for line in release.read(path).splitlines() if line.strip()]
    match = CELL_AREA.match(lines[0]) if len(lines) == 1 else None
    if not match:
        raise InputError(f"{path}: expected one line 'cells N area_um2 A macros M'")
    return float(match.group(2)), float(match.group(3))


# Hold cells counted on the final DEF

def count_table(value, path, key):
    if not isinstance(value, dict) or not all(isinstance(count, int) and count >= 0 for count in value.values()):
        raise InputError(f"{path}: '{key}' is not a table of counts")
    return value


def hold_cells(release, path, layout):
    try:
        counts = json.loads(release.read(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is not JSON: {error}")
    missing = [key for key in HOLD_CELL_KEYS if not isinstance(counts, dict) or key not in counts]
    if missing:
        raise InputError(f"{path} has no '{missing[0]}'")
    if counts["def_sha256"] != layout["sha256"]:
        raise InputError(f"{path} counts the DEF with SHA-256 {str(counts['def_sha256'])[:12]}, the final DEF has "
                         f"{layout['sha256'][:12]}")
    total = counts["total"]
    by_class = count_table(counts["by_class"], path, "by_class")
    by_stage = count_table(counts["by_stage"], path, "by_stage")
    classes = counts["classes"]
    if not isinstance(total, int) or not isinstance(classes, list) or set(by_class) - set(classes):
        raise InputError(f"{path}: 'total' is not a count or 'classes' does not list every class of 'by_class'")
    for key, table in (("by_class", by_class), ("by_stage", by_stage)):
        if sum(table.values()) != total:
            raise InputError(f"{path}: '{key}' adds up to {sum(table.values())}, not to the total of {total}")

    # Each class by stage, which must add up to the class
    if not isinstance(counts["by_class_stage"], dict):
        raise InputError(f"{path}: 'by_class_stage' is not a table of classes")
    by_class_stage = {}
    for name in classes:
        stages = count_table(counts["by_class_stage"].get(name, {}), path, f"by_class_stage/{name}")
        if sum(stages.values()) != by_class.get(name, 0):
            raise InputError(f"{path}: the stages of class '{name}' add up to {sum(stages.values())}, "
                             f"not to its {by_class.get(name, 0)}")
        by_class_stage[name] = stages

    sram = counts["sram_inputs"]
    try:
        sram = {"inputs": int(sram["inputs"]), "inputs_with_cells": int(sram["inputs_with_cells"]),
                "cells_per_input": float(sram["cells_per_input"])}
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{path}: cannot read 'sram_inputs' {sram}")
    return {"total": total, "classes": classes, "by_class": by_class, "by_stage": by_stage,
            "by_class_stage": by_class_stage, "sram_inputs": sram}


# Library and layout

def read_lef(paths):
    masters = {}
    sites = {}
    directions = {}
    for path in paths:
        master = site = pin = None
        properties = False
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"class": "", "size": None}
            elif words[0] == "SITE" and master is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and site:
                sites[site] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and words[1:] == [site]:
                site = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and not masters[master]["class"]:
                masters[master]["class"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                directions[(master, pin)] = words[1].upper()
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif words[0] == "END" and words[1:] == [master]:
                master = None
    unsized = [name for name, master in masters.items() if master["size"] is None]
    if not masters or unsized:
        raise InputError(f"the LEF files hold no masters or masters without a size ({', '.join(unsized[:3])})")
    return masters, sites, directions


def def_lines(path, digest):
    # Read in large blocks and hash them on the way, so that the layout is read once
    try:
        handle = open(path, "rb")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    rest = b""
    with handle:
        handle.seek(0, os.SEEK_END)
        handle.seek(max(0, handle.tell() - 256))
        if not handle.read().rstrip().endswith(b"END DESIGN"):
            raise InputError(f"{path} is cut short: it does not end with END DESIGN")
        handle.seek(0)
        while True:
            block = handle.read(CHUNK)
            if not block:
                break
            digest.update(block)
            lines = (rest + block).split(b"\n")
            rest = lines.pop()
            yield from lines
    if rest:
        yield rest


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def read_layout(path, masters, sites, directions, halo):
    digest = hashlib.sha256()
    design = Design()
    macros = []
    places = {}
    units = None
    die = None
    rows = []
    declared = {}
    counted = {"COMPONENTS": 0, "NETS": 0}
    section = None
    statement = []
    net = None
    connecting = False
    for raw in def_lines(path, digest):
        if section is None:
            words = raw.split()
            if not words:
                continue
            if words[0] == b"UNITS":
                units = int(words[3])
            elif words[0] == b"DIEAREA":
                corners = [int(word) for word in words if word.lstrip(b"-").isdigit()]
                if len(corners) != 4:
                    raise InputError(f"{path}: the die is not a rectangle: {raw.decode().strip()}")
                die = corners
            elif words[0] == b"ROW":
                if len(words) < 12 or words[9] != b"1":
                    raise InputError(f"{path}: cannot read '{raw.decode().strip()}'")
                rows.append((words[2].decode(), int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in (b"COMPONENTS", b"NETS", b"PINS", b"SPECIALNETS"):
                section = words[0].decode()
                declared[section] = int(words[1])
            continue
        if raw.startswith(b"END ") and raw.split()[1:] == [section.encode()]:
            if section in counted and counted[section] != declared[section]:
                raise InputError(f"{path} declares {declared[section]} {section.lower()} but holds {counted[section]}")
            section = None
            continue

        # Components, one statement each
        if section == "COMPONENTS":
            statement.extend(raw.split())
            if not statement or statement[-1] != b";":
                continue
            if statement[0] != b"-":
                raise InputError(f"{path}: cannot read the component '{b' '.join(statement[:4]).decode()}'")
            words = [word.decode() for word in statement]
            statement = []
            counted["COMPONENTS"] += 1
            name = unescape(words[1]) if "\\" in words[1] else words[1]
            design.masters[name] = words[2]
            place = next((index for index, word in enumerate(words) if word in ("FIXED", "PLACED")), None)
            if place is not None and words[place + 1] == "(" and not PHYSICAL.match(words[2]):
                places[name] = (int(words[place + 2]), int(words[place + 3]), words[place + 5])
            if words[2] in masters and masters[words[2]]["class"] == "BLOCK":
                if name not in places:
                    raise InputError(f"{path}: macro {name} is not placed")
                macros.append((name, words[2], *places[name]))
            continue

        # Connections of each net, up to its first property
        if section == "NETS":
            stripped = raw.lstrip()
            if stripped.startswith(b"- "):
                words = stripped.split()
                net = unescape(words[1].decode())
                counted["NETS"] += 1
                connecting = True
                words = words[2:]
            elif connecting:
                words = stripped.split()
            else:
                continue
            if b"+" in words:
                words = words[:words.index(b"+")]
                connecting = False
            if b";" in words:
                words = words[:words.index(b";")]
                connecting = False
            for index in range(0, len(words) - 3, 4):
                if words[index] != b"(" or words[index + 3] != b")":
                    raise InputError(f"{path}: cannot read the connections of net {net}")
                inst, pin = words[index + 1].decode(), words[index + 2].decode()
                if inst == "PIN":
                    design.port_nets[pin] = net
                    design.net_ports[net].append(pin)
                else:
                    inst = unescape(inst) if "\\" in inst else inst
                    design.pins[inst][pin] = net
                    design.net_pins[net].append((inst, pin))
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise InputError(f"{path} has no {section} section")
    if units is None or die is None or not rows:
        raise InputError(f"{path} has no UNITS, DIEAREA or ROW")

    # Core from the rows
    heights = {site: sites[site][1] for site, *_ in rows if site in sites}
    if len(heights) != len({row[0] for row in rows}):
        raise InputError(f"{path}: a row's site is in none of the LEF files")
    core = (min(row[1] for row in rows) / units, min(row[2] for row in rows) / units,
            max(row[1] + row[3] * row[4] for row in rows) / units,
            max(row[2] / units + heights[row[0]] for row in rows))

    # Standard cells by kind and threshold
    logic_area = 0.0
    logic = 0
    slvt = 0
    for name, master in design.masters.items():
        if master not in masters:
            raise InputError(f"{path}: master {master} of {name} is in none of the LEF files")
        if masters[master]["class"] == "BLOCK" or PHYSICAL.match(master):
            continue
        width, height = masters[master]["size"]
        logic_area += width * height
        logic += 1
        flavour = FLAVOUR.search(master)
        if not flavour:
            raise InputError(f"{path}: cannot tell the threshold of {master}")
        slvt += flavour.group(1) == "SL"
    if not macros:
        raise InputError(f"{path} has no macros")

    # Macro boxes with their halos, clipped to the core
    boxes = []
    for name, master, x, y, orientation in macros:
        width, height = masters[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = x / units - halo, y / units - halo
        right, top = x / units + width + halo, y / units + height + halo
        boxes.append((max(left, core[0]), max(bottom, core[1]), min(right, core[2]), min(top, core[3])))
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(boxes)

    # Scan chains, traced as the chain check does
    chains = trace_chains(design, directions, CHAINS)
    broken = [f"chain {index}: {chain['fault']}" for index, chain in enumerate(chains) if chain["fault"]]
    if broken:
        raise InputError(f"{path}: {broken[0]}")
    lengths = [sum(1 for cell in chain["cells"] if cell["kind"] == "flop") for chain in chains]

    # Cell centres in um, for the scan wire length
    centres = {}
    for name, (x, y, orientation) in places.items():
        width, height = masters[design.masters[name]]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        centres[name] = (x / units + width / 2, y / units + height / 2)

    return {"sha256": digest.hexdigest(), "die": tuple(value / units for value in die), "core": core,
            "logic": logic, "logic_area": logic_area, "slvt": slvt, "free_area": free, "chain_lengths": lengths,
            "centres": centres}


def compare_slvt_log(text, path, layout_path, layout):
    # A log can hold the check of several layouts, each under a line naming its DEF
    results = []
    current = None
    for line in text.splitlines():
        header = SLVT_HEADER.match(line)
        if header:
            current = header.group(1)
            continue
        counts = SLVT_COUNTS.match(line)
        if counts and current and (current == layout_path or current.endswith("/" + layout_path)):
            results.append((int(counts.group(1)), int(counts.group(2))))
    if len(results) != 1:
        raise InputError(f"{path} holds {len(results)} SLVT counts of {layout_path}, not one")
    if results[0] != (layout["logic"], layout["slvt"]):
        raise InputError(f"{path} counts {results[0][1]} SLVT of {results[0][0]} standard cells, the layout "
                         f"{layout['slvt']} of {layout['logic']}")


# One release

def gather(release, roots, signoff, mbist, chains, slvt_log, capture_log, hold_json, design_name, lef, halo,
           unmatched):
    if not os.path.isdir(release.build):
        raise InputError(f"no build folder {release.build}")
    roots = [release.path(root) for root in roots]
    for root in roots:
        if not os.path.isdir(root):
            raise InputError(f"no stage root {root}")

    # Each stage from the last root that holds it, the layout from the last root
    def stage(name):
        for root in reversed(roots):
            if os.path.isdir(os.path.join(root, name)):
                return os.path.join(root, name)
        raise InputError(f"no stage folder {name} under {', '.join(roots)}")

    final_def = os.path.join(roots[-1], "final", f"{design_name}.def")
    if not os.path.isfile(final_def):
        raise InputError(f"the last stage root {roots[-1]} holds no final/{design_name}.def")
    eco_logs = [os.path.join(root, "layout", "functional_eco.log") for root in roots
                if os.path.isdir(os.path.join(root, "layout"))]

    # Sign-off figures
    print(f"release_table: {release.name}: reading the sign-off reports", file=sys.stderr)
    signoff_path = release.path(signoff)
    mbist_path = release.path(mbist)
    report = read_report(release, signoff_path)
    mbist_report = read_report(release, mbist_path)
    values = release.values
    values["verdict"] = report["verdict"] + (", release bars" if report.get("release") else "")
    for name in ("die_width_um", "die_height_um", "core_width_um", "core_height_um", "utilisation_pct",
                 "wire_length_um", "placed_cells", "power_mw", "drc_violations", "router_violations",
                 "cell_area_um2", "macro_power_mw"):
        values[name] = figure(report, signoff_path, name)
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                name = f"{kind}_slack_{mode}_{corner}_ns"
                values[name] = figure(report, signoff_path, name)
    values["mbist_power_mw"] = figure(mbist_report, mbist_path, "power_mw")
    values["drop_func"] = rail_drops(report, signoff_path)
    values["drop_mbist"] = rail_drops(mbist_report, mbist_path)

    # Floorplan and stage logs
    print(f"release_table: {release.name}: reading the stage logs", file=sys.stderr)
    cells, macros = cell_area(release, os.path.join(stage("floorplan"), "cell_area.rpt"))
    place_log = os.path.join(stage("place"), "place.log")
    cts_log = os.path.join(stage("cts"), "cts.log")
    route_log = os.path.join(stage("route"), "route.log")
    eco_log = os.path.join(stage("eco"), "eco.log")
    values["repair"] = {"place": count_repairs(release, place_log, REPAIR_BUFFERS),
                        "CTS": count_repairs(release, cts_log, REPAIR_BUFFERS),
                        "route": count_repairs(release, route_log, REPAIR_BUFFERS)}
    values["hold"] = {"CTS": count_repairs(release, cts_log, HOLD_BUFFERS),
                      "route": count_repairs(release, route_log, HOLD_BUFFERS),
                      "ECO": count_delay_buffers(release, eco_log)}
    for log in eco_logs:
        values["hold"]["functional ECO"] = values["hold"].get("functional ECO", 0) + count_delay_buffers(release, log)
    values["overflow"] = route_overflow(release, route_log)
    if capture_log:
        values["capture"] = capture_timing(release, release.path(capture_log))

    # Final layout
    print(f"release_table: {release.name}: reading {final_def}", file=sys.stderr)
    release.files.append(final_def)
    masters, sites, directions = lef
    layout = read_layout(final_def, masters, sites, directions, halo)
    for key in ("die", "core"):
        left, bottom, right, top = layout[key]
        values[f"{key}_size"] = (right - left, top - bottom)
        width, height = values[f"{key}_width_um"], values[f"{key}_height_um"]
        if (abs(right - left - width) > 0.001 or abs(top - bottom - height) > 0.001) and not unmatched:
            raise InputError(f"the {key} of {final_def} is {right - left:.3f} x {top - bottom:.3f} um, "
                             f"that of {signoff_path} {width:.3f} x {height:.3f} um")
    core_area = values["core_size"][0] * values["core_size"][1]
    values["start_utilisation"] = 100.0 * (cells + macros) / core_area
    values["density"] = (layout["logic_area"], layout["free_area"])
    values["slvt"] = (layout["slvt"], layout["logic"])
    values["chains"] = layout["chain_lengths"]

    # Reports of another layout would mix two designs in one column
    for path, each in ((signoff_path, report), (mbist_path, mbist_report)):
        if layout["sha256"] not in each["inputs"].values():
            if not unmatched:
                raise InputError(f"{path} was not made from {final_def} (SHA-256 {layout['sha256'][:12]} is not "
                                 f"among its inputs)")
            values.setdefault("unmatched", []).append(path)
    if layout["logic"] != values["placed_cells"] and not unmatched:
        raise InputError(f"{final_def} holds {layout['logic']} standard cells without tap, fill and decap, "
                         f"{signoff_path} {values['placed_cells']}")

    # Project check outputs, where given, must agree with the layout
    if chains:
        chains_path = release.path(chains)
        try:
            listed = json.loads(release.read(chains_path))["chains"]
            lengths = [sum(1 for cell in chain["cells"] if cell["kind"] == "flop") for chain in listed]
        except (json.JSONDecodeError, KeyError, TypeError) as error:
            raise InputError(f"{chains_path}: cannot read the chains ({error})")
        if lengths != values["chains"]:
            raise InputError(f"{chains_path} lists chain lengths {lengths}, {final_def} traces {values['chains']}")

        # Scan wire length, centre to centre between consecutive cells of each chain
        centres = layout["centres"]
        total = 0.0
        for index, chain in enumerate(listed):
            names = [cell.get("name") for cell in chain["cells"]]
            unplaced = [name for name in names if name not in centres]
            if unplaced:
                raise InputError(f"{chains_path}: cell {unplaced[0]} of chain {index} is not placed in {final_def}")
            for first, second in zip(names, names[1:]):
                total += abs(centres[first][0] - centres[second][0]) + abs(centres[first][1] - centres[second][1])
        values["scan_wire_length"] = total
    if slvt_log:
        slvt_path = release.path(slvt_log)
        compare_slvt_log(release.read(slvt_path), slvt_path, os.path.relpath(final_def, release.build), layout)
    if hold_json:
        print(f"release_table: {release.name}: reading the hold cell count", file=sys.stderr)
        values["hold_cells"] = hold_cells(release, release.path(hold_json), layout)

# Table

def number(value, decimals=0):
    return f"{value:,.{decimals}f}"


def relative(before, after):
    if before == 0:
        return "new" if after else "none"
    return f"{100.0 * (after - before) / before:+.1f}%"


def difference(before, after, decimals=0, unit=""):
    change = after - before
    if round(change, decimals) == 0:
        return "none"
    return f"{change:+,.{decimals}f}{unit}"


def breakdown(parts):
    total = sum(parts.values())
    return f"{number(total)} ({', '.join(f'{number(value)} {stage}' for stage, value in parts.items())})"


def optional(table, label, b, a, key, show, change):
    # Add a row that only some inputs give, with the side that lacks it marked
    if key not in b and key not in a:
        return
    texts = [show(side[key]) if key in side else "not given" for side in (b, a)]
    table.append((label, *texts, change(b[key], a[key]) if key in b and key in a else ""))


def hold_rows(table, b, a):
    counts = [side.get("hold_cells") for side in (b, a)]
    given = [count for count in counts if count]
    if not given:
        return

    def show(count, parts, total):
        if not count:
            return "not given"
        return breakdown(parts) if total else "none"

    def change(totals, decimals=0):
        return difference(*totals, decimals) if all(counts) else ""

    # Total by stage, then each class by stage
    totals = [count["total"] if count else 0 for count in counts]
    table.append(("Hold cells on the final DEF", *[show(count, count and count["by_stage"], total)
                                                   for count, total in zip(counts, totals)], change(totals)))
    for name in dict.fromkeys(name for count in given for name in count["classes"]):
        totals = [count["by_class"].get(name, 0) if count else 0 for count in counts]
        texts = [show(count, count and count["by_class_stage"].get(name, {}), total)
                 for count, total in zip(counts, totals)]
        table.append((f"Hold cells, {name}", *texts, change(totals)))

    # Cells per SRAM input
    texts = [f"{count['sram_inputs']['cells_per_input']:.2f} ({number(count['sram_inputs']['inputs_with_cells'])} "
             f"of {number(count['sram_inputs']['inputs'])} inputs with cells)" if count else "not given"
             for count in counts]
    table.append(("Hold cells per SRAM input", *texts,
                  change([count["sram_inputs"]["cells_per_input"] if count else 0 for count in counts], 2)))


def rows(before, after):
    b, a = before.values, after.values
    table = [("Sign-off verdict", b["verdict"], a["verdict"], "")]

    # Outline
    for label, key in (("Die area (um2)", "die"), ("Core area (um2)", "core")):
        areas = [side[f"{key}_size"][0] * side[f"{key}_size"][1] for side in (b, a)]
        text = [f"{number(area)} ({side[f'{key}_size'][0]:.3f} x {side[f'{key}_size'][1]:.3f})"
                for area, side in zip(areas, (b, a))]
        table.append((label, *text, relative(*areas)))
    table.append(("Starting utilization (%)", number(b["start_utilisation"], 2), number(a["start_utilisation"], 2),
                  difference(b["start_utilisation"], a["start_utilisation"], 2, " points")))
    table.append(("Final utilization (%)", number(b["utilisation_pct"], 2), number(a["utilisation_pct"], 2),
                  difference(b["utilisation_pct"], a["utilisation_pct"], 2, " points")))
    density = [100.0 * cells / free for cells, free in (b["density"], a["density"])]
    table.append(("Cell density outside macros and halos (%)",
                  *[f"{number(share, 2)} ({number(cells)} of {number(free)} um2)"
                    for share, (cells, free) in zip(density, (b["density"], a["density"]))],
                  difference(*density, 2, " points")))
    table.append(("Standard cell area, sign-off (um2)", number(b["cell_area_um2"]), number(a["cell_area_um2"]),
                  relative(b["cell_area_um2"], a["cell_area_um2"])))

    # Placement and routing
    table.append(("Wire length (um)", number(b["wire_length_um"]), number(a["wire_length_um"]),
                  relative(b["wire_length_um"], a["wire_length_um"])))
    optional(table, "Scan wire length (um)", b, a, "scan_wire_length", number, relative)
    table.append(("Placed cells", number(b["placed_cells"]), number(a["placed_cells"]),
                  relative(b["placed_cells"], a["placed_cells"])))
    table.append(("Timing-repair buffers", breakdown(b["repair"]), breakdown(a["repair"]),
                  difference(sum(b["repair"].values()), sum(a["repair"].values()))))
    counted = "hold_cells" in b or "hold_cells" in a
    table.append(("Hold cells, from the stage logs" if counted else "Hold cells", breakdown(b["hold"]),
                  breakdown(a["hold"]), difference(sum(b["hold"].values()), sum(a["hold"].values()))))
    hold_rows(table, b, a)
    table.append(("Global-route overflow (gcell edges)", number(b["overflow"]["first"]), number(a["overflow"]["first"]),
                  difference(b["overflow"]["first"], a["overflow"]["first"])))
    table.append(("Global-route overflow after repair", number(b["overflow"]["repaired"]),
                  number(a["overflow"]["repaired"]), difference(b["overflow"]["repaired"], a["overflow"]["repaired"])))
    table.append(("DRC violations", number(b["drc_violations"]), number(a["drc_violations"]),
                  difference(b["drc_violations"], a["drc_violations"])))
    table.append(("Router violations", number(b["router_violations"]), number(a["router_violations"]),
                  difference(b["router_violations"], a["router_violations"])))

    # Timing
    for kind in ("setup", "hold"):
        for mode in MODES:
            for corner in CORNERS:
                name = f"{kind}_slack_{mode}_{corner}_ns"
                table.append((f"{kind.capitalize()} slack, {mode}, {corner} (ps)", f"{1000 * b[name]:+.1f}",
                              f"{1000 * a[name]:+.1f}", difference(1000 * b[name], 1000 * a[name], 1)))
    for label, key in (("Capture setup slack, SS (ps)", "setup_SS"), ("Capture hold slack, FF (ps)", "hold_FF"),
                       ("Capture hold slack, SS (ps)", "hold_SS")):
        optional(table, label, b, a, "capture", lambda capture, key=key: f"{capture[key]:+.1f}",
                 lambda first, second, key=key: difference(first[key], second[key], 1))
    optional(table, "Capture hold endpoints below 0 at FF", b, a, "capture",
             lambda capture: number(capture["violators"]),
             lambda first, second: difference(first["violators"], second["violators"]))

    # Power and drop
    table.append(("Power, func workload (mW)", number(b["power_mw"], 1), number(a["power_mw"], 1),
                  relative(b["power_mw"], a["power_mw"])))
    cells = [side["power_mw"] - side["macro_power_mw"] for side in (b, a)]
    table.append(("Standard cell power, func (mW)", number(cells[0], 2), number(cells[1], 2), relative(*cells)))
    table.append(("Macro power, func, counted twice (mW)", number(b["macro_power_mw"], 2),
                  number(a["macro_power_mw"], 2), difference(b["macro_power_mw"], a["macro_power_mw"], 2)))
    table.append(("Power, mbist run (mW)", number(b["mbist_power_mw"], 1), number(a["mbist_power_mw"], 1),
                  relative(b["mbist_power_mw"], a["mbist_power_mw"])))
    for mode in ("func", "mbist"):
        for rail in RAILS:
            drops = b[f"drop_{mode}"][rail], a[f"drop_{mode}"][rail]
            table.append((f"Static drop, {mode}, {rail} (%)", f"{drops[0]:.3f}", f"{drops[1]:.3f}",
                          difference(*drops, 3, " points")))

    # Test and thresholds
    spreads = []
    texts = []
    for lengths in (b["chains"], a["chains"]):
        spreads.append(100.0 * (max(lengths) - min(lengths)) / min(lengths))
        texts.append(f"{number(min(lengths))} to {number(max(lengths))} ({spreads[-1]:.2f}%)")
    table.append((f"Scan chain lengths ({CHAINS} chains, spread)", *texts, difference(*spreads, 2, " points")))
    shares = [100.0 * slvt / logic for slvt, logic in (b["slvt"], a["slvt"])]
    table.append(("SLVT share of standard cells (%)",
                  *[f"{share:.2f} ({number(slvt)} of {number(logic)})" for share, (slvt, logic) in
                    zip(shares, (b["slvt"], a["slvt"]))], difference(*shares, 2, " points")))
    return table


def render(before, after, halo, lefs):
    header = ("Figure", before.name, after.name, "Change")
    table = [header] + rows(before, after)
    widths = [max(len(row[column]) for row in table) for column in range(4)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        return ("   " + "  ".join(text.ljust(width) for text, width in zip(row, widths))).rstrip()

    out = [".. generated by flow/release_table.py from these files:"]
    for release in (before, after):
        out.append(f"   {release.name} ({release.build}):")
        out.extend(f"     {path}" for path in release.files)
        for path in release.values.get("unmatched", []):
            out.append(f"     NOTE: {path} was not made from this release's final DEF")
    out.append("   Libraries:")
    out.extend(f"     {path}" for path in lefs)
    out.append(f"   Halos are {halo} um. Slack is the worst of each mode and corner.")
    out.append("   Standard cell power is the func power less the macro power. The macro power is not a measured")
    out.append("   figure. Sign-off counts each macro twice, by its Liberty and by the specification's estimate,")
    out.append("   and that count stands on the pending list.")
    if any("scan_wire_length" in release.values for release in (before, after)):
        out.append("   Scan wire length is the sum over the chains of the Manhattan distances between the centres of")
        out.append("   consecutive cells (flops and lockup latches) on the final DEF, without the scan ports.")
    if any("capture" in release.values for release in (before, after)):
        out.append("   Capture timing is read from the log of flow/capture_timing.tcl, which names no digest of the")
        out.append("   layout it timed. It gives setup at SS only.")
    if any("hold_cells" in release.values for release in (before, after)):
        out.append("   Hold cells on the final DEF are those of the hold cell count, whose DEF digest and class and")
        out.append("   stage totals are checked. The log row adds up the repair messages of the stages.")
    out += ["", f".. table:: {before.name} and {after.name}", "", rule, line(header), rule]
    out += [line(row) for row in table[1:]]
    out += [rule, ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(
        description="print a reStructuredText table comparing two releases of the block",
        epilog="Paths of a release's other options are relative to its build folder. Each stage "
               "(floorplan, place, cts, route, eco) is read from the last stage root that holds it, the final DEF "
               "from the last root, and a root's layout/functional_eco.log adds its delay buffers to the hold cells.")
    for side in ("before", "after"):
        parser.add_argument(f"--{side}-name", required=True, help="column heading, e.g. 'Release 1.1'")
        parser.add_argument(f"--{side}-build", required=True, help="build folder")
        parser.add_argument(f"--{side}-stage-root", nargs="+", required=True, metavar="PATH",
                            help="folders holding the stage folders, in flow order")
        parser.add_argument(f"--{side}-signoff", required=True, metavar="REPORT", help="sign-off report.json")
        parser.add_argument(f"--{side}-mbist", required=True, metavar="REPORT", help="report.json of the mbist drop")
        parser.add_argument(f"--{side}-chains", metavar="JSON", help="chain list of the scan check, to compare")
        parser.add_argument(f"--{side}-slvt-log", metavar="LOG", help="output of the SLVT check, to compare")
        parser.add_argument(f"--{side}-capture-log", metavar="LOG", help="log of the scan capture timing")
        parser.add_argument(f"--{side}-hold-cells", metavar="JSON", help="hold cell count of the final DEF")
    parser.add_argument("--design", default="azurite_ame")
    parser.add_argument("--lef", nargs="+", default=LEFS)
    parser.add_argument("--halo", type=float, default=1.5, help="macro halo in um")
    parser.add_argument("--unmatched-reports", action="store_true",
                        help="accept sign-off reports of another layout, for a trial table only")
    parser.add_argument("--output", help="write the table here as well")
    args = parser.parse_args()

    try:
        print("release_table: reading the LEF files", file=sys.stderr)
        lef = read_lef(args.lef)
        releases = []
        for side in ("before", "after"):
            option = vars(args)
            release = Release(option[f"{side}_name"], option[f"{side}_build"])
            gather(release, option[f"{side}_stage_root"], option[f"{side}_signoff"], option[f"{side}_mbist"],
                   option[f"{side}_chains"], option[f"{side}_slvt_log"], option[f"{side}_capture_log"],
                   option[f"{side}_hold_cells"], args.design, lef, args.halo, args.unmatched_reports)
            releases.append(release)
        text = render(*releases, args.halo, args.lef)
    except InputError as error:
        print(f"release_table: error: {error}", file=sys.stderr)
        return 1
    print(text)
    if args.output:
        with open(args.output, "w") as out:
            out.write(text)
        print(f"release_table: wrote {args.output}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
