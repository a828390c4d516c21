===============================================
Seiana-BTA run r12: release 1.0 sign-off
===============================================

.. ---------------------------------------------------------------------------
.. r12_release.rst    Record of the release run of bta
.. ---------------------------------------------------------------------------

1 Run
=====

r12 is the release run. A clean clone of commit 98a333c, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--release``: synthesis and the
layout flow through the ECO stage and GDS, the whole sign-off command with
the release bars (``signoff run signoff/bta.toml -j 4 --release``), and
then the project's own checks. The layout it built is the layout of run
r11: the routed DEF has the same SHA-256 (5066a77e...), and every figure of
the command's report equals r11's but the RTL simulation time. The picture
of r11 (*Seiana-BTA runs r09 to r11: one-row routing, ECO stage, sign-off*)
therefore shows it.

A first attempt added ``--record``, which the command refuses together
with ``--release`` (SIGNOFF ERROR: releases compare figures with the
record, which a run of its own writes). The release run therefore compared
its figures with the record of r11 in ``runs/signoff.csv`` (``record``: 16
of 16 items passed) and wrote none. A second attempt ran from a clone
outside the project's parent folder, where the command found no locked
limits to compare (``lock`` N/A); it was stopped and run again from a
clone beside the project, where ``lock`` passed.

2 Sign-off command
==================

The command's lines, in the order it printed them (notes left out; the
command ran 53 minutes on 4 cores)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 38 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 51 s
    PASS  placement    4 of 4 items passed, 83 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  crossings    7 of 7 items passed, 205 s
    PASS  equiv        6 of 6 items passed, 347 s
    PASS  lvs          7 of 7 items passed, 365 s
    PASS  grid         7 of 7 items passed, 516 s
    PASS  rtl          7 of 7 items passed, 914 s
    PASS  routing      6 of 6 items passed, 1163 s
    PASS  coverage     3 of 3 items passed, 1225 s
    PASS  parasitics   3 of 3 items passed, 1270 s
    PASS  electrical   13 of 13 items passed, 1270 s
    PASS  slack        36 of 36 items passed, 1273 s
    PASS  corners      11 of 11 items passed, 1273 s
    PASS  bench        16 of 16 items passed, 1289 s
    PASS  power        4 of 4 items passed, 1368 s
    PASS  macros       11 of 11 items passed, 1384 s
    PASS  ir           2 of 2 items passed, 1844 s
    PASS  exceptions   3 of 3 items passed, 2990 s
    PASS  clocks       16 of 16 items passed, 2990 s
    PASS  constrained  19 of 19 items passed, 2990 s
    PASS  sdc          21 of 21 items passed, 2992 s
    PASS  gatesim      24 of 24 items passed, 3051 s
    PASS  drc          3 of 3 items passed, 3164 s
    PASS  mutants      2 of 2 items passed, 3304 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bta: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Five checks had nothing to judge: the configuration freezes nothing and
lists no rebuilt view, no fault and no hardened block, and the kit has no
antenna rules. The notes were those of r11: the macros' typical-only views
make their paths, their power and the IR drop estimates; DRC ran on 87 of
the die's 432 windows (*Seiana-BTA run r11: DRC on three further window
draws* covers 208); 32,678 markers lie in 10 stock rules; mutant 20 survives
(a constant bit of the crossbar select, which the sign-off simulator maps
back onto the right bank) and control mutant 94 was set aside by the
command's rule and redrawn.

============================================ ===================================
Figure                                       r12
============================================ ===================================
Setup slack, worst (func, SS)                +18.0 ps
Hold slack, worst (FF, both modes)           +5.8 ps
Port register skew                           10.6 ps
Mean insertion delay at SS, clk / clk_reg    381.1 / 380.2 ps
IR drop, worst rail                          1.73% (12.1 mV)
Power (workload, TT)                         153.4 mW
Cells placed, cell area (sign-off's count)   85,671, 13,449 um2
Coverage, lines / branches                   100% / 99.4%
Mutants, all / control                       96.7% / 100%
DRC markers in judged rules                  0 (32,678 in stock rules)
============================================ ===================================

3 Own checks
============

After the command, ``make signoff`` ran the project's checks on the same
build; section 4 lists their results.

4 Own check results
===================

========================== ==========================================================
Check                      Result in r12
========================== ==========================================================
``check-final``            floorplan check passed on the routed layout
``dfm-final``              passed, all five counts zero (567 trunks, 37,892 padded
                           cells, 696 M6 and 1,207 M7 reserved tracks)
``vt-share-final``         passed, SLVT 14.09% of 474,180 cells (see below)
``clock-report``           passed at SS, TT and FF on the router's extraction
``clock-report-signoff``   passed at SS, TT and FF on the command's extraction: clk
                           mean 381.1, 278.9 and 220.5 ps, skew 32.0, 25.8 and
                           22.3 ps
``reset-timing``           passed at SS, TT and FF
``scan-shift-final``       passed, 33 chains shifted through the routed netlist
``xcheck-all``             passed on the synthesized, placed and routed netlists
``check-handoff``          run taken (PASS, same GDS and DEF), 38 files checked
``check-spef``             passed at SS, TT and FF: 106 drivers without
                           parasitics, none with a load
========================== ==========================================================

``make signoff`` ended with "SIGN-OFF PASSED: the command and 10 own checks".

The SLVT check of that commit counted fill and tap cells as standard cells,
which diluted the share to 14.09%. The next commit leaves them out; on the
same routed netlist the share is 23.40% of 85,671 cells, and 19.07% of
73,731 cells placed, both under the limit of 35% (``make vt-share-final``
on the project's build of the same layout).

The hand-off package that r12 built has the same abstract, timing views and
netlist, byte for byte, as the package of r11, and the same port hold
reports.

5 Not run
=========

The release run did not write ``runs/signoff.csv`` (see section 1); the
record there is r11's, whose figures r12 matched. DRC covered the
command's 87 windows; the further draws are in their own record. The
macros' timing, power and IR figures are estimates on typical-only views.
No fault case is listed for the command to run.
