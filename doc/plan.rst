=================================================
Seiana-BTA ray box-test array: design plan
=================================================

.. ---------------------------------------------------------------------------
.. plan.rst    Specification, floorplan, clocking and power of bta
.. ---------------------------------------------------------------------------

1 Design
========

``bta`` is the ray box-test array of the shader core's ray-tracing unit. It
tests a coherent group of 32 rays against one 8-wide BVH node and returns one
result per ray: the children hit, the children sorted nearest first, and the
entry distance of the nearest hit. Ray state for 1,024 rays is held in the
block. The block is one flat level closed on ASAP7 at 1.45 GHz (689.6 ps) at
the SS corner (0.63 V, 100 C), with a planned size of about 84,000 placed
cells and 18 SRAM macros. Its ports, registers and resets are specified in *Seiana-BTA ray
box-test array: interface*, and its arithmetic in *Seiana-BTA ray box-test
array: arithmetic*.

The array has one ray row (parameter ``ROWS``, 1 to 3, default 1). The row
takes a new ray every other cycle and tests it against four children per
cycle, so the array makes 4 ray-box tests per cycle, and one group against
one node takes 32 x 8 / 4 = 64 cycles when no write takes a bank from a
read. Two rows make 8 tests per cycle and take 32 cycles per node.

The row count is the size parameter. At two rows trial synthesis gave
114,963 cells and 127,541 placed cells (runs r03 and r05), about 52% over
the planned 84,000. At one row it gives 69,250 cells, which placed to
80,580 (run r08). One row is the value in range nearest the planned size, so
it is the default. No function is left out at one row, and the block is not
padded. Two and three rows remain legal values of the parameter, with the
schedule of section 3.1, and the testbench runs them.

2 Units
=======

The block is built from the units below, each a module of its own.

===================== ======================================================
Unit                  Function
===================== ======================================================
``bta_node_queue``    node pin register, 64-entry queue in two 64x256 macros,
                      prefetch, pipelined bus to the node buffers
``bta_ray_store``     16 ray-state macros, write pipelines of both load
                      ports, per-bank write queues, bank arbiter, conflict
                      counters
``bta_read_seq``      issues ray k of the current node to row k mod ROWS,
                      reserves result space
``bta_xbar``          bank-to-row crossbar, one 4:1 mux at ROWS = 1, 2:1
                      per row at ROWS = 2, 4:1 per row at ROWS = 3
``bta_ray_row``       transform, slab test, near/far, sort, result packing
``bta_result_out``    result buffer of 12 entries per row, credit counter,
                      output register
``bta_regs``          register file, handshake crossing, counters
wrappers              ``bta_sram_node``, ``bta_sram_ray``, ``bta_clock_gate``,
                      ``bta_sync``, ``bta_reset_sync``
===================== ======================================================

3 Pipeline
==========

3.1 Schedule
------------

The row tests the eight children of a ray four at a time, so it takes a new
ray every other cycle at any row count. With ``ROWS`` = 1 the sequencer
therefore reads a ray every other cycle, ray k of a node from bank k mod 4,
so the one row takes all four banks and the crossbar is a 4:1 mux of 256
bits in the read cycle, selected by the two low bits of the slot. A node
takes 32 x 2 = 64 cycles. The row holds two node buffers, loaded from the
queue over a pipelined bus, so the 384 plane bits are not broadcast from one
register to every tester and a new node starts with no gap.

Each stage's registers are clocked through a clock gate that opens only
when a ray enters the stage. The slab stages of each of the four child
lanes have gates of their own, which open only for a child that the node
marks valid, so an empty child slot clocks none of its lane's slab
registers. The interval stage still loads for every child and clears the
live bit of an empty one.

With ``ROWS`` = 2 the sequencer reads one ray per cycle, ray k going to row
k mod 2, so each row reads two banks through a 2:1 mux and a node takes 32
cycles. With ``ROWS`` = 3 it still reads one ray per cycle, through a 4:1
crossbar, because the result port takes one result per cycle, and a node
takes 32 cycles. Neither size has a floorplan at the one-row outline.

A read is issued only when its row is free and its row's result buffer has
space reserved (section 3.3), so no pipeline stage ever stalls. A read that a
write displaces reaches the row one cycle late, and the row's next ray is
held back by the same cycle.

3.2 Latency
-----------

The latency from the ray-state read cycle to ``res_valid`` is 18 cycles. It is
split as follows, with no spare cycle in any group. From release 3.0 on, the
per-ray groups run as two-cycle stages with no register in between, to meet
the 1.6 GHz grade, while the groups whose data changes in every cycle stay
one-cycle stages. The table marks each.

==================================================== ======= ==============================
Stage group                                          Cycles  Stages
==================================================== ======= ==============================
ray-state read (macro access, bank mux, wire)        1       one cycle
origin subtract, FP32                                2       one two-cycle stage
multiply by inverse direction, FP32                  3       one two-cycle stage, then the
                                                             round with the class
axis exponent, window and conversion to fixed point  2       two-cycle stages (class,
                                                             window, conversion)
slab multiply-add, both halves of the node           3       one cycle each half
near, far and hit                                    1       one cycle each half
sort of eight                                        3       two one-cycle stages, then a
                                                             two-cycle stage with packing
distance conversion and packing                      1       (with the sort's last cycle)
result buffer entry, output register                 2       one cycle each
total                                                18
==================================================== ======= ==============================

The interface description gives the registers of each stage.

The node path from acceptance to the first read of its rays is 10 cycles on an
idle block, where the node passes the queue head without waiting in the
macros: pin register (n + 1), data register (n + 2), queue head (n + 3),
bus (n + 4), row's node buffer (n + 5), write check (n + 6), issue (n + 7)
and the three cycles from issue to the macro read (n + 10). So a node
accepted in cycle n gives its first result in cycle n + 28, and at one row
lane k gives its result in cycle n + 28 + 2k.

3.3 Result buffer and credits
-----------------------------

Each row has a result buffer of 12 entries (``RESULT_DEPTH``) in front of
the output register. The sequencer reserves an entry when it issues a ray and
gets it back in the cycle in which the ray's result is on the port, so a
result always finds its entry and no stage waits for the port. A read is
issued only when its row holds fewer than 12 reserved entries. The table
gives the time for which a ray holds its entry when its result leaves at
once.

============================================== ======
Step                                           Cycles
============================================== ======
issue to the ray-state read cycle              3
read cycle to ``res_valid`` (section 3.2)      18
held from issue to release                     21
============================================== ======

A row is issued a ray at most every other cycle, so at most ceil(21 / 2) =
11 of its rays hold entries at once, 10 when the sequencer decides an issue
and 11 just after it, and 11 entries keep the row at full rate. A read
displaced by a write holds its entry one cycle longer, but it also holds the
row's next issue back by one cycle, so the count does not rise. The twelfth
entry is used only when results wait for credits. The row then stops issuing
with 12 entries reserved, and all 12 fill once their results arrive, as they
do while the receiver returns no credits. Two and three rows use the same
depth.

The credit counter starts at ``RESULT_CREDITS`` (16). A credit is used in
the cycle in which a result moves to the output register, ``res_valid``
follows in the next cycle, and a receiver that answers at once raises
``res_credit`` in that same cycle. The pulse is registered at the pin, so
the credit is back in the counter three cycles after it was used. One row
uses a credit at most every other cycle, so two credits keep it at full rate
with such a receiver. A receiver that returns each credit L cycles after the
``res_valid`` it answers needs ceil((3 + L) / 2) credits at one row and
3 + L at two or three rows. The 16 credits therefore keep the full rate for
L up to 29 cycles at one row and up to 13 cycles at two or three rows.

3.4 Read-cycle budget
---------------------

The read cycle carries the macro access, the 4:1 bank mux and the wire from
the farthest bank into the row register in one cycle. The mux select is the
registered slot, settled at the start of the cycle, so only the data passes
the mux. The budget at SS is derived below. The macro has only a typical
timing view, so the access time carries the 10% derate for a typical-only
view, and the result is an estimate. A real SS macro could take some 60 ps
more.

=========================================== ========
Item                                        ps
=========================================== ========
period                                      689.6
setup uncertainty                           -20
macro access, 218 ps typical plus 10%       -240
row register setup                          -25
OCV on the separate clock branches          -25
left for the 4:1 mux and the farthest bank  380
=========================================== ========

The SRAM clock pins are scheduled early within the skew window, which lends
time to this path and eases hold at the macro inputs. At two rows each row
read two banks through one 2:1 mux. At one row the 4:1 mux adds a mux level,
and the longest wire runs from the bank farthest from the row, so the
floorplan keeps each field's four macros at about the same distance from
the row (section 7.2). At placement, with ideal clocks and no routing detour,
the worst read-cycle slack was 196.4 ps (run r08, bank 1, field 1). The
routed slack is the one to judge.

3.5 Hold at the macro inputs
----------------------------

The macros' view asks for 50 ps of hold on every input at every corner. With
the 10% derate of a typical-only view and the 8 ps hold uncertainty, a flop
that drives a macro input must be 63 ps later than the macro's clock. The
SRAM clock pins are scheduled early within the 60 ps skew window, so part of
this comes from the tree, and hold buffers make up the rest at FF. The 18
macros have 1,712 inputs (16 x 74 and 2 x 264), each of which may need one to
three buffers, which the channels beside the banks hold. The early macro
clock costs the macro inputs the same time on setup, which their paths from
the channel registers can spare.

4 Arithmetic
============

The transform is done in FP32 and the slab test in fixed point, as
*Seiana-BTA ray box-test array: arithmetic* specifies bit for bit. Each axis
is converted at its own exponent, where the slab multiply-add is exact, and
every plane parameter is shifted into one window per ray and node with
outward rounding and saturation. An axis with an infinite inverse direction is
tested by the origin test, and an axis whose transform overflows does not
bound the interval. The test is conservative, and the false-hit rate is
measured by the reference model.

5 Memories
==========

Every macro is used through a wrapper, and every macro has a behavioural model
of the project's own, because fakeram7_64x256 ships only an empty stub. Both
macros are single-port with no write mask. Read data is valid for one cycle
only, so it is captured in the cycle after the read.

============ ================ ===== ============== =================================
Use          Macro            Count Size (um)      Organization
============ ================ ===== ============== =================================
node queue   fakeram7_64x256  2     33.25 x 46.80  64 nodes, bits [255:0] and [511:256]
ray state    fakeram_256x64   16    16.72 x 42.00  4 banks x 4 fields, 256 rays a bank
============ ================ ===== ============== =================================

Slot s lives in bank ``s[1:0]`` at address ``s[9:2]``. Field 0 holds origin x
and inverse direction x, field 1 the y pair, field 2 the z pair, and field 3
tmin and tmax. The two queue macros hold the 512 node bits. The 16-bit tag,
the 5-bit group and the 20-bit write snapshot of each queued node, 41 bits
for each of the 64 entries (2,624 flops), are held in flops beside the queue
macros. They are in the synthesized netlist from which the outline is taken.

The queue macros are single-port, and a stream of arriving nodes writes them
in every cycle. A read of the queue head for a free node buffer therefore
takes the port, and the node in the pin register waits in a write buffer of
one entry at one row and two at two or three rows, which is written to the
macros in the following cycles. A stream fills the queue within about 66
cycles, in which a node buffer frees at most twice at one row and three
times at two or three rows, so only the last of those reads waits for the
end of the stream, within the slack of its node buffer.

Each bank has a write queue of four entries (``QUEUE_DEPTH``) in acceptance
order, with an update ahead of a load accepted in the same cycle. The ray
load and the tmax update held at the pins move to the channel registers
together, and only when every bank they name has a free credit for each of
its writes there, two when both write one bank. Each bank has four credits,
one for each queue entry. A credit is taken when its write moves to the
channel register, the write enters the queue one cycle later, and the credit
returns two cycles after the queue grants the write the bank, because the
entry is read through the macro's write cycle. ``ray_ready`` and
``tmax_ready`` are one register, computed one cycle ahead for the pair that
will be held next (the pair being accepted, or the pair still held). It is
high only in cycles in which the held pair moves on, so an accepted pair
always finds the pin registers free, and no write can reach a full queue,
whatever the ports do. The table gives the path of a write accepted in
cycle a that finds its credits free.

========= ==========================================================
Cycle     Step
========= ==========================================================
a         accepted at the pins
a + 1     held at the pins, moves on and takes its credit
a + 2     in the channel register, enters the queue
a + 3     earliest grant of the bank
a + 4     macro write cycle
a + 5     credit returned, free again from a + 6
========= ==========================================================

While a queue holds a write it is granted the bank at least every other
cycle, since only a read displaced in the cycle before goes first. A credit
is held for at least four cycles: in the channel register, at least one
cycle in the queue, the macro write and the return. Four writes could wait
in one cycle t only with all four credits held by waiting writes, so no
write would have been granted in t - 1 or t - 2. At most two writes enter a
queue in one cycle, so writes were already waiting in t - 1, and with no
grant in t - 1 a displaced read must have gone first, which needs a grant in
t - 2. At most three writes therefore wait in a queue. Three waiting writes
and one in its macro write cycle fill all four entries with live data, which
two pairs that each load and update one bank in consecutive cycles bring
about. The credits keep a new write out of an entry whose data is still
needed.

The ray store ORs the valid flags of the two pin registers and the four
channel registers with the entry count of each bank's queue, 18 flops in
all, into one signal of writes waiting, and the register block clears idle
in STATUS while it is high. A write drops out when its bank is granted, and
the macro writes it on the edge that captures a read taken in the next
cycle, so an idle read never leaves a write on its way to a bank. The gate
acts on the STATUS value in the read mux, because bit 7 of the read word
also carries bit 7 of each conflict counter.

A write waits longest when its pair writes one bank twice and finds that
bank's four credits held by writes not yet granted, two in the queue and two
in the channel registers. These are granted from a + 1, and the second
credit is free again in a + 5, or in a + 6 after a displaced read. The pair
moves then and reaches the queue two cycles later, where the update goes
first and a displaced read can hold the load back by one more cycle. At one
row a bank is read at most every eight cycles, since consecutive rays read
consecutive banks and the row takes a ray every other cycle, so only one
read is displaced in that wait. A write is therefore granted the bank by
cycle a + 9 and written in a + 10. At two or three rows a bank is read at
most every four cycles, and the grant comes by a + 10.

The macros' area is 2 x 1,556 + 16 x 702 = 14,348 um2.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The table lists the clocks in each mode.

======= ============ ================ ==============================================
Clock   ``func``     ``shift``        Domain
======= ============ ================ ==============================================
clk     689.6 ps     10 ns            all core logic, 32 scan chains
clk_reg 5 ns         10 ns            register-port capture and read register, 1 chain
======= ============ ================ ==============================================

The two clocks are asynchronous. The register port crosses by a four-phase
request/acknowledge pair, each bit through a two-flop synchronizer. The request
bundle is held on the ``clk_reg`` side until the acknowledge returns, and the
read data is held on the core side until the request falls, so both bundles
are qualified crossings. The core's hold register loads only on an access
out of core reset, so a core reset does not change the word that an
acknowledge already under way carries. ``reg_rdata`` is driven from a ``clk_reg`` register.

The clock enters at the north centre. Its trunk runs on M5 and M6 to the leaf
buffers and clock gates near the registers. The skew target is 60 ps over
all sinks. The mean insertion delay over all sinks of ``clk`` and of
``clk_reg`` must be within 5 ps of 380 ps at SS on the sign-off
extraction. The shader core balances every block's tree to the same 380 ps,
so a block's offset adds to the top's skew window of 60 ps, of which the
block's own skew already takes most. 5 ps keeps that offset under a tenth of
the window.

The root delay is set on the routed tree, not on the placement estimate,
because routing moves the tree by several ps. The clock-tree stage sets a
first root delay, and the ECO stage on the routed database sizes the clock
cells from each port to the first branch of its tree again on the extracted
tree, and routes them again. The SRAM clock pins are trimmed there as well,
to 20 ps before the flops' mean but no earlier than 50 ps before the latest
flop.

Each macro clock passes a clock gate whose enable is the registered chip
enable (``mem_ce_q``) that the macro samples on the same edge, so a macro
is clocked only in the cycles that read or write it. The macros' views
charge 1.345 pJ on each clock edge whatever ``ce_in`` is, and the workload
enables a ray-state macro on 12.3% of cycles and a node-queue macro on
2.7%. Fields 0 to 2 of a bank are always enabled together and share a
gate, the tmin/tmax field, written alone by a tmax update, has its own, and
the two node-queue macros share one, 9 gates in all. In ``shift`` the gates
are held open by ``scan_en`` on their test pin. The gate stands at the tap
of the SRAM clock in the tree and drives a buffer beside each of its macro
pins. The tap is taken higher in the tree by the gate's delay, so the pins
keep their time ahead of the registers.

6.2 Resets
----------

Each port reset passes through a two-flop synchronizer on both edges, so every
flop sees its domain's reset as a synchronous input timed like any other path.
All flops but the synchronizers are scan flops with a synchronous reset. In
test mode the synchronizers are bypassed by the reset wrapper's mux. The
minimum reset length is derived in *Seiana-BTA ray box-test array:
interface*, section 7.2.

6.3 Modes
---------

``func`` has ``test_mode`` and ``scan_en`` at 0. ``shift`` has both at 1 and
runs both clocks at 100 MHz. Clock gates take ``scan_en`` on their test pin,
so every register is clocked in shift.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle of 1.3 to 1, long edge south, sized so that the
synthesized cells and the macros fill 62% of the core. The padding of the
second manufacturability rule and the repair buffers take the rest. The
one-row netlist holds 10,679 um2 of cells, node tags and groups included
(section 5), and the macros 14,348 um2, so the core is (10,679 + 14,348) /
0.62 = 40,366 um2. Rounded to whole row pairs and sites this gives a core
of 228.852 x 176.040 um (62.12%) and, with a margin of four rows, a die of
231.660 x 178.200 um. From release 3.0 on the floorplan script keeps this
outline whatever the netlist, because the GPU places the block unchanged for
each speed grade, and the netlist must pay for its own area.

7.2 Placement
-------------

Four stacked fields with their one-row gaps take 169 um of the 176 um core
height and leave no room for the pin registers below them, so the macros are
arranged as follows.

::

  north: clk, clk_reg, resets, reg_*, test and scan pins
  +-------------------------------------------------------------------------+
  | B0.f0 ch B2.f0 |                                        | B3.f0 ch B1.f0 |
  | B0.f1 ch B2.f1 |  row: transform, slab test, sort       | B3.f1 ch B1.f1 |
  | B0.f2 ch B2.f2 +------+----+----------------+           | B3.f2 ch B1.f2 |
  |                | node | ch | B0.f3 ch B3.f3 |   row     |                |
  |  pin registers | queue|    | B2.f3 ch B1.f3 |  band     |  pin registers |
  | input and output registers along the pins                               |
  +-------------------------------------------------------------------------+
  south: node_* | ray_* | tmax_* | res_*   (west to east)

Fields 0 to 2 of banks 0 and 2 stand in two columns of three at the west
edge, and those of banks 3 and 1 at the east edge, each pair with its pins on
a shared channel (ch) of 17.28 um that holds the write queues, hold buffers
and part of the bank mux. The four tmin/tmax macros stand as a 2 x 2 block
at the south centre, west banks in its west column, with the pins of both
columns on the channel between them. The node queue stands as a column of
two macros west of that block, with its pins on a channel of its own and its
back against the pinless side of the west columns. A band of rows of 23.9 um
east of the block carries interval, sort and result logic towards the result
pins. Below the edge columns 49 um of rows take the pin registers of the
node and result ports.

At one row the crossbar is a 4:1 mux of 256 bits in the one-cycle read path,
so each field's four macros should stand at about the same distance from the
row registers that read them. Two arrangements were placed and compared
(run r08), at placement, on the same netlist:

1. The arrangement above (edge columns).
2. Each bank as two columns of two fields in facing pairs across the north
   half, banks 0 and 2 at the west and 3 and 1 at the east with a channel of
   21.6 um between the pairs, and the node queue at the south centre.

The table gives the figures. Slack is the worst setup slack of the read
cycle from any macro of the field or bank, at SS with parasitics estimated
from placement. Lengths are half-perimeters of the nets.

=================================== =============== ===============
Figure                              Edge columns    North blocks
=================================== =============== ===============
Read-cycle slack, worst field       196.4 ps (f1)   185.8 ps (f0)
Read-cycle slack, worst bank        196.4 ps (b1)   185.8 ps (b1)
Read-cycle slack, tmin/tmax field   303.5 ps        250.7 ps
Macro read data, mean / longest     86.9 / 204.5 um 85.1 / 176.3 um
Ray-load pin and channel registers  3,148 um        12,112 um
Macro write data                    52,483 um       35,637 um
Global route usage, overflow        20.9%, 0        20.0%, 0
Placed timing (WNS)                 +16.6 ps        +17.5 ps
=================================== =============== ===============

Both route without overflow, in the channels and over the row. The edge
columns are kept: the read cycle, which the architecture fixes to one cycle
and which the macros' typical-only view makes an estimate, has 10.6 ps more
slack in its worst field and 53 ps more in the tmin/tmax field, whose
interval logic is the latest in the row. The north blocks save 8 mm of
ray-load wire, which has no timing cost, since it is registered twice on the
way.

7.3 Pins
--------

The south edge carries 955 pins (node 535, ray load 268, tmax update 76,
result 76) in the traversal unit's order, on M5 alone at 0.24 um, which is
five M5 tracks. They take 228.96 um of the 231.66 um edge, from 1.35 um to
230.31 um. The north edge carries 143 pins on M5 at 0.48 um around the clock
pin at the centre. The ray-load and tmax bits are registered at the pins and
again near each channel, because they reach all four banks.

8 Power grid
============

The grid has M1 rails, M8 horizontal straps and M9 vertical straps, which are
the block's supply pins, joined by via stacks to the rails and to the macros'
M4 supply pins. The via stacks avoid the reserved M6 and M7 tracks. Signals
use M1 to M7.

The M9 straps are 1.6 um wide every 21.6 um. The M8 straps are 1.6 um wide
every 5.376 um for each net, which is 21 periods of the reserved M6 tracks, so
that every via stack finds free tracks at the same offset. The M8 straps run
out to the die edge, because the macro columns stand outside the outermost
M9 straps. Narrow M5 stubs (24 nm) every 5.376 um on free M7 tracks carry the
rails and the macros' M4 supply pins up to the mesh with single-cut via
stacks, two at each crossing of a stub and a strap, because a full strap
crossing on M6 and M7 would cover reserved tracks.

The static drop limit is 2.5% of the supply on each rail, which is 17.5 mV
at the typical corner's 0.7 V where the sign-off command measures it. Each
macro draws its own power at the workload plus the 2.5 mW that the
specification adds, about 6.5 mW or 9.3 mA. Three stubs of each net cross a
ray-state macro, so each carries about 74 uA for every micron of its length
over the macro, at 19.3 ohm/um. Between two crossings a distance L apart the
drop along the stub peaks at 74 uA/um x 19.3 ohm/um x L^2 / 8, which is
21 mV for L = 10.75 um and 5.2 mV for L = 5.376 um. Each crossing feeds
about 0.40 mA (74 uA/um over 5.376 um) through two single-cut V5 to V7
stacks of about 28 ohm each, which adds about 5.6 mV, so some 10.8 mV of the
17.5 mV are spent before the M8 and M9 mesh. The strap pitch is therefore
set by the macros. At one row the logic draws about 36 mW over the
25,900 um2 of the core outside the macros. The shader core's grid drop adds
to the block's, so the block's share is what it shows at its M9 pins with
ideal supplies there. The sign-off run of r09 measured 2.25% (15.8 mV) on
the worst rail, next to a ray-state macro, which leaves little margin. More
via stacks at the stub crossings are the first remedy if the macros draw
more than the 2.5 mW that the specification adds.

9 Manufacturability rules
=========================

The three rules are derived from the installed kit by the setup script, which
only tightens it, so the kit's own rules still apply.

1. Every clock net above the leaf buffers is a trunk and is routed on M5 and
   M6 only. A trunk is any clock net with a clock buffer, inverter or clock
   gate among its loads, whatever else it drives.
2. Scan flops and every cell with five or more signal pins keep one site of
   placement padding on each side, before every legalization, ECO included.
3. Every fourth M6 track and every third M7 track of the kit's grid, which is
   25% and 33% of the tracks, carry routing blockages over the whole block.

The hand-off DFM script counts trunk wire off M5 and M6, padding violations
and shapes on reserved tracks. Each count must be zero.

10 Verification and sign-off
============================

The reference model is written from the arithmetic specification and checked
against an exact-rational test. The self-checking testbench is written from
the interface and arithmetic specifications, with its own model. Its workload
run prints the cycles per node over a steady-state window, which must not
exceed 64 at one row and 32 at two or three rows, and its other runs cover
resets, ordering, conflicts, credits, back-pressure and the register port.

The level ``bta`` is signed off by the sign-off command in both modes at the
SS, TT and FF corners. The project's own scripts measure what the command
does not: starting utilization, aspect, pin sides and order, skew and
insertion delay, the SLVT share, the three DFM counts, a scan shift through
every chain and a four-state check of the control outputs after reset.
