#!/usr/bin/env python3
# Solver test vectors

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import ame_model as model


def pack_sums(matrix, vector, extra=None):
    n = len(vector)
    full = [[0] * 6 for _ in range(6)]
    right = [0] * 6
    for i in range(n):
        right[i] = vector[i]
        for j in range(n):
            full[i][j] = matrix[i][j]
    for i, (coupling, value) in (extra or {}).items():
        right[i] = value
        for j in range(n):
            full[i][j] = full[j][i] = coupling[j]
    values = [full[i][j] for i in range(6) for j in range(i, 6)] + right
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << 40) - 1)) << (40 * index)
    return word


def expected_word(desc, matrix, vector, solve, extra=None):
    if not solve:
        theta = [0] * 6
        update = [0] * 6
        zero = 1
    else:
        theta = model.solve([row[:] for row in matrix], list(vector))
        update = model.vector_update(desc, theta)
        theta = theta + [value for value, _ in extra_rows(matrix, vector, extra)]
        zero = int(all(value == 0 for value in update))
    word = 0
    for i, value in enumerate(theta):
        word |= (value & 0xffffffff) << (32 * i)
    for i, value in enumerate(update):
        word |= (value & 0xffff) << (192 + 16 * i)
    word |= zero << 288
    return word


def gram(rows, n, generator, scale, error_scale):
    matrix = [[0] * n for _ in range(n)]
    vector = [0] * n
    for _ in range(rows):
        phi = [generator.randint(-scale, scale) for _ in range(n)]
        error = generator.randint(-error_scale, error_scale)
        for i in range(n):
            vector[i] += error * phi[i]
            for j in range(n):
                matrix[i][j] += phi[i] * phi[j]
    return matrix, vector


# Build one system of each kind
def make_system(kind, n, generator):
    if kind == "random":
        return gram(generator.randint(n, 60), n, generator, generator.choice([3, 100, 8191]), generator.choice([1, 50, 8191]))
    if kind == "large":
        matrix, vector = gram(40, n, generator, 8192, 8192)
        factor = generator.randint(1, 100)
        return [[value * factor for value in row] for row in matrix], [value * factor for value in vector]
    if kind == "zero":
        return [[0] * n for _ in range(n)], [0] * n
    if kind == "singular":
        matrix, vector = gram(generator.randint(1, n - 1), n, generator, 4000, 4000)
        return matrix, vector
    if kind == "dependent":
        matrix, vector = gram(30, n, generator, 3000, 3000)
        a, b = generator.sample(range(n), 2)
        for i in range(n):
            matrix[i][b] = matrix[i][a]
        for j in range(n):
            matrix[b][j] = matrix[a][j]
        return matrix, vector
    if kind == "small_pivot":
        matrix, vector = gram(30, n, generator, 20, 8000)
        k = generator.randrange(n)
        for i in range(n):
            matrix[i][k] = 0
            matrix[k][i] = 0
        matrix[k][k] = generator.randint(1000, 1100)
        vector[k] = generator.choice([-1, 1]) * generator.randint(1 << 20, 1 << 24)
        return matrix, vector
    if kind == "saturate":
        # A tiny pivot with a large right-hand side drives q and the eliminated entries towards the limits.
        matrix, vector = gram(30, n, generator, 2000, 10)
        k = generator.randrange(n - 1)
        matrix[k][k] = 1024 + generator.randint(0, 40)
        for i in range(n):
            if i != k:
                limit = int((matrix[k][k] * matrix[i][i]) ** 0.5)
                matrix[i][k] = matrix[k][i] = generator.choice([-1, 1]) * generator.randint(0, limit)
        vector[k] = generator.choice([-1, 1]) * ((1 << 24) - generator.randint(0, 1000))
        return matrix, vector
    if kind == "wild":
        # Entries up to the normalized range but not positive definite, so that pivots shrink and entries saturate.
        top = (1 << 24) - 1
        matrix = [[0] * n for _ in range(n)]
        for i in range(n):
            matrix[i][i] = generator.choice([top, generator.randint(1024, 2048), generator.randint(0, top)])
            for j in range(i + 1, n):
                matrix[i][j] = matrix[j][i] = generator.randint(-top, top)
        vector = [generator.randint(-top, top) for _ in range(n)]
        return matrix, vector
    if kind == "diagonal":
        matrix = [[0] * n for _ in range(n)]
        for i in range(n):
            matrix[i][i] = generator.choice([0, 5, 1023, 1024, 1025, 1 << 20, (1 << 38) + 12345])
        vector = [generator.randint(-(1 << 30), 1 << 30) for _ in range(n)]
        return matrix, vector
    if kind == "extreme":
        diagonal = (1 << 38) + generator.randint(0, 1 << 30)
        matrix, vector = gram(40, n, generator, 8192, 8192)
        vector[generator.randrange(n)] = generator.choice([-1, 1]) * diagonal
        return matrix, vector
    raise ValueError(kind)


LOW = -(1 << 31)
HIGH = (1 << 31) - 1
TOP = (1 << 24) - 1
BASE = 1 << 20


# Eliminate rows 4 and 5 of a 4-parameter solve as the hardware does
# These rows hold no unknown, but the solver loads them from the sums and eliminates them with every pivot, so
# theta4, theta5 and their row flags follow them. Each row gives its theta and its flags (bit 0 high, bit 1 low).
def extra_rows(matrix, vector, extra):
    n = len(vector)
    if n == 6:
        return []
    trace = {}
    model.solve([row[:] for row in matrix], list(vector), trace)
    largest = max([matrix[i][i] for i in range(n)] + [abs(value) for value in vector])
    rows = []
    for i in (4, 5):
        coupling, value = (extra or {}).get(i, ([0] * n, 0))
        if abs(value).bit_length() > largest.bit_length():
            sys.exit("solver cases: the right-hand side of row %d changes the normalization" % i)
        row = [entry >> trace["shift"] for entry in coupling] + [value >> trace["shift"]]
        if any(not LOW <= entry <= HIGH for entry in row):
            sys.exit("solver cases: row %d does not load into 32 bits" % i)
        flags = 0
        for k, step in enumerate(trace["steps"]):
            if step["skipped"]:
                continue
            for j in range(k + 1, n + 1):
                raw = row[j] - ((row[k] * step["q"][j - k - 1] + (1 << 15)) >> 16)
                flags |= int(raw > HIGH) | (int(raw < LOW) << 1)
                row[j] = model.sat32(raw)
        rows.append((row[n], flags))
    return rows


# Recompute the raw scaled and eliminated values from the model's trace
# Bits 30 and 31 tell whether the CU's own rows saturated in scaling and in elimination. Their entries must add up
# to the model's own count of limited values.
def coverage(matrix, vector, extra=None):
    trace = {}
    model.solve([row[:] for row in matrix], list(vector), trace)
    n = len(vector)
    augmented = [row[:] for row in trace["normalized"]]
    eliminate_positive, eliminate_negative, scale_positive, scale_negative, skip = 0, 0, 0, 0, 0
    scale_entries, eliminate_entries = 0, 0
    for k, step in enumerate(trace["steps"]):
        if step["skipped"]:
            skip |= 1 << k
            continue
        length = step["length"]
        for j in range(k + 1, n + 1):
            raw = (augmented[k][j] * step["reciprocal"] + (1 << (length - 2))) >> (length - 1)
            scale_positive |= (raw > HIGH) << k
            scale_negative |= (raw < LOW) << k
            scale_entries += not LOW <= raw <= HIGH
        for i in range(n):
            if i == k:
                continue
            for j in range(k + 1, n + 1):
                raw = augmented[i][j] - ((augmented[i][k] * step["q"][j - k - 1] + (1 << 15)) >> 16)
                eliminate_positive |= (raw > HIGH) << i
                eliminate_negative |= (raw < LOW) << i
                eliminate_entries += not LOW <= raw <= HIGH
        augmented = [row[:] for row in step["matrix"]]
    if scale_entries + eliminate_entries != trace.get("saturations", 0):
        sys.exit("solver cases: %d limited entries against the model's %d" % (scale_entries + eliminate_entries, trace.get("saturations", 0)))
    for row, (_, flags) in zip((4, 5), extra_rows(matrix, vector, extra)):
        eliminate_positive |= (flags & 1) << row
        eliminate_negative |= (flags >> 1) << row
    return (eliminate_positive | (eliminate_negative << 6) | (scale_positive << 12) | (scale_negative << 18) | (skip << 24)
            | (int(scale_entries > 0) << 30) | (int(eliminate_entries > 0) << 31))


def diagonal_system(value=BASE):
    matrix = [[0] * 6 for _ in range(6)]
    for i in range(6):
        matrix[i][i] = value
    return matrix, [0] * 6


# Saturate row t positively or negatively while pivot k eliminates it
def eliminate_case(t, k, sign):
    matrix, vector = diagonal_system()
    coupling = -sign
    if t > k:
        # Pivot k is the threshold, so q is near 2^30 and a coupling of 2^18 takes row t past 2^31.
        matrix[k][k] = 1024
        matrix[t][k] = matrix[k][t] = coupling << 18
    else:
        # Row t is scaled first; pivot k is raised by what step t takes off, so it reaches step k at the threshold.
        matrix[t][t] = 1 << 18
        matrix[t][k] = matrix[k][t] = coupling << 20
        matrix[k][k] = 1024 + (1 << 22)
    vector[k] = TOP
    return matrix, vector, 1 << (t if sign > 0 else t + 6)


# Saturate the scaling of pivot row k
def scale_case(k, sign):
    matrix, vector = diagonal_system()
    matrix[k][k] = 1024
    if k < 5:
        matrix[k][k + 1] = matrix[k + 1][k] = sign << 30
    else:
        # Row 5 holds only the right-hand side, which normalization keeps within 24 bits, so step 4 grows it to 2^27.
        matrix[4][4] = 1024
        matrix[4][5] = matrix[5][4] = -sign << 13
        matrix[5][5] = 1024 + (1 << 16)
        vector[4] = TOP
    return matrix, vector, 1 << (k + 12 if sign > 0 else k + 18)


# Put pivot k one below the threshold
def skip_case(k):
    matrix, vector = diagonal_system()
    matrix[k][k] = model.PIVOT_THRESHOLD - 1
    vector = [(1 << 20) * (i + 1) for i in range(6)]
    return matrix, vector, 1 << (k + 24)


# Saturate the scaling of the last row without any elimination
# Each earlier pivot of 1024 adds 0.44 times its right-hand side to the last row's, so the last row's scaled right-hand
# side passes 2^31 while the earlier rows keep 2^30 + 0.44 * 2^31 after its elimination.
def scale_only_case(n, sign):
    last = n - 1
    coupling = -sign * 450
    matrix = [[0] * n for _ in range(n)]
    vector = [0] * n
    for k in range(last):
        matrix[k][k] = 1024
        matrix[k][last] = matrix[last][k] = coupling
        vector[k] = TOP
    matrix[last][last] = 1024 + last * ((coupling * coupling * 64 + (1 << 15)) >> 16) + 4
    vector[last] = sign * TOP
    scale_bit = 1 << (last + 12 if sign > 0 else last + 18)
    return matrix, vector, None, scale_bit | (1 << 30), scale_bit | (3 << 30)


# Saturate row 4 or 5 of a 4-parameter solve, whose own rows stay in range
def extra_row_case(row, sign):
    matrix = [[0] * 4 for _ in range(4)]
    for i in range(4):
        matrix[i][i] = BASE
    matrix[0][0] = 1024
    vector = [TOP, 0, 0, 0]
    extra = {row: ([-sign << 18, 0, 0, 0], 0)}
    row_bit = 1 << (row if sign > 0 else row + 6)
    return matrix, vector, extra, row_bit, row_bit | (3 << 30)


# Row 4 at pivot 5 is the last step's elimination, which no top-level case has taken out of range.
# Each case gives the bits that its coverage word must hold within a mask.
def constructed_cases():
    cases = []
    for t in range(6):
        for sign in (1, -1):
            for k in (t - 1, t + 1):
                if 0 <= k < 6:
                    matrix, vector, target = eliminate_case(t, k, sign)
                    cases.append((matrix, vector, None, target, target))
            matrix, vector, target = scale_case(t, sign)
            cases.append((matrix, vector, None, target, target))
        matrix, vector, target = skip_case(t)
        cases.append((matrix, vector, None, target, target))
    for sign in (1, -1):
        cases.append(scale_only_case(6, sign))
        cases.append(scale_only_case(4, sign))
        for row in (4, 5):
            cases.append(extra_row_case(row, sign))
    return cases


ROW_COUNTS = ["eliminate +", "eliminate -", "scale +", "scale -", "skipped"]


def main():
    parser = argparse.ArgumentParser(description="Write the solver unit bench cases")
    parser.add_argument("out")
    parser.add_argument("count", type=int, nargs="?", default=400)
    parser.add_argument("seed", type=int, nargs="?", default=1)
    parser.add_argument("--without-constructed", action="store_true",
                        help="random systems only, which must leave some counts at zero")
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    kinds = ["random", "large", "zero", "singular", "dependent", "small_pivot", "saturate", "diagonal", "extreme", "wild"]
    sums, controls, expected, flags = [], [], [], []

    # Constructed systems first, each checked for the count that it is built for
    if not arguments.without_constructed:
        for matrix, vector, extra, target, mask in constructed_cases():
            word = coverage(matrix, vector, extra)
            if word & mask != target:
                sys.exit("solver cases: a constructed system gives %08x in %08x, not %08x" % (word & mask, mask, target))
            six = len(vector) == 6
            desc = model.Descriptor(2, 2, six, [0] * 6)
            sums.append(pack_sums(matrix, vector, extra))
            controls.append(2 | (2 << 2) | (int(six) << 4) | (1 << 5))
            expected.append(expected_word(desc, matrix, vector, 1, extra))
            flags.append(word)
        print("solver cases: %d constructed" % len(sums))

    for index in range(arguments.count - len(sums)):
        kind = kinds[index % len(kinds)] if index < 4 * len(kinds) else generator.choice(kinds + ["random"] * 4)
        six = generator.random() < 0.6
        n = 6 if six else 4
        width_code, height_code = generator.randrange(3), generator.randrange(3)
        solve = 0 if generator.random() < 0.05 else 1
        matrix, vector = make_system(kind, n, generator)
        desc = model.Descriptor(width_code, height_code, six, [0] * 6)
        sums.append(pack_sums(matrix, vector))
        controls.append(width_code | (height_code << 2) | (int(six) << 4) | (solve << 5))
        expected.append(expected_word(desc, matrix, vector, solve))
        flags.append(coverage(matrix, vector) if solve else 0)

    with open(os.path.join(arguments.out, "solver_sums.hex"), "w") as handle:
        handle.writelines("%0270x\n" % value for value in sums)
    with open(os.path.join(arguments.out, "solver_control.hex"), "w") as handle:
        handle.writelines("%02x\n" % value for value in controls)
    with open(os.path.join(arguments.out, "solver_expected.hex"), "w") as handle:
        handle.writelines("%080x\n" % value for value in expected)
    with open(os.path.join(arguments.out, "solver_coverage.hex"), "w") as handle:
        handle.writelines("%08x\n" % value for value in flags)
    with open(os.path.join(arguments.out, "solver_count.hex"), "w") as handle:
        handle.write("%04x\n" % len(sums))

    # Print the model's counts, which the bench must see again
    print("solver cases: %d written; cases per row in the model:" % len(sums))
    print("solver cases: %-12s %s" % ("row", " ".join("%5d" % row for row in range(6))))
    for group, name in enumerate(ROW_COUNTS):
        counts = [sum((word >> (6 * group + row)) & 1 for word in flags) for row in range(6)]
        print("solver cases: %-12s %s" % (name, " ".join("%5d" % count for count in counts)))

    # Print the solves that saturate in the CU's own rows
    scale = [(word >> 30) & 1 for word in flags]
    eliminate = [(word >> 31) & 1 for word in flags]
    print("solver cases: solves saturated in scaling %d (%d only there), in elimination %d (%d only there)" % (
        sum(scale), sum(s and not e for s, e in zip(scale, eliminate)),
        sum(eliminate), sum(e and not s for s, e in zip(scale, eliminate))))


if __name__ == "__main__":
    main()
