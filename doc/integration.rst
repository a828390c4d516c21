================================================
Seiana-BTA ray box-test array: integration notes
================================================

.. ---------------------------------------------------------------------------
.. integration.rst    Integration notes for the shader-core top
.. ---------------------------------------------------------------------------

1 Hand-off views
================

``bta`` is handed over as one hard macro. ``make handoff`` builds the views
into ``build/handoff/`` from the routed layout (``build/pnr/final.*``), the
committed constraints and the pin-order file. A view is made again only when
its own inputs change. ``make check-handoff`` checks the folder against the
routed DEF (section 1.5).

1.1 Files
---------

The folder contains the files below.

================= ================================================ ===========================
File              Content                                          Made from
================= ================================================ ===========================
``bta.gds``       layout with the cell layouts merged, the 18      ``final.gds``, copied
                  macros as empty cells
``bta.lef``       abstract, ``MACRO bta`` (section 1.2)            ``final.odb``
``bta_ss.lib``    timing view at SS 0.63 V 100 C (section 1.3)     ``final.odb``
``bta_tt.lib``    timing view at TT 0.70 V 25 C                    ``final.odb``
``bta_ff.lib``    timing view at FF 0.77 V 0 C                     ``final.odb``
``bta.v``         routed netlist without the fill cells            ``final.odb``
``bta.spef``      parasitics extracted from the routed wires       ``final.spef``, copied
``bta_func.sdc``  functional-mode constraints                      ``constraints/``, copied
``bta_shift.sdc`` scan-shift constraints                           ``constraints/``, copied
``bta.chains``    33 scan chains with clock, length and flops in   ``bta.cts.chains``, copied
                  shift order
``bta.pins``      edge and order of every pin                      ``flow/bta.pins``, copied
================= ================================================ ===========================

The fill cells are left out of ``bta.v`` because they hold no devices and
no signal pins, and are more than three quarters of all instances. The taps
stay. The SPEF and the netlist come from the same database. When OpenSTA
reads the two files of the one-row layout together, the number of unknown
nets and of drivers left without parasitics is to be measured.

1.2 Abstract
------------

The abstract has one pin for each of the 1,098 signal ports, on M5 at the
south and north edges, and the supply pins ``VDD`` and ``VSS``. Every layer
that the block uses is blocked over the whole die, except the reserved tracks
of M6 and M7 (section 3). On those two layers the blockage leaves each
reserved track open over its wire width and one minimum spacing on either
side, which is 0.096 um for both layers. A wire of the layer's own width on a
reserved track then keeps the minimum spacing to the block's metal. The DFM
count of the block's shapes on reserved tracks in the one-row layout is to
be measured.

1.3 Timing views
----------------

Each view is written in a session that loads only its own corner. With
several corners loaded, the fast view would take the slow corner's
clock-to-output and hide hold misses at the top. The design is timed in the
functional mode on the parasitics extracted from the routed wires with the
kit's extraction rules. The kit has one set of rules, so the wires have the
same resistance and capacitance at every corner.

The views leave out the port driver of the constraints
(``set_driving_cell``), because the top times its own drivers into the
block's inputs. The constraints are read from a copy without that line,
since ``set_drive`` does not override a driving cell once one is set. Input
constraints are tables over the input transition, and output arcs over
transition and load. In run r05 a TT view written with the driver, and one
written without the driver and the port loads, were both the same as the
delivered one, so the copy only guards against a model writer that counts
them.

The library and cell names are given below.

============== ============= ========= ============================
File           Library       Cell      Corner
============== ============= ========= ============================
``bta_ss.lib`` ``bta_ss``    ``bta``   SS, 0.63 V, 100 C
``bta_tt.lib`` ``bta_tt``    ``bta``   TT, 0.70 V, 25 C
``bta_ff.lib`` ``bta_ff``    ``bta``   FF, 0.77 V, 0 C
============== ============= ========= ============================

Note that the model writer leaves out path exceptions with ``-to`` or
``-through``, which includes the bounds between ``clk`` and ``clk_reg``. A
crossing path can then be checked tighter than the constraints allow. No
view of the scan-shift mode is written.

1.4 Port timing without the driver
----------------------------------

With ideal inputs the block's hold at a few ``clk`` inputs can be met only
once the top's path adds delay. Such an input reaches a register clocked
later than the reference register of the port budgets, as the two-row
layouts showed. The slacks of the sessions that write the views of the
one-row layout are listed below.

====== ================ ================
Corner Setup            Hold
====== ================ ================
SS     to be measured   to be measured
TT     to be measured   to be measured
FF     to be measured   to be measured
====== ================ ================

The hold slack of the worst input with the constraints' driver in place is
to be measured as well. The views give the hold constraint of each input
against the block's clock pin, so the top's own timing checks it.

1.5 Checks
----------

``make check-handoff`` runs the hand-off check, which passes only if every
item below holds.

========================= =====================================================
Item                      Requirement
========================= =====================================================
files                     all eleven files of section 1.1 exist and are not
                          empty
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
========================= =====================================================

``make check-bad-handoff`` builds a copy of the folder whose abstract has lost
its first pin (``clk``) and passes only if the check fails on it with that
one miss. On the views of run r05 the check passed, and on the copy it failed
with ``MISS  bta.lef: no PIN for 1 port(s): clk``.

2 Clocks and resets
===================

``clk`` and ``clk_reg`` are asynchronous, and no path between them needs
balancing at the top. The port budgets count from the mean clock arrival at
the block's registers. The mean insertion delay over all sinks of ``clk``,
and that of ``clk_reg``, is within 5 ps of 380 ps at SS on the sign-off
extraction, so that the block balances with the other shader-core blocks and
its offset takes under a tenth of the top's skew window of 60 ps. The skew
over all sinks of ``clk``, macros included, is at most 60 ps at every
corner.

The block has one ray row, which makes 4 ray-box tests per cycle. A
receiver that returns each credit at once sees one result every two cycles
at most, and 64 cycles per node of 32 rays. The default 16 credits
(``RESULT_CREDITS``) keep that rate while each credit returns within 29
cycles of the ``res_valid`` it answers (*Seiana-BTA ray box-test array:
interface*, section 4.2). The latency from acceptance of a node to the
result of its lane k is 28 + 2k cycles on an idle block.

``rst_n`` also resets the result receiver, because the block's credit counter
restarts at the receiver's depth (``RESULT_CREDITS``). Both resets must stay
low for at least 25 ns. Each is synchronized inside the block, so the top
needs no reset synchronizer for them.

3 Routing over the block
========================

Every fourth M6 track and every third M7 track of the kit's grid are left
empty over the whole block for the chip's buses. The block's supply pins are
its M9 straps. The top's M8 and M9 grid must connect to them.

4 Test
======

In scan shift ``test_mode`` and ``scan_en`` are 1 and both clocks run at
100 MHz. Chains 0 to 31 are on ``clk`` and chain 32 on ``clk_reg``. The
chains invert, because the kit's scan flop has only an inverted output. Their
order and length are listed in the scan-chain file.
