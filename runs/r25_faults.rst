=====================================================================
Seiana-BTA runs r25 and r26: the register-port and node-queue mends
=====================================================================

.. ---------------------------------------------------------------------------
.. r25_faults.rst    Record of the two RTL mends and their layouts
.. ---------------------------------------------------------------------------

1 Runs
======

Two faults of the RTL, both present in release 2.0, are mended in commit
4501d8d. A register read whose acknowledge had left the core returned the
reset state's word when ``rst_n`` fell before ``reg_rdata`` was loaded, and
the node queue read no queued node while nodes arrived in consecutive
cycles, so a row could idle between nodes. The change was laid out once
on the 3.0 flow, in two runs. r25 built the mended RTL with the flow of run
r24 and failed the command's IR check at 1.45 GHz. r26 added a rule that
spreads clock cells along the power rails (commit ea42a36) and a
mend of the ``scan_en`` placement repair (commit 91128f1), and ran the
whole sign-off command of both configurations with ``--record``. Both
layouts were built by ``make signoff`` at 4 threads.

2 Faults and their tests
========================

The read hold register on ``clk`` was enabled by the access term, which
had no reset term. The core reset clears the acknowledge while the request
may still be up, so the hold register reloaded in every cycle of the reset
with the reset state's word, which the ``clk_reg`` read register then took
when the acknowledge of the read already made arrived. The access term now
needs the core out of reset.

The node queue's macros are single-port, and a pop waited for a cycle with
no node in the pin register. While nodes arrived in consecutive cycles, a
freed node buffer stayed empty until the arrivals stopped. A pop now takes
the port whenever the oldest entry has been written, and the node in the
pin register waits in a write buffer that is written in the following
cycles: one entry at one row, two at two or three rows.

The table gives the runs of the two benches beside the locked testbench
(``make bench-faults``) on the RTL before the mends (commit b4f9ab4, ``make
bench-faults-before``) and after them.

=============================== ================================= ======================
Run                             Before the mends                  After the mends
=============================== ================================= ======================
register reads across a core    CTRL read 0x3 where 0x1 is        0x1 at every point of
reset, 113 points per sweep     required (``rst_n`` 14.95 ns      the required band,
                                after the request); 62 points     ``reg_rdata`` held
                                fail in the CTRL and held-STATUS  under ``reg_ack``
                                sweeps
burst after three nodes, one    third node's lane 0 at n + 169,   n + 156, no gap
row                             expected n + 156
burst start swept, one row      15 gaps of 1 to 15 cycles         no gap in 2,898 nodes
stream of 100 nodes, two and    gap of 3 cycles before the third  no gap
three rows                      node
burst start swept, two and      110 gaps of up to 48 cycles       no gap in 7,434 nodes
three rows                      each
random bursts, seed 1, one to   gaps of 2 (one row) and 34 to 42  no gap
three rows                      cycles
=============================== ================================= ======================

Random bursts with seeds 2 to 8 at every row count also showed no gap. A
copy with a one-entry write buffer at two and three rows failed the swept
and random runs with gaps of 1, 3 and 6 cycles, so the second entry is
needed there. The node queue's own bench (``make bench-node-queue``) checks order,
data, tag, group and snapshot of about 43,000 nodes under random streams,
frees and 24 core resets per run at each row count, and fails on a copy
whose memory data register skips the write buffer. Every plusargs run of
the locked testbench passed at 689.6 ps and at 625 ps, and the runs at two
and three rows, the write-queue watch, the gating and two-cycle benches and
the node buffer reuse proof passed on the mended RTL. The retimed
control's equivalence proof now reads the node queue of the commit that
retimed it (node_queue task passed in 467 s, its broken copy failed).

3 Run r25
=========

Synthesis gave 69,645 cells, 17,206 registers (520 more, the write buffer)
and 24,786.4 um2, and the starting utilization is 62.28%. The routed
layout has 97,889 cells, fill left out, with setup +7.6 ps at 625 ps and
hold +6.0 ps on the router's extraction. The command's ``bta`` run passed
27 groups, among them slack (setup +74.6 ps at SS, hold +5.5 ps at FF),
clocks, electrical, DRC, LVS, bench, coverage and mutants, with the
power at 1.45 GHz at 92.76 mW. It failed two:

::

    FAIL  ir           1 of 2 items passed, 3391 s
            fail drop/VDD: 2.9654 % (at most 2.5), 20.8 mV at clkbuf_6_2_0_clk (53.541, 107.19)
    FAIL  record       10 of 16 items passed, 0 s
            fail power_mw: 92.757, recorded as 89.545 (within 1.79)
            fail setup_slack_ns: 0.074558, recorded as 0.016145 (within 0.0138)

The record group compares the run with the last recorded run, release
2.0's r20, so a changed design fails it until a run with ``--record``.
The IR hot spot is the west end of a row above the node queue, beside a
ray-state macro, where the gated-branch roots of the row's child lanes
stood side by side with the lanes' clock gates: six BUFx12 roots of 10 to
26 uW, a BUFx8 and two BUFx4 within 8 um of one rail, drive 62 within one
M5 stub pitch (5.376 um). Run r24 had failed at the same place at
1.6 GHz. The M1 and M2 rails carry that current to the nearest stubs, which
stop over the macros. The clock tree stage now moves any clock cell above
x4 whose rail holds more than 24 of drive within half a stub pitch
(*Seiana-BTA layout flow: netlist to GDS*, section 7.7). On r25's placement
157 cells were over (most 72) and 74 moved. That layout read 2.35%
(16.4 mV) at 1.45 GHz and 2.58% at 1.6 GHz, the latter at a BUFx4 leaf at
the same row end.

The check of the placed database then failed in a clean-clone run of the
test command: the top ``scan_en`` buffer of the south-west quarter, a BUFx4
driving 16 buffers, read 300.2 ps at its loads against 320 ps over the
placement margin of 1.20. The centre of its loads lies over the node queue,
so each round of the repair moved it there and legalization put it back,
and it was never sized. A driver now moves once, and the placement reads
227.9 ps.

4 Run r26
=========

The placement of r26 differs from r25's by the ``scan_en`` mend, and the
rail rule moved 84 of 184 cells over the cap (most 84), leaving none over.
The routed layout has 97,942 cells, fill left out, with setup +7.4 ps at
625 ps and hold +5.0 ps on the router's extraction, and its SLVT share is
20.35% of the routed cells. The floorplan, DFM, spare, reset-timing,
scan-shift and four-state checks passed on it, and the routed netlist is
proved equal to the RTL.

.. image:: images/r26_route.png

The command's ``bta`` run with ``--record`` gave the verdict below, and the
table gives its main figures beside release 2.0's run r20.

::

    PASS  ir           2 of 2 items passed, 3108 s
    PASS  drc          3 of 3 items passed, 5449 s
    PASS  mutants      2 of 2 items passed, 5657 s
    SIGNOFF PASS bta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ================= ================
Figure, ``bta`` at 1.45 GHz     r20 (release 2.0) r26
=============================== ================= ================
setup at SS, 689.6 ps           +16.1 ps          +68.0 ps
hold at FF                      +6.9 ps           +4.7 ps
power at the workload           89.54 mW          92.38 mW
IR drop                         1.92%             2.12% (14.9 mV)
``clk`` skew at SS              42.9 ps           51.5 ps
``clk`` mean insertion at SS    381.9 ps          406.9 ps
port register skew at SS        14.4 ps           11.3 ps
coverage, lines and branches    100% / 99.4%      100% / 99.35%
mutants, all and control        96.7% / 95.0%     96.7% / 95.0%
synthesized cells               69,167            69,627
=============================== ================= ================

The mutant check keeps the survivors of run r24, the crossbar select
(mutant 20) and the retimed ray store's load side select (mutant 103). The
power at 1.45 GHz is 92.38 mW by the command: 55.51 mW in the macros,
11.07 mW in the registers, 7.47 mW in the clock tree and 18.33 mW in the
other logic.

The ``bta_1600`` run on the same layout, at 625 ps and on the 1.6 GHz
activity, gave SIGNOFF PASS too (28 passed): setup +3.4 ps at SS, hold
+4.7 ps at FF, power 96.89 mW (56.33 mW in the macros, 12.18 mW in the
registers, 8.23 mW in the clock tree, 20.15 mW in the other logic) and an
IR drop of 2.33% (16.3 mV). Run r24's layout had read 97.13 mW and 3.12%.
The two runs ran side by side after ``make signoff`` built the layout,
and the own checks were then run one by one: the floorplan, DFM, SLVT,
spare, reset-timing, scan-shift, four-state, hand-off, SPEF, equivalence
and power report checks passed, and the clock report failed as below.

The own clock report on the command's extraction gives ``clk`` a mean of
406.9 ps at SS against its aim of 380 ps within 5 ps, with 53.6 ps of skew
(41.9 ps at TT, 35.9 ps at FF). That miss stands in ``signoff/pending``, so
the layout is not signed off although the command passed.

5 Not checked
=============

The record of release 3.0 lists what stays open at 1.6 GHz. Here, the
two-entry write buffer at two and three rows was judged by the benches
only, with no proof that a stream can never need a third read while it
lasts. The reset-read bench runs at one clock ratio, and its sweep leaves
about 1.75 ns of each access where either word is accepted.
