=============================================
Seiana-BTA ray box-test array: run records
=============================================

.. ---------------------------------------------------------------------------
.. runs.rst    Table of layout runs of bta
.. ---------------------------------------------------------------------------

1 Runs
======

Every run below was made at full size (18 macros) at 689.6 ps, but for the
routed rows of r23 to r26, which are timed at 625 ps, with the row
count that the table gives: r01 to r07 at two rows, which missed the planned
size, and r08 on at one row, the value in range nearest it. r13 on are
release 1.1, with 1,337 spare cells, which every cell count and area from
r13 on includes.
Timing is setup at SS 0.63 V 100 C in ``func``, with the 5% derates and the
20 ps setup uncertainty of the constraints. Placement rows use parasitics
estimated from placement, routed rows the router's own extraction at SS and
FF, and sign-off rows the sign-off command's extraction at every corner.
Hold, overflow and router DRC are not reached before routing (n/a). The
table lists each run.

===== ==== ========= =========== ======== ======== ===== ======== ===== ========== =====================
Run   Rows Commit    Stage       WNS (ps) TNS (ps) Hold  Overflow DRC   Area (um2) Cells (synth, placed)
===== ==== ========= =========== ======== ======== ===== ======== ===== ========== =====================
r01   2    none      synthesis   -74      n/a      n/a   n/a      n/a   n/a        135,565
r02   2    6e17255   placement   +19.0    0        n/a   n/a      n/a   16,981     114,094, 126,621
r03   2    e8343da   placement   +15.9    0        n/a   n/a      n/a   17,076     114,963, 126,722
r04   2    22af22e   routed      +2.5     0        +0.9  0        0     20,869     114,963, 141,056
r04   2    22af22e   sign-off    -9.3     -9.3     met   n/a      n/a   20,869     114,963, 141,056
r05   2    10933d2   placement   +14.1    0        n/a   n/a      n/a   17,076     114,963, 127,541
r05   2    10933d2   routed      +7.5     0        +5.2  0        0     20,975     114,963, 141,788
r05   2    10933d2   sign-off    +10.9    0        +5.1  n/a      pass  20,788     114,963, 141,788
r06   2    b3225e4   routed      +7.5     0        +5.2  0        0     20,976     114,963, 141,797
r06   2    b3225e4   sign-off    +10.9    0        +5.1  n/a      pass  20,789     114,963, 141,797
r07   2    5c2bcf3   routed      +2.9     0        +1.3  0        0     20,833     114,963, 140,196
r07   2    5c2bcf3   sign-off    +9.1     0        +4.3  n/a      pass  20,646     114,963, 140,196
r08   1    ed55fe5   placement   +16.6    0        n/a   0        n/a   10,679     69,250, 80,580
r08   1    ed55fe5   placement   +17.5    0        n/a   0        n/a   10,679     69,250, 79,039
r09   1    5c8757d   routed      +0.2     0        +9.4  0        0     13,693     69,250, 92,740
r09   1    5c8757d   sign-off    +9.0     0        +7.7  n/a      pass  13,520     69,232, 86,806
r10   1    bd8b7c1   routed      +20.3    0        +8.2  0        0     13,777     69,057, 92,128
r10   1    bd8b7c1   sign-off    stopped  n/a      n/a   n/a      n/a   n/a        electrical check failed
r11   1    ae899d0   routed      +12.9    0        +6.6  0        0     13,622     69,057, 91,605
r11   1    ae899d0   sign-off    +18.0    0        +5.8  n/a      pass  13,449     69,039, 85,671
r12   1    98a333c   release     +18.0    0        +5.8  n/a      pass  13,449     69,039, 85,671
r13   1    18f1694   routed      +8.3     0        +4.2  0        0     13,828     69,057, 93,133
r13   1    18f1694   sign-off    +13.7    0        +3.3  n/a      pass  13,655     69,039, 87,199
r15   1    69b8cea   release     +13.7    0        +3.3  n/a      pass  13,655     69,039, 87,199
r16   1    a3e3032   change      +13.7    0        +3.3  n/a      pass  13,655     69,108, 87,199
r18   1    194f488   release     +13.7    0        +3.3  n/a      pass  13,655     69,108, 87,199
r19   1    cc81872   sign-off    +5.9     0        +8.1  n/a      pass  13,846     69,055, 89,212
r20   1    42ab0d4   routed      +10.9    0        +7.3  0        0     13,970     69,167, 94,483
r20   1    42ab0d4   sign-off    +16.1    0        +6.9  n/a      pass  13,797     69,167, 88,549
r22   1    e8f900f   release     +16.1    0        +6.9  n/a      pass  13,797     69,167, 88,549
r23   1    19c1b0d   routed      -26.5    n/a      +6.2  n/a      0     14,157     69,117, 95,345
r24   1    0848298   placement   +16.1    0        n/a   n/a      n/a   10,698     69,856, n/a
r24   1    0848298   routed      +3.7     0        +5.7  n/a      0     14,113     69,856, 96,972
r25   1    92370e7   routed      +7.6     0        +6.0  n/a      0     14,320     69,645, 97,889
r25   1    92370e7   sign-off    +74.6    0        +5.5  n/a      pass  14,147     69,627, 97,889
r26   1    91128f1   routed      +7.4     0        +5.0  n/a      0     14,322     69,645, 97,942
r26   1    91128f1   sign-off    +68.0    0        +4.7  n/a      pass  14,149     69,627, 97,942
===== ==== ========= =========== ======== ======== ===== ======== ===== ========== =====================

Area is the synthesized standard-cell area, and for r04 to r07 and r09 to
r11 the routed cell area, fill left out. From r09 on the routed row gives the
router's timing after the ECO stage, and the cell counts leave the macros
out. The two r08 rows are the edge columns and the north blocks, with
the overflow of a trial global route; their placed counts leave the macros
out. The sign-off rows give the sign-off command's cell area, which
leaves out fill, decap and tap cells. The change row of r16 is the sign-off
run of release 1.2's metal-only change on the layout of r13, and its
synthesized count is that of the 1.2 RTL, against which it is proved. r19
and r20 are release 2.0: r19 gated the SRAM clocks alone and its sign-off
run failed three checks (run r19), r20 added the child-lane enables. Their
commit is that of the RTL; the flow scripts are those of bce0a92. The
macros add 14,348 um2. Cell
counts of r01 to r07 include the 18 macros. r01 was made on a working copy of the RTL
before its first commit, so it has no commit.

2 Records
=========

Each run that decided something has a record of its own: *Seiana-BTA run
r02: trial synthesis and first placement*, *Seiana-BTA run r03: placement
with the reduced ray row*, *Seiana-BTA run r04: clock tree, routing and
GDS*, *Seiana-BTA run r05: power grid, port buffers, ECO*, *Seiana-BTA run
r06: output port buffers, sign-off*, *Seiana-BTA run r07: SRAM clock feeds,
clock skew*, *Seiana-BTA run r08: one ray row, macro arrangements* and
*Seiana-BTA runs r09 to r11: one-row routing, ECO stage, sign-off*,
*Seiana-BTA run r11: DRC on three further window draws*, *Seiana-BTA
run r12: release 1.0 sign-off* and, for release 1.1, *Seiana-BTA run r13:
spare cells and input hold*, *Seiana-BTA run r14: DRC draws on the release
1.1 layout* and *Seiana-BTA run r15: release 1.1 sign-off*, and for
release 1.2 *Seiana-BTA run r16: release 1.2 change in metal only*,
*Seiana-BTA run r17: DRC over the changed windows* and *Seiana-BTA run r18:
release 1.2 sign-off*, and for release 2.0 *Seiana-BTA run r19: power
record and SRAM clock gating*, *Seiana-BTA run r20: release 2.0 layout
and sign-off*, *Seiana-BTA run r21: DRC draws on the release 2.0 layout*
and *Seiana-BTA run r22: release 2.0 sign-off*, and for release 3.0
*Seiana-BTA run r23: endpoint profile at 625 ps and the first 3.0 flow*
and *Seiana-BTA run r24: release 3.0 RTL and the first layout at 625 ps*,
and for the mends of the register port and the node queue *Seiana-BTA runs
r25 and r26: the register-port and node-queue mends*. r22 rebuilt the layout of
r20 from a clean clone, with the same routed DEF. r15 rebuilt the
layout of r13 from a clean clone, with the same routed DEF. r12 rebuilt the layout of r11 from a clean
clone, with the same routed DEF, and ran the command with its release bars. r07
starts from the placement of r06, and r09 from that of r08. The sign-off command keeps the
main figures of the last recorded whole run of each configuration (``bta``,
now run r26, ``bta_1600``, run r26, and ``bta_eco``, run r16) in
``runs/signoff.csv``, which it writes itself. The r25 sign-off row is the
command's ``bta`` run, which failed its IR check, and the r26 one the
``bta`` run that passed; ``bta_1600`` read +3.4 ps at 625 ps on r26.
