# Seiana-BTA ray box-test array

`bta` is the ray box-test array of a GPU shader core's ray-tracing unit. It
tests a coherent group of 32 rays against one 8-wide BVH node and returns,
for each ray, the children hit, the children sorted nearest first and the
entry distance of the nearest hit. Ray state for 1,024 rays is held in 16
SRAM macros, and nodes wait in a 64-entry queue in two more. One ray row
makes 4 ray-box tests per cycle, so a group against a node takes 64 cycles.
The block is one flat level on ASAP7 at 1.45 GHz (689.6 ps) at SS, 0.63 V,
100 C.

![Placed layout with the spare clusters, run r13](runs/images/r13_spares.png)

The picture shows the placed layout of run r13 with each spare cell marked
red and a ring of 15 um around each spare cluster: fields 0 to 2 of the
ray-state banks in columns at the west and east edges, the four tmin/tmax
macros and the node queue at the south centre, south pins for the wide ports
and north pins for the register port, scan, clocks and resets.

**Status: release 1.1, signed off, commit 69b8cea (runs r13 and r15).**
Release 1.1 is the spare-cell base of the product: the design of release
1.0 with 89 spare clusters and a `clk_reg` spare flop designed in, so that a
later fault can be mended in metal only, and with input hold met inside the
block at every corner with no port driver. Run r13 ran the whole sign-off
command with `--record` on the layout (SIGNOFF PASS, record written) and the
project's 12 own checks passed; run r15, a clean clone of commit 69b8cea,
ran `make signoff` with the command's release bars. The release note is
`doc/release.rst`; the run records are `runs/r13_spares.rst`,
`runs/r14_drc_samples.rst` and `runs/r15_release.rst`. `signoff/pending` is
empty.

The RTL is frozen at commit 388d967, which clears the two out-of-range
warnings of every synthesis at the result output's round-robin select and
corrects the comment on the twelfth result-buffer entry; the synthesized
netlist is byte-identical to release 1.0's, and `make
equivalence-release-1.0` proves it equal to release 1.0's RTL. The row count
(`ROWS`, 1 to 3) is the size parameter; one row, the value in range nearest
the planned 84,000 cells, is the default. The die is 231.660 x 178.200 um
(41,282 um2, within the specification's goal of 41,300 um2) and the core
228.852 x 176.040 um.

## Releases

Each release is built from its own commit: `git checkout COMMIT`, then
`make signoff` (the whole flow, the sign-off command and the own checks) and
`make handoff`. The figures of a release come from its runs, and this README
gives those of the newest.

| Release | Commit | Content | Figures from |
|---|---|---|---|
| 1.0 | 98a333c | one-row block, no spare cells, input hold published for the top | runs r11 and r12 (`runs/r12_release.rst`) |
| 1.1 | 69b8cea | spare cells, input hold met inside, RTL warnings cleared | runs r13, r14 and r15 |

Release 1.0 stays buildable from its commit with the tools of `tools/README.rst`;
its README and release note there describe it.

Still open, outside the sign-off command's bars:

- The SRAM macros have a typical timing view only, so every figure that involves them (paths, power, IR drop) is an estimate.
- DRC was judged on a sample of the die's windows of 10 um: the command's draw and twelve seeded draws (run r14) covered 295 of 432 windows; 137 were never checked, 119 of them over or partly over a macro and 18 over standard cells alone.
- The spare set is 1,337 cells, 1.78% of the placed cells and 1.47% of their area, against about 1%: 89 clusters are needed for every cell to lie within about 15 um of one (14.51 um), and each holds the 15 cells of the specified mix.
- One mutant survives, a crossbar select that the sign-off simulator maps back onto the right bank; the write-queue mutant, which no pin sequence can catch, was set aside by the command's own rule and redrawn.
- The insertion delay is aimed by an offset between the router's and the sign-off extraction: 7.1 ps measured on r09, 6.5 ps on r13.
- The hold margin at FF is 3.3 ps on the sign-off extraction (5.8 ps in release 1.0).
- The outline is sized before the scan swap, which takes placement to about 66% (design review D3).

## Targets and results

The table gives each target against its measured result, with the run that
made the figure. Runs are recorded in `runs/`; cell counts include the
1,337 spare cells.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` at SS, setup | 689.6 ps, slack >= 0 | +13.7 ps, sign-off extraction | r13 |
| Hold | slack >= 0 at every corner | +3.3 ps at FF, sign-off extraction, both modes | r13 |
| Input hold with no port driver | not specified; the top may drive inputs from its registers | met at every corner, worst +1.74 ps (`ray_data`, SS) | r13 |
| Setup and hold, router's extraction | slack >= 0 | +8.3 ps, +4.2 ps after the ECO stage | r13 |
| Placed timing within 5% of period | WNS >= -35 ps | +24.6 ps | r13 placement |
| Throughput | <= 64 cycles per node | 64.0 | r13 bench |
| Latency, read to result | 18 cycles | 18, asserted by the bench for every lane | r13 bench |
| Cells | about 84,000 placed | 69,057 synthesized, 81,088 placed, 93,133 routed (macros and fill left out) | r13 |
| Spare cells | about 1% of placed cells, every cell within about 15 um of a cluster | 1,337 (89 clusters and the `clk_reg` flop), 1.78% of placed cells, 1.47% of area; 14.51 um | r13 spare report |
| SLVT share | <= 35% of cells | 18.3% placed, 19.7% routed, spares included, fill and taps left out | r13 |
| Outline | 1.3:1, long edge south; die area <= 41,300 um2 | die 231.660 x 178.200 um (41,282 um2), core 228.852 x 176.040 um, 1.300 | r13 |
| Starting utilization | 62% | 62.12% of the core, from the synthesized netlist | r13 |
| Pin sides and order | south wide ports in order, north control | 955 south on M5 at 0.240 um, 143 north, in order | r13, floorplan check |
| Scan | full scan, 33 chains | 32 chains on `clk`, 1 on `clk_reg`, 43 to 545 flops with the spare flops, shifted in simulation on the routed netlist | r13 |
| Clock skew | 60 ps | `clk` 38.3 ps at SS, 30.4 at TT, 26.4 at FF, SRAMs and spare flops included, sign-off extraction | r13 clock report |
| Insertion delay | 380 ps at SS, within 5 ps | `clk` 379.3 ps, `clk_reg` 380.5 ps, sign-off extraction | r13 clock report |
| Port register skew | 5% of the period | 10.2 ps at SS against 34.5 ps | r13 |
| DFM: trunk wire off M5/M6 | 0 | 0 over 646 routed trunk nets | r13 |
| DFM: padding violations | 0 | 0 over 38,111 padded cells, spares included | r13 |
| DFM: shapes on reserved tracks | 0 | 0 (696 M6 and 1,207 M7 tracks reserved) | r13 |
| Router DRC, antennas | 0 | 0 and 0 | r13 |
| IR drop | 2.5% per rail | 1.74% (12.1 mV) on the worst rail | r13 |
| Power (workload, TT) | none | 153.7 mW | r13 |
| DRC, LVS, equivalence, placement, grid | pass | pass; DRC on 87 windows of 10 um, 295 of 432 with twelve seeded draws | r13, r14 |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches | r13 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 100% (one survivor, see above) | r13 |
| Bench | every run passes | 12 of 12 | r13 |

Figures that involve the SRAM macros rest on their typical-only timing view
with a 10% derate, so they are estimates.

## Test

The test command, which CI runs from a clean checkout:

    make test

It runs the reference model's checks, the sign-off command on the design,
bench, mutants and coverage, the bench at ROWS = 2 and 3, the write-queue
watch with its faulty input, synthesis and the layout flow through routing,
the ECO stage and GDS at full size, the floorplan, scan, DFM, Vt, clock,
reset-timing and slack checks with their faulty inputs, the scan shift and
reset checks in simulation, the early sign-off on the placed design,
equivalence of the placed and routed netlists to the RTL, the spare report
with its faulty inputs, the release 1.2 patches (applied to a copy, the
bench on it, the two new runs shown to fail on release 1.1, the patched
netlist's equivalence to the patched RTL, and the change made in metal only
on the routed layout with its netlist proved equal to the patched RTL), and
the hand-off views with their
check and the hand-off and SPEF checks' bad cases. The
package's sign-off part needs the whole sign-off run, so CI does not build
it; `make signoff` does. A miss of the project's own clock report passes in
CI only while `signoff/pending` lists it. It ends with a count of passed and
failed steps (35 steps, 1,293 s of steps, about 22 minutes on 4 threads, in a clean-clone run of commit dc5d7ba).

Required tools: the sign-off command `signoff`, which alone signs the design
off, and the synthesis, place-and-route, simulation and equivalence tools
that `tools/README.rst` lists with their versions and steps. OpenROAD draws
the layout pictures. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route` (detailed route and the ECO stage), `make gds`, `make final`,
`make check-floorplan`, `make arrangement-report` (read cycle by bank and
field, ray-load fan-out and a trial global route of the placed layout),
`make dfm`, `make equivalence`, `make model`, `make handoff` (section
below), `make drc-samples` (the
sign-off DRC group on up to twelve further window draws, three side by side,
stopping when three draws in a row add no window), `make spare-report`,
`make equivalence-release-1.0`, and `make signoff`
(outside CI), which rebuilds the layout, runs the whole sign-off command and
then the project's own checks, including the clock report on the command's
own extraction and the hand-off package's checks, and fails unless the
command says SIGNOFF PASS and every check passes.

## Hand-off package

`make handoff` builds the package that chip integration takes into
`build/handoff/`; nothing of it is committed. The views come from the routed
database and the committed files: the GDS, the routed database, the abstract
with the reserved M6 and M7 tracks open, timing views at SS, TT and FF (each
written with only its corner loaded and without the port driver), the
netlist, the SDC of each mode, the scan chains, the pin order, a hold report
of each input port group at each corner, the spare list and spare report
for the next ECO, and the DFM rule scripts with their counts on this
layout. The sign-off part is copied from the whole
sign-off run of the same layout (`make signoff`): SPEF at each corner, the
setup and hold reports with the worst paths of each mode and corner, the
IR-drop reports and the run's report. It is taken only from a run whose
verdict is PASS and whose GDS and DEF hashes are the layout's.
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
| `tb/` | self-checking testbench |
| `model/` | reference model, exact check and vector generator |
| `tests/cases/` | box-test vectors generated by the model, and the hand-off and slack checks' bad cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts and the pin-order file |
| `scripts/` | floorplan check, DFM counts and small helpers |
| `signoff/` | sign-off configuration, locked limits and open items |
| `tools/` | tool rules, synthesis script, versions and steps |
| `runs/` | run table and records |
| `eco/` | release 1.2 in progress: the idle change as patches to release 1.1's RTL, specification and testbench, its budget and its metal-only layout change |
