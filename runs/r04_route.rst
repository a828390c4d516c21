==================================================
Seiana-BTA run r04: clock tree, routing and GDS
==================================================

.. ---------------------------------------------------------------------------
.. r04_route.rst    Record of run r04, the first routed layout
.. ---------------------------------------------------------------------------

1 Run
=====

r04 took commit 22af22e from the placed design of run r03 through the clock
tree, timing repair at SS and FF, global and detailed routing, fill and the
GDS merge. It is the first routed layout of the block.

2 Routing faults and their fixes
================================

The first detailed routes left markers that came from the floorplan and the
grid, not from congestion, so two earlier stages were changed.

* The four field macros of a bank were stacked with no gap, and the router
  could not reach the lowest read-data pin of each (18 markers). A gap of
  one row took the pins off their M4 tracks and stopped detailed routing on
  pins with no access point. The macros now stand 0.288 um apart, one row
  rounded up to whole M4 tracks.
* The grid's via-stack pads on M6 and M7 were below the layers' minimum area
  (6,408 markers), and then too close to the reserved tracks (1,599 spacing
  markers). The M6 pads were lengthened along their track, the two M7 pads of
  a crossing were joined, and the V6 and V7 cuts were put on the M7 track.

The first clock tree needed 22,554 hold buffers, because the scan chains
ordered by location joined registers on far branches of the tree. Ordering
the chains again along the tree in the clock-tree stage cut that to 9,024.

3 Results
=========

The routed design has no router marker, wiring fault or antenna violation.
Timing is from the router's extraction, at SS and FF. The table follows the
design from stage to stage.

=========================== ============== ========= ========= ======== =========
Stage                       Setup WNS/TNS  Hold WNS  Overflow  DRC      Cells
=========================== ============== ========= ========= ======== =========
place                       +15.5 / 0      n/a       n/a       n/a      126,693
clock tree (estimated)      -6.9 / -11.9   +6.2      n/a       n/a      139,749
global route, after repair  +0.9 / 0       +8.0      0         n/a      141,056
routed, extracted           +2.5 / 0       +0.9      0         0        141,056
=========================== ============== ========= ========= ======== =========

Global routing saw 5,416 overflows on its first routes, which its later
passes removed. The cell area after routing is 20,869 um2, with 20.9% SLVT
cells.

The clock report, one corner per session on the routed wires, gave the
figures below (times in ps).

======= ======= ====== ===== ===== =====
Clock   Corner  Sinks  Mean  Min   Max
======= ======= ====== ===== ===== =====
clk     SS      24,376 371.1 351.0 396.5
clk     TT      24,376 270.8 253.8 287.2
clk     FF      24,376 213.8 198.6 227.4
clk_reg SS      46     376.2 375.2 377.7
clk_reg TT      46     272.8 271.7 275.1
clk_reg FF      46     212.9 211.6 214.8
======= ======= ====== ===== ===== =====

The skew of ``clk`` is 45.5 ps at SS, within 60 ps. Its mean insertion delay
is 9 ps under the 380 ps target, because the root delay was chosen on the
placement estimate. The SRAM clock pins arrive 12 ps before the register mean
on average, short of the 20 ps aimed for, because the channels beside the
banks hold mostly gated branches.

All three DFM counts are zero on the routed database: 812 trunk nets with no
wire off M5 and M6, no padding violation among 60,391 padded cells, and no
shape on a reserved track. The routed netlist was proved equal to the RTL in
45 s, and the scan shift and the reset X check pass on it.

4 Not checked
=============

The router's extraction leaves +2.5 ps of setup and +0.9 ps of hold, which
is too little margin to rest on. The whole sign-off run on this layout is
recorded with the README's figures. The macros have only a typical timing
view, so every figure that involves them is an estimate.

.. image:: images/r04_route.png

5 Sign-off run
==============

The whole sign-off command was run on a saved copy of this layout with four
cores. Its report, as far as it had come when this record was made, read as
below. The rows it marks as stale were open items that this layout closed,
and have been taken off the open list.

::

  PASS  size         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  coverage     3 of 3 items passed
  PASS  bench        16 of 16 items passed
  OPEN  structure    fail unread_input: 29 unread inputs (reg_wdata[10] and more)
  OPEN  crossings    fail unlisted/func: 212 crossings with no [[crossing]] entry
  OPEN  electrical   fail port_buffers: 10 ports meet logic with no buffer or pad between
  OPEN  slack        fail setup/func/SS: -0.009312 ns, ray_valid to u_ray_store.u_load_gate.u_icg/ENA
  stale rows (check passed): antenna, placement, equiv, lvs, grid, parasitics, corners, rtl, macros, power

The setup miss is the enable of the clock gate of the ray-load registers,
which comes from the ``ray_valid`` pin register through the gate's enable
logic; the router's extraction read it a few ps on the passing side. The
unbuffered ports feed logic straight from the pin, which the sign-off
command does not allow. The unread inputs are the write-data bits above the
register fields, and the crossings are the register port's handshake and
held bundles; both were answered by configuration entries after the run.
