# Seiana-BTA ray box-test array

`bta` is the ray box-test array of a GPU shader core's ray-tracing unit. It
tests a coherent group of 32 rays against one 8-wide BVH node and returns,
for each ray, the children hit, the children sorted nearest first and the
entry distance of the nearest hit. Ray state for 1,024 rays is held in 16
SRAM macros, and nodes wait in a 64-entry queue in two more. One ray row
makes 4 ray-box tests per cycle, so a group against a node takes 64 cycles.
The block is one flat level on ASAP7 at 1.45 GHz (689.6 ps) at SS, 0.63 V,
100 C.

![The release 1.2 change over the layout, run r16](runs/images/r16_eco_nets.png)

The picture shows the layout of release 1.2 with the nets of its change
drawn over it (run r16): new nets yellow, the other rerouted nets cyan and
orange, the 19 spare cells used boxed in white. The ray-state banks stand in
columns at the west and east edges, the tmin/tmax macros and the node
queue at the south centre, with south pins for the wide ports and north
pins for the register port, scan, clocks and resets. The spare clusters
are marked on the placed layout of run r13 in `runs/images/r13_spares.png`.

**Status: release 1.2, signed off, commit 194f488 (runs r16, r17 and r18).**
Release 1.2 is its base, release 1.1 (commit 69b8cea, runs r13 to r15),
with the first change made in metal only on the spare cells: idle in STATUS now covers accepted ray loads and tmax updates, so
that a shader core may stop the block's clock on it at any clock ratio.
No cell is added, removed, moved or resized, and 48 nets are rerouted.
Run r16 ran the whole sign-off command on the change with its own
configuration (`signoff/bta_eco.toml`) and `--record` (SIGNOFF PASS), and
the project's own checks passed on the changed layout; run r17 checked DRC
on every window of 10 um that the changed nets cross; run r18, a clean
clone of commit 194f488, ran `make signoff` with the command's release
bars (SIGNOFF PASS, record within 2%, 15 own checks passed). The release
note is `doc/release.rst`, and the change is described in `eco/README.rst`.
`signoff/pending` is empty.

The RTL of release 1.1 in `rtl/` stays frozen at commit 388d967, so that
`make` rebuilds the 1.1 database exactly; release 1.2's RTL, specification
and testbench changes are patches in `eco/` that `make` applies to a copy
in `build/eco/src`. The row count (`ROWS`, 1 to 3) is the size parameter;
one row, the value in range nearest the planned 84,000 cells, is the
default. The die is 231.660 x 178.200 um (41,282 um2, within the
specification's goal of 41,300 um2) and the core 228.852 x 176.040 um.

## Releases

Each release is built from its own commit: `git checkout COMMIT`, then
`make signoff` (the whole flow, the sign-off command and the own checks) and
`make handoff`. At the commit of release 1.2, `make signoff` and `make
handoff` build release 1.2 from the release 1.1 layout, and `RELEASE=1.1`
selects release 1.1 with its own configuration and package folder. The
figures of a release come from its runs, and this README gives those of the
newest.

| Release | Commit | Content | Figures from |
|---|---|---|---|
| 1.0 | 98a333c | one-row block, no spare cells, input hold published for the top | runs r11 and r12 (`runs/r12_release.rst`) |
| 1.1 | 69b8cea | spare cells, input hold met inside, RTL warnings cleared | runs r13, r14 and r15 |
| 1.2 | 194f488 | idle covers accepted writes, in metal only on 1.1 | runs r16, r17 and r18 |

Release 1.0 stays buildable from its commit with the tools of `tools/README.rst`;
its README and release note there describe it.

Still open, outside the sign-off command's bars:

- The SRAM macros have a typical timing view only, so every figure that involves them (paths, power, IR drop) is an estimate.
- DRC was judged on a sample of the die's windows of 10 um. On the release 1.2 layout the command's draw and seven seeded draws (run r17) checked all 41 windows that the changed nets cross and 276 of the 432 in all; 156 were never checked on it. On the release 1.1 layout, whose wiring outside those 41 windows is the same, thirteen draws checked 295 (run r14).
- The spare set was 1,337 cells, 1.78% of the placed cells and 1.47% of their area, against about 1%: 89 clusters are needed for every cell to lie within about 15 um of one (14.51 um), and each holds the 15 cells of the specified mix. Release 1.2 used 19, and 1,318 are free.
- One mutant survives, a crossbar select that the sign-off simulator maps back onto the right bank; the write-queue mutant, which no pin sequence can catch, was set aside by the command's own rule and redrawn.
- The insertion delay is aimed by an offset between the router's and the sign-off extraction: 7.1 ps measured on r09, 6.5 ps on r13.
- The hold margin at FF is 3.3 ps on the sign-off extraction (5.8 ps in release 1.0).
- The outline is sized before the scan swap, which takes placement to about 66% (design review D3).

## Targets and results

The table gives each target against its measured result, with the run that
made the figure. Runs are recorded in `runs/`; cell counts include the
1,337 spare cells. Release 1.2 keeps the cells and places of release 1.1,
so the placement figures of run r13 stand for it; r16 measured the rest
on the changed layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` at SS, setup | 689.6 ps, slack >= 0 | +13.7 ps, sign-off extraction | r16 (r13: the same) |
| Hold | slack >= 0 at every corner | +3.3 ps at FF, sign-off extraction, both modes | r16 (r13: the same) |
| Input hold with no port driver | not specified; the top may drive inputs from its registers | met at every corner, worst +1.72 ps (`ray_data`, SS) | r16 hand-off (r13: +1.74 ps) |
| Setup and hold, router's extraction | slack >= 0 | +8.3 ps, +4.2 ps after the ECO stage | r13 |
| Metal-only change | no cell added, removed, moved or resized; base layers, pins and outline kept | 0, 0, 0 and 0; 48 nets rerouted (target 50); frozen check passed | r16 |
| Changed paths | slack >= 0 | new paths +203.4 ps setup, +177.5 ps hold at SS; tapped flops at least +42.9 ps | r16 ECO report |
| Placed timing within 5% of period | WNS >= -35 ps | +24.6 ps | r13 placement |
| Throughput | <= 64 cycles per node | 64.0 | r16 bench |
| Latency, read to result | 18 cycles | 18, asserted by the bench for every lane | r16 bench |
| Cells | about 84,000 placed | 69,057 synthesized (1.1 RTL; 69,108 from the 1.2 RTL, for equivalence only), 81,088 placed, 93,133 routed (macros and fill left out) | r13 |
| Spare cells | about 1% of placed cells, every cell within about 15 um of a cluster | 1,337 (89 clusters and the `clk_reg` flop), 1.78% of placed cells, 1.47% of area; 14.51 um; 19 used by release 1.2, 1,318 free | r13, r16 spare report |
| SLVT share | <= 35% of cells | 18.3% placed, 19.67% routed, spares included, fill and taps left out | r13, r16 |
| Outline | 1.3:1, long edge south; die area <= 41,300 um2 | die 231.660 x 178.200 um (41,282 um2), core 228.852 x 176.040 um, 1.300 | r13, r16 frozen check |
| Starting utilization | 62% | 62.12% of the core, from the synthesized netlist | r13 |
| Pin sides and order | south wide ports in order, north control | 955 south on M5 at 0.240 um, 143 north, in order | r13, floorplan check |
| Scan | full scan, 33 chains | 32 chains on `clk`, 1 on `clk_reg`, 43 to 545 flops with the spare flops, shifted in simulation on the routed netlist | r16 |
| Clock skew | 60 ps | `clk` 38.3 ps at SS, 30.4 at TT, 26.4 at FF, SRAMs and spare flops included, sign-off extraction | r16 clock report |
| Insertion delay | 380 ps at SS, within 5 ps | `clk` 379.3 ps, `clk_reg` 380.5 ps, sign-off extraction | r16 clock report |
| Port register skew | 5% of the period | 10.2 ps at SS against 34.5 ps | r16 |
| DFM: trunk wire off M5/M6 | 0 | 0 over 646 routed trunk nets | r16 |
| DFM: padding violations | 0 | 0 over 38,111 padded cells, spares included | r16 |
| DFM: shapes on reserved tracks | 0 | 0 (696 M6 and 1,207 M7 tracks reserved) | r16 |
| Router DRC, antennas | 0 | 0 and 0, also after the change | r13, r16 |
| IR drop | 2.5% per rail | 1.74% (12.1 mV) on the worst rail | r16 |
| Power (workload, TT) | none | 153.75 mW | r16 |
| DRC, LVS, equivalence, placement, grid | pass | pass; DRC on 87 windows of 10 um; all 41 windows that the change crosses, 276 of 432 in all, with seven seeded draws | r16, r17 |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches | r16 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 100% (one survivor, see above) | r16 |
| Bench | every run passes | 12 of 12, and idle and counters | r16 |

Figures that involve the SRAM macros rest on their typical-only timing view
with a 10% derate, so they are estimates.

## Test

The test command, which CI runs from a clean checkout:

    make test

It runs the reference model's checks, the sign-off command on the design,
bench, mutants and coverage of release 1.2 (the patched copy), the bench at
ROWS = 2 and 3, the write-queue watch with its faulty input, synthesis and
the layout flow of release 1.1 through routing, the ECO stage and GDS at
full size, the floorplan, scan, DFM, Vt, clock, reset-timing and slack
checks with their faulty inputs, the early sign-off on the placed design,
equivalence of the placed and routed netlists to the RTL, and the release
1.2 change: the patches applied to a copy, the bench on it, the two new
runs shown to fail on release 1.1, the patched netlist's equivalence to the
patched RTL, and the change made in metal only on the routed layout, with
its GDS, its netlist proved equal to the patched RTL, the spare report, the
reset timing, the scan shift and the four-state reset check on it, and the
spare report and the DRC stand-in with their faulty inputs. It ends with
the hand-off views of release 1.2 with their check and the hand-off and
SPEF checks' bad cases. The package's sign-off part needs the whole
sign-off run, so CI does not build it; `make signoff` does, and it also
runs the ECO's routing again from the base layout. A miss of the project's
own clock report passes in CI only while `signoff/pending` lists it. It
ends with a count of passed and failed steps (37 steps, 1,818 s of
steps, about 30 minutes on 4 threads, in a clean-clone run of commit
233ca20).

Required tools: the sign-off command `signoff`, which alone signs the design
off, and the synthesis, place-and-route, simulation and equivalence tools
that `tools/README.rst` lists with their versions and steps. OpenROAD draws
the layout pictures. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route` (detailed route and the ECO stage), `make gds`, `make final`,
`make check-floorplan`, `make arrangement-report` (read cycle by bank and
field, ray-load fan-out and a trial global route of the placed layout),
`make dfm`, `make equivalence`, `make model`, `make handoff` (section
below), `make spare-report`, `make equivalence-release-1.0`, the release
1.2 targets of `eco/README.rst` (`eco-src`, `eco-bench`, `eco-synth`,
`eco-budget`, `eco-layout`, `eco-layout-equivalence`, `eco-report`,
`eco-picture`), `make drc-eco` (the sign-off DRC group on the changed
layout with the seeds that, with the whole run's draw, check every window
that the changed nets cross, and the list of those windows with the draw
that checked each), `make drc-samples` (up to twelve further draws, three
side by side, stopping when three draws in a row add no window), and
`make signoff` (outside CI), which rebuilds the layouts, runs the whole
sign-off command and then the project's own checks, including the clock
report on the command's own extraction and the hand-off package's checks,
and fails unless the command says SIGNOFF PASS and every check passes.
Each of these reads the layout of `RELEASE`, 1.2 by default; `RELEASE=1.1`
selects the flow's own layout, `signoff/bta.toml` and the checks of release
1.1.

## Hand-off package

`make handoff` builds the package that chip integration takes into
`build/handoff_1.2/` (`build/handoff_1.1/` with `RELEASE=1.1`); nothing of
it is committed. The views come from the routed
database and the committed files: the GDS, the routed database, the abstract
with the reserved M6 and M7 tracks open, timing views at SS, TT and FF (each
written with only its corner loaded and without the port driver), the
netlist, the SDC of each mode, the scan chains, the pin order, a hold report
of each input port group at each corner, the spare list and spare report
for the next ECO (the spares left free, with the 19 that release 1.2 used
listed apart), and the DFM rule scripts with their counts on this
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
| `signoff/` | sign-off configurations of release 1.1 (`bta.toml`) and 1.2 (`bta_eco.toml`), their shared settings, locked limits and open items |
| `tools/` | tool rules, synthesis script, versions and steps |
| `runs/` | run table and records |
| `eco/` | release 1.2: the idle change as patches to release 1.1's RTL, specification and testbench, the design file of its sign-off, and its description |
