=====================================================
Seiana-BTA run r16: release 1.2 change in metal only
=====================================================

.. ---------------------------------------------------------------------------
.. r16_eco.rst    Record of the release 1.2 ECO and its sign-off
.. ---------------------------------------------------------------------------

1 Run
=====

r16 made the change of release 1.2 (idle in STATUS covers accepted writes)
in metal only on the routed layout of release 1.1 (run r13, routed DEF
015c472b...), and signed it off. ``make eco-layout`` ran the budget on the
1.1 layout, the change on a copy of its database and the GDS merge, and
``signoff run signoff/bta_eco.toml -j 4 --record`` judged the result with
the configuration of commit a3e3032 (56 minutes on 4 cores); later commits
change no input of that run. The own checks of ``make
signoff`` then ran on the changed layout. The design of the change and its
budget are in *Seiana-BTA ray box-test array: release 1.2 change*.

2 Change
========

The change used 19 logic spares in 6 clusters of the east channel, where
all 18 source flops lie, and no repeater. The table gives the spares by
cluster.

=============== ===== ==========================================================
Cluster         Cells Spares used
=============== ===== ==========================================================
``spare_08_04`` 6     AOI21, AOI22, NAND2, NOR2, OA21, OAI21
``spare_08_05`` 1     AOI21
``spare_08_06`` 1     AND2, the gate on ``_074689_/B1``
``spare_09_03`` 1     AOI21, the two pin valids
``spare_09_04`` 8     AO21, AOI21, AOI22, INV, NAND2, NOR2, OA21, OAI21
``spare_09_05`` 2     AOI21, NOR2
=============== ===== ==========================================================

It made 41 connections and 19 new nets, and rerouted 48 nets: the 19 new
nets, the 18 tapped flop outputs, the old STATUS term ``_020467_``, the 6
tie nets of the used clusters, and ``_011809_``, ``_019821_``, ``_030060_``
and ``net6361``, which the detailed router moved while it cleared its
first-pass markers. The router's check on the whole layout found 0
violations, 0 unrouted nets, 0 wiring faults and 0 antenna violations. No
cell was added, removed, moved or resized, and the supply wires are
unchanged: the stage checks this itself, and the command's frozen check
found the same (below).

The picture shows the changed nets over the layout: new nets yellow, the
other touched nets cyan, the four moved by the router orange, and the used
spares boxed in white. The second picture is the east channel from x 150
to 200 um and y 55 to 125 um.

.. image:: images/r16_eco_nets.png

.. image:: images/r16_eco_nets_east.png

3 Legs
======

The budget's estimates were made on the 1.1 layout before any spare was
chosen. The measured figures come from ``make eco-report`` on the changed
layout at SS with the sign-off run's own extraction. The table compares
the longest nets and the worst figures.

========================================= ============ ============
Figure                                    Budget       Measured
========================================= ============ ============
gate output to ``_074689_/B1``            77.0 um      77.6 um
inverter output to the gate               53.0 um      53.2 um
second-stage OR between clusters          35.0 um      34.8 um
``_020467_``, STATUS term to the gate     20.5 um      20.7 um
pin valids' OR to the combine gate        20.0 um      20.7 um
worst transition (``count_q[1]`` of bank  177.4 ps     162.6 ps
1, its output tapped, 42.0 um)
worst transition of a spare output        73.8 ps      73.8 ps
worst setup slack through the mux pin     +96.5 ps     +203.4 ps
worst hold slack through the mux pin      not budgeted +177.5 ps
========================================= ============ ============

The library's transition limit is 320 ps. The budget leaned pessimistic, as
it said: the worst new path has +203.4 ps of setup against +96.5 ps
estimated.

4 Slack of the changed paths
============================

The changed paths are those of the 18 tapped flops, whose outputs carry
the new loads, and the new paths through the mux pin into the STATUS read
bit's hold register. The table gives each flop's worst setup slack over
every path it starts on release 1.1 (run r13's layout with its sign-off
extraction) and on the change, and the setup and hold slack of its new
path through ``_074689_/B1``, at SS.

========================================= ======== ======== ======== ========
Flop (``u_ray_store``)                    1.1 (ps) 1.2 (ps) Mux      Mux hold
                                                            setup    (ps)
                                                            (ps)
========================================= ======== ======== ======== ========
``g_channel[1].held_load_valid_q``        +156.1   +145.8   +251.5   +232.2
``g_channel[1].held_update_valid_q``      +110.1   +95.5    +247.2   +236.4
``g_bank[0].count_q[0]``                  +203.9   +195.5   +218.8   +280.3
``g_bank[0].count_q[2]``                  +206.5   +196.4   +221.7   +272.5
``g_channel[0].held_load_valid_q``        +97.2    +81.5    +266.0   +213.9
``g_channel[0].held_update_valid_q``      +57.9    +42.9    +274.7   +210.0
``g_bank[3].count_q[0]``                  +157.5   +146.5   +203.4   +239.9
``g_bank[3].count_q[2]``                  +158.8   +144.6   +218.3   +232.9
``g_bank[1].count_q[0]``                  +179.3   +169.5   +263.8   +218.0
``g_bank[2].count_q[2]``                  +234.9   +214.9   +279.3   +230.1
``g_bank[2].count_q[0]``                  +200.7   +189.4   +214.8   +236.8
``g_bank[2].count_q[1]``                  +222.9   +205.9   +232.5   +250.0
``g_bank[0].count_q[1]``                  +194.2   +174.8   +215.1   +278.6
``g_bank[1].count_q[2]``                  +207.4   +193.3   +222.7   +274.3
``g_bank[3].count_q[1]``                  +144.8   +129.9   +270.6   +211.6
``g_bank[1].count_q[1]``                  +129.9   +119.8   +238.5   +238.8
``load_valid_q``                          +72.3    +53.2    +324.4   +177.5
``update_valid_q``                        +66.0    +51.7    +327.1   +180.8
========================================= ======== ======== ======== ========

The taps cost the flops' own paths 10 to 20 ps, against up to 17.5 ps
budgeted; the least left is +42.9 ps. The STATUS read bit's register
``u_regs.hold_q[7]`` has setup slack +303.0 ps (+309.9 ps in 1.1) and hold
slack +69.9 ps (unchanged). On the router's extraction the change's stage
report read the new paths at +194.7 ps and more for setup.

5 Sign-off
==========

The first whole run failed. Its frozen check could not read the start, the
1.1 routed database (``incompatible database schema revision 0.139 >
0.129``), so the change's own goals had no figures either::

    ERROR frozen       0 of 1 items passed, 137 s
    ERROR goals        3 of 8 items passed, 0 s
    SIGNOFF FAIL bta_eco (not signed off): 27 passed; failed: frozen, goals

The start is now the 1.1 routed DEF (commit a3e3032), which the command
reads. A run of those two checks alone passed, and the whole run with
``--record`` was made again. Its lines, notes left out::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  placement    4 of 4 items passed, 92 s
    PASS  design       14 of 14 items passed, 155 s
    PASS  frozen       7 of 7 items passed, 323 s
    PASS  grid         7 of 7 items passed, 323 s
    PASS  crossings    7 of 7 items passed, 435 s
    PASS  lvs          7 of 7 items passed, 526 s
    PASS  electrical   13 of 13 items passed, 576 s
    PASS  parasitics   3 of 3 items passed, 578 s
    PASS  slack        36 of 36 items passed, 580 s
    PASS  corners      11 of 11 items passed, 580 s
    PASS  bench        16 of 16 items passed, 916 s
    PASS  equiv        6 of 6 items passed, 958 s
    PASS  rtl          7 of 7 items passed, 1322 s
    PASS  power        4 of 4 items passed, 1402 s
    PASS  macros       11 of 11 items passed, 1520 s
    PASS  coverage     3 of 3 items passed, 1522 s
    PASS  routing      6 of 6 items passed, 2214 s
    PASS  exceptions   3 of 3 items passed, 2291 s
    PASS  constrained  19 of 19 items passed, 2293 s
    PASS  clocks       16 of 16 items passed, 2293 s
    PASS  sdc          21 of 21 items passed, 2295 s
    PASS  ir           2 of 2 items passed, 2382 s
    PASS  gatesim      24 of 24 items passed, 2927 s
    PASS  drc          3 of 3 items passed, 3208 s
    PASS  mutants      2 of 2 items passed, 3357 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bta_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals read 0 cells added, removed, resized and moved, and 48 nets
rerouted (target 50). The equivalence checks compared the changed layout
with the synthesis of the patched RTL (69,108 cells) and with the patched
RTL itself, and the bench ran the twelve runs of the design and the idle
and counters runs on the patched copy. The table compares the main figures
with release 1.1's record run.

============================== ==================== ====================
Figure                         r13 (release 1.1)    r16 (release 1.2)
============================== ==================== ====================
setup, SS                      +13.7 ps             +13.7 ps
hold, FF                       +3.3 ps              +3.3 ps
port register skew, SS         10.2 ps              10.2 ps
flop skew (command)            26.6 ps              26.6 ps
IR drop, worst rail            1.74%                1.74%
power, workload                153.7 mW             153.75 mW
wire length                    793,693 um           793,992 um
coverage, lines and branches   100%, 99.4%          100%, 99.4%
mutants, full and control      96.7%, 100%          96.7%, 100%
DRC markers of stock rules     33,524 (87 windows)  33,527 (87 windows)
============================== ==================== ====================

The change moved no figure of the record by more than 0.04%.

6 Own checks on the changed layout
==================================

Every own check of ``make signoff`` passed on the changed layout. The
table gives each result.

=================================== ==========================================
Check                               Result
=================================== ==========================================
``check-final``                     floorplan and scan targets held
``dfm-final``                       0, 0 and 0
``vt-share-final``                  SLVT 19.67% of 87,199 cells (35%)
``clock-report``, SS, TT, FF        as release 1.1: ``clk`` skew 38.3, 30.4
``clock-report-signoff``            and 26.4 ps at SS, TT and FF on the
                                    command's extraction, mean insertion
                                    379.3 ps at SS
``spare-report``                    19 spares used by the change, checked as
                                    connected; 1,318 free, every cell within
                                    14.51 um of a cluster
``reset-timing``                    passed at SS, TT and FF
``scan-shift-final``                33 chains of 43 to 545 flops shifted
``xcheck-all``                      no control output unknown after reset, on
                                    the patched synthesis and the changed
                                    netlist
``eco-bench``                       workload (64.0 cycles per node),
                                    ordering, registers, idle and counters
                                    pass on the patched copy
``eco-bench-base``                  idle fails on release 1.1 with 57
                                    errors and counters with 17
``eco-layout-equivalence``          the changed netlist equals the patched
                                    RTL; the same proof against the release
                                    1.1 RTL fails at ``reg_rdata[7]``
``equivalence-release-1.0``         release 1.1's netlist equals release
                                    1.0's RTL
``check-handoff``, ``check-spef``   the 1.2 package (40 files) passed
=================================== ==========================================

The worst input hold with no driver, from the package's port hold
reports, is +1.72 ps at SS (``ray_data``), against +1.74 ps in release 1.1,
and +10.12 ps at FF.

7 Not checked
=============

- The windows of DRC that the changed nets cross are checked in run r17,
  not here: the whole run's draw took 9 of the 41.
- The spare report's relaxed check of a used spare flop's data input has
  never run, because the change used no flop.
- The timing of the change rests on the command's extraction and the same
  typical-only macro views as release 1.1, so paths that touch the SRAMs
  are estimates.
