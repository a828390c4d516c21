==================================================
Seiana-BTA ray box-test array: release 1.2 change
==================================================

.. ---------------------------------------------------------------------------
.. README.rst    Release 1.2 idle change as patches to 1.1
.. ---------------------------------------------------------------------------

1 Change
========

Release 1.2 of ``bta`` changes one function. Bit 7 of STATUS (address 1),
idle, is set only when no accepted ray load or tmax update waits for its
bank, in addition to the conditions of release 1.1 (node queue empty, no node
in progress, no result pending). A write waits in the pin registers, in a
channel register or in a bank's write queue until the bank is granted to it.
Every other register, port and result is as in release 1.1.

In release 1.1 idle does not look at the writes. It is right only while a
register access takes longer than the write backlog needs to drain, which
holds at 1.45 GHz. The two clocks are asynchronous and the specification
sets no lowest core clock, and below about 0.9 GHz a STATUS read can return
idle while accepted writes still wait.

Release 1.1 stays as it is, so that its database is rebuilt from its own RTL.
Release 1.2 is kept as patches to a copy, and its layout is made by a change
in metal only on the spare cells of the 1.1 layout, which the sign-off
configuration ``signoff/bta_eco.toml`` judges.

2 Design
========

The ray store ORs the flops that hold accepted writes not yet granted into
one new signal, ``writes_waiting``, and the register block gates idle with
it where ``status_idle`` enters the read mux::

  ADDR_STATUS: read_value = {24'd0, status_idle & ~writes_waiting, status_occupancy};

No flop is added, so the change needs combinational spare cells only. The
OR takes the registers below, 18 flops in all.

================================================ ===== =========================
Register                                         Flops Holds
================================================ ===== =========================
``u_ray_store.load_valid_q``                     1     ray load at the pins
``u_ray_store.update_valid_q``                   1     tmax update at the pins
``u_ray_store.g_channel[c].held_load_valid_q``   2     ray load in channel c
``u_ray_store.g_channel[c].held_update_valid_q`` 2     tmax update in channel c
``u_ray_store.g_bank[b].count_q[2:0]``           12    entries of bank b's queue
                                                       not yet granted
================================================ ===== =========================

The synthesized netlist of release 1.1 keeps these names, one flop a bit,
such as ``u_ray_store.g_bank[0].count_q[0]$_DFF_P_``. Each is a flop with
an inverted output only, and no net of that netlist carries a queue's
not-empty flag alone, so the OR is built anew from the 18 inverted outputs.

A write leaves the OR in the cycle after its grant, which is its macro write
cycle. The macro takes it on the edge that captures a read value formed in
that cycle, so a STATUS read that returns idle leaves no accepted write
outside the ray-state memories.

Bit 7 of the read word is also bit 7 of each conflict counter (CONFLICTS0
to 3). The gate therefore sits on the STATUS arm of the read mux. A gate on
bit 7 of the read word as a whole would read a count of 200 as 72 while
writes wait. The read value is still formed on ``clk`` and held in the core's
hold register, and no ``clk_reg`` flop gains logic, so the crossing is as in
release 1.1.

3 Patches
=========

The patches are unified diffs against the release 1.1 files, applied with
``-p1`` from the repository root. They apply in the order of the table, and
each must apply exactly, with no fuzz and no offset.

===== =============== ========================================================
Order File            Content
===== =============== ========================================================
1     ``rtl.patch``   ``bta_ray_store.v`` (``writes_waiting``),
                      ``bta_regs.v`` (the gate), ``bta.v`` (the net)
2     ``doc.patch``   the STATUS row and the definition of idle in the
                      interface, the writes-waiting signal in the plan
3     ``model.patch`` none, because neither the reference model nor the
                      bench's model holds STATUS
4     ``tb.patch``    the testbench cases of the change
===== =============== ========================================================

The interface changes are in *Seiana-BTA ray box-test array: interface*,
section 6.2, and the plan's are in *Seiana-BTA ray box-test array: design
plan*, section 5.

4 Building and checking
=======================

Each target below builds under ``build/eco``. The targets share the patched
copy, so they are run one after another or from one make command.

=================== ==========================================================
Target              Result
=================== ==========================================================
``eco-src``         fresh copy of ``rtl``, ``tb``, ``model``, ``doc`` and
                    ``macros`` in ``build/eco/src`` with every patch applied,
                    and its file list ``build/eco/src/bta.f``
``eco-bench``       the runs of ``ECO_BENCH_RUNS`` on the patched copy, each
                    ending with ``BENCH PASS``, logs in ``build/eco/bench``
``eco-bench-base``  the runs of ``ECO_TB_RUNS`` on release 1.1 with the
                    testbench patch alone (``build/eco/base``), each ending
                    with the bench's own failure verdict
``eco-synth``       synthesis of the patched copy in ``build/eco/synth``,
                    with no warning that the release 1.1 synthesis lacks
``eco-equivalence`` equivalence of that netlist to the patched RTL
=================== ==========================================================

The layout targets below read the routed database of release 1.1 in
``build/pnr`` and build it first if needed.

========================== ===================================================
Target                     Result
========================== ===================================================
``eco-budget``             the plan and budget of section 6 in
                           ``build/eco_budget``
``eco-layout``             the change of section 7 in ``build/eco_pnr``:
                           ``final.odb``, ``.def``, ``.v``, ``.spef`` and
                           ``.gds``, with the report ``eco_idle.rpt``
``eco-layout-equivalence`` the changed netlist proved equal to the patched
                           RTL and shown to differ from the release 1.1 RTL
``eco-report``             nets and paths of the plan at SS on both layouts
                           (``build/eco_report``)
``eco-picture``            the changed layout with the changed nets and the
                           used spares marked
``drc-eco``                the seeded DRC draws of section 8.3 and the list
                           of windows that the changed nets cross
========================== ===================================================

A run is written as its plusargs joined without spaces, such as
``test=resets+seed=1``, and runs at 1.45 GHz unless it names its own
``period_ns``. ``ECO_BENCH_RUNS`` holds the workload, ordering and register
runs and the runs of ``ECO_TB_RUNS``, which names the runs that the testbench
patch adds. A new run that fails on release 1.1 and passes on the patched
copy shows the change. ``eco-bench-base`` fails when ``ECO_TB_RUNS`` is empty
or ``tb.patch`` is missing, and a run that passes, does not build or stops
on the watchdog does not count as shown to fail.

5 Results
=========

The results below come from the patches of this folder on release 1.1.

======================== =====================================================
Check                    Result
======================== =====================================================
``eco-src``              both patches apply exactly
``eco-bench``            workload (64 cycles per node), ordering,
                         registers, idle and counters pass. The 12 runs of
                         the sign-off bench set pass too, with
                         ``ECO_BENCH_RUNS`` set to them.
``eco-synth``            69,108 standard cells against 69,039 in release
                         1.1, 69 more. The one warning, 131 clock gates of a
                         barred cell, is also in 1.1.
``eco-equivalence``      equivalent
patched netlist against  not equivalent, with the difference at
the 1.1 RTL              ``reg_rdata[7]``
``eco-bench-base``       idle fails on release 1.1 with 57 errors and
                         counters with 17, each a STATUS read of idle while
                         accepted writes surely wait
======================== =====================================================

The cone of the STATUS bit's hold flop grows from 21 to 32 cells and takes
in the 18 flops of section 2, so the change itself costs about 11 cells. The
synthesis of release 1.1 repeats bit for bit, and the other 58 cells come
from a different mapping of the whole block that the changed input leads
to. Its estimated clock margin is 1 ps against 3 ps in release 1.1. The
netlist serves only as the reference of the equivalence proofs, since the
layout of release 1.2 comes from the change on the spare cells.

The make targets were seen to fail on a hunk that does not apply, a hunk
that lands at an offset, an unknown patch, a missing ``rtl.patch``, an empty
``ECO_TB_RUNS``, a new run that passes on release 1.1 and a bench that does
not build.

6 Budget on the release 1.1 layout
==================================

``scripts/eco_budget.tcl`` budgets the change on the routed database of
release 1.1 (run r13) before any spare is chosen. It reads the database at
SS with the router's extraction, finds the 18 source flops and the cone of
the STATUS read bit's hold register ``u_regs.hold_q[7]``, groups the flops
into regions, plans the gate tree from the spare list and estimates each
leg's wire, transition and slack from the SS Liberty tables and the
platform's wire values (M3 and M4). It fails when a flop or the insertion
point cannot be found, as it did on a renamed flop, a renamed capture flop
and a STATUS address that no arm decodes. Its report is
``build/eco_budget/eco_budget.rpt``.

The 18 flops lie in one part of the east channel (x 166 to 177 um, y 65 to
111 um), in two regions by a link of 20 um: 16 flops around (171, 96) and the
two pin valids at (177, 65). No leg runs from the west channel or the south
pins. The mux into ``hold_q[7]`` is an AO331 whose B arm decodes STATUS
alone, so the gate goes on its B1 input (net ``_020467_``, +305.4 ps of
slack today), which changes no other register's bit 7.

The estimates are given below. The plan uses 19 spares in 6 clusters
(``spare_08_04``, ``spare_09_04``, ``spare_08_05``, ``spare_09_05``,
``spare_09_03``, ``spare_08_06``) and needs no repeater.

====================== ========= ===== ================ ============
Leg to the B1 input    Length    Gates Worst transition Slack at SS
====================== ========= ===== ================ ============
16 flops around (171,  132.0 um  3     57 ps            +96.5 ps
96)
pin valids at (177,    151.0 um  3     59 ps            +260.2 ps
65)
STATUS term            97.5 um   1     57 ps            +273.5 ps
====================== ========= ===== ================ ============

The worst transition of the plan, at a source flop's tapped output, is
177 ps against the library's 320 ps, and tapping the outputs costs the
flops' own paths up to 17.5 ps (the least left is +36.9 ps). On the
existing 97.5 um net the method read 98 ps of driver and 26 ps of wire
against the timer's 71 and 12 ps, so the estimates lean pessimistic. Hold
is not budgeted; the plan is checked against the function on 391 input
sets, not all of them, and the ECO netlist needs its own proof.


7 Layout of the change
======================

``flow/eco_idle.tcl`` makes the change on a copy of the release 1.1 routed
database, in metal only, from the budget's plan file. It takes the used
spare inputs off their clusters' tie nets, taps the 18 source flops'
inverted outputs, joins the spares as the plan gives, and moves
``_074689_/B1`` from net ``_020467_`` to the last spare gate, whose other
input takes ``_020467_``. It fails if any instance is added, removed, moved,
turned or resized, or if any supply wire changes. The touched nets are
routed again incrementally, and the router's check on the whole layout must
find nothing. The database, DEF, netlist and SPEF are written to
``build/eco_pnr`` under the flow's names (``final.*``), and the GDS is
merged by the same rule as the flow's. The change is made again when the
content of its plan or scripts changes, or when the flow writes a new base
database.

On the layout of release 1.1 it uses 19 spares in 6 clusters, which the
table below lists, with 41 connections and 19 new nets.

=============== ===== ==========================================================
Cluster         Cells Spares used
=============== ===== ==========================================================
``spare_08_04`` 6     AOI21, AOI22, NAND2, NOR2, OA21, OAI21
``spare_08_05`` 1     AOI21
``spare_08_06`` 1     AND2 (the gate on the mux pin)
``spare_09_03`` 1     AOI21 (the two pin valids)
``spare_09_04`` 8     AO21, AOI21, AOI22, INV, NAND2, NOR2, OA21, OAI21
``spare_09_05`` 2     AOI21, NOR2
=============== ===== ==========================================================

It reroutes 48 nets: the 44 that it touches (the 19 new nets, the 18 tapped
flop outputs, the old STATUS term ``_020467_`` and the 6 tie nets) and 4
others that the detailed router moves while it clears its first-pass
markers. No leg needs a repeater. The longest new nets are the gate's
output to the mux pin (77.6 um), the inverter's output to the gate
(53.2 um) and the second region's OR output (20.7 um), within 0.7 um of the
budget's estimates.

8 Sign-off
==========

8.1 Configuration
-----------------

``signoff/bta_eco.toml`` includes the locked limits of the change
(``bta_eco.limits.toml``, the same limits as release 1.1) and the settings
that it shares with ``bta.toml`` (``signoff/bta_common.toml``). Its design
file, ``eco/design.json``, names the patched copy of the RTL, testbench,
specification and model in ``build/eco/src``, and ``files.synth`` is the
synthesis of that copy, so the equivalence checks compare the changed
layout with the release 1.2 RTL. The idle and counters runs stand as an
extra bench beside the design's twelve runs, which is all that the design's
bench may hold. The extra bench counts for the bench and mutant checks but
not at a release, where ``make eco-bench`` runs them.

The ``[frozen]`` table starts from the routed DEF of release 1.1 and keeps
the base layers, placement, clock tree, ports, pins, pin order and outline.
The command's database reader refuses the flow's routed database, whose
schema is newer, so the DEF is the start. The change's own targets are
goals of the configuration.

=================== ====== ===================================================
Figure              Target Reason
=================== ====== ===================================================
``cells_added``     0      metal only
``cells_removed``   0      metal only
``cells_resized``   0      metal only
``cells_moved``     0      metal only
``nets_rerouted``   50     the 44 nets that the change touches and up to 6
                           that the router moves while it clears markers
=================== ====== ===================================================

8.2 Make targets
----------------

``make signoff`` signs off release 1.2 by default. It builds the release
1.1 layout and the change, runs the whole command on ``bta_eco``, and then
the own checks on the changed layout: the floorplan, DFM, SLVT, clock,
spare and reset-timing checks, the scan shift and four-state reset check on
the changed netlist, the hand-off checks, the proof of release 1.0's RTL,
and ``eco-bench``, ``eco-bench-base`` and ``eco-layout-equivalence``. The
spare report takes the plan as its list of used spares, checks those as
connected, and leaves them out of the list for the next ECO.
``RELEASE=1.1`` selects the base layout with ``bta.toml`` and the checks of
release 1.1, and each release's hand-off package goes to a folder of its
own (``build/handoff_1.2``).

8.3 DRC over the changed windows
--------------------------------

The command checks DRC on 87 of the die's 432 windows of 10 um, drawn from
its seed and the die alone: the same seed draws the same windows on the
1.1 and the 1.2 layout. The 48 rerouted nets cross 41 windows with their
old or new wiring (``scripts/eco_windows.py``). ``make drc-eco`` runs the
DRC group on the changed layout with each seed of ``DRC_ECO_SEEDS``, and
passes when every draw passes and every one of the 41 windows has been
checked by the whole run's draw or a seeded one. The seeds were chosen by
the windows that each draw cuts.

9 Results and open points
=========================

Run r16 made the change on the layout of run r13 and signed it off: the
whole command on ``bta_eco`` said SIGNOFF PASS, the change's goals read 0
cells added, removed, resized and moved and 48 nets rerouted, and every
own check passed on the changed layout (*Seiana-BTA run r16: release 1.2
change in metal only*). Run r17 checked DRC on the 41 windows that the
changed nets cross, and run r18 repeated the sign-off from a clean clone
with the release bars.

- A gate on bit 7 of the whole read word, in place of the STATUS arm,
  passes the registers, conflicts, flood and both random runs. Only the
  counters run, which reads a conflict counter above 127 while writes
  wait, fails on it.
- The router's retry on a pin without access (DRT-1231) is written but has
  not been seen to run.
- The budget's method read the new paths about 100 ps slower than the
  sign-off extraction, so it would refuse some plans that meet timing.
