=====================================================
Seiana-BTA run r08: one ray row, macro arrangements
=====================================================

.. ---------------------------------------------------------------------------
.. r08_floorplan.rst    Record of run r08, two macro arrangements at one row
.. ---------------------------------------------------------------------------

1 Run
=====

r08 is the first run at one ray row (``ROWS`` = 1, RTL commit 082294b). It
synthesized the block, took the outline from that netlist and placed it
twice, once with each macro arrangement that fits the new outline, to choose
between them before the clock tree. Both placements used the same netlist,
pins, power grid and flow scripts; only the macro script's arrangement
differed (``MACRO_ARRANGEMENT`` = ``edge`` and ``north``). The figures come
from ``make arrangement-report`` on each placed database.

2 Size
======

Synthesis gave 69,250 cells (17,384 registers), 10,679 um2 of standard
cells with the node tags and groups, and 24,721 um2 with the 18 macros,
against 114,963 cells at two rows (run r03). The floorplan script sized the
core to 228.852 x 176.040 um (62.12% starting utilization) and the die to
231.660 x 178.200 um. Placement, with scan, port buffers and repair, gave
80,580 cells with the edge columns and 79,039 with the north blocks, against
the planned 84,000.

3 Arrangements
==============

Four stacked fields take 169 um of the 176 um core height, so the column of
four at each edge used at two rows no longer leaves a pin band. Two
arrangements fit the new outline:

* Edge columns: fields 0 to 2 of banks 0 and 2 in two columns of three at
  the west edge and those of banks 3 and 1 at the east edge, the four
  tmin/tmax macros as a 2 x 2 block at the south centre and the node queue
  as a column of two macros beside it.
* North blocks: each bank as two columns of two fields, the four blocks
  across the north half in two pairs with a channel between, and the node
  queue back to back at the south centre.

.. image:: images/r08_edge_place.png
   :width: 48%

.. image:: images/r08_north_place.png
   :width: 48%

The pictures show the edge columns (left) and the north blocks (right)
after placement.

The report measures the read cycle from each ray-state macro (setup slack at
SS, parasitics estimated from placement), the half-perimeter of the nets on
the ray-load path and of the macros' read data, and a global route of the
placed cells that is not saved.

::

  edge columns, worst setup slack (ps) from each ray-state macro
    bank     field 0   field 1   field 2   field 3     worst
    0          301.6     285.8     208.4     315.6     208.4
    1          241.5     196.4     276.6     303.5     196.4
    2          353.1     322.6     250.2     334.3     250.2
    3          302.9     265.5     305.2     338.0     265.5
    worst      241.5     196.4     208.4     303.5

  north blocks
    bank     field 0   field 1   field 2   field 3     worst
    0          233.7     238.4     236.5     304.4     233.7
    1          185.8     205.9     204.4     250.7     185.8
    2          304.8     296.7     325.7     352.1     296.7
    3          284.6     274.0     300.0     324.0     274.0
    worst      185.8     205.9     204.4     250.7

The table compares the rest.

=================================== ================= =================
Figure                              Edge columns      North blocks
=================================== ================= =================
Placed cells                        80,580            79,039
Placed setup WNS (all paths)        +16.6 ps          +17.5 ps
Read cycle, worst macro             196.4 ps          185.8 ps
Read cycle, tmin/tmax field         303.5 ps          250.7 ps
Load pin registers, 256 nets        1,336 um          6,139 um
Load channel registers, 512 nets    1,812 um          5,973 um
Macro write data, 1,024 nets        52,483 um         35,637 um
Macro read data, 1,024 nets         86.9 / 204.5 um   85.1 / 176.3 um
  (mean / longest)
Global route usage                  20.9%             20.0%
Overflow, in channels / elsewhere   0 / 0             0 / 0
=================================== ================= =================

4 Choice
========

The edge columns are kept. Both arrangements route without overflow in the
channels and over the row, so congestion does not decide. The read cycle,
which the architecture fixes to one cycle and which rests on the macros'
typical-only view, has 10.6 ps more slack at its worst macro and 53 ps more
in the tmin/tmax field, whose interval logic closes the row's latest paths.
The north blocks save about 8 mm of ray-load wire, which costs no timing,
since the load data are registered twice on the way to the banks.

The slack of the read cycle at placement is about 190 ps in both. The
estimate has ideal clocks and no routing detour, so it only ranks the two
arrangements.

5 Not checked
=============

The comparison ran at placement only. Neither arrangement was taken through
the clock tree or routing, so the figures above are estimates, and the
macros have a typical timing view only.
