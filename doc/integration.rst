================================================
Seiana-BTA ray box-test array: integration notes
================================================

.. ---------------------------------------------------------------------------
.. integration.rst    Integration notes for the shader-core top
.. ---------------------------------------------------------------------------

``bta`` is handed over as one hard macro of 231.660 x 178.200 um with its
signal pins on M5 and its supply pins on M9. These notes give the top what
it needs to place, route, time and power the block, release 2.0. Release
2.0 is a new layout of the function of release 1.2, in which idle in STATUS
covers accepted writes (section 10), with the SRAM clocks gated by their
chip enables and the ray row's child lanes clocked only for valid
children, which cut the block's power at the workload from 153.75 to
89.54 mW (section 4). Its outline, pins, pin order, macro arrangement,
power grid and spare clusters are those of release 1.1. Figures name the
run that made them (``runs/runs.rst``): run r20 made the layout and its
record sign-off run, and r22, the release run, rebuilt it from a clean
clone. Figures of the macros' paths and power rest on their typical-only
views and are estimates.

1 Hand-off package
==================

``make handoff`` builds the package into ``build/handoff_2.0/`` from the
signed-off layout (``build/pnr/final.*``), the committed files and the
whole sign-off run of that layout (``make signoff``). Nothing in it is committed. A file is
made again only when its own inputs change.

The package has two parts. The views are written from the routed database,
and CI builds and checks them (``make handoff-views``). The sign-off part is
copied from the sign-off run's folder, and only once the run's report says
PASS and names the routed GDS and DEF by their SHA-256: a missing run, a
failed one or one of another layout stops ``make handoff``.

1.1 Files
---------

========================== ================================================ ============================
File                       Content                                          Made from
========================== ================================================ ============================
``bta.gds``                layout with the cell layouts merged, the 18      ``final.gds``, copied
                           macros as empty cells
``bta.odb``                routed database                                  ``final.odb``, copied
``bta.lef``                abstract, ``MACRO bta`` (section 1.2)            ``final.odb``
``bta_ss.lib``             timing view at SS 0.63 V 100 C (section 1.3)     ``final.odb``
``bta_tt.lib``             timing view at TT 0.70 V 25 C                    ``final.odb``
``bta_ff.lib``             timing view at FF 0.77 V 0 C                     ``final.odb``
``bta_port_hold_*.rpt``    hold at each input port group, one a corner      ``final.odb``
                           (section 2.3)
``bta.v``                  routed netlist without the fill cells            ``final.odb``
``bta_func.sdc``           functional-mode constraints                      ``constraints/``, copied
``bta_shift.sdc``          scan-shift constraints                           ``constraints/``, copied
``bta.chains``             33 scan chains with clock, length and flops in   ``bta.cts.chains``, copied
                           shift order
``bta.pins``               edge and order of every signal pin               ``flow/bta.pins``, copied
``bta.spares``             every free spare cell with its master, cluster,  ``final.odb``
                           place and orientation, for the next ECO
                           (section 9)
``bta_spares.rpt``         the spare report: clusters, cells by master,     ``final.odb``
                           shares and reach, and its checks
``dfm/``                   the setup script that derives the three          ``flow/``, ``scripts/``,
                           manufacturability rules from the kit, the        and a count on
                           procedures that apply them, the counting script  ``final.odb``
                           and its counts on this layout (section 5)
``bta_ss.spef`` and        parasitics of the routed wires, one file a       sign-off run,
``_tt``, ``_ff``           corner                                           ``parasitics/``
``signoff/report.json``    the sign-off run's verdict, figures and input    sign-off run
                           hashes
``signoff/timing/``        setup and hold reports with the worst paths,     sign-off run
                           for each mode (``func``, ``shift``) and corner
                           (``SS``, ``TT``, ``FF``)
``signoff/ir/``            static drop of ``VDD`` and ``VSS``: summary and  sign-off run
                           voltage at every instance pin
========================== ================================================ ============================

The fill cells are left out of ``bta.v`` because they hold no devices and
no signal pins, and are most of the instances. The taps stay. The kit has
one set of extraction rules, so the three SPEF files hold the same
resistances and capacitances; each is named for the corner that the sign-off
run timed with it.

``make check-spef`` reads ``bta.v`` with each SPEF in OpenSTA, as the top
will. In the package of run r20 each corner leaves 1,260 drivers without
parasitics, and each of them drives nothing: the 29 input ports
``reg_wdata[31:3]``, which the register map does not use, and 1,231 cell
outputs, the open outputs of the logic spares and spare outputs of adder
cells. The check fails if any driver with a load lacks parasitics,
and does so on a SPEF that annotates one net (``make check-bad-spef``).

1.2 Abstract
------------

The abstract has one pin for each of the 1,098 signal ports, on M5 at the
south and north edges (section 3), and the supply pins ``VDD`` and ``VSS`` on
M9 (section 4). Every layer that the block uses is blocked over the whole
die, except the reserved tracks of M6 and M7 (section 5). On those two layers
the blockage leaves each reserved track open over its wire width and one
minimum spacing on either side, which is 0.096 um for both layers. A wire of
the layer's own width on a reserved track then keeps the minimum spacing to
the block's metal. In the package of run r20 the abstract leaves all 696
reserved M6 tracks and all 1,207 reserved M7 tracks open, and the DFM count
finds no block shape on any of them.

1.3 Timing views
----------------

Each view is written in a session that loads only its own corner. With
several corners loaded, the fast view would take the slow corner's
clock-to-output and hide hold misses at the top. The design is timed in the
functional mode on the parasitics that the layout tool extracts from the
routed wires with the kit's extraction rules, the same rules as the sign-off
run's.

The views leave out the port driver of the constraints
(``set_driving_cell``), because the top times its own drivers into the
block's inputs; a model writer that counted the driver would add its delay
to every input arc. The constraints are read from a copy without that line,
since ``set_drive`` does not override a driving cell once one is set. Input
constraints are tables over the input transition, and output arcs over
transition and load.

============== ============= ========= ============================
File           Library       Cell      Corner
============== ============= ========= ============================
``bta_ss.lib`` ``bta_ss``    ``bta``   SS, 0.63 V, 100 C
``bta_tt.lib`` ``bta_tt``    ``bta``   TT, 0.70 V, 25 C
``bta_ff.lib`` ``bta_ff``    ``bta``   FF, 0.77 V, 0 C
============== ============= ========= ============================

The model writer leaves out path exceptions with ``-to`` or ``-through``,
which includes the bounds between ``clk`` and ``clk_reg``. A crossing path
can then be checked tighter than the constraints allow. No view of the
scan-shift mode is written: shift runs at 100 MHz, and the sign-off run
times it on the block (section 6).

1.4 Checks
----------

``make check-handoff`` checks the whole package against the routed DEF and
passes only if every item below holds; ``make check-handoff-views`` checks
the views alone. ``make signoff`` runs the whole check after the sign-off
command.

========================= =====================================================
Item                      Requirement
========================= =====================================================
files                     every file of section 1.1 exists and is not empty
netlist                   ``bta.v`` has ``module bta`` with its ports
abstract outline          ``MACRO bta`` with a ``SIZE`` equal to the DEF's
                          ``DIEAREA``
abstract pins             exactly one ``PIN`` for each port, of the port's
                          direction, and no signal pin besides
reserved tracks           no abstract blockage on M6 or M7 meets a
                          reserved-track blockage of the DEF
timing views              ``cell (bta)`` with a pin of the port's direction
                          for each port, the corner's supply as
                          ``nom_voltage``, and at least one output with an arc
                          from a clock pin
port hold                 each corner's report has a line for each of the 16
                          input groups, and no slack is negative
spare cells               the spare report passed, and the list holds as many
                          spares as it counts
DFM counts                the five counts of the script are present and zero,
                          and the script passed
sign-off run              verdict PASS, no check left unrun, and the run's
                          GDS and DEF hashes equal the package's GDS and the
                          routed DEF
timing reports            each of the 12 reports has paths, none violated,
                          and its worst slack is the run's figure for that
                          mode, corner and check
IR reports                each rail's drop is within the specification's
                          limit of 2.5%, and its voltage file has rows
SPEF                      each file names ``bta`` as its design
========================= =====================================================

Two cases show that the check fails. ``make check-bad-handoff`` gives it a
package whose abstract has lost its first pin (``clk``) and whose fast-corner
port hold report has ``node_tag`` at -9.71 ps: it must fail with those two
misses. ``make check-bad-handoff-signoff`` gives it the sign-off part
of a failed run (*Hand-off check case: a failed sign-off run*): it must
report the verdict, the GDS and DEF of another layout, a violated setup
path, a padding count of one with the count script failed, and a drop of
3.10%, seven misses and no other.

2 Clocks and ports
==================

2.1 Clocks
----------

``clk`` (1.45 GHz, period 689.65 ps) and ``clk_reg`` (200 MHz) enter at the
north centre and are asynchronous; no path between them needs balancing at
the top. Both run at 100 MHz in scan shift.

The mean insertion delay from each clock pin to the block's sinks, and the
skew over all sinks of ``clk`` with the macros and the spare flops, are
given below for run r20 on the sign-off run's extraction (``make
clock-report-signoff``).

====== ================= ===================== ============
Corner ``clk`` mean (ps) ``clk_reg`` mean (ps) ``clk`` skew
====== ================= ===================== ============
SS     381.9             377.6                 42.9 ps
TT     279.3             273.6                 35.5 ps
FF     221.0             213.1                 35.4 ps
====== ================= ===================== ============

Each SRAM macro's clock passes a clock gate inside the block, enabled by
the macro's registered chip enable, so the macros are clocked only in the
cycles that read or write them. The gates stand on the ``clk`` tree inside
the block, and the macro pins count among the sinks above, 14.5 to 23.4 ps
ahead of the registers' mean at SS. Nothing changes for the top: the clock
pin, its load and the timing views' arcs are as for any other sink, and
in scan shift ``scan_en`` holds the gates open.

The specification asks for 380 ps of insertion delay so that the block
balances with the other shader-core blocks, and for 60 ps of skew. The top's
tree therefore reaches each clock pin of the block 380 ps (at SS) before it
reaches the top's own registers that exchange data with the block, as it
does for the other shader-core blocks; the block's registers are then
clocked with them. The mean lies within 5 ps of 380 ps, so that the block's
offset takes under a tenth of the top's skew window of 60 ps. The timing
views carry the insertion delay in their arcs, so a top that reads them
sees the offset directly.

2.2 Port budgets
----------------

The port budgets count from the mean clock arrival at the block's
registers, which is where the constraints place the reference of every
input and output delay. A port's budget is then what the top may spend
between that edge at its own register and the block's pin.

============================= =============== ======================= ========================
Ports                         Clock           Input delay, max / min  Output delay, max / min
============================= =============== ======================= ========================
node, ray-load, tmax, result  ``clk``         310 ps / 0 ps           280 ps / 0 ps
credit, results
register port (``reg_*``)     ``clk_reg``     2.5 ns / 0 ns           2.5 ns / 0 ns
scan chains 0 to 31           ``clk``         310 ps / 0 ps           280 ps / 0 ps
scan chain 32                 ``clk_reg``     2.5 ns / 0 ns           2.5 ns / 0 ns
============================= =============== ======================= ========================

The constraints assume a ``BUFx2_ASAP7_75t_R`` driving each input and a
4 fF load on every input and output; 20 ps of setup and 8 ps of hold
uncertainty; and 5% of on-chip variation on cells and nets (10% on the
macros). With those, the sign-off run r20 met setup with +16.1 ps at SS and
hold with +6.9 ps at FF over all paths, the inputs included, and the skew
between the port registers' clocks was 14.4 ps.

2.3 Input hold without the driver
---------------------------------

Hold is met at every input with an ideal input transition (no driving cell)
and the minimum input delay of zero, at every corner, so the top may drive
an input straight from its register. Two flow stages put a buffer in front
of each input register that needs one, after the tree and again on the
routing (18 and 5 BUFx2 in run r20).
Release 1.0 published this requirement for the top instead (``node_tag``
9.7 ps and ``ray_data`` 2.0 ps at FF). Each timing view holds the hold
constraint of every input pin against its clock, so the top's timing
checks it.

The table gives each group's worst hold slack from ``bta_port_hold_*.rpt`` of
run r20, timed on the routed layout with no driver.

============== ===== ========== ========== ==========
Group          Ports SS (ps)    TT (ps)    FF (ps)
============== ===== ========== ========== ==========
``node_valid`` 1     100.10     65.61      48.96
``node_group`` 5     11.84      8.53       6.96
``node_tag``   16    24.35      14.33      10.52
``node_data``  512   40.25      19.68      11.97
``ray_valid``  1     44.03      30.27      22.48
``ray_slot``   10    14.44      12.65      10.94
``ray_data``   256   6.72       7.48       6.03
``tmax_valid`` 1     60.28      40.33      31.18
``tmax_slot``  10    28.42      13.74      9.03
``tmax_data``  64    26.61      12.76      7.50
``res_credit`` 1     41.59      20.36      11.19
``reg_req``    1     19.42      9.86       5.39
``reg_write``  1     41.09      25.05      13.44
``reg_addr``   4     23.75      13.16      4.56
``reg_wdata``  32    32.76      19.37      9.31
``scan_in``    33    19.59      12.03      8.42
============== ===== ========== ========== ==========

The other six inputs (the two clocks, the two resets, ``scan_en`` and
``test_mode``) have no hold check in the functional mode: the resets are
taken through synchronizers and have a hold false path, and the two test
pins are held by case analysis.

The sessions that write the views report the block's worst slacks without
the driver: setup +10.9, +134.1 and +175.9 ps, and hold +6.7, +7.5 and
+4.6 ps, at SS, TT and FF (run r20); the worst hold paths are at inputs,
``ray_data`` at SS and TT and ``reg_addr`` at FF.

3 Pins
======

The 955 south pins stand on M5 at a pitch of 0.240 um (1.35 to 230.31 um),
in the traversal unit's pin order: every wide port is on the long south
edge. The register port, scan, clocks and resets, 143 pins, stand on the
north edge on M5 at 0.48 um, with the clocks at the centre. ``bta.pins``
gives the edge and order of each pin; the abstract gives their shapes.

4 Power
=======

The block's supply pins are its M9 straps: ``VDD`` and ``VSS`` 1.6 um wide
every 21.6 um, running the full height of the block (10 ``VDD`` and 11
``VSS`` shapes). Below them the block has M8 straps 1.6 um wide every
5.376 um for each net, M5 stubs and M1 rails (*Seiana-BTA ray box-test
array: design plan*, section 8). M8 and M9 are blocked over the whole die
for the top's signals. The top's M9 grid
must land on the block's M9 pins, strap on strap, or reach them by straps
of its own on the same tracks.

The specification allows a static drop of 2.5% of the supply on each rail
to the block. The sign-off run measures it with ideal supplies at the M9
pins and 2.5 mW added to each SRAM macro. Run r20 gave 1.92% on the worst
rail (13.5 mV on VDD, 1.34% on VSS). The top's drop to the block's M9 pins
adds to the block's own: the chip's drop budget at the block's cells is the
top's drop at the pins plus the block's 2.5%. The block leaves 0.58 points
of its share unused.

The block draws 89.54 mW at TT on the workload of the specification (run
r20), against 153.75 mW in release 1.2, so 96 instances draw about 8.6 W.
The table splits it by kind; the macros' figures are estimates from their
typical views.

================================ ========
Kind                             mW
================================ ========
2.5 mW added to each SRAM macro  45.00
SRAM clock pins                  7.90
SRAM data pins and leakage       2.61
combinational cells              17.36
flops                            10.15
clock tree and gates             6.53
total                            89.54
================================ ========

The SRAM macros are clocked only when enabled, 12.3% of cycles for a
ray-state macro and 2.7% for a node-queue macro on the workload, so the
block's power follows its load more closely than before: a workload that
reads and writes rays more often draws up to 3.9 mW more for each macro
clocked every cycle. Leakage is 2.6 mW, of which 0.3 mW is in the logic.

5 Routing over the block and manufacturability rules
====================================================

The specification's three manufacturability rules are derived from the
installed kit by the setup script (``dfm/setup.tcl``), which only tightens
it, so the kit's own rules still apply. The counting script
(``dfm/dfm_count.tcl``) measures each on the routed database; it runs from
the project's root, as it sources the flow's procedures.

=============================================== ============ ====================
Rule                                            Count, r20   Scope
=============================================== ============ ====================
clock trunk wire off M5 and M6                  0            817 trunk nets
padding violations (one site each side of scan  0            38,067 padded cells
flops and cells of five or more signal pins)
block shapes on reserved M6 and M7 tracks       0            696 M6 and 1,207 M7
                                                             tracks
=============================================== ============ ====================

Every fourth M6 track and every third M7 track of the kit's grid are left
empty over the whole block for the chip's buses, evenly spaced. The top may
route its buses on those tracks over the block; the abstract leaves them
open (section 1.2).

6 Test
======

In scan shift ``test_mode`` and ``scan_en`` are 1 and both clocks run at
100 MHz; in the functional mode both are 0. The block has full scan: 33
chains of 17,474 flops in all, 43 to 545 flops each, the 90 spare flops
included. Chains 0 to 31 are on
``clk`` and chain 32 on ``clk_reg``; chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``. The chains invert, because the kit's scan flop has only an
inverted output, so a chain of odd length inverts the shifted data.
``bta.chains`` lists each chain's clock, length and flops in shift order.
Clock gates take ``scan_en`` on their test pin, so every register shifts. In
test mode the port resets are used directly, without their synchronizers.
The sign-off run times the shift mode at every corner (run r20: hold
+6.9 ps at FF), and ``make scan-shift-final`` shifts a pattern through every
chain of the routed netlist.

7 Resets
========

``rst_n`` resets the core (``clk``) and ``rst_reg_n`` the register port
(``clk_reg``), both active low. Each is taken into its domain through a
two-flop synchronizer inside the block, so the top needs no reset
synchronizer for them; the internal reset starts and ends two cycles after
the pin. Each must stay low for at least 4 ``clk_reg`` cycles plus 3 ``clk``
cycles, with both clocks running while the pin is low (25 ns at the rated
clocks; *Seiana-BTA ray box-test array: interface*, section 7.2), and either
may be applied alone while the other domain runs. At power-up the register
port must be reset before the core leaves its first reset. ``rst_n`` also resets the result receiver, because the
block's credit counter restarts at the receiver's depth
(``RESULT_CREDITS``).

8 Throughput and results
========================

The block has one ray row, which makes 4 ray-box tests per cycle. A
receiver that returns each credit at once sees one result every two cycles
at most, and 64 cycles per node of 32 rays. The default 16 credits
(``RESULT_CREDITS``) keep that rate while each credit returns within 29
cycles of the ``res_valid`` it answers (*Seiana-BTA ray box-test array:
interface*, section 4.2). The latency from acceptance of a node to the
result of its lane k is 28 + 2k cycles on an idle block.

9 Spare cells
=============

The block holds spare cells so that a fault found after the base layers
are made can be mended in metal only, in every instance of the block. 89
clusters stand on a grid of about 20 um over the standard-cell area, the
channels between the macro columns included, and every standard cell lies
within 14.52 um of a cluster's centre (run r20). Each cluster holds a
TIELOx1, INVx4, BUFx4, NAND2x2, NOR2x2, AND2x4, OR2x4, XOR2x2, AO21x2,
OA21x2, AOI21x1, OAI21x1, AO22x2, AOI22x1 and SDFHx2, all LVT; one more
SDFHx2 with its own tie cell stands at the register block on ``clk_reg``.
That is 1,337 cells, 1.51% of the placed cells (run r20), and they are
counted in every cell count and in the SLVT share.

Every spare input is tied low through its cluster's tie cell, and every
logic spare's output is open. The spare flops hang on the ungated tree of
their clock as free sinks (section 2.1 counts them), with scan enable
connected and only their data input tied, and they are links of the scan
chains. The cells are fixed, and the logic spares, ties and tie nets are
kept from every repair. ``bta.spares`` gives each free spare's name,
master, cluster and place, and ``bta_spares.rpt`` the report that checked
them. No spare is used in release 2.0, so the list holds all 1,337.

A metal-only change uses spares and tie cells alone: it reconnects their
pins and reroutes signal wires and vias, and adds, removes, moves and
resizes no cell. A leg longer than about one cluster pitch takes the
buffers of the clusters on its way as repeaters, to stay within the
library's transition limit.

10 Idle and stopping the clock
==============================

Bit 7 of STATUS (address 1), idle, is set when the node queue is empty, no
node is in progress, no result is pending and no accepted ray load or tmax
update waits for its bank (*Seiana-BTA ray box-test array: interface*,
section 6.2). In release 1.1 idle did not look at the writes, and it was
right only while a register access outlasted the write backlog, which holds
at 1.45 GHz but not below about 0.9 GHz.

From release 1.2 a STATUS read that returns idle shows that every ray load
and tmax update accepted before the core took the read has reached the
ray-state memories, at any ratio of ``clk`` to ``clk_reg``. The shader core
may therefore stop ``clk`` or assert ``rst_n`` once it reads idle with no
node, ray or tmax transfer of its own outstanding, and no accepted write is
lost. ``clk`` must run while ``rst_n`` is low. A transfer that the core starts after the read is not covered, so the
core must hold its ports quiet from the read to the stop. The conflict
counters (CONFLICTS0 to 3) read as in release 1.1.

Release 1.2 made this change in metal only on release 1.1's spare cells;
release 2.0 carries it in the RTL, with no flop, port or timing exception
of its own. Its paths end at the core's read-hold register on ``clk``, and
the register-port crossing is as in release 1.1.
