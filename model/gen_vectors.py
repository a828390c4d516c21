#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_vectors.py    Box-test vector generator from a fixed seed
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bta_model as model
from bta_model import AXES, CHILDREN, MAXW, decode, fp32, pow2

SEED        = 4099
ROOT        = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT      = os.path.join(ROOT, "tests", "cases", "box_vectors.hex")
COMMAND     = "python3 model/gen_vectors.py"
INF         = 0x7F800000
NEG_INF     = 0xFF800000
MAX_FINITE  = 0x7F7FFFFF

# ============================================================================
# Case holder
# ============================================================================


class Case:
    def __init__(self):
        self.p = [fp32(0)] * AXES
        self.e = [127] * AXES
        self.valid = 0xFF
        self.qlo = [[0] * AXES for _ in range(CHILDREN)]
        self.qhi = [[255] * AXES for _ in range(CHILDREN)]
        self.o = [fp32(0)] * AXES
        self.d = [fp32(1)] * AXES
        self.tmin = fp32(0)
        self.tmax = INF

    def words(self):
        node = model.pack_node(self.p, self.e, self.valid, self.qlo, self.qhi)
        ray = model.pack_ray(self.o, self.d, self.tmin, self.tmax)
        return node, ray

    def scale(self, axis):
        return pow2(self.e[axis] - 127)

    def plane(self, axis, q):
        return value(self.p[axis]) + self.scale(axis) * q


def value(bits):
    return decode(bits).value


def random_normal(rng, low_exponent, high_exponent, sign=None):
    if sign is None:
        sign = rng.randrange(2)
    exponent = rng.randint(low_exponent, high_exponent)
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def random_subnormal(rng, sign=None):
    if sign is None:
        sign = rng.randrange(2)
    return (sign << 31) | rng.randint(1, (1 << 23) - 1)


def random_nan(rng):
    return (rng.randrange(2) << 31) | INF | rng.randint(1, (1 << 23) - 1)


def inverse(rng, component):
    if component == 0:
        return NEG_INF if rng.randrange(2) else INF
    return fp32(1 / component)


def round_up(x):
    bits = fp32(x)
    if value(bits) >= x:
        return bits
    return bits + 1 if x > 0 else bits - 1


def round_down(x):
    bits = fp32(x)
    if value(bits) <= x:
        return bits
    return bits - 1 if x > 0 else bits + 1

# ============================================================================
# Node geometry
# ============================================================================


def random_children(rng, case):
    for child in range(CHILDREN):
        for axis in range(AXES):
            width = rng.randint(0, rng.choice([3, 40, 255]))
            low = rng.randint(0, 255 - width)
            case.qlo[child][axis] = low
            case.qhi[child][axis] = low + width


def scene_node(rng, lattice=False):
    case = Case()
    level = rng.randint(-6, 8)
    for axis in range(AXES):
        scale = level - 8 - rng.randint(0, 1)
        case.e[axis] = scale + 127
        if lattice:
            case.p[axis] = fp32(rng.randint(-4096, 4096) * pow2(scale))
        else:
            case.p[axis] = fp32(Fraction(rng.randint(-(1 << 24), 1 << 24), 1 << 15))
    random_children(rng, case)
    case.valid = 0xFF if rng.randrange(4) else rng.getrandbits(8)
    return case


def extent(case):
    return max(case.scale(axis) * 255 for axis in range(AXES))

# ============================================================================
# Ray aiming
# ============================================================================


def direction(rng, mode):
    if mode == "aligned":
        major = rng.randrange(AXES)
        result = []
        for axis in range(AXES):
            if axis == major:
                result.append(Fraction(rng.choice([-1, 1])))
            elif rng.randrange(5) == 0:
                result.append(Fraction(0))
            else:
                minor = Fraction(rng.randint(1, 4096), 4096) * pow2(-rng.randint(6, 40))
                result.append(minor * rng.choice([-1, 1]))
        return result
    if mode == "negative":
        return [-Fraction(rng.randint(1, 1 << 16), 1 << 16) for _ in range(AXES)]
    if mode == "lattice":
        result = []
        for _ in range(AXES):
            pick = rng.randrange(6)
            if pick == 0:
                result.append(Fraction(0))
            else:
                step = rng.choice([1, 1, 3]) * pow2(-rng.randint(-2, 3))
                result.append(step * rng.choice([-1, 1]))
        if all(item == 0 for item in result):
            result[rng.randrange(AXES)] = Fraction(1)
        return result
    result = [Fraction(rng.randint(-(1 << 16), 1 << 16), 1 << 16) for _ in range(AXES)]
    if all(item == 0 for item in result):
        result[rng.randrange(AXES)] = Fraction(1)
    return result


def target_point(rng, case, child, margin=64):
    point = []
    for axis in range(AXES):
        low = case.plane(axis, case.qlo[child][axis])
        high = case.plane(axis, case.qhi[child][axis])
        share = Fraction(rng.randint(-margin, 256 + margin), 256)
        point.append(low + (high - low) * share)
    return point


def aim(rng, case, mode="random", point=None, flat=()):
    if point is None:
        point = target_point(rng, case, rng.randrange(CHILDREN))
    heading = direction(rng, mode)
    for axis in flat:
        heading[axis] = Fraction(0)
    moving = [axis for axis in range(AXES) if axis not in flat]
    if moving and all(item == 0 for item in heading):
        heading[rng.choice(moving)] = Fraction(1)
    if mode == "lattice":
        reach = pow2(rng.randint(-1, 4)) * extent(case)
    else:
        reach = extent(case) * pow2(rng.randint(-1, 6)) * Fraction(rng.randint(256, 512), 256)
    for axis in range(AXES):
        case.o[axis] = fp32(point[axis] - heading[axis] * reach)
        case.d[axis] = inverse(rng, heading[axis])
    case.tmin = fp32(0)
    pick = rng.randrange(4)
    if pick == 0:
        case.tmax = INF
    elif pick == 1:
        case.tmax = fp32(reach * Fraction(rng.randint(1, 4096), 1024))
    elif pick == 2:
        case.tmax = fp32(reach * pow2(rng.randint(2, 12)))
    else:
        case.tmax = fp32(pow2(rng.randint(-4, 40)))
    return case


def exact_interval(case, child):
    entry = Fraction(0)
    exit_ = None
    for axis in range(AXES):
        inverse_value = value(case.d[axis])
        low = (case.plane(axis, case.qlo[child][axis]) - value(case.o[axis])) * inverse_value
        high = (case.plane(axis, case.qhi[child][axis]) - value(case.o[axis])) * inverse_value
        if inverse_value < 0:
            low, high = high, low
        entry = max(entry, low)
        exit_ = high if exit_ is None else min(exit_, high)
    return entry, exit_

# ============================================================================
# Categories
# ============================================================================


def realistic(rng):
    return aim(rng, scene_node(rng))


def inside(rng):
    case = scene_node(rng)
    child = rng.randrange(CHILDREN)
    case.valid |= 1 << child
    point = target_point(rng, case, child, 0)
    aim(rng, case, rng.choice(["random", "aligned", "negative"]), point)
    for axis in range(AXES):
        case.o[axis] = fp32(point[axis])
    case.tmin = rng.choice([NEG_INF, fp32(-Fraction(rng.randint(1, 1 << 20), 1 << 10)), 0, 0x80000000])
    return case


def realistic_or_inside(rng):
    return inside(rng) if rng.randrange(2) else realistic(rng)


def aligned(rng):
    return aim(rng, scene_node(rng), "aligned")


def parallel(rng):
    lattice = rng.randrange(2) == 0
    flat = rng.sample(range(AXES), rng.randint(1, 2))
    case = aim(rng, scene_node(rng, lattice), "lattice" if lattice else "random", flat=flat)
    for axis in flat:
        if rng.randrange(3) == 0:
            child = rng.randrange(CHILDREN)
            q = rng.choice([case.qlo[child][axis], case.qhi[child][axis]])
            case.o[axis] = fp32(case.plane(axis, q))
    return case


def zero_direction(rng):
    case = realistic_or_inside(rng)
    for axis in rng.sample(range(AXES), rng.randint(1, 2)):
        case.d[axis] = rng.choice([0, 0x80000000])
    return case


def subnormal_direction(rng):
    case = realistic_or_inside(rng)
    for axis in rng.sample(range(AXES), rng.randint(1, 2)):
        case.d[axis] = random_subnormal(rng)
        if rng.randrange(2):
            case.e[axis] = rng.randint(200, 255)
    return case


def tiny_direction(rng):
    case = realistic_or_inside(rng)
    for axis in rng.sample(range(AXES), rng.randint(1, 3)):
        case.d[axis] = random_normal(rng, 1, 40)
    return case


def huge_direction(rng):
    case = aligned(rng) if rng.randrange(2) else realistic(rng)
    for axis in rng.sample(range(AXES), rng.randint(1, 2)):
        case.d[axis] = random_normal(rng, 180, 254)
    return case


def negative_direction(rng):
    return aim(rng, scene_node(rng), "negative")


def nan_field(rng):
    case = realistic(rng)
    field = rng.randrange(8)
    if field < 3:
        case.o[field] = random_nan(rng)
    elif field < 6:
        case.d[field - 3] = random_nan(rng)
    elif field == 6:
        case.tmin = random_nan(rng)
    else:
        case.tmax = random_nan(rng)
    return case


def infinite_interval(rng):
    case = realistic(rng)
    choices = [(NEG_INF, INF), (0, INF), (NEG_INF, fp32(8)), (INF, INF),
               (NEG_INF, NEG_INF), (INF, fp32(100)), (0, NEG_INF)]
    case.tmin, case.tmax = rng.choice(choices)
    return case


def reversed_interval(rng):
    case = realistic(rng)
    case.tmax = random_normal(rng, 100, 160, 0)
    case.tmin = case.tmax + rng.choice([1, 2, rng.randint(3, 1 << 24)])
    return case


def product_overflow(rng):
    case = realistic(rng)
    axis = rng.randrange(AXES)
    if rng.randrange(3) == 0:
        case.p[axis] = rng.choice([MAX_FINITE, MAX_FINITE | 0x80000000, random_normal(rng, 250, 254)])
        sign = 1 - (case.p[axis] >> 31)
        case.o[axis] = random_normal(rng, 220, 254, sign)
    else:
        exponent = rng.randint(180, 254)
        case.p[axis] = random_normal(rng, exponent, exponent)
        case.o[axis] = fp32(Fraction(rng.randint(-1000, 1000), 8))
        case.d[axis] = random_normal(rng, 380 - exponent, 383 - exponent)
    return case


def product_underflow(rng):
    case = realistic_or_inside(rng)
    axis = rng.randrange(AXES)
    difference = rng.randint(-110, -20)
    case.o[axis] = fp32(0)
    case.p[axis] = random_normal(rng, difference + 127, difference + 127)
    case.e[axis] = difference + 127 - 8 + rng.randint(-2, 2)
    case.d[axis] = random_normal(rng, -126 - difference + 127 - 2, -126 - difference + 127 + 1)
    return case


def subnormal_difference(rng):
    case = realistic(rng)
    axis = rng.randrange(AXES)
    exponent = rng.choice([1, 1, 2])
    fraction = rng.getrandbits(23)
    sign = rng.randrange(2) << 31
    case.p[axis] = sign | (exponent << 23) | fraction
    step = rng.randint(1, 1 << 20)
    neighbour = (exponent << 23) + fraction + rng.choice([-step, step])
    case.o[axis] = sign | max(1 << 23, min(neighbour, (3 << 23) - 1))
    case.e[axis] = rng.randint(0, 10)
    return case


def subnormal_input(rng):
    case = scene_node(rng)
    axes = rng.sample(range(AXES), rng.randint(1, 3))
    for axis in axes:
        case.p[axis] = random_subnormal(rng)
        for child in range(0, CHILDREN, 2):
            case.qlo[child][axis] = 0
    child = rng.randrange(CHILDREN)
    point = target_point(rng, case, child, 0)
    flat = [axis for axis in axes if rng.randrange(2)]
    for axis in flat:
        point[axis] = Fraction(0)
    aim(rng, case, "random", point, flat)
    for axis in flat:
        case.o[axis] = random_subnormal(rng)
    if rng.randrange(2):
        case.tmin = random_subnormal(rng)
    if rng.randrange(3) == 0:
        case.tmax = random_subnormal(rng)
        for axis in range(AXES):
            if axis not in flat:
                case.o[axis] = fp32(point[axis])
    return case


def origin_on_plane(rng):
    case = aim(rng, scene_node(rng, True), "lattice")
    child = rng.randrange(CHILDREN)
    for axis in rng.sample(range(AXES), rng.randint(1, 2)):
        q = rng.choice([case.qlo[child][axis], case.qhi[child][axis]])
        case.o[axis] = fp32(case.plane(axis, q))
        if rng.randrange(2):
            case.d[axis] = rng.choice([INF, NEG_INF])
    return case


def entry_tie(rng):
    case = scene_node(rng, rng.randrange(2) == 0)
    case.valid = 0xFF
    axis = rng.randrange(AXES)
    low = rng.randint(0, 200)
    high = rng.randint(low, 255)
    for child in range(CHILDREN):
        case.qlo[child][axis] = low
        case.qhi[child][axis] = high
    if rng.randrange(2):
        for child in range(1, CHILDREN):
            if rng.randrange(2):
                case.qlo[child] = list(case.qlo[0])
                case.qhi[child] = list(case.qhi[0])
    point = target_point(rng, case, 0, 0)
    point[axis] = case.plane(axis, low)
    return aim(rng, case, "lattice" if rng.randrange(2) else "aligned", point)


def empty_mask(rng):
    case = realistic(rng)
    case.valid = 0
    return case


def all_hit(rng):
    case = scene_node(rng)
    case.valid = 0xFF
    centre = [rng.randint(20, 235) for _ in range(AXES)]
    for child in range(CHILDREN):
        for axis in range(AXES):
            case.qlo[child][axis] = rng.randint(0, centre[axis])
            case.qhi[child][axis] = rng.randint(centre[axis] + 1, 255)
    point = [case.plane(axis, Fraction(2 * centre[axis] + 1, 2)) for axis in range(AXES)]
    aim(rng, case, rng.choice(["random", "aligned", "negative"]), point)
    case.tmax = INF
    return case


def node_nonfinite(rng):
    case = realistic(rng)
    axis = rng.randrange(AXES)
    case.p[axis] = rng.choice([INF, NEG_INF, random_nan(rng)])
    if rng.randrange(2):
        case.o[axis] = rng.choice([INF, NEG_INF])
    return case


def exponent_extreme(rng):
    case = realistic_or_inside(rng)
    for axis in rng.sample(range(AXES), rng.randint(1, 3)):
        case.e[axis] = rng.choice([0, 1, 2, 253, 254, 255])
        if rng.randrange(2):
            case.o[axis] = case.p[axis]
            for child in range(CHILDREN):
                case.qlo[child][axis] = 0
    return case


def inverted_box(rng):
    case = realistic(rng)
    for child in rng.sample(range(CHILDREN), rng.randint(1, 4)):
        axis = rng.randrange(AXES)
        low, high = case.qlo[child][axis], case.qhi[child][axis]
        if low == high:
            high = min(low + 1, 255)
            low = high - 1
        case.qlo[child][axis], case.qhi[child][axis] = high, low
    return case


def tight_interval(rng):
    for _ in range(50):
        case = aim(rng, scene_node(rng), rng.choice(["random", "aligned", "lattice"]))
        if any(decode(bits).kind != "normal" for bits in case.d):
            continue
        child = rng.randrange(CHILDREN)
        entry, exit_ = exact_interval(case, child)
        if entry > exit_:
            continue
        case.valid |= 1 << child
        pick = rng.randrange(3)
        if pick == 0:
            case.tmax = round_up(entry)
        elif pick == 1:
            case.tmin = round_down(exit_)
            case.tmax = INF
        else:
            case.tmin = round_down(exit_)
            case.tmax = round_up(entry)
            if value(case.tmin) > value(case.tmax):
                case.tmin, case.tmax = case.tmax, case.tmin
        return case
    return realistic(rng)


def lattice(rng):
    return aim(rng, scene_node(rng, True), "lattice")


def window_edge(rng):
    # Moves tmin or tmax onto the model's own exit or entry, or one LSB past it
    for _ in range(20):
        case = rng.choice([realistic, aligned, lattice, inside])(rng)
        case.tmax = INF
        if rng.randrange(2):
            case.tmin = fp32(0)
        result = model.evaluate(*case.words())
        if result.nan_ray:
            continue
        children = [child for child in range(CHILDREN)
                    if (result.hit >> child) & 1 and abs(result.exit[child]) < MAXW - 1]
        if not children:
            continue
        child = rng.choice(children)
        step = pow2(result.window - 20)
        if rng.randrange(2):
            case.tmax = fp32((result.entry[child] - rng.randint(0, 1)) * step)
            if model.evaluate(*case.words()).window == result.window:
                return case
            case.tmax = INF
        case.tmin = fp32((result.exit[child] + rng.randint(0, 1)) * step)
        return case
    return realistic(rng)


def parallel_edge(rng):
    # Puts the origin within a few local LSBs of a plane on a parallel axis
    case = inside(rng) if rng.randrange(2) else lattice(rng)
    axis = rng.randrange(AXES)
    child = rng.randrange(CHILDREN)
    case.valid |= 1 << child
    if rng.randrange(3) == 0:
        case.e[axis] = rng.randint(0, 24)
        case.p[axis] = fp32(rng.randint(-255, 255) * case.scale(axis))
    else:
        case.p[axis] = fp32(rng.randint(-1024, 1024) * case.scale(axis))
    case.d[axis] = rng.choice([INF, NEG_INF])
    plane = case.plane(axis, rng.choice([case.qlo[child][axis], case.qhi[child][axis]]))
    case.o[axis] = fp32(plane)
    local = model.evaluate(*case.words()).axes[axis].E
    case.o[axis] = fp32(plane + rng.randint(-3, 3) * pow2(local - 20))
    return case


CATEGORIES = [
    ("realistic",            realistic,            600),
    ("nearly-aligned",       aligned,              200),
    ("axis-parallel",        parallel,             100),
    ("zero-direction",       zero_direction,        50),
    ("subnormal-direction",  subnormal_direction,   50),
    ("tiny-direction",       tiny_direction,        50),
    ("huge-direction",       huge_direction,        50),
    ("negative-direction",   negative_direction,    50),
    ("nan-field",            nan_field,             50),
    ("infinite-interval",    infinite_interval,     50),
    ("reversed-interval",    reversed_interval,     30),
    ("product-overflow",     product_overflow,      50),
    ("product-underflow",    product_underflow,     50),
    ("subnormal-difference", subnormal_difference,  30),
    ("subnormal-input",      subnormal_input,       40),
    ("origin-on-plane",      origin_on_plane,       80),
    ("entry-tie",            entry_tie,             60),
    ("empty-mask",           empty_mask,            20),
    ("all-hit",              all_hit,               50),
    ("node-nonfinite",       node_nonfinite,        30),
    ("exponent-extreme",     exponent_extreme,      40),
    ("inside-box",           inside,                60),
    ("inverted-box",         inverted_box,          30),
    ("tight-interval",       tight_interval,        60),
    ("lattice",              lattice,              100),
    ("window-edge",          window_edge,          120),
    ("parallel-edge",        parallel_edge,         80),
]

# ============================================================================
# Directed cases
# ============================================================================


def single_child(low, high, valid=1):
    case = Case()
    case.valid = valid
    case.qlo = [list(low)] + [[0] * AXES for _ in range(CHILDREN - 1)]
    case.qhi = [list(high)] + [[0] * AXES for _ in range(CHILDREN - 1)]
    return case


def review_parallel():
    case = single_child((2, 2, 2), (6, 6, 6))
    case.o = [fp32(0), fp32(4), fp32(4)]
    case.d = [fp32(1), INF, INF]
    case.tmax = fp32(100)
    return case


def review_window():
    case = single_child((0, 128, 0), (255, 255, 255))
    case.p = [fp32(0), fp32(-1), fp32(0)]
    case.e = [120, 120, 120]
    case.o = [fp32(0), fp32(-pow2(-14)), fp32(Fraction(1, 2))]
    case.d = [fp32(1), fp32(1 << 14), INF]
    case.tmax = fp32(2)
    return case


def origin_on_parallel_plane():
    case = single_child((2, 0, 2), (6, 6, 6))
    case.o = [fp32(0), fp32(0), fp32(4)]
    case.d = [fp32(1), INF, NEG_INF]
    case.tmax = fp32(100)
    return case


def product_to_normal_limit():
    # (1 - 2^-24) * 2^-126 is a tie that IEEE rounding takes up to 2^-126
    case = single_child((137, 0, 0), (200, 255, 255))
    case.e = [130, 127, 127]
    case.o = [fp32(1 - pow2(-24)), fp32(0), fp32(0)]
    case.d = [fp32(pow2(-126)), INF, INF]
    case.tmax = fp32(0)
    return case


def subnormal_direction_wide_scale():
    case = single_child((0, 0, 0), (255, 255, 255))
    case.e = [255, 127, 127]
    case.d = [0x00000001, INF, INF]
    case.tmin = fp32(pow2(-90))
    case.tmax = fp32(pow2(-90))
    return case


def difference_rounds_to_overflow(offset):
    case = single_child((0, 0, 0), (255, 255, 255))
    case.p = [MAX_FINITE, fp32(0), fp32(0)]
    case.o = [fp32(-pow2(offset)), fp32(0), fp32(0)]
    case.d = [fp32(pow2(-100)), INF, INF]
    case.tmax = fp32(pow2(40))
    return case


def nan_ray():
    case = review_parallel()
    case.valid = 0xFF
    case.tmax = 0x7FC00000
    return case


def empty_valid():
    case = review_parallel()
    case.valid = 0
    return case


def tied_children():
    case = review_parallel()
    case.valid = 0xFF
    case.qlo = [[2, 2, 2]] * 4 + [[3, 2, 2]] * 2 + [[1, 2, 2]] * 2
    case.qhi = [[6, 6, 6]] * CHILDREN
    case.d = [fp32(1), fp32(Fraction(1, 2)), INF]
    case.o = [fp32(0), fp32(0), fp32(4)]
    return case


def negative_entry():
    case = single_child((2, 2, 2), (6, 6, 6))
    case.o = [fp32(4), fp32(4), fp32(4)]
    case.d = [fp32(1), fp32(Fraction(-1, 3)), fp32(3)]
    case.tmin = NEG_INF
    return case


def parallel_unbounded_entry(tmin):
    case = single_child((2, 2, 2), (6, 6, 6))
    case.o = [fp32(4), fp32(3), fp32(5)]
    case.d = [INF, NEG_INF, INF]
    case.tmin = tmin
    return case


def interval_parallel_window():
    case = parallel_unbounded_entry(NEG_INF)
    case.tmax = fp32(100)
    return case


def origin_near_parallel_plane(offset):
    case = review_parallel()
    case.o[1] = fp32(offset)
    return case


def interval_edge(tmin, tmax):
    case = review_parallel()
    case.tmin = fp32(tmin)
    case.tmax = fp32(tmax)
    return case


def parallel_fine_scale():
    case = single_child((2, 0, 2), (6, 0, 6))
    case.e = [127, 10, 127]
    case.o = [fp32(0), fp32(pow2(-118)), fp32(4)]
    case.d = [fp32(1), INF, INF]
    return case


def finite_fine_scale():
    case = single_child((0, 2, 2), (255, 6, 6))
    case.p = [fp32(323 * pow2(-21)), fp32(0), fp32(0)]
    case.e = [100, 127, 127]
    case.o = [fp32(0), fp32(4), fp32(4)]
    case.d = [fp32(pow2(-100)), INF, INF]
    return case


def product_flush_negative():
    case = product_to_normal_limit()
    case.o[0] = fp32(1 - pow2(-23))
    return case


def near_saturates_high():
    case = single_child((0, 2, 2), (255, 6, 6))
    case.p = [fp32(pow2(120)), fp32(0), fp32(0)]
    case.e = [239, 127, 127]
    case.o = [fp32(0), fp32(4), fp32(4)]
    case.d = [fp32(1), INF, INF]
    return case


def far_saturates_low():
    case = near_saturates_high()
    case.d[0] = fp32(-1)
    case.tmin = NEG_INF
    return case


DIRECTED = [
    ("review-parallel-axis",      review_parallel),
    ("review-window",             review_window),
    ("origin-on-parallel-plane",  origin_on_parallel_plane),
    ("product-to-normal-limit",   product_to_normal_limit),
    ("subnormal-d-wide-scale",    subnormal_direction_wide_scale),
    ("difference-overflow-tie",   lambda: difference_rounds_to_overflow(103)),
    ("difference-below-overflow", lambda: difference_rounds_to_overflow(102)),
    ("nan-ray",                   nan_ray),
    ("empty-valid",               empty_valid),
    ("tied-children",             tied_children),
    ("negative-entry",            negative_entry),
    ("parallel-entry-minus-inf",  lambda: parallel_unbounded_entry(NEG_INF)),
    ("parallel-entry-plus-inf",   lambda: parallel_unbounded_entry(INF)),
    ("parallel-window-tmin-inf",  lambda: interval_parallel_window()),
    ("origin-lsb-below-plane",    lambda: origin_near_parallel_plane(2 - pow2(-12))),
    ("origin-lsb-above-plane",    lambda: origin_near_parallel_plane(6 + pow2(-11))),
    ("tmax-rounds-up",            lambda: interval_edge(0, 2096639 * pow2(-20))),
    ("tmin-rounds-down",          lambda: interval_edge(6292481 * pow2(-20), 7)),
    ("parallel-fine-scale",       parallel_fine_scale),
    ("finite-fine-scale",         finite_fine_scale),
    ("product-flush-negative",    product_flush_negative),
    ("near-saturates-high",       near_saturates_high),
    ("far-saturates-low",         far_saturates_low),
]

# ============================================================================
# Rounding edges
# ============================================================================

# D or A is rounded onto a local LSB of 2^(E-20), and the child's far or near
# is placed on the interval end, so one ulp of error in the FP32 subtract or
# multiply turns the hit into a miss. Each case is written on two consecutive
# lines, so that the testbench's arith run puts it on an even and an odd lane.
EDGE_EXPONENT = 12
EDGE_SLAB     = 10


def edge_case(axis, position, origin, inverse):
    case = single_child((2, 2, 2), (6, 6, 6))
    case.o = [fp32(4)] * AXES
    case.d = [INF] * AXES
    case.p[axis] = fp32(position)
    case.o[axis] = fp32(origin)
    case.d[axis] = fp32(inverse)
    case.qlo[0][axis] = 0
    case.qhi[0][axis] = EDGE_SLAB
    assert value(case.p[axis]) == position and value(case.o[axis]) == origin
    return case


def on_local_lsb(rounded, setup):
    scaled = rounded * pow2(20 - setup.E)
    return setup.E == EDGE_EXPONENT and scaled.denominator == 1


def difference_tie(axis, origin):
    # p - o lies halfway between two FP32 values and rounds up to the even
    # one, which sits on a local LSB
    rounded = Fraction(2900 * 256 + 48, 256)
    exact = rounded - pow2(EDGE_EXPONENT - 25)
    case = edge_case(axis, exact + origin, origin, 1)
    result = model.evaluate(*case.words())
    setup = result.axes[axis]
    assert setup.sub.value.value == rounded and on_local_lsb(rounded, setup)
    window = result.window
    case.tmin = fp32(result.far[0][axis] * pow2(window - 20))
    result = model.evaluate(*case.words())
    assert result.window == window and result.entry[0] == result.far[0][axis]
    assert result.hit == 1
    return case


def product_below_midpoint(axis, below):
    # D * d lies (2 + 16 * below) * 2^-23 ulp below the midpoint between two
    # FP32 values, and the upper one sits on a local LSB
    significand = (3 << 22) - 2 - 16 * below
    difference = significand * pow2(EDGE_EXPONENT - 24)
    inverse = 1 + pow2(-23)
    case = edge_case(axis, difference - 1, -1, inverse)
    result = model.evaluate(*case.words())
    setup = result.axes[axis]
    exact = difference * inverse
    rounded = setup.mul.value.value
    ulp = pow2(EDGE_EXPONENT - 24)
    assert rounded < exact < rounded + ulp / 2 and on_local_lsb(rounded + ulp, setup)
    window = result.window
    case.tmax = fp32(result.near[0][axis] * pow2(window - 20))
    result = model.evaluate(*case.words())
    assert result.window == window and result.exit[0] == result.near[0][axis]
    assert result.hit == 1
    return case


def rounding_edges():
    # The origins lie 2 and 14 binades below p, and every bit that the
    # alignment shifts out of them is zero
    cases = []
    for axis in range(AXES):
        cases += [
            difference_tie(axis, 600 + pow2(-13)),
            difference_tie(axis, Fraction(1, 8) + pow2(-13)),
            product_below_midpoint(axis, 0),
            product_below_midpoint(axis, 31),
        ]
    return cases


# ============================================================================
# Build and write
# ============================================================================


def build_cases(seed=SEED, scale=None):
    """List of (category, node, ray), with scale replacing the category counts."""
    rng = random.Random(seed)
    cases = [(name, *make().words()) for name, make in DIRECTED]
    for name, make, count in CATEGORIES:
        total = count if scale is None else max(1, round(count * scale))
        for _ in range(total):
            cases.append((name, *make(rng).words()))
    for case in rounding_edges():
        words = case.words()
        cases += [("rounding-edge", *words)] * 2
    return cases


def vector_line(node, ray):
    hit, order, dist = model.box_test(node, ray)
    word = (node << 304) | (ray << 48) | (hit << 40) | (order << 16) | dist
    return "%0204x" % word


def render(cases):
    lines = [
        "// " + "-" * 76,
        "// box_vectors.hex    Generated by %s, do not edit" % COMMAND,
        "// " + "-" * 76,
        "// {node[511:0], ray[255:0], hit[7:0], order[23:0], dist[15:0]}",
    ]
    lines += [vector_line(node, ray) for _, node, ray in cases]
    return "\n".join(lines) + "\n"


def summary(cases):
    rows = []
    for index, (name, _, _) in enumerate(cases):
        if rows and rows[-1][0] == name:
            rows[-1][2] = index
        else:
            rows.append([name, index, index])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write the box-test vectors.")
    parser.add_argument("--output", default=OUTPUT)
    parser.add_argument("--check", action="store_true",
                        help="compare with the file instead of writing it")
    args = parser.parse_args()

    cases = build_cases()
    text = render(cases)

    if args.check:
        try:
            with open(args.output) as handle:
                current = handle.read()
        except OSError as error:
            print("FAIL: cannot read %s: %s" % (args.output, error))
            return 1
        if current != text:
            print("FAIL: %s differs from the output of %s" % (args.output, COMMAND))
            return 1
        print("PASS: %s matches, %d vectors" % (args.output, len(cases)))
        return 0

    with open(args.output, "w") as handle:
        handle.write(text)
    print("%d vectors written to %s" % (len(cases), args.output))
    print("%-26s %6s %6s" % ("group", "first", "last"))
    for name, first, last in summary(cases):
        print("%-26s %6d %6d" % (name, first, last))
    return 0


if __name__ == "__main__":
    sys.exit(main())
