======================================================
Seiana-BTA run r20: release 2.0 layout and sign-off
======================================================

.. ---------------------------------------------------------------------------
.. r20_release2.rst    Record of the release 2.0 layout and its sign-off
.. ---------------------------------------------------------------------------

1 Run
=====

r20 is the layout of release 2.0: the RTL of commit 42ab0d4 (release 1.2's
function, gated SRAM clocks and the child-lane enables of the ray row) with
the flow scripts of commit bce0a92. ``make final`` built it in 6 minutes on
4 threads, in a second working folder while run r19 still read the first,
and the layout was then copied into the build folder. ``make signoff
SIGNOFF_FLAGS=--record`` ran the whole sign-off command on it (50 minutes
on 4 cores, beside DRC draws) and then the 13 own checks. Later commits change no input of
the run. The picture shows the routed layout.

.. image:: images/r20_route.png

2 Layout
========

The synthesized netlist has 69,167 cells (17,392 registers); the routed
layout has 88,549 placed cells, 1,337 spares included, and 94,483 cells
after the tree and repairs, fill left out. The SLVT share is
24.61% of the routed cells (limit 35%). The router's extraction gave
+10.9 ps of setup at SS and +7.3 ps of hold at the end of the ECO stage,
with 0 router violations, 0 antenna violations and 0 wiring faults.

The clock-tree stage placed the 9 SRAM clock gates at taps of the ungated
tree and a BUFx6f beside each macro pin. Seven gates took ICGx5 and two
(tmin/tmax of banks 2 and 3) ICGx4, and on the placement estimate every pin
came within 9.1 ps of its target of 366.8 ps at SS. The ECO stage's trim
then sized 3 of the 18 pin buffers to BUFx4f.

3 Gated branches
================

The table gives each gate with the arrival at its clock pin and the
arrivals and slews at its macro pins, at SS on the sign-off command's
extraction. The registers' mean at SS is 381.9 ps, so the pins lie 14.5 to
23.4 ps ahead of it (18.0 ps on average), as release 1.1 aims.

============================= ====== ============== ============== =============
Gate                          Master Clock pin (ps) Pins (ps)      Pin slew (ps)
============================= ====== ============== ============== =============
``u_node_queue.u_ram_gate``   ICGx5  266.1          364.0, 367.4   43.4, 44.3
``g_bank[0].u_ram_gate``      ICGx5  252.9          361.4 to 365.8 43.5 to 43.8
``g_bank[0].u_tmax_ram_gate`` ICGx5  267.6          361.2          43.6
``g_bank[1].u_ram_gate``      ICGx5  251.7          362.8 to 366.1 43.3 to 61.5
``g_bank[1].u_tmax_ram_gate`` ICGx5  272.8          366.7          43.1
``g_bank[2].u_ram_gate``      ICGx5  252.9          361.4 to 367.2 43.2 to 43.3
``g_bank[2].u_tmax_ram_gate`` ICGx4  272.9          358.5          43.5
``g_bank[3].u_ram_gate``      ICGx5  251.7          361.8 to 364.8 43.4 to 61.8
``g_bank[3].u_tmax_ram_gate`` ICGx4  266.1          366.6          61.4
============================= ====== ============== ============== =============

The gates' own slew at their buffers' inputs is 37.3 to 76.8 ps at SS and at
most 60.7 ps at TT; the macro pins see at most 40.8 ps at TT, where the
command judges clock-pin slew against 60 ps. The clock report on the
command's extraction gives:

====== ================= ===================== ============ ===================
Corner ``clk`` mean (ps) ``clk_reg`` mean (ps) ``clk`` skew Macro pins (ps)
====== ================= ===================== ============ ===================
SS     381.9             377.6                 42.9 ps      358.5 to 367.4
TT     279.3             273.6                 35.5 ps      258.5 to 266.9
FF     221.0             213.1                 35.4 ps      199.8 to 210.5
====== ================= ===================== ============ ===================

4 Power
=======

The table gives the power at TT on the workload by kind for release 1.2
(run r16), the gated SRAM clocks alone (run r19) and release 2.0, from
``make power-report``.

================================ ========= ========= =========
Kind                             r16 (mW)  r19 (mW)  r20 (mW)
================================ ========= ========= =========
macro clock pins                 70.172    7.898     7.898
macro data pins and leakage      3.087     2.606     2.608
2.5 mW added to each macro       45.000    45.000    45.000
flops                            10.913    10.722    10.150
clock tree                       6.074     5.823     6.532
combinational                    18.504    19.843    17.357
total                            153.750   91.891    89.545
================================ ========= ========= =========

- Gated SRAM clocks: estimated 61.87 mW, measured 61.86 mW (r16 to r19).
  Each macro's clock now pulses on exactly its enabled cycles, 12.32% of
  cycles for a ray-state macro and 2.73% for a node-queue macro, as the
  bench ``make bench-gating`` also counts.
- Child-lane enables: estimated 0.70 to 0.87 mW. The ray row's flops fell
  from 8.950 to 8.373 mW (0.577 mW) between r19 and r20. The whole block
  fell by 2.35 mW, but the combinational power and the clock tree moved
  with the new placement and tree as well (-2.49 and +0.71 mW), so the rest
  cannot be set against the measure.

By unit, release 2.0 draws 17.36 mW in unnamed combinational cells, 8.37
mW in the ray row's flops, 6.53 mW in the clock tree (4.07 mW in 1,711
leaf buffers, 2.32 mW in trunk buffers, 0.14 mW in 149 clock gates),
10.51 mW in the macros beside their 45 mW, and 1.39 mW in the 746 flops
clocked straight from the tree. Leakage is 2.615 mW, 0.295 mW of it in the
logic.

5 Sign-off
==========

The command said SIGNOFF PASS:

::

    PASS  electrical   13 of 13 items passed, 917 s
    PASS  slack        36 of 36 items passed, 926 s
    PASS  power        4 of 4 items passed, 1783 s
    PASS  ir           2 of 2 items passed, 2297 s
    PASS  clocks       16 of 16 items passed, 2464 s
    PASS  drc          3 of 3 items passed, 2915 s
    PASS  mutants      2 of 2 items passed, 3024 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares the main figures with release 1.2.

============================== ====================== ======================
Figure                         Release 1.2 (r16)      Release 2.0 (r20)
============================== ====================== ======================
setup at SS, worst path        +13.7 ps               +16.1 ps
hold at FF, worst path         +3.3 ps                +6.9 ps
port register skew             10.2 ps                14.4 ps
IR drop, worst rail            1.74%                  1.92% (VDD)
power at the workload          153.75 mW              89.54 mW
coverage, lines and branches   100%, 99.4%            100%, 99.4%
mutants, all and control       96.7%, 100%            96.7%, 95.0%
============================== ====================== ======================

The worst setup path at SS runs inside the multiplier of axis 0
(``u_mul.tree_carry[0]`` to ``u_mul.sum_top[24]``); in release 1.2 it was
in the multiplier of axis 2. The worst hold path at FF is now a link of a
channel register's data (``held_load_data_q[225]`` to ``[232]``), where
release 1.2's was the node queue's macro input at +3.3 ps.

Two mutants survive. Mutant 20, a crossbar select that the command's
simulator maps back onto the right bank, survived in release 1.2 too.
Mutant 94 holds ``push_load`` at 1 in the load select of entry 3 of bank
3's write queue, so that entry loads whenever it lies one past the update
slot. It changes a waiting write only when the queue holds four, and the
bench's flood, which watches the queues, never had more than three waiting
(``make bench-queues``). No test was added for it, and it stays open.

6 Own checks
============

The 13 own checks of ``make signoff`` passed:

- DFM counts 0, 0 and 0 over 817 routed trunk nets; floorplan check passed.
- SLVT 24.61%.
- Clock report at SS, TT and FF on the router's and the command's
  extraction, with the 18 gated macro pins and the 90 spare flops among
  the sinks (above).
- Spare report: 1,337 spares, 1.51% of the placed cells, every cell within
  14.52 um of a cluster's centre.
- Reset timing at SS, TT and FF; scan shift through all 33 chains; the
  four-state reset check on the synthesized, placed and routed netlists.
- Hand-off package and SPEF checks. Input hold with no port driver is met
  at every corner: +6.72 ps at SS (``ray_data``), +7.48 ps at TT and
  +4.56 ps at FF (``reg_addr``).
- Equivalence of the routed netlist to the RTL (26 s) and the power report.
