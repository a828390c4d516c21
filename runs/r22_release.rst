==============================================
Seiana-BTA run r22: release 2.0 sign-off
==============================================

.. ---------------------------------------------------------------------------
.. r22_release.rst    Record of the release run of bta 2.0
.. ---------------------------------------------------------------------------

1 Run
=====

r22 is the release run of release 2.0. A clean clone of commit e8f900f,
made beside the project so that the command finds the locked limits, with
an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release``:
synthesis and the layout flow through the ECO stage and GDS (7 minutes on
4 threads), the whole sign-off command with the release bars (``signoff run
signoff/bta.toml -j 4 --release``, 47 minutes on 4 cores, beside DRC draws),
and then the project's 13 own checks of release 2.0. The whole target took
69 minutes. The figure record that it compared with is the one that run
r20 wrote with ``--record`` (*Seiana-BTA run r20: release 2.0 layout and
sign-off*).

The clone rebuilt the layout exactly: the routed DEF has the same SHA-256
as run r20's (7076e1af...). The GDS files differ from r20's only by their
time stamps, and each run judged its own. The picture of r20 therefore
shows this layout.

2 Sign-off command
==================

The command's lines, in the order it printed them (notes left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 35 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 46 s
    PASS  placement    4 of 4 items passed, 68 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  grid         7 of 7 items passed, 150 s
    PASS  crossings    7 of 7 items passed, 150 s
    PASS  lvs          7 of 7 items passed, 346 s
    PASS  equiv        6 of 6 items passed, 646 s
    PASS  electrical   13 of 13 items passed, 829 s
    PASS  parasitics   3 of 3 items passed, 833 s
    PASS  corners      11 of 11 items passed, 834 s
    PASS  slack        36 of 36 items passed, 835 s
    PASS  coverage     3 of 3 items passed, 988 s
    PASS  bench        16 of 16 items passed, 988 s
    PASS  rtl          7 of 7 items passed, 1067 s
    PASS  power        4 of 4 items passed, 1175 s
    PASS  routing      6 of 6 items passed, 1280 s
    PASS  ir           2 of 2 items passed, 1465 s
    PASS  macros       11 of 11 items passed, 1498 s
    PASS  gatesim      24 of 24 items passed, 2572 s
    PASS  exceptions   3 of 3 items passed, 2578 s
    PASS  constrained  19 of 19 items passed, 2578 s
    PASS  clocks       16 of 16 items passed, 2579 s
    PASS  sdc          21 of 21 items passed, 2579 s
    PASS  drc          3 of 3 items passed, 2697 s
    PASS  mutants      2 of 2 items passed, 2804 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bta: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared 16 figures with ``runs/signoff.csv`` and all lay
within 2%. The project's 13 own checks passed ("SIGN-OFF PASSED: the
command and 13 own checks"), among them the hand-off check of the package
that the run made (``build/handoff_2.0``), the equivalence of the routed
netlist to the RTL and the power report.

3 Figures
=========

The main figures of the run are given below; each equals r20's.

============================== ================
Figure                         r22
============================== ================
setup at SS                    +16.1 ps
hold at FF                     +6.9 ps
port register skew             14.4 ps
IR drop, worst rail            1.92%
power, workload at TT          89.54 mW
cell area                      13,797 um2
placed cells (sign-off count)  88,549
coverage, lines and branches   100%, 99.4%
mutants, all and control       96.7%, 95.0%
============================== ================

4 Not checked
=============

The release run's DRC judged the command's own draw of 87 windows; the
further draws are in *Seiana-BTA run r21: DRC draws on the release 2.0
layout*, made on r20's GDS, whose shapes are the same. The gating bench
(``make bench-gating``) is not part of the command; CI runs it.
