=============================================
Seiana-BTA ray box-test array: run records
=============================================

.. ---------------------------------------------------------------------------
.. runs.rst    Table of layout runs of bta
.. ---------------------------------------------------------------------------

1 Runs
======

Every run below was made at full size (ROWS = 2, 18 macros) at 689.6 ps.
Timing is setup at SS 0.63 V 100 C in ``func``, with the 5% derates and the
20 ps setup uncertainty of the constraints. Placement rows use parasitics
estimated from placement, routed rows the router's own extraction at SS and
FF, and sign-off rows the sign-off command's extraction at every corner.
Hold, overflow and router DRC are not reached before routing (n/a). The
table lists each run.

===== ========= =========== ======== ======== ===== ======== ===== ========== =====================
Run   Commit    Stage       WNS (ps) TNS (ps) Hold  Overflow DRC   Area (um2) Cells (synth, placed)
===== ========= =========== ======== ======== ===== ======== ===== ========== =====================
r01   none      synthesis   -74      n/a      n/a   n/a      n/a   n/a        135,565
r02   6e17255   placement   +19.0    0        n/a   n/a      n/a   16,981     114,094, 126,621
r03   e8343da   placement   +15.9    0        n/a   n/a      n/a   17,076     114,963, 126,722
r04   22af22e   routed      +2.5     0        +0.9  0        0     20,869     114,963, 141,056
r04   22af22e   sign-off    -9.3     -9.3     met   n/a      n/a   20,869     114,963, 141,056
r05   10933d2   placement   +14.1    0        n/a   n/a      n/a   17,076     114,963, 127,541
r05   10933d2   routed      +7.5     0        +5.2  0        0     20,975     114,963, 141,788
r05   10933d2   sign-off    +10.9    0        +5.1  n/a      pass  20,788     114,963, 141,788
r06   b3225e4   routed      +7.5     0        +5.2  0        0     20,976     114,963, 141,797
r06   b3225e4   sign-off    +10.9    0        +5.1  n/a      pass  20,789     114,963, 141,797
r07   5c2bcf3   routed      +2.9     0        +1.3  0        0     20,833     114,963, 140,196
r07   5c2bcf3   sign-off    +9.1     0        +4.3  n/a      pass  20,646     114,963, 140,196
===== ========= =========== ======== ======== ===== ======== ===== ========== =====================

Area is the synthesized standard-cell area, and for r04 to r07 the routed
cell area. The sign-off rows give the sign-off command's cell area, which
leaves out fill, decap and tap cells. The macros add 14,348 um2. Cell
counts include the 18 macros. r01 was made on a working copy of the RTL
before its first commit, so it has no commit.

2 Records
=========

Each run that decided something has a record of its own: *Seiana-BTA run
r02: trial synthesis and first placement*, *Seiana-BTA run r03: placement
with the reduced ray row*, *Seiana-BTA run r04: clock tree, routing and
GDS*, *Seiana-BTA run r05: power grid, port buffers, ECO*, *Seiana-BTA run
r06: output port buffers, sign-off* and *Seiana-BTA run r07: SRAM clock
feeds, clock skew*. r07 starts from the placement of r06. The sign-off command keeps the
main figures of the last recorded whole run in ``runs/signoff.csv``, which
it writes itself.
