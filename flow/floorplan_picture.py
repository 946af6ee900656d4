# Azurite-AME floorplan picture

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("picture")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--width", type=int, default=480)
arguments = parser.parse_args()


def fail(message):
    print(f"floorplan: error: {message}")
    sys.exit(1)


# Read class and size of every master
masters = {}
for path in arguments.lef:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"class": None, "size": None}
            elif master and words[0] == "CLASS" and masters[master]["class"] is None:
                masters[master]["class"] = words[1:]
            elif master and words[0] == "SIZE":
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif master and words == ["END", master]:
                master = None
print(f"floorplan: {len(masters)} masters from {len(arguments.lef)} LEF files")

# Split the DEF into statements up to the signal nets
# The signal routing is never drawn, so reading stops where the NETS section begins.
component_pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
pin_pattern = re.compile(r"-\s+(\S+)\s")
pin_place_pattern = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
pin_use_pattern = re.compile(r"\+\s+USE\s+(\w+)")
strap_pattern = re.compile(r"(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")

units = None
die = None
components = []
pins = []
straps = []
section = None
finished = set()
statement = ""
try:
    with open(arguments.def_file) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        fail(f"die area is not a rectangle: {line.strip()}")
                    die = db.Box(*numbers)
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and words[1:] == [section]:
                finished.add(section)
                section = None
                continue
            if section == "SPECIALNETS":
                for layer, width, x1, y1, x2, y2 in strap_pattern.findall(line):
                    if layer in ("M8", "M9"):
                        x2 = x1 if x2 == "*" else x2
                        y2 = y1 if y2 == "*" else y2
                        straps.append((int(x1), int(y1), int(x2), int(y2)))
                continue
            statement += " " + line.strip()
            if not line.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                match = component_pattern.search(statement)
                if not match:
                    fail(f"unplaced or unread component: {statement.strip()[:120]}")
                components.append(match.groups())
            elif section == "PINS":
                name = pin_pattern.search(statement)
                place = pin_place_pattern.search(statement)
                use = pin_use_pattern.search(statement)
                if not name or not place:
                    fail(f"unplaced or unread pin: {statement.strip()[:120]}")
                if not use or use.group(1) not in ("POWER", "GROUND"):
                    pins.append((name.group(1), int(place.group(1)), int(place.group(2))))
            statement = ""
except OSError as error:
    fail(f"cannot read {arguments.def_file}: {error}")
if units is None or die is None:
    fail(f"{arguments.def_file} has no UNITS or DIEAREA")
for needed in ("COMPONENTS", "PINS"):
    if needed not in finished:
        fail(f"{arguments.def_file} has no complete {needed} section")

# Sort the components into macros and logic cells
# Fill, decap and tap cells (classes CORE SPACER and CORE WELLTAP) are left out of the density.
macros = []
cells = []
for name, master, x, y, orientation in components:
    if master not in masters or masters[master]["size"] is None:
        fail(f"master {master} of {name} is in no LEF file")
    kind = masters[master]["class"] or []
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    if kind[:1] == ["BLOCK"]:
        macros.append((name.replace("\\", ""), box))
    elif kind[:1] == ["CORE"] and kind[1:2] not in (["SPACER"], ["WELLTAP"]):
        cells.append(box)
print(f"floorplan: {len(macros)} macros, {len(cells)} cells, {len(pins)} pins")
if not macros:
    fail("the DEF has no macros")
if not pins:
    fail("the DEF has no signal pins")

# Pick the scale and the text lines
# The view's text font is a fixed bitmap, 8 px a character and 14 px high, whatever the zoom.
die_box = die.to_dtype(1.0 / units)
tick = 5.0
scale = (arguments.width - 24) / die_box.width()
character = 8 / scale
line_height = 16 / scale
frame = db.DBox(die_box.left - 12 / scale, die_box.bottom - 2.4 * line_height,
                die_box.right + 12 / scale, die_box.top + 1.3 * line_height)
height = round(frame.height() * scale)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
styles = []


def layer(colour, fill=True, frame_colour=None):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, colour, fill, frame_colour or colour))
    return top.shapes(index)


# Shade the cells by density
# Each cell counts in the bin that holds its centre, and each bin shows the mean of its 3 x 3 neighbourhood,
# which keeps the shading from breaking up into single bins. The darkest shade stands for 80% and above.
shades = [0xe9edf3, 0xdce2eb, 0xcdd5e2, 0xbdc8d9, 0xadbbcf, 0x9cadc6]
shade_shapes = [layer(colour) for colour in shades]
bin_size = 4 / scale
columns = int(die_box.width() / bin_size) + 1
rows = int(die_box.height() / bin_size) + 1
area = [[0.0] * columns for _ in range(rows)]
for box in cells:
    centre = box.center()
    area[int((centre.y - die_box.bottom) / bin_size)][int((centre.x - die_box.left) / bin_size)] += box.area()
for row in range(rows):
    for column in range(columns):
        neighbours = [area[r][c] for r in range(max(0, row - 1), min(rows, row + 2))
                      for c in range(max(0, column - 1), min(columns, column + 2))]
        share = sum(neighbours) / (len(neighbours) * bin_size * bin_size)
        if share < 0.05:
            continue
        level = min(len(shades) - 1, int(share / 0.8 * len(shades)))
        x = die_box.left + column * bin_size
        y = die_box.bottom + row * bin_size
        shade_shapes[level].insert(db.DBox(x, y, x + bin_size, y + bin_size) & die_box)

# Draw the power straps
# Each strap is drawn 1 px wide on its centre line, so that the mesh stays faint at this scale.
strap_shapes = layer(0xc4cad4)
for x1, y1, x2, y2 in straps:
    centre_line = db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)) * (1.0 / units)
    strap_shapes.insert(centre_line.enlarged(0.5 / scale, 0.5 / scale) & die_box)

# Draw the macros by store
store_colours = {"u_reference_store": (0xfbe3cc, 0xc0600c), "u_original_store": (0xd5efe4, 0x1b8a68),
                 "u_prediction_store": (0xe2e0f1, 0x5d58a0)}
other_colours = (0xe8e8e8, 0x606060)
stores = {}
for name, box in macros:
    stores.setdefault(name.split(".")[0], []).append(box)
for store, boxes in sorted(stores.items()):
    fill_colour, frame_colour = store_colours.get(store, other_colours)
    macro_shapes = layer(fill_colour, frame_colour=frame_colour)
    for box in boxes:
        macro_shapes.insert(box)

# Outline the die
layer(0x404040, fill=False).insert(die_box)

# Draw the pin ticks by port group
groups = [("desc_", "descriptor", 0x2166ac), ("ref_", "reference", 0xc0600c), ("orig_", "original", 0x1b8a68),
          ("result_", "result", 0xb8336a), ("pred_", "prediction", 0x5d58a0), ("ring_", "ring", 0x505050),
          ("scan_", "scan", 0x909090), ("", None, 0xb0b0b0)]
group_shapes = [layer(colour) for _, _, colour in groups]
edges = {"west": [], "east": [], "south": [], "north": []}
pixel = 1 / scale
for name, x, y in pins:
    x, y = x / units, y / units
    group = next(index for index, (prefix, _, _) in enumerate(groups) if name.startswith(prefix))
    distances = {"west": x - die_box.left, "east": die_box.right - x, "south": y - die_box.bottom, "north": die_box.top - y}
    edge = min(distances, key=distances.get)
    if edge == "west":
        box = db.DBox(die_box.left - tick, y - pixel / 2, die_box.left, y + pixel / 2)
    elif edge == "east":
        box = db.DBox(die_box.right, y - pixel / 2, die_box.right + tick, y + pixel / 2)
    elif edge == "south":
        box = db.DBox(x - pixel / 2, die_box.bottom - tick, x + pixel / 2, die_box.bottom)
    else:
        box = db.DBox(x - pixel / 2, die_box.top, x + pixel / 2, die_box.top + tick)
    group_shapes[group].insert(box)
    if group not in edges[edge]:
        edges[edge].append(group)

# Label each store on a white backing
# A label wider than its store goes under the store, inside the die.
backing_shapes = layer(0xffffff, frame_colour=0x808080)
label_shapes = layer(0x202020)
for store, boxes in stores.items():
    bounds = db.DBox()
    for box in boxes:
        bounds += box
    width = len(store) * character + 6 * pixel
    centre = bounds.center()
    if width > bounds.width():
        centre = db.DPoint(min(centre.x, die_box.right - 4 * pixel - width / 2), bounds.bottom - 2 * line_height / 3)
    backing_shapes.insert(db.DBox(centre.x - width / 2, centre.y - line_height / 2, centre.x + width / 2, centre.y + line_height / 2))
    text = db.DText(store, db.DTrans(db.DVector(centre.x - width / 2 + 3 * pixel, centre.y)))
    text.valign = db.VAlign.VAlignCenter
    label_shapes.insert(text)


# Write a line of text in group colours
# A comma is moved 2 px left, because the fixed-width font centres it in a full character cell.
def write(pieces, x, y):
    for shapes, words in pieces:
        shift = 2 * pixel if words.startswith(",") else 0
        text = db.DText(words, db.DTrans(db.DVector(x - shift, y)))
        text.valign = db.VAlign.VAlignCenter
        shapes.insert(text)
        x += len(words) * character


# Name the pin groups of each edge
for edge, y, right_aligned in (("west", die_box.top + 0.75 * line_height, False),
                               ("east", die_box.bottom - 0.75 * line_height, True),
                               ("north", None, False), ("south", None, False)):
    named = sorted(group for group in edges[edge] if groups[group][1])
    if not named:
        continue
    if y is None:
        fail(f"pins on the {edge} edge, which the picture has no line for")
    pieces = [(label_shapes, f"{edge} pins: ")]
    for position, group in enumerate(named):
        pieces.append((group_shapes[group], groups[group][1]))
        if position < len(named) - 1:
            pieces.append((label_shapes, ", "))
    length = sum(len(words) for _, words in pieces) * character
    write(pieces, die_box.right - length if right_aligned else die_box.left, y)

# Add the legend line
write([(label_shapes, "cells shaded by density, M8 and M9 power straps grey")], die_box.left, die_box.bottom - 1.85 * line_height)

# Render the layers in drawing order
# The view draws the last layer of its list on top.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, colour, fill, frame_colour in styles:
    properties = lay.LayerProperties()
    properties.source_layer = layout.get_info(index).layer
    properties.source_datatype = 0
    properties.fill_color = colour
    properties.frame_color = frame_colour
    properties.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(frame)
view.save_image_with_options(arguments.picture, arguments.width, height, oversampling=3)
print(f"floorplan: wrote {arguments.picture}, {arguments.width} x {height} px")
