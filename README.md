# Seiana-BTA ray box-test array

`bta` is the ray box-test array of a GPU shader core's ray-tracing unit. It
tests a coherent group of 32 rays against one 8-wide BVH node and returns,
for each ray, the children hit, the children sorted nearest first and the
entry distance of the nearest hit. Ray state for 1,024 rays is held in 16
SRAM macros, and nodes wait in a 64-entry queue in two more. Two ray rows
make 8 ray-box tests per cycle, so a group against a node takes 32 cycles.
The block is one flat level on ASAP7 at 1.45 GHz (689.6 ps) at SS, 0.63 V,
100 C.

![Routed layout, run r04](runs/images/r04_route.png)

The picture shows run r04 after routing: ray-state banks at the west and
east edges, the node queue at the south centre, south pins for the wide
ports and north pins for the register port, scan, clocks and resets.

**Status: not signed off.** The block is routed at full size with no router
marker and has a GDS (run r04). The whole sign-off run on it left four
checks open (a 9.3 ps setup miss on one clock-gate enable, ten ports without
a buffer, and two configuration entries added after the run), and it had not
reported every check when this record was made. Every open check is listed
in `signoff/pending` with its figure.

## Targets and results

The table gives each target against its measured result, with the run that
made the figure. Runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` at SS, setup | 689.6 ps, slack >= 0 | -9.3 ps at one endpoint of 50,637 (a clock-gate enable from `ray_valid`), sign-off extraction | r04 sign-off, 22af22e |
| Setup, router's extraction | slack >= 0 | +2.5 ps at SS and FF | r04 |
| Hold at FF | slack >= 0 | met in sign-off; +0.9 ps on the router's extraction | r04 |
| Placed timing within 5% of period | WNS >= -35 ps | +15.5 ps | r04 placement |
| Throughput | <= 32 cycles per node | 32.0 | bench `test=workload`, 1eb7c88 |
| Latency, read to result | 18 cycles | 18, asserted by the bench | bench `test=workload`, 1eb7c88 |
| Cells | about 84,000 placed | 114,963 synthesized, 126,693 placed, 141,056 routed | r04 |
| SLVT share | <= 35% of cells | 12.0% placed, 20.9% routed | r03, r04 |
| Outline | 1.3:1, long edge south | core 256.23 x 197.10 um, 1.300 | r04 |
| Starting utilization | 62% | 61.88% | r03 |
| Pin sides and order | south wide ports in order, north control | 955 south, 143 north, in order | r04, floorplan check |
| Scan | full scan, 33 chains | 32 chains on `clk`, 1 on `clk_reg`, shifted in simulation on the routed netlist | r04 |
| Clock skew | 60 ps | `clk` 45.5 ps at SS, 33.4 at TT, 28.8 at FF | r04 clock report |
| Insertion delay | 380 ps at SS | `clk` 371.1 ps, `clk_reg` 376.2 ps | r04 clock report |
| DFM: trunk wire off M5/M6 | 0 | 0 over 812 routed trunk nets | r04 |
| DFM: padding violations | 0 | 0 | r04 |
| DFM: shapes on reserved tracks | 0 | 0 (779 M6 and 1,349 M7 tracks reserved) | r04 |
| Router DRC, antennas | 0 | 0 and 0 | r04 |
| LVS, equivalence, placement, grid, power | pass | pass in sign-off | r04 sign-off |
| IR drop | 2.5% per rail | not reported yet | |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | sign-off `--only`, 1eb7c88 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (the survivor is a queue entry the credits never fill) | sign-off `--only`, 1eb7c88 |
| Bench | every run passes | 12 of 12, 3.3 s of simulation | sign-off `--only`, 1eb7c88 |

Figures that involve the SRAM macros rest on their typical-only timing view
with a 10% derate, so they are estimates.

## Test

The test command, which CI runs from a clean checkout:

    make test

It runs the reference model's checks, the sign-off command on the design,
bench and mutants, the bench at ROWS = 1 and 3, synthesis and the layout flow
through routing and GDS at full size, the floorplan, scan, DFM, Vt, clock and
slack checks with their faulty inputs, the scan shift and reset checks in
simulation, the early sign-off on the placed design, and equivalence of the
placed and routed netlists to the RTL. It ends with a count of passed and
failed steps (21 steps, about 26 minutes on 4 threads).

Required tools: the sign-off command `signoff`, which alone signs the design
off, and the synthesis, place-and-route, simulation and equivalence tools
that `tools/README.rst` lists with their versions and steps. OpenROAD draws
the layout pictures. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make gds`, `make final`, `make check-floorplan`, `make dfm`,
`make equivalence`, `make model`, and `make signoff` (the whole sign-off,
outside CI).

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
