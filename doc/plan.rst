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
the SS corner (0.63 V, 100 C), with about 84,000 placed cells and 18 SRAM
macros. Its ports, registers and resets are specified in *Seiana-BTA ray
box-test array: interface*, and its arithmetic in *Seiana-BTA ray box-test
array: arithmetic*.

Two ray rows (parameter ``ROWS``, 1 to 3) each take a new ray every other
cycle and test it against four children per cycle. The array therefore makes
8 ray-box tests per cycle, and one group against one node takes 32 cycles when
no write takes a bank from a read.

2 Units
=======

The block is built from the units below, each a module of its own.

===================== ======================================================
Unit                  Function
===================== ======================================================
``bta_node_queue``    node pin register, 64-entry queue in two 64x256 macros,
                      prefetch, pipelined bus to the rows' node buffers
``bta_ray_store``     16 ray-state macros, write pipelines of both load
                      ports, per-bank write queues, bank arbiter, conflict
                      counters
``bta_read_seq``      issues ray k of the current node to row k mod ROWS
``bta_xbar``          bank-to-row crossbar, 2:1 per row at ROWS = 2
``bta_ray_row``       transform, slab test, near/far, sort, result packing
``bta_result_out``    per-row result buffers, credit counter, output register
``bta_regs``          register file, handshake crossing, counters
wrappers              ``bta_sram_node``, ``bta_sram_ray``, ``bta_clock_gate``,
                      ``bta_sync``, ``bta_reset_sync``
===================== ======================================================

3 Pipeline
==========

3.1 Schedule
------------

With ``ROWS`` = 2 the sequencer reads one ray per cycle. Ray k of a node goes
to row k mod 2 from bank k mod 4, so row 0 reads only banks 0 and 2 and row 1
only banks 1 and 3, and the crossbar reduces to one 2:1 mux per row. Each row
holds two node buffers, loaded from the queue over a pipelined bus, so the 384
plane bits are not broadcast from one register to every tester and a new node
starts with no gap. With ``ROWS`` = 1 the sequencer reads every other cycle
and a node takes 64 cycles. With ``ROWS`` = 3 it still reads one ray per
cycle, through a 4:1 crossbar, because the result port takes one result per
cycle; a node then takes 32 cycles, and that size has no floorplan of its
own.

A read is issued only when its row is free and its row's result buffer has
space reserved, so no pipeline stage ever stalls.

3.2 Latency
-----------

The latency from the ray-state read cycle to ``res_valid`` is 18 cycles. It is
split as follows, with no spare cycle in any group.

==================================================== =======
Stage group                                          Cycles
==================================================== =======
ray-state read (macro access, bank mux, wire)        1
origin subtract, FP32                                2
multiply by inverse direction, FP32                  3
axis exponent, window and conversion to fixed point  2
slab multiply-add, both halves of the node           3
near, far and hit                                    1
sort of eight                                        3
distance conversion and packing                      1
result buffer (bypassed when empty), output register 2
total                                                18
==================================================== =======

The node path from acceptance to the first read of its rays is 10 cycles on an
idle block: pin register, queue write, queue read, read-data capture, two bus
stages into the row's node buffer, and the sequencer's issue. So a node
accepted in cycle n gives its first result in cycle n + 28.

3.3 Read-cycle budget
---------------------

The read cycle carries the macro access, the bank mux and the wire into the
row register in one cycle. Its budget at SS is derived below. The macro has
only a typical timing view, so the access time carries the 10% derate for a
typical-only view, and the result is an estimate. A real SS macro could take
some 60 ps more.

=========================================== ========
Item                                        ps
=========================================== ========
period                                      689.6
setup uncertainty                           -20
macro access, 218 ps typical plus 10%       -240
row register setup                          -25
OCV on the separate clock branches          -25
left for the 2:1 mux and the wire           380
=========================================== ========

The SRAM clock pins are scheduled early within the skew window, which lends
time to this path and eases hold at the macro inputs.

3.4 Hold at the macro inputs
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
tmin and tmax. The node tag, group and the write snapshot of each queued node
are held in flops beside the node queue macros.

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
are qualified crossings. ``reg_rdata`` is driven from a ``clk_reg`` register.

The clock enters at the north centre. Its trunk runs on M5 and M6 to the leaf
buffers and clock gates near the registers. A delay at the root brings the
mean insertion delay at SS to 380 ps, and the skew target is 60 ps.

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
third manufacturability rule and the repair buffers take the rest. With a
first estimate of 13,000 um2 of cells, the core is (13,000 + 14,348) / 0.62 =
44,110 um2, about 240 x 184 um. The floorplan script computes it from the
synthesized netlist.

7.2 Placement
-------------

The floorplan follows the data flow.

::

  north: clk, clk_reg, resets, reg_*, test and scan pins
  +--------------------------------------------------------------------------------+
  | B0.f0 ch B2.f0 | row 0 x axis          | row 1 x axis          | B3.f0 ch B1.f0 |
  | B0.f1 ch B2.f1 | row 0 y axis          | row 1 y axis          | B3.f1 ch B1.f1 |
  | B0.f2 ch B2.f2 | row 0 z axis          | row 1 z axis          | B3.f2 ch B1.f2 |
  | B0.f3 ch B2.f3 | row 0 near/far, sort  | node queue | row 1 sort | B3.f3 ch B1.f3 |
  | input and output registers along the pins                                      |
  +--------------------------------------------------------------------------------+
  south: node_* | ray_* | tmax_* | res_*   (west to east)

Banks 0 and 2 stand at the west edge and banks 1 and 3 at the east, each pair
in two columns of four macros whose pins face a shared channel (ch). The
channel holds the write registers, hold buffers and the bank mux. Fields are
stacked so that each field's macros sit beside the row logic that reads them,
with tmin and tmax at the bottom next to near/far, sort and the result path.
The node queue macros stand at the south centre between the rows.

7.3 Pins
--------

The south edge carries 955 pins (node 535, ray load 268, tmax update 76,
result 76) in the traversal unit's order, on M5 at 0.24 um, which is five M5
tracks and takes 229 um of the 240 um edge. The north edge carries 143 pins.
The ray-load and tmax bits are registered at the pins and again near each
channel, because they reach all four banks.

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
21 mV for L = 10.75 um and 5.2 mV for L = 5.376 um. The strap pitch is
therefore set by the macros. The logic draws about 60 mW over 36,000 um2,
for which either pitch is enough.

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
exceed 32, and its other runs cover resets, ordering, conflicts, credits,
back-pressure and the register port.

The level ``bta`` is signed off by the sign-off command in both modes at the
SS, TT and FF corners. The project's own scripts measure what the command
does not: starting utilization, aspect, pin sides and order, skew and
insertion delay, the SLVT share, the three DFM counts, a scan shift through
every chain and a four-state check of the control outputs after reset.
