#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# exact_check.py    Model against an exact-rational box test
# ----------------------------------------------------------------------------

import argparse
import os
import sys
import time
from collections import Counter, namedtuple
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bta_model as model
import gen_vectors
from bta_model import AXES, CHILDREN, MAXW, NEG_INF, POS_INF, decode, pow2

RANDOM_SEED   = 7919
DEFAULT_COUNT = 10000
SHOWN         = 12
PER_CHECK     = 2

# ============================================================================
# Exact reference
# ============================================================================

# kind per axis is "open" (p or o not finite), "parallel" or "finite".
# low and high hold the exact plane values per child, t on a finite axis and
# the origin offset p + s*q - o on a parallel one.
Exact = namedtuple("Exact", "nan_ray kinds low high near far passes entry exit hit tmin tmax")


def extended(item):
    if item.kind == "inf":
        return NEG_INF if item.sign else POS_INF
    return item.value


def exact_test(node_word, ray_word):
    node = model.unpack_node(node_word)
    ray = model.unpack_ray(ray_word)
    fields = [decode(bits) for bits in ray.o + ray.d + (ray.tmin, ray.tmax)]
    if any(field.kind == "nan" for field in fields):
        return Exact(True, None, None, None, None, None, None, None, None, 0, None, None)

    origin = fields[0:3]
    inverse = fields[3:6]
    tmin = extended(fields[6])
    tmax = extended(fields[7])
    position = [decode(bits) for bits in node.p]

    kinds = []
    for axis in range(AXES):
        if not (model.is_finite(position[axis]) and model.is_finite(origin[axis])):
            kinds.append("open")
        elif inverse[axis].kind == "inf":
            kinds.append("parallel")
        else:
            kinds.append("finite")

    low = []
    high = []
    near = []
    far = []
    passes = []
    entry = []
    exit_ = []
    hit = 0
    for child in range(CHILDREN):
        child_low = [None] * AXES
        child_high = [None] * AXES
        child_near = [NEG_INF] * AXES
        child_far = [POS_INF] * AXES
        child_pass = [True] * AXES
        for axis in range(AXES):
            if kinds[axis] == "open":
                continue
            scale = pow2(node.e[axis] - 127)
            offset = position[axis].value - origin[axis].value
            at_low = offset + scale * node.qlo[child][axis]
            at_high = offset + scale * node.qhi[child][axis]
            if kinds[axis] == "parallel":
                child_low[axis] = at_low
                child_high[axis] = at_high
                child_pass[axis] = at_low <= 0 <= at_high
                continue
            slope = inverse[axis].value
            child_low[axis] = at_low * slope
            child_high[axis] = at_high * slope
            if slope < 0:
                child_near[axis] = child_high[axis]
                child_far[axis] = child_low[axis]
            else:
                child_near[axis] = child_low[axis]
                child_far[axis] = child_high[axis]

        child_entry = max([tmin] + child_near)
        child_exit = min([tmax] + child_far)
        if (node.valid >> child) & 1 and all(child_pass) and child_entry <= child_exit:
            hit |= 1 << child
        low.append(child_low)
        high.append(child_high)
        near.append(child_near)
        far.append(child_far)
        passes.append(child_pass)
        entry.append(child_entry)
        exit_.append(child_exit)

    return Exact(False, kinds, low, high, near, far, passes, entry, exit_, hit, tmin, tmax)

# ============================================================================
# Comparison
# ============================================================================


class Tally:
    def __init__(self):
        self.counts = Counter()
        self.failures = []
        self.worst_plane = Fraction(0)
        self.worst_local = Fraction(0)
        self.worst_gap = Fraction(0)

    def fail(self, check, name, child, node, ray, detail=""):
        self.counts["fail " + check] += 1
        self.failures.append((check, name, child, node, ray, detail))

    def merge(self, other):
        self.counts.update(other.counts)
        for failure in other.failures:
            shown = sum(1 for item in self.failures if item[0] == failure[0])
            if shown < PER_CHECK and len(self.failures) < SHOWN:
                self.failures.append(failure)
        self.worst_plane = max(self.worst_plane, other.worst_plane)
        self.worst_local = max(self.worst_local, other.worst_local)
        self.worst_gap = max(self.worst_gap, other.worst_gap)


def plane_error_bound(axis, window):
    return 5 * pow2(axis.E - 20) + pow2(window - 20)


def check_planes(tally, name, node, ray, got, ref, node_fields):
    window = got.window
    step = pow2(window - 20)
    for axis_index, axis in enumerate(got.axes):
        kind = ref.kinds[axis_index]

        # Class agreement
        if kind == "open" and axis.cls != "unbounded":
            tally.fail("axis class", name, None, node, ray, "axis %d open but %s" % (axis_index, axis.cls))
        if kind == "parallel" and axis.cls == "finite":
            tally.fail("axis class", name, None, node, ray, "axis %d parallel but finite" % axis_index)
        if kind == "finite" and axis.cls == "parallel":
            tally.fail("axis class", name, None, node, ray, "axis %d finite but parallel" % axis_index)

        for child in range(CHILDREN):
            near = got.near[child][axis_index]
            far = got.far[child][axis_index]
            tally.counts["planes"] += 2

            if axis.cls == "unbounded":
                if near != -MAXW or far != MAXW or not got.passes[child][axis_index]:
                    tally.fail("unbounded axis", name, child, node, ray)
                continue

            # Slab sums bracket the exact value of every plane
            lsb = pow2(axis.E - 28)
            for q, exact in ((node_fields.qlo[child][axis_index], ref.low[child][axis_index]),
                             (node_fields.qhi[child][axis_index], ref.high[child][axis_index])):
                if not (model.slab_low(axis, q) * lsb <= exact <= model.slab_high(axis, q) * lsb):
                    tally.fail("slab sum bound", name, child, node, ray, "axis %d q %d" % (axis_index, q))

            if axis.cls == "parallel":
                if near != -MAXW or far != MAXW:
                    tally.fail("parallel bound", name, child, node, ray)
                if ref.passes[child][axis_index] and not got.passes[child][axis_index]:
                    tally.fail("origin test", name, child, node, ray, "axis %d" % axis_index)
                continue

            # Window near and far against the exact plane
            exact_near = ref.near[child][axis_index]
            exact_far = ref.far[child][axis_index]
            if near != -MAXW and near * step > exact_near:
                tally.fail("near bound", name, child, node, ray, "axis %d" % axis_index)
            if far != MAXW and far * step < exact_far:
                tally.fail("far bound", name, child, node, ray, "axis %d" % axis_index)
            limit = plane_error_bound(axis, window)
            for bound, exact in ((near, exact_near), (far, exact_far)):
                if abs(bound) == MAXW:
                    tally.counts["planes saturated"] += 1
                    continue
                error = abs(exact - bound * step)
                ratio = error / limit
                tally.worst_plane = max(tally.worst_plane, ratio)
                if axis.E - window - 8 >= 0:
                    tally.worst_local = max(tally.worst_local, error / pow2(axis.E - 20))
                if ratio > 1:
                    tally.fail("plane accuracy", name, child, node, ray, "axis %d" % axis_index)


def check_gap(tally, name, child, node, ray, got, ref):
    """A false hit must lie within the summed bounds of the axes that decide it."""
    window = got.window
    step = pow2(window - 20)
    entry_terms = [("t", ref.tmin)] + [(axis, ref.near[child][axis]) for axis in range(AXES)]
    exit_terms = [("t", ref.tmax)] + [(axis, ref.far[child][axis]) for axis in range(AXES)]
    entry_source, exact_entry = max(entry_terms, key=lambda item: item[1])
    exit_source, exact_exit = min(exit_terms, key=lambda item: item[1])

    if not all(ref.passes[child]):
        tally.counts["false hit, origin test"] += 1
        return
    if exact_entry in (NEG_INF, POS_INF) or exact_exit in (NEG_INF, POS_INF):
        tally.counts["false hit, infinite term"] += 1
        return

    bounds = []
    for source in (entry_source, exit_source):
        if source == "t":
            bounds.append(step)
            continue
        axis = got.axes[source]
        if axis.cls != "finite":
            bounds.append(None)
            continue
        bounds.append(plane_error_bound(axis, window))
    if None in bounds:
        tally.counts["false hit, unbounded axis"] += 1
        return

    saturated = False
    if entry_source != "t" and abs(got.near[child][entry_source]) == MAXW:
        saturated = True
    if exit_source != "t" and abs(got.far[child][exit_source]) == MAXW:
        saturated = True
    if entry_source == "t" and abs(got.tmin) == MAXW:
        saturated = True
    if exit_source == "t" and abs(got.tmax) == MAXW:
        saturated = True
    if saturated:
        tally.counts["false hit, saturated"] += 1
        return

    gap = exact_entry - exact_exit
    ratio = gap / (bounds[0] + bounds[1])
    tally.counts["false hit, gap measured"] += 1
    tally.worst_gap = max(tally.worst_gap, ratio)
    if ratio > 1:
        tally.fail("false-hit gap", name, child, node, ray, "gap %.3g" % float(gap))


def check_order(tally, name, node, ray, got):
    children = [(got.order >> (3 * slot)) & 7 for slot in range(CHILDREN)]
    if sorted(children) != list(range(CHILDREN)):
        tally.fail("order", name, None, node, ray, "not a permutation")
        return
    hits = [child for child in children if (got.hit >> child) & 1]
    misses = [child for child in children if not (got.hit >> child) & 1]
    if children != hits + misses or misses != sorted(misses):
        tally.fail("order", name, None, node, ray, "misses out of place")
    keys = [(got.entry[child], child) for child in hits]
    if keys != sorted(keys):
        tally.fail("order", name, None, node, ray, "hits out of order")
    if not hits and got.dist != model.DIST_NONE:
        tally.fail("res_dist", name, None, node, ray, "no hit but 0x%04x" % got.dist)


def compare(name, node, ray):
    tally = Tally()
    got = model.evaluate(node, ray)
    ref = exact_test(node, ray)
    node_fields = model.unpack_node(node)
    tally.counts["cases"] += 1

    if ref.nan_ray:
        tally.counts["nan rays"] += 1
        identity = sum(child << (3 * child) for child in range(CHILDREN))
        if got.hit or got.order != identity or got.dist != model.DIST_NONE:
            tally.fail("nan ray", name, None, node, ray)
        return tally

    if got.hit & ~node_fields.valid:
        tally.fail("invalid child hit", name, None, node, ray)

    check_planes(tally, name, node, ray, got, ref, node_fields)
    check_order(tally, name, node, ray, got)

    # Interval bounds
    step = pow2(got.window - 20)
    if got.tmin != -MAXW and got.tmin * step > ref.tmin:
        tally.fail("tmin bound", name, None, node, ray)
    if got.tmax != MAXW and got.tmax * step < ref.tmax:
        tally.fail("tmax bound", name, None, node, ray)

    for child in range(CHILDREN):
        if got.entry[child] != -MAXW and got.entry[child] * step > ref.entry[child]:
            tally.fail("entry bound", name, child, node, ray)
        if got.exit[child] != MAXW and got.exit[child] * step < ref.exit[child]:
            tally.fail("exit bound", name, child, node, ray)

        if not (node_fields.valid >> child) & 1:
            continue
        tally.counts["child tests"] += 1
        model_hit = (got.hit >> child) & 1
        exact_hit = (ref.hit >> child) & 1
        tally.counts["model hits"] += model_hit
        tally.counts["exact hits"] += exact_hit
        if exact_hit and not model_hit:
            tally.fail("exact hit reported missed", name, child, node, ray)
        if not exact_hit:
            tally.counts["exact misses"] += 1
            if model_hit:
                tally.counts["false hits"] += 1
                check_gap(tally, name, child, node, ray, got, ref)

    # Distance against the nearest exact hit
    if ref.hit:
        nearest = min(ref.entry[child] for child in range(CHILDREN) if (ref.hit >> child) & 1)
        first = got.order & 7
        reported = model.distance_value(got.dist)
        tally.counts["res_dist compared"] += 1
        if got.dist == model.DIST_NONE:
            tally.fail("res_dist", name, None, node, ray, "no hit reported")
        elif reported > nearest:
            tally.fail("res_dist", name, None, node, ray,
                       "0x%04x above exact %s" % (got.dist, nearest))
    return tally

# ============================================================================
# Report
# ============================================================================


def rate(part, whole):
    if whole == 0:
        return "n/a"
    return "%.4f%%" % (100.0 * part / whole)


def print_rates(groups):
    print("%-16s %9s %9s %9s %9s %11s %11s" % (
        "group", "children", "exact", "model", "false", "false/miss", "false/hit"))
    for label, counts in groups:
        print("%-16s %9d %9d %9d %9d %11s %11s" % (
            label, counts["child tests"], counts["exact hits"], counts["model hits"],
            counts["false hits"], rate(counts["false hits"], counts["exact misses"]),
            rate(counts["false hits"], counts["model hits"])))


def main():
    parser = argparse.ArgumentParser(description="Check the model against the exact box test.")
    parser.add_argument("--count", type=int, default=DEFAULT_COUNT,
                        help="random cases beyond the vector set (default %d)" % DEFAULT_COUNT)
    parser.add_argument("--seed", type=int, default=RANDOM_SEED)
    args = parser.parse_args()
    start = time.time()

    weights = sum(count for _, _, count in gen_vectors.CATEGORIES)
    populations = [
        ("vector set", gen_vectors.build_cases()),
        ("random", gen_vectors.build_cases(args.seed, args.count / weights)),
    ]

    overall = Tally()
    by_group = {}
    for population, cases in populations:
        for name, node, ray in cases:
            result = compare(name, node, ray)
            overall.merge(result)
            by_group.setdefault(name, Tally()).merge(result)
        print("%-10s %6d cases" % (population, len(cases)))

    counts = overall.counts
    print()
    print_rates([("realistic", by_group["realistic"].counts),
                 ("nearly-aligned", by_group["nearly-aligned"].counts),
                 ("all", counts)])
    print()
    print("%-44s %d" % ("planes checked", counts["planes"]))
    print("%-44s %d" % ("planes saturated (accuracy not measured)", counts["planes saturated"]))
    print("%-44s %.3f" % ("worst plane error / (5*2^(E-20) + 2^(Ew-20))", float(overall.worst_plane)))
    print("%-44s %.3f" % ("worst plane error in 2^(E-20), Ew <= E - 8", float(overall.worst_local)))
    print("%-44s %.3f" % ("worst false-hit gap / summed bounds", float(overall.worst_gap)))
    for key in sorted(counts):
        if key.startswith("false hit,"):
            print("%-44s %d" % (key, counts[key]))
    print("%-44s %d" % ("res_dist compared", counts["res_dist compared"]))
    print("%-44s %d" % ("NaN rays", counts["nan rays"]))
    print("%-44s %d" % ("exact hits reported missed", counts["fail exact hit reported missed"]))

    failed = sum(total for key, total in counts.items() if key.startswith("fail "))
    print("%-44s %.1f s" % ("time", time.time() - start))
    print()
    if failed:
        for key in sorted(counts):
            if key.startswith("fail "):
                print("%-44s %d" % (key, counts[key]))
        for check, name, child, node, ray, detail in overall.failures:
            print("FAIL %s [%s] child %s %s" % (check, name, child, detail))
            print("     node %0128x" % node)
            print("     ray  %064x" % ray)
        print("FAIL: %d check failures" % failed)
        return 1
    print("PASS: no exact hit reported missed, every bound held")
    return 0


if __name__ == "__main__":
    sys.exit(main())
