# ----------------------------------------------------------------------------
# test_model.py    Unit tests of the box-test model
# ----------------------------------------------------------------------------

import os
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bta_model as model
import gen_vectors
from bta_model import MAXW, decode, fp32, pow2

MAX_FINITE = 0x7F7FFFFF


def value(bits):
    return decode(bits).value


def run(case):
    return model.evaluate(*case.words())


def slots(order):
    return [(order >> (3 * slot)) & 7 for slot in range(8)]

# ============================================================================
# FP32 decode
# ============================================================================


class DecodeTest(unittest.TestCase):
    def test_normal(self):
        self.assertEqual(value(0x3F800000), 1)
        self.assertEqual(value(0xC0800000), -4)
        self.assertEqual(value(0x00800000), pow2(-126))

    def test_subnormal_reads_as_signed_zero(self):
        self.assertEqual(decode(0x00000001), model.zero(0))
        self.assertEqual(decode(0x807FFFFF), model.zero(1))

    def test_special(self):
        self.assertEqual(decode(0x7F800000).kind, "inf")
        self.assertEqual(decode(0xFF800000).sign, 1)
        self.assertEqual(decode(0x7F800001).kind, "nan")
        self.assertEqual(decode(0xFFC00000).kind, "nan")

    def test_k(self):
        self.assertEqual(model.k_of(decode(fp32(1))), 1)
        self.assertEqual(model.k_of(decode(fp32(Fraction(1, 2)))), 0)
        self.assertEqual(model.k_of(decode(fp32(100))), 7)
        self.assertEqual(model.k_of(decode(fp32(-4))), 3)
        self.assertEqual(model.k_of(decode(0)), model.NEG_INF)

    def test_encode(self):
        self.assertEqual(fp32(Fraction(1, 3)), 0x3EAAAAAB)
        self.assertEqual(fp32(0.1), 0x3DCCCCCD)
        self.assertEqual(fp32(pow2(-149)), 0x00000001)
        self.assertEqual(fp32(pow2(128)), 0x7F800000)
        self.assertEqual(fp32("-inf"), 0xFF800000)

# ============================================================================
# RNE subtract and multiply
# ============================================================================


class SubtractTest(unittest.TestCase):
    def sub(self, left, right):
        return model.fp32_sub(decode(fp32(left)), decode(fp32(right)))

    def test_ties_to_even(self):
        self.assertEqual(self.sub(1, pow2(-25)).value.value, 1)
        self.assertEqual(self.sub(1, -pow2(-24)).value.value, 1)
        self.assertEqual(self.sub(1 + pow2(-23), -pow2(-24)).value.value, 1 + pow2(-22))

    def test_above_half_rounds_up(self):
        result = self.sub(1, -(pow2(-24) + pow2(-40)))
        self.assertEqual(result.value.value, 1 + pow2(-23))

    def test_subnormal_result_flag(self):
        result = self.sub(pow2(-126) * (1 + pow2(-23)), pow2(-126))
        self.assertTrue(result.subnormal)
        self.assertTrue(result.unbounded)
        self.assertEqual(result.value.value, pow2(-149))

    def test_min_normal_difference_is_bounded(self):
        result = self.sub(pow2(-125), pow2(-126))
        self.assertFalse(result.subnormal)
        self.assertFalse(result.unbounded)
        self.assertEqual(result.value.value, pow2(-126))

    def test_equal_operands_give_zero(self):
        result = self.sub(3, 3)
        self.assertEqual(result.value.kind, "zero")
        self.assertFalse(result.unbounded)

    def test_overflow_by_rounding(self):
        tie = model.fp32_sub(decode(MAX_FINITE), decode(fp32(-pow2(103))))
        self.assertTrue(tie.infinite)
        self.assertTrue(tie.unbounded)
        below = model.fp32_sub(decode(MAX_FINITE), decode(fp32(-pow2(102))))
        self.assertFalse(below.unbounded)
        self.assertEqual(model.encode(below.value), MAX_FINITE)

    def test_infinite_and_nan(self):
        self.assertTrue(self.sub("inf", "inf").nan)
        self.assertTrue(self.sub("inf", "-inf").infinite)
        self.assertEqual(self.sub(1, "inf").value.sign, 1)


class MultiplyTest(unittest.TestCase):
    def mul(self, left, right):
        return model.fp32_mul(decode(fp32(left)), decode(fp32(right)))

    def test_exact(self):
        self.assertEqual(self.mul(-4, Fraction(1, 4)).value.value, -1)

    def test_ties_to_even(self):
        # 1.5 + 2^-23 + 2^-24 lies halfway, between an odd and an even mantissa
        self.assertEqual(self.mul(1 + pow2(-23), Fraction(3, 2)).value.value, Fraction(3, 2) + pow2(-22))
        self.assertEqual(self.mul(1 + pow2(-23), 1 + pow2(-23)).value.value, 1 + pow2(-22))

    def test_flush_below_normal(self):
        result = self.mul(pow2(-100), pow2(-27))
        self.assertTrue(result.flushed)
        self.assertEqual(result.value.kind, "zero")
        result = self.mul(1 - pow2(-23), -pow2(-126))
        self.assertTrue(result.flushed)
        self.assertEqual(result.value.sign, 1)

    def test_tie_rounds_up_to_normal_limit(self):
        result = self.mul(-(1 - pow2(-24)), pow2(-126))
        self.assertFalse(result.flushed)
        self.assertEqual(result.value.value, -pow2(-126))

    def test_overflow(self):
        self.assertTrue(self.mul(pow2(127), 2).overflow)
        result = model.fp32_mul(decode(MAX_FINITE), decode(fp32(1)))
        self.assertFalse(result.overflow)

# ============================================================================
# Axis classes and conversion
# ============================================================================


class AxisTest(unittest.TestCase):
    def test_review_parallel_axes(self):
        result = run(gen_vectors.review_parallel())
        x, y, z = result.axes
        self.assertEqual((x.cls, y.cls, z.cls), ("finite", "parallel", "parallel"))
        self.assertEqual((x.E, x.XL, x.XH, x.YL, x.YH), (9, -1, 2, 1 << 19, 1 << 19))
        self.assertEqual((y.E, y.XL, y.XH, y.YL, y.YH), (8, -16385, -16382, 1 << 20, 1 << 20))
        self.assertEqual(model.slab_low(y, 2), -2097408)
        self.assertEqual(model.slab_high(y, 6), 2097664)
        self.assertEqual(result.passes[0], [True, True, True])

    def test_review_window_axes(self):
        result = run(gen_vectors.review_window())
        x, y, z = result.axes
        self.assertEqual(y.cls, "finite")
        self.assertEqual(y.mul.value.value, -16383)
        self.assertEqual((y.E, y.XL, y.XH, y.YL), (16, -262129, -262126, 1 << 19))
        self.assertEqual(model.slab_low(y, 128), 3840)
        self.assertEqual((z.cls, z.E, z.XL, z.YL), ("parallel", 1, -262145, 1 << 20))
        self.assertEqual(x.E, 2)

    def test_subnormal_direction_has_no_slope_term(self):
        result = run(gen_vectors.subnormal_direction_wide_scale())
        self.assertEqual(result.axes[0].cls, "finite")
        self.assertEqual(result.axes[0].E, -100)
        self.assertEqual(result.window, -96)

    def test_fractional_slope(self):
        y = run(gen_vectors.negative_entry()).axes[1]
        self.assertEqual((y.E, y.YL, y.YH), (7, -699051, -699050))

    def test_parallel_fine_scale(self):
        result = run(gen_vectors.parallel_fine_scale())
        y = result.axes[1]
        self.assertEqual((y.cls, y.E, y.XH, y.YH), ("parallel", -100, -2, 2048))
        self.assertEqual(model.slab_high(y, 0), -512)
        self.assertEqual(result.hit, 0)

    def test_finite_fine_scale(self):
        result = run(gen_vectors.finite_fine_scale())
        x = result.axes[0]
        self.assertEqual((x.E, x.XL, x.XH, x.YL, x.YH), (-100, 160, 163, 2, 2))
        self.assertEqual(result.window, -96)
        self.assertEqual(result.near[0][0], 10)
        self.assertEqual((result.hit, result.dist), (1, 0x0720))

    def test_product_flush_negative(self):
        result = run(gen_vectors.product_flush_negative())
        x = result.axes[0]
        self.assertTrue(x.mul.flushed)
        self.assertEqual((x.XL, x.XH), (-1, 2))
        self.assertEqual(result.near[0][0], 1)
        self.assertEqual((result.hit, result.dist), (0, 0x7F80))

    def test_negative_direction_swaps_planes(self):
        case = gen_vectors.review_parallel()
        case.o = [fp32(8), fp32(4), fp32(4)]
        case.d = [fp32(-1), model.encode(model.infinity(0)), model.encode(model.infinity(0))]
        result = run(case)
        self.assertTrue(result.axes[0].negative)
        self.assertEqual(result.hit, 1)
        self.assertEqual(result.entry[0], 16380)

    def test_unbounded_classes(self):
        case = gen_vectors.review_parallel()
        case.p = [0x7F800000, 0x7FC00000, fp32(pow2(-126) * 3)]
        case.o = [fp32(0), fp32(0), fp32(pow2(-126) * 3 + pow2(-148))]
        result = run(case)
        self.assertEqual([axis.cls for axis in result.axes], ["unbounded"] * 3)
        self.assertEqual(result.near[0], [-MAXW] * 3)
        self.assertEqual(result.far[0], [MAXW] * 3)

    def test_product_overflow_is_unbounded(self):
        case = gen_vectors.review_parallel()
        case.p = [fp32(pow2(100)), fp32(0), fp32(0)]
        case.d = [fp32(pow2(30)), fp32(1), fp32(1)]
        result = run(case)
        self.assertEqual(result.axes[0].cls, "unbounded")
        self.assertTrue(result.axes[0].mul.overflow)

# ============================================================================
# Window, near, far and hit
# ============================================================================


class WindowTest(unittest.TestCase):
    def test_review_parallel_case(self):
        result = run(gen_vectors.review_parallel())
        self.assertEqual(result.window, 7)
        self.assertEqual((result.tmin, result.tmax), (0, 819200))
        self.assertEqual(result.near[0][0], 16380)
        self.assertEqual(result.far[0][0], 49160)
        self.assertEqual((result.hit, result.dist), (1, 0x3FFF))

    def test_review_window_case(self):
        result = run(gen_vectors.review_window())
        self.assertEqual(result.window, 2)
        self.assertEqual(result.near[0], [-1, 245760, -MAXW])
        self.assertEqual(result.far[0], [522242, MAXW, MAXW])
        self.assertEqual((result.tmin, result.tmax), (0, 524288))
        self.assertEqual((result.hit, result.dist), (1, 0x3F70))

    def test_window_without_bounds(self):
        case = gen_vectors.review_parallel()
        case.d = [0x7F800000] * 3
        case.o = [fp32(4)] * 3
        case.tmax = 0x7F800000
        result = run(case)
        self.assertEqual(result.window, 0)
        self.assertEqual(result.hit, 1)
        self.assertEqual((result.entry[0], result.exit[0]), (0, MAXW))

    def test_window_from_largest_axis(self):
        case = gen_vectors.review_window()
        case.tmax = 0x7F800000
        self.assertEqual(run(case).window, 16)

    def test_infinite_tmin_opens_window(self):
        result = run(gen_vectors.interval_parallel_window())
        self.assertEqual(result.window, 0)
        self.assertEqual((result.tmin, result.tmax), (-MAXW, MAXW))
        # An entry saturated low reports minus infinity.
        self.assertEqual((result.hit, result.dist), (1, 0xFF80))

    def test_interval_rounds_outward(self):
        result = run(gen_vectors.interval_edge(0, 2096639 * pow2(-20)))
        self.assertEqual(result.window, 1)
        self.assertEqual((result.near[0][0], result.tmax), (1048320, 1048320))
        self.assertEqual(result.hit, 1)
        result = run(gen_vectors.interval_edge(6292481 * pow2(-20), 7))
        self.assertEqual(result.window, 3)
        self.assertEqual((result.far[0][0], result.tmin), (786560, 786560))
        self.assertEqual((result.hit, result.dist), (1, 0x40C0))

    def test_bounds_saturate(self):
        result = run(gen_vectors.near_saturates_high())
        self.assertEqual((result.axes[0].E, result.window), (121, 96))
        self.assertEqual(result.near[0][0], MAXW)
        self.assertEqual((result.hit, result.dist), (1, 0x6FFF))
        case = gen_vectors.near_saturates_high()
        case.d[0] = fp32(-1)
        result = run(case)
        self.assertEqual((result.near[0][0], result.far[0][0]), (-MAXW, -MAXW))
        self.assertEqual(result.hit, 0)

    def test_window_clamps(self):
        case = gen_vectors.review_parallel()
        case.tmax = fp32(pow2(120))
        case.d = [fp32(pow2(120)), 0x7F800000, 0x7F800000]
        self.assertEqual(run(case).window, 96)
        case.tmax = fp32(0)
        self.assertEqual(run(case).window, -96)

    def test_interval_saturation(self):
        self.assertEqual(model.window_tmin(decode(0xFF800000), 0), -MAXW)
        self.assertEqual(model.window_tmin(decode(0x7F800000), 0), MAXW)
        self.assertEqual(model.window_tmax(decode(0xFF800000), 0), -MAXW)
        self.assertEqual(model.window_tmax(decode(fp32(Fraction(-3, 2))), 0), -(3 << 19))
        self.assertEqual(model.window_tmin(decode(fp32(pow2(-30))), 0), 0)
        self.assertEqual(model.window_tmax(decode(fp32(pow2(-30))), 0), 1)

    def test_origin_on_parallel_plane_is_inside(self):
        result = run(gen_vectors.origin_on_parallel_plane())
        y = result.axes[1]
        self.assertEqual(y.cls, "parallel")
        self.assertEqual(model.slab_low(y, 0), -256)
        self.assertEqual(result.hit, 1)

    def test_origin_one_lsb_outside_planes(self):
        result = run(gen_vectors.origin_near_parallel_plane(2 - pow2(-12)))
        y = result.axes[1]
        self.assertEqual((y.E, y.XL), (8, -8192))
        self.assertEqual(model.slab_low(y, 2), 0)
        self.assertEqual(result.hit, 1)
        result = run(gen_vectors.origin_near_parallel_plane(6 + pow2(-11)))
        y = result.axes[1]
        self.assertEqual((y.E, y.XH), (8, -24576))
        self.assertEqual(model.slab_high(y, 6), 0)
        self.assertEqual(result.hit, 1)

    def test_origin_just_outside_parallel_plane(self):
        case = gen_vectors.origin_on_parallel_plane()
        case.o[1] = fp32(-1)
        self.assertEqual(run(case).hit, 0)

    def test_product_to_normal_limit(self):
        result = run(gen_vectors.product_to_normal_limit())
        x = result.axes[0]
        self.assertEqual((x.E, x.XL, x.XH, x.YL), (-100, -2, 1, 32))
        self.assertEqual(result.near[0][0], 0)
        self.assertEqual((result.hit, result.dist), (1, 0x0000))

    def test_nan_ray(self):
        for field in range(8):
            case = gen_vectors.review_parallel()
            case.valid = 0xFF
            nan = 0xFFC00001
            if field < 3:
                case.o[field] = nan
            elif field < 6:
                case.d[field - 3] = nan
            elif field == 6:
                case.tmin = nan
            else:
                case.tmax = nan
            hit, order, dist = model.box_test(*case.words())
            self.assertEqual((hit, slots(order), dist), (0, list(range(8)), 0x7F80))

    def test_empty_mask(self):
        self.assertEqual(model.box_test(*gen_vectors.empty_valid().words()),
                         (0, 0xFAC688, 0x7F80))

# ============================================================================
# Order and distance
# ============================================================================


class ResultTest(unittest.TestCase):
    def test_ties_in_index_order(self):
        hit, order, dist = model.box_test(*gen_vectors.tied_children().words())
        self.assertEqual(hit, 0xFF)
        self.assertEqual(slots(order), [6, 7, 0, 1, 2, 3, 4, 5])

    def test_misses_after_hits(self):
        case = gen_vectors.tied_children()
        case.valid = 0b01010110
        hit, order, dist = model.box_test(*case.words())
        self.assertEqual(hit, 0b01010110)
        self.assertEqual(slots(order), [6, 1, 2, 4, 0, 3, 5, 7])

    def test_distance_rounding(self):
        self.assertEqual(model.distance_bits(245760, 2), 0x3F70)
        self.assertEqual(model.distance_bits(16380, 7), 0x3FFF)
        self.assertEqual(model.distance_bits(16385, 20), 0x4680)
        self.assertEqual(model.distance_bits(-16385, 20), 0xC681)
        self.assertEqual(model.distance_bits(-511, 20), 0xC400)
        self.assertEqual(model.distance_bits(0, -96), 0x0000)
        self.assertEqual(model.distance_bits(1, -96), 0x0580)
        self.assertEqual(model.distance_bits(MAXW, 96), 0x6FFF)

    def test_negative_entry(self):
        result = run(gen_vectors.negative_entry())
        self.assertEqual(result.hit, 1)
        self.assertLess(result.entry[0], 0)
        reported = model.distance_value(result.dist)
        self.assertLessEqual(reported, Fraction(-2, 3))
        self.assertGreater(reported, Fraction(-2, 3) - pow2(-8))

# ============================================================================
# Words and vectors
# ============================================================================


class WordTest(unittest.TestCase):
    def test_node_fields(self):
        qlo = [[child, child + 8, child + 16] for child in range(8)]
        qhi = [[child + 32, child + 40, child + 48] for child in range(8)]
        word = model.pack_node((0x11111111, 0x22222222, 0x33333333), (1, 2, 3), 0xA5, qlo, qhi)
        self.assertEqual(word & 0xFFFFFFFF, 0x11111111)
        self.assertEqual((word >> 64) & 0xFFFFFFFF, 0x33333333)
        self.assertEqual((word >> 104) & 0xFF, 2)
        self.assertEqual((word >> 120) & 0xFF, 0xA5)
        self.assertEqual((word >> (128 + 48 + 40)) & 0xFF, 1 + 48)
        self.assertEqual((word >> (128 + 48 * 7)) & 0xFF, 7)
        node = model.unpack_node(word)
        self.assertEqual(node.qlo[3], (3, 11, 19))
        self.assertEqual(node.qhi[5], (37, 45, 53))
        self.assertEqual(model.pack_node(*node), word)

    def test_ray_fields(self):
        word = model.pack_ray((1, 2, 3), (4, 5, 6), 7, 8)
        self.assertEqual((word >> 96) & 0xFFFFFFFF, 4)
        self.assertEqual((word >> 192) & 0xFFFFFFFF, 7)
        self.assertEqual(word >> 224, 8)
        self.assertEqual(model.unpack_ray(word), model.Ray((1, 2, 3), (4, 5, 6), 7, 8))

    def test_vector_line(self):
        node, ray = gen_vectors.review_window().words()
        line = gen_vectors.vector_line(node, ray)
        self.assertEqual(len(line), 204)
        word = int(line, 16)
        self.assertEqual(word >> 304, node)
        self.assertEqual((word >> 48) & ((1 << 256) - 1), ray)
        self.assertEqual(word & 0xFFFF, 0x3F70)
        self.assertEqual((word >> 40) & 0xFF, 1)
        self.assertEqual((word >> 16) & 0xFFFFFF, 0xFAC688)


if __name__ == "__main__":
    unittest.main()
