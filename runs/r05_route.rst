=====================================================
Seiana-BTA run r05: power grid, port buffers, ECO
=====================================================

.. ---------------------------------------------------------------------------
.. r05_route.rst    Record of run r05, the second routed layout
.. ---------------------------------------------------------------------------

1 Run
=====

r05 took commit 10933d2 from synthesis to GDS with the flow changes that the
sign-off run of r04 called for. The RTL is that of run r03 (commit e8343da).
The sign-off command was then run whole on a saved copy of the layout.

2 Causes and fixes
==================

The changes below were made between r04 and r05, each for a fault that a
report showed.

* **Power grid.** In the r04 sign-off drop analysis the M8 straps ended at
  the outermost M9 straps of their own net (16.4 um from the west core edge
  for VDD), so the M5 stubs over the west and east macro columns met no M8
  strap and fed the macros through the rails below them. The drop reached
  2.7 V there (384%). The M8 straps now run out to the die edge, and the
  grid generator's M8 pin boxes that this made are removed, so that the
  supply pins stay on M9. The stubs also carry each macro's current along
  the macro, and the drop along a stub grows with the square of the distance
  between strap crossings (*Seiana-BTA design plan*, section 8), so the M8
  pitch of each net was halved to 5.376 um. The via stacks from M5 to M8
  went from 3,198 to 6,846.
* **Macro pins off their tracks.** With the M8 change the first detailed
  route stopped on 3,266 macro pins with no access point. The core of this
  netlist is 0.54 um shorter than the one the macro script had been tried on,
  and the stacked fields no longer fell on whole M4 tracks. Each macro's
  lower edge is now snapped to the M4 tracks from the offset of its own pins.
* **Ports without buffers.** Every switching port now gets a buffer of its
  own (882 input and 144 output buffers).
* **Clock-gate enables from the ports.** The r04 setup miss (-9.3 ps) was
  ``ray_valid`` to the enable of the ray-load clock gate, straight from the
  port through one AND gate. The gate is clocked a whole gated branch
  (about 186 ps) ahead of its registers, and the RVT gate of the wrapper
  needs 57 to 85 ps of enable setup at SS. The four gates whose enable comes
  from a port now take the LVT cell (40 to 60 ps). Making every gate LVT was
  tried first, and it made the whole tree about 26 ps slower at the placement estimate, so only these four
  were changed.
* **Root delay.** The routed ``clk`` tree reads 8 to 10 ps faster than the
  placement estimate on which the root delay is chosen (r04: 379.2 against
  371.1 ps), so the estimate is aimed 9 ps higher for ``clk``.
* **Trunk on M4.** One trunk reached a leaf buffer over a 0.69 um M4 run.
  The route stage now moves such a buffer to the far end of the run and
  routes its nets again (one buffer moved 0.715 um in r05, then no run left).

3 Results
=========

The table follows the design from stage to stage, with setup and hold from
the router's own timing at SS and FF.

=========================== ============== ========= ========= ======== =========
Stage                       Setup WNS/TNS  Hold WNS  Overflow  DRC      Cells
=========================== ============== ========= ========= ======== =========
place                       +14.1 / 0      n/a       n/a       n/a      127,541
clock tree (estimated)      +0.2 / 0       +6.2      n/a       n/a      140,145
global route, after repair  +7.7 / 0       +8.2      0         n/a      141,788
routed, extracted           +7.5 / 0       +5.2      0         0        141,788
=========================== ============== ========= ========= ======== =========

The cell area after routing is 20,975 um2, with 19.6% SLVT cells. The
floorplan is that of r04: die 259.74 x 199.80 um, core 256.93 x 197.64 um.

The clock report on the routed wires gave the figures below (times in ps).

======= ======= ====== ===== ===== ===== =====
Clock   Corner  Sinks  Mean  Min   Max   Skew
======= ======= ====== ===== ===== ===== =====
clk     SS      24,376 369.2 329.7 409.3 79.6
clk     TT      24,376 269.7 242.9 295.0 52.1
clk     FF      24,376 213.2 193.6 230.0 36.4
clk_reg SS      46     374.2 373.7 374.6 0.8
======= ======= ====== ===== ===== ===== =====

The skew of ``clk`` at SS misses the 60 ps target. The registers alone span
350 to 409 ps, with a tail of about 50 registers in the bank channels (the
macro enable registers ``mem_ce_q`` among them) on deep branches that the
tree builder made. The SRAM clock pins span 330 to 372 ps against a target
of 357.5 ps. Their taps are chosen on the placement estimate from trunks up
to 105 um away, because the channels beside the banks hold mostly gated
branches, and routing moves them by up to 27 ps. A variant with the SRAM
pins 15 ps early and far taps priced four times higher gave 97.9 ps, so it
was not kept.

All three DFM counts are zero on the routed database: 743 trunk nets with
no wire off M5 and M6 outside pin access, no padding violation among 60,432
padded cells, and no shape on a reserved track. The floorplan check, the
SLVT share (13.98% of all cells, fill included) and the hand-off check pass.

.. image:: images/r05_route.png

4 Sign-off run
==============

The whole sign-off command was run on a saved copy of this layout with four
cores, in 77 minutes. Every check passed except the two below, and the
rows of the open-item list that it had answered were marked as stale
(nothing failed under them), which fails the run until they are removed.

::

  PASS  lvs          7 of 7 items passed
  PASS  power        4 of 4 items passed        power_mw=177.27
  FAIL  ir           2 of 3 items passed
          drop/VDD pass 1.5124 % (at most 2.5), 10.6 mV at u_ray_store.g_bank[0].g_field[1].u_ram.u_macro
          drop/VSS pass 1.5757 % (at most 2.5), 11 mV at u_ray_store.g_bank[1].g_field[0].u_ram.u_macro
          fail pending/*: nothing fails under the pending row bta:ir: remove the row
  FAIL  drc          3 of 4 items passed
          note: 40705 markers lie in 11 rules that stock blocks break too, and are not judged
  OPEN  electrical   12 of 13 items passed
          fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[21], scan_out[32]
  OPEN  record       0 of 1 items passed
  figures: setup_slack_ns=0.010928 hold_slack_ns=0.005139 die_area_um2=51896 core_area_um2=50780

The setup slack at SS is +10.9 ps and the hold slack at FF +5.1 ps, both
with the sign-off extraction. The port registers of ``clk`` lie within
34.3 ps of their mean at SS, against 34.5 ps. The two scan outputs were
left on the nets of the new last flops of their chains by the clock-tree
stage, which joins each scan output to its chain's new end. The route stage
now gives every such output port a buffer of its own (run r06).

5 Not checked
=============

The macros have only a typical timing view, so every figure that involves
them is an estimate. The clock skew miss stands in the open-item list.
