======================================================
Seiana-BTA run r19: power record and SRAM clock gating
======================================================

.. ---------------------------------------------------------------------------
.. r19_gating.rst    Power record of 1.2 and the first gated layout
.. ---------------------------------------------------------------------------

1 Run
=====

r19 is the first layout of release 2.0. Its RTL is release 1.2's function
with the SRAM clocks gated (commit cc81872), and its flow scripts are those
of commit bce0a92. ``make final`` built the layout on 4 threads; its routed
input-hold stage stopped once, on a final check that judged the endpoints
before the last round's repair, and was run again once that was fixed.
``make signoff SIGNOFF_FLAGS=--record`` then ran the whole sign-off
command on it (49 minutes on 4 cores). The child-lane enables of the ray row
(commit 42ab0d4) were committed while the command ran, and the own checks
of ``make signoff`` were stopped before they started, since they would have
rebuilt the layout from the new RTL. The power record below, taken before
any change, is the whole sign-off run of release 1.2 (run r16).

2 Power record of release 1.2
=============================

``scripts/power_report.py`` splits the power of a whole run by kind, from
the instance table of the command's power check, the macros' Liberty views
and the workload's activity. The table gives release 1.2 (run r16) at TT on
the workload.

================================ ========= =====
Kind                             mW        Share
================================ ========= =====
macro clock pins                 70.172    45.6%
macro data pins and leakage      3.087     2.0%
2.5 mW added to each macro       45.000    29.3%
flops                            10.913    7.1%
clock tree (buffers and gates)   6.074     4.0%
combinational                    18.504    12.0%
total                            153.750
================================ ========= =====

Leakage is 2.581 mW in all, 0.261 mW of it in the logic. The macros' views
charge 1.345 pJ on each edge of ``clk`` whatever ``ce_in`` is, and the
workload enables each ray-state macro on 12.32% of cycles and each
node-queue macro on 2.73%. Clocking each macro only when enabled was
estimated to save 62.27 mW of clock-pin power, less 0.41 mW for 9 gates and
18 buffers, 61.87 mW in all.

By unit, the ray row draws 9.13 mW in its flops, 7.25 mW of it in the 5,558
flops behind its stage clock gates, and the unnamed combinational cells
(mostly the row's slab and interval logic) 18.50 mW. The 738 flops clocked
straight from the tree draw 1.37 mW, and the tree's leaf buffers 4.25 mW.
The further measures were estimated from the activity of each clock gate's
enable against the ray in its stage:

=========================================== =============== ================================
Measure                                     Estimate (mW)   Decision
=========================================== =============== ================================
stage enables of the ray row                0               every gate opens only for a ray
child-lane enables (valid child only)       0.70 to 0.87    made (commit 42ab0d4), run r20
operand isolation of empty child lanes      0.9 to 2.8      not made, estimate too uncertain
sort compares of missing children           0.4 or less     below 0.5 mW
near and far paths of the subtracter        0.3 or less     below 0.5 mW
leaf buffers one size smaller               about 0.4       below 0.5 mW
all leaf buffers BUFx4                      0.3 to 0.7      not made, slew and skew cost
=========================================== =============== ================================

The lane estimate takes the lanes' 1,656 flops (2.67 mW of clock-pin power)
and their 1.47 mW of leaf buffers, times the share of lane loads that the
workload wastes on empty child slots and NaN rays (16.8 to 21.1%). Operand
isolation would hold the slab inputs of an empty lane, but the shared
per-axis operands keep toggling, and about 1,600 AND gates would eat part
of the saving, so its estimate spans a factor of three and it was not made.

3 Gated SRAM clocks
===================

The clock-tree stage placed each of the 9 gates at a trunk of the tree and
a BUFx6f beside each macro pin. On the placement estimate at SS the pins
came within 9 ps of their target of 374.6 ps, 20 ps before the registers'
mean (366.3 to 383.2 ps), and the gates' slew at their buffers was 40.3 to
84.1 ps with ICGx3 to ICGx5. After routing, the ECO stage's trim sized 5
of the 18 buffers and left the pins at 361.2 to 377.8 ps against a target of
366.0 ps, on the router's extraction. The clock report on that extraction
gave a skew of 54.6 ps at SS over every sink, the 18 gated pins included,
because the node queue's head-register branch came late (415.8 ps).

4 Sign-off
==========

The command said SIGNOFF FAIL with 25 checks passed and three failed:

::

    FAIL  electrical   11 of 13 items passed, 949 s
            fail slew/func/SS: 2 pins over; worst scan_en_l1_5_buf/A 0.3257 ns (at most 0.32)
    FAIL  ir           1 of 2 items passed, 1583 s
            fail drop/VSS: 2.6739 % (at most 2.5), 18.7 mV at _082732_ (103.356, 58.32)
    FAIL  rtl          5 of 6 items passed, 2085 s
    PASS  power        4 of 4 items passed, 1077 s
    PASS  goals        3 of 3 items passed, 0 s

- rtl failed because the RTL that the command read had the child-lane
  enables, while the netlist had not. It says nothing about this layout.
- The VSS drop peaked at the east end of a row segment between the node
  queue and the tmin/tmax macro of bank 0, where a BUFx12 leaf buffer and
  several repair buffers stand next to the macro (y 58.32 um, x 99.8 to
  103.7 um). VDD read 1.38%. The layout of r20 has no such spot (VSS
  1.34%, VDD 1.92%), but no rule keeps a clock buffer off such a segment.
- The scan_en buffers of the first level read 325.7 ps of input slew at SS
  on the command's extraction, against 185.8 ps on the router's. On the
  layout of r20 the router reads 161.9 ps at most.

Power fell from 153.75 to 91.89 mW, a saving of 61.86 mW against the
estimate of 61.87 mW. The table compares the kinds.

================================ ============== ============== ==========
Kind                             r16 (1.2) mW   r19 mW         Change
================================ ============== ============== ==========
macro clock pins                 70.172         7.898          -62.274
macro data pins and leakage      3.087          2.606          -0.481
2.5 mW added to each macro       45.000         45.000         0
flops                            10.913         10.722         -0.191
clock tree                       6.074          5.823          -0.251
combinational                    18.504         19.843         +1.339
total                            153.750        91.891         -61.859
================================ ============== ============== ==========

The combinational power rose with the new layout: its SLVT share was 25.7%
against 19.7%, and setup at SS was +5.9 ps against +13.7 ps. Hold at FF was
+8.1 ps and the port register skew 21.6 ps.
