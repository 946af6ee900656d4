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


def vector_set(kind, generator):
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
    for cu, (wc, hc, six, kind, style) in enumerate(plan):
        vectors = vector_set(kind, generator)
        desc = model.Descriptor(wc, hc, six, vectors)
        window = random_window(desc, generator, style)
        images.append(bank_image(desc, window, generator))
        ox, oy = model.window_offset(desc)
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


def main():
    parser = argparse.ArgumentParser(description="Write the front end unit cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=32)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    build(arguments.seed, arguments.out, arguments.count)


if __name__ == "__main__":
    main()
