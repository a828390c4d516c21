=======================================================
Seiana-BTA run r14: DRC draws on the release 1.1 layout
=======================================================

.. ---------------------------------------------------------------------------
.. r14_drc_samples.rst    Record of the seeded DRC runs on the r13 layout
.. ---------------------------------------------------------------------------

1 Runs
======

The sign-off command runs the kit's DRC deck on a sample of the die's
windows of 10 um, which it draws anew with ``--seed``. The whole sign-off
run of r13 drew 87 of the die's 432 windows. Its DRC group was run twelve
more times on the same GDS (routed DEF 015c472b...), with seeds 1 to 12,
each into a folder of its own, with the command line that ``make
drc-samples`` uses (``signoff run signoff/bta.toml -j 4 --only drc --seed N
--out build/signoff/drc_seedN``). They were started by hand, one to three
side by side, beside the sign-off runs r13 and r15, so that they did not
wait for a run folder; ``make drc-samples`` runs the same draws three at a
time after a whole run. Each took 772 to 977 s and 3.4 GB at most. Every run
held the GDS to the database and passed: no marker in a judged rule.

The stopping rule ends the draws when three in a row add no window. Draw
10 added none, but draws 11 and 12 added 2 and 3, so the rule did not stop
them and the twelve draws were all made. ``scripts/drc_windows.py``, run
on the thirteen folders (``build/drc_windows.log``), gives the table.

2 Windows covered
=================

The die of 231.660 x 178.200 um has 24 x 18 = 432 windows of 9.652 x
9.900 um.

============================ ======= =========== ============== ========
Draw                         Windows New windows Covered so far Markers
============================ ======= =========== ============== ========
r13 whole sign-off (default) 87      87          87 (20.1%)     33,524
seed 1                       87      52          139 (32.2%)    32,220
seed 2                       87      42          181 (41.9%)    33,779
seed 3                       87      29          210 (48.6%)    32,643
seed 4                       87      23          233 (53.9%)    32,405
seed 5                       87      15          248 (57.4%)    33,047
seed 6                       87      11          259 (60.0%)    31,520
seed 7                       87      14          273 (63.2%)    34,106
seed 8                       87      11          284 (65.7%)    30,930
seed 9                       87      6           290 (67.1%)    30,887
seed 10                      87      0           290 (67.1%)    32,452
seed 11                      87      2           292 (67.6%)    35,936
seed 12                      87      3           295 (68.3%)    32,478
============================ ======= =========== ============== ========

The thirteen draws covered 295 of the 432 windows, 68.3% of the die; 137
were never checked. The draw favours the windows with standard cells:
measured against the macros' outlines, 47 of the unchecked windows lie at
least 90% over a macro, 72 partly over one, and 18 over standard cells
alone. Those 18 are, as column and row from the lower left: 0,0 0,1 0,3
0,4 1,1 7,17 8,11 8,17 14,16 16,10 16,17 17,14 17,15 17,16 21,14 23,0 23,1
23,3. The full list of the 137 is in ``build/drc_windows.log``, made again
by the command above.

3 Markers by rule
=================

Every marker lies in a rule that stock blocks break too, which the command
counts and does not judge; a marker in any other rule fails the check, and
none was found. The table gives each rule's count over the thirteen draws.

=================== ============ ======== ======== =========
Rule                Draws with   Fewest   Most     Total
                    markers
=================== ============ ======== ======== =========
GATE.ACTIVE.S.4     10           0        4        23
GATE.S.1            13           11       77       517
LIG.LISD.S.7        13           80       162      1,478
LIG.S.4-5           13           4,949    5,994    70,384
M1.S.2              13           5,002    6,114    71,480
M4.S.5              13           1,563    1,948    22,203
M5.S.5              13           533      866      8,808
V0.S.1              13           61       105      1,017
V1.S.4              6            0        8        48
V3.M4.AUX.2         13           4,822    5,048    64,544
V5.M6.AUX.2         13           11,305   14,607   170,862
V7.M8.AUX.2         13           1,084    1,148    14,563
=================== ============ ======== ======== =========

These are the rules of the release 1.0 draws (*Seiana-BTA run r11: DRC on
three further window draws*).

4 Not checked
=============

137 windows, 18 of them over standard cells only, were never checked by
any draw. The spare clusters lie in windows with standard cells, but no
record ties each cluster to a checked window.
