# ----------------------------------------------------------------------------
# bta_model.py    Bit-exact reference model of the box test
# ----------------------------------------------------------------------------

from collections import namedtuple
from fractions import Fraction

# ============================================================================
# Constants
# ============================================================================

MAXW        = (1 << 21) - 1
NEG_INF     = float("-inf")
POS_INF     = float("inf")
DIST_NONE   = 0x7F80
DIST_MINUS_INF = 0xFF80
CHILDREN    = 8
AXES        = 3


def pow2(n):
    if n >= 0:
        return Fraction(1 << n)
    return Fraction(1, 1 << -n)


MIN_NORMAL  = pow2(-126)
OVERFLOW    = pow2(128)
SUBNORMAL   = pow2(-149)

# ============================================================================
# Exact integer helpers
# ============================================================================


def floor_log2(magnitude):
    num = magnitude.numerator
    den = magnitude.denominator
    k = num.bit_length() - den.bit_length()
    if k >= 0:
        below = num < (den << k)
    else:
        below = (num << -k) < den
    if below:
        k -= 1
    return k


def floor_scaled(x, n):
    num = x.numerator
    den = x.denominator
    if n >= 0:
        return (num << n) // den
    return num // (den << -n)


def ceil_scaled(x, n):
    return -floor_scaled(-x, n)


def floor_shift(value, n):
    if n >= 0:
        return value << n
    return value >> -n


def ceil_shift(value, n):
    return -floor_shift(-value, n)


def sat(value):
    return max(-MAXW, min(MAXW, value))


def fits_signed(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))

# ============================================================================
# FP32 values
# ============================================================================

# kind is "zero", "subnormal", "normal", "inf" or "nan". exponent is the
# biased field and value the exact magnitude with sign, None when not finite.
Fp32 = namedtuple("Fp32", "kind sign exponent value")

NAN = Fp32("nan", 0, 0xFF, None)


def zero(sign):
    return Fp32("zero", sign, 0, Fraction(0))


def infinity(sign):
    return Fp32("inf", sign, 0xFF, None)


def decode(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return NAN._replace(sign=sign) if fraction else infinity(sign)

    # Subnormal inputs read as zero of the same sign
    if exponent == 0:
        return zero(sign)

    magnitude = Fraction((1 << 23) | fraction) * pow2(exponent - 150)
    return Fp32("normal", sign, exponent, -magnitude if sign else magnitude)


def from_value(value):
    if value == 0:
        return zero(0)
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    if magnitude < MIN_NORMAL:
        return Fp32("subnormal", sign, 0, value)
    return Fp32("normal", sign, floor_log2(magnitude) + 127, value)


def round_nearest_even(value):
    """IEEE binary32 rounding with gradual underflow, None on overflow."""
    if value == 0:
        return Fraction(0)
    magnitude = abs(value)
    quantum = max(floor_log2(magnitude), -126) - 23
    scaled = magnitude * pow2(-quantum)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1
    rounded = whole * pow2(quantum)
    if rounded >= OVERFLOW:
        return None
    return -rounded if value < 0 else rounded


def encode(item):
    if item.kind == "nan":
        return (item.sign << 31) | 0x7FC00000
    if item.kind == "inf":
        return (item.sign << 31) | 0x7F800000
    if item.kind == "zero":
        return item.sign << 31
    magnitude = abs(item.value)
    if item.kind == "subnormal":
        fraction = magnitude / SUBNORMAL
        exponent = 0
    else:
        exponent = item.exponent
        fraction = magnitude * pow2(150 - exponent) - (1 << 23)
    assert fraction.denominator == 1 and 0 <= fraction < (1 << 23)
    return (item.sign << 31) | (exponent << 23) | int(fraction)


def fp32(value):
    """FP32 bits of an int, Fraction, exact float or 'inf'/'-inf'/'nan'."""
    if isinstance(value, str):
        text = value.strip().lower()
        if text in ("inf", "+inf"):
            return 0x7F800000
        if text == "-inf":
            return 0xFF800000
        if text == "nan":
            return 0x7FC00000
        value = Fraction(text)
    if isinstance(value, float):
        if value != value:
            return 0x7FC00000
        if value in (POS_INF, NEG_INF):
            return 0x7F800000 if value > 0 else 0xFF800000
    value = Fraction(value)
    rounded = round_nearest_even(value)
    if rounded is None:
        return encode(infinity(1 if value < 0 else 0))
    return encode(from_value(rounded))


def k_of(item):
    if item.kind == "zero":
        return NEG_INF
    return item.exponent - 126


def is_finite(item):
    return item.kind in ("zero", "normal")

# ============================================================================
# FP32 subtract and multiply
# ============================================================================

# unbounded is set for an infinite or NaN difference and for a nonzero exact
# difference below 2^-126 (subnormal).
SubResult = namedtuple("SubResult", "value nan infinite subnormal unbounded")

# flushed is set when the rounded product is below 2^-126 and read as zero.
MulResult = namedtuple("MulResult", "value overflow flushed")


def fp32_sub(left, right):
    if left.kind == "nan" or right.kind == "nan":
        return SubResult(NAN, True, False, False, True)
    if left.kind == "inf" or right.kind == "inf":
        if left.kind == "inf" and right.kind == "inf":
            if left.sign == right.sign:
                return SubResult(NAN, True, False, False, True)
            return SubResult(infinity(left.sign), False, True, False, True)
        if left.kind == "inf":
            return SubResult(infinity(left.sign), False, True, False, True)
        return SubResult(infinity(1 - right.sign), False, True, False, True)

    exact = left.value - right.value
    if exact == 0:
        both_zero = left.kind == "zero" and right.kind == "zero"
        sign = 1 if both_zero and left.sign and not right.sign else 0
        return SubResult(zero(sign), False, False, False, False)

    # Exact when subnormal, because both operands are multiples of 2^-149
    if abs(exact) < MIN_NORMAL:
        return SubResult(from_value(exact), False, False, True, True)

    rounded = round_nearest_even(exact)
    if rounded is None:
        return SubResult(infinity(1 if exact < 0 else 0), False, True, False, True)
    return SubResult(from_value(rounded), False, False, False, False)


def fp32_mul(left, right):
    sign = left.sign ^ right.sign
    exact = left.value * right.value
    if exact == 0:
        return MulResult(zero(sign), False, False)
    rounded = round_nearest_even(exact)
    if rounded is None:
        return MulResult(infinity(sign), True, False)

    # Flush after the IEEE rounding, so a product that rounds up to 2^-126 stays
    if abs(rounded) < MIN_NORMAL:
        return MulResult(zero(sign), False, True)
    return MulResult(from_value(rounded), False, False)

# ============================================================================
# Node and ray words
# ============================================================================

Node = namedtuple("Node", "p e valid qlo qhi")
Ray = namedtuple("Ray", "o d tmin tmax")


def pack_node(p, e, valid, qlo, qhi):
    word = 0
    for axis in range(AXES):
        word |= (p[axis] & 0xFFFFFFFF) << (32 * axis)
        word |= (e[axis] & 0xFF) << (96 + 8 * axis)
    word |= (valid & 0xFF) << 120
    for child in range(CHILDREN):
        base = 128 + 48 * child
        for axis in range(AXES):
            word |= (qlo[child][axis] & 0xFF) << (base + 8 * axis)
            word |= (qhi[child][axis] & 0xFF) << (base + 24 + 8 * axis)
    return word


def unpack_node(word):
    p = tuple((word >> (32 * axis)) & 0xFFFFFFFF for axis in range(AXES))
    e = tuple((word >> (96 + 8 * axis)) & 0xFF for axis in range(AXES))
    valid = (word >> 120) & 0xFF
    qlo = []
    qhi = []
    for child in range(CHILDREN):
        base = 128 + 48 * child
        qlo.append(tuple((word >> (base + 8 * axis)) & 0xFF for axis in range(AXES)))
        qhi.append(tuple((word >> (base + 24 + 8 * axis)) & 0xFF for axis in range(AXES)))
    return Node(p, e, valid, tuple(qlo), tuple(qhi))


def pack_ray(o, d, tmin, tmax):
    word = 0
    for axis in range(AXES):
        word |= (o[axis] & 0xFFFFFFFF) << (32 * axis)
        word |= (d[axis] & 0xFFFFFFFF) << (96 + 32 * axis)
    word |= (tmin & 0xFFFFFFFF) << 192
    word |= (tmax & 0xFFFFFFFF) << 224
    return word


def unpack_ray(word):
    o = tuple((word >> (32 * axis)) & 0xFFFFFFFF for axis in range(AXES))
    d = tuple((word >> (96 + 32 * axis)) & 0xFFFFFFFF for axis in range(AXES))
    tmin = (word >> 192) & 0xFFFFFFFF
    tmax = (word >> 224) & 0xFFFFFFFF
    return Ray(o, d, tmin, tmax)

# ============================================================================
# Axis classes and local fixed point
# ============================================================================

# XL to YH are the local operands, X at 2^(E-20) and Y at 2^(E-28).
# negative selects qhi as the near plane of a finite axis.
Axis = namedtuple("Axis", "cls E XL XH YL YH negative sub mul")


def axis_setup(p, o, d, e):
    sub = fp32_sub(p, o)
    if sub.unbounded:
        return Axis("unbounded", None, None, None, None, None, False, sub, None)
    difference = sub.value

    if d.kind == "inf":
        cls = "parallel"
        mul = None
        local = max(k_of(difference), e - 119, -100)
        x_value = difference.value
        y_value = pow2(e - 127)
        negative = False
    else:
        mul = fp32_mul(difference, d)
        if mul.overflow:
            return Axis("unbounded", None, None, None, None, None, False, sub, mul)
        cls = "finite"
        product = mul.value
        slope = NEG_INF if d.kind == "zero" else d.exponent + e - 245
        local = max(k_of(product), slope, -100)
        x_value = product.value
        y_value = d.value * pow2(e - 127)
        negative = d.kind != "zero" and d.sign == 1

    x_floor = floor_scaled(x_value, 20 - local)
    xl = x_floor - 1
    xh = x_floor + 2
    yl = floor_scaled(y_value, 28 - local)
    yh = ceil_scaled(y_value, 28 - local)
    for operand in (xl, xh, yl, yh):
        assert fits_signed(operand, 22), "local operand exceeds 22 bits"
    return Axis(cls, local, xl, xh, yl, yh, negative, sub, mul)


def slab_low(axis, q):
    total = axis.XL * 256 + q * axis.YL
    assert fits_signed(total, 31), "slab sum exceeds 31 bits"
    return total


def slab_high(axis, q):
    total = axis.XH * 256 + q * axis.YH
    assert fits_signed(total, 31), "slab sum exceeds 31 bits"
    return total

# ============================================================================
# Window
# ============================================================================


def window_exponent(axes, tmin, tmax):
    if tmin.kind == "inf" or tmax.kind == "inf":
        k_t = POS_INF
    else:
        k_t = max(k_of(tmin), k_of(tmax))
    finite = [axis.E for axis in axes if axis.cls == "finite"]
    e_max = max(finite) if finite else POS_INF
    start = min(k_t, e_max)
    if start == POS_INF:
        start = 0
    return int(min(max(start, -96), 96))


def window_tmin(tmin, window):
    if tmin.kind == "inf":
        return -MAXW if tmin.sign else MAXW
    return sat(floor_scaled(tmin.value, 20 - window))


def window_tmax(tmax, window):
    if tmax.kind == "inf":
        return -MAXW if tmax.sign else MAXW
    return sat(ceil_scaled(tmax.value, 20 - window))

# ============================================================================
# Distance
# ============================================================================


def distance_bits(entry, window):
    """Upper 16 bits of FP32 of entry * 2^(window-20), toward minus infinity."""
    if entry == -MAXW:
        return DIST_MINUS_INF
    if entry == 0:
        return 0
    sign = 1 if entry < 0 else 0
    magnitude = abs(entry)
    shift = magnitude.bit_length() - 8
    if shift <= 0:
        mantissa = magnitude << -shift
    elif sign:
        mantissa = ceil_shift(magnitude, -shift)
    else:
        mantissa = floor_shift(magnitude, -shift)
    if mantissa == 256:
        mantissa = 128
        shift += 1
    exponent = shift + 7 + window - 20 + 127
    assert 1 <= exponent <= 254, "distance is not normal"
    return (sign << 15) | (exponent << 7) | (mantissa - 128)


def distance_value(bits):
    exponent = (bits >> 7) & 0xFF
    if exponent == 0xFF:
        return NEG_INF if bits >> 15 else POS_INF
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction(128 + (bits & 0x7F), 128) * pow2(exponent - 127)
    return -magnitude if bits >> 15 else magnitude

# ============================================================================
# Box test
# ============================================================================

Result = namedtuple(
    "Result",
    "nan_ray axes window tmin tmax near far passes entry exit hit order dist")


def evaluate(node_word, ray_word):
    node = unpack_node(node_word)
    ray = unpack_ray(ray_word)
    fields = [decode(bits) for bits in ray.o + ray.d + (ray.tmin, ray.tmax)]
    identity = sum(child << (3 * child) for child in range(CHILDREN))

    # NaN ray
    if any(field.kind == "nan" for field in fields):
        return Result(True, None, None, None, None, None, None, None, None, None,
                      0, identity, DIST_NONE)

    origin = fields[0:3]
    inverse = fields[3:6]
    tmin = fields[6]
    tmax = fields[7]
    position = [decode(bits) for bits in node.p]

    # Transform and local fixed point
    axes = [axis_setup(position[a], origin[a], inverse[a], node.e[a]) for a in range(AXES)]

    # Window
    window = window_exponent(axes, tmin, tmax)
    t_low = window_tmin(tmin, window)
    t_high = window_tmax(tmax, window)

    # Slab test per child
    near = []
    far = []
    passes = []
    entry = []
    exit_ = []
    hit = 0
    for child in range(CHILDREN):
        child_near = []
        child_far = []
        child_pass = []
        for a, axis in enumerate(axes):
            lo = node.qlo[child][a]
            hi = node.qhi[child][a]
            if axis.cls == "unbounded":
                child_near.append(-MAXW)
                child_far.append(MAXW)
                child_pass.append(True)
            elif axis.cls == "parallel":
                child_near.append(-MAXW)
                child_far.append(MAXW)
                child_pass.append(slab_low(axis, lo) <= 0 and slab_high(axis, hi) >= 0)
            else:
                q_near, q_far = (hi, lo) if axis.negative else (lo, hi)
                shift = axis.E - window - 8
                child_near.append(sat(floor_shift(slab_low(axis, q_near), shift)))
                child_far.append(sat(ceil_shift(slab_high(axis, q_far), shift)))
                child_pass.append(True)

        child_entry = max([t_low] + child_near)
        child_exit = min([t_high] + child_far)
        valid = (node.valid >> child) & 1
        if valid and all(child_pass) and child_entry <= child_exit:
            hit |= 1 << child
        near.append(child_near)
        far.append(child_far)
        passes.append(child_pass)
        entry.append(child_entry)
        exit_.append(child_exit)

    # Order and distance
    def key(child):
        if (hit >> child) & 1:
            return (0, entry[child], child)
        return (1, 0, child)

    ranked = sorted(range(CHILDREN), key=key)
    order = sum(child << (3 * slot) for slot, child in enumerate(ranked))
    first = ranked[0]
    dist = distance_bits(entry[first], window) if (hit >> first) & 1 else DIST_NONE

    return Result(False, axes, window, t_low, t_high, near, far, passes, entry, exit_,
                  hit, order, dist)


def box_test(node, ray):
    result = evaluate(node, ray)
    return result.hit, result.order, result.dist
