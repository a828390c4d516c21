=======================================================
Seiana-BTA run r21: DRC draws on the release 2.0 layout
=======================================================

.. ---------------------------------------------------------------------------
.. r21_drc.rst    Record of the DRC draws on the release 2.0 layout
.. ---------------------------------------------------------------------------

1 Run
=====

The sign-off command checks DRC on 87 of the die's 432 windows of 10 um,
drawn anew with each seed. r21 ran the command's DRC group with 41 further
seeds on the GDS of run r20 (``build/pnr/final.gds``; the release run r22
rebuilt the same shapes), each in a folder of its own, with the command
line of ``make drc-samples`` at ``-j 2`` and five to seven side by side,
beside runs r20 and r22 and the CI run. Each took 22 to 27 minutes. ``make
drc-windows`` then located every window of the 42 draws and listed the
windows left.

2 Choice of seeds
=================

A draw depends on its seed and on the layout: the whole run's own draw on
the first release 2.0 layout (run r19) shared 72 of its 87 windows with
the same draw on release 1.1.
The windows of a seed can be read from the start of a run, where the
command cuts all 87 window layouts in about two minutes before it runs the
deck, so 107 draws (the whole run's and seeds 1 to 82, and 86, 87, 91, 92
and so on to 142) were started on the release 2.0 GDS, located once their
windows were cut, and stopped. Together they cut 390 windows. The seeds
were then run in the order of a greedy cover of those windows, and the
runs were stopped at the session's time limit with 41 seeds done. The
probing was done by hand with a short shell loop that is not part of the
project; ``make drc-samples`` repeats the chosen draws.

3 Draws
=======

Every draw passed, with markers only in the rules that stock blocks break
too, which the command counts and does not judge (12 rules, 32,237 to
38,368 markers a draw). The table gives each draw in the order of
``DRC_SEEDS`` with the windows that it added and the coverage of the die.

================ ======= =========== ==============
Draw             Windows New         Die covered
================ ======= =========== ==============
whole run (r20)  87      87          87 (20.1%)
seed 4           87      63          150 (34.7%)
seed 5           87      42          192 (44.4%)
seed 8           87      29          221 (51.2%)
seed 9           87      22          243 (56.2%)
seed 11          87      12          255 (59.0%)
seed 17          87      15          270 (62.5%)
seed 18          87      14          284 (65.7%)
seed 19          87      13          297 (68.8%)
seed 22          87      8           305 (70.6%)
seed 26          87      4           309 (71.5%)
seed 29          87      8           317 (73.4%)
seed 31          87      4           321 (74.3%)
seed 32          87      3           324 (75.0%)
seed 33          87      4           328 (75.9%)
seed 36          87      6           334 (77.3%)
seed 38          87      3           337 (78.0%)
seed 39          87      2           339 (78.5%)
seed 40          87      4           343 (79.4%)
seed 42          87      2           345 (79.9%)
seed 47          87      1           346 (80.1%)
seed 49          87      3           349 (80.8%)
seed 56          87      3           352 (81.5%)
seed 58          87      3           355 (82.2%)
seed 59          87      2           357 (82.6%)
seed 61          87      1           358 (82.9%)
seed 62          87      2           360 (83.3%)
seed 67          87      2           362 (83.8%)
seed 68          87      2           364 (84.3%)
seed 71          87      3           367 (85.0%)
seed 75          87      1           368 (85.2%)
seed 78          87      2           370 (85.6%)
seed 79          87      2           372 (86.1%)
seed 86          87      1           373 (86.3%)
seed 92          87      2           375 (86.8%)
seed 96          87      2           377 (87.3%)
seed 97          87      2           379 (87.7%)
seed 102         87      1           380 (88.0%)
seed 106         87      1           381 (88.2%)
seed 112         87      0           381 (88.2%)
seed 117         87      1           382 (88.4%)
seed 121         87      2           384 (88.9%)
================ ======= =========== ==============

The three draws of seeds 18, 19 and 49 each cut one window inside the
east ray-state macros (22,9, 22,12 and 22,7) that has no layer spanning
about one window both ways. ``scripts/drc_windows.py`` located these axis
by axis. On the 1,303 windows of ten draws that the two-axis rule locates,
the shapes alone gave the same window for 1,294 and a neighbouring column
for 9, so each of these three may lie one column off.

4 Windows left
==============

384 of the 432 windows were checked on the release 2.0 layout. ``make
drc-windows`` lists the 48 left (column, row from the lower left)::

    0,7 0,8 0,9 0,10 0,13 0,15 0,16 1,6 1,7 1,9 1,10 1,11
    1,15 4,5 4,6 4,7 4,9 4,17 5,8 11,4 15,2 15,3 15,4 15,7
    19,7 19,8 19,9 19,13 19,14 19,16 19,17 22,5 22,13 22,14 23,2 23,5
    23,6 23,7 23,8 23,9 23,10 23,11 23,12 23,13 23,14 23,15 23,16 23,17
    rc=0

- 41 were cut by none of the 107 probed draws. 40 of them lie more than
  half over SRAM macros (9 entirely), in the edge columns of the ray-state
  banks (columns 0, 1, 22 and 23), over the tmin/tmax macros (columns 15
  and 19) and over the node queue (columns 4 and 5); the draw favours
  windows with cells, as runs r14 and r17 found. Window 23,2, at the east
  edge below the bank columns, holds cells and was not cut either.
- 7 were cut by probed seeds whose draws were not run for lack of time:
  0,9 (seeds 14 and 65), 1,11 (50), 1,15 (44), 4,7 (48 and 76), 4,9 (107),
  15,4 (60, 69 and 91) and 19,13 (34 and 70).

``make drc-windows`` fails on a window left that ``DRC_WINDOWS_LEFT`` does
not name: with only three windows listed it stopped on 0,10 ("window 0,10
is not checked and not listed").
