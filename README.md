# Seiana-BTA ray box-test array

`bta` is the ray box-test array of a GPU shader core's ray-tracing unit. It
tests a coherent group of 32 rays against one 8-wide BVH node and returns,
for each ray, the children hit, the children sorted nearest first and the
entry distance of the nearest hit. Ray state for 1,024 rays is held in 16
SRAM macros, and nodes wait in a 64-entry queue in two more. One ray row
makes 4 ray-box tests per cycle, so a group against a node takes 64 cycles.
The block is one flat level on ASAP7 at 1.45 GHz (689.6 ps) at SS, 0.63 V,
100 C.

![The routed layout of release 2.0, run r20](runs/images/r20_route.png)

The picture shows the routed layout of release 2.0 (run r20). The
ray-state banks stand in columns at the west and east edges, the tmin/tmax
macros and the node queue at the south centre, with south pins for the wide
ports and north pins for the register port, scan, clocks and resets. The
spare clusters are marked on the placed layout of run r13 in
`runs/images/r13_spares.png`.

**Status: release 2.0, power recovery, signed off in run r20 (record) and
run r22 (release bars, clean clone of commit e8f900f).** Release 2.0 cuts the
block's power at the workload from 153.75 mW (release 1.2) to 89.54 mW,
against the specification's goal of at most 100 mW. Each SRAM macro clock
now passes a clock gate enabled by the registered chip enable that the
macro samples on the same edge, 9 gates for the 18 macros, and the slab
stages of the ray row's four child lanes are clocked only for valid
children. The RTL carries release 1.2's idle change, folded in from its
patch, and the layout is new on all layers with release 1.1's outline,
pins, macro arrangement, power grid and spare clusters. Run r20 ran the
whole sign-off command with `--record` (SIGNOFF PASS, 28 passed) and the 13
own checks passed; run r21 drew DRC with 41 further seeds (`make
drc-samples`) and checked 384 of the 432 windows; run r22 rebuilt the
layout from a clean clone with the same routed DEF and ran `make signoff`
with the command's release bars (SIGNOFF PASS, 29 passed, the record 16
of 16, and the 13 own checks). The release note is
`doc/release.rst`. `signoff/pending` was empty for it.

**Release 3.0, the 1.6 GHz speed grade, is in progress on this branch and
not signed off.** Release 3.0 is one netlist and one layout for two parts:
the `bta` level signs it off at 1.45 GHz (689.6 ps) and the `bta_1600`
configuration, with its own locked limits, at 1.6 GHz (625.0 ps at SS). The
RTL now has six two-cycle per-ray stages with their proofs, faster slab,
interval and sort structures, and retimed control in the ray store and
node queue; the flow aims at 625 ps from synthesis on, inside release 2.0's
outline. The figures so far are in runs r23 to r26, and the open items
below say what is still missing. Until release 3.0 is signed off, release
2.0 (commit e8f900f) is the signed-off release, and its figures are the
ones in the targets table. Release 2.0 is rebuilt from its commit as the
next section says.

**Two faults of release 2.0 are mended in the RTL of commit 4501d8d and
laid out again in runs r25 and r26.** A register read whose acknowledge had
already left the core returned the reset state's word when `rst_n` fell
before `reg_rdata` was loaded, and the node queue read no queued node
while nodes arrived in consecutive cycles, so a row idled between nodes
(up to 15 cycles at one row and 48 at two or three rows). `make
bench-faults` runs a bench for each, which passes on the mended RTL, and
`make bench-faults-before` shows each failing on the RTL before the mends.
Release 2.0 (commit e8f900f) still carries both faults. Run r26 laid out the mended RTL with commit 91128f1's flow, which adds a
rule that spreads clock cells above x4 along the power rails after run
r25's layout failed the IR check at 1.45 GHz (2.97%). The sign-off
command's `bta` run with `--record` gave SIGNOFF PASS (28 passed), with
setup +68.0 ps at SS, hold +4.7 ps at FF, 92.38 mW and an IR drop of 2.12%,
and its `bta_1600` run at 1.6 GHz gave SIGNOFF PASS too, with setup +3.4 ps
at SS, 96.89 mW and 2.33%. The own clock report still misses the
insertion aim (listed below), so that layout is not signed off, and release
2.0 remains the signed-off release.

The row count (`ROWS`, 1 to 3) is the size parameter; one row, the value in
range nearest the planned 84,000 cells, is the default. The die is 231.660
x 178.200 um (41,282 um2, within the specification's goal of 41,300 um2)
and the core 228.852 x 176.040 um.

## Releases

Each release is built from its own commit. The table gives the commits.

| Release | Commit | Content | Figures from |
|---|---|---|---|
| 1.0 | 98a333c | one-row block, no spare cells, input hold published for the top | runs r11 and r12 (`runs/r12_release.rst`) |
| 1.1 | 69b8cea | spare cells, input hold met inside, RTL warnings cleared | runs r13, r14 and r15 |
| 1.2 | 194f488 | idle covers accepted writes, in metal only on 1.1 | runs r16, r17 and r18 |
| 2.0 | e8f900f | SRAM clocks gated, child-lane enables, 1.2's idle in the RTL, new layout | runs r19 to r22 |

To rebuild an earlier release, check out its commit and run `make
signoff` (the whole flow, the sign-off command and that release's own
checks) and `make handoff`, with the tools of that commit's
`tools/README.rst`. At 1.2's commit `make signoff` builds release 1.2 from
the release 1.1 layout, and `RELEASE=1.1` selects release 1.1. Each
commit's README and release note describe its release. Each release's
own release run rebuilt its layout exactly from a clean clone (r12, r15,
r18); they were not rebuilt again here. Signing an earlier release off
again needs the
locked files of its time: today's locked testbench is release 1.2's and
today's limits hold the power goal of 100 mW, so the command's lock check
fails at every earlier commit, and with today's limits release 1.2
(153.75 mW) would miss the power goal.

Still open, outside the sign-off command's bars:

- The SRAM macros have a typical timing view only, so every figure that involves them (paths, power, IR drop) is an estimate. Their views charge the clock pin's energy on every clock edge whatever `ce_in` is, which is why gating the clock saves what it does.
- DRC was judged on a sample of the die's windows of 10 um: the whole run's draw and 41 further seeded draws (run r21) checked 384 of the 432 windows, and every draw passed. Of the 48 left, 41 were cut by none of 107 probed draws (40 lie mostly over SRAM macros), and 7 only by seeds whose draws were not run for lack of time; `DRC_WINDOWS_LEFT` in the Makefile names them.
- Two mutants survive: the crossbar select of release 1.2, which the sign-off simulator maps back onto the right bank, and a write-queue load select that matters only with four writes waiting in a bank, which no bench run reaches (run r20).
- Operand isolation of empty child lanes was estimated at 0.9 to 2.8 mW and not made, because the estimate spans a factor of three (run r19).
- The spare set is 1,337 cells, 1.51% of the placed cells, against about 1%: 89 clusters are needed for every cell to lie within about 15 um of one, and each holds the 15 cells of the specified mix.
- Run r19's layout failed the command's IR check (2.67% on VSS at the end of a short row between two macros, with a BUFx12 leaf there) and its slew check (325.7 ps at a `scan_en` buffer); release 2.0's layout passed both, and from release 3.0 on the flow keeps clock cells above x4 off rows under 20 um and repairs the `scan_en` tree with `scan_en` released, against 320 ps over the estimate's margin (run r24); from run r26 on it also spreads clock cells above x4 along the power rails, after run r25's layout failed the IR check at 1.45 GHz with 2.97% at a row end beside a macro.
- The insertion delay is aimed by an offset between the router's and the sign-off extraction (7.1 ps measured on r09); on r20 it read 7.3 ps.
- The outline is sized before the scan swap, which takes placement to about 66% (design review D3).

Open for release 3.0 (runs r23 to r26):

- Run r26 is the first whole sign-off run of both configurations on a 3.0 layout, that of commit 91128f1 with the mends: both gave SIGNOFF PASS with `--record`. The power at 1.6 GHz reads 96.89 mW, under the plan's 97 mW mark for operand isolation and the other power measures, which are therefore not made; r24's layout had read 97.13 mW. The seeded DRC draws over the 3.0 layout, the 3.0 hand-off package and the release run with the command's release bars are not made.
- With the short-row rule's x4 leaf buffers the `clk` tree runs late: on run r26's layout 406.9 ps mean insertion at SS on the command's extraction against its aim of 380 ps within 5 ps (413.3 ps on the router's extraction), with 53.6 ps of skew (59.0 ps on the router's) against 60 ps. The clock report's miss stands in `signoff/pending`.
- The other node buffer lies inside the origin subtract's two-cycle constraint. The proofs show that the held select keeps its value out; a glitch through the restructured logic is not covered by them.
- The retimed control clocks the pin registers on every cycle with ready high; the flops read 0.96 mW more at 1.6 GHz than on run r23's layout of release 2.0's RTL (96.01 mW in all there, 97.13 mW on r24).
- The queue proof and store miter that answer release 2.0's mutant 94 read release 2.0's ray store. On the 3.0 RTL the command's mutant check passes with two survivors: the crossbar select (mutant 20, caught only by the four-state run `make bench-xbar-bad`) and a new one in the retimed ray store's channel (mutant 103, the load's side select stuck at 1), which has no test yet (runs r24 and r26).

## Targets and results

The table gives each target against its measured result, with the run that
made the figure. Runs are recorded in `runs/`; cell counts include the
1,337 spare cells. Power is given beside release 1.2's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Power at the workload, TT | at most 100 mW | 89.54 mW (release 1.2: 153.75 mW); the gated SRAM clocks saved 61.86 mW | r20 (r16, r19) |
| Clock `clk` at SS, setup | 689.6 ps, slack >= 0, not traded for power | +16.1 ps, sign-off extraction (release 1.2: +13.7 ps) | r20 |
| Hold | slack >= 0 at every corner, 8 ps uncertainty | +6.9 ps at FF, sign-off extraction, both modes (release 1.2: +3.3 ps) | r20 |
| Input hold with no port driver | not specified; the top may drive inputs from its registers | met at every corner, worst +4.56 ps (`reg_addr`, FF), +6.72 ps at SS (`ray_data`) | r20 hand-off |
| Setup and hold, router's extraction | slack >= 0 | +10.9 ps, +7.3 ps after the ECO stage | r20 |
| Throughput | <= 64 cycles per node | 64.0 | r20 bench |
| Latency, read to result | 18 cycles | 18, asserted by the bench for every lane | r20 bench |
| Cells | about 84,000 placed | 69,167 synthesized, 88,549 placed, 94,483 after the tree and repairs (macros and fill left out) | r20 |
| Spare cells | about 1% of placed cells, every cell within about 15 um of a cluster | 1,337 (89 clusters and the `clk_reg` flop), 1.51% of placed cells; 14.52 um | r20 spare report |
| SLVT share | <= 35% of cells | 24.61% routed, spares included, fill and taps left out | r20 |
| Outline | 1.3:1, long edge south; die area <= 41,300 um2 | die 231.660 x 178.200 um (41,282 um2), core 228.852 x 176.040 um, 1.300 | r20 |
| Starting utilization | 62% | 62.16% of the core, from the synthesized netlist, in release 1.1's outline | r20 floorplan |
| Pin sides and order | south wide ports in order, north control | 955 south on M5 at 0.240 um, 143 north, in order | r20 floorplan check |
| Scan | full scan, 33 chains | 32 chains on `clk`, 1 on `clk_reg`, 43 to 545 flops with the spare flops, shifted in simulation on the routed netlist; SRAM clock gates held open by `scan_en` | r20 |
| Clock skew | 60 ps over every sink | `clk` 42.9 ps at SS, 35.5 at TT, 35.4 at FF, the 18 gated SRAM pins and the spare flops included, sign-off extraction | r20 clock report |
| Insertion delay | 380 ps at SS, within 5 ps | `clk` 381.9 ps, `clk_reg` 377.6 ps, sign-off extraction; SRAM pins 14.5 to 23.4 ps ahead of the registers' mean | r20 clock report |
| Port register skew | 5% of the period | 14.4 ps at SS against 34.5 ps | r20 |
| DFM: trunk wire off M5/M6 | 0 | 0 over 817 routed trunk nets | r20 |
| DFM: padding violations | 0 | 0 | r20 |
| DFM: shapes on reserved tracks | 0 | 0 (696 M6 and 1,207 M7 tracks reserved) | r20 |
| Router DRC, antennas | 0 | 0 and 0 | r20 |
| IR drop | 2.5% per rail | 1.92% (13.5 mV) on VDD, 1.34% on VSS | r20 |
| DRC, LVS, equivalence, placement, grid | pass | pass; DRC on 384 of the 432 windows of 10 um with the whole run's draw and 41 seeded draws, each passed | r20, r21 |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches | r20 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95.0% (two survivors, see above) | r20 |
| Bench | every run passes | 16 of 16 sign-off runs; the gating bench counts every macro clocked on exactly its enabled cycles | r20, `make bench-gating` |

Figures that involve the SRAM macros rest on their typical-only timing view
with a 10% derate, so they are estimates.

## Test

The test command, which CI runs from a clean checkout:

    make test

It runs the reference model's checks, the 1.6 GHz design description's
check, the sign-off command on the design, bench, mutants and coverage and
on the 1.6 GHz grade's bench, the bench at ROWS = 2 and 3, the write-queue
watch, the SRAM clock gating bench and the two-cycle stage bench with their
faulty inputs, the four-state crossbar run, the write-queue proof with its
faulty variant, the register-read, node-stream and node queue benches with
their runs on the RTL before the mends of commit 4501d8d and on a broken
copy, the two-cycle stage proofs and the equivalence of the
restructured slab, interval and sort stages, synthesis
and the layout flow through routing, the ECO stage and GDS at full size,
the floorplan, scan, DFM, Vt, clock, reset-timing and slack checks with
their faulty inputs, the early sign-off on the placed design at both clocks, equivalence
of the placed and routed netlists to the RTL, the spare report, the scan
shift and the four-state reset check on the routed netlist, and the
hand-off views with their check. It ends with the hand-off, SPEF and power
report checks' bad cases. The package's sign-off part and the power report
need the whole sign-off run, so CI does not build them; `make signoff`
does. A miss of the project's own clock report passes in CI only while
`signoff/pending` lists it. It ends with a count of passed and failed
steps. A clean-clone run of commit 91128f1 with an empty HOME passed 46 of
46 steps in 3,781 s of steps while two whole sign-off runs shared the
machine; the four steps added with the mends took 156 s of it, and the last
run on an otherwise idle machine took 1,932 s for the 42 steps of commit
fe5b761. Later commits change only documents, the run records and the
figures of the pending list.

Required tools: the sign-off command `signoff`, which alone signs the design
off, and the synthesis, place-and-route, simulation and equivalence tools
that `tools/README.rst` lists with their versions and steps. OpenROAD draws
the layout pictures. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route` (detailed route and the ECO stage), `make gds`, `make final`,
`make check-floorplan`, `make arrangement-report` (read cycle by bank and
field, ray-load fan-out and a trial global route of the placed layout),
`make dfm`, `make equivalence`, `make model`, `make handoff` (section
below), `make spare-report`, `make power-report` (the whole run's power by
kind and unit and each macro's enable and clock duty), `make drc-samples`
(the sign-off DRC group with each seed of `DRC_SEEDS`, three side by side,
then `make drc-windows`, the list of windows checked from those folders,
which fails on a window left that `DRC_WINDOWS_LEFT` does not name), `make equivalence-control` (the
retimed ray store and node queue against release 2.0's, about 23 minutes),
`make bench-store-miter` (release 2.0's ray store against its mutant 94,
about 9 minutes), and `make signoff` (outside CI), which
rebuilds the layout, runs the whole sign-off command of `bta` and then of
`bta_1600` on it, one after the other since each takes about 36 GB, and
then the project's own checks, including the clock report on the command's own
extraction, reset timing at both core periods, the hand-off package's
checks and the power report of both runs, and fails unless both runs say
SIGNOFF PASS and every check passes.

## Hand-off package

`make handoff` builds the package that chip integration takes into
`build/handoff_2.0/`; nothing of it is committed. The views come from the routed
database and the committed files: the GDS, the routed database, the abstract
with the reserved M6 and M7 tracks open, timing views at SS, TT and FF for
each part (each written with only its corner loaded and without the port
driver), the
netlist, the SDC of each mode (the functional one for each part, with its
own core period), the scan chains, the pin order, a hold report
of each input port group at each corner, the spare list and spare report
for the next ECO (all 1,337 spares are free), and the DFM rule scripts with their counts on this
layout. The sign-off part is copied from the whole
sign-off runs of the same layout (`make signoff`): SPEF at each corner, and
for each part the setup and hold reports with the worst paths of each mode
and corner, the IR-drop reports and the run's report. It is taken only from a run whose
verdict is PASS and whose GDS and DEF hashes are the layout's, and the
check compares its reports with the run's figures.
`make check-handoff` checks the whole package and `make check-spef` reads
the netlist with each SPEF; CI checks the views (`make check-handoff-views`)
and shows each check failing on a bad input (`check-bad-handoff`,
`check-bad-handoff-signoff`, `check-bad-spef`). The integration notes
(`doc/integration.rst`) describe every file and what the top must do.

## Contents

| Folder | Content |
|---|---|
| `doc/` | interface, arithmetic, design plan, integration notes, design review, release note |
| `rtl/` | Verilog RTL, one module per file, file list `rtl/bta.f` |
| `macros/` | behavioural models of the two SRAM macros |
| `tb/` | self-checking testbench (release 1.2's, locked) |
| `bench/` | SRAM clock gating and two-cycle stage benches around the testbench, register reads across a core reset, node spacing and node queue benches, the write-queue proof and store miter |
| `formal/` | proofs of the two-cycle stages and their assumptions, and equivalence of the restructured and retimed RTL |
| `model/` | reference model, exact check and vector generator |
| `tests/cases/` | box-test vectors generated by the model, and the hand-off, slack and power checks' bad cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts and the pin-order file |
| `scripts/` | floorplan check, DFM counts and small helpers |
| `signoff/` | sign-off configurations (`bta.toml` at 1.45 GHz, `bta_1600.toml` at 1.6 GHz, which reads `design_1600.json`) with their shared settings, locked limits (`bta_eco.limits.toml` for a change to release 2.0 in metal only) and open items |
| `tools/` | tool rules, synthesis script, versions and steps |
| `runs/` | run table and records |
