=================================================
Seiana-BTA ray box-test array: design review
=================================================

.. ---------------------------------------------------------------------------
.. design_review.rst    Review findings of the plan and their cover
.. ---------------------------------------------------------------------------

1 Scope
=======

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second reading of the plan gave three
more cases. Each finding that held is listed below with its fix and the test
or run that covers it. Bench runs are named by their plusargs.

2 Findings
==========

The table gives each finding, its severity, the fix that the specification
now carries, and its cover.

==== ============================================ ======== ============================================ ============================================
No.  Failing case                                 Severity Fix                                          Cover
==== ============================================ ======== ============================================ ============================================
R1   Ray o = (0,4,4), d = (1,inf,inf) against a   high     An infinite d makes a parallel axis, tested  Directed vector in the box vectors; bench
     box [2,6]: separate saturation of A and S             by the sign of (p - o) + 2^(e-127) q on the  run ``test=arith``; random zero, subnormal
     gives near y = +M, and the hit is missed.             slab datapath. Only sums saturate.           and tiny directions against the exact check
                                                                                                        of the reference model.
R2   A tmax update waiting behind a displaced     high     Per-bank write queues in acceptance order;   Bench run ``test=ordering``: both orders
     read is overtaken by a later ray load of the          an update is older than a same-cycle load;   followed by a node, and reloads at full port
     same slot, so the stale tmax stands.                  a displaced read wins the next cycle.        rate against an acceptance-order model.
R3   Start-up credits returned while the core     high     The credit counter resets to the receiver's  Bench run ``test=credits``: credits pulsed
     reset is still in its synchronizer are lost           depth, and credit pulses in reset are        right after release, and a core reset while
     and the block hangs.                                  ignored.                                     the block holds every credit.
R4   ROWS = 1 sends a ray to the single row every medium   A ray is issued only when its row is free;   ``make bench-rows``: the bench built with
     cycle, and ROWS = 3 needs 4:1 muxes in the            ROWS = 1 reads every other cycle; ROWS = 3   ROWS = 1 (64 cycles per node) and ROWS = 3
     one-cycle read path.                                  reads one ray a cycle through a 4:1 mux.     (32 cycles per node), one result per ray.
R5   A write acknowledged just before a core      medium   The specification states that such an        Bench run ``test=resets``: the core reset
     reset completes during the reset with its             access completes with its write undone, and  swept over each cycle of a register write
     write undone; a read returns data being               the read-data hold register is not reset.    and a register read.
     cleared.
R6   ``reg_rdata`` launched on ``clk`` fails a    high     A ``clk_reg`` register loads the held read   Timing to ``reg_rdata`` in ``func`` at SS and
     2.5 ns budget on ``clk_reg`` by 2.8 ns.               data when the synchronized acknowledge       FF; the crossing listed as qualified; bench
                                                           rises and drives ``reg_rdata``.              register reads with drifting clock phases.
S1   A finite, nearly parallel axis (d y = 2^14)  high     Each finite axis is converted at its own     Directed vector ``review-window`` in the box
     does not fit a window set by x, is tested as          exponent and the slab sums are shifted into  vectors and in bench run ``test=arith``,
     parallel, and a box hit from t = 1 is                 the window with outward rounding, so no      which expects hit 01 and distance 0x3F70
     missed.                                               finite axis is tested by the origin test.    from the block; the model's unit test of
                                                                                                        the case; the exact check.
S2   The asynchronously asserted reset reaches    high     Both edges of each port reset pass through   Bench run ``test=resets`` at the minimum
     the synchronous resets of thousands of flops          the two-flop synchronizer, so the internal   length; ``make reset-timing`` on the routed
     at different times and tears a ray write.             reset is an ordinary timed path.             layout at SS, TT and FF: each port reaches
                                                                                                        only its first stage, and the second stage
                                                                                                        launches timed paths only. It fails on a
                                                                                                        synchronizer with an asynchronous clear
                                                                                                        (``make check-bad-reset``).
S3   A trunk net that also drives an SRAM clock   medium   A trunk is every clock net with a clock      The DFM count after routing and the
     pin or flops escapes the M5/M6 rule and the           buffer, inverter or gate among its loads,    routing restriction use the same definition.
     DFM count reports a false zero.                       in the routing restriction and the count.    ``make check-bad-route`` moves an SRAM clock
                                                                                                        pin onto a trunk, rewires it on M3, and
                                                                                                        needs the count to fail and name it.
==== ============================================ ======== ============================================ ============================================

3 Open points
=============

``ROWS`` = 3 reads one ray per cycle, because the result port carries one
result per cycle and could not use a second read. Its 4:1 crossbar sits in
the one-cycle read path, and it has no floorplan of its own. The planned
throughput is met with ``ROWS`` = 2.
