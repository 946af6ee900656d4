#!/usr/bin/env python3
# Azurite-AME search for a CU that overflows the solver's row 4 in elimination
#
# Row 4 of the six-parameter solve is scaled at step 4, before the last pivot, so its elimination entries can leave
# the 32-bit range only at step 5, as theta4 = m46 - r45 * s56. That needs the last two unknowns nearly dependent,
# which the pictures here try: dots of a few levels along a steep line, where gy * y nearly follows gy * x. Each
# restart draws such a picture and climbs on a floating-point estimate of the largest |theta4| that an original of
# full-scale samples can give, with pivots 4 and 5 above the skip threshold. The best picture of all restarts is
# then run through the model's first solve, with the original at 0 or 1023 by the sign of each sample's weight, and
# the largest row-4 entry before saturation is reported. Plain Python, standard library only.

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ame_model import (PIVOT_THRESHOLD, Descriptor, accumulate, gradients, make_window, predict, sat32,
                       window_offset)

SIZE_CODES = {16: 0, 32: 1, 64: 2}
ERROR_LIMIT = 4096


class Dots:
    """Mid-grey with single-sample dots."""

    def __init__(self, dots):
        self.dots = dots

    def value(self, x, y):
        return 512 + self.dots.get((int(math.floor(x)), int(math.floor(y))), 0)


def first_pass(width, height, dots):
    desc = Descriptor(SIZE_CODES[width], SIZE_CODES[height], True, [0] * 6)
    window = make_window(desc, Dots(dots), (0, 0), 0.0, 1)
    ox, oy = window_offset(desc)
    prediction, _, _ = predict(desc, window, [0] * 6, ox, oy)
    flat = [[512] * width for _ in range(height)]
    gx, gy, e, error = gradients(desc, prediction, flat)
    matrix, _, _, phi = accumulate(desc, gx, gy, e, error, keep_phi=True)
    return desc, prediction, matrix, [phi[y][x] for y in range(height) for x in range(width)]


def theta4_weights(matrix, phi):
    """Float Gauss-Jordan on [M | Phi^T] with the solver's skip rule: each sample's weight in theta4, and pivots."""
    n = 6
    rows = [[float(matrix[i][j]) for j in range(n)] + [float(sample[i]) for sample in phi] for i in range(n)]
    pivots = []
    for k in range(n):
        pivot = rows[k][k]
        pivots.append(pivot)
        if pivot < PIVOT_THRESHOLD:
            continue
        rows[k] = rows[k][:k + 1] + [value / pivot for value in rows[k][k + 1:]]
        for i in range(n):
            if i != k and rows[i][k] != 0.0:
                factor = rows[i][k]
                rows[i] = rows[i][:k + 1] + [a - factor * b for a, b in zip(rows[i][k + 1:], rows[k][k + 1:])]
    return rows[4][n:], pivots


def estimate(width, height, dots):
    """Largest |theta4| in Q16 that full-scale errors give, or -1 where pivot 4 or 5 is near the threshold."""
    desc, prediction, matrix, phi = first_pass(width, height, dots)
    weights, pivots = theta4_weights(matrix, phi)
    if pivots[4] < 1.2 * PIVOT_THRESHOLD or pivots[5] < 1.2 * PIVOT_THRESHOLD:
        return -1.0, None
    return 65536.0 * ERROR_LIMIT * sum(abs(w) for w in weights), (desc, prediction, weights)


def solve_row4(matrix, vector):
    """The model's solve, reporting the largest row-4 entry that elimination forms before saturation."""
    n = len(vector)
    largest = max([matrix[i][i] for i in range(n)] + [abs(value) for value in vector])
    shift = max(0, largest.bit_length() - 24)
    rows = [[matrix[i][j] >> shift for j in range(n)] + [vector[i] >> shift] for i in range(n)]
    peak = 0
    saturated = False
    for k in range(n):
        pivot = rows[k][k]
        if pivot < PIVOT_THRESHOLD:
            continue
        length = pivot.bit_length()
        pivot_norm = pivot >> (length - 16) if length >= 16 else pivot << (16 - length)
        reciprocal = (1 << 31) // pivot_norm
        scaled = {j: sat32((rows[k][j] * reciprocal + (1 << (length - 2))) >> (length - 1))
                  for j in range(k + 1, n + 1)}
        for i in range(n):
            if i == k:
                continue
            for j in range(k + 1, n + 1):
                raw = rows[i][j] - ((rows[i][k] * scaled[j] + (1 << 15)) >> 16)
                rows[i][j] = sat32(raw)
                if i == 4 and k != 4:
                    peak = max(peak, abs(raw))
                    saturated = saturated or raw != rows[i][j]
        for j in range(k + 1, n + 1):
            rows[k][j] = scaled[j]
    return peak, saturated


def main():
    parser = argparse.ArgumentParser(description="Search for a CU that overflows row 4 of the solver")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--width", type=int, default=64, choices=sorted(SIZE_CODES))
    parser.add_argument("--height", type=int, default=16, choices=sorted(SIZE_CODES))
    parser.add_argument("--restarts", type=int, default=20)
    parser.add_argument("--steps", type=int, default=150, help="climbing steps a restart")
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    width, height = arguments.width, arguments.height

    best = (-1.0, None, None)
    for restart in range(arguments.restarts):
        slope = generator.uniform(0.1, 2.0) * generator.choice([1, -1])
        x0 = generator.uniform(0.2 * width, 0.8 * width)
        candidates = []
        for y in range(height):
            for dx in (-1, 0, 1):
                x = int(round(x0 + slope * (y - height / 2))) + dx
                if 0 <= x < width:
                    candidates.append((x, y))
        dots = {}
        for point in generator.sample(candidates, min(len(candidates), generator.randint(4, 20))):
            dots[point] = generator.choice([-1, 1]) * generator.randint(5, 200)
        score, info = estimate(width, height, dots)
        for _ in range(arguments.steps):
            trial = dict(dots)
            draw = generator.random()
            if draw < 0.4 and trial:
                point = generator.choice(sorted(trial))
                trial[point] = max(-500, min(500, trial[point] + generator.randint(-40, 40)))
                if trial[point] == 0:
                    del trial[point]
            elif draw < 0.7:
                trial[generator.choice(candidates)] = generator.choice([-1, 1]) * generator.randint(5, 200)
            elif trial:
                del trial[generator.choice(sorted(trial))]
            trial_score, trial_info = estimate(width, height, trial)
            if trial_score >= score:
                dots, score, info = trial, trial_score, trial_info
        print("search_row4: restart %d, slope %.2f, %d dots, estimate 2^%.2f" % (
            restart, slope, len(dots), math.log2(score) if score > 0 else float("nan")))
        if score > best[0]:
            best = (score, dots, info)

    score, dots, info = best
    if info is None:
        print("search_row4: no picture kept pivots 4 and 5 above the threshold")
        return 1
    desc, prediction, weights = info
    original = [[1023 if weights[y * width + x] > 0 else 0 if weights[y * width + x] < 0 else 512
                 for x in range(width)] for y in range(height)]
    gx, gy, e, error = gradients(desc, prediction, original)
    matrix, vector, _, _ = accumulate(desc, gx, gy, e, error)
    peak, saturated = solve_row4(matrix, vector)
    print("search_row4: %dx%d, best estimate 2^%.2f; the model's first solve forms 2^%.2f in row 4, %s" % (
        width, height, math.log2(score), math.log2(peak) if peak else float("-inf"),
        "which saturates" if saturated else "which stays inside the 32-bit range"))
    print("search_row4: dots %s" % sorted(dots.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
