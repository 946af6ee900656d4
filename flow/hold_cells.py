#!/usr/bin/env python3
# Azurite-AME hold cell count

import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys

CELL_NAME = re.compile(r"^(hold[0-9]+|eco_hold[0-9]*)$")
CLASSES = ["SRAM input", "reset", "scan input", "data input", "other"]
STAGES = [("cts", "clock tree"), ("route", "routing"), ("eco", "ECO")]
LATER = "later"
RESET_DOMAINS = ("u_core_reset.", "u_ring_reset.")
RESET_PORTS = ("rst_n", "ring_rst_n")
ENDPOINT_KINDS = ("macro", "register", "clock_gate", "port", "logic")
HOP_COLUMNS = ["launch_flop", "launch_clock_ps", "capture_clock_ps", "crpr_ps", "skew_ps", "nominal_skew_ps", "hop_um",
               "shared_leaf"]
CSV_COLUMNS = ["name", "master", "x_um", "y_um", "stage", "class", "endpoint_pin", "scene", "slack_ps", "note"] + HOP_COLUMNS
SKEW_BINS = [("<= 0", -math.inf, 0.0), ("0 to 5", 0.0, 5.0), ("5 to 10", 5.0, 10.0), ("10 to 20", 10.0, 20.0),
             ("> 20", 20.0, math.inf)]
HOP_SCENE = "func fast"
UNTIMED = "none"
SCENE_NOTE = ("The scene is the one that binds each endpoint on the final layout today. It is not a replay of the "
              "repair that added the cell, which saw other scenes and other parasitics. Modes that give the same "
              "least slack at one corner are joined with an equals sign, and scenes that bind no cell are left out "
              "of the table.")


class InputError(Exception):
    pass


def say(text):
    print(f"hold_cells: {text}", flush=True)


def read_file(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_def_cells(path):
    """Read the hold cells of a DEF's COMPONENTS section as name: (master, x_um, y_um), and the file's SHA-256"""
    digest = hashlib.sha256()
    cells = {}
    units = None
    declared = None
    counted = 0
    in_components = False
    finished = False
    statement = ""
    try:
        handle = open(path, "rb")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, raw in enumerate(handle, 1):
            digest.update(raw)
            if finished:
                continue
            line = raw.decode("ascii", errors="replace")
            if not in_components:
                words = line.split()
                if words[:1] == ["UNITS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                in_components = False
                finished = True
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if not words or words[0] != "-":
                raise InputError(f"{path} line {number} is not a component: {line.strip()[:120]}")
            counted += 1
            if not CELL_NAME.match(words[1]):
                continue
            place = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
            if place is None or units is None:
                raise InputError(f"{path}: hold cell {words[1]} is not placed")
            cells[words[1]] = (words[2], int(words[place + 2]) / units, int(words[place + 3]) / units)
    if not finished:
        raise InputError(f"{path} has no complete COMPONENTS section")
    if counted != declared:
        raise InputError(f"{path} declares {declared} components but holds {counted}")
    return cells, digest.hexdigest()


def read_stage_list(path):
    """Read one stage database's hold cell names, which end with a count"""
    lines = read_file(path)
    if not lines or not lines[-1].startswith("end "):
        raise InputError(f"{path} is cut short: its last line is not 'end N'")
    try:
        count = int(lines[-1].split()[1])
    except (IndexError, ValueError):
        raise InputError(f"{path}: unparsed last line: {lines[-1]}")
    names = set()
    for number, line in enumerate(lines[:-1], 1):
        if not CELL_NAME.match(line):
            raise InputError(f"{path} line {number} is not a hold cell name: {line[:120]}")
        names.add(line)
    if len(names) != count or len(lines) - 1 != count:
        raise InputError(f"{path} ends with a count of {count} but lists {len(lines) - 1} names, "
                         f"{len(names)} of them different")
    return names


def read_cell_file(path):
    """Read the session's endpoints, logic inputs and cells"""
    lines = read_file(path)
    header = {}
    endpoints = {}
    through = {}
    cells = {}
    hops = {}
    end = None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if end is not None:
            raise InputError(f"{path} line {number} follows the end line: {line[:120]}")
        if kind in ("design", "macro_inputs") and len(fields) == 2:
            header[kind] = fields[1]
        elif kind == "scenes" and len(fields) > 1:
            header["scenes"] = fields[1:]
            modes = sorted({scene.rpartition("_")[0] or "func" for scene in header["scenes"]})
        elif kind == "endpoint" and "scenes" in header and len(fields) == 7 + len(header["scenes"]):
            name, endpoint_kind, instance, pin, master, start = fields[1:7]
            if endpoint_kind not in ENDPOINT_KINDS:
                raise InputError(f"{path} line {number}: unknown endpoint kind {endpoint_kind}")
            slacks = {}
            for scene, slack in zip(header["scenes"], fields[7:]):
                if slack == UNTIMED:
                    continue
                try:
                    slacks[scene] = float(slack)
                except ValueError:
                    raise InputError(f"{path} line {number}: slack {slack} is not a number")
            least = min(slacks.values(), default=math.inf)
            binding = [scene for scene, slack in slacks.items() if slack == least]
            endpoints[name] = {"kind": endpoint_kind, "instance": instance, "pin": pin, "master": master,
                               "start": start, "slack": least, "scene": scene_label(binding, modes)}
        elif kind == "through" and len(fields) == 3:
            through[fields[1]] = fields[2]
        elif kind == "cell" and len(fields) >= 6:
            name, master = fields[1], fields[2]
            try:
                x, y = float(fields[3]), float(fields[4])
            except ValueError:
                raise InputError(f"{path} line {number}: the place of {name} is not a number")
            if not CELL_NAME.match(name) or name in cells:
                raise InputError(f"{path} line {number}: {name} is no hold cell name or is listed twice")
            cells[name] = {"master": master, "x": x, "y": y, "loads": fields[5:]}
        elif kind == "hop" and len(fields) == 16:
            name = fields[1]
            if name in hops:
                raise InputError(f"{path} line {number}: scan hop {name} is listed twice")
            try:
                numbers = [None if text == UNTIMED else float(text) for text in fields[7:13] + fields[14:16]]
            except ValueError:
                raise InputError(f"{path} line {number}: a length, count or time of {name} is not a number")
            length, chain, launch_time, capture_time, crpr, slack, nominal_launch, nominal_capture = numbers
            if chain is None or chain < 0 or chain != int(chain):
                raise InputError(f"{path} line {number}: the hold cell count of {name} is not a count")
            hops[name] = {"capture": fields[2], "launch": fields[3], "launch_pin": fields[4],
                          "capture_leaf": fields[5], "launch_leaf": fields[6], "length": length, "chain": int(chain),
                          "launch_time": launch_time, "capture_time": capture_time, "crpr": crpr, "slack": slack,
                          "start": fields[13], "nominal_launch": nominal_launch, "nominal_capture": nominal_capture}
        elif kind == "end" and len(fields) == 4 and all(field.isdigit() for field in fields[1:]):
            end = (int(fields[1]), int(fields[2]), int(fields[3]))
        else:
            raise InputError(f"{path} line {number} is unparsed: {line[:120]}")

    # Check that the file is whole
    if end is None:
        raise InputError(f"{path} is cut short: it has no end line")
    if end != (len(cells), len(endpoints), len(hops)):
        raise InputError(f"{path} ends with {end[0]} cells, {end[1]} endpoints and {end[2]} scan hops but holds "
                         f"{len(cells)}, {len(endpoints)} and {len(hops)}")
    missing = [key for key in ("design", "macro_inputs", "scenes") if key not in header]
    if missing:
        raise InputError(f"{path} has no {', '.join(missing)} line")
    for name, target in through.items():
        if target != UNTIMED and target not in endpoints:
            raise InputError(f"{path}: logic input {name} leads to {target}, which is no listed endpoint")
    return header, endpoints, through, cells, hops


def hop_skew(hop):
    """Skew that the hold check of a hop sees: late capture less early launch less the common path credit"""
    if None in (hop["launch_time"], hop["capture_time"], hop["crpr"]):
        return None
    return hop["capture_time"] + hop["crpr"] - hop["launch_time"]


def nominal_skew(hop):
    """Skew of a hop's clock pins with the derates off"""
    if None in (hop["nominal_launch"], hop["nominal_capture"]):
        return None
    return hop["nominal_capture"] - hop["nominal_launch"]


def skew_bin(skew):
    return next(label for label, low, high in SKEW_BINS if low < skew <= high)


def median(values):
    values = sorted(values)
    if not values:
        return None
    middle = len(values) // 2
    return round(values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2, 2)


def hop_group(names, hops, cells_by_endpoint):
    """Count a group of scan hops by skew bin and by leaf"""
    bins = {label: {"hops": 0, "cells": 0} for label, _, _ in SKEW_BINS}
    shared = {"hops": 0, "cells": 0}
    skews = []
    nominal_skews = []
    nominal_bins = {label: {"hops": 0, "cells": 0} for label, _, _ in SKEW_BINS}
    lengths = []
    for name in names:
        hop = hops[name]
        skew = hop_skew(hop)
        cells = cells_by_endpoint.get(name, 0)
        bins[skew_bin(skew)]["hops"] += 1
        bins[skew_bin(skew)]["cells"] += cells
        if hop["capture_leaf"] == hop["launch_leaf"]:
            shared["hops"] += 1
            shared["cells"] += cells
        skews.append(skew)
        nominal = nominal_skew(hop)
        if nominal is None:
            raise InputError(f"scan hop {name} has no clock arrivals without derates")
        nominal_skews.append(nominal)
        nominal_bins[skew_bin(nominal)]["hops"] += 1
        nominal_bins[skew_bin(nominal)]["cells"] += cells
        if hop["length"] is not None:
            lengths.append(hop["length"])
    return {"hops": len(names), "cells": sum(cells_by_endpoint.get(name, 0) for name in names), "by_skew": bins,
            "median_skew_ps": median(skews), "positive_skew": {
                "hops": sum(1 for skew in skews if skew > 0),
                "cells": sum(cells_by_endpoint.get(name, 0) for name in names if hop_skew(hops[name]) > 0)},
            "shared_leaf": shared, "median_hop_um": median(lengths), "by_nominal_skew": nominal_bins,
            "median_nominal_skew_ps": median(nominal_skews)}


def scene_label(scenes, every_mode=()):
    """Give the binding scenes as mode and corner, joining the modes that tie"""
    if not scenes:
        return "untimed"
    modes = {}
    for scene in scenes:
        mode, _, corner = scene.rpartition("_")
        modes.setdefault(corner, []).append(mode or "func")
    labels = []
    for corner, names in modes.items():
        if len(names) > 1 and sorted(names) == sorted(every_mode):
            labels.append(f"every mode {corner}")
        else:
            labels.append(f"{' = '.join(names)} {corner}")
    return ", ".join(labels)


def classify(endpoint):
    """Class of an endpoint, and what it is"""
    kind, instance, pin, master = endpoint["kind"], endpoint["instance"], endpoint["pin"], endpoint["master"]
    what = "output port" if kind == "port" else f"{pin} of {master}"
    if kind == "macro" and master.startswith("fakeram_"):
        return "SRAM input", what
    if kind == "register" and instance.replace("\\", "").startswith(RESET_DOMAINS):
        return "reset", what
    if endpoint["start"] in RESET_PORTS:
        return "reset", f"{what}, from {endpoint['start']}"
    if kind == "register" and pin == "SI" and master.startswith("SDF"):
        return "scan input", what
    if kind == "register" and pin == "D":
        return "data input", what
    if kind == "clock_gate":
        return "other", f"clock gate enable, {what}"
    return "other", what


def table(rows, header):
    """A reStructuredText simple table"""
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def cross_table(title, counts, columns, classes):
    rows = []
    for name in classes:
        values = [counts[name].get(column, 0) for column in columns]
        rows.append([name] + [f"{value:,}" for value in values] + [f"{sum(values):,}"])
    totals = [sum(counts[name].get(column, 0) for name in classes) for column in columns]
    rows.append(["total"] + [f"{value:,}" for value in totals] + [f"{sum(totals):,}"])
    return [title, "-" * len(title), ""] + table(rows, ["Class"] + columns + ["Total"]) + [""]


def scan_hop_lines(scan_hops):
    """The scan hop table of the run record"""
    with_cells, without_cells = scan_hops["with_cells"], scan_hops["without_cells"]
    rows = []
    for label in scan_hops["bins"]:
        rows.append([label] + [f"{group[key][label][count]:,}" for key in ("by_skew", "by_nominal_skew")
                               for group, count in ((with_cells, "hops"), (with_cells, "cells"),
                                                    (without_cells, "hops"))])
    rows.append(["total"] + [f"{with_cells['hops']:,}", f"{with_cells['cells']:,}", f"{without_cells['hops']:,}"] * 2)
    lines = ["Scan hops by skew", "-----------------", "",
             f"Every scan input is traced back through buffers and hold cells to the flop that launches its hop, and "
             f"both clock pins are timed in {scan_hops['scene']}. The skew is the one that the hold check sees: the "
             "late capture arrival less the early launch arrival less the common path credit, so a positive skew "
             "takes from the hop's hold slack. The nominal skew is that of the two clock pins with the derates off.", ""]
    lines += table(rows, ["Skew (ps)", "With cells", "Cells", "Without", "Nominal, with cells", "Cells",
                          "Nominal, without"])
    lines += ["", f"The median skew is {with_cells['median_skew_ps']} ps on the hops with scan input cells and "
              f"{without_cells['median_skew_ps']} ps on the hops without, and the median nominal skew "
              f"{with_cells['median_nominal_skew_ps']} and {without_cells['median_nominal_skew_ps']} ps. "
              f"{with_cells['positive_skew']['cells']:,} of the {with_cells['cells']:,} scan input cells sit on hops "
              f"with a positive skew. Launch and capture flops share a leaf on {with_cells['shared_leaf']['hops']:,} "
              f"of the {with_cells['hops']:,} hops with cells and on {without_cells['shared_leaf']['hops']:,} of the "
              f"{without_cells['hops']:,} hops without. The median hop is {with_cells['median_hop_um']} um long with "
              f"cells and {without_cells['median_hop_um']} um without.", ""]
    from_port = scan_hops["from_port"]
    lines += [f"The table leaves out the {from_port['hops']} hops from a scan input port, which carry "
              f"{from_port['cells']} cells and have no launch clock pin, {scan_hops['untimed']} hops that are not "
              f"timed in {scan_hops['scene']} and {scan_hops['cells_of_other_classes']} hops whose hold cells are "
              f"counted in another class. On {scan_hops['other_startpoint']} hops with cells the worst path starts "
              "elsewhere than the traced launch flop.", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Count the hold cells of a final DEF by class, scene and stage.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--cells", required=True, help="the session's file of endpoints and cells")
    parser.add_argument("--stage-lists", nargs=3, required=True, metavar=("CTS", "ROUTE", "ECO"),
                        help="hold cell names of the clock tree, routing and ECO databases")
    parser.add_argument("--out", required=True, help="output folder")
    arguments = parser.parse_args()

    try:
        # Read the inputs
        def_cells, def_digest = read_def_cells(arguments.def_path)
        say(f"{arguments.def_path}: {len(def_cells)} hold cells, SHA-256 {def_digest[:8]}")
        header, endpoints, through, cells, hops = read_cell_file(arguments.cells)
        say(f"{arguments.cells}: {len(cells)} cells, {len(endpoints)} endpoints, {len(through)} logic inputs, "
            f"{len(hops)} scan hops")
        stage_names = []
        for path, (_, stage) in zip(arguments.stage_lists, STAGES):
            names = read_stage_list(path)
            stage_names.append((stage, names))
            say(f"{path}: {len(names)} hold cells in the {stage} database")

        # Match the session's cells to the DEF's
        if not def_cells:
            raise InputError(f"{arguments.def_path} holds no hold cells")
        only_def = sorted(set(def_cells) - set(cells))
        only_file = sorted(set(cells) - set(def_cells))
        if only_def or only_file:
            raise InputError(f"the DEF and {arguments.cells} disagree: {len(only_def)} cells only in the DEF "
                             f"({', '.join(only_def[:3])}), {len(only_file)} only in the file "
                             f"({', '.join(only_file[:3])})")
        for name, (master, x, y) in def_cells.items():
            cell = cells[name]
            if cell["master"] != master or abs(cell["x"] - x) > 0.001 or abs(cell["y"] - y) > 0.001:
                raise InputError(f"{name} is {master} at ({x}, {y}) in the DEF but {cell['master']} at "
                                 f"({cell['x']}, {cell['y']}) in {arguments.cells}")

        # Classify every cell by the least slack endpoint that it reaches
        rows = []
        sram_reached = set()
        for name in sorted(cells, key=lambda text: (not text.startswith("hold"), len(text), text)):
            cell = cells[name]
            reached = []
            for load in cell["loads"]:
                if load.startswith("through:"):
                    key = load[len("through:"):]
                    if key not in through:
                        raise InputError(f"{name} reaches logic input {key}, which the file does not follow")
                    if through[key] != UNTIMED:
                        reached.append((through[key], f"through {key}"))
                elif load in endpoints:
                    reached.append((load, ""))
                else:
                    raise InputError(f"{name} reaches {load}, which is no listed endpoint")
            if not reached:
                raise InputError(f"{name} reaches no endpoint")
            for key, _ in reached:
                if classify(endpoints[key])[0] == "SRAM input":
                    sram_reached.add(key)
            key, route = min(reached, key=lambda item: endpoints[item[0]]["slack"])
            endpoint = endpoints[key]
            group, what = classify(endpoint)
            stage = next((stage for stage, names in stage_names if name in names), LATER)
            slack = endpoint["slack"]
            note = ", ".join(text for text in (what, route) if text)
            if len(reached) > 1:
                note += f", least slack of {len(reached)} endpoints"
            row = {"name": name, "master": cell["master"], "x_um": f"{cell['x']:.3f}", "y_um": f"{cell['y']:.3f}",
                   "stage": stage, "class": group, "endpoint_pin": key, "scene": endpoint["scene"],
                   "slack_ps": "" if math.isinf(slack) else f"{slack:.2f}", "note": note}
            row.update({column: "" for column in HOP_COLUMNS})

            # Describe the scan hop that the cell sits on
            if group == "scan input":
                hop = hops.get(key)
                if hop is None:
                    raise InputError(f"{name} sits on scan input {key}, which has no scan hop line")
                if hop["launch_pin"] == "port":
                    row.update({"launch_flop": f"port {hop['launch']}", "shared_leaf": "no"})
                    rows.append(row)
                    continue
                skew = hop_skew(hop)
                if skew is None:
                    raise InputError(f"scan input {key} carries {name} but is not timed in {HOP_SCENE}")
                row.update({"launch_flop": hop["launch"], "launch_clock_ps": f"{hop['launch_time']:.2f}",
                            "capture_clock_ps": f"{hop['capture_time']:.2f}", "crpr_ps": f"{hop['crpr']:.2f}",
                            "skew_ps": f"{skew:.2f}",
                            "nominal_skew_ps": "" if nominal_skew(hop) is None else f"{nominal_skew(hop):.2f}",
                            "hop_um": "" if hop["length"] is None else f"{hop['length']:.3f}",
                            "shared_leaf": "yes" if hop["capture_leaf"] == hop["launch_leaf"] else "no"})
            rows.append(row)

        # Count by class, stage and scene
        stages = [stage for _, stage in STAGES] + [LATER]
        scenes = [scene_label([scene]) for scene in header["scenes"]]
        scenes += sorted({row["scene"] for row in rows} - set(scenes))
        by_class_stage = {group: {stage: 0 for stage in stages} for group in CLASSES}
        by_class_scene = {group: {scene: 0 for scene in scenes} for group in CLASSES}
        endpoint_sets = {group: set() for group in CLASSES}
        for row in rows:
            by_class_stage[row["class"]][row["stage"]] += 1
            by_class_scene[row["class"]][row["scene"]] += 1
            endpoint_sets[row["class"]].add(row["endpoint_pin"])
        by_class = {group: sum(by_class_stage[group].values()) for group in CLASSES}
        by_stage = {stage: sum(by_class_stage[group][stage] for group in CLASSES) for stage in stages}
        by_scene = {scene: sum(by_class_scene[group][scene] for group in CLASSES) for scene in scenes}
        total = len(rows)
        for name, counts in (("class", by_class), ("stage", by_stage), ("scene", by_scene)):
            if sum(counts.values()) != len(def_cells) or total != len(def_cells):
                raise InputError(f"the counts by {name} add to {sum(counts.values())}, not to the DEF's "
                                 f"{len(def_cells)} hold cells")
        macro_inputs = int(header["macro_inputs"])
        if macro_inputs <= 0 or len(sram_reached) > macro_inputs:
            raise InputError(f"{len(sram_reached)} SRAM inputs have hold cells, against {macro_inputs} macro inputs")

        # Split the scan hops into those with scan input cells, those with no cell and the rest
        cells_by_endpoint = {}
        for row in rows:
            if row["class"] == "scan input":
                cells_by_endpoint[row["endpoint_pin"]] = cells_by_endpoint.get(row["endpoint_pin"], 0) + 1
        timed = {name for name, hop in hops.items() if hop_skew(hop) is not None and hop["launch_pin"] != "port"}
        from_port = {name for name, hop in hops.items() if hop["launch_pin"] == "port"}
        with_cells = sorted(set(cells_by_endpoint) - from_port)
        without_cells = sorted(name for name in timed - set(with_cells) if hops[name]["chain"] == 0)
        elsewhere = sorted(name for name in timed - set(with_cells) if hops[name]["chain"] > 0)
        if not hops:
            raise InputError(f"{arguments.cells} lists no scan hop")
        other_starts = sum(1 for name in with_cells
                           if hops[name]["start"].replace("\\", "") != hops[name]["launch"].replace("\\", ""))
        scan_hops = {
            "scene": HOP_SCENE,
            "skew": "late capture clock arrival less early launch clock arrival less the common path credit",
            "nominal_skew": "capture clock arrival less launch clock arrival with the derates off",
            "bins": [label for label, _, _ in SKEW_BINS],
            "hops": len(hops),
            "untimed": len(hops) - len(timed) - len(from_port),
            "from_port": {"hops": len(from_port),
                          "cells": sum(cells_by_endpoint.get(name, 0) for name in from_port)},
            "with_cells": hop_group(with_cells, hops, cells_by_endpoint),
            "without_cells": hop_group(without_cells, hops, {}),
            "cells_of_other_classes": len(elsewhere),
            "other_startpoint": other_starts,
        }
        hop_cells = scan_hops["with_cells"]["cells"] + scan_hops["from_port"]["cells"]
        if hop_cells != by_class["scan input"]:
            raise InputError(f"the scan hops hold {hop_cells} cells, not the scan input class's {by_class['scan input']}")

        # Write the JSON for the release table
        summary = {
            "def": os.path.abspath(arguments.def_path),
            "def_sha256": def_digest,
            "total": total,
            "by_class": by_class,
            "by_stage": by_stage,
            "by_scene": by_scene,
            "by_class_stage": by_class_stage,
            "by_class_scene": by_class_scene,
            "endpoints_by_class": {group: len(endpoint_sets[group]) for group in CLASSES},
            "sram_inputs": {"inputs": macro_inputs, "inputs_with_cells": len(sram_reached),
                            "cells_per_input": round(by_class["SRAM input"] / macro_inputs, 2)},
            "classes": CLASSES,
            "scan_hops": scan_hops,
        }
        os.makedirs(arguments.out, exist_ok=True)
        json_path = os.path.join(arguments.out, "hold_cells.json")
        with open(json_path, "w") as handle:
            json.dump(summary, handle, indent=2)
            handle.write("\n")
        say(f"wrote {json_path}")

        # Write the per-cell table
        csv_path = os.path.join(arguments.out, "hold_cells.csv")
        with open(csv_path, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=CSV_COLUMNS)
            writer.writeheader()
            writer.writerows(rows)
        say(f"wrote {csv_path}, {len(rows)} cells")

        # Write the tables for the run record
        lines = ["Hold cells by class", "===================", "",
                 f"The final DEF ``{arguments.def_path}`` (SHA-256 ``{def_digest[:16]}``) holds {total:,} hold cells. "
                 "Each cell is counted once, in the class of the endpoint with the least hold slack that it reaches "
                 "through buffers and inverters, and in the stage whose database first holds it.", "",
                 SCENE_NOTE, ""]
        lines += cross_table("Class and stage", by_class_stage, stages, CLASSES)
        shown = [scene for scene in scenes if by_scene[scene]]
        lines += cross_table("Class and scene", by_class_scene, shown, CLASSES)
        lines += ["Endpoints", "---------", ""]
        lines += table([[group, f"{len(endpoint_sets[group]):,}", f"{by_class[group]:,}"] for group in CLASSES],
                       ["Class", "Endpoints", "Cells"])
        sram = summary["sram_inputs"]
        lines += ["", f"The macros have {sram['inputs']:,} inputs, of which {sram['inputs_with_cells']:,} reach a hold "
                  f"cell. The SRAM input class holds {sram['cells_per_input']} cells per macro input.", ""]
        lines += scan_hop_lines(scan_hops)
        rst_path = os.path.join(arguments.out, "hold_cells.rst")
        with open(rst_path, "w") as handle:
            handle.write("\n".join(lines))
        say(f"wrote {rst_path}")
    except InputError as error:
        say(f"error: {error}")
        return 1

    for group in CLASSES:
        say(f"{group}: {by_class[group]} cells on {len(endpoint_sets[group])} endpoints")
    say(", ".join(f"{stage} {count}" for stage, count in by_stage.items()))
    say(f"{total} hold cells, equal to the DEF's count")
    return 0


if __name__ == "__main__":
    sys.exit(main())
