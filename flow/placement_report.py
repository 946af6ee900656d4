#!/usr/bin/env python3
# Azurite-AME placement report

import argparse
import math
from collections import Counter
import os
import sys
import time

import numpy as np

HALO = 1.5
GRID = 2.16
EPSILON = 0.001
# A facing spacing wider than this is open floor, not a channel
CHANNEL_LIMIT = 30.0
LEFT_OUT = ("FILLER", "DECAP")
TAP = "TAPCELL"
STORES = ("u_reference_store", "u_original_store", "u_prediction_store")
PLACEMENTS = ("PLACED", "FIXED", "FIRM", "COVER")


class InputError(Exception):
    pass


def read_lef(paths):
    """Read class, size and pin centres of every master, and the site sizes"""
    masters = {}
    sites = {}
    for path in paths:
        try:
            lef = open(path)
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        master = None
        site = None
        pin = None
        bounds = None
        in_obstruction = False
        in_properties = False
        with lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "PROPERTYDEFINITIONS" or in_properties:
                    in_properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if keyword == "MACRO":
                    master = {"class": "", "size": None, "pins": {}}
                    masters[words[1]] = master
                    name = words[1]
                elif keyword == "SITE" and master is None and len(words) == 2:
                    site = words[1]
                elif site and keyword == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and keyword == "END" and words[1:] == [site]:
                    site = None
                elif master is None:
                    continue
                elif keyword == "CLASS" and not master["class"]:
                    master["class"] = " ".join(words[1:])
                elif keyword == "SIZE" and pin is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif keyword == "PIN":
                    pin = words[1]
                    bounds = [math.inf, math.inf, -math.inf, -math.inf]
                elif keyword == "OBS":
                    in_obstruction = True
                elif keyword in ("RECT", "POLYGON") and pin and not in_obstruction:
                    values = [float(word) for word in (words[3:] if words[1] == "MASK" else words[1:])]
                    xs = values[0::2]
                    ys = values[1::2]
                    bounds = [min(bounds[0], *xs), min(bounds[1], *ys), max(bounds[2], *xs), max(bounds[3], *ys)]
                elif keyword == "END" and len(words) == 2:
                    if pin and words[1] == pin:
                        if bounds[0] <= bounds[2]:
                            master["pins"][pin] = ((bounds[0] + bounds[2]) / 2, (bounds[1] + bounds[3]) / 2)
                        pin = None
                    elif words[1] == name:
                        master = None
                        in_obstruction = False
                elif keyword == "END" and len(words) == 1 and in_obstruction:
                    in_obstruction = False
    missing = [name for name, master in masters.items() if master["size"] is None]
    if not masters:
        raise InputError("the LEF files hold no masters")
    if missing:
        raise InputError(f"masters without a size: {', '.join(missing[:5])}")
    return masters, sites


def oriented(point, size, orientation):
    """Move a point of a master into the placed frame, origin at the placed lower left corner"""
    x, y = point
    width, height = size
    if orientation == "N":
        return x, y
    if orientation == "S":
        return width - x, height - y
    if orientation == "FN":
        return width - x, y
    if orientation == "FS":
        return x, height - y
    if orientation == "W":
        return height - y, x
    if orientation == "E":
        return y, width - x
    if orientation == "FW":
        return y, x
    if orientation == "FE":
        return height - y, width - x
    raise InputError(f"unknown orientation {orientation}")


def placed_size(size, orientation):
    if orientation in ("E", "W", "FE", "FW"):
        return size[1], size[0]
    return size


def read_def(path, masters, sites, read_nets=True):
    """Stream the DEF and keep what the report and the pictures need, stopping at the nets without read_nets"""
    design = {"units": None, "die": None, "rows": [], "macros": [], "pins": {}, "signal_pins": [], "cells": [],
              "nets": [], "skipped_nets": 0, "unplaced": 0, "unknown_pins": 0}
    declared = {}
    counted = {"COMPONENTS": 0, "PINS": 0, "NETS": 0}
    finished = set()
    section = None
    statement = []
    components = {}
    cell_rows = []
    offsets = {}
    net = None
    in_routing = False

    # Check the end of the file first, so that a file cut short fails before its last half statement is read
    try:
        with open(path, "rb") as handle:
            handle.seek(0, os.SEEK_END)
            handle.seek(max(0, handle.tell() - 256))
            tail = handle.read()
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not tail.rstrip().endswith(b"END DESIGN"):
        raise InputError(f"{path} is cut short: it does not end with END DESIGN")

    number = 0
    try:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "UNITS":
                    design["units"] = int(words[3])
                elif keyword == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(numbers) != 4:
                        raise InputError(f"the die area is not a rectangle: {line.strip()}")
                    design["die"] = numbers
                elif keyword == "ROW":
                    design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                           int(words[11])))
                elif keyword in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    if keyword == "NETS" and not read_nets:
                        break
                    section = keyword
                    declared[keyword] = int(words[1])
                continue

            # Close a section and check its count
            if line.startswith("END "):
                words = line.split()
                if words[1:] == [section]:
                    finished.add(section)
                    if section in counted and counted[section] != declared[section]:
                        raise InputError(f"{path} declares {declared[section]} {section.lower()} "
                                         f"but holds {counted[section]}")
                    if section == "COMPONENTS" and not design["macros"]:
                        raise InputError(f"{path} has no macros")
                    section = None
                    continue

            if section == "SPECIALNETS":
                continue

            # Follow a net's connections up to its first property, then skip its routing
            if section == "NETS":
                if in_routing:
                    if line.rstrip().endswith(";"):
                        in_routing = False
                    continue
                words = line.split()
                if not words:
                    continue
                index = 0
                if words[0] == "-":
                    counted["NETS"] += 1
                    net = [math.inf, math.inf, -math.inf, -math.inf, 0, True]
                    index = 2
                elif net is None:
                    raise InputError(f"unreadable net statement: {line.strip()[:120]}")
                ended = line.rstrip().endswith(";")
                properties = False
                count = len(words)
                while index < count:
                    word = words[index]
                    if word == "(":
                        owner = words[index + 1]
                        pin = words[index + 2]
                        index += 4
                        if owner == "PIN":
                            point = design["pins"].get(pin)
                            if point is None:
                                raise InputError(f"a net names pin {pin}, which the PINS section lacks")
                        elif owner == "*":
                            continue
                        else:
                            component = components.get(owner)
                            if component is None:
                                raise InputError(f"a net names component {owner}, which the COMPONENTS section lacks")
                            x, y, master_name, orientation = component
                            key = (master_name, orientation, pin)
                            offset = offsets.get(key)
                            if offset is None:
                                master = masters[master_name]
                                centre = master["pins"].get(pin)
                                if centre is None:
                                    design["unknown_pins"] += 1
                                    centre = (master["size"][0] / 2, master["size"][1] / 2)
                                dx, dy = oriented(centre, master["size"], orientation)
                                offset = (round(dx * design["units"]), round(dy * design["units"]))
                                offsets[key] = offset
                            point = (x + offset[0], y + offset[1])
                        if point[0] < net[0]:
                            net[0] = point[0]
                        if point[0] > net[2]:
                            net[2] = point[0]
                        if point[1] < net[1]:
                            net[1] = point[1]
                        if point[1] > net[3]:
                            net[3] = point[1]
                        net[4] += 1
                    elif word == "+":
                        properties = True
                        rest = words[index:]
                        if "USE" in rest and rest.index("USE") + 1 < len(rest):
                            net[5] = rest[rest.index("USE") + 1] not in ("POWER", "GROUND")
                        break
                    else:
                        index += 1
                if ended or properties:
                    if net[4] >= 2 and net[5]:
                        design["nets"].append(net[:4])
                    else:
                        design["skipped_nets"] += 1
                    net = None
                    in_routing = not ended
                continue

            # Join the lines of one statement
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if not words or words[0] != "-":
                raise InputError(f"unreadable {section} statement: {' '.join(words)[:120]}")

            if section == "COMPONENTS":
                counted["COMPONENTS"] += 1
                name, master_name = words[1], words[2]
                master = masters.get(master_name)
                if master is None:
                    raise InputError(f"master {master_name} of {name} is in no LEF file")
                place = next((i for i, word in enumerate(words) if word in PLACEMENTS), None)
                if place is None:
                    design["unplaced"] += 1
                    if master["class"].startswith("BLOCK"):
                        raise InputError(f"macro {name} is not placed")
                    continue
                x, y, orientation = int(words[place + 2]), int(words[place + 3]), words[place + 5]
                components[name] = (x, y, master_name, orientation)
                width, height = placed_size(master["size"], orientation)
                if master["class"].startswith("BLOCK"):
                    design["macros"].append({"name": name.replace("\\", ""), "master": master_name,
                                             "orientation": orientation, "x": x, "y": y,
                                             "size": (width, height)})
                else:
                    kind = 2 if master_name.startswith(LEFT_OUT) else 1 if master_name.startswith(TAP) else 0
                    cell_rows.append((x, y, width, height, kind))

            elif section == "PINS":
                counted["PINS"] += 1
                place = next((i for i, word in enumerate(words) if word in PLACEMENTS), None)
                use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                if place is None:
                    if use not in ("POWER", "GROUND"):
                        raise InputError(f"pin {words[1]} is not placed")
                    continue
                x, y = int(words[place + 2]), int(words[place + 3])
                design["pins"][words[1]] = (x, y)
                if use not in ("POWER", "GROUND"):
                    design["signal_pins"].append((words[1], x, y))
    except (IndexError, ValueError) as error:
        raise InputError(f"{path} line {number} is unreadable ({error}): {line.strip()[:120]}")
    finally:
        handle.close()

    # Check that every needed section is there and closed
    if design["units"] is None or design["die"] is None:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    for name in ["COMPONENTS", "PINS"] + (["NETS"] if read_nets else []):
        if name not in declared:
            raise InputError(f"{path} has no {name} section")
        if name not in finished:
            raise InputError(f"{path} is cut short in its {name} section")
    if not design["rows"]:
        raise InputError(f"{path} has no rows")
    if read_nets and not design["nets"]:
        raise InputError(f"{path} has no nets with two or more connected pins")

    # Convert to microns
    units = float(design["units"])
    design["die"] = tuple(value / units for value in design["die"])
    left = bottom = math.inf
    right = top = -math.inf
    for site, x, y, count_x, count_y, step_x in design["rows"]:
        height = sites.get(site, (0, 0))[1]
        if height <= 0:
            raise InputError(f"site {site} of the rows is in no LEF file")
        left = min(left, x / units)
        bottom = min(bottom, y / units)
        right = max(right, x / units + count_x * step_x / units)
        top = max(top, y / units + count_y * height)
    design["core"] = (left, bottom, right, top)
    for macro in design["macros"]:
        x, y = macro["x"] / units, macro["y"] / units
        macro["box"] = (x, y, x + macro["size"][0], y + macro["size"][1])
        macro["store"] = next((store for store in STORES if macro["name"].startswith(store)), "other")
    cells = np.array(cell_rows, dtype=float).reshape(-1, 5)
    cells[:, 0:2] /= units
    design["cells"] = cells
    design["nets"] = np.array(design["nets"], dtype=float).reshape(-1, 4) / units
    design["signal_pins"] = [(name, x / units, y / units) for name, x, y in design["signal_pins"]]
    return design


def union_area(boxes, clip):
    """Area of the union of boxes inside the clip box"""
    inside = []
    for box in boxes:
        x0, y0 = max(box[0], clip[0]), max(box[1], clip[1])
        x1, y1 = min(box[2], clip[2]), min(box[3], clip[3])
        if x1 > x0 and y1 > y0:
            inside.append((x0, y0, x1, y1))
    if not inside:
        return 0.0
    xs = sorted({value for box in inside for value in (box[0], box[2])})
    ys = sorted({value for box in inside for value in (box[1], box[3])})
    area = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx, cy = (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2
            if any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in inside):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def store_label(macro):
    return macro["store"].replace("u_", "").replace("_store", "")


def find_regions(core, macros, halo=HALO):
    """List the regions as (name, kind, box), found from the macro boxes; the rest of the core is 'other'"""
    left, bottom, right, top = core
    middle = (bottom + top) / 2
    north = [m for m in macros if (m["box"][1] + m["box"][3]) / 2 > middle]
    south = [m for m in macros if (m["box"][1] + m["box"][3]) / 2 <= middle]
    if not north or not south:
        raise InputError(f"the macros form no north and south rows ({len(north)} north, {len(south)} south)")

    def spans(macro, x0, x1):
        return macro["box"][0] - halo < x1 - EPSILON and macro["box"][2] + halo > x0 + EPSILON

    # Find the open regions
    west_edge = max(left, min(m["box"][0] for m in north) - halo)
    south_end = min(right, max(m["box"][2] for m in south) + halo)
    above_spine = [m["box"][1] - halo for m in north if spans(m, west_edge, south_end)]
    below_spine = [m["box"][3] + halo for m in south if spans(m, west_edge, south_end)]
    spine_top = min(above_spine, default=top)
    spine_bottom = max(below_spine, default=bottom)
    east_top = min((m["box"][1] - halo for m in north if spans(m, south_end, right)), default=top)
    east_bottom = max((m["box"][3] + halo for m in south if spans(m, south_end, right)), default=bottom)
    regions = [("west strip", "west", (left, bottom, west_edge, top)),
               ("spine", "spine", (west_edge, spine_bottom, south_end, max(spine_bottom, spine_top))),
               ("east part", "east", (south_end, east_bottom, right, max(east_bottom, east_top)))]

    # Find facing pairs and back-to-back or stacked neighbours
    # A pair faces across a channel when the west macro is MY (pins east) and the east one R0 (pins west).
    facing = {}
    spacings = []
    for first in macros:
        a = first["box"]
        for second in macros:
            b = second["box"]
            if second is first or b[0] < a[2] - EPSILON:
                continue
            low, high = max(a[1], b[1]), min(a[3], b[3])
            if high - low <= EPSILON:
                continue
            between = [m for m in macros if m is not first and m is not second
                       and m["box"][0] < b[0] - EPSILON and m["box"][2] > a[2] + EPSILON
                       and min(high, m["box"][3]) - max(low, m["box"][1]) > EPSILON]
            if between:
                continue
            spacing = b[0] - a[2]
            if first["orientation"] == "FN" and second["orientation"] == "N" and spacing <= CHANNEL_LIMIT:
                key = (round(a[2], 3), round(b[0], 3), (low + high) / 2 > middle)
                box = facing.get(key, (a[2], low, b[0], high))
                facing[key] = (a[2], min(box[1], low), b[0], max(box[3], high), store_label(first))
            else:
                spacings.append((spacing, (a[2], low, b[0], high)))
    for first in macros:
        a = first["box"]
        for second in macros:
            b = second["box"]
            if second is first or b[1] < a[3] - EPSILON:
                continue
            low, high = max(a[0], b[0]), min(a[2], b[2])
            if high - low <= EPSILON:
                continue
            between = [m for m in macros if m is not first and m is not second
                       and m["box"][1] < b[1] - EPSILON and m["box"][3] > a[3] + EPSILON
                       and min(high, m["box"][2]) - max(low, m["box"][0]) > EPSILON]
            if not between:
                spacings.append((b[1] - a[3], (low, a[3], high, b[1])))

    # Name the channels west to east by store
    # A channel also takes the halo rows at its open ends, where it meets the spine or the east part.
    narrowest = min((box[2] - box[0] for box in facing.values()), default=4 * halo)
    ordered = sorted(facing.values(), key=lambda box: (box[1] < middle, box[0]))
    totals = Counter(box[4] for box in ordered)
    seen = Counter()
    for x0, y0, x1, y1, store in ordered:
        label = f"{store} channel" if totals[store] == 1 else f"{store} channel {seen[store]}"
        seen[store] += 1
        kind = "channel_north" if (y0 + y1) / 2 > middle else "channel_south"
        regions.append((label, kind, (x0, max(bottom, y0 - halo), x1, min(top, y1 + halo))))
    gaps = [box for spacing, box in spacings if EPSILON < spacing < narrowest - EPSILON]
    for box in sorted(gaps, key=lambda box: (box[1] < middle, box[0], box[1])):
        side = "north" if (box[1] + box[3]) / 2 > middle else "south"
        regions.append((f"{side} gap", f"gap_{side}", box))
    return regions


def blocked_boxes(macros, halo=HALO):
    return [(m["box"][0] - halo, m["box"][1] - halo, m["box"][2] + halo, m["box"][3] + halo) for m in macros]


def rudy_map(nets, die, pitch):
    """Spread each net's half-perimeter over its box, in um of wire per um2 of bin"""
    x_edges = np.arange(die[0], die[2] + pitch - EPSILON, pitch)
    y_edges = np.arange(die[1], die[3] + pitch - EPSILON, pitch)
    x_edges[-1] = min(x_edges[-1], die[2])
    y_edges[-1] = min(y_edges[-1], die[3])
    columns, rows = len(x_edges) - 1, len(y_edges) - 1
    wire = np.zeros((rows, columns))

    # Widen boxes narrower than a bin to one bin, so that a flat net keeps a finite density
    x0, y0, x1, y1 = nets[:, 0], nets[:, 1], nets[:, 2], nets[:, 3]
    length = (x1 - x0) + (y1 - y0)
    x_centre, y_centre = (x0 + x1) / 2, (y0 + y1) / 2
    width = np.maximum(x1 - x0, pitch)
    height = np.maximum(y1 - y0, pitch)
    x0, x1 = x_centre - width / 2, x_centre + width / 2
    y0, y1 = y_centre - height / 2, y_centre + height / 2
    density = length / (width * height)
    first_column = np.clip(((x0 - die[0]) // pitch).astype(int), 0, columns - 1)
    last_column = np.clip(((x1 - die[0]) // pitch).astype(int), 0, columns - 1)
    first_row = np.clip(((y0 - die[1]) // pitch).astype(int), 0, rows - 1)
    last_row = np.clip(((y1 - die[1]) // pitch).astype(int), 0, rows - 1)

    # Add every net's overlap with the bins as a product of its x and y overlaps
    for i in range(len(nets)):
        c0, c1, r0, r1 = first_column[i], last_column[i] + 1, first_row[i], last_row[i] + 1
        dx = np.minimum(x1[i], x_edges[c0 + 1:c1 + 1]) - np.maximum(x0[i], x_edges[c0:c1])
        dy = np.minimum(y1[i], y_edges[r0 + 1:r1 + 1]) - np.maximum(y0[i], y_edges[r0:r1])
        wire[r0:r1, c0:c1] += density[i] * np.outer(np.maximum(dy, 0), np.maximum(dx, 0))
    bin_area = np.outer(np.diff(y_edges), np.diff(x_edges))
    return wire / bin_area, x_edges, y_edges


def overlap_weights(box, x_edges, y_edges):
    dx = np.clip(np.minimum(box[2], x_edges[1:]) - np.maximum(box[0], x_edges[:-1]), 0, None)
    dy = np.clip(np.minimum(box[3], y_edges[1:]) - np.maximum(box[1], y_edges[:-1]), 0, None)
    return np.outer(dy, dx)


def weighted_statistics(values, weights):
    mask = weights > 1e-9
    if not mask.any():
        return None, None
    values, weights = values[mask], weights[mask]
    mean = float((values * weights).sum() / weights.sum())
    order = np.argsort(values)
    cumulative = np.cumsum(weights[order])
    index = int(np.searchsorted(cumulative, 0.99 * cumulative[-1]))
    return mean, float(values[order][min(index, len(order) - 1)])


class Picture:
    """A klayout scene of boxes and texts in microns, saved as PNG"""

    def __init__(self):
        import klayout.db as db
        self.db = db
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, colour, fill=True, frame=None, width=1, pattern=None):
        index = self.layout.layer(len(self.styles) + 1, 0)
        pattern = pattern if pattern is not None else 0 if fill else 1
        self.styles.append((index, colour, pattern, frame if frame is not None else colour, width))
        return self.top.shapes(index)

    def box(self, shapes, x0, y0, x1, y1):
        shapes.insert(self.db.DBox(x0, y0, x1, y1))

    def text(self, shapes, words, x, y):
        text = self.db.DText(words, self.db.DTrans(self.db.DVector(x, y)))
        text.valign = self.db.VAlign.VAlignCenter
        shapes.insert(text)

    def save(self, path, frame, scale):
        import klayout.lay as lay
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("cell-box-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        # The view draws the last layer of its list on top
        for index, colour, pattern, frame_colour, width in self.styles:
            properties = lay.LayerProperties()
            properties.source_layer = self.layout.get_info(index).layer
            properties.source_datatype = 0
            properties.fill_color = colour
            properties.frame_color = frame_colour
            properties.dither_pattern = pattern
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        pixels_x = round((frame[2] - frame[0]) * scale)
        pixels_y = round((frame[3] - frame[1]) * scale)
        view.zoom_box(self.db.DBox(*frame))
        view.save_image_with_options(path, pixels_x, pixels_y, oversampling=3)
        return pixels_x, pixels_y


# Colour ramp of the heat map, low to high
RAMP = [0x30123b, 0x4145ab, 0x4675ed, 0x39a2fc, 0x1bcfd4, 0x24eca6, 0x61fc6c, 0xa4fc3b, 0xd1e834, 0xf3c63a,
        0xfe9b2d, 0xf36315, 0xd93806, 0xb11901, 0x7a0403]
STORE_COLOURS = {"u_reference_store": (0xfbe3cc, 0xc0600c), "u_original_store": (0xd5efe4, 0x1b8a68),
                 "u_prediction_store": (0xe2e0f1, 0x5d58a0), "other": (0xe8e8e8, 0x606060)}


def draw_heat_map(path, design, rudy, x_edges, y_edges, regions, title, scale_top, width):
    die = design["die"]
    scale = (width - 24) / (die[2] - die[0])
    pixel = 1 / scale
    line = 16 * pixel
    picture = Picture()

    # Draw the bins by level
    levels = [picture.layer(colour) for colour in RAMP]
    for row in range(rudy.shape[0]):
        for column in range(rudy.shape[1]):
            level = min(len(RAMP) - 1, int(rudy[row, column] / scale_top * len(RAMP))) if scale_top > 0 else 0
            picture.box(levels[level], x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1])

    # Outline the regions, macros and die
    region_shapes = picture.layer(0xb0b0b0, fill=False)
    for name, kind, box in regions:
        if box[2] > box[0] and box[3] > box[1] and not kind.startswith("gap"):
            picture.box(region_shapes, *box)
    macro_shapes = picture.layer(0xffffff, fill=False, width=2)
    for macro in design["macros"]:
        picture.box(macro_shapes, *macro["box"])
    picture.box(picture.layer(0x404040, fill=False), *die)

    # Add the title and the colour scale
    labels = picture.layer(0x202020)
    picture.text(labels, title, die[0], die[3] + 0.8 * line)
    step = (die[2] - die[0]) * 0.5 / len(RAMP)
    bottom = die[1] - 2.0 * line
    for index, shapes in enumerate(levels):
        x = die[0] + index * step
        picture.box(shapes, x, bottom - 0.4 * line, x + step, bottom + 0.4 * line)
    picture.text(labels, "0", die[0], bottom - 1.1 * line)
    top_text = f"{scale_top:.1f} um/um2 and above"
    picture.text(labels, top_text, die[0] + len(RAMP) * step - 8 * pixel * len(top_text), bottom - 1.1 * line)
    picture.text(labels, "macros white, regions grey", die[0] + len(RAMP) * step + 12 * pixel, bottom)
    frame = (die[0] - 12 * pixel, bottom - 2.0 * line, die[2] + 12 * pixel, die[3] + 1.6 * line)
    return picture.save(path, frame, scale)


def report_line(text):
    print(f"placement_report: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Cell density and RUDY wire density by floorplan region of a placed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--picture", help="PNG heat map of the wire density")
    parser.add_argument("--grid", type=float, default=GRID, help="bin size of the wire density map, um")
    parser.add_argument("--scale", type=float, help="wire density at the top of the colour scale (default the peak)")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--title", help="name of the layout in the picture (default the DEF file name)")
    arguments = parser.parse_args()
    start = time.time()

    try:
        masters, sites = read_lef(arguments.lef)
        report_line(f"{len(masters)} masters from {len(arguments.lef)} LEF files")
        design = read_def(arguments.def_file, masters, sites)
        regions = find_regions(design["core"], design["macros"])
    except InputError as error:
        print(f"placement_report: error: {error}")
        return 1
    die, core = design["die"], design["core"]
    cells, nets = design["cells"], design["nets"]
    report_line(f"read {arguments.def_file} in {time.time() - start:.1f} s")
    report_line(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um ({(die[2] - die[0]) * (die[3] - die[1]):.0f} um2), "
                f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
    kinds = cells[:, 4]
    report_line(f"{len(design['macros'])} macros, {int((kinds == 0).sum())} cells, {int((kinds == 1).sum())} taps, "
                f"{int((kinds == 2).sum())} fill and decap cells left out, {design['unplaced']} unplaced")
    report_line(f"{len(nets)} nets with two or more pins, {design['skipped_nets']} nets skipped "
                f"(fewer pins or supply), {design['unknown_pins']} pin names not in the LEF placed at the cell centre")

    # Measure cells and free area by region
    blocked = blocked_boxes(design["macros"])
    x_centre = cells[:, 0] + cells[:, 2] / 2
    y_centre = cells[:, 1] + cells[:, 3] / 2
    area = cells[:, 2] * cells[:, 3]
    assigned = np.zeros(len(cells), dtype=bool)
    rows = []
    for name, kind, box in regions:
        inside = (x_centre >= box[0]) & (x_centre < box[2]) & (y_centre >= box[1]) & (y_centre < box[3]) & ~assigned
        assigned |= inside
        region_area = max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])
        free = region_area - union_area(blocked, box)
        rows.append([name, kind, box, free, area[inside & (kinds == 0)].sum(), area[inside & (kinds == 1)].sum()])
    core_free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(blocked, core)
    rest = ~assigned
    rows.append(["other", "other", None, core_free - sum(row[3] for row in rows),
                 area[rest & (kinds == 0)].sum(), area[rest & (kinds == 1)].sum()])

    # Build the wire density map
    rudy, x_edges, y_edges = rudy_map(nets, die, arguments.grid)
    report_line(f"wire density map {rudy.shape[1]} x {rudy.shape[0]} bins of {arguments.grid:g} um, "
                f"{(nets[:, 2] - nets[:, 0] + nets[:, 3] - nets[:, 1]).sum() / 1000:.1f} mm half-perimeter wire")
    weights_used = np.zeros_like(rudy)
    for row in rows:
        if row[2] is not None:
            weights = overlap_weights(row[2], x_edges, y_edges)
            weights_used += weights
        else:
            weights = np.clip(overlap_weights(core, x_edges, y_edges) - weights_used, 0, None)
        row.extend(weighted_statistics(rudy, weights))

    # Print the region table
    def table_line(name, size, free, cell, tap, mean, high):
        density = f"{100 * cell / free:6.1f}" if free > 1.0 else "     -"
        rudy_text = f"{mean:6.2f} {high:6.2f}" if mean is not None else "     -      -"
        report_line(f"{name:<20} {size:>15} {free:9.0f} {cell:9.0f} {tap:7.0f} {density}  {rudy_text}")

    report_line(f"{'region':<20} {'size um':>15} {'free um2':>9} {'cells um2':>9} {'taps um2':>7} "
                f"{'dens %':>6}  {'RUDY mean':>6} {'p99':>6}")
    for name, kind, box, free, cell, tap, mean, high in rows:
        if kind.startswith("gap"):
            continue
        size = f"{box[2] - box[0]:.1f} x {box[3] - box[1]:.1f}" if box else ""
        table_line(name, size, free, cell, tap, mean, high)
    for kind, label in (("channel_north", "north channels"), ("channel_south", "south channels"),
                        ("gap_north", "north gaps"), ("gap_south", "south gaps")):
        group = [row for row in rows if row[1] == kind]
        if not group:
            continue
        weights = sum(overlap_weights(row[2], x_edges, y_edges) for row in group)
        mean, high = weighted_statistics(rudy, weights)
        table_line(f"{label} ({len(group)})", "", sum(row[3] for row in group), sum(row[4] for row in group),
                   sum(row[5] for row in group), mean, high)
    mean, high = weighted_statistics(rudy, overlap_weights(core, x_edges, y_edges))
    table_line("core", f"{core[2] - core[0]:.1f} x {core[3] - core[1]:.1f}", core_free,
               area[kinds == 0].sum(), area[kinds == 1].sum(), mean, high)

    # Locate the peak
    row, column = np.unravel_index(int(np.argmax(rudy)), rudy.shape)
    x = (x_edges[column] + x_edges[column + 1]) / 2
    y = (y_edges[row] + y_edges[row + 1]) / 2
    where = next((name for name, kind, box in regions if box[0] <= x < box[2] and box[1] <= y < box[3]), "other")
    report_line(f"peak wire density {rudy[row, column]:.2f} um/um2 in the bin at ({x:.1f}, {y:.1f}) um, {where}")

    # Draw the heat map
    if arguments.picture:
        top = arguments.scale or float(rudy.max())
        title = (f"RUDY wire density of {arguments.title or os.path.basename(arguments.def_file)}, "
                 f"peak {rudy.max():.1f} um/um2 at ({x:.0f}, {y:.0f}) um")
        pixels = draw_heat_map(arguments.picture, design, rudy, x_edges, y_edges, regions, title, top, arguments.width)
        report_line(f"wrote {arguments.picture}, {pixels[0]} x {pixels[1]} px")
    report_line(f"done in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
