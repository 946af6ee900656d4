#!/usr/bin/env python3
# Front end unit cases

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import ame_model as model  # noqa: E402

SIZES = [(w, h) for w in range(3) for h in range(3)]


def random_window(desc, generator, style):
    rows = []
    for j in range(desc.window_height):
        if style == "stripes":
            rows.append([1023 if ((i // 2) + (j // 2)) % 2 else 0 for i in range(desc.window_width)])
        elif style == "checker":
            rows.append([1023 if (i + j) % 2 else 0 for i in range(desc.window_width)])
        else:
            rows.append([generator.randrange(1024) for _ in range(desc.window_width)])
    return model.Window(desc.window_width, desc.window_height, rows)


def bank_image(desc, window, generator):
    image = [[generator.getrandbits(120) for _ in range(256)] for _ in range(4)]
    for r in range(desc.window_height):
        for w in range(desc.words_per_row):
            value = 0
            for k in range(12):
                column = 12 * w + k
                sample = window.rows[r][column] if column < desc.window_width else generator.randrange(1024)
                value |= sample << (10 * k)
            image[2 * (r % 2) + (w % 2)][4 * (r // 2) + w // 2] = value
    return image


def limit16(value):
    return model.clamp16(value)


def vector_set(kind, generator, wc=0, hc=0):
    if kind == "halfway":
        # Differences that are odd multiples of W/4 and H/4 put subblock sums halfway between 1/16 pel steps
        v = [generator.randrange(-200, 200), generator.randrange(-200, 200)]
        across = [generator.choice([-3, -1, 1, 3]) * (4 << wc) * generator.randrange(2) for _ in range(2)]
        down = [generator.choice([-3, -1, 1, 3]) * (4 << hc) * generator.randrange(2) for _ in range(2)]
        return [v[0], v[1], v[0] + across[0], v[1] + across[1], v[0] + down[0], v[1] + down[1]]
    if kind == "centre":
        # A one-step difference puts the centre halfway, and v0 ending in phase 15 moves the window offset
        v = [16 * generator.randrange(0, 120) + 15, 16 * generator.randrange(0, 120) + 15]
        return [v[0], v[1], v[0] + 1, v[1], v[0], v[1] + 1]
    if kind == "translate":
        v = [generator.randrange(-2000, 2000), generator.randrange(-2000, 2000)]
        return [v[0], v[1], v[0], v[1], v[0], v[1]]
    if kind == "spread":
        return [generator.randrange(-32768, 32768) for _ in range(6)]
    if kind == "extreme":
        return [generator.choice([-32768, 32767, -32000, 32000]) for _ in range(6)]
    base = [generator.randrange(-3000, 3000), generator.randrange(-3000, 3000)]
    return [limit16(base[i % 2] + generator.randrange(-400, 400)) for i in range(6)]


def later_vectors(vectors, kind, generator):
    if kind == "far":
        shift = [generator.choice([-1, 1]) * generator.randrange(1600, 4000) for _ in range(2)]
        return [limit16(vectors[i] + shift[i % 2]) for i in range(6)]
    if kind == "phase":
        return [limit16(vectors[i] + generator.randrange(1, 16)) for i in range(6)]
    return [limit16(vectors[i] + generator.randrange(-300, 300)) for i in range(6)]


def count_halfway(counts, desc):
    """Count the first pass's subblock sums and centre sums that lie halfway between 1/16 pel steps."""
    dhor_x, dhor_y, dver_x, dver_y = model.affine_deltas(desc, desc.vectors)
    for yc in range(2, desc.height, 4):
        for xc in range(2, desc.width, 4):
            for value in ((desc.vectors[0] << 7) + dhor_x * xc + dver_x * yc,
                          (desc.vectors[1] << 7) + dhor_y * xc + dver_y * yc):
                if value & 127 == 64:
                    counts["subblocks"] += 1
                    counts["above zero"] += value > 0
    xc, yc = desc.width // 2, desc.height // 2
    for value in ((desc.vectors[0] << 7) + dhor_x * xc + dver_x * yc,
                  (desc.vectors[1] << 7) + dhor_y * xc + dver_y * yc):
        counts["centres"] += value & 127 == 64


def build(seed, out_dir, count):
    generator = random.Random(seed)
    plan = []
    for index, (wc, hc) in enumerate(SIZES * 2):
        plan.append((wc, hc, index % 2, "near", "random"))
    plan += [
        (2, 2, 1, "translate", "random"),
        (2, 2, 0, "near", "random"),
        (0, 0, 1, "spread", "random"),
        (1, 2, 0, "spread", "random"),
        (2, 0, 1, "extreme", "random"),
        (0, 1, 0, "extreme", "random"),
        (1, 1, 1, "near", "checker"),
        (2, 1, 0, "translate", "stripes"),
        (0, 2, 1, "spread", "checker"),
        (0, 0, 1, "halfway", "random"),
        (1, 2, 1, "halfway", "random"),
        (2, 1, 0, "halfway", "random"),
        (0, 0, 1, "centre", "random"),
        (1, 1, 0, "centre", "random"),
        (2, 2, 1, "centre", "random"),
    ]
    while len(plan) < count:
        plan.append((generator.randrange(3), generator.randrange(3), generator.randrange(2),
                     generator.choice(["near", "translate", "spread", "extreme"]),
                     generator.choice(["random", "random", "checker"])))

    passes = []
    images = []
    writes = []
    slot = generator.randrange(256)
    phases_x = set()
    phases_y = set()
    edges = {"left": 0, "right": 0, "top": 0, "bottom": 0}
    halfway = {"subblocks": 0, "above zero": 0, "centres": 0}
    for cu, (wc, hc, six, kind, style) in enumerate(plan):
        vectors = vector_set(kind, generator, wc, hc)
        desc = model.Descriptor(wc, hc, six, vectors)
        window = random_window(desc, generator, style)
        images.append(bank_image(desc, window, generator))
        ox, oy = model.window_offset(desc)
        count_halfway(halfway, desc)
        pass_count = 1 if desc.width * desc.height == 4096 and cu % 3 else generator.randrange(1, 5)
        current = list(vectors)
        for number in range(pass_count):
            if number:
                current = later_vectors(current, generator.choice(["far", "phase", "near"]), generator)
            picture, blocks, _ = model.predict(desc, window, current, ox, oy, edges)
            stall = 0 if (number == 0 or generator.random() < 0.4) else generator.randrange(1, 3)
            gap = generator.randrange(4)
            word = wc | (hc << 2) | (six << 4) | ((number == 0) << 5) | (slot << 6) | ((cu % 2) << 14)
            word |= (cu & 0xFF) << 16 | stall << 24 | gap << 28
            for k, component in enumerate(current):
                word |= (component & 0xFFFF) << (32 + 16 * k)
            passes.append(word)
            for b, (xs, ys, mvx, mvy) in enumerate(blocks):
                phases_x.add(mvx & 15)
                phases_y.add(mvy & 15)
                for r in range(4):
                    data = 0
                    for c in range(4):
                        data |= picture[ys + r][xs + c] << (14 * c)
                    writes.append((r << 64) | (((slot + b) & 0xFF) << 56) | data)
        slot = (slot + len(blocks)) & 0xFF

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "info.hex"), "w") as handle:
        for value in (len(passes), len(plan), len(writes), 0):
            handle.write("%08x\n" % value)
    with open(os.path.join(out_dir, "passes.hex"), "w") as handle:
        handle.writelines("%032x\n" % word for word in passes)
    with open(os.path.join(out_dir, "image.hex"), "w") as handle:
        for image in images:
            for macro in image:
                handle.writelines("%030x\n" % word for word in macro)
    with open(os.path.join(out_dir, "expect.hex"), "w") as handle:
        handle.writelines("%017x\n" % word for word in writes)
    print("front cases: %d CUs, %d passes, %d row writes" % (len(plan), len(passes), len(writes)))
    print("front cases: fx phases %d of 16, fy phases %d of 16" % (len(phases_x), len(phases_y)))
    print("front cases: clamped subblocks left %(left)d right %(right)d top %(top)d bottom %(bottom)d" % edges)
    print("front cases: halfway sums in first passes, subblocks %(subblocks)d (%(above zero)d above zero), "
          "centres %(centres)d" % halfway)


def main():
    parser = argparse.ArgumentParser(description="Write the front end unit cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=40)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    build(arguments.seed, arguments.out, arguments.count)


if __name__ == "__main__":
    main()
