===================================================
Seiana-BTA run r07: SRAM clock feeds, clock skew
===================================================

.. ---------------------------------------------------------------------------
.. r07_cts.rst    Record of run r07, the clock tree with SRAM clock feeds
.. ---------------------------------------------------------------------------

1 Run
=====

r07 took the placed database of run r06 through the clock tree, global and
detailed routing and GDS with commit 5c2bcf3. Synthesis, floorplan and
placement are those of r06, whose inputs did not change, and the RTL is
frozen at commit e8343da. The sign-off command was then run whole on a
saved copy of the layout.

2 Cause and fix
===============

The routed clock report of r06 gave 79.6 ps of skew on ``clk`` at SS
against 60 ps. The sinks, listed with their latency and the nets up to the
port, showed two causes in one:

* The registers spanned 350 to 409 ps, with about 350 of them above 385 ps.
  Every one of those lay below one of four trunk nets (``clknet_5_0_0_clk``,
  ``clknet_5_4__f_clk``, ``clknet_5_6_0_clk``, ``clknet_leaf_31_clk``) that
  also fed SRAM clock buffers: up to five each, over wires of up to 105 um,
  from drivers as small as BUFx4. The estimate after the tree had already
  shown it, 370.8 to 385.4 ps before the SRAM taps and 370.8 to 417.7 ps
  after them.
* Where the tap net was a leaf net, its long wire was routed on the lower
  layers and came out slower or faster than the estimate, which counts
  clock wire on M5. The SRAM pins spanned 330 to 372 ps.

Each SRAM tap now drives a feed buffer (BUFx6f) beside the tap net's
driver, and the feed drives the long wire to the buffer beside the pin. The
tap net gains one input pin and a short stub. The feed net drives only a
buffer, so it is a trunk net, held to M5 and M6 like the estimate's clock
wire. The tap choice is unchanged: the ten best candidates are measured and
the one closest to 20 ps before the registers' mean is kept, a far tap
paying 0.1 ps a micron.

3 Results
=========

The table follows the design from stage to stage, with setup and hold from
the router's own timing at SS and FF (ps).

=========================== ============== ========= ========= ======== =========
Stage                       Setup WNS/TNS  Hold WNS  Overflow  DRC      Cells
=========================== ============== ========= ========= ======== =========
place (r06)                 +14.1 / 0      n/a       n/a       n/a      127,541
clock tree (estimated)      +1.1 / 0       +6.1      n/a       n/a      138,597
global route, after repair  +4.5 / 0       +8.3      0         n/a      140,187
routed, extracted           +2.9 / 0       +1.3      0         0        140,196
=========================== ============== ========= ========= ======== =========

The estimate after the tree now reads the registers at 370.8 to 386.0 ps,
against 370.8 to 417.7 ps in r06. The routed cell area is 20,833 um2
(20,976 in r06), with 20.9% SLVT cells of the logic and 14.61% of all
cells, fill included. The hold slack at FF fell from +8.3 ps at global
route to +1.3 ps after detailed routing, on a shift path
(``u_ray_store.g_bank[1].g_entry[0].data_q[121]``, SI).

The clock report on the routed wires (times in ps):

======= ======= ====== ===== ===== ===== =====
Clock   Corner  Sinks  Mean  Min   Max   Skew
======= ======= ====== ===== ===== ===== =====
clk     SS      24,376 366.8 336.7 383.1 46.3
clk     TT      24,376 267.7 245.1 279.0 33.9
clk     FF      24,376 211.6 192.5 219.6 27.1
clk_reg SS      46     374.2 373.9 375.0 1.0
======= ======= ====== ===== ===== ===== =====

The 18 SRAM clock pins lie at 336.7 to 360.7 ps at SS (mean 349.1), 18 ps
before the registers' mean on average. The mean of ``clk`` is 13.2 ps under
380 ps: the root delay is chosen on the estimate (377.5 ps), which left no
room for a buffer of 24 ps, and extraction reads the tree 10.8 ps faster.

All DFM counts are zero: 761 trunk nets routed with no wire off M5 and M6
outside pin access, no padding violation among 60,420 padded cells, and no
shape on a reserved track. The router and antenna checks found nothing. The
floorplan check, the scan shift through all 33 chains, the four-state reset
check, the equivalence of the routed netlist to the RTL and the hand-off
check pass.

The floorplan check first failed on this layout: chain 24 ended after 680
of its 761 flops. Repair had put a clock inverter (CKINVDCx20) into one of
its shift paths, and the check traced only cells named BUF, INV and HB. The
shift simulation of the same netlist passed. The check now traces clock
inverters too, and passes.

.. image:: images/r07_route.png

4 Sign-off run
==============

The whole sign-off command was run on a saved copy of this layout with four
cores and ``--record``, in 65 minutes. It ended in SIGNOFF PASS: 28 checks
passed, and frozen, antenna, rebuilt, levels, faults and record had nothing
to judge. Its figures are recorded in ``runs/signoff.csv``. Excerpts of its
report:

::

  PASS  slack        36 of 36 items passed
          setup/func/SS pass 0.009114 ns, ray_valid to u_ray_store.u_load_gate.u_icg/ENA
          hold/func/FF  pass 0.004321 ns, scan_in[30] to ...g_bank[1].g_entry[0].data_q[121]/SI
  PASS  clocks       16 of 16 items passed
          port_skew/func/SS/clk pass 0.0096919 ns (at most 0.034482), 0 of 1018 port registers over
  PASS  ir           2 of 2 items passed
          drop/VDD pass 1.5124 % (at most 2.5), 10.6 mV at u_ray_store.g_bank[0].g_field[1]
          drop/VSS pass 1.5757 % (at most 2.5), 11 mV at u_ray_store.g_bank[1].g_field[0]
  PASS  power        4 of 4 items passed        177.5 mW on test=workload, func, TT
  PASS  drc          3 of 3 items passed
          note: the deck ran on 104 of the die's 520 windows; --seed draws others
          note: 41896 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed        0 shorts, 0 of 141909 nets open
  PASS  coverage     3 of 3 items passed        lines 614 of 614, branches 309 of 310
  PASS  mutants      2 of 2 items passed        30 of 30, control 19 of 20 (survivor 94)
  SIGNOFF PASS bta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against r06, setup at SS went from +10.9 to +9.1 ps (the worst path is now
``ray_valid`` into the ray-load clock gate's enable), hold at FF from +5.1
to +4.3 ps, and the port registers of ``clk`` now lie within 9.7 ps of
their mean at SS, against 34.3 ps in r06 and a limit of 34.5 ps. The
sign-off command's own skew figure for the clocks fell from 50.7 to
25.6 ps. Power rose from 177.3 to 177.5 mW, with the clock at 8.45 mW.

5 Not checked
=============

The macros have only a typical timing view, so every figure that involves
them is an estimate. The DRC deck runs on the windows that the sign-off
command draws, not on the whole die.
