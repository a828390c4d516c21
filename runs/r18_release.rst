==============================================
Seiana-BTA run r18: release 1.2 sign-off
==============================================

.. ---------------------------------------------------------------------------
.. r18_release.rst    Record of the release run of bta 1.2
.. ---------------------------------------------------------------------------

1 Run
=====

r18 is the release run of release 1.2. A clean clone of commit 194f488,
made beside the project so that the command finds the locked limits, with
an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release``:
synthesis and the layout flow of release 1.1 through the ECO stage and GDS,
the patched copy and its synthesis, the budget, the metal-only change and
its GDS, the whole sign-off command on ``bta_eco`` with the release bars
(``signoff run signoff/bta_eco.toml -j 4 --release``, 57 minutes on 4
cores, beside other runs), and then the project's 15 own checks of release
1.2. The whole target took 80 minutes. The figure record that it compared
with is the one that run r16 wrote with ``--record`` (*Seiana-BTA run r16:
release 1.2 change in metal only*).

The clone rebuilt both layouts exactly. The routed DEF of release 1.1 has
the same SHA-256 as runs r13 and r15 (015c472b...), and the changed DEF
the same as r16's (3a72495b...). The GDS files differ from r16's only by
their time stamps, and each run judged its own. The pictures of r16
therefore show this layout.

2 Sign-off command
==================

The command's lines, in the order it printed them (notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 65 s
    PASS  structure    7 of 7 items passed, 81 s
    PASS  placement    4 of 4 items passed, 98 s
    PASS  grid         7 of 7 items passed, 142 s
    PASS  design       14 of 14 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 330 s
    PASS  frozen       7 of 7 items passed, 350 s
    PASS  crossings    7 of 7 items passed, 489 s
    PASS  lvs          7 of 7 items passed, 570 s
    PASS  power        4 of 4 items passed, 890 s
    PASS  macros       11 of 11 items passed, 1066 s
    PASS  ir           2 of 2 items passed, 1101 s
    PASS  parasitics   3 of 3 items passed, 1117 s
    PASS  electrical   13 of 13 items passed, 1117 s
    PASS  slack        36 of 36 items passed, 1120 s
    PASS  corners      11 of 11 items passed, 1120 s
    PASS  rtl          7 of 7 items passed, 1281 s
    PASS  bench        16 of 16 items passed, 1483 s
    PASS  routing      6 of 6 items passed, 1678 s
    PASS  coverage     3 of 3 items passed, 1815 s
    PASS  exceptions   3 of 3 items passed, 2915 s
    PASS  constrained  19 of 19 items passed, 2916 s
    PASS  clocks       16 of 16 items passed, 2916 s
    PASS  sdc          21 of 21 items passed, 2917 s
    PASS  gatesim      24 of 24 items passed, 3009 s
    PASS  drc          3 of 3 items passed, 3276 s
    PASS  mutants      2 of 2 items passed, 3414 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bta_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared 16 figures with ``runs/signoff.csv`` and all lay
within 2%. The project's 15 own checks passed ("SIGN-OFF PASSED: the
command and 15 own checks"), among them the hand-off check of the package
that the run made (40 files in ``build/handoff_1.2``), the bench runs of the
change on both releases, and both proofs of the changed netlist.

3 Figures
=========

The main figures of the run are given below; each equals r16's.

============================== ================
Figure                         r18
============================== ================
setup at SS                    +13.7 ps
hold at FF                     +3.3 ps
port register skew             10.2 ps
IR drop, worst rail            1.74%
power, workload at TT          153.75 mW
cell area                      13,655 um2
placed cells (sign-off count)  87,199
cells changed                  none added, removed, resized or moved
nets rerouted                  48
coverage, lines and branches   100%, 99.4%
mutants, all and control       96.7%, 100%
============================== ================

4 Not checked
=============

The release run's DRC judged the command's own draw of 87 windows; the
draws over every window that the change crosses are in *Seiana-BTA run r17:
DRC over the changed windows*, made on the same layout. At a release the
extra bench of the idle and counters runs does not count in the command,
so those two runs were judged by ``make eco-bench`` and ``make
eco-bench-base`` only.
