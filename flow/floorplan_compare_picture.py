#!/usr/bin/env python3
# Azurite-AME floorplans side by side

import argparse
import os
import sys

from placement_report import HALO, STORE_COLOURS, InputError, Picture, find_regions, read_def, read_lef

REGION_COLOURS = {"west": 0xfdf1d2, "spine": 0xdfeafb, "east": 0xf9e0ea, "channel_north": 0x8a8ac8,
                  "channel_south": 0x8a8ac8, "gap_north": 0xebebeb, "gap_south": 0xebebeb}
PIN_GROUPS = [("desc_", 0x2166ac), ("ref_", 0xc0600c), ("orig_", 0x1b8a68), ("result_", 0xb8336a),
              ("pred_", 0x5d58a0), ("ring_", 0x505050), ("scan_", 0x909090), ("", 0xb0b0b0)]
GAP = 40.0
TICK = 4.0


def say(text):
    print(f"floorplan_compare: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Draw two floorplans side by side at one scale.")
    parser.add_argument("first_def")
    parser.add_argument("second_def")
    parser.add_argument("picture")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--titles", nargs=2, metavar=("FIRST", "SECOND"), help="title of each floorplan")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    arguments = parser.parse_args()
    titles = arguments.titles or [os.path.basename(arguments.first_def), os.path.basename(arguments.second_def)]

    # Read both layouts up to their nets
    try:
        masters, sites = read_lef(arguments.lef)
        designs = []
        for path in (arguments.first_def, arguments.second_def):
            design = read_def(path, masters, sites, read_nets=False)
            if not design["signal_pins"]:
                raise InputError(f"{path} has no signal pins")
            design["regions"] = find_regions(design["core"], design["macros"])
            designs.append(design)
            say(f"{path}: {len(design['macros'])} macros, {len(design['signal_pins'])} signal pins, "
                f"{len(design['regions'])} regions")
    except InputError as error:
        say(f"error: {error}")
        return 1

    # Place the second die east of the first on one scale
    first_die, second_die = designs[0]["die"], designs[1]["die"]
    shift = first_die[2] - first_die[0] + GAP - second_die[0]
    offsets = [(-first_die[0], -first_die[1]), (shift, -second_die[1])]
    span_x = (first_die[2] - first_die[0]) + GAP + (second_die[2] - second_die[0])
    span_y = max(first_die[3] - first_die[1], second_die[3] - second_die[1])
    scale = (arguments.width - 24) / (span_x + 2 * TICK)
    pixel = 1 / scale
    line = 16 * pixel
    character = 8 * pixel
    picture = Picture()

    def moved(box, offset):
        return (box[0] + offset[0], box[1] + offset[1], box[2] + offset[0], box[3] + offset[1])

    # Create the layers in drawing order
    # Channels are hatched, because a pale fill would match the macro colours
    region_shapes = {kind: picture.layer(colour, pattern=5 if kind.startswith("channel") else 0)
                     for kind, colour in REGION_COLOURS.items()}
    halo_shapes = picture.layer(0xd0d0d0)
    store_shapes = {store: picture.layer(fill, frame=frame) for store, (fill, frame) in STORE_COLOURS.items()}
    core_shapes = picture.layer(0x909090, fill=False)
    die_shapes = picture.layer(0x404040, fill=False)
    pin_shapes = [picture.layer(colour) for _, colour in PIN_GROUPS]
    labels = picture.layer(0x202020)

    for design, offset, title in zip(designs, offsets, titles):
        die = moved(design["die"], offset)
        core = moved(design["core"], offset)

        # Shade the regions
        for name, kind, box in design["regions"]:
            if box[2] > box[0] and box[3] > box[1]:
                picture.box(region_shapes[kind], *moved(box, offset))

        # Draw the halos and macros by store
        for macro in design["macros"]:
            box = moved(macro["box"], offset)
            picture.box(halo_shapes, box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO)
            picture.box(store_shapes[macro["store"]], *box)

        # Outline the core and die
        picture.box(core_shapes, *core)
        picture.box(die_shapes, *die)

        # Draw a tick for every signal pin on its nearest edge
        for name, x, y in design["signal_pins"]:
            x, y = x + offset[0], y + offset[1]
            group = next(index for index, (prefix, _) in enumerate(PIN_GROUPS) if name.startswith(prefix))
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            edge = min(distances, key=distances.get)
            if edge == "west":
                tick = (die[0] - TICK, y - pixel / 2, die[0], y + pixel / 2)
            elif edge == "east":
                tick = (die[2], y - pixel / 2, die[2] + TICK, y + pixel / 2)
            elif edge == "south":
                tick = (x - pixel / 2, die[1] - TICK, x + pixel / 2, die[1])
            else:
                tick = (x - pixel / 2, die[3], x + pixel / 2, die[3] + TICK)
            picture.box(pin_shapes[group], *tick)

        # Write the title and the region sizes under the die
        width, height = design["die"][2] - design["die"][0], design["die"][3] - design["die"][1]
        core_size = (design["core"][2] - design["core"][0], design["core"][3] - design["core"][1])
        regions = {kind: box for name, kind, box in design["regions"] if kind in ("west", "spine", "east")}
        picture.text(labels, f"{title}: die {width:.3f} x {height:.3f} um, {width * height:,.0f} um2",
                     die[0], die[1] - TICK - 0.8 * line)
        picture.text(labels, f"core {core_size[0]:.3f} x {core_size[1]:.3f} um, "
                     f"west strip {regions['west'][2] - regions['west'][0]:.1f} um wide,",
                     die[0], die[1] - TICK - 1.8 * line)
        picture.text(labels, f"spine {regions['spine'][3] - regions['spine'][1]:.1f} um, "
                     f"east part {regions['east'][3] - regions['east'][1]:.1f} um high",
                     die[0], die[1] - TICK - 2.8 * line)
        say(f"{title}: die {width:.3f} x {height:.3f} um ({width * height:.0f} um2), "
            f"west strip {regions['west'][2] - regions['west'][0]:.2f} um, "
            f"spine {regions['spine'][3] - regions['spine'][1]:.2f} um, "
            f"east part {regions['east'][3] - regions['east'][1]:.2f} um")

    # Add the legend line
    x = offsets[0][0] + first_die[0]
    y = -TICK - 4.1 * line
    legend = [(store_shapes["u_reference_store"], "reference"), (store_shapes["u_original_store"], "original"),
              (store_shapes["u_prediction_store"], "prediction"), (halo_shapes, "halo"),
              (region_shapes["west"], "west strip"), (region_shapes["spine"], "spine"),
              (region_shapes["east"], "east part"), (region_shapes["channel_north"], "channel")]
    for shapes, words in legend:
        picture.box(shapes, x, y - 0.4 * line, x + line, y + 0.4 * line)
        picture.text(labels, words, x + line + 4 * pixel, y)
        x += line + 4 * pixel + (len(words) + 2) * character

    frame = (-TICK - 12 * pixel, -TICK - 4.8 * line, span_x + TICK + 12 * pixel, span_y + TICK + 12 * pixel)
    pixels = picture.save(arguments.picture, frame, scale)
    say(f"wrote {arguments.picture}, {pixels[0]} x {pixels[1]} px, {scale:.3f} px/um for both")
    return 0


if __name__ == "__main__":
    sys.exit(main())
