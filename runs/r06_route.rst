=================================================
Seiana-BTA run r06: output port buffers, sign-off
=================================================

.. ---------------------------------------------------------------------------
.. r06_route.rst    Record of run r06, the signed-off candidate layout
.. ---------------------------------------------------------------------------

1 Run
=====

r06 took commit b3225e4 from synthesis to GDS. It differs from run r05 only
in the route stage, which now gives a buffer of its own to every output port
that the clock-tree stage left on a logic net. The RTL is that of run r03
(commit e8343da), and it is frozen there.

2 Change
========

The clock-tree stage orders each scan chain again along the tree and joins
the scan output to the chain's new last flop. Where that flop also drives
logic, the port met logic with no buffer between, which the sign-off run of
r05 failed for ``scan_out[21]`` and ``scan_out[32]``. After the detailed
route, every output port whose net has another load, or whose driver is not
a buffer, now gets a buffer beside its pin, with an incremental global route
and a detailed route of the changed nets. Nine scan outputs got one.

The table compares the routed layouts of r05 and r06, with setup and hold
from the router's own timing at SS and FF.

========================== ============ ============
Figure                     r05          r06
========================== ============ ============
cells                      141,788      141,797
setup WNS (ps)             +7.51        +7.51
hold WNS (ps)              +5.20        +5.22
router markers, antennas   0, 0         0, 0
DFM counts                 0, 0, 0      0, 0, 0
``clk`` skew at SS (ps)    79.6         79.6
========================== ============ ============

The clock tree is the same, so the clock report is that of r05 (*Seiana-BTA
run r05: power grid, port buffers, ECO*, section 3). The floorplan check,
the scan shift through all 33 chains, the four-state reset check, the
equivalence of the routed netlist to the RTL (51 s) and the hand-off check
pass on r06.

.. image:: images/r06_route.png

3 Sign-off run
==============

The whole sign-off command was run on a saved copy of this layout, rebuilt
from commit e01bbd8, whose flow inputs are those of b3225e4 (the rebuilt
layout had the same 141,797 cells and the same router slacks), with four
cores and ``--record``, in 69 minutes. It ended in SIGNOFF PASS: 28 checks
passed, and frozen, antenna, rebuilt, levels, faults and record had nothing
to judge. Excerpts of its report:

::

  PASS  slack        36 of 36 items passed
          setup/func/SS pass 0.010928 ns, ...u_axis.s3_slope_frac[5] to ...u_mul.tree_sum[22]/D
          hold/func/FF  pass 0.005139 ns, ...g_entry[1].data_q[247]/QN to ...data_q[226]/SI
  PASS  clocks       16 of 16 items passed
          port_skew/func/SS/clk pass 0.034345 ns (at most 0.034482), 0 of 1018 port registers over
  PASS  ir           2 of 2 items passed
          drop/VDD pass 1.5124 % (at most 2.5), 10.6 mV at u_ray_store.g_bank[0].g_field[1]
          drop/VSS pass 1.5757 % (at most 2.5), 11 mV at u_ray_store.g_bank[1].g_field[0]
  PASS  power        4 of 4 items passed        177.3 mW on test=workload, func, TT
  PASS  drc          3 of 3 items passed
          note: the deck ran on 104 of the die's 520 windows; --seed draws others
          note: 40702 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed        0 shorts, 0 of 143521 nets open
  PASS  coverage     3 of 3 items passed        lines 614 of 614, branches 309 of 310
  PASS  mutants      2 of 2 items passed        survivor 94 (control)
  SIGNOFF PASS bta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off command measures the skew of ``clk`` at 50.7 ps; the project's
clock report, which counts every register and macro clock pin midway
between its early and late arrival, gave 79.6 ps at SS, so that target was
still missed on this layout. The port registers of ``clk`` lie within
34.3 ps of their mean at SS, against 34.5 ps. Run r07 changed the clock
tree for the skew.

4 Not checked
=============

The macros have only a typical timing view, so every figure that involves
them is an estimate. The DRC deck runs on 104 of the die's 520 windows of
10 um, drawn by the sign-off command. The clock skew of ``clk`` at SS missed
its 60 ps target on this layout.
