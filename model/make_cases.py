#!/usr/bin/env python3
# Azurite-AME test case generator

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ame_model import (UPDATE_LIMIT, Descriptor, Ramp, Texture, affine_deltas, clamp16, make_original, make_window,
                       original_beats, predict, prediction_beats, reference_beats, round_vector, run_cu,
                       window_offset)

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
SIZE_CODES = {16: 0, 32: 1, 64: 2}


class Flat:
    def __init__(self, level):
        self.level = level

    def value(self, x, y):
        return self.level


class Blend:
    """Vertical stripes with a faint second texture, so that some regressors nearly depend on others."""

    def __init__(self, seed, weight):
        self.stripes = Texture(seed, vertical_only=True)
        self.faint = Texture(seed + 1)
        self.weight = weight
        self.mean = self.stripes.mean

    def value(self, x, y):
        return self.stripes.value(x, y) + self.weight * (self.faint.value(x, y) - self.faint.mean)


class Staircase:
    """A ramp of half a level a column across, and a step every two rows down.

    Each horizontal gradient is then exactly 8 and each vertical one exactly 8 times its step. The steps differ
    only by the listed changes, so the vertical gradient is nearly a fixed multiple of the horizontal one, which
    is the near dependence that drives the solver to its limits.
    """

    def __init__(self, step, changes, base):
        self.step = step
        self.changes = changes
        self.base = base

    def value(self, x, y):
        level = 0
        for row in range(1, int(math.floor(max(y, 0))) + 1, 2):
            level += self.step + self.changes[(row // 2) % len(self.changes)]
        return self.base + 0.5 * x + level


class LoweredStaircase:
    """A staircase from row `start` down, with a dark ramp above it that rises a level a row.

    The ramp is flat across, so a solve on it skips the pivots of Gx alone, and its error moves the control points
    down by the update limit of 16 pel. A 16-row CU then reaches the staircase after one pass for each 16 rows of
    `start`. The staircase repeats every 16 rows, so it meets the original's row signs as it would at row 0.
    """

    def __init__(self, staircase, start, base=60.0, slope=1.0):
        self.staircase = staircase
        self.start = start
        self.base = base
        self.slope = slope

    def value(self, x, y):
        if y >= self.start:
            return self.staircase.value(x, y - self.start)
        return self.base + self.slope * y


class RowSigns:
    """Full scale or zero by the sign of each row pair's change, mid-grey where it is zero."""

    def __init__(self, changes, sign):
        self.changes = changes
        self.sign = sign

    def value(self, x, y):
        change = self.sign * self.changes[(int(math.floor(max(y, 0))) // 2) % len(self.changes)]
        return 1023 if change > 0 else 0 if change < 0 else 512


class RandomSamples:
    """Uniform random 10-bit samples, repeating every 256 samples in each direction."""

    def __init__(self, seed, size=256):
        generator = random.Random(seed)
        self.size = size
        self.rows = [[generator.getrandbits(10) for _ in range(size)] for _ in range(size)]

    def value(self, x, y):
        return self.rows[int(math.floor(y)) % self.size][int(math.floor(x)) % self.size]


class Cu:
    """One CU of a case: its descriptor, its content and the motion of its original."""

    def __init__(self, width, height, six, initial, true=None, picture=None, position=(160, 96),
                 noise=0.5, seed=1, original=None, width_code=None, expect=None, brightness=0,
                 original_picture=None):
        code = SIZE_CODES[width] if width_code is None else width_code
        if not six:
            initial = list(initial[:4]) + list(initial[4:] or [0, 0])
        self.desc = Descriptor(code, SIZE_CODES[height], six, initial)
        self.true = list(initial) if true is None else list(true)
        if len(self.true) == 4:
            self.true += [0, 0]
        self.picture = picture if picture is not None else Texture(seed)
        self.position = position
        self.noise = noise
        self.seed = seed
        self.original = original
        self.expect = expect or {}
        self.brightness = brightness
        self.original_picture = original_picture

    def build(self):
        window = make_window(self.desc, self.picture, self.position, self.noise, 1000 + self.seed)
        if self.original == "prediction":
            original = original_from_prediction(self.desc, window)
        elif self.original_picture is not None:
            original = make_original(self.desc, self.original_picture, self.position, [0] * 6, 0.0)
        else:
            original = make_original(self.desc, self.picture, self.position, self.true,
                                     self.noise, 2000 + self.seed)
        if self.brightness:
            original = [[min(max(value + self.brightness, 0), 1023) for value in row] for row in original]
        return window, original


def original_from_prediction(desc, window):
    """Round the prediction at the initial vectors back to 10 bits, so that it is the original."""
    vectors = list(desc.vectors) if desc.six_parameter else list(desc.vectors[:4]) + [0, 0]
    ox, oy = window_offset(desc)
    prediction, _, _ = predict(desc, window, vectors, ox, oy)
    return [[min((value + 8) >> 4, 1023) for value in row] for row in prediction]


# Case definitions

def smoke():
    return [
        Cu(16, 16, False, [20, -12, 26, -8], [34, -26, 42, -22], seed=11),
        Cu(32, 16, True, [-18, 9, -10, 12, -20, 4], [-30, 20, -20, 26, -34, 12], seed=12),
    ]


def sizes():
    cus = []
    index = 0
    for height in (16, 32, 64):
        for width in (16, 32, 64):
            six = index % 2 == 1
            base = [6 * index - 20, 14 - 5 * index]
            initial = base + [base[0] + 8, base[1] - 6] + ([base[0] - 5, base[1] + 9] if six else [37, -41])
            true = [initial[0] + 13, initial[1] - 9, initial[2] + 20, initial[3] - 2,
                    initial[4] + 6, initial[5] - 15]
            cus.append(Cu(width, height, six, initial, true, seed=20 + index,
                          position=(100 + 40 * index, 60 + 24 * index)))
            index += 1
    return cus


def workload():
    cus = []
    for index in range(4):
        six = index % 2 == 0
        initial = [0, 0, 0, 0, 0, 0]
        true = [56 - 12 * index, -44 + 10 * index, 80 - 9 * index, -30, 40, -66 + 7 * index]
        cus.append(Cu(64, 64, six, initial, true, seed=40 + index, noise=2.0,
                      picture=Texture(40 + index, shortest=7.0, longest=20.0),
                      position=(300 + 80 * index, 200), expect={"passes": 4, "nonzero": 3}))
    return cus


def sequence():
    return [
        Cu(64, 64, True, [8, 4, 12, 2, 6, 10], [20, -6, 30, -4, 10, 20], seed=51),
        Cu(16, 16, False, [-4, 6, 0, 8], [10, -4, 14, -2], seed=52),
        Cu(16, 16, True, [12, -8, 14, -6, 10, -4], [24, -14, 22, -10, 20, -6], seed=53),
        Cu(32, 16, False, [2, 2, 6, -2], [-12, 14, -6, 10], seed=54),
    ]


def edges():
    return [
        # zoom out, fetches beyond every side of the window
        Cu(64, 64, True, [1600, -1700, 2600, -1700, 1600, -400],
           [1620, -1690, 2610, -1720, 1590, -420], seed=61),
        Cu(32, 32, False, [-1800, 1650, -200, 1650], [-1790, 1660, -190, 1640], seed=62),

        # zoom in, each side's subblocks fetch beyond the opposite side
        Cu(16, 64, True, [-2000, 1900, -3600, 1900, -2000, -1500], [-1990, 1880, -3610, 1890, -2020, -1480],
           seed=63),

        # rotation by about 70 degrees
        Cu(64, 16, False, [2100, 2100, 2100, 5100], [2110, 2090, 2120, 5110], seed=64),

        # translation of more than 100 pel
        Cu(16, 16, True, [-1600, -1700, -1600, -1700, -1600, -1700],
           [-1660, -1640, -1660, -1640, -1660, -1640], seed=65, position=(4000, 3000)),

        # vectors at the 16-bit limits
        Cu(16, 16, True, [32000, -32000, 32767, -32000, 32767, -32768],
           [32100, -32100, 32800, -32080, 32820, -32800], seed=66, position=(300, 2300)),
        Cu(32, 16, False, [-32700, 32700, -32000, 32760], [-32800, 32800, -32100, 32860], seed=68),

        # width code 3 is taken as 64
        Cu(64, 16, False, [-1700, 1610, -1690, 1600], [-1690, 1600, -1680, 1590], seed=67, width_code=3),
    ]


def degenerate():
    return [
        # flat content
        Cu(32, 32, True, [10, 4, 14, 2, 8, 6], [20, -4, 20, -4, 20, -4], picture=Flat(437), seed=71,
           noise=0.0, expect={"passes": 1}),
        Cu(16, 32, False, [10, 4, 14, 2], [20, -4, 20, -4], picture=Flat(12), seed=72, noise=0.0,
           expect={"passes": 1}),

        # vertical edges only
        Cu(32, 16, True, [3, 5, 7, 5, 3, 9], [15, 5, 22, 5, 15, 9],
           picture=Texture(73, vertical_only=True), seed=73, noise=0.0),
        Cu(16, 16, False, [3, 5, 7, 5], [15, 5, 19, 5], picture=Texture(74, vertical_only=True),
           seed=74, noise=0.0),

        # constant-gradient ramps
        Cu(32, 32, True, [6, -6, 8, -6, 6, -2], [18, -2, 20, -2, 18, 2],
           picture=Ramp(3, 1, (176, 112)), seed=75, noise=0.0),
        Cu(32, 32, False, [6, -6, 8, -6], [18, -2, 20, -2], picture=Ramp(3, 1, (176, 112)),
           seed=76, noise=0.0),
    ]


def zero_first():
    return [
        Cu(32, 32, False, [48, -32, 48, -32], seed=81, noise=0.0, expect={"passes": 1}),
        Cu(16, 32, True, [37, -21, 45, -15, 31, -9], seed=82, noise=0.0, original="prediction",
           expect={"passes": 1}),
        Cu(64, 16, False, [-19, 27, -11, 33], seed=83, noise=0.0, original="prediction",
           expect={"passes": 1}),
    ]


def drawn_cu(index):
    """Draw a small CU from its number: texture, stripes or a brightness step, random motion."""
    generator = random.Random(index)
    kind = generator.choice(["plain", "plain", "brightness", "blend"])
    six = generator.random() < 0.5 if kind != "blend" else True
    width, height = generator.choice([(16, 16), (16, 16), (16, 32), (32, 16)])
    initial = [generator.randint(-40, 40) for _ in range(6)]
    true = [value + generator.randint(-24, 24) for value in initial]
    seed = generator.randint(1000, 100000)
    picture = Texture(seed, shortest=generator.uniform(6, 12), longest=generator.uniform(16, 40))
    brightness = 0
    if kind == "brightness":
        brightness = generator.choice([-1, 1]) * generator.randint(150, 400)
    if kind == "blend":
        picture = Blend(seed, generator.uniform(0.003, 0.05))
    noise = generator.choice([0.0, 0.5, 2.0])
    return Cu(width, height, six, initial, true, picture=picture, seed=seed % 997, noise=noise,
              brightness=brightness)


def update_sums(desc, theta):
    """The update sums before rounding, in units of 2^-16 of 1/16 pel."""
    if desc.six_parameter:
        t0, t1, t2, t3, t4, t5 = theta
        return [32 * t0, 32 * t3, 32 * (t0 + t1), 32 * (t3 + t4), 32 * (t0 + t2), 32 * (t3 + t5)]
    t0, t1, t2, t3 = theta
    u = 4 + desc.log2w - max(desc.log2w, desc.log2h)
    return [32 * t0, 32 * t1, 32 * t0 + (t2 << u), 32 * t1 + (t3 << u)]


def edge_distance(result):
    """Smallest distance of an unclamped update sum from a rounding boundary, in units of 2^-16."""
    best = 1 << 16
    for record in result.trace["passes"]:
        if "theta" not in record:
            continue
        for value in update_sums(result.desc, record["theta"]):
            if abs(value) < UPDATE_LIMIT << 16:
                offset = (value + (1 << 15)) & 0xFFFF
                best = min(best, offset, (1 << 16) - offset)
    return best


# The first 30 of drawn_cu(0) to drawn_cu(1199) whose update sums pass within
# 32/65536 of a rounding boundary, and CUs with a large brightness step.
ROUNDING_EDGE_CUS = [15, 28, 48, 176, 184, 205, 233, 263, 312, 350, 381, 389, 424, 498, 523, 528, 593, 600, 624,
                     653, 655, 803, 849, 857, 877, 970, 975, 1005, 1006, 1026]
BRIGHTNESS_CUS = [5, 7, 23, 30, 34, 35, 71, 84, 98, 105]


def rounding():
    cus = []
    for index in ROUNDING_EDGE_CUS:
        cu = drawn_cu(index)
        cu.expect["edge"] = 100
        cus.append(cu)
    for index in BRIGHTNESS_CUS:
        cus.append(drawn_cu(index))
    return cus


def staircase_cu(width, height, step, changes, sign, passes, limit=None, six=True, start=0):
    """A CU at zero motion on a staircase, whose original pushes the solver into saturation.

    The solves of the listed passes must saturate and no other, only in elimination, and the last solve must not
    return a zero update. `limit` is the sign of a sat32 limit that some entry must reach.
    """
    top = 0.5 * (width - 1) + sum(step + changes[(row // 2) % len(changes)] for row in range(1, height, 2))
    picture = Staircase(step, changes, int((1023 - top) // 2))
    if start:
        picture = LoweredStaircase(picture, start)
    expect = {"saturated_passes": passes, "scale_passes": [], "saturated_zero_update": False}
    if limit is not None:
        expect["saturation"] = limit
    return Cu(width, height, six, [0] * 6, picture=picture, position=(0, 0), noise=0.0,
              original_picture=RowSigns(changes, sign), expect=expect)


def saturation():
    return [
        staircase_cu(16, 16, 74, [1, 0, 1, 0, -1, -1, 0, 1], -1, [1], 1),
        staircase_cu(16, 16, 88, [1, -1, 1, -1, 1, 0, -1, 0], 1, [1], -1),
        staircase_cu(64, 16, 86, [0, 1, -1, -1, 0, 1, -1, 0], -1, [1], 1),
        staircase_cu(64, 16, 86, [0, 0, 1, 0, -1, 1, -1, 0], 1, [1], -1),
        staircase_cu(32, 16, 73, [0, 0, 1, -1, -1, -1, 1, 1], -1, [1], 1),
        staircase_cu(32, 16, 59, [1, 1, 0, 0, -1, 0, -1, 0], 1, [1], -1),
    ]


def plain_cu(width, six, seed):
    """A small textured CU with moderate motion, which no solve saturates."""
    initial = [seed % 7 - 3, 5 - seed % 11, seed % 5 + 2, -(seed % 9), seed % 3 - 6, seed % 13 - 4]
    true = [value + 10 + seed % 6 for value in initial]
    return Cu(width, 16, six, initial if six else initial[:4], true if six else true[:4], seed=seed,
              expect={"saturated_passes": []})


# CUs that saturate in a chosen pass, between CUs that never saturate, so that
# the result flag changes 1, 0, 1, 1, 0, 0, 1, 0, 1, 1, 0, 1, 0 from CU to CU.
# CU 0 runs four passes and saturates in the first, and CU 1 is plain, for the
# bench's resets.
def saturation_mix():
    return [
        staircase_cu(16, 16, 74, [1, 0, 1, 0, -1, -1, 0, 1], 1, [1]),
        plain_cu(16, False, 91),
        staircase_cu(16, 16, 88, [1, -1, 1, -1, 1, 0, -1, 0], 1, [2], start=16),
        staircase_cu(16, 16, 74, [1, 0, 1, 0, -1, -1, 0, 1], -1, [1], six=False),
        plain_cu(32, True, 92),
        plain_cu(16, True, 93),
        staircase_cu(16, 16, 86, [0, 0, 1, 0, -1, 1, -1, 0], -1, [3], start=32),
        plain_cu(16, False, 94),
        staircase_cu(32, 16, 86, [0, 1, -1, -1, 0, 1, -1, 0], 1, [2], six=False, start=16),
        staircase_cu(32, 16, 73, [0, 0, 1, -1, -1, -1, 1, 1], 1, [3], start=32),
        plain_cu(16, True, 95),
        staircase_cu(16, 16, 74, [1, 0, 1, 0, -1, -1, 0, 1], -1, [3], six=False, start=32),
        plain_cu(16, False, 96),
    ]


def tie_kinds(desc):
    """Kinds of halfway points among the subblock points and the centre at the descriptor's vectors.

    ``x+`` is a subblock point whose tx lies halfway between two 1/16 pel steps above zero, ``x-`` one below zero,
    and ``y+`` and ``y-`` the same for ty. ``limit`` is a halfway point whose rounded vector lies beyond the 16-bit
    range. ``offset x+`` is a halfway centre tx above zero that rounds down to phase 15, and ``offset x-`` one
    below zero that rounds up to phase 0, so that rounding the other way would move the window offset by one
    sample. ``offset y+`` and ``offset y-`` are the same for ty.
    """
    dhor_x, dhor_y, dver_x, dver_y = affine_deltas(desc, desc.vectors)

    def sums(xc, yc):
        return ((desc.vectors[0] << 7) + dhor_x * xc + dver_x * yc,
                (desc.vectors[1] << 7) + dhor_y * xc + dver_y * yc)

    kinds = set()
    for ys in range(0, desc.height, 4):
        for xs in range(0, desc.width, 4):
            for axis, value in zip("xy", sums(xs + 2, ys + 2)):
                if value & 127 == 64:
                    kinds.add(axis + ("+" if value > 0 else "-"))
                    if clamp16(round_vector(value)) != round_vector(value):
                        kinds.add("limit")
    for axis, value in zip("xy", sums(desc.width // 2, desc.height // 2)):
        if value & 127 == 64 and value > 0 and round_vector(value) & 15 == 15:
            kinds.add("offset %s+" % axis)
        if value & 127 == 64 and value < 0 and round_vector(value) & 15 == 0:
            kinds.add("offset %s-" % axis)
    return kinds


def tie_cu(width, height, six, vectors, seed, kinds, expect=None):
    """A CU on random samples whose original is its own prediction, so that it stops after one pass."""
    expect = dict(expect or {}, passes=1, ties=kinds)
    return Cu(width, height, six, vectors, picture=RandomSamples(seed), position=(16, 32), noise=0.0, seed=seed,
              original="prediction", expect=expect)


# CUs with subblock points or a centre halfway between two 1/16 pel steps,
# where a vector that is rounded up instead of toward zero changes the
# prediction. A control-point difference that is an odd multiple of W/4 gives
# a tie in every subblock column.
def vector_ties():
    return [
        tie_cu(16, 16, True, [0, 0, 4, 0, 0, 0], 18, {"x+"}, {"cost": 776}),
        tie_cu(16, 16, True, [-1, 0, 3, 0, -1, 0], 101, {"x+", "x-"}),
        tie_cu(16, 16, True, [0, 0, 0, 4, 0, 0], 102, {"y+"}),
        tie_cu(16, 16, True, [3, -2, 3, -2, -1, -6], 103, {"x+", "x-", "y-"}),
        tie_cu(16, 16, False, [0, 0, 4, 0], 104, {"x+", "y+"}),
        tie_cu(16, 16, False, [5, -3, 5, 1], 105, {"x+", "y+", "y-"}),
        tie_cu(32, 16, False, [0, 0, 8, 0], 106, {"x+", "y+"}),
        tie_cu(32, 32, True, [0, 0, 8, 0, 0, 8], 107, {"x+", "y+"}),
        tie_cu(64, 64, True, [2, 1, 18, 1, 2, -15], 108, {"x+", "y+", "y-"}),
        tie_cu(64, 16, True, [-6, 3, -22, 3, -6, 7], 109, {"x-", "y+"}),
        tie_cu(16, 64, True, [0, 0, 4, 0, 0, -16], 110, {"x+", "y-"}),

        # centre halfway, window offset moved
        tie_cu(16, 16, True, [15, 15, 16, 16, 15, 15], 111, {"offset x+", "offset y+"}),
        tie_cu(32, 32, False, [31, -1, 32, -1], 112, {"offset x+"}),
        tie_cu(64, 64, True, [15, -3, 16, 13, 15, -3], 113, {"offset x+", "y+", "y-"}),
        tie_cu(16, 16, True, [-16, -16, -17, -16, -16, -17], 117, {"offset x-", "offset y-"}),
        tie_cu(32, 32, False, [-32, -16, -33, -16], 118, {"offset x-", "offset y-"}),

        # below the 16-bit limit
        tie_cu(16, 16, False, [-32768, 0, -32768, 4], 114, {"limit", "x-", "y+"}),

        # textured, four passes from halfway starting points
        Cu(16, 16, True, [0, 0, 4, 0, 0, 4], [10, -6, 18, -2, 8, 6], picture=Texture(115), seed=115,
           expect={"ties": {"x+", "y+"}}),
        Cu(32, 16, False, [-4, 2, 4, 2], [-14, 10, -4, 12], picture=Texture(116), seed=116,
           expect={"ties": {"x+", "x-", "y+"}}),
    ]


def saturated_signs(result):
    """Signs of the entries that the solver left at a limit of sat32, over every solve of the CU."""
    signs = set()
    for record in result.trace["passes"]:
        for step in record.get("solver", {}).get("steps", []):
            for row in step.get("matrix", []):
                signs.update(1 if value == (1 << 31) - 1 else -1 for value in row
                             if value in ((1 << 31) - 1, -(1 << 31)))
    return signs


CASES = {
    "smoke": smoke,
    "sizes": sizes,
    "workload": workload,
    "sequence": sequence,
    "edges": edges,
    "degenerate": degenerate,
    "zero_first": zero_first,
    "rounding": rounding,
    "saturation": saturation,
    "saturation_mix": saturation_mix,
    "vector_ties": vector_ties,
}


# File writing

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_case(name, cus, directory):
    folder = os.path.join(directory, name)
    os.makedirs(folder, exist_ok=True)
    descriptors, references, originals, results, predictions = [], [], [], [], []
    problems = []
    print("case %s" % name)
    for index, cu in enumerate(cus):
        window, original = cu.build()
        result = run_cu(cu.desc, window, original, keep_trace="saturation" in cu.expect)
        descriptors.append(cu.desc.word())
        references.extend(reference_beats(cu.desc, window))
        originals.extend(original_beats(cu.desc, original))
        results.append(result.word())
        predictions.extend(prediction_beats(cu.desc, result.prediction))

        nonzero = sum(1 for record in result.trace["passes"] if record.get("update_zero") is False)
        stats = result.stats
        clamped = "clamped L%d R%d T%d B%d mv%d upd%d" % (stats["left"], stats["right"], stats["top"],
                                                      stats["bottom"], stats["mv_clamped"],
                                                      stats.get("update_clamped", 0))
        model = "6-param" if cu.desc.six_parameter else "4-param"
        print("  CU %d %dx%d %s passes %d non-zero updates %d bound %d cycles" % (
            index, cu.desc.width, cu.desc.height, model, result.passes, nonzero, result.latency_bound()))
        print("        vectors %s to %s, true %s" % (cu.desc.vectors, result.vectors, cu.true))
        if any(stats[side] for side in ("left", "right", "top", "bottom")) or stats["mv_clamped"]:
            print("        clamped fetches left %d right %d top %d bottom %d, clamp16 vectors %d updates %d" % (
                stats["left"], stats["right"], stats["top"], stats["bottom"], stats["mv_clamped"],
                stats.get("update_clamped", 0)))
        skipped = [record["skipped"] for record in result.trace["passes"] if "skipped" in record]
        if any(skipped):
            print("        skipped pivots per solve %s" % skipped)
        saturations = [record["saturations"] for record in result.trace["passes"] if "saturations" in record]
        if any(saturations):
            scaled = [record["scale_saturations"] for record in result.trace["passes"] if "saturations" in record]
            print("        saturated entries per solve %s (%s in scaling), result flag %d" % (
                saturations, scaled, result.saturated))
        if "passes" in cu.expect and result.passes != cu.expect["passes"]:
            problems.append("CU %d ran %d passes, expected %d" % (index, result.passes, cu.expect["passes"]))
        if "edge" in cu.expect and edge_distance(result) > cu.expect["edge"]:
            problems.append("CU %d passes %d from a rounding boundary, expected %d at most" % (
                index, edge_distance(result), cu.expect["edge"]))
        if "saturation" in cu.expect:
            signs = saturated_signs(result)
            print("        saturated solver entries of sign %s" % sorted(signs))
            if cu.expect["saturation"] not in signs:
                problems.append("CU %d reaches no saturation of sign %d" % (index, cu.expect["saturation"]))
        if "saturated_passes" in cu.expect:
            passes = [record["pass"] for record in result.trace["passes"] if record.get("saturations")]
            if passes != cu.expect["saturated_passes"]:
                problems.append("CU %d saturates in passes %s, expected %s" % (index, passes,
                                                                               cu.expect["saturated_passes"]))
        if "scale_passes" in cu.expect:
            passes = [record["pass"] for record in result.trace["passes"] if record.get("scale_saturations")]
            if passes != cu.expect["scale_passes"]:
                problems.append("CU %d saturates in scaling in passes %s, expected %s" % (
                    index, passes, cu.expect["scale_passes"]))
        if "saturated_zero_update" in cu.expect:
            solves = [record for record in result.trace["passes"] if "theta" in record]
            found = bool(solves) and solves[-1]["update_zero"] and solves[-1]["saturations"] > 0
            if found != cu.expect["saturated_zero_update"]:
                problems.append("CU %d %s a zero update from a saturating last solve, expected %s" % (
                    index, "returns" if found else "does not return", "one" if cu.expect["saturated_zero_update"]
                    else "none"))
        if "ties" in cu.expect:
            kinds = tie_kinds(cu.desc)
            print("        halfway points %s" % sorted(kinds))
            if not cu.expect["ties"] <= kinds:
                problems.append("CU %d has halfway points %s, expected %s" % (index, sorted(kinds),
                                                                              sorted(cu.expect["ties"])))
        if "cost" in cu.expect and result.cost != cu.expect["cost"]:
            problems.append("CU %d costs %d, expected %d" % (index, result.cost, cu.expect["cost"]))
        if "nonzero" in cu.expect and nonzero < cu.expect["nonzero"]:
            problems.append("CU %d has %d non-zero updates, expected %d" % (index, nonzero, cu.expect["nonzero"]))

    write_lines(os.path.join(folder, "info.hex"),
                [len(descriptors), len(references), len(originals), len(predictions)], 8)
    write_lines(os.path.join(folder, "desc.hex"), descriptors, 32)
    write_lines(os.path.join(folder, "ref.hex"), references, 32)
    write_lines(os.path.join(folder, "orig.hex"), originals, 16)
    write_lines(os.path.join(folder, "result.hex"), results, 32)
    write_lines(os.path.join(folder, "pred.hex"), predictions, 32)
    with open(os.path.join(folder, "README.txt"), "w") as handle:
        handle.write("Generated by model/make_cases.py, regenerate with: python3 model/make_cases.py %s\n" % name)
    for problem in problems:
        print("  ERROR %s" % problem)
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write the Azurite-AME test cases")
    parser.add_argument("cases", nargs="*", help="case names (all by default)")
    parser.add_argument("--out", default=CASES_DIRECTORY)
    arguments = parser.parse_args()
    names = arguments.cases or list(CASES)
    problems = []
    for name in names:
        problems += write_case(name, CASES[name](), arguments.out)
    total = 0
    for name in names:
        folder = os.path.join(arguments.out, name)
        total += sum(os.path.getsize(os.path.join(folder, item)) for item in os.listdir(folder))
    print("make_cases: %d bytes written, %s" % (total, "done" if not problems else "%d problems" % len(problems)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
