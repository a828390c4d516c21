=============================================
Seiana-BTA ray box-test array: release 1.0
=============================================

.. ---------------------------------------------------------------------------
.. release.rst    Release note of bta 1.0
.. ---------------------------------------------------------------------------

1 Release
=========

Release 1.0 of ``bta`` is the one-row block (``ROWS`` = 1) of commit 98a333c:
RTL frozen at commit 082294b with one correction since (commit 2169f4b), the
layout of run r11, and the hand-off package that ``make handoff`` builds from
it. Its figures come from run r12 (*Seiana-BTA run r12: release 1.0
sign-off*), in which a clean clone of that commit ran ``make signoff`` with
the sign-off command's release bars: the command said SIGNOFF PASS (29
checks passed, five had nothing to judge, nothing open) and the project's 10
own checks passed. The clone rebuilt the layout of r11 exactly.

2 Closed
========

Every target of the specification is met in r12, or in r11 on the same
layout where the release run did not measure it:

- ``clk`` at 1.45 GHz at SS with OCV: setup +18.0 ps; hold +5.8 ps at FF in
  both modes; scan shift timed at 100 MHz.
- Clock tree: skew 32.0 ps at SS (60 ps); mean insertion delay 381.1 ps for
  ``clk`` and 380.2 ps for ``clk_reg`` (380 ps).
- SLVT share 23.4% of the routed cells (35%; measured after r12 with the
  corrected check, section 3).
- Outline 1.3:1 with the long edge south, starting utilization 62.12%, wide
  ports on the south edge in order, control on the north edge.
- Signals on M1 to M7, power on M8 and M9; IR drop 1.73% on the worst rail
  (2.5%).
- DFM: zero on all three counts.
- Throughput 64 cycles per node and 18 cycles from ray-state read to result,
  asserted by the bench.
- Full scan in 33 chains, shifted through the routed netlist.
- DRC, LVS, equivalence, crossings, coverage (100% lines, 99.4% branches)
  and mutants (96.7% and 100%) as the command judges them.

3 Open
======

- Input hold without the port driver is not met inside the block: the top
  must add 4.0 ps at TT and 9.7 ps at FF on ``node_tag``, and 2.0 ps at FF on
  ``ray_data`` (*Seiana-BTA ray box-test array: integration notes*,
  section 2.3). The block's timing with the specified driver meets hold.
- The SRAM macros have typical-only views; every figure of their paths,
  their power and the IR drop is an estimate.
- DRC has been run on 208 of the die's 432 windows of 10 um (the command's
  draw and three seeded draws); 224 windows were never checked.
- Mutant 20 survives: a constant bit of the crossbar select, which the
  sign-off simulator maps back onto the right bank.
- The ECO stage aims the insertion delay with a router-to-sign-off offset
  (7.1 ps) measured on r09; r11 showed 7.4 ps.
- The outline is sized before the scan swap, which takes placement to
  about 66% (design review D3).
- The SLVT check of the release commit counted fill and tap cells and
  reported 14.1%; the following commit leaves them out (23.4%).
- A comment in the RTL gives the twelfth result-buffer entry the wrong
  reason; the plan has the derivation, and the frozen RTL was not edited.
- The release run did not write the figure record, which holds r11's
  figures; r12 matched them.
