=======================================================
Seiana-BTA run r03: placement with the reduced ray row
=======================================================

.. ---------------------------------------------------------------------------
.. r03_place.rst    Record of run r03 and the ROWS trial
.. ---------------------------------------------------------------------------

1 Run
=====

r03 took commit e8343da, whose ray row reports a saturated entry as minus
infinity and has no unreachable subtractor logic, through the same flow as
run r02. It is the layout that the README's figures come from.

2 Results
=========

Synthesis gave 114,963 cells (17,076 um2 of standard cells, 24,404
registers, 3.8% SLVT) and met the clock by 11 ps by its estimate. The
starting utilization came out at 61.88%.

Global placement, before the scan stitching and the repair, read -628.8 ps.
Those paths are the unbuffered nets that synthesis leaves to layout (42 nets
drive 65 register pins or more, such as the ray-load slot that fans out to
every bank's write queue). Repair buffered them and left every path met:

::

  worst slack max 15.95
  tns max 0.00
  16.0 g_row[1].u_row.g_axis[0].u_axis.y_three[3] -> g_row[1].u_row.g_child[0].g_axis[0].u_slab.s10_low[27]
  17.4 g_row[1].u_row.g_child[3].g_axis[2].u_slab.q_near[6] -> ...u_slab.s10_low[24]
  18.2 g_row[0].u_row.g_axis[1].u_axis.s3_slope_frac[9] -> ...u_mul.tree_sum[25]

The table compares r03 with run r02.

=============================== ========== ==========
Figure                          r02        r03
=============================== ========== ==========
synthesized cells               114,094    114,963
standard-cell area (um2)        16,981     17,076
placed cells                    126,621    126,722
WNS after placed repair (ps)    +19.0      +15.9
TNS (ps)                        0          0
SLVT share as placed            n/a        11.97%
=============================== ========== ==========

The SLVT share was read from the placed netlist by the project's Vt script.
The floorplan check passed, and the three DFM counts were zero.

3 ROWS trial
============

The same RTL with ``ROWS`` = 1 synthesized to 69,250 cells (17,384
registers, 24,722 um2 with the macros), met the clock by 2 ps by the estimate,
and was not placed. It would come nearer to the planned 84,000 placed cells
than ``ROWS`` = 2, but gives 64 cycles per node, twice the limit. ``ROWS``
stays at 2, and the size is listed as missed in the README.

4 Not checked
=============

No clock tree, routing, hold, fast corner or IR drop. Timing rests on
estimated parasitics and on the typical-only macro model with a 10% derate.

.. image:: images/r03_place.png
