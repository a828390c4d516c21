===================================================
Seiana-BTA run r17: DRC over the changed windows
===================================================

.. ---------------------------------------------------------------------------
.. r17_drc_eco.rst    Record of the DRC draws on the release 1.2 layout
.. ---------------------------------------------------------------------------

1 Run
=====

The sign-off command checks DRC on 87 of the die's 432 windows of 10 um.
Release 1.2 changes the wiring of 48 nets, whose old and new wiring crosses
41 windows (``scripts/eco_windows.py``), and each of them must be checked
on the changed layout. r17 ran the command's DRC group with seven seeds on
the GDS of run r16 (``build/eco_pnr/final.gds``), each in a folder of its
own, and listed every changed window with the draw that checked it. The
draws were started by hand, two or three side by side beside other runs,
with the command line of ``make drc-eco``; each took 15 to 17 minutes.

2 Choice of seeds
=================

The first probes showed that a draw depends on its seed and the die alone:
seed 1 cut the same 87 windows on the 1.1 and the 1.2 layout, and so did
the whole run's own draw. The windows of a seed can therefore be read from
the start of a run, where the command cuts all 87 window layouts in about
two minutes before it runs the deck. Seeds 13 to 160 were started, located
once their windows were cut, and stopped; seeds 1 to 12 were known from run
r14. The whole run's draw covers 9 of the 41 windows. A greedy choice, kept
to the seeds 4, 5, 28 and 41 already started, gave seven seeds that cover
the other 32.

Window 17,16, crossed only by the moved STATUS term ``_020467_``, holds
fill and five cells, and no seed up to 159 draws it; seed 160 is the first.
The draw favours windows with cells, as run r14 found. Because a window
like it could stay out of reach, ``make drc-eco-window`` runs the kit's
deck on a clip of a named window from the 1.1 and the 1.2 GDS and fails on
any marker of the change that the base lacks. It ran once on window 17,16
(both clips: 2 ACTIVE.LUP.1 at the cut edge and 56 V3.M4.AUX.2, no new
marker) and was seen to fail on a square of M4 under the width rule
(``make check-bad-drc-window``: M4.W.1 and M4.W.5). It was not needed in
the end: seed 160's draw checked the window.

The probing was done by hand with a short shell loop that is not part of
the project; ``make drc-eco`` repeats only the chosen draws. Each stopped
run left its window layouts (about 1 GB a seed), which filled the disk once
and stopped the probes at seed 76 until their folders were removed.

3 Draws
=======

Every draw passed, with markers only in the rules that stock blocks break
too, which the command counts and does not judge. The table gives each draw
with the changed windows it checked first and the coverage of the die.

===================== ======= ============== ============ ==============
Draw                  Windows Changed, first New windows  Die covered
===================== ======= ============== ============ ==============
whole run (r16)       87      9              87           87 (20.1%)
seed 4                87      8              63           150 (34.7%)
seed 5                87      3              40           190 (44.0%)
seed 28               87      9              30           220 (50.9%)
seed 41               87      5              20           240 (55.6%)
seed 79               87      4              13           253 (58.6%)
seed 102              87      2              14           267 (61.8%)
seed 160              87      1              9            276 (63.9%)
===================== ======= ============== ============ ==============

The windows that the changed nets cross are listed below with the draw that
checked each first, as ``scripts/eco_windows.py`` printed them (nets are
the count of changed nets in the window).

::

    window   nets  checked by
    13,16      2  seed 4      17,8      12  seed 28
    13,17      2  seed 5      17,9      17  seed 28
    14,16      2  seed 41     17,10      6  whole run
    15,16      2  seed 4      17,11      8  seed 4
    16,8      10  seed 4      17,12      3  seed 79
    16,9       7  whole run   17,13      1  seed 79
    16,10      1  seed 41     17,14      1  seed 28
    16,11      3  whole run   17,15      1  seed 102
    16,12      4  seed 5      17,16      1  seed 160
    16,13      1  whole run   18,4       1  seed 41
    16,14      1  seed 28     18,5       1  seed 28
    16,15      1  whole run   18,6       5  seed 4
    16,16      2  seed 102    18,7       6  seed 79
    17,0       1  seed 4      18,8      15  seed 28
    17,1       1  whole run   18,9      17  seed 28
    17,2       1  whole run   18,10      5  seed 79
    17,3       1  whole run   18,11      4  seed 41
    17,4       1  seed 28     19,4       1  seed 41
    17,5       1  seed 4      19,9       1  seed 5
    17,6       2  whole run   20,9       1  seed 4
    17,7       2  seed 28

    changed windows   41
    checked           41
    not checked       0
    ECO WINDOWS: all 41 checked

4 Not checked
=============

Over the whole die the eight draws checked 276 of the 432 windows; 156
were never checked on the changed layout, none of them crossed by a
changed net. Run r14 checked 295 windows of the 1.1 layout, whose wiring
outside the 41 windows is the same.
