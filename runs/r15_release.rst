==============================================
Seiana-BTA run r15: release 1.1 sign-off
==============================================

.. ---------------------------------------------------------------------------
.. r15_release.rst    Record of the release run of bta 1.1
.. ---------------------------------------------------------------------------

1 Run
=====

r15 is the release run of release 1.1. A clean clone of commit 69b8cea,
made beside the project so that the command finds the locked limits, with
an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release``:
synthesis, the layout flow through the ECO stage and GDS, the whole sign-off
command with the release bars (``signoff run signoff/bta.toml -j 4
--release``, 51 minutes on 4 cores), and then the project's own checks. The
figure record that it compared with is the one that run r13 wrote with
``--record`` (*Seiana-BTA run r13: spare cells and input hold*).

The clone rebuilt the layout of r13 exactly: the routed DEF has the same
SHA-256 (015c472b...), and every figure of the command's report equals
r13's but the RTL simulation time. The picture of r13 therefore shows it.

2 Sign-off command
==================

The command's lines, in the order it printed them (notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 44 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 54 s
    PASS  placement    4 of 4 items passed, 77 s
    PASS  design       14 of 14 items passed, 93 s
    PASS  crossings    7 of 7 items passed, 157 s
    PASS  equiv        6 of 6 items passed, 254 s
    PASS  lvs          7 of 7 items passed, 356 s
    PASS  grid         7 of 7 items passed, 533 s
    PASS  coverage     3 of 3 items passed, 1157 s
    PASS  power        4 of 4 items passed, 1235 s
    PASS  electrical   13 of 13 items passed, 1244 s
    PASS  parasitics   3 of 3 items passed, 1248 s
    PASS  corners      11 of 11 items passed, 1249 s
    PASS  slack        36 of 36 items passed, 1250 s
    PASS  bench        16 of 16 items passed, 1281 s
    PASS  routing      6 of 6 items passed, 1487 s
    PASS  rtl          7 of 7 items passed, 1536 s
    PASS  ir           2 of 2 items passed, 1590 s
    PASS  macros       11 of 11 items passed, 1801 s
    PASS  gatesim      24 of 24 items passed, 2464 s
    PASS  constrained  19 of 19 items passed, 2756 s
    PASS  exceptions   3 of 3 items passed, 2756 s
    PASS  clocks       16 of 16 items passed, 2756 s
    PASS  sdc          21 of 21 items passed, 2757 s
    PASS  drc          3 of 3 items passed, 2899 s
    PASS  mutants      2 of 2 items passed, 3043 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bta: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared 16 figures with ``runs/signoff.csv`` and all lay
within 2%. The project's 12 own checks passed ("SIGN-OFF PASSED: the
command and 12 own checks"), and ``make handoff`` built the package of 40
files from the run, with the spare list and report.

3 Figures
=========

The main figures of the run are given below; each equals r13's.

============================== ================
Figure                         r15
============================== ================
setup at SS                    +13.7 ps
hold at FF                     +3.3 ps
port register skew             10.2 ps
IR drop, worst rail            1.74%
power, workload at TT          153.7 mW
cell area                      13,655 um2
placed cells (sign-off count)  87,199
coverage, lines and branches   100%, 99.4%
mutants, all and control       96.7%, 100%
============================== ================

4 Not checked
=============

The release run's DRC judged the command's own draw of 87 windows; the
further draws are in *Seiana-BTA run r14: DRC draws on the release 1.1
layout*, made on the same layout.
