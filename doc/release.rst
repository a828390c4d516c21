=============================================
Seiana-BTA ray box-test array: release notes
=============================================

.. ---------------------------------------------------------------------------
.. release.rst    Release notes of bta 2.0, 1.2, 1.1 and 1.0
.. ---------------------------------------------------------------------------

1 Release 2.0
=============

Release 2.0 of ``bta`` recovers power: the block draws 89.54 mW at the
workload, against 153.75 mW in release 1.2 and the specification's goal of
at most 100 mW. The block is instantiated 96 times, so this is about 6.2 W
of the GPU's budget. Release 2.0 is a new layout on all layers, with the
outline, pins, pin order, macro arrangement, power grid and spare clusters
of release 1.1, and its RTL carries release 1.2's function. Its figures
come from run r19 (*Seiana-BTA run r19: power record and SRAM clock
gating*), run r20 (*Seiana-BTA run r20: release 2.0 layout and sign-off*),
whose whole sign-off run with ``--record`` said SIGNOFF PASS and whose 13
own checks passed, run r21 (*Seiana-BTA run r21: DRC draws on the release
2.0 layout*) and run r22 (*Seiana-BTA run r22: release 2.0 sign-off*), in
which a clean clone of commit e8f900f ran ``make signoff`` with the
command's release bars.

1.1 Changes from release 1.2
----------------------------

- RTL: release 1.2's idle change is part of the RTL, the documents and the
  testbench, which is the locked release 1.2 bench.
- Power: each SRAM macro clock passes a clock gate enabled by the
  registered chip enable that the macro samples on the same edge: fields 0
  to 2 of a bank share a gate, the tmin/tmax field and the node queue have
  their own, 9 gates in all, held open by ``scan_en`` in shift. The macros'
  views charge their clock-pin energy on every edge, and the workload
  enables a ray-state macro on 12.32% of cycles, so this saved 61.86 mW.
- Power: the slab stages of the ray row's four child lanes load only for a
  child that the node marks valid. The row's flops drew 0.58 mW less.
- Clock tree: each gate stands at a tap of the ungated tree and drives a
  buffer beside each of its macro pins, and the tap lies higher in the tree
  by the gate's delay, so the macro pins keep their place 14.5 to 23.4 ps
  ahead of the registers' mean at SS. The ECO stage's SRAM trim sizes the
  pin buffers behind the gates.
- Targets: ``make signoff`` signs off release 2.0 alone with
  ``signoff/bta.toml`` and 13 own checks, equivalence of the routed
  netlist to its own RTL and the power report among them. The patch flow
  of release 1.2, its ``bta_eco`` configuration, its DRC stand-in and the
  release 1.0 equivalence are no longer targets. Releases 1.0 to 1.2 are
  rebuilt from their own commits (README).
- Checks: ``make bench-gating`` checks on every edge that each macro clock
  pulses exactly when its enable is set; ``make power-report`` splits a
  run's power by kind and unit; the hand-off check compares the package's
  IR drop with the run's figure.
- Hand-off: the package goes to ``build/handoff_2.0``. Its spare list
  holds all 1,337 spares.

1.2 Closed
----------

- Power 89.54 mW at the workload (goal 100 mW). Setup +16.1 ps at SS and
  hold +6.9 ps at FF on the sign-off extraction, against +13.7 ps and
  +3.3 ps in release 1.2.
- ``clk`` skew 42.9 ps at SS over every sink, the 18 gated macro pins
  included, and mean insertion 381.9 ps (``clk_reg`` 377.6 ps); IR drop
  1.92%; SLVT 24.61%; DFM counts 0, 0 and 0; input hold with no port
  driver met at every corner (+4.56 ps at FF).
- Latency 18 cycles and 64 cycles per node; coverage 100% and 99.4%;
  mutants 96.7% and 95.0%.

1.3 Open
--------

- DRC: the whole run's draw and 41 seeded draws checked 384 of the 432
  windows of 10 um, and each passed. 41 windows were cut by none of 107
  probed draws, 40 of them mostly over SRAM macros, and 7 only by seeds
  whose draws were not run (run r21).
- Operand isolation of empty child lanes (estimated 0.9 to 2.8 mW) was not
  made. Smaller leaf buffers (about 0.4 mW) and the sort and subtracter
  measures were below 0.5 mW.
- A write-queue mutant survives that matters only with four writes
  waiting in a bank, which no bench run reaches.
- The layout of run r19 failed IR (a short row between two macros with a
  BUFx12 leaf at its end) and the slew of a ``scan_en`` buffer; release
  2.0's layout passed both, but the flow has no rule against either.
- The open items of release 1.1 below stand, except that the spare set is
  1,337 free cells.

2 Release 1.2
=============

Release 1.2 of ``bta`` is the product's first change made in metal only.
Idle in STATUS now covers accepted writes, and the change is made on the
spare cells of release 1.1, whose cells, places, clock tree, power grid,
pins and base layers it keeps. The RTL, specification and testbench of
release 1.1 stay as they are, and the change stands as patches in ``eco/``
that ``make`` applies to a copy (*Seiana-BTA ray box-test array: release
1.2 change*). Its figures come from run r16 (*Seiana-BTA run r16: release
1.2 change in metal only*), whose whole sign-off run of ``bta_eco`` with
``--record`` said SIGNOFF PASS, from the DRC draws of run r17
(*Seiana-BTA run r17: DRC over the changed windows*) and from run r18
(*Seiana-BTA run r18: release 1.2 sign-off*), in which a clean clone of
commit 194f488 ran ``make signoff`` with the command's release bars. Its
base is release 1.1, commit 69b8cea.

2.1 Changes from release 1.1
----------------------------

- Function: bit 7 of STATUS, idle, is set only when no accepted ray load or
  tmax update waits for its bank in the pin registers, the channel
  registers or a write queue, besides the conditions of release 1.1. A
  STATUS read that returns idle now shows that every accepted write has
  reached the ray-state memories at any ratio of the two clocks, so the
  core may stop ``clk`` on it. The conflict counters read as before.
- Layout: 19 logic spares in 6 clusters of the east channel form the OR of
  the 18 flops that hold waiting writes and the gate on the STATUS arm of
  the read mux. 41 connections, 19 new nets, 48 nets rerouted; no cell
  added, removed, moved or resized.
- Sign-off: the configuration ``signoff/bta_eco.toml`` with its locked
  limits, a frozen table on the 1.1 layout, goals for the cells and nets
  that the change may touch, and equivalence with the synthesis of the
  patched RTL. ``make signoff`` signs off release 1.2; ``RELEASE=1.1``
  selects release 1.1.
- Hand-off: the package goes to ``build/handoff_1.2``. Its spare list holds
  the 1,318 spares left free, and its spare report lists the 19 used.

2.2 Closed
----------

- Every figure of release 1.1 holds on the changed layout: setup +13.7 ps
  at SS, hold +3.3 ps at FF, port register skew 10.2 ps, ``clk`` skew
  38.3 ps and insertion 379.3 ps at SS, IR drop 1.74%, 153.75 mW, SLVT
  19.67%, DFM 0, 0 and 0, coverage 100% and 99.4%, mutants 96.7% and 100%.
- The new paths have at least +203.4 ps of setup and +177.5 ps of hold at
  SS, and the tapped flops keep at least +42.9 ps.
- The idle and counters runs pass on release 1.2 and fail on release 1.1.
  The changed netlist is proved equal to the patched RTL, and the same
  proof fails against release 1.1's RTL at ``reg_rdata[7]``.
- DRC: every one of the 41 windows of 10 um that the changed nets cross
  was checked on the changed layout (run r17).

2.3 Open
--------

- The open items of release 1.1 below stand, except that the spare set is
  now 1,318 free cells.
- The change's timing rests on the same typical-only macro views.
- A gate on bit 7 of the whole read word would pass every run but
  counters, which alone reads a conflict counter above 127 while writes
  wait.

3 Release 1.1
=============

Release 1.1 of ``bta`` is the spare-cell base of the product, commit
69b8cea. It is the one-row design of release 1.0 with spare cells designed
in, so that a fault found after the base layers are made can be mended in
metal only in every instance of the block, and with hold at the inputs met
inside the block with no port driver. The specification's targets and the
outline are release 1.0's. Its figures come from run r13 (*Seiana-BTA run
r13: spare cells and input hold*), whose whole sign-off run with
``--record`` said SIGNOFF PASS and wrote the figure record, from the DRC
draws of run r14 (*Seiana-BTA run r14: DRC draws on the release 1.1
layout*), and from run r15 (*Seiana-BTA run r15: release 1.1 sign-off*), in
which a clean clone of that commit ran ``make signoff`` with the command's
release bars.

3.1 Changes from release 1.0
----------------------------

- RTL, frozen at commit 388d967: the result output's round-robin select
  reads its row vectors padded to four rows, which clears the two
  out-of-range warnings of every synthesis, and the comment on the twelfth
  result-buffer entry gives the plan's reason. The synthesized netlist is
  byte-identical to release 1.0's, and it is proved equal to release 1.0's
  RTL.
- Spare cells: 89 clusters on a grid of about 20 um over the standard-cell
  area, each with an inverter, a buffer, NAND2, NOR2, AND2, OR2, XOR2, AO21,
  OA21, AOI21, OAI21, AO22, AOI22, a scan flop and a tie cell, all LVT, and a
  spare flop on ``clk_reg`` at the register block; 1,337 cells, 1.78% of the
  placed cells and 1.47% of their area. Every standard cell lies within
  14.51 um of a cluster. The spare flops are ungated sinks of their clock's
  tree and links of the scan chains.
- Input hold: met at every corner with an ideal input and zero minimum
  input delay (worst +1.74 ps, ``ray_data`` at SS), by 142 buffers at the
  input registers, with no setup lost on those ports. Release 1.0 left
  ``node_tag`` 9.7 ps and ``ray_data`` 2.0 ps at FF to the top.
- Hand-off: the package adds the spare list and the spare report.
- Flow: a spare stage after global placement, input-hold stages after the
  tree and after the detailed route, and a trunk jog repair that moves both
  ends of a run.

3.2 Closed and open in release 1.1
----------------------------------

3.2.1 Closed
~~~~~~~~~~~~

- ``clk`` at 1.45 GHz at SS with OCV: setup +13.7 ps; hold +3.3 ps at FF in
  both modes; input hold with no port driver met at every corner.
- Clock tree: skew 38.3 ps at SS (60 ps) with the spare flops; mean
  insertion delay 379.3 ps for ``clk`` and 380.5 ps for ``clk_reg``
  (380 ps).
- SLVT share 19.7% of the routed cells, the spares included (35%).
- Outline 1.3:1 with the long edge south, die area 41,282 um2 (goal 41,300
  um2), starting utilization 62.12%, pins as in release 1.0.
- IR drop 1.74% on the worst rail (2.5%); power 153.7 mW.
- DFM: zero on all three counts, spares padded where the rule asks.
- Throughput 64 cycles per node and 18 cycles from ray-state read to
  result, asserted by the bench.
- Full scan in 33 chains with the 90 spare flops, shifted through the
  routed netlist.
- DRC, LVS, equivalence, crossings, coverage (100% lines, 99.4% branches)
  and mutants (96.7% and 100%) as the command judges them.

3.2.2 Open
~~~~~~~~~~

- The SRAM macros have typical-only views; every figure of their paths,
  their power and the IR drop is an estimate.
- DRC has been judged on 295 of the die's 432 windows of 10 um (the
  command's draw and twelve seeded draws, run r14); 137 were never checked,
  18 of them over standard cells alone.
- The spare set is 1.78% of the placed cells against about 1%, because 89
  clusters of the specified mix are needed for the 15 um reach.
- Mutant 20 survives, as in release 1.0.
- The hold margin at FF fell to 3.3 ps (5.8 ps in release 1.0).
- The outline is sized before the scan swap (design review D3).
- The insertion delay is aimed by a router-to-sign-off offset of 7.1 ps;
  r13 showed 6.5 ps.

4 Release 1.0
=============

Release 1.0 of ``bta`` is the one-row block (``ROWS`` = 1) of commit 98a333c:
RTL frozen at commit 082294b with one correction since (commit 2169f4b), the
layout of run r11, and the hand-off package that ``make handoff`` builds from
it. Its figures come from run r12 (*Seiana-BTA run r12: release 1.0
sign-off*), in which a clean clone of that commit ran ``make signoff`` with
the sign-off command's release bars: the command said SIGNOFF PASS (29
checks passed, five had nothing to judge, nothing open) and the project's 10
own checks passed. The clone rebuilt the layout of r11 exactly.

4.1 Closed
----------

Every target of the specification is met in r12, or in r11 on the same
layout where the release run did not measure it:

- ``clk`` at 1.45 GHz at SS with OCV: setup +18.0 ps; hold +5.8 ps at FF in
  both modes; scan shift timed at 100 MHz.
- Clock tree: skew 32.0 ps at SS (60 ps); mean insertion delay 381.1 ps for
  ``clk`` and 380.2 ps for ``clk_reg`` (380 ps).
- SLVT share 23.4% of the routed cells (35%; measured after r12 with the
  corrected check, section 3.2).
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

4.2 Open
--------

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
