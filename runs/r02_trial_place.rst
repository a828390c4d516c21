=======================================================
Seiana-BTA run r02: trial synthesis and first placement
=======================================================

.. ---------------------------------------------------------------------------
.. r02_trial_place.rst    Record of runs r01 and r02
.. ---------------------------------------------------------------------------

1 Runs
======

r01 was the first synthesis of the whole block at full size, made on a
working copy of the RTL before its first commit. r02 took commit 6e17255
from a clean clone through synthesis, floorplan, scan swap, placement, scan
stitching and placed repair, as CI runs it.

2 r01: trial synthesis
======================

The first netlist had 135,565 cells and missed 689.6 ps by 74 ps by the
synthesis estimate. One ray row alone synthesized to 48,873 cells
(6,609 um2), of which the slab datapath (24 multiply-adds and 24 window
shifts every cycle) was the largest part. Its worst paths ran through the
slab sums and the FP32 multiplier tree.

The row's RTL was reworked with the stage split unchanged, and the
subtractor's unreachable logic was removed. A row then synthesized to 38,066
cells (5,345 um2) and met the clock by 2 ps by the synthesis estimate. Its
multiplier is a radix-4 Booth tree of 3:2 carry-save rows, and its
subtractor has separate near and far paths.

3 r02: first placement
======================

Synthesis gave 114,094 cells (16,981 um2 of standard cells, 3.3% SLVT) and
met the clock by 2 ps by its estimate. The floorplan script sized the core
from that netlist.

::

  die 259.038 x 199.260 um, aspect 1.3000
  core 256.230 x 197.100 um, aspect 1.3000
  starting utilization 62.03% (cells 16981.4 um2, macros 14348.0 um2)
  utilization as placed, taps and repairs included: 66.94%

Four stacked fields take 168 um of the 197 um core height, which leaves a
29 um band for the pin registers below them, so the plan's macro columns
were kept. After placement and repair the worst paths were in the
multipliers of the transform and in the slab sums, all met:

::

  worst slack max 19.01
  tns max 0.00
  19.0 g_row[1].u_row.g_axis[2].u_axis.s3_slope_frac[7] -> ...u_mul.tree_carry[19]
  19.4 g_row[1].u_row.g_child[0].g_axis[2].u_slab.q_near[5] -> ...u_slab.s10_low[24]

The placed design had 126,621 cells (taps, the scan-enable tree of 2,184
buffers and the repair buffers included). The floorplan check passed, the
three DFM counts were zero, the early sign-off passed its placement,
constrained and exceptions checks, and the placed netlist was proved equal
to the RTL in 40 s.

The early sign-off failed its sdc check on the scan pins in ``func``, which
no port entry of the configuration covered. An entry for the scan pins with
the core budgets was added to the sign-off configuration.

4 Size and ROWS
===============

The plan's size of about 84,000 placed cells is missed by about 50%. The
cells are small ASAP7 gates, and the two rows' slab datapaths and pipeline
registers (24,410 flops in all) make up most of them. ``ROWS`` = 1 would come
nearer to 84,000 cells (*Seiana-BTA run r03: placement with the reduced ray
row*, section 3, gives its synthesis),
but it halves the throughput to 64 cycles per node, against the limit of 32.
``ROWS`` stays at 2.

5 Not checked
=============

No clock tree, routing, hold, fast corner or IR drop. Timing rests on
estimated parasitics and on the typical-only macro model with a 10% derate.

.. image:: images/r02_place.png
