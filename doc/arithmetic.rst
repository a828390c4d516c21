==========================================
Seiana-BTA ray box-test array: arithmetic
==========================================

.. ---------------------------------------------------------------------------
.. arithmetic.rst    Box-test arithmetic of bta, bit-exact
.. ---------------------------------------------------------------------------

1 Principle
===========

For each ray and node the block computes, per axis a, the ray's entry and exit
parameters for every plane of the node's eight children, and reports a child
as hit when its interval overlaps [tmin, tmax]. The test is conservative: a
box that the exact computation over the given inputs hits is never reported
as missed. Every lower bound is rounded toward minus infinity, every upper
bound toward plus infinity, and both are widened to cover the FP32 rounding
of the transform.

The transform is done in FP32. Each axis is then converted to signed fixed
point at its own exponent, where the slab multiply-add is exact, and each
plane parameter is shifted into one common window per ray and node for the
comparison and the sort. Only the shifted sums saturate, never A or S alone.

All quantities below are defined over the integers and exact rationals, so a
model in any language can reproduce the RTL bit for bit. ``floor`` and
``ceil`` are the usual integer functions, and ``sat(x)`` clamps x to
[-MAXW, MAXW] with MAXW = 2^21 - 1.

2 Input values
==============

FP32 inputs are read with subnormals as zero (of the same sign). A ray is a
NaN ray when any of its eight FP32 fields is a NaN; every child of a NaN ray
misses. Node fields are never tested for NaN. For an FP32 value x that is
normal, ``k(x) = exp(x) - 126``, where exp is the biased exponent field, so
that ``|x| < 2^k(x)``. For zero, k is minus infinity.

3 Transform
===========

3.1 Origin difference
---------------------

``D_a = RNE(p_a - o_a)`` in FP32 with round to nearest even. The axis is
*unbounded* when D_a is infinite or a NaN, or when the exact difference is
nonzero and below 2^-126 in magnitude (it would be subnormal).

3.2 Product
-----------

Where ``d_a`` is finite, ``A_a = RNE(D_a * d_a)`` in FP32, rounded as IEEE
binary32 with gradual underflow. A product that rounds to 2^128 or more makes
the axis unbounded. A product whose rounded value is below 2^-126 in
magnitude (subnormal) is then flushed to zero, and the axis stays bounded. A
product in the binade just below 2^-126 whose leading 24 bits are all ones
rounds up to 2^-126 and is kept.

3.3 Axis classes
----------------

An axis is one of three classes.

============ ==================================== ====================================
Class        Condition                            Effect
============ ==================================== ====================================
unbounded    section 3.1 or 3.2                   passes, near = -MAXW, far = +MAXW
parallel     ``d_a`` infinite and not unbounded   origin test, section 5.3
finite       otherwise                            slab test, section 5.2
============ ==================================== ====================================

4 Local fixed point
===================

4.1 Axis exponent
-----------------

The slab value on a finite axis is ``t = A + q * S`` with
``S = d_a * 2^(e_a - 127)``, which is exact and needs no rounding. On a
parallel axis it is ``v = D + q * s`` with ``s = 2^(e_a - 127)``. The local
exponent E_a is chosen so that both terms fit.

============ =======================================================
Class        Local exponent
============ =======================================================
finite       ``E = max(k(A), exp(d) + e - 245, -100)``
parallel     ``E = max(k(D), e - 119, -100)``
============ =======================================================

For the finite axis, ``exp(d) + e - 245`` is minus infinity when d is zero,
which includes a subnormal d read as zero.
The lower bound of -100 keeps one local LSB above the FP32 flush limit.

4.2 Conversion
--------------

Let X be A on a finite axis and D on a parallel one, and Y be S or s. The
local operands are integers, with X at an LSB of 2^(E-20) and Y at an LSB of
2^(E-28).

============ ======================================== ==========
Operand      Value                                    Width
============ ======================================== ==========
``XL``       ``floor(X * 2^(20-E)) - 1``              22 signed
``XH``       ``floor(X * 2^(20-E)) + 2``              22 signed
``YL``       ``floor(Y * 2^(28-E))``                  22 signed
``YH``       ``ceil(Y * 2^(28-E))``                   22 signed
============ ======================================== ==========

The -1 and +2 widen X by one LSB beyond its floor on each side, which covers
the two FP32 roundings of A (at most 2 ulp, and 2 ulp of A is never more than
one local LSB because ``k(A) <= E``) and a product flushed to zero.

4.3 Slab sums
-------------

For a plane with quantized position q (0 to 255), the lower and upper sums
are exact integers at an LSB of 2^(E-28), 31 bits signed.

::

    TL(q) = XL * 256 + q * YL
    TH(q) = XH * 256 + q * YH

On a finite axis the near plane is qlo and the far plane qhi when d is
positive or zero, and the other way round when d is negative. On a parallel
axis the near plane is qlo and the far plane qhi.

5 Window and test
=================

5.1 Window exponent
-------------------

One window exponent Ew is chosen per ray and node. kT is plus infinity when
tmin or tmax is infinite, and ``max(k(tmin), k(tmax))`` otherwise (minus
infinity when both are zero). Emax is the largest E over the finite axes, or
plus infinity when there is none.

::

    Ew0 = min(kT, Emax)
    Ew0 = 0                when that minimum is plus infinity
    Ew  = min(max(Ew0, -96), 96)

A window value M stands for ``M * 2^(Ew-20)``. A finite tmax sets a fine
window where the ray's interval is short, and the axes set it where tmax is
infinite or large.

5.2 Finite axis
---------------

With ``sh = E - Ew - 8``, the near and far parameters of a child in the
window are

::

    near = sat(floor(TL(q_near) * 2^sh))
    far  = sat(ceil(TH(q_far) * 2^sh))

5.3 Parallel axis
-----------------

A parallel axis passes for a child when ``TL(qlo) <= 0`` and ``TH(qhi) >= 0``,
which tests that the origin lies between the two planes, with an origin on a
plane counted as inside. It does not bound the interval: near = -MAXW and
far = +MAXW.

5.4 Interval and hit
--------------------

::

    Tmin  = sat(floor(tmin * 2^(20-Ew)))     -MAXW for -infinity, +MAXW for +infinity
    Tmax  = sat(ceil(tmax * 2^(20-Ew)))      -MAXW for -infinity, +MAXW for +infinity
    entry = max(Tmin, near x, near y, near z)
    exit  = min(Tmax, far x, far y, far z)
    hit   = valid and not NaN ray and every parallel axis passes and entry <= exit

5.5 Order and distance
----------------------

The children are ordered by the key (0 for a hit and 1 for a miss, then entry
for a hit and 0 for a miss, then child index), ascending. ``res_dist`` is the
entry of the first child in that order, ``entry * 2^(Ew-20)``, converted to
the upper 16 bits of FP32 with rounding toward minus infinity, or 0x7F80 when
no child is hit. An entry of -MAXW stands for minus infinity and gives
0xFF80. Zero gives 0x0000. Because ``|entry| <= MAXW`` and
``-96 <= Ew <= 96``, every other value is normal.

6 Bounds
========

The exact value is taken over the given inputs as read, with subnormals as
zero. A near of -MAXW and a far of +MAXW stand for minus and plus infinity,
since every comparison treats them so. Every near is then a lower bound and
every far an upper bound of the exact value, because of the outward rounding, the widening of
section 4.2, and the saturation, which can only move a bound to a value that
every comparison treats as minus or plus infinity. Tmin and Tmax are rounded
outward. So an exact hit is never reported as missed, and ``res_dist`` never
exceeds the exact entry distance of the first hit child.

A bound on a finite axis is at most ``5 * 2^(E-20) + 2^(Ew-20)`` from the
exact value unless it saturated. A reported hit whose exact test misses
therefore has an exact gap ``entry - exit`` of at most twice that bound on
each of the axes that set entry and exit. The reference model measures the
rate of such false hits on random boxes.

A child whose planes are inverted (qlo greater than qhi) gets no special
handling. Its exact box is empty, so any hit reported for it is a false hit,
and the valid mask is the only way to mark a child absent.
