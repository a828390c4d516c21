=====================================================
Seiana-BTA run r11: DRC on three further window draws
=====================================================

.. ---------------------------------------------------------------------------
.. r11_drc_samples.rst    Record of the seeded DRC runs on the r11 layout
.. ---------------------------------------------------------------------------

1 Runs
======

The sign-off command runs the kit's DRC deck on a sample of the die's
windows of 10 um, which it draws anew with ``--seed``. The whole sign-off run
of r11 (commit ae899d0) drew 87 of the die's 432 windows. Its DRC group was
run three more times on the same GDS, with seeds 1, 2 and 3, each into a
folder of its own (``make drc-samples``, commit of this record; ``-j 4``,
three runs side by side, 964 to 990 s each). Each run also held the GDS to
the database (``gds/wires``, ``gds/cells``), and all four passed: no marker
in a judged rule.

``scripts/drc_windows.py`` locates each window by its clipped layout and
counts the markers by rule. It fails on a run folder with no window layouts
and no marker list (seen on an empty folder, exit 1).

2 Windows covered
=================

The die of 231.660 x 178.200 um has 24 x 18 = 432 windows of 9.652 x
9.900 um.

============================ ======= ================ ============== ============
Run                          Windows Not covered      Covered so far Markers
                                     before
============================ ======= ================ ============== ============
r11 whole sign-off (default) 87      87               87 (20.1%)     32,678
seed 1                       87      53               140 (32.4%)    32,615
seed 2                       87      41               181 (41.9%)    33,788
seed 3                       87      27               208 (48.1%)    33,266
============================ ======= ================ ============== ============

The four draws together covered 208 of the 432 windows, 48.1% of the die.
Later draws found fewer new windows than independent uniform draws would
(about 69, 59 and 51 expected), so the command's draw is not uniform over
the die; 224 windows were never checked.

3 Markers by rule
=================

Every marker lies in a rule that stock blocks break too, which the command
counts and does not judge. The deck ran 258 rules in each run; a marker in
any other rule fails the check, and none was found.

=================== ======= ======= ======= =======
Rule                Default Seed 1  Seed 2  Seed 3
=================== ======= ======= ======= =======
GATE.ACTIVE.S.4     0       1       2       2
GATE.S.1            11      0       11      11
LIG.LISD.S.7        8       0       4       0
LIG.S.4-5           5,018   5,095   5,649   5,405
M1.S.2              5,091   5,173   5,728   5,488
M4.S.5              1,910   1,884   1,660   1,685
M5.S.5              760     761     732     756
V0.S.1              53      40      54      56
V1.S.4              0       0       8       0
V3.M4.AUX.2         4,948   4,836   4,957   4,945
V5.M6.AUX.2         13,772  13,738  13,852  13,772
V7.M8.AUX.2         1,107   1,087   1,131   1,146
Total               32,678  32,615  33,788  33,266
=================== ======= ======= ======= =======

The cell rules (GATE, LIG, V0, V1, M1) come from the kit's cells and their
abutment; M4.S.5 and M5.S.5 are wire rules that the technology LEF does not
give the router; the AUX rules are the via arrays of the supply grid.

4 Open
======

DRC has been run on 208 of the 432 windows; the other 224 were not checked
by the deck. The block is signed off on the command's own draw, which this
record does not replace.
