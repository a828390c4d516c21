================================================================
Seiana-BTA runs r09 to r11: one-row routing, ECO stage, sign-off
================================================================

.. ---------------------------------------------------------------------------
.. r09_route.rst    Record of runs r09 to r11, routing and sign-off at one row
.. ---------------------------------------------------------------------------

1 Runs
======

r09 took the placement of run r08 (edge columns) through the clock tree,
global and detailed routing and the new ECO stage on the routed database,
with commit 5c8757d and the RTL of commit 082294b (``ROWS`` = 1), and ran the
whole sign-off command on it. r10 rebuilt the block from synthesis after the
read sequencer's correction (RTL commit 2169f4b, section 5), with the ECO
stage aimed at the sign-off extraction, and ran the whole sign-off command
again with ``--record`` (commit bd8b7c1). r11 kept every port's buffer from
repair (section 6) and ran the whole command once more (commit ae899d0).

2 Timing from stage to stage
============================

The table follows r09 from stage to stage, with setup and hold from the
router's own timing at SS and FF (ps).

=============================== ============== ========= ========= ===== =======
Stage                           Setup WNS/TNS  Hold WNS  Overflow  DRC   Cells
=============================== ============== ========= ========= ===== =======
place (r08)                     +16.6 / 0      n/a       n/a       n/a   80,580
clock tree (estimated)          -15.6 / -264   +3.9      n/a       n/a   90,130
global route, after repair      -10.6 / -505   +6.6      0         n/a
detailed route, extracted       -6.3 / -64     +3.2      0         0
ECO: clock trims, rerouted      -6.3 / -32     +3.2      0         0
ECO: routed repair              +0.2 / 0       +9.4      0         0     92,740
=============================== ============== ========= ========= ===== =======

The worst paths after the tree run from the slab's far registers of one
child to its interval registers, a compare chain of some 28 cells whose
launch clock comes about 20 ps after its capture clock. Repair at the clock
tree and at global route stopped 10 to 16 ps short with area priced at
2.8% for 1% of the period, although a quarter of the core was free. The
repairs of global route and of the ECO stage may now spend more area on a
ps (``set_opt_config -area_per_period 20``). The first routed attempt, with
the default price, ended the ECO at -7.2 ps. The ECO stage's routed repair
(``repair_routed_timing``) then closed setup in three rounds, each routed
and extracted again, and added 581 hold buffers for margin at FF.

3 Clock
=======

Routing moved the tree from the estimate: the flops spread over 41 ps
against 23 ps, and the SRAM clock pins over 30 ps (340.5 to 370.4 ps)
around their target. With the estimate's SRAM schedule the skew of ``clk``
was 66.9 ps at SS. The ECO stage now sizes the two buffers of each SRAM pin
again on the extracted tree, and the cells from each clock port to the
first branch of its tree. In r09 this gave:

::

  clk root: 2 cells from the port, mean 386.5 ps before the trim, 379.7 ps expected
  clk_reg root: 10 cells from the port, mean 374.5 ps before the trim, 381.2 ps expected
  SRAM clock target at ss: 359.6 ps (flops 363.6 to 406.8 ps, mean 379.6 ps)
  clock cells sized again: 16; cells moved or sized: 25, nets routed again: 64

The clock report on the router's extraction then read, at SS:

::

  clock      sinks macros   mean ps    min ps    max ps  skew ps
  clk        17356     18     381.2     360.7     407.7     47.0
    flops    17338      0     381.2     365.3     407.7     42.4
    macros      18     18     362.5     360.7     370.9     10.2
  clk_reg       46      0     380.5     378.4     381.5      3.1

The reroute of the trimmed nets left one 0.144 um M4 jog on the SRAM feed
``sram_feed_1``, 11 um from any pin, which the DFM count found. The trunk
repair, which skipped every segment under 0.5 um, now holds the DFM script's
rule (0.5 um within 0.2 um of a pin), routes such a jog again and runs after
the ECO's repair as well. The count is then zero.

4 Sign-off of r09
=================

The whole sign-off command ran in 53 minutes on four cores. Every check
passed but ``record``, which compares the run's main figures with
``runs/signoff.csv``, still holding the two-row run r07 (64 cycles per node
against 32, 69,232 synthesized cells against 114,940). That is expected of a
changed design and is renewed by a run with ``--record``. The project's own
checks passed except the clock report on the sign-off command's extraction:

::

  FAIL  record       7 of 16 items passed
  SIGNOFF FAIL bta (not signed off): 28 passed; failed: record
  clock sinks at ss, parasitics read from build/signoff/bta/parasitics/SS.spef
  clk        17356     18     373.9     353.6     399.0     45.4
  clk_reg       46      0     378.5     376.4     379.3      2.9
    clk: mean insertion 373.9 ps, more than 5 ps off 380 ps

The sign-off extraction reads the routed ``clk`` tree 7.3 ps faster than the
router's (373.9 against 381.2 ps) and ``clk_reg`` 2.0 ps faster. The ECO
stage now aims the router's figure 7.1 ps (``clk``) and 2.0 ps
(``clk_reg``) above 380 ps, and the clock report holds the router's figure
to the same aim; on a sign-off parasitics file it holds 380 ps itself.

Other figures of the r09 sign-off run: setup +9.0 ps at SS, hold +7.7 ps at
FF, IR drop 2.25% (15.8 mV), power 154.9 mW on the workload at TT, port skew
11.4 ps, lines 100% and branches 99.4% covered, mutants 29 of 30 and 19 of
20 in control.

.. image:: images/r09_route.png

The picture shows r09 after routing.

5 Run r10
=========

The review of the revised plan showed that a node waiting in the queue
while 32 or more writes reach a bank could be held back for as long as the
writes streamed (design review, case D1), and the read sequencer's write
check was corrected. Synthesis of the corrected RTL gave 69,057 cells, and
the flow was run again from the floorplan with the same scripts. The table
gives r10 from stage to stage (router's timing, ps).

=============================== ============== ========= ========= ===== =======
Stage                           Setup WNS/TNS  Hold WNS  Overflow  DRC   Cells
=============================== ============== ========= ========= ===== =======
place                           +20.0 / 0      n/a       n/a       n/a   79,765
clock tree (estimated)          +8.2 / 0       +6.7      n/a       n/a   89,887
global route, after repair      +18.8 / 0      +8.2      0         n/a
detailed route, extracted       +20.3 / 0      -4.2      0         0
ECO: trims, routed repair       +20.3 / 0      +8.2      0         0     92,128
=============================== ============== ========= ========= ===== =======

The compare chain that limited r09 did not come up again: the new netlist
placed differently, and its worst paths met with 8 to 20 ps to spare at
every stage. Detailed routing left hold at -4.2 ps at FF on a few paths,
which the ECO stage's repair closed in one round.

Two faults of the ECO stage showed on the way:

* Swapping a clock cell for a wider master moved 44 neighbours in
  legalization, and 117 nets were routed again. The trims now try only
  masters no wider than the cell's own, and route 7 nets again.
* A trunk (``clknet_2_0__f_clk``) took an M4 jog of 0.19 um in the node
  queue's pin channel, where signal wires fill the M5 tracks. A reroute on
  the old guides laid it again, and moving its load to the jog's far end
  only moved the jog. A trial on the routed database cleared it both by new
  global routes for the net and by a move of 3 to 4 um. Each round of the
  trunk repair now takes new global routes for the nets it touches, and a
  jog that comes back moves its nearest load by 1 um or more. The DFM count
  is then zero.

The clock report on the router's extraction, at SS, aimed 7.1 ps above
380 ps for ``clk`` and 2.0 ps for ``clk_reg``:

::

  clock      sinks macros   mean ps    min ps    max ps  skew ps
  clk        17356     18     388.5     365.2     405.9     40.7
    flops    17338      0     388.5     376.1     405.9     29.8
    macros      18     18     370.8     365.2     379.8     14.6
  clk_reg       46      0     381.5     379.7     382.3      2.6

The sign-off run of r10 was stopped after its electrical check failed:

::

  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: ray_valid

6 Run r11
=========

``buffer_ports`` gives every port a buffer of its own at placement, but the
setup repair that follows took the buffer of ``ray_valid`` out again, since
that port's path into the ray-load clock gate is late. The placement stage
now keeps each port's own buffer from every later repair (1,065 ports), and
the clock tree stage releases a scan output's buffer only where the new
chain order leaves it driving nothing; the routed stage gives that port a
new buffer. The flow was run again from placement (router's timing, ps).

=============================== ============== ========= ========= ===== =======
Stage                           Setup WNS/TNS  Hold WNS  Overflow  DRC   Cells
=============================== ============== ========= ========= ===== =======
place                           +26.3 / 0      n/a       n/a       n/a   79,665
clock tree (estimated)          +9.4 / 0       +6.4      n/a       n/a   89,635
global route, after repair      +16.4 / 0      +9.0      0         n/a
detailed route, extracted       +12.9 / 0      +6.8      0         0
ECO: trims (no repair needed)   +12.9 / 0      +6.6      0         0     91,605
=============================== ============== ========= ========= ===== =======

The clock report on the router's extraction at SS (``clk`` aimed at
387.1 ps, ``clk_reg`` at 382.0 ps):

::

  clock      sinks macros   mean ps    min ps    max ps  skew ps
  clk        17356     18     388.5     365.4     401.4     36.0
    flops    17338      0     388.6     374.6     401.4     26.8
    macros      18     18     370.9     365.4     380.1     14.7
  clk_reg       46      0     382.1     380.5     382.9      2.4

The whole sign-off command ran on r11 with ``--record`` in about 55
minutes on four cores, and the project's own checks followed (``make
signoff``). Excerpts:

::

  SIGNOFF PASS bta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  setup +18.0 ps (func, SS), hold +5.8 ps (FF), port skew 10.6 ps
  IR drop 1.73% (12.1 mV), power 153.4 mW (workload, TT)
  lines 100%, branches 99.4%, mutants 96.7% and 100% (control)
          note: survivor 20 (all): rtl/bta_xbar.v:26: bit 10 of a constant inverted in 'bank_data[256 * row_bank[2 * row +: 2] +: 256]', in the logic of u_xbar.
  clock report on the sign-off extraction at SS: clk mean 381.1 ps, skew 32.0 ps; clk_reg mean 380.2 ps
  own checks after the command: floorplan, DFM, SLVT, clock reports (router and sign-off extraction), reset timing passed; scan shift, X check and hand-off check were still running when this was written, and passed on the same commit in CI

``runs/signoff.csv`` now holds the figures of this run.

.. image:: images/r11_route.png

The picture shows r11 after routing.
