# Seiana-BTA ray box-test array

`bta` is the ray box-test array of a GPU shader core's ray-tracing unit. It
tests a coherent group of 32 rays against one 8-wide BVH node and returns,
for each ray, the children hit, the children sorted nearest first and the
entry distance of the nearest hit. Ray state for 1,024 rays is held in 16
SRAM macros, and nodes wait in a 64-entry queue in two more. Two ray rows
make 8 ray-box tests per cycle, so a group against a node takes 32 cycles.
The block is one flat level on ASAP7 at 1.45 GHz (689.6 ps) at SS, 0.63 V,
100 C.

![Routed layout, run r07](runs/images/r07_route.png)

The picture shows run r07 after routing: ray-state banks at the west and
east edges, the node queue at the south centre, south pins for the wide
ports and north pins for the register port, scan, clocks and resets.

**Status: signed off, run r07.** The block is routed at full size with no
router marker and has a GDS and hand-off views (run r07, commit 5c2bcf3).
The whole sign-off run on it, in both modes at every corner, gave SIGNOFF
PASS (28 checks passed, six had nothing to judge). The project's own checks
pass on it: clock skew and insertion delay at every corner, DFM counts,
SLVT share, floorplan, scan shift and the four-state reset check.
`signoff/pending` is empty.

Still open, outside the sign-off command's bars: the size target of about
84,000 placed cells is missed (127,541 placed with `ROWS` = 2; `ROWS` = 1
halves the throughput); the macros have a typical timing view only, so
every figure that involves them is an estimate; the DRC deck ran on the
104 windows of 10 um that the command draws, not on the whole die; one
control mutant survives (a queue entry that the credits never fill); and
hold at the input ports counts on the driving cell that the constraints
give them (*Seiana-BTA ray box-test array: integration notes*, section 1.4).

The RTL is frozen at commit e8343da. A later RTL change needs a reason from
a report, a review or a failing test. The frozen design's die is
259.74 x 199.80 um (51,896 um2) and its core 256.93 x 197.64 um.

## Targets and results

The table gives each target against its measured result, with the run that
made the figure. Runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` at SS, setup | 689.6 ps, slack >= 0 | +9.1 ps, sign-off extraction | r07 sign-off, 5c2bcf3 |
| Hold | slack >= 0 at every corner | +4.3 ps at FF, sign-off extraction | r07 sign-off, 5c2bcf3 |
| Setup and hold, router's extraction | slack >= 0 | +2.87 ps, +1.26 ps | r07 |
| Placed timing within 5% of period | WNS >= -35 ps | +14.1 ps | r06 placement |
| Throughput | <= 32 cycles per node | 32.0 | r07 sign-off bench |
| Latency, read to result | 18 cycles | 18, asserted by the bench | r07 sign-off bench |
| Cells | about 84,000 placed | 114,963 synthesized, 127,541 placed, 140,196 routed | r07 |
| SLVT share | <= 35% of cells | 13.2% placed, 20.9% routed | r07 |
| Outline | 1.3:1, long edge south | core 256.93 x 197.64 um, 1.300 | r07 |
| Starting utilization | 62% | 61.88% | r07 |
| Pin sides and order | south wide ports in order, north control | 955 south, 143 north, in order | r07, floorplan check |
| Scan | full scan, 33 chains | 32 chains on `clk`, 1 on `clk_reg`, shifted in simulation on the routed netlist | r07 |
| Clock skew | 60 ps | `clk` 46.3 ps at SS, 33.9 at TT, 27.1 at FF | r07 clock report |
| Insertion delay | 380 ps at SS | `clk` 366.8 ps, `clk_reg` 374.2 ps | r07 clock report |
| Port register skew | 5% of the period | 9.7 ps at SS against 34.5 ps | r07 sign-off |
| DFM: trunk wire off M5/M6 | 0 | 0 over 761 routed trunk nets | r07 |
| DFM: padding violations | 0 | 0 over 60,420 padded cells | r07 |
| DFM: shapes on reserved tracks | 0 | 0 (781 M6 and 1,353 M7 tracks reserved) | r07 |
| Router DRC, antennas | 0 | 0 and 0 | r07 |
| IR drop | 2.5% per rail | VDD 1.51%, VSS 1.58% (11.0 mV) | r07 sign-off |
| Power (workload, TT) | none | 177.5 mW | r07 sign-off |
| DRC, LVS, equivalence, placement, grid | pass | pass (DRC on the 104 windows of 10 um that the command draws) | r07 sign-off |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | r07 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | pass (the one survivor is a queue entry the credits never fill) | r07 sign-off |
| Bench | every run passes | 12 of 12 | r07 sign-off |

Figures that involve the SRAM macros rest on their typical-only timing view
with a 10% derate, so they are estimates.

## Test

The test command, which CI runs from a clean checkout:

    make test

It runs the reference model's checks, the sign-off command on the design,
bench, mutants and coverage, the bench at ROWS = 1 and 3, synthesis and the layout flow
through routing and GDS at full size, the floorplan, scan, DFM, Vt, clock,
reset-timing and slack checks with their faulty inputs, the scan shift and reset checks in
simulation, the early sign-off on the placed design, equivalence of the
placed and routed netlists to the RTL, and the hand-off views with their
check. A miss of the project's own clock report passes in CI only while
`signoff/pending` lists it. It ends with a count of passed and
failed steps (25 steps, about 26 minutes on 4 threads in a clean-clone
run of commit 64a0c4b).

Required tools: the sign-off command `signoff`, which alone signs the design
off, and the synthesis, place-and-route, simulation and equivalence tools
that `tools/README.rst` lists with their versions and steps. OpenROAD draws
the layout pictures. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make gds`, `make final`, `make check-floorplan`, `make dfm`,
`make equivalence`, `make model`, `make handoff` (GDS, abstract, timing
views at SS, TT and FF, netlist, SPEF, SDC, scan chains and pin order in
`build/handoff`), and `make signoff` (outside CI), which rebuilds the layout,
runs the whole sign-off command and then the project's own checks, and fails
unless the command says SIGNOFF PASS and every check passes.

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
