#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import re
import sys

# The starting utilization is the layout's own setting, CORE_UTILIZATION
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
HALO = 1.5
TAP_REACH = 30.0
# 3 um rounded up to the 48 nm M4 track pitch, so the lower macros' pins stay on tracks
STACK_GAP = 3.024
ORIENTATIONS = {"N": "R0", "FN": "MY"}
WEST = ("desc_", "ref_", "orig_", "ring_in_", "scan_in", "scan_en", "test_mode", "clk", "rst_n", "ring_clk", "ring_rst_n")
EAST = ("result_", "pred_", "ring_out_", "scan_out")
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SLVT_SHARE = 28.0
EPSILON = 0.002


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
    return sizes, classes


def read_def(path):
    design = {"components": [], "pins": [], "rows": []}
    with open(path) as handle:
        text = handle.read()
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(float(value) / dbu for value in die.groups())
    for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append({"name": name, "x": float(x) / dbu, "y": float(y) / dbu,
                               "count": int(count_x), "step": float(step_x) / dbu})
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"].append({"name": name, "master": master, "status": status,
                                         "x": float(x) / dbu, "y": float(y) / dbu, "orient": orient})
        elif entry.strip().startswith("-"):
            design["components"].append({"name": entry.split()[1], "master": entry.split()[2], "status": "UNPLACED"})
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            if name:
                design["pins"].append({"name": name.group(1),
                                       "x": float(placed.group(1)) / dbu if placed else None,
                                       "y": float(placed.group(2)) / dbu if placed else None,
                                       "layer": layer.group(1) if layer else None,
                                       "use": use.group(1) if use else "SIGNAL"})
    return design


def read_settings(paths):
    """Read make settings from the files in order, so that a later file replaces an earlier one's values"""
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def numbers(text, count):
    """Read count numbers from a setting, or None"""
    try:
        values = [float(word) for word in (text or "").split()]
    except ValueError:
        return None
    return values if len(values) == count else None


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    if dx > 0 and dy > 0:
        return (dx * dx + dy * dy) ** 0.5
    return max(dx, dy) if (dx > 0 or dy > 0) else -min(first[2] - second[0], second[2] - first[0], first[3] - second[1], second[3] - first[1])


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description="Check the placed floorplan against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", nargs="+", required=True, help="settings files, read in order")
    parser.add_argument("--cell-area", required=True, help="cell area of the synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    print(f"reading {arguments.def_path}")
    sizes, classes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_path)
    settings = read_settings(arguments.config)
    check = Checker()

    # Find the core from the rows
    rows = design["rows"]
    core = (min(row["x"] for row in rows), min(row["y"] for row in rows),
            max(row["x"] + row["count"] * row["step"] for row in rows), max(row["y"] for row in rows) + 0.27)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    macros = [c for c in design["components"] if classes.get(c["master"], "").startswith("BLOCK")]
    cells = [c for c in design["components"] if not classes.get(c["master"], "").startswith("BLOCK")]

    # Check settings
    target = numbers(settings.get("CORE_UTILIZATION"), 1)
    check.result("setting utilization", target is not None and 0 < target[0] < 100,
                 f"CORE_UTILIZATION = {settings.get('CORE_UTILIZATION')} from {' then '.join(arguments.config)}")
    utilization_target = target[0] if target else float("nan")
    die_setting = numbers(settings.get("DIE_AREA"), 4)
    core_setting = numbers(settings.get("CORE_AREA"), 4)
    die = design["die"]
    check.result("setting outline", die_setting is not None and core_setting is not None
                 and all(abs(a - b) < EPSILON for a, b in zip(die_setting, die))
                 and all(abs(a - b) < EPSILON for a, b in zip(core_setting, core)),
                 f"DIE_AREA = {settings.get('DIE_AREA')}, CORE_AREA = {settings.get('CORE_AREA')}; "
                 f"layout die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um ({(die[2] - die[0]) * (die[3] - die[1]):.0f} um2), "
                 f"core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}, {round(core_height / 0.27)} rows")
    check.result("setting aspect", abs(float(settings.get("CORE_ASPECT_RATIO", 0)) - 1 / ASPECT) < 1e-6,
                 f"CORE_ASPECT_RATIO = {settings.get('CORE_ASPECT_RATIO')} (height over width)")
    halo = [float(value) for value in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    check.result("setting halo", halo == [HALO, HALO] and float(settings.get("MACRO_ROWS_HALO_X", 0)) == HALO
                 and float(settings.get("MACRO_ROWS_HALO_Y", 0)) == HALO, f"MACRO_PLACE_HALO = {settings.get('MACRO_PLACE_HALO')}")
    layers = [settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"), settings.get("MIN_CLK_ROUTING_LAYER")]
    layers += settings.get("IO_PLACER_H", "").split() + settings.get("IO_PLACER_V", "").split()
    check.result("setting routing layers", all(layer in SIGNAL_LAYERS for layer in layers)
                 and settings.get("MAX_ROUTING_LAYER") == "M7", f"signal layers {' '.join(str(layer) for layer in layers)}, top M7")

    # Check utilization and outline
    with open(arguments.cell_area) as report:
        words = report.read().split()
        cell_area = float(words[words.index("area_um2") + 1])
    macro_area = sum(sizes[m["master"]][0] * sizes[m["master"]][1] for m in macros)
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    check.result("utilization", abs(utilization - utilization_target) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.2f}% against {utilization_target:g}% within {UTILIZATION_TOLERANCE:g} point ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros, core {core_width:.2f} x {core_height:.2f} um)")
    aspect = core_width / core_height
    check.result("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"{aspect:.3f}:1")
    check.result("long side east-west", core_width > core_height, f"width {core_width:.2f} um, height {core_height:.2f} um")

    # Check macros
    check.result("macro count", len(macros) == 20, f"{len(macros)} macros")
    boxes = {m["name"]: box(m, sizes) for m in macros}
    wrong = [f"{m['name']} {m['orient']}" for m in macros if m["orient"] not in ORIENTATIONS]
    check.result("macro orientation", not wrong, "R0 or MY" if not wrong else ", ".join(wrong))
    unplaced = [m["name"] for m in macros if m["status"] not in ("FIXED", "FIRM", "PLACED")]
    check.result("macros placed", not unplaced, ", ".join(unplaced) or "all placed")
    outside = [name for name, b in boxes.items() if b[0] < core[0] - EPSILON or b[1] < core[1] - EPSILON
               or b[2] > core[2] + EPSILON or b[3] > core[3] + EPSILON]
    check.result("macros inside core", not outside, ", ".join(outside) or "all inside")
    close = []
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if gap(boxes[first], boxes[second]) < 2 * HALO - EPSILON:
                close.append(f"{first} {second} {gap(boxes[first], boxes[second]):.2f}")
    check.result("macro halos", not close, "at least 3.0 um apart" if not close else "; ".join(close))
    stacked = set()
    for name, b in boxes.items():
        if "u_prediction_store" not in name:
            continue
        for other, o in boxes.items():
            if other != name and "u_prediction_store" in other and abs(o[0] - b[0]) < EPSILON \
                    and abs(o[1] - b[3] - STACK_GAP) < EPSILON:
                stacked.add(name)
    not_flush = []
    for name, b in boxes.items():
        flush = (abs(b[0] - core[0]) < EPSILON or abs(b[1] - core[1]) < EPSILON
                 or abs(b[2] - core[2]) < EPSILON or abs(b[3] - core[3]) < EPSILON)
        if not flush and name not in stacked:
            not_flush.append(name)
    check.result("macros flush", not not_flush and len(stacked) == 2,
                 f"{len(stacked)} lower prediction macros exempt" + ("" if not not_flush else "; not flush: " + ", ".join(not_flush)))

    # Check cells against the halos
    blocked = []
    for cell in cells:
        if cell["status"] == "UNPLACED" or cell["master"] not in sizes:
            continue
        cell_box = box(cell, sizes)
        for name, b in boxes.items():
            if gap(cell_box, b) < HALO - EPSILON:
                blocked.append(f"{cell['name']} near {name}")
                break
    check.result("cells outside halos", not blocked, f"{len(blocked)} cells inside a halo" + (": " + ", ".join(blocked[:5]) if blocked else ""))
    unplaced_cells = [c["name"] for c in cells if c["status"] == "UNPLACED"]
    check.result("cells placed", not unplaced_cells, f"{len(unplaced_cells)} unplaced")

    # Check pin sides
    die = design["die"]
    misplaced = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", pin["name"])
        side = "west" if base.startswith(WEST) else "east" if base.startswith(EAST) else None
        if side is None or pin["x"] is None:
            misplaced.append(f"{pin['name']} unknown")
        elif side == "west" and abs(pin["x"] - die[0]) > 1.0:
            misplaced.append(f"{pin['name']} not west")
        elif side == "east" and abs(pin["x"] - die[2]) > 1.0:
            misplaced.append(f"{pin['name']} not east")
    signal_pins = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    check.result("pin sides", not misplaced, f"{len(signal_pins)} pins" + ("; " + ", ".join(misplaced[:8]) if misplaced else ""))

    # Check taps along every row
    taps = {}
    for cell in cells:
        if "TAPCELL" in cell["master"] and cell["status"] != "UNPLACED":
            taps.setdefault(round(cell["y"], 3), []).append(cell["x"] + sizes[cell["master"]][0] / 2)
    far_rows = []
    channel_rows = 0
    for row in rows:
        start = row["x"]
        end = row["x"] + row["count"] * row["step"]
        inside = sorted(x for x in taps.get(round(row["y"], 3), []) if start <= x <= end)
        beside = any(b[1] - HALO - EPSILON <= row["y"] <= b[3] + HALO + EPSILON and
                     (abs(b[2] + HALO - start) < 0.06 or abs(b[0] - HALO - end) < 0.06) for b in boxes.values())
        is_channel = beside and any(b[1] - HALO <= row["y"] <= b[3] + HALO and abs(b[0] - HALO - end) < 0.06 for b in boxes.values()) \
            and any(b[1] - HALO <= row["y"] <= b[3] + HALO and abs(b[2] + HALO - start) < 0.06 for b in boxes.values())
        channel_rows += is_channel
        points = [start] + inside + [end]
        reach = max([inside[0] - start if inside else end - start, end - inside[-1] if inside else 0.0]
                    + [(b - a) / 2 for a, b in zip(inside, inside[1:])])
        if not inside or reach > TAP_REACH:
            far_rows.append(f"{row['name']} at y {row['y']:.2f} ({len(inside)} taps, {'channel' if is_channel else 'row'})")
    check.result("taps in every row", not far_rows,
                 f"{len(rows)} rows, {channel_rows} channel rows, every cell within {TAP_REACH:.0f} um of a tap"
                 + ("" if not far_rows else f"; {len(far_rows)} rows without: " + ", ".join(far_rows[:5])))

    # Check scan flops
    flops = [c for c in cells if re.match(r"(DFF|SDF)", c["master"])]
    plain = [c["name"] for c in flops if c["master"].startswith("DFF")]
    check.result("scan flops", flops and not plain, f"{len(flops) - len(plain)} scan flops, {len(plain)} plain")

    # Check the SLVT share
    logic = [c for c in cells if re.search(r"_ASAP7_75t_(L|R|SL)$", c["master"]) and not c["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = [c for c in logic if c["master"].endswith("_SL")]
    share = 100.0 * len(slvt) / max(1, len(logic))
    check.result("SLVT share", share <= SLVT_SHARE, f"{share:.1f}% of {len(logic)} cells (at most {SLVT_SHARE:.0f}%)")

    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
