#!/usr/bin/env python3
# Back-end test vectors

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import ame_model as model

SIDE = 64


def picture(kind, width, height, generator):
    if kind == "flat":
        value = generator.randint(0, 1023)
        return [[16 * value] * width for _ in range(height)], [[value] * width for _ in range(height)]
    if kind == "extreme":
        prediction = [[16383 if (x // generator.choice([1, 2])) % 2 else 0 for x in range(width)] for _ in range(height)]
        return prediction, [[generator.choice([0, 1023]) for _ in range(width)] for _ in range(height)]
    if kind == "noise":
        return ([[generator.randint(0, 16383) for _ in range(width)] for _ in range(height)],
                [[generator.randint(0, 1023) for _ in range(width)] for _ in range(height)])
    waves = [(generator.uniform(0.05, 0.4), generator.uniform(0.05, 0.4), generator.uniform(0, 6.3),
              generator.uniform(50, 200)) for _ in range(4)]
    shift_x, shift_y = generator.uniform(-1.5, 1.5), generator.uniform(-1.5, 1.5)

    def value(x, y):
        return 512 + sum(a * math.sin(fx * x + fy * y + p) for fx, fy, p, a in waves)

    prediction = [[min(max(int(16 * value(x, y) + generator.randint(-8, 8)), 0), 16383) for x in range(width)]
                  for y in range(height)]
    original = [[min(max(int(value(x + shift_x * (1 + 0.01 * y), y + shift_y)), 0), 1023) for x in range(width)]
                for y in range(height)]
    return prediction, original


def main():
    out = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    generator = random.Random(seed)
    sizes = [(w, h) for w in range(3) for h in range(3)]
    plan = [(w, h, "texture") for w, h in sizes] + [(2, 2, "flat"), (0, 1, "extreme"), (1, 0, "noise"), (2, 2, "texture")]
    controls, predictions, originals, gradients, sums, results = [], [], [], [], [], []
    base = 0
    for index, (width_code, height_code, kind) in enumerate(plan):
        six = index % 2 == 0
        solve = 0 if index == 11 else 1
        desc = model.Descriptor(width_code, height_code, six, [0] * 6)
        width, height = desc.width, desc.height
        prediction, original = picture(kind, width, height, generator)
        gx_map, gy_map, e_map, error_map = model.gradients(desc, prediction, original)
        matrix, vector, cost, _ = model.accumulate(desc, gx_map, gy_map, e_map, error_map)
        n = len(vector)
        full = [[0] * 6 for _ in range(6)]
        right = [0] * 6
        for i in range(n):
            right[i] = vector[i]
            for j in range(n):
                full[i][j] = matrix[i][j]
        values = [full[i][j] for i in range(6) for j in range(i, 6)] + right
        word = 0
        for position, value in enumerate(values):
            word |= (value & ((1 << 40) - 1)) << (40 * position)
        sums.append(word)
        if solve:
            theta = model.solve([row[:] for row in matrix], list(vector))
            update = model.vector_update(desc, theta)
        else:
            theta, update = [0] * n, [0] * 6
        theta = theta + [0] * (6 - n)
        result = cost
        result |= int(all(value == 0 for value in update)) << 27
        for i, value in enumerate(update):
            result |= (value & 0xffff) << (28 + 16 * i)
        for i, value in enumerate(theta):
            result |= (value & 0xffffffff) << (124 + 32 * i)
        results.append(result)
        controls.append(width_code | (height_code << 2) | (int(six) << 4) | (base << 5) | (solve << 13))
        base = (base + width * height // 16 + 37) % 256
        for y in range(SIDE):
            for x in range(SIDE):
                inside = x < width and y < height
                predictions.append(prediction[y][x] if inside else 0)
                originals.append(original[y][x] if inside else 0)
                if inside:
                    gradients.append((gx_map[y][x] & 0x3fff) | ((gy_map[y][x] & 0x3fff) << 14)
                                     | ((error_map[y][x] & 0x3fff) << 28))
                else:
                    gradients.append(0)
        print("back case %d: %dx%d %s %d-parameter, cost %d, update %s" % (index, width, height, kind, n, cost, update))
    files = {"back_control.hex": ("%04x", controls), "back_pred.hex": ("%04x", predictions),
             "back_orig.hex": ("%03x", originals), "back_gradient.hex": ("%011x", gradients),
             "back_sums.hex": ("%0270x", sums), "back_result.hex": ("%079x", results)}
    for name, (form, values) in files.items():
        with open(os.path.join(out, name), "w") as handle:
            handle.writelines((form % value) + "\n" for value in values)
    print("back cases: %d written" % len(plan))


if __name__ == "__main__":
    main()
