#!/usr/bin/env python3
# Solver test vectors

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import ame_model as model


def pack_sums(matrix, vector):
    n = len(vector)
    full = [[0] * 6 for _ in range(6)]
    right = [0] * 6
    for i in range(n):
        right[i] = vector[i]
        for j in range(n):
            full[i][j] = matrix[i][j]
    values = [full[i][j] for i in range(6) for j in range(i, 6)] + right
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << 40) - 1)) << (40 * index)
    return word


def expected_word(desc, matrix, vector, solve):
    if not solve:
        theta = [0] * 6
        update = [0] * 6
        zero = 1
    else:
        theta = model.solve([row[:] for row in matrix], list(vector))
        update = model.vector_update(desc, theta)
        theta = theta + [0] * (6 - len(theta))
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
        # A tiny pivot with a large right-hand side drives q and the eliminated entries into saturation.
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


def main():
    out = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 400
    seed = int(sys.argv[3]) if len(sys.argv) > 3 else 1
    generator = random.Random(seed)
    kinds = ["random", "large", "zero", "singular", "dependent", "small_pivot", "saturate", "diagonal", "extreme", "wild"]
    sums, controls, expected = [], [], []
    saturations = 0
    for index in range(count):
        kind = kinds[index % len(kinds)] if index < 4 * len(kinds) else generator.choice(kinds + ["random"] * 4)
        six = generator.random() < 0.6
        n = 6 if six else 4
        width_code, height_code = generator.randrange(3), generator.randrange(3)
        solve = 0 if generator.random() < 0.05 else 1
        matrix, vector = make_system(kind, n, generator)
        desc = model.Descriptor(width_code, height_code, six, [0] * 6)
        trace = {}
        if solve:
            model.solve([row[:] for row in matrix], list(vector), trace)
            saturations += trace.get("saturations", 0) > 0
        sums.append(pack_sums(matrix, vector))
        controls.append(width_code | (height_code << 2) | (int(six) << 4) | (solve << 5))
        expected.append(expected_word(desc, matrix, vector, solve))
    with open(os.path.join(out, "solver_sums.hex"), "w") as handle:
        handle.writelines("%0270x\n" % value for value in sums)
    with open(os.path.join(out, "solver_control.hex"), "w") as handle:
        handle.writelines("%02x\n" % value for value in controls)
    with open(os.path.join(out, "solver_expected.hex"), "w") as handle:
        handle.writelines("%080x\n" % value for value in expected)
    print("solver cases: %d written, %d with saturation" % (count, saturations))


if __name__ == "__main__":
    main()
