===============================================
Seiana-BTA ray box-test array: integration notes
===============================================

.. ---------------------------------------------------------------------------
.. integration.rst    Integration notes for the shader-core top
.. ---------------------------------------------------------------------------

1 Hand-off views
================

The block is handed over as one hard macro. ``make`` builds each view from a
clean checkout.

=============== ==================================== ==========================
View            File                                 Made by
=============== ==================================== ==========================
GDS             ``build/pnr/final.gds``              ``make gds``
routed database ``build/pnr/final.odb``, ``.def``    ``make route``
netlist         ``build/pnr/final.v``                ``make route``
parasitics      ``build/pnr/final_CORNER.spef``      ``make route``
abstract        ``build/pnr/bta.lef``                ``make views``
timing views    ``build/pnr/bta_CORNER.lib``         ``make views``
constraints     ``constraints/bta_func.sdc``,
                ``constraints/bta_shift.sdc``        committed
pin order       ``flow/bta.pins``                    committed
scan chains     ``build/pnr/bta.chains``             ``make place``
DFM counts      ``build/pnr/dfm_counts.rpt``         ``make dfm``
=============== ==================================== ==========================

2 Clocks and resets
===================

``clk`` and ``clk_reg`` are asynchronous, and no path between them needs
balancing at the top. The port budgets count from the mean clock arrival at
the block's registers, and the block's tree is built to a mean insertion delay
of 380 ps at SS so that it balances with the other shader-core blocks.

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
