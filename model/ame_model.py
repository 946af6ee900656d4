#!/usr/bin/env python3
# Azurite-AME reference model

import argparse
import json
import math
import os
import random
import sys

COEFFICIENTS = [
    [0, 0, 64, 0, 0, 0],
    [1, -3, 63, 4, -2, 1],
    [1, -5, 62, 8, -3, 1],
    [2, -8, 60, 13, -4, 1],
    [3, -10, 58, 17, -5, 1],
    [3, -11, 52, 26, -8, 2],
    [2, -9, 47, 31, -10, 3],
    [3, -11, 45, 34, -10, 3],
    [3, -11, 40, 40, -11, 3],
    [3, -10, 34, 45, -11, 3],
    [3, -10, 31, 47, -9, 2],
    [2, -8, 26, 52, -11, 3],
    [1, -5, 17, 58, -10, 3],
    [1, -4, 13, 60, -8, 2],
    [1, -3, 8, 62, -5, 1],
    [1, -2, 4, 63, -3, 1],
]

MAX_PASSES = 4
PIVOT_THRESHOLD = 1024
UPDATE_LIMIT = 256
VECTOR_NAMES = ["v0x", "v0y", "v1x", "v1y", "v2x", "v2y"]


def clamp(value, low, high):
    return min(max(value, low), high)


def clamp16(value):
    return clamp(value, -32768, 32767)


def sat32(value):
    return clamp(value, -(1 << 31), (1 << 31) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


class Descriptor:
    def __init__(self, width_code, height_code, six_parameter, vectors):
        self.width_code = width_code
        self.height_code = height_code
        self.six_parameter = bool(six_parameter)
        self.vectors = list(vectors)

    @property
    def log2w(self):
        return 4 + min(self.width_code, 2)

    @property
    def log2h(self):
        return 4 + min(self.height_code, 2)

    @property
    def width(self):
        return 1 << self.log2w

    @property
    def height(self):
        return 1 << self.log2h

    @property
    def window_width(self):
        return self.width + 32

    @property
    def window_height(self):
        return self.height + 64

    @property
    def words_per_row(self):
        return (self.window_width + 11) // 12

    @property
    def unknowns(self):
        return 6 if self.six_parameter else 4

    def reference_beat_count(self):
        return self.window_height * self.words_per_row

    def original_beat_count(self):
        return self.width * self.height // 4

    def prediction_beat_count(self):
        return self.width * self.height // 8

    def word(self):
        value = self.width_code | (self.height_code << 2) | (int(self.six_parameter) << 4)
        for index, component in enumerate(self.vectors):
            value |= (component & 0xFFFF) << (16 + 16 * index)
        return value

    @staticmethod
    def from_word(value):
        vectors = [signed(value >> (16 + 16 * index), 16) for index in range(6)]
        return Descriptor(value & 3, (value >> 2) & 3, (value >> 4) & 1, vectors)

    def __repr__(self):
        model = "6-param" if self.six_parameter else "4-param"
        return "%dx%d %s v=%s" % (self.width, self.height, model, self.vectors)


# Vector stage

def affine_deltas(desc, vectors):
    v0x, v0y, v1x, v1y, v2x, v2y = vectors
    dhor_x = (v1x - v0x) << (7 - desc.log2w)
    dhor_y = (v1y - v0y) << (7 - desc.log2w)
    if desc.six_parameter:
        dver_x = (v2x - v0x) << (7 - desc.log2h)
        dver_y = (v2y - v0y) << (7 - desc.log2h)
    else:
        dver_x = -dhor_y
        dver_y = dhor_x
    return dhor_x, dhor_y, dver_x, dver_y


def round_vector(value):
    """Round 1/128 pel to 1/16 pel as H.266 rounds motion vectors, halves toward zero."""
    return (value + 64 - (value >= 0)) >> 7


def point_vector(desc, vectors, xc, yc, widths=None):
    dhor_x, dhor_y, dver_x, dver_y = affine_deltas(desc, vectors)
    tx = (vectors[0] << 7) + dhor_x * xc + dver_x * yc
    ty = (vectors[1] << 7) + dhor_y * xc + dver_y * yc
    mvx = round_vector(tx)
    mvy = round_vector(ty)
    if widths is not None:
        widths.append(max(abs(dhor_x), abs(dhor_y), abs(dver_x), abs(dver_y), abs(tx), abs(ty)))
        widths.clamped += mvx != clamp16(mvx) or mvy != clamp16(mvy)
    return clamp16(mvx), clamp16(mvy)


def window_offset(desc):
    mvcx, mvcy = point_vector(desc, desc.vectors, desc.width // 2, desc.height // 2)
    return mvcx >> 4, mvcy >> 4


def subblock_vectors(desc, vectors, widths=None):
    blocks = []
    for ys in range(0, desc.height, 4):
        for xs in range(0, desc.width, 4):
            mvx, mvy = point_vector(desc, vectors, xs + 2, ys + 2, widths)
            blocks.append((xs, ys, mvx, mvy))
    return blocks


# Reference fetch and interpolation

class Window:
    def __init__(self, width, height, rows):
        self.width = width
        self.height = height
        self.rows = rows

    def sample(self, row, column):
        return self.rows[clamp(row, 0, self.height - 1)][clamp(column, 0, self.width - 1)]


def interpolate_subblock(window, xs, ys, mvx, mvy, ox, oy, stats=None):
    x0 = xs + (mvx >> 4) - ox + 16
    y0 = ys + (mvy >> 4) - oy + 32
    fx = mvx & 15
    fy = mvy & 15
    if stats is not None:
        stats["left"] += x0 - 2 < 0
        stats["right"] += x0 + 6 > window.width - 1
        stats["top"] += y0 - 2 < 0
        stats["bottom"] += y0 + 6 > window.height - 1
    horizontal = []
    for t in range(9):
        row = []
        for c in range(4):
            total = 0
            for k in range(6):
                total += COEFFICIENTS[fx][k] * window.sample(y0 - 2 + t, x0 + c - 2 + k)
            row.append(total >> 2)
        horizontal.append(row)
    prediction = []
    for r in range(4):
        row = []
        for c in range(4):
            total = 0
            for k in range(6):
                total += COEFFICIENTS[fy][k] * horizontal[r + k][c]
            row.append(clamp((total + 32) >> 6, 0, 16383))
        prediction.append(row)
    return prediction, horizontal


def predict(desc, window, vectors, ox, oy, stats=None, widths=None):
    blocks = subblock_vectors(desc, vectors, widths)
    picture = [[0] * desc.width for _ in range(desc.height)]
    horizontals = []
    for xs, ys, mvx, mvy in blocks:
        block, horizontal = interpolate_subblock(window, xs, ys, mvx, mvy, ox, oy, stats)
        horizontals.append(horizontal)
        for r in range(4):
            picture[ys + r][xs:xs + 4] = block[r]
    return picture, blocks, horizontals


# Gradient and error

def gradients(desc, prediction, original):
    width, height = desc.width, desc.height

    def at(y, x):
        return prediction[clamp(y, 0, height - 1)][clamp(x, 0, width - 1)]

    gx_map, gy_map, e_map, error_map = [], [], [], []
    for y in range(height):
        gx_row, gy_row, e_row, error_row = [], [], [], []
        for x in range(width):
            gx = (at(y - 1, x + 1) + 2 * at(y, x + 1) + at(y + 1, x + 1)) \
                - (at(y - 1, x - 1) + 2 * at(y, x - 1) + at(y + 1, x - 1))
            gy = (at(y + 1, x - 1) + 2 * at(y + 1, x) + at(y + 1, x + 1)) \
                - (at(y - 1, x - 1) + 2 * at(y - 1, x) + at(y - 1, x + 1))
            error = 16 * original[y][x] - prediction[y][x]
            gx_row.append(gx >> 3)
            gy_row.append(gy >> 3)
            e_row.append(error)
            error_row.append(error >> 1)
        gx_map.append(gx_row)
        gy_map.append(gy_row)
        e_map.append(e_row)
        error_map.append(error_row)
    return gx_map, gy_map, e_map, error_map


def regressors(desc, gx, gy, x, y):
    if desc.six_parameter:
        return [gx, (gx * x) >> desc.log2w, (gx * y) >> desc.log2h,
                gy, (gy * x) >> desc.log2w, (gy * y) >> desc.log2h]
    s = max(desc.log2w, desc.log2h)
    return [gx, gy, (gx * x + gy * y) >> (s + 1), (gy * x - gx * y) >> (s + 1)]


# Accumulation

def accumulate(desc, gx_map, gy_map, e_map, error_map, keep_phi=False):
    n = desc.unknowns
    matrix = [[0] * n for _ in range(n)]
    vector = [0] * n
    cost = 0
    phi_map = []
    for y in range(desc.height):
        phi_row = []
        for x in range(desc.width):
            phi = regressors(desc, gx_map[y][x], gy_map[y][x], x, y)
            error = error_map[y][x]
            for i in range(n):
                for j in range(i, n):
                    matrix[i][j] += phi[i] * phi[j]
                vector[i] += error * phi[i]
            cost += abs(e_map[y][x])
            if keep_phi:
                phi_row.append(phi)
        phi_map.append(phi_row)
    for i in range(n):
        for j in range(i):
            matrix[i][j] = matrix[j][i]
    return matrix, vector, cost, phi_map


def sum_list(matrix, vector):
    n = len(vector)
    return [matrix[i][j] for i in range(n) for j in range(i, n)] + list(vector)


# Solver

def solve(matrix, vector, trace=None):
    n = len(vector)
    largest = max([matrix[i][i] for i in range(n)] + [abs(value) for value in vector])
    shift = max(0, largest.bit_length() - 24)
    augmented = [[matrix[i][j] >> shift for j in range(n)] + [vector[i] >> shift] for i in range(n)]
    if trace is not None:
        trace["shift"] = shift
        trace["normalized"] = [list(row) for row in augmented]
        trace["steps"] = []

    skipped = [False] * n
    for k in range(n):
        pivot = augmented[k][k]
        step = {"pivot": pivot}
        if pivot < PIVOT_THRESHOLD:
            skipped[k] = True
            step["skipped"] = True
            if trace is not None:
                trace["steps"].append(step)
            continue
        length = pivot.bit_length()
        if length >= 16:
            pivot_norm = pivot >> (length - 16)
        else:
            pivot_norm = pivot << (16 - length)
        reciprocal = (1 << 31) // pivot_norm
        scaled = {}
        for j in range(k + 1, n + 1):
            raw = (augmented[k][j] * reciprocal + (1 << (length - 2))) >> (length - 1)
            scaled[j] = sat32(raw)
            if trace is not None:
                note_solver(trace, "scale_product", augmented[k][j] * reciprocal, raw != scaled[j])
        for i in range(n):
            if i == k:
                continue
            for j in range(k + 1, n + 1):
                product = (augmented[i][k] * scaled[j] + (1 << 15)) >> 16
                raw = augmented[i][j] - product
                augmented[i][j] = sat32(raw)
                if trace is not None:
                    note_solver(trace, "eliminate_product", augmented[i][k] * scaled[j], raw != augmented[i][j])
        for j in range(k + 1, n + 1):
            augmented[k][j] = scaled[j]
        if trace is not None:
            step.update({"skipped": False, "length": length, "pivot_norm": pivot_norm,
                         "reciprocal": reciprocal, "q": [scaled[j] for j in range(k + 1, n + 1)],
                         "matrix": [list(row) for row in augmented]})
            trace["steps"].append(step)

    return [0 if skipped[k] else augmented[k][n] for k in range(n)]


def note_solver(trace, name, product, saturated):
    widths = trace.setdefault("product_bits", {})
    widths[name] = max(widths.get(name, 0), abs(product).bit_length() + 1)
    trace["saturations"] = trace.get("saturations", 0) + saturated
    kind = "scale_saturations" if name == "scale_product" else "eliminate_saturations"
    trace[kind] = trace.get(kind, 0) + saturated


# Vector update

def round16(value):
    return clamp((value + (1 << 15)) >> 16, -UPDATE_LIMIT, UPDATE_LIMIT)


def vector_update(desc, theta):
    if desc.six_parameter:
        t0, t1, t2, t3, t4, t5 = theta
        return [round16(32 * t0), round16(32 * t3),
                round16(32 * t0 + 32 * t1), round16(32 * t3 + 32 * t4),
                round16(32 * t0 + 32 * t2), round16(32 * t3 + 32 * t5)]
    t0, t1, t2, t3 = theta
    u = 4 + desc.log2w - max(desc.log2w, desc.log2h)
    return [round16(32 * t0), round16(32 * t1),
            round16(32 * t0 + (t2 << u)), round16(32 * t1 + (t3 << u)), 0, 0]


# CU run

class VectorWidths(list):
    clamped = 0


class CuResult:
    def __init__(self, desc, vectors, cost, passes, prediction, trace, stats):
        self.desc = desc
        self.saturated = any(record.get("saturations", 0) for record in trace["passes"])
        self.vectors = vectors
        self.cost = cost
        self.passes = passes
        self.prediction = prediction
        self.trace = trace
        self.stats = stats

    def word(self):
        value = 0
        for index, component in enumerate(self.vectors):
            value |= (component & 0xFFFF) << (16 * index)
        value |= self.cost << 96
        value |= self.passes << 123
        value |= int(self.desc.six_parameter) << 126
        # Flag a limited solver entry (release 1.1)
        value |= int(self.saturated) << 127
        return value

    def latency_bound(self):
        return self.passes * (self.desc.width * self.desc.height // 2 + 256) + 6


def run_cu(desc, window, original, keep_trace=False):
    ox, oy = window_offset(desc)
    vectors = list(desc.vectors)
    if not desc.six_parameter:
        vectors[4] = vectors[5] = 0
    stats = {"left": 0, "right": 0, "top": 0, "bottom": 0, "updates": [], "widths": {}}
    vector_widths = VectorWidths()
    passes = []
    for number in range(1, MAX_PASSES + 1):
        prediction, blocks, horizontals = predict(desc, window, vectors, ox, oy, stats, vector_widths)
        gx_map, gy_map, e_map, error_map = gradients(desc, prediction, original)
        matrix, vector, cost, phi_map = accumulate(desc, gx_map, gy_map, e_map, error_map, keep_trace)
        record = {"pass": number, "vectors": list(vectors), "cost": cost,
                  "sums": sum_list(matrix, vector)}
        track_widths(stats["widths"], horizontals, prediction, gx_map, gy_map, error_map,
                     phi_map if keep_trace else None, record["sums"], cost)
        if keep_trace:
            record.update({"subblocks": [list(block) for block in blocks],
                           "horizontal": horizontals, "prediction": prediction,
                           "gx": gx_map, "gy": gy_map, "e": e_map, "error": error_map,
                           "phi": phi_map})
        passes.append(record)
        if number == MAX_PASSES:
            break

        solver_trace = {}
        theta = solve(matrix, vector, solver_trace)
        update = vector_update(desc, theta)
        used = 6 if desc.six_parameter else 4
        zero = all(component == 0 for component in update[:used])
        skipped = [k for k, step in enumerate(solver_trace["steps"]) if step["skipped"]]
        record.update({"theta": theta, "update": update, "update_zero": zero, "skipped": skipped,
                       "saturations": solver_trace.get("saturations", 0),
                       "scale_saturations": solver_trace.get("scale_saturations", 0),
                       "eliminate_saturations": solver_trace.get("eliminate_saturations", 0)})
        if keep_trace:
            record["solver"] = solver_trace
        stats["updates"].append(update)
        if zero:
            break
        stats["update_clamped"] = stats.get("update_clamped", 0) + sum(
            clamp16(vectors[i] + update[i]) != vectors[i] + update[i] for i in range(6))
        vectors = [clamp16(vectors[i] + update[i]) for i in range(6)]
        if not desc.six_parameter:
            vectors[4] = vectors[5] = 0

    stats["vector_bits"] = max(vector_widths).bit_length() + 1
    stats["mv_clamped"] = vector_widths.clamped
    trace = {"ox": ox, "oy": oy, "passes": passes}
    return CuResult(desc, list(passes[-1]["vectors"]), passes[-1]["cost"], len(passes),
                    prediction, trace, stats)


def track_widths(widths, horizontals, prediction, gx_map, gy_map, error_map, phi_map, sums, cost):
    def widen(name, values):
        largest = max((abs(value) for value in values), default=0)
        widths[name] = max(widths.get(name, 0), largest)

    widen("h", (value for block in horizontals for row in block for value in row))
    widen("P", (value for row in prediction for value in row))
    widen("Gx", (value for row in gx_map for value in row))
    widen("Gy", (value for row in gy_map for value in row))
    widen("E", (value for row in error_map for value in row))
    if phi_map:
        widen("phi", (value for row in phi_map for phi in row for value in phi))
    widen("sum", sums)
    widen("cost", [cost])


# Port formats

def reference_beats(desc, window):
    beats = []
    for row in window.rows:
        for word in range(desc.words_per_row):
            value = 0
            for k in range(12):
                column = 12 * word + k
                if column < desc.window_width:
                    value |= row[column] << (10 * k)
            beats.append(value)
    return beats


def original_beats(desc, original):
    beats = []
    for row in original:
        for column in range(0, desc.width, 4):
            value = 0
            for k in range(4):
                value |= row[column + k] << (16 * k)
            beats.append(value)
    return beats


def prediction_beats(desc, prediction):
    beats = []
    for ys in range(0, desc.height, 4):
        for xs in range(0, desc.width, 4):
            for half in range(2):
                value = 0
                for k in range(8):
                    value |= prediction[ys + 2 * half + k // 4][xs + k % 4] << (14 * k)
                beats.append(value)
    return beats


def window_from_beats(desc, beats):
    rows = []
    for row in range(desc.window_height):
        samples = []
        for word in range(desc.words_per_row):
            value = beats[row * desc.words_per_row + word]
            samples.extend((value >> (10 * k)) & 1023 for k in range(12))
        rows.append(samples[:desc.window_width])
    return Window(desc.window_width, desc.window_height, rows)


def original_from_beats(desc, beats):
    samples = []
    for value in beats:
        samples.extend((value >> (16 * k)) & 1023 for k in range(4))
    return [samples[y * desc.width:(y + 1) * desc.width] for y in range(desc.height)]


# Synthetic pictures

class Texture:
    """Sum of low-frequency sinusoids, defined at any real position."""

    def __init__(self, seed, components=6, amplitude=380.0, shortest=10.0, longest=48.0,
                 mean=512.0, vertical_only=False):
        generator = random.Random(seed)
        self.mean = mean
        self.waves = []
        for _ in range(components):
            period = generator.uniform(shortest, longest)
            angle = generator.uniform(0.0, math.pi)
            if vertical_only:
                angle = 0.0
            frequency = 2.0 * math.pi / period
            self.waves.append((frequency * math.cos(angle), frequency * math.sin(angle),
                               generator.uniform(0.0, 2.0 * math.pi),
                               amplitude / components * generator.uniform(0.6, 1.4)))

    def value(self, x, y):
        total = self.mean
        for kx, ky, phase, amplitude in self.waves:
            total += amplitude * math.sin(kx * x + ky * y + phase)
        return total


class Ramp:
    def __init__(self, slope_x, slope_y, origin, mean=512.0):
        self.slope_x = slope_x
        self.slope_y = slope_y
        self.origin = origin
        self.mean = mean

    def value(self, x, y):
        return self.mean + self.slope_x * (x - self.origin[0]) + self.slope_y * (y - self.origin[1])


def quantize(value, generator=None, noise=0.0):
    if generator is not None and noise > 0.0:
        value += generator.gauss(0.0, noise)
    return clamp(int(math.floor(value + 0.5)), 0, 1023)


def make_window(desc, picture, position, noise=0.0, seed=0):
    px, py = position
    ox, oy = window_offset(desc)
    generator = random.Random(seed)
    rows = []
    for j in range(desc.window_height):
        rows.append([quantize(picture.value(px - 16 + ox + i, py - 32 + oy + j), generator, noise)
                     for i in range(desc.window_width)])
    return Window(desc.window_width, desc.window_height, rows)


def make_original(desc, picture, position, true_vectors, noise=0.0, seed=1):
    """The original at sample (x, y) is the picture displaced by the affine field of true_vectors."""
    px, py = position
    v0x, v0y, v1x, v1y, v2x, v2y = [component / 16.0 for component in true_vectors]
    width, height = desc.width, desc.height
    generator = random.Random(seed)
    original = []
    for y in range(height):
        row = []
        for x in range(width):
            if desc.six_parameter:
                dx = v0x + (v1x - v0x) * x / width + (v2x - v0x) * y / height
                dy = v0y + (v1y - v0y) * x / width + (v2y - v0y) * y / height
            else:
                dx = v0x + (v1x - v0x) * x / width - (v1y - v0y) * y / width
                dy = v0y + (v1y - v0y) * x / width + (v1x - v0x) * y / width
            row.append(quantize(picture.value(px + x + dx, py + y + dy), generator, noise))
        original.append(row)
    return original


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def load_case(directory):
    info = read_hex(os.path.join(directory, "info.hex"))
    descriptors = [Descriptor.from_word(value) for value in read_hex(os.path.join(directory, "desc.hex"))]
    references = read_hex(os.path.join(directory, "ref.hex"))
    originals = read_hex(os.path.join(directory, "orig.hex"))
    cus = []
    reference_at = original_at = 0
    for desc in descriptors:
        count = desc.reference_beat_count()
        window = window_from_beats(desc, references[reference_at:reference_at + count])
        reference_at += count
        count = desc.original_beat_count()
        original = original_from_beats(desc, originals[original_at:original_at + count])
        original_at += count
        cus.append((desc, window, original))
    if info[:3] != [len(descriptors), reference_at, original_at]:
        raise ValueError("%s: info.hex does not match the descriptors" % directory)
    return cus


def command_dump(arguments):
    cus = load_case(arguments.case)
    selected = range(len(cus)) if arguments.cu is None else [arguments.cu]
    output = {"case": os.path.basename(os.path.normpath(arguments.case)), "cus": []}
    for index in selected:
        desc, window, original = cus[index]
        print("dump: CU %d %r" % (index, desc))
        result = run_cu(desc, window, original, keep_trace=True)
        output["cus"].append({"index": index, "descriptor": "%032x" % desc.word(),
                              "ox": result.trace["ox"], "oy": result.trace["oy"],
                              "result": "%032x" % result.word(), "passes": result.trace["passes"]})
    with open(arguments.out, "w") as handle:
        json.dump(output, handle)
    print("dump: wrote %s" % arguments.out)


def command_check(arguments):
    cus = load_case(arguments.case)
    results = read_hex(os.path.join(arguments.case, "result.hex"))
    predictions = read_hex(os.path.join(arguments.case, "pred.hex"))
    failures = 0
    at = 0
    for index, (desc, window, original) in enumerate(cus):
        result = run_cu(desc, window, original)
        beats = prediction_beats(desc, result.prediction)
        good = result.word() == results[index] and beats == predictions[at:at + len(beats)]
        at += len(beats)
        failures += not good
        print("check: CU %d %r passes %d %s" % (index, desc, result.passes, "ok" if good else "MISMATCH"))
    print("check: %s" % ("PASS" if failures == 0 else "FAIL (%d CUs)" % failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Azurite-AME reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    dump = commands.add_parser("dump", help="write every intermediate value of a case as JSON")
    dump.add_argument("--case", required=True)
    dump.add_argument("--out", required=True)
    dump.add_argument("--cu", type=int)
    check = commands.add_parser("check", help="rerun a case and compare with its expected files")
    check.add_argument("--case", required=True)
    arguments = parser.parse_args()
    if arguments.command == "dump":
        command_dump(arguments)
        return 0
    return command_check(arguments)


if __name__ == "__main__":
    sys.exit(main())
