#!/usr/bin/env python3
# Azurite-AME hold cells side by side

import argparse
import csv
import os
import sys

from hold_cells import CLASSES, CSV_COLUMNS, read_def_cells
from placement_report import HALO, STORE_COLOURS, InputError, Picture, read_def, read_lef

CLASS_COLOURS = {"SRAM input": 0xd7301f, "reset": 0x7a0177, "scan input": 0x2166ac, "data input": 0x1b8a68,
                 "other": 0x707070}
GAP = 40.0
DOT = 1.2


def say(text):
    print(f"hold_cells: {text}", flush=True)


def read_cells(path, def_path):
    """Read a hold cell table and check it against its DEF's hold cells"""
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    cells = []
    with handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != CSV_COLUMNS:
            raise InputError(f"{path} has the columns {reader.fieldnames}, not {CSV_COLUMNS}")
        for number, row in enumerate(reader, 2):
            if None in row or None in row.values() or row["class"] not in CLASSES:
                raise InputError(f"{path} line {number} is unparsed")
            try:
                cells.append((row["name"], row["class"], float(row["x_um"]), float(row["y_um"])))
            except ValueError:
                raise InputError(f"{path} line {number}: the place is not a number")
    def_cells, _ = read_def_cells(def_path)
    names = {name for name, _, _, _ in cells}
    if names != set(def_cells) or len(cells) != len(def_cells):
        raise InputError(f"{path} lists {len(cells)} cells and {def_path} holds {len(def_cells)}, "
                         f"{len(names ^ set(def_cells))} of them in one only")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Draw the hold cells of two layouts side by side at one scale.")
    parser.add_argument("first_def")
    parser.add_argument("first_cells", help="hold cell table of the first layout")
    parser.add_argument("second_def")
    parser.add_argument("second_cells", help="hold cell table of the second layout")
    parser.add_argument("picture")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--titles", nargs=2, metavar=("FIRST", "SECOND"), help="title of each layout")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    arguments = parser.parse_args()
    titles = arguments.titles or [os.path.basename(arguments.first_def), os.path.basename(arguments.second_def)]

    # Read both layouts and their cells
    try:
        masters, sites = read_lef(arguments.lef)
        designs = []
        for def_path, cells_path in ((arguments.first_def, arguments.first_cells),
                                     (arguments.second_def, arguments.second_cells)):
            design = read_def(def_path, masters, sites, read_nets=False)
            design["hold_cells"] = read_cells(cells_path, def_path)
            designs.append(design)
            say(f"{def_path}: {len(design['macros'])} macros, {len(design['hold_cells'])} hold cells")
    except InputError as error:
        say(f"error: {error}")
        return 1

    # Place the second die east of the first on one scale
    first_die, second_die = designs[0]["die"], designs[1]["die"]
    shift = first_die[2] - first_die[0] + GAP - second_die[0]
    offsets = [(-first_die[0], -first_die[1]), (shift, -second_die[1])]
    span_x = (first_die[2] - first_die[0]) + GAP + (second_die[2] - second_die[0])
    span_y = max(first_die[3] - first_die[1], second_die[3] - second_die[1])
    scale = (arguments.width - 24) / span_x
    pixel = 1 / scale
    line = 16 * pixel
    picture = Picture()

    # Create the layers in drawing order
    halo_shapes = picture.layer(0xeeeeee)
    macro_shapes = picture.layer(0xf6f6f6, frame=0x606060)
    core_shapes = picture.layer(0x909090, fill=False)
    die_shapes = picture.layer(0x404040, fill=False)
    class_shapes = {group: picture.layer(CLASS_COLOURS[group]) for group in CLASSES}
    labels = picture.layer(0x202020)
    legend_rows = len(CLASSES) + 1

    for design, offset, title in zip(designs, offsets, titles):
        dx, dy = offset

        # Outline the macros, core and die
        for macro in design["macros"]:
            x0, y0, x1, y1 = macro["box"]
            picture.box(halo_shapes, x0 - HALO + dx, y0 - HALO + dy, x1 + HALO + dx, y1 + HALO + dy)
            picture.box(macro_shapes, x0 + dx, y0 + dy, x1 + dx, y1 + dy)
        picture.box(core_shapes, design["core"][0] + dx, design["core"][1] + dy, design["core"][2] + dx,
                    design["core"][3] + dy)
        die = (design["die"][0] + dx, design["die"][1] + dy, design["die"][2] + dx, design["die"][3] + dy)
        picture.box(die_shapes, *die)

        # Draw a dot for every hold cell
        counts = {group: 0 for group in CLASSES}
        for name, group, x, y in design["hold_cells"]:
            picture.box(class_shapes[group], x + dx, y + dy, x + dx + DOT, y + dy + DOT)
            counts[group] += 1

        # Write the title and the legend under the die
        total = sum(counts.values())
        picture.text(labels, f"{title}: {total:,} hold cells", die[0], die[1] - 0.9 * line)
        for row, group in enumerate(CLASSES, 2):
            y = die[1] - (row - 0.1) * line
            picture.box(class_shapes[group], die[0], y - 0.35 * line, die[0] + 0.7 * line, y + 0.35 * line)
            picture.text(labels, f"{group}: {counts[group]:,}", die[0] + line, y)
        say(f"{title}: " + ", ".join(f"{group} {counts[group]}" for group in CLASSES))

    frame = (-12 * pixel, -(legend_rows + 0.6) * line, span_x + 12 * pixel, span_y + 12 * pixel)
    pixels = picture.save(arguments.picture, frame, scale)
    say(f"wrote {arguments.picture}, {pixels[0]} x {pixels[1]} px, {scale:.3f} px/um for both")
    return 0


if __name__ == "__main__":
    sys.exit(main())
