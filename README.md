# Seiana-BTA ray box-test array

`bta` is the ray box-test array of a GPU shader core's ray-tracing unit. It
tests a coherent group of 32 rays against one 8-wide BVH node and returns,
for each ray, the children hit, the children sorted nearest first and the
entry distance of the nearest hit. Ray state for 1,024 rays is held in 16
SRAM macros, and nodes wait in a 64-entry queue in two more. One ray row
makes 4 ray-box tests per cycle, so a group against a node takes 64 cycles.
The block is one flat level on ASAP7 at 1.45 GHz (689.6 ps) at SS, 0.63 V,
100 C.

![Routed layout, run r11](runs/images/r11_route.png)

The picture shows run r11 after routing: fields 0 to 2 of the ray-state
banks in columns at the west and east edges, the four tmin/tmax macros and
the node queue at the south centre, south pins for the wide ports and north
pins for the register port, scan, clocks and resets.

**Status: release 1.0, signed off, commit 98a333c (run r12).** A clean clone of that commit ran `make signoff` with the sign-off command's release bars (`signoff run signoff/bta.toml --release`): it rebuilt the layout of run r11 exactly (same routed DEF), the command said SIGNOFF PASS with nothing open (29 checks passed, five had nothing to judge), and the project's 10 own checks passed: floorplan, DFM counts, SLVT share, clock reports on both extractions, reset timing, scan shift, the four-state reset check, the hand-off package check and the SPEF check. `signoff/pending` is empty. The release note is `doc/release.rst`; the run record is `runs/r12_release.rst`.

The row count (`ROWS`, 1 to 3) is the size parameter. At two rows (runs r01
to r07) the block signed off but placed to 127,541 cells against the planned
84,000; one row, the value in range nearest the planned size, is the
default since commit 082294b, where the RTL was frozen. One RTL change
followed, commit 2169f4b, which corrects the read sequencer's write check
after the design review of the one-row plan (case D1). The frozen design's
die is 231.660 x 178.200 um (41,282 um2) and its core 228.852 x 176.040 um.

Still open, outside the sign-off command's bars:

- Input hold with an ideal input and zero input delay is published, not met: `node_tag` needs 4.0 ps at TT and 9.7 ps at FF from the top, `ray_data` 2.0 ps at FF; with the specified driver hold is met (integration notes, section 2.3).
- The SRAM macros have a typical timing view only, so every figure that involves them (paths, power, IR drop) is an estimate.
- DRC has run on 208 of the die's 432 windows of 10 um: the command's draw and three seeded draws (`runs/r11_drc_samples.rst`); 224 windows were never checked.
- One mutant survives, a crossbar select that the sign-off simulator maps back onto the right bank; the write-queue mutant, which no pin sequence can catch, was set aside by the command's own rule and redrawn.
- The insertion delay is aimed by an offset between the router's and the sign-off extraction: 7.1 ps measured on r09, 7.4 ps on r11.
- The outline is sized before the scan swap, which takes placement to about 66% (design review D3).
- The SLVT check of the release commit counted fill and tap cells (14.1%); commit 1d0765c leaves them out, and the share is 23.4% routed.
- A comment in `rtl/bta.v` gives the twelfth result-buffer entry the wrong reason (section 3.3 of the plan has the derivation); the frozen RTL was not edited for it.
- The release run compared its figures with the record of r11 in `runs/signoff.csv` and wrote none, since the command takes `--record` only in a run of its own.

## Targets and results

The table gives each target against its measured result, with the run that
made the figure. Runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` at SS, setup | 689.6 ps, slack >= 0 | +18.0 ps, sign-off extraction | r12 release |
| Hold | slack >= 0 at every corner | +5.8 ps at FF, sign-off extraction, both modes | r12 release |
| Setup and hold, router's extraction | slack >= 0 | +12.9 ps, +6.6 ps after the ECO stage | r11 |
| Placed timing within 5% of period | WNS >= -35 ps | +26.3 ps | r11 placement |
| Throughput | <= 64 cycles per node | 64.0 | r12 release bench |
| Latency, read to result | 18 cycles | 18, asserted by the bench for every lane | r12 release bench |
| Cells | about 84,000 placed | 69,057 synthesized, 79,665 placed, 91,605 routed (macros and fill left out) | r11 |
| SLVT share | <= 35% of cells | 19.1% placed, 23.4% routed, fill and taps left out | r11 layout, commit 1d0765c |
| Outline | 1.3:1, long edge south | die 231.660 x 178.200 um, core 228.852 x 176.040 um, 1.300 | r11 |
| Starting utilization | 62% | 62.12% of the core, from the synthesized netlist | r11 |
| Pin sides and order | south wide ports in order, north control | 955 south on M5 at 0.240 um, 143 north, in order | r11, floorplan check |
| Scan | full scan, 33 chains | 32 chains on `clk`, 1 on `clk_reg`, shifted in simulation on the routed netlist | r11 |
| Clock skew | 60 ps | `clk` 32.0 ps at SS, 25.8 at TT, 22.3 at FF, SRAMs included, sign-off extraction | r12 clock report |
| Insertion delay | 380 ps at SS, within 5 ps | `clk` 381.1 ps, `clk_reg` 380.2 ps, sign-off extraction | r12 clock report |
| Port register skew | 5% of the period | 10.6 ps at SS against 34.5 ps | r12 release |
| DFM: trunk wire off M5/M6 | 0 | 0 over 567 routed trunk nets | r12 |
| DFM: padding violations | 0 | 0 over 37,892 padded cells | r12 |
| DFM: shapes on reserved tracks | 0 | 0 (696 M6 and 1,207 M7 tracks reserved) | r12 |
| Router DRC, antennas | 0 | 0 and 0 | r11 |
| IR drop | 2.5% per rail | 1.73% (12.1 mV) on the worst rail | r12 release |
| Power (workload, TT) | none | 153.4 mW | r12 release |
| DRC, LVS, equivalence, placement, grid | pass | pass; DRC on 87 windows of 10 um, 208 of 432 with three seeded draws | r12 release, r11 DRC samples |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches | r12 release |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 100% (one survivor, see above) | r12 release |
| Bench | every run passes | 12 of 12 | r12 release |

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
equivalence of the placed and routed netlists to the RTL, and the hand-off
views with their check and the hand-off and SPEF checks' bad cases. The
package's sign-off part needs the whole sign-off run, so CI does not build
it; `make signoff` does. A miss of the project's own clock report passes in
CI only while `signoff/pending` lists it. It ends with a count of passed and
failed steps (29 steps, 1,471 s of steps, about 25 minutes on 4 threads, in a clean-clone run of commit 024f32f).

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
sign-off DRC group on three further window draws), and `make signoff`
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
of each input port group at each corner, and the DFM rule scripts with
their counts on this layout. The sign-off part is copied from the whole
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
