#!/usr/bin/env python3
# Reference model self-checks

import argparse
import os
import random
import statistics
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import ame_model
from ame_model import (Descriptor, Texture, Window, make_original, make_window, round_vector, run_cu, solve,
                       subblock_vectors, window_offset)

CLAIMS = {
    "h": 1 << 15,
    "Gx": 1 << 13,
    "Gy": 1 << 13,
    "E": 1 << 13,
    "phi": 1 << 13,
    "sum": 1 << 39,
    "cost": 1 << 27,
    # products reach exactly 2^26 at E = Gx = -8192
    "product": (1 << 26) + 1,
    "vector": 1 << 29,
}


class Checker:
    def __init__(self):
        self.failures = []
        self.largest = {}

    def note(self, name, value):
        self.largest[name] = max(self.largest.get(name, 0), value)

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
            print("  FAIL %s" % message)


class Noise:
    def __init__(self, seed):
        self.generator = random.Random(seed)

    def value(self, x, y):
        return self.generator.choice([0, 1023, self.generator.randrange(1024)])


class Stripes:
    """Columns in a pattern that drives one filter phase to its extreme."""

    def __init__(self, pattern):
        self.pattern = pattern

    def value(self, x, y):
        return self.pattern[(int(x) + 1000 * len(self.pattern)) % len(self.pattern)]


# Widths

def measure_cu(checker, desc, window, original):
    result = run_cu(desc, window, original, keep_trace=True)
    prediction_low = 16383
    for record in result.trace["passes"]:
        for block in record["horizontal"]:
            for row in block:
                checker.note("h", max(abs(value) for value in row))
        for row in record["prediction"]:
            prediction_low = min(prediction_low, min(row))
            checker.note("P", max(row))
        for name, key in (("Gx", "gx"), ("Gy", "gy"), ("E", "error")):
            for row in record[key]:
                checker.note(name, max(max(row), -min(row) - 1 if min(row) < 0 else 0))
                checker.note(name + " magnitude", max(abs(value) for value in row))
        for y, row in enumerate(record["phi"]):
            for x, phi in enumerate(row):
                checker.note("phi", max(max(phi), max(-value - 1 for value in phi)))
                error = record["error"][y][x]
                checker.note("product", max(abs(error * value) for value in phi))
                checker.note("product", max(abs(a * b) for a in phi for b in phi))
        checker.note("sum", max(abs(value) for value in record["sums"]))
        checker.note("cost", record["cost"])
        solver = record.get("solver")
        if solver:
            for step in solver["steps"]:
                if not step["skipped"]:
                    checker.expect(1 << 15 <= step["pivot_norm"] < 1 << 16, "pn out of range %r" % step)
                    checker.expect(1 << 15 < step["reciprocal"] <= 1 << 16, "R out of range %r" % step)
            for name, bits in solver.get("product_bits", {}).items():
                checker.note("solver " + name + " bits", bits)
            checker.note("solver saturations", solver.get("saturations", 0))
    checker.note("vector", 1 << (result.stats["vector_bits"] - 1))
    checker.note("P low", 16383 - prediction_low)
    return result


def check_widths(checker, count, seed):
    print("widths: %d random and extreme CUs" % count)
    generator = random.Random(seed)
    patterns = [[1023 if c > 0 else 0 for c in row] for row in ame_model.COEFFICIENTS] + \
               [[0 if c > 0 else 1023 for c in row] for row in ame_model.COEFFICIENTS] + [[0, 0, 1023, 1023]]
    for index in range(count):
        width_code = generator.randrange(3)
        height_code = generator.randrange(3)
        six = generator.random() < 0.5
        spread = generator.choice([16, 400, 4000, 32767])
        vectors = [generator.randint(-spread, spread) for _ in range(6)]
        if generator.random() < 0.2:
            vectors = [generator.choice([-32768, 32767]) for _ in range(6)]
        desc = Descriptor(width_code, height_code, six, vectors)
        kind = index % 4
        if kind == 0:
            picture = Noise(seed + index)
        elif kind == 1:
            picture = Stripes(generator.choice(patterns))
        else:
            picture = Texture(seed + index, shortest=3.0, longest=30.0, amplitude=900.0)
        window = make_window(desc, picture, (generator.randrange(500), generator.randrange(500)))
        if kind == 3:
            original = [[generator.choice([0, 1023]) for _ in range(desc.width)] for _ in range(desc.height)]
        else:
            original = make_original(desc, picture, (40, 40), vectors, 3.0, seed + index)
        measure_cu(checker, desc, window, original)

    # extreme edges and anti-correlated originals
    for index, (width_code, height_code, six) in enumerate([(0, 0, True), (2, 2, True), (2, 2, False), (2, 0, False)]):
        desc = Descriptor(width_code, height_code, six, [0] * 6)
        window = make_window(desc, Stripes([0, 0, 1023, 1023]), (0, 0))
        columns = [0, 0, 1023, 1023]
        original = [[1023 - columns[(x + 1) % 4] if x % 2 else columns[(x + 1) % 4]
                     for x in range(desc.width)] for _ in range(desc.height)]
        measure_cu(checker, desc, window, original)
        window = make_window(desc, Stripes([1023]), (0, 0))
        measure_cu(checker, desc, window, [[0] * desc.width for _ in range(desc.height)])

    print("  largest magnitudes seen against the specification's claims")
    for name in sorted(checker.largest):
        value = checker.largest[name]
        claim = CLAIMS.get(name)
        status = ""
        if claim is not None:
            status = "limit %d (%s)" % (claim, "ok" if value < claim else "EXCEEDED")
            checker.expect(value < claim, "%s reached %d, claim < %d" % (name, value, claim))
        print("  %-38s %12d  %s" % (name, value, status))
    checker.expect(checker.largest.get("P", 0) <= 16383, "prediction above 16383")


# Solver accuracy

def check_solver(checker, count, seed):
    print("solver: %d well-conditioned systems against numpy.linalg.lstsq" % count)
    generator = numpy.random.default_rng(seed)
    errors = []
    relative = []
    for index in range(count):
        n = 6 if index % 2 == 0 else 4
        samples = 4096 if index % 3 else 256
        scale = [1500, 300, 3000, 8000][index % 4]
        phi = numpy.clip(numpy.rint(generator.normal(0.0, scale, (samples, n))), -8192, 8191).astype(numpy.int64)
        theta_true = generator.uniform(-0.3, 0.3, n)
        error = numpy.clip(numpy.rint(phi @ theta_true + generator.normal(0.0, scale / 20, samples)), -8192, 8191)
        error = error.astype(numpy.int64)
        matrix = [[int(value) for value in row] for row in phi.T @ phi]
        vector = [int(value) for value in phi.T @ error]
        theta = numpy.array(solve(matrix, vector)) / 65536.0
        reference = numpy.linalg.lstsq(numpy.array(matrix, dtype=float), numpy.array(vector, dtype=float),
                                       rcond=None)[0]
        difference = numpy.abs(theta - reference)
        errors.append(difference.max() * 65536.0)
        relative.append(difference.max() / max(numpy.abs(reference).max(), 1e-9))
    errors.sort()
    relative.sort()
    median = errors[len(errors) // 2]
    print("  error in units of 2^-16: median %.2f, 90%% %.2f, max %.2f" % (
        median, errors[int(0.9 * len(errors))], errors[-1]))
    print("  relative error: median %.2e, max %.2e" % (relative[len(relative) // 2], relative[-1]))
    checker.expect(median < 64, "solver median error %.1f units of 2^-16" % median)


def check_case_systems(checker, seed):
    print("solver: systems of textured CUs against numpy.linalg.lstsq")
    errors = []
    conditions = []
    generator = random.Random(seed)
    for index in range(12):
        six = index % 2 == 0
        desc = Descriptor(index % 3, (index // 3) % 3, six, [generator.randint(-40, 40) for _ in range(6)])
        picture = Texture(500 + index)
        true = [component + generator.randint(-24, 24) for component in desc.vectors]
        window = make_window(desc, picture, (200, 200), 0.5, index)
        original = make_original(desc, picture, (200, 200), true, 0.5, index + 1)
        result = run_cu(desc, window, original)
        for record in result.trace["passes"]:
            if "theta" not in record:
                continue
            n = desc.unknowns
            sums = record["sums"]
            matrix = numpy.zeros((n, n))
            position = 0
            for i in range(n):
                for j in range(i, n):
                    matrix[i][j] = matrix[j][i] = sums[position]
                    position += 1
            vector = numpy.array(sums[position:], dtype=float)
            reference = numpy.linalg.lstsq(matrix, vector, rcond=None)[0]
            theta = numpy.array(record["theta"]) / 65536.0
            errors.append(numpy.abs(theta - reference).max() * 65536.0)
            conditions.append(numpy.linalg.cond(matrix))
    errors.sort()
    print("  %d solves, condition number median %.0f, max %.0f" % (
        len(errors), statistics.median(conditions), max(conditions)))
    print("  error in units of 2^-16: median %.2f, max %.2f (update rounding step is 2048)" % (
        errors[len(errors) // 2], errors[-1]))


# Convergence

def check_convergence(checker, count, seed, extra_passes):
    print("convergence: %d CUs with exact affine motion, no noise" % count)
    generator = random.Random(seed)
    per_pass = {}
    finals = []
    pass_counts = []
    saved = ame_model.MAX_PASSES
    for index in range(count):
        six = index % 2 == 0
        desc = Descriptor(generator.randrange(3), generator.randrange(3), six,
                          [generator.randint(-64, 64) for _ in range(6)])
        offset = [generator.randint(-32, 32), generator.randint(-32, 32)]
        true = [desc.vectors[i] + offset[i % 2] + generator.randint(-12, 12) for i in range(6)]
        picture = Texture(700 + index)
        window = make_window(desc, picture, (300, 300), 0.0, index)
        original = make_original(desc, picture, (300, 300), true, 0.0, index)
        used = 6 if six else 4
        ame_model.MAX_PASSES = saved + extra_passes
        result = run_cu(desc, window, original)
        ame_model.MAX_PASSES = saved
        for record in result.trace["passes"]:
            distance = max(abs(record["vectors"][i] - true[i]) for i in range(used))
            per_pass.setdefault(record["pass"], []).append(distance)
        pass_counts.append(result.passes)
        finals.append(max(abs(result.vectors[i] - true[i]) for i in range(used)))
    print("  largest vector error in 1/16 pel against the true motion, by pass")
    for number in sorted(per_pass):
        values = per_pass[number]
        print("  pass %d  CUs %3d  median %5.1f  mean %6.2f  max %4d" % (
            number, len(values), statistics.median(values), statistics.mean(values), max(values)))
    within = sum(1 for value in finals if value <= 2)
    print("  final error <= 2/16 pel in %d of %d CUs, passes used %s" % (
        within, count, {n: pass_counts.count(n) for n in sorted(set(pass_counts))}))
    checker.expect(statistics.median(per_pass[1]) > statistics.median(finals), "no progress over passes")


# Vector rounding

def check_rounding(checker):
    print("rounding: subblock vectors to the nearest 1/16 pel, halves toward zero")
    for value in range(-8192, 8193):
        rounded = round_vector(value)
        checker.expect(rounded == -round_vector(-value), "rounding of %d is not symmetric" % value)
        checker.expect(abs(value - 128 * rounded) <= 64, "%d rounds to %d" % (value, rounded))
        if abs(value) & 127 == 64:
            checker.expect(abs(rounded) == abs(value) >> 7, "%d rounds away from zero" % value)

    # Check the halfway columns of a 16x16 CU with v1x four steps right of v0x
    desc = Descriptor(0, 0, True, [0, 0, 4, 0, 0, 0])
    columns = [mvx for xs, ys, mvx, mvy in subblock_vectors(desc, desc.vectors) if ys == 0]
    checker.expect(columns == [0, 1, 2, 3], "halfway columns give %s" % columns)
    print("  halfway columns of v1x = 4 at W = 16 give %s" % columns)


# Fetch coverage

def check_fetch(checker):
    print("fetch: five row pairs and two words cover every clamped tap")
    worst = 0
    for width in (16, 32, 64):
        for height in (16, 32, 64):
            window_width, window_height = width + 32, height + 64
            words = (window_width + 11) // 12
            for x0 in range(-40, window_width + 40):
                first = min(max(x0 - 2, 0), window_width - 1) // 12
                columns = {min(max(x0 - 2 + j, 0), window_width - 1) for j in range(9)}
                checker.expect(all(12 * first <= column < 12 * first + 24 for column in columns),
                               "columns of x0 %d not covered at W %d" % (x0, width))
                if first + 1 >= words:
                    worst += 1
            for y0 in range(-40, window_height + 40):
                start = (y0 - 2) >> 1
                pairs = {min(max(start + i, 0), window_height // 2 - 1) for i in range(5)}
                rows = {min(max(y0 - 2 + t, 0), window_height - 1) for t in range(9)}
                checker.expect(all(row // 2 in pairs for row in rows),
                               "rows of y0 %d not covered at H %d" % (y0, height))
    print("  covered; %d column positions read a second word past the row end, whose data are unused" % worst)


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the reference model")
    parser.add_argument("--quick", action="store_true", help="fewer random trials")
    parser.add_argument("--bad-claim", action="store_true",
                        help="tighten the 14-bit claims to 13 bits to see the width check fail")
    arguments = parser.parse_args()
    if arguments.bad_claim:
        for name in ("Gx", "Gy", "E", "phi"):
            CLAIMS[name] = 1 << 12
    scale = 1 if arguments.quick else 4
    checker = Checker()
    check_fetch(checker)
    check_rounding(checker)
    check_widths(checker, 10 * scale, 1)
    check_solver(checker, 100 * scale, 2)
    check_case_systems(checker, 3)
    check_convergence(checker, 10 * scale, 4, 0)
    check_convergence(checker, 10 * scale, 4, 4)
    print("check_model: %s" % ("PASS" if not checker.failures else "FAIL (%d)" % len(checker.failures)))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
