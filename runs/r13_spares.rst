====================================================
Seiana-BTA run r13: spare cells and input hold
====================================================

.. ---------------------------------------------------------------------------
.. r13_spares.rst    Record of the release 1.1 layout runs of bta
.. ---------------------------------------------------------------------------

1 Runs
======

r13 is the layout of release 1.1: the RTL of release 1.0 with the result
output's select reading padded row vectors (no function changed), spare-cell
clusters after global placement, and hold at the input ports met with no
port driver. The synthesized netlist is byte-identical to release 1.0's, and
the synthesis log no longer warns of a read past a vector's end. eqcheck
proves it equal to the RTL of release 1.0 (``make
equivalence-release-1.0``, 20 s).

Five flow runs on 4 threads decided the stages; each took 2 to 7 minutes
from the stage that changed. Their findings are given below, failed ones
first. The last run is the release 1.1 layout, and its sign-off run
(section 4) wrote the figure record.

2 Findings
==========

2.1 Cluster reach
-----------------

The first spare stage gave a cluster to every tile of 19.07 x 19.56 um that
held any rows: 102 clusters of 17 cells, 1,736 cells (2.35% of the cells).
Clusters only in tiles at least half rows, and in other tiles only where
some row lay more than 15 um from every cluster, gave 89. The spare report
then found cells up to 16.37 um from a cluster centre (114 beyond 15 um),
on the west edge beside the first macro column. Each cluster had been laid
east from its anchor along one row, so its centre lay 3 to 4 um east of the
point that the reach had been judged from. Laid over three rows centred on
the anchor, every cell lies within 14.51 um.

2.2 Trunk jog
-------------

In the first routed spare layout a 0.17 um jog on M4 on the root net
``clknet_0__018961_`` broke the trunk rule (DFM count 1). It sat at the
north-east corner of the SRAM of bank 3, field 3, 11 um from the nearest
pin, where the run's M5 tracks change over. A reroute, a move of its nearest
load to the jog's far end and two moves of 1 um left it in place. Trial
moves on a copy of the routed database showed why: moving one buffer, or
the upper one alone, kept the jog at the same place, while moving the
buffers at both ends of the run 4 um east cleared it (7 um east made a new
jog elsewhere). The trunk repair now moves both ends 4 um, then 4 um the
other way, then 8 um, after the reroute and the move to the far end. In the
last run the route stage cleared five such jogs in four rounds, and the
routed layout has no trunk wire off M5 and M6.

2.3 Input hold
--------------

Release 1.0 left input hold with an ideal input and zero minimum input
delay to the top. The stock hold repair, run on the inputs with no port
driver, spent 611 buffers and 367 resizes on 27 failing paths and disturbed
others, so a stage of its own puts one BUFx2 in front of each failing input
register a round, at the register.

=================================== ========== ========== ==========
Input hold, no port driver (ps)     SS         TT         FF
=================================== ========== ========== ==========
release 1.0, routed (r11)           +4.31      -4.00      -9.71
tree stage, estimate, 2 ps margin   -12.49     -9.28      -8.62
repaired at SS and FF, routed       -1.92      -3.35      +0.10
routed stage before repair, margin  -1.73      -5.42      -7.79
routed stage, 2 ps kept, final      -0.05      +3.04      +7.85
routed stage, 4 ps kept, final      +1.74      +4.59      +7.85
=================================== ========== ========== ==========

The first routed layout missed at TT, which the stage had not timed, and
at SS, because the placement estimate read the input paths up to 7 ps
slower than the router's extraction. The stage now times all three
corners, and a second stage after the detailed route repairs on the
router's extraction, with every other cell locked while its buffers are
legalized. The ECO stage's clock trims and routed repair then took 2.1 ps
from ``ray_data`` at SS, so the routed stage keeps 4 ps. The rows give the
worst input group of the hand-off port hold reports, timed on the routed
layout with no driver, except the rows of the two stages, which are their
own figures with 2 ps taken off the minimum input delay.

The cost, measured on the routed layouts of r11 and r13 with the router's
extraction at SS:

============================== =============== ==============
Figure                         r11 (1.0)       r13 (1.1)
============================== =============== ==============
hold buffers at the inputs     none            142 BUFx2 (130
                                               placed, 12 routed)
their area                     none            10.35 um2
of them in the south 12 um     none            60
setup from ``node_tag``        +98.4 ps        +115.0 ps
setup from ``ray_data``        +73.6 ps        +89.6 ps
============================== =============== ==============

Setup on those ports did not suffer, and 142 cells (0.16% of the routed
cells) cost less than delay at the top on 272 inputs of each of the 96
instances, so input hold is met inside the block.

3 Layout
========

The picture shows the placed layout of the last run, with each spare cell
marked red and the 15 um reach drawn around each cluster's centre.

.. image:: images/r13_spares.png

The table compares the layout with release 1.0's (r11). Timing is the
router's extraction after the ECO stage at SS and FF.

============================== ==================== ====================
Figure                         r11 (release 1.0)    r13 (release 1.1)
============================== ==================== ====================
placed timing, setup at SS     +26.3 ps             +24.6 ps
routed setup                   +12.9 ps             +8.3 ps
routed hold                    +6.6 ps              +4.2 ps
cells placed, routed           79,665, 91,605       81,088, 93,133
routed cell area (fill out)    13,622 um2           13,828 um2
spare cells                    none                 1,337 (89 clusters
                                                    and the clk_reg flop)
spares, share                  none                 1.78% of placed cells,
                                                    1.53% of routed, 1.34%
                                                    of routed area
largest distance to a cluster  none                 14.51 um
SLVT share, placed and routed  19.1%, 23.4%         18.3%, 19.7%
scan chains                    42 to 542 flops      43 to 545 flops
DFM counts                     0, 0, 0              0, 0, 0 (646 trunk
                                                    nets, 38,111 padded
                                                    cells)
router DRC, antennas           0, 0                 0, 0
============================== ==================== ====================

The counts leave macros, fill and taps out and include the spares; the
SLVT shares include them too (1,337 LVT cells). The clock report on the
router's extraction, with the spare flops as rows of their own:

======= ====== ======= ========= ======== ======== =========
Clock   Corner Sinks   Mean (ps) Min (ps) Max (ps) Skew (ps)
======= ====== ======= ========= ======== ======== =========
clk     SS     17,445  385.8     362.6    401.3    38.7
spares  SS     89      384.9     374.5    400.4    25.9
clk_reg SS     47      382.6     382.0    383.6    1.6
spares  SS     1       383.6     383.6    383.6    0.0
clk     TT     17,445  281.7     263.2    293.6    30.3
clk     FF     17,445  222.3     206.3    232.5    26.2
======= ====== ======= ========= ======== ======== =========

Every spare flop is a sink of its clock within the skew, and its clock
traces back to its port through buffers only. The scan shift through all
33 chains passed on the routed netlist, and so did the four-state reset
check, the reset timing, the floorplan check and equivalence of the placed
and routed netlists to the RTL.

4 Sign-off
==========

With the layout of the last run (commit 18f1694, routed DEF SHA-256
015c472b...), ``make signoff SIGNOFF_FLAGS=--record`` ran the whole sign-off
command on 4 cores (48 minutes) and then the project's own checks. The
command wrote its figure record into ``runs/signoff.csv``. Its lines, in the
order it printed them (notes left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  design       14 of 14 items passed, 79 s
    PASS  placement    4 of 4 items passed, 105 s
    PASS  grid         7 of 7 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 270 s
    PASS  lvs          7 of 7 items passed, 361 s
    PASS  crossings    7 of 7 items passed, 444 s
    PASS  bench        16 of 16 items passed, 586 s
    PASS  macros       11 of 11 items passed, 942 s
    PASS  parasitics   3 of 3 items passed, 948 s
    PASS  electrical   13 of 13 items passed, 948 s
    PASS  corners      11 of 11 items passed, 952 s
    PASS  slack        36 of 36 items passed, 953 s
    PASS  rtl          7 of 7 items passed, 1092 s
    PASS  coverage     3 of 3 items passed, 1117 s
    PASS  power        4 of 4 items passed, 1205 s
    PASS  routing      6 of 6 items passed, 1376 s
    PASS  ir           2 of 2 items passed, 1437 s
    PASS  gatesim      24 of 24 items passed, 2446 s
    PASS  drc          3 of 3 items passed, 2726 s
    PASS  exceptions   3 of 3 items passed, 2834 s
    PASS  clocks       16 of 16 items passed, 2834 s
    PASS  constrained  19 of 19 items passed, 2834 s
    PASS  sdc          21 of 21 items passed, 2835 s
    PASS  mutants      2 of 2 items passed, 2888 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's 12 own checks passed: floorplan, DFM counts (0, 0 and 0),
SLVT share (19.67% of 87,199 routed cells, the 1,337 spares included), the
clock reports on the router's and the sign-off extraction, the spare report,
reset timing, scan shift through all 33 chains, the four-state reset check,
the hand-off package (40 files), the SPEF check and equivalence with the RTL
of release 1.0 ("SIGN-OFF PASSED: the command and 12 own checks"). The SPEF
check lists 1,263 drivers without parasitics at each corner, none with a
load: the 29 unused ``reg_wdata`` inputs, the 1,157 open outputs of the
logic spares and 77 spare adder outputs.

The command's main figures against release 1.0 (r12) are given below.

=============================== ============== ==============
Figure                          r12 (1.0)      r13 (1.1)
=============================== ============== ==============
setup at SS                     +18.0 ps       +13.7 ps
hold at FF                      +5.8 ps        +3.3 ps
port register skew              10.6 ps        10.2 ps
power, workload at TT           153.4 mW       153.7 mW
IR drop, worst rail             1.73%          1.74%
cell area                       13,449 um2     13,655 um2
wire length                     786,047 um     793,693 um
DRC windows, markers judged     87, 0          87, 0
coverage, lines and branches    100%, 99.4%    100%, 99.4%
mutants, all and control        96.7%, 100%    96.7%, 100%
=============================== ============== ==============

The clock report on the command's extraction (``make
clock-report-signoff``) is given below. The mean insertion delay of
``clk`` at SS read 6.5 ps less than on the router's extraction, against the
7.1 ps that the ECO stage aims with.

======= ====== ======= ========= ======== ======== =========
Clock   Corner Sinks   Mean (ps) Min (ps) Max (ps) Skew (ps)
======= ====== ======= ========= ======== ======== =========
clk     SS     17,445  379.3     356.1    394.4    38.3
spares  SS     89      378.9     369.8    392.0    22.3
clk_reg SS     47      380.5     379.9    381.7    1.9
clk     TT     17,445  277.3     258.8    289.2    30.4
clk_reg TT     47      275.6     274.7    277.2    2.5
clk     FF     17,445  219.2     203.4    229.9    26.4
clk_reg FF     47      214.6     213.8    216.2    2.5
======= ====== ======= ========= ======== ======== =========

5 Not checked
=============

DRC judged 87 of the 432 windows of 10 um in this run; the further draws
are recorded in *Seiana-BTA run r14: DRC draws on the release 1.1 layout*.
The hold margin at FF fell from 5.8 to 3.3 ps, still met; the flow's hold
margins were not changed. The 1,337 spares were not simulated beyond the
scan shift and the gate-level runs of the command, in which they hold no
function.
