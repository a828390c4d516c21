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

**Status: signed off at one row, run r11. The block is routed at full size with no router marker and has a GDS and hand-off views (run r11, commit ae899d0). The whole sign-off run on it, in both modes at every corner, with `--record`, gave SIGNOFF PASS (28 checks passed, six had nothing to judge). The project's own checks pass on it: clock skew and insertion delay at every corner (the mean also on the command's own extraction), DFM counts, SLVT share, floorplan and reset timing in that run, and scan shift, the four-state reset check and the hand-off check in the clean-clone test run of the same commit. `signoff/pending` is empty.**

The row count (`ROWS`, 1 to 3) is the size parameter. At two rows (runs r01
to r07) the block signed off but placed to 127,541 cells against the planned
84,000; one row, the value in range nearest the planned size, is the
default since commit 082294b, where the RTL was frozen. One RTL change
followed, commit 2169f4b, which corrects the read sequencer's write check
after the design review of the one-row plan (case D1). The frozen design's die is 231.660 x 178.200 um
(41,282 um2) and its core 228.852 x 176.040 um.

Still open, outside the sign-off command's bars: the macros have a typical timing view only, so every figure that involves them is an estimate; the DRC deck ran on the windows of 10 um that the command draws, not on the whole die; one mutant survives, a crossbar select that the sign-off simulator maps back onto the right bank (the write-queue mutant of earlier runs, which no pin sequence can catch, was set aside by the command's own rule and redrawn); the IR drop rests on the specification's macro power; the insertion delay is aimed by an offset between the router's and the sign-off extraction that was measured once (run r09); the outline is sized before the scan swap, which takes placement to about 66% (design review D3); hold at the input ports counts on the constraints' driving cell (measured at two rows, not again at one); the integration notes' per-corner figures of the hand-off views are not yet measured at one row; and a comment in `rtl/bta.v` still gives the twelfth result-buffer entry the wrong reason (the specification, section 3.3 of the plan, has the derivation).

## Targets and results

The table gives each target against its measured result, with the run that
made the figure. Runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` at SS, setup | 689.6 ps, slack >= 0 | +18.0 ps, sign-off extraction | r11 sign-off |
| Hold | slack >= 0 at every corner | +5.8 ps at FF, sign-off extraction | r11 sign-off |
| Setup and hold, router's extraction | slack >= 0 | +12.9 ps, +6.6 ps after the ECO stage | r11 |
| Placed timing within 5% of period | WNS >= -35 ps | +26.3 ps | r11 placement |
| Throughput | <= 64 cycles per node | 64.0 | r11 sign-off bench |
| Latency, read to result | 18 cycles | 18, asserted by the bench for every lane | r11 sign-off bench |
| Cells | about 84,000 placed | 69,057 synthesized, 79,665 placed, 91,605 routed (macros and fill left out) | r11 |
| SLVT share | <= 35% of cells | 17.7% placed, 21.9% routed | r11 |
| Outline | 1.3:1, long edge south | die 231.660 x 178.200 um, core 228.852 x 176.040 um, 1.300 | r11 |
| Starting utilization | 62% | 62.12% of the core, from the synthesized netlist | r11 |
| Pin sides and order | south wide ports in order, north control | 955 south on M5 at 0.240 um, 143 north, in order | r11, floorplan check |
| Scan | full scan, 33 chains | 32 chains on `clk`, 1 on `clk_reg`, shifted in simulation on the routed netlist | r11 |
| Clock skew | 60 ps | `clk` 32.0 ps at SS, 25.8 at TT, 22.3 at FF, SRAMs included | r11 clock report |
| Insertion delay | 380 ps at SS, within 5 ps | `clk` 381.1 ps, `clk_reg` 380.2 ps, sign-off extraction | r11 clock report |
| Port register skew | 5% of the period | 10.6 ps at SS against 34.5 ps | r11 sign-off |
| DFM: trunk wire off M5/M6 | 0 | 0 over 567 routed trunk nets | r11 |
| DFM: padding violations | 0 | 0 over 37,892 padded cells | r11 |
| DFM: shapes on reserved tracks | 0 | 0 (696 M6 and 1,207 M7 tracks reserved) | r11 |
| Router DRC, antennas | 0 | 0 and 0 | r11 |
| IR drop | 2.5% per rail | 1.73% (12.1 mV) on the worst rail | r11 sign-off |
| Power (workload, TT) | none | 153.4 mW | r11 sign-off |
| DRC, LVS, equivalence, placement, grid | pass | pass (DRC on the windows of 10 um that the command draws) | r11 sign-off |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches | r11 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 100% (one survivor, see above) | r11 sign-off |
| Bench | every run passes | 12 of 12 | r11 sign-off |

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
views with their check. A miss of the project's own clock report passes in
CI only while `signoff/pending` lists it. It ends with a count of passed and
failed steps (27 steps, about 22 minutes on 4 threads in a clean-clone run of commit ae899d0).

Required tools: the sign-off command `signoff`, which alone signs the design
off, and the synthesis, place-and-route, simulation and equivalence tools
that `tools/README.rst` lists with their versions and steps. OpenROAD draws
the layout pictures. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route` (detailed route and the ECO stage), `make gds`, `make final`,
`make check-floorplan`, `make arrangement-report` (read cycle by bank and
field, ray-load fan-out and a trial global route of the placed layout),
`make dfm`, `make equivalence`, `make model`, `make handoff` (GDS, abstract,
timing views at SS, TT and FF, netlist, SPEF, SDC, scan chains and pin
order in `build/handoff`), and `make signoff` (outside CI), which rebuilds
the layout, runs the whole sign-off command and then the project's own
checks, including the clock report on the command's own extraction, and
fails unless the command says SIGNOFF PASS and every check passes.

## Contents

| Folder | Content |
|---|---|
| `doc/` | interface, arithmetic, design plan, integration notes, design review |
| `rtl/` | Verilog RTL, one module per file, file list `rtl/bta.f` |
| `macros/` | behavioural models of the two SRAM macros |
| `tb/` | self-checking testbench |
| `model/` | reference model, exact check and vector generator |
| `tests/cases/` | box-test vectors generated by the model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts and the pin-order file |
| `scripts/` | floorplan check, DFM counts and small helpers |
| `signoff/` | sign-off configuration, locked limits and open items |
| `tools/` | tool rules, synthesis script, versions and steps |
| `runs/` | run table and records |
