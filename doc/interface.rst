==========================================
Seiana-BTA ray box-test array: interface
==========================================

.. ---------------------------------------------------------------------------
.. interface.rst    Ports, registers, resets and ordering of bta
.. ---------------------------------------------------------------------------

1 Overview
==========

``bta`` tests one coherent group of 32 rays against one 8-wide BVH node at a
time and returns one result per ray. The traversal unit sends nodes on the node
port, and ray state for 1,024 rays is written through the ray-load and
tmax-update ports. Results leave on a credited result port. A register port on
its own 200 MHz clock gives control, status and per-bank conflict counters.

This document gives what is seen at the pins. The arithmetic of a box test is
specified bit for bit in *Seiana-BTA ray box-test array: arithmetic*.

2 Ports
=======

2.1 Core ports
--------------

Every core port is synchronous to ``clk``. Inputs are captured in a register
at the pin and outputs are driven from a register, so no port has a
combinational path through the block. The table lists the south-edge ports in
pin order from west to east, bit 0 first within each bus.

=============== ===== ===== ===================================================
Port            Dir   Width Function
=============== ===== ===== ===================================================
``node_valid``  in    1     node transfer request
``node_ready``  out   1     node transfer accepted when high with ``node_valid``
``node_group``  in    5     ray group tested, rays ``32*group`` to ``32*group+31``
``node_tag``    in    16    returned with each result of the node
``node_data``   in    512   node word, section 3.1
``ray_valid``   in    1     ray-load request
``ray_ready``   out   1     ray load accepted
``ray_slot``    in    10    slot written, group in [9:5], lane in [4:0]
``ray_data``    in    256   ray word, section 3.2
``tmax_valid``  in    1     tmax-update request
``tmax_ready``  out   1     tmax update accepted
``tmax_slot``   in    10    slot written
``tmax_data``   in    64    tmin in [31:0], tmax in [63:32], FP32
``res_valid``   out   1     one result in this cycle
``res_credit``  in    1     one credit returned in this cycle
``res_slot``    out   10    slot of the ray
``res_tag``     out   16    tag of the node
``res_hit``     out   8     bit i set when child i is hit
``res_order``   out   24    child index per 3-bit field, nearest in [2:0]
``res_dist``    out   16    entry distance of the nearest hit, section 3.3
=============== ===== ===== ===================================================

2.2 North-edge ports
--------------------

The register port, test, clock and reset pins are on the north edge.

=============== ===== ===== ===================================================
Port            Dir   Width Function
=============== ===== ===== ===================================================
``clk``         in    1     core clock, 1.45 GHz
``rst_n``       in    1     core reset, active low
``clk_reg``     in    1     register port clock, 200 MHz, asynchronous to ``clk``
``rst_reg_n``   in    1     register port reset, active low
``reg_req``     in    1     register access request, four-phase
``reg_ack``     out   1     register access acknowledge
``reg_write``   in    1     1 for a write, 0 for a read
``reg_addr``    in    4     word address
``reg_wdata``   in    32    write data
``reg_rdata``   out   32    read data, valid while ``reg_ack`` is high
``test_mode``   in    1     0 in functional mode, 1 in scan shift
``scan_en``     in    1     scan shift enable
``scan_in``     in    33    chain inputs, chains 0 to 31 on ``clk``, 32 on ``clk_reg``
``scan_out``    out   33    chain outputs
=============== ===== ===== ===================================================

In functional mode ``test_mode`` and ``scan_en`` are 0. ``scan_out`` is
driven low by the RTL and carries the chains after scan insertion.

3 Formats
=========

3.1 Node word
-------------

A node holds the origin p of its quantized frame, one exponent per axis and
six 8-bit planes per child. Child i's box on axis a spans
``p_a + 2^(e_a-127) * qlo_a`` to ``p_a + 2^(e_a-127) * qhi_a``.

================ ===================== =======================================
Bits             Field                 Format
================ ===================== =======================================
[31:0]           p x                   FP32
[63:32]          p y                   FP32
[95:64]          p z                   FP32
[103:96]         e x                   unsigned, bias 127
[111:104]        e y                   unsigned, bias 127
[119:112]        e z                   unsigned, bias 127
[127:120]        valid mask            bit i for child i
[128+48i +: 48]  child i planes        qlo x, y, z, then qhi x, y, z, 8 bits
                                       each from the low end
================ ===================== =======================================

3.2 Ray word
------------

A ray word holds the origin o, the inverse direction d and the interval
[tmin, tmax], all FP32. The same layout is kept in the ray-state memories.

============ ============ =========
Bits         Field        Field memory
============ ============ =========
[95:0]       o x, y, z    0, 1, 2 (low half)
[191:96]     d x, y, z    0, 1, 2 (high half)
[223:192]    tmin         3 (low half)
[255:224]    tmax         3 (high half)
============ ============ =========

3.3 Result
----------

``res_hit`` bit i is set when child i is valid and its box is hit, as
*Seiana-BTA ray box-test array: arithmetic* section 5 defines it. ``res_order`` lists the eight child indices, hit children
first by ascending entry distance, then the missed children, with ties and
misses in ascending index. ``res_dist`` is the entry distance of the first
child in that order, as the upper 16 bits of an FP32 number (sign, 8-bit
exponent, 7-bit fraction) rounded toward minus infinity, and +infinity
(0x7F80) when no child is hit. It is never larger than the exact entry
distance, and is minus infinity (0xFF80) where the entry saturated low.

4 Transfers
===========

4.1 Valid/ready ports
---------------------

A transfer takes place in every cycle in which valid and ready are both high
at the rising edge of ``clk``. The sender must hold its data stable only in
that cycle. Ready may be high while valid is low, and valid may rise without
waiting for ready. Every transfer is accepted and never lost.

The block holds up to 66 nodes that have not started: 64 in the node queue
and 2 in the node buffers, which are loaded ahead of their start.
``node_ready`` is low only while the node queue holds 64 nodes. A node keeps
its node buffer while it is in progress, so fewer than 66 nodes wait then.
``ray_ready`` and
``tmax_ready`` are one signal. It is low while the load and the update held
at the pins wait for free entries in the write queue of a bank they name
(section 5), so under bank conflicts a port may stall for a few cycles, and
no write is ever lost.

4.2 Results and credits
-----------------------

The block holds a credit counter that is set to ``RESULT_CREDITS`` (16 by
default) by the core reset, because the result receiver is reset by the same
``rst_n``. Every cycle with ``res_valid`` high uses one credit, every cycle
with ``res_credit`` high returns one, and ``res_valid`` is never high while
the counter is zero. Credit pulses are ignored while the core is in reset. The
receiver must never return more credits than it has taken.

Every ray of every accepted node gives exactly one result. Results carry
``res_slot`` and ``res_tag`` and their order is free. On an idle block results
leave in the order of the rays' lanes, one every other cycle at one row and
one per cycle at two or three rows.

A credit is used in the cycle before its ``res_valid``. When the receiver
answers in the ``res_valid`` cycle, the credit is back in the counter three
cycles after it was used. At one row the block uses a credit at most every
other cycle, so the default 16 credits keep the full rate while the receiver
raises ``res_credit`` within 29 cycles of the ``res_valid`` it answers. At
two or three rows the limit is 13 cycles. *Seiana-BTA ray box-test array:
design plan*, section 3.3, derives both.

4.3 Latency and throughput
--------------------------

The latency figures below hold on an idle block (node queue empty, no node in
progress, no write pending, all credits held) with the default ``ROWS`` of 1.

====================================================== =======
Event                                                  Cycle
====================================================== =======
node accepted (``node_valid`` and ``node_ready`` high) n
ray-state read of lane 0                               n + 10
``res_valid`` high for lane 0                          n + 28
``res_valid`` high for lane k, no bank conflict        n + 28 + 2k
====================================================== =======

At one row the 18 cycles from the ray-state read to ``res_valid`` hold for
every ray while the credit counter is not zero, whatever the writes do. A
node waits only for the writes accepted in or before its own cycle; writes
accepted later never keep it from starting. With ``ROWS`` = 2 or 3 a
displaced read can make results of two rows ready in one cycle, and the
later one waits in its buffer, so there the 18 cycles are a minimum. With
credits returned at once and no writes, a stream of nodes takes 64 cycles
per node, with no gap between nodes. With ``ROWS`` = 2 or 3 lane k gives its
result in cycle n + 28 + k, and a stream of nodes takes 32 cycles per node,
with no gap between nodes.

Inside the block the 18 cycles run through the ray row, its result buffer and
the output register. The table counts the ray-state read as cycle 1, and a
group's registers load at the end of its last cycle. Groups marked "each
half" handle children 0 to 3 and then children 4 to 7, and load once in each
of their two cycles.

======= ============================================== ============================== ==========
Cycles  Stage group                                    Registers loaded               Path
======= ============================================== ============================== ==========
1       ray-state read, bank mux                       ``s1_ray``, ``s1_buf``         one cycle
2-3     origin subtract                                ``diff_*``                     two cycles
4-5     partial products, tree and add of A = D * d    ``sum_*``                      two cycles
6-7     product round, axis class, exponent terms      ``local_exp``, ``finite``,     two cycles
                                                       ``s7_*``
8       axis class for the plane choice                ``swap``, ``s8_open``,         one cycle
                                                       ``s8_parallel``
8-9     window exponent, plane shifts, interval        ``s9_*``, ``dist_base``        two cycles
        bounds
8-9     conversion to local fixed point                ``x_floor``, ``y_one``,        two cycles
                                                       ``y_three``, ``y_inexact``
9-10    near and far planes                            ``q_near``, ``q_far``          each half
10-11   slab multiply-add                              ``s10_low``, ``s10_high``      each half
10-11   shift codes, Tmin and Tmax                     ``s10_shift``, ``t_low``,      one cycle
                                                       ``t_high``
11-12   window shift and clip                          ``near``, ``far``, ``pass``    each half
12-13   interval (near, far and hit)                   ``entry``, ``exit``, ``live``  each half
13-14   sort of each half and the cross pairs          ``s13_*``, ``s14_*``           each half
15-16   rank, nearest distance and packing             ``res_hit``, ``res_order``,    two cycles
                                                       ``res_dist``
17      result buffer entry                            buffer entry                   one cycle
18      output register                                ``res_*`` outputs              one cycle
======= ============================================== ============================== ==========

A two-cycle group has no register between its two cycles. Its registers load
on the ray's valid delayed to their stage, and its sources hold through both
cycles because a row takes a ray at most every other cycle. The functional constraints time these groups as
two-cycle paths. The read, the groups marked "each half", the result buffer
and the output register see new data in every cycle and stay one-cycle
paths.

5 Ordering and conflicts
========================

The ray state is held in four banks. Slot s lives in bank ``s[1:0]`` at
address ``s[9:2]``, so the 32 rays of a group spread eight to a bank. A bank
serves one access per cycle. A ray read needs all four field memories of a
bank, a ray load writes all four, and a tmax update writes field memory 3.

Writes to a bank are applied in the order the ports accepted them. A write
takes the bank ahead of a read, unless the read of that bank was displaced in
the cycle before, so a bank applies at least one write every two cycles while
writes wait. Each displaced read adds one to that bank's conflict counter.

Each bank has a write queue of four entries and four credits, one for each
entry. The load and the update accepted in one cycle are held at the pins as
a pair and move on together, in the first cycle in which every bank they
name has a free credit for each of its writes there, two when both write one
bank. Moving takes the credits, and a credit returns two cycles after its
write has been granted the bank. ``ray_ready`` and ``tmax_ready`` are high in
a cycle only when the pair held in that cycle moves on, or when none is held,
so an accepted pair always finds the pin registers free. The figures below
follow from that rule for a write accepted in cycle a, as *Seiana-BTA ray
box-test array: design plan*, section 5, derives them.

=========================================================== =========
Figure                                                      Value
=========================================================== =========
write-queue entries per bank                                4
writes waiting in one queue, at most                        3
writes holding live data in one queue, at most              4
grant of the bank, no wait                                  a + 3
grant of the bank, at most, one row                         a + 9
grant of the bank, at most, two or three rows               a + 10
=========================================================== =========

A write is written into its bank in the cycle after its grant. A read takes
its bank two cycles before its ray-state read cycle, so a write with no wait
accepted in cycle a displaces a read of its bank whose ray-state read cycle
is a + 5. When no
earlier node holds it back, the read of lane 0 of a node accepted in cycle n
comes in cycle n + 10 or six cycles after the grant of the last write that
case 1 below makes it wait for, whichever is later. Writes can therefore
delay it to n + 15 at one row and to n + 16 at two or three rows.

The outcome where two requests meet on one slot or resource is given below.

=== ============================================== ==============================================
No. Case                                           Outcome
=== ============================================== ==============================================
1   A write accepted in or before the cycle in     Every read of that node sees it. The node's
    which a node is accepted                       first read waits until every such write has
                                                   been applied.
2   A write to slot s accepted after a node of     The node's read of s sees the old or the new
    the same group is accepted and before its      state, and either result is correct.
    last read
3   Ray load and tmax update to one slot in one    The update counts as the older, so the loaded
    cycle                                          ray stands, tmin and tmax included.
4   Ray load and tmax update to two slots of one   Both are applied, the update first.
    bank in one cycle
5   Two writes to one slot in different cycles     The later accepted write stands.
6   A write and a read meet on one bank            Section 5, second paragraph; the read is
                                                   displaced and retried in the next cycle.
7   Results of two rows ready in one cycle         Both are kept; the order at the port is free.
    (``ROWS`` = 2 or 3)
8   Register write and a counter increment in one  CTRL takes the written value; a clear and an
    cycle                                          increment in one cycle leave zero.
=== ============================================== ==============================================

6 Registers
===========

6.1 Access
----------

The register port is a four-phase handshake on ``clk_reg``. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and
holds them until ``reg_ack`` rises. The block captures the request on the
first ``clk_reg`` edge that sees ``reg_req`` high, performs the access in the
core domain and raises ``reg_ack``. ``reg_rdata`` holds the value read while
``reg_ack`` is high (zero for a write). The master then drops ``reg_req``, and
the block drops ``reg_ack`` once the core has seen the request fall. The
master must not raise ``reg_req`` again before ``reg_ack`` is low.
``reg_ack`` rises within 3 ``clk_reg`` cycles plus 3 ``clk`` cycles of the
``clk_reg`` edge that captures the request, and falls within the same time of
the edge that sees ``reg_req`` low.

6.2 Map
-------

Every register is 32 bits. Writes to read-only words are ignored and unused
addresses read zero.

====== =========== ====== ======= ================================================
Addr   Name        Access Reset   Content
====== =========== ====== ======= ================================================
0      CTRL        RW     0x3     [0] enable, [1] count enable, [2] clear counters
                                  (write 1, reads 0), [31:3] read 0
1      STATUS      RO     0x80    [6:0] nodes waiting, [7] idle, no node,
                                  result or write pending
2 to 5 CONFLICTS0  RO     0       saturating count of displaced reads in banks
       to 3                       0 to 3
====== =========== ====== ======= ================================================

Clearing enable lets the node in progress finish and starts no new one. Nodes
are still accepted into the queue while it has room. Counters count only while
count enable is set. A write with bit 2 set clears all four counters, and a
clear and an increment in one cycle leave zero. Occupancy counts nodes
accepted and not yet started, up to 66.

Idle is set when the node queue is empty, no node is in progress, no result
is pending in the block and no accepted ray load or tmax update waits for
its bank in the pin registers, the channel registers or a write queue. The
core takes a read in one ``clk`` cycle, and a STATUS read that returns idle
shows that every write accepted before that cycle has reached the ray-state
memories by its end, at any ratio of the two clocks. A core reset or a stop
of ``clk`` after such a read loses none of those writes.

7 Resets
========

7.1 Behaviour
-------------

Each domain has its own active-low reset. A port reset is taken into its
domain through a two-flop synchronizer, on both edges, so the internal reset
changes only on its own clock and reaches every flop as a synchronous path.
The internal reset therefore starts two cycles after the pin falls and ends two
cycles after it rises. In test mode the port reset is used directly.

While a domain is in reset, no port of that domain accepts a transfer. The
three ready outputs and ``res_valid`` are low during the core reset and until
the core can accept, and ``reg_ack`` is low during the register-port reset.
The first transfer can be accepted in the first cycle in which ready is high
after the reset ends.

A core reset alone clears the node queue, the pipelines, the write queues,
the result buffers, CTRL, and the counters, and sets the credit counter to
``RESULT_CREDITS``. Ray state in the memories is kept, except that a write
accepted before the reset may or may not be applied. A register access whose
request reaches the core during its reset completes after the reset, and a
write may then be applied twice. An access whose acknowledge had already left
the core may complete during the reset, and its write is then undone by the
reset. If ``reg_req`` is still high when the core leaves the reset, the core
performs the access again. The core's read-data hold register is not reset, so ``reg_rdata`` stays
stable until the request falls.

A register-port reset alone drops any open access, whose write may or may not
be applied, and leaves the core running. A request raised during the
register-port reset is captured on the first ``clk_reg`` edge after that reset
ends.

7.2 Minimum length
------------------

Each reset must stay low long enough for the handshake between the domains to
settle. After a core reset the core must see the current level of
``reg_req``, which takes up to 4 ``clk_reg`` cycles (20 ns) from the last
acknowledge plus the core's own synchronizer of 3 ``clk`` cycles. After a
register-port reset the core must see the request fall and drop its
acknowledge, which the register side sees after the same time.

============== =============================================== =========================
Reset          Minimum                                         Derivation
============== =============================================== =========================
``rst_n``      4 ``clk_reg`` cycles plus 3 ``clk`` cycles,     the core sees the level
               with both clocks running while the pin is low   of ``reg_req``
               (25 ns at the rated clocks)
``rst_reg_n``  4 ``clk_reg`` cycles plus 3 ``clk`` cycles,     the same handshake seen
               with both clocks running while the pin is low   from the register side
               (25 ns at the rated clocks)
============== =============================================== =========================

Both resets may be applied together, and each may be applied alone while the
other domain runs. At power-up the register port must be reset before the core
leaves its first reset.
