# Azurite-AME picture of the functional ECO's cells

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("added", help="list of the added cells, a name and master a line")
parser.add_argument("picture")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--width", type=int, default=800)
arguments = parser.parse_args()


def fail(message):
    print(f"eco_picture: error: {message}")
    sys.exit(1)


# Read the size of every master
sizes = {}
classes = {}
for path in arguments.lef:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif master and words[0] == "CLASS":
                classes.setdefault(master, words[1])
            elif master and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words == ["END", master]:
                master = None

# Read the added cells
added = {}
with open(arguments.added) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 2:
            added[words[0]] = words[1]
if not added:
    fail(f"{arguments.added} names no cell")

# Read the die and the placed components
component_pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
units = None
die = None
macros = []
found = {}
in_components = False
with open(arguments.def_file) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = db.DBox(*numbers)
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif in_components:
            match = component_pattern.match(line)
            if not match:
                continue
            name, master, x, y = match.groups()
            if classes.get(master) == "BLOCK":
                width, height = sizes[master]
                macros.append(db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
            if name in added:
                width, height = sizes[master]
                found[name] = db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
if units is None or die is None:
    fail(f"{arguments.def_file} has no UNITS or DIEAREA")
missing = [name for name in added if name not in found]
if missing:
    fail(f"{len(missing)} added cells are not placed in the DEF, {missing[0]} first")
die = die * (1.0 / units)
print(f"eco_picture: {len(found)} added cells, {len(macros)} macros")

# Draw the die, the macros and each new cell as a dot of a few pixels
scale = arguments.width / die.width()
height = round(die.height() * scale)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
styles = []


def layer(colour, fill=True):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, colour, fill))
    return top.shapes(index)


macro_shapes = layer(0xdddddd)
for box in macros:
    macro_shapes.insert(box)
layer(0x404040, fill=False).insert(die)
cell_shapes = layer(0xd01c1c)
dot = 3 / scale
for box in found.values():
    centre = box.center()
    cell_shapes.insert(db.DBox(centre.x - dot, centre.y - dot, centre.x + dot, centre.y + dot))
bounds = db.DBox()
for box in found.values():
    bounds += box
layer(0xd01c1c, fill=False).insert(bounds.enlarged(4 / scale, 4 / scale))
print(f"eco_picture: new cells within {bounds.width():.1f} x {bounds.height():.1f} um at "
      f"({bounds.left:.1f}, {bounds.bottom:.1f})")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, colour, fill in styles:
    properties = lay.LayerProperties()
    properties.source_layer = layout.get_info(index).layer
    properties.source_datatype = 0
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(die.enlarged(2, 2))
view.save_image_with_options(arguments.picture, arguments.width, height, oversampling=3)
print(f"eco_picture: wrote {arguments.picture}, {arguments.width} x {height} px")
