# Etampes-ZTC

Etampes-ZTC is the write-side depth tile compressor of a GPU memory partition.
It takes 8x8 tiles of FP32 depth from the ROP, one 256-bit row a cycle, fits a
plane to each tile with the rasterizer's own FP32 adds, and sends the integer
residuals to the L2 slice at the smallest width that holds them (0, 2, 4, 8, 12
or 16 bits), or the tile raw when it does not fit. It keeps a 4-bit code for
each of 4,096 tiles and flushes them as metadata sectors. The block is one flat
ASAP7 hard macro, `ztc`, for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C),
with nine SRAM macros and a daisy-chained register ring on its own 100 MHz
clock.

![Routed layout of ztc, run signoff-5](runs/layout.png)

The picture is the routed layout of run signoff-5 (`runs/signoff-5.rst`),
whose DEF the release run reproduced byte for byte. Cells are coloured by
unit: raw banks in the west column, residual banks in the east column, the
metadata SRAM north-centre, the four FIFO macros in two pairs in the south,
the eight lanes across the north half in two highlight colours, input and
fitter south-west, packer and formatter south-east, and the ring node and
crossings beside the metadata SRAM.

## Release 1.0

**Release 1.0 is commit 11dc75c.** On a clean clone of it, with the locked
limits beside it and no pending list, `make signoff` and the sign-off's
release run (`signoff run signoff/ztc.toml --release`) both ended
`SIGNOFF PASS`, with every own check of `make signoff` passing (run
release-1.0, `runs/release-1.0.rst`). The RTL is frozen at commit 73a64bc
(`runs/freeze.rst`). Later commits change only records, this README, `tools/README.rst` and
the introduction of the review table.
Figures name the run that made them (records in `runs/`, table in
`runs/runs.csv`, sign-off figures in `runs/signoff.csv`). Figures that cross
the SRAM macros rest on their typical-only views and are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| tile interval (sustained run) | at most 8 cycles | 8.000 cycles | release-1.0, 11dc75c |
| credit starved in the sustained run | at least 20% of cycles | 30.571% | release-1.0, 11dc75c |
| sectors against the model | bit for bit | every sector of twelve runs, RTL and gate level | release-1.0, 11dc75c |
| setup at 1.0 ns, SS, 5% OCV | slack not negative | +105.7 ps (func), +559.5 ps (shift) | release-1.0, 11dc75c |
| hold at SS, TT and FF | slack not negative | +6.7 ps (FF) | release-1.0, 11dc75c |
| skew of port registers | within 50 ps of the mean | 30.0 ps | release-1.0, 11dc75c |
| clock slew at registers | at most 60 ps at TT | 49.8 ps | release-1.0, 11dc75c |
| cells | 62,300 planned after synthesis (specification, Floorplan, Sizes; the limits' ceiling 100,000) | 62,304 synthesized, 82,361 placed and routed | release-1.0, 11dc75c |
| SLVT share | at most 35% of cells | 1.7% placed | place-4, b160074 |
| outline | die area at most 33,480 um2; about 1.6:1, 54% of the area left after macros and halos | die 230.472 x 145.26 um (33,478 um2), core 226.152 x 140.94 um (1.605:1), 54.0% at the floorplan | release-1.0, 11dc75c |
| pins | ROP, L2 and credits on the south edge in the L2 slice's order; ring and clocks north | 570 south and 137 north pins, none out of order | release-1.0 (floorplan check), 11dc75c |
| layers | signals on M1 to M7, M8 and M9 for power | no net above M7 | release-1.0, 11dc75c |
| static IR drop | at most 3% per rail | 1.33% VDD, 1.24% VSS, with the macro power added | release-1.0, 11dc75c |
| DRC, LVS, routing | clean | pass, 0 router markers | release-1.0, 11dc75c |
| power, workload at TT | no limit | 90.5 mW (52.8 mW in the macros) | release-1.0, 11dc75c |
| mutants | 85% of all, 70% of control | 30 of 30, 20 of 20 | release-1.0, 11dc75c |
| project faults | each caught | 4 of 4 | release-1.0, 11dc75c |

## Views

`make views` writes the hand-off views from the routed database into
`build/views/`, and `make signoff` builds them before the sign-off, which
checks the committed LEF and Liberty files against them. The integration
notes (`doc/integration.rst`) say how the chip uses each.

| view | file | committed | from the release run |
|---|---|---|---|
| GDS | `build/flow/results/asap7/ztc/base/6_final.gds` | no | DRC and LVS pass |
| LEF abstract | `ztc.lef` | `views/ztc.lef` | equal to the committed file |
| Liberty, SS (0.63 V, 100 C) | `ztc_ss.lib` | `views/ztc_ss.lib` | equal; ports within 0.7 ps of the block (views-1) |
| Liberty, FF (0.77 V, 0 C) | `ztc_ff.lib` | `views/ztc_ff.lib` | equal; ports within 0.7 ps of the block (views-1) |
| netlist | `ztc.v` | no | the routed netlist |
| SPEF | `ztc_ss.spef`, `ztc_ff.spef` | no | one extraction (the kit has one RC model) |
| SDC by mode | `ztc_func.sdc`, `ztc_shift.sdc` | no | read clean by the open timer |
| pin-order table | `ztc_pins.csv` | from `flow/pin_order.csv` | every pin in its committed order |

## What is closed and open

Closed:

- Specification, interface, review table (R1 to R25, each with its test or run) and integration notes on the frozen design (`doc/`).
- Bit-exact reference model with its tests and the vectors it writes (`model/`, `tests/cases/`).
- RTL of every unit and the top, frozen at 73a64bc, with unit benches (`rtl/`, `tb/unit/`), including the crossing bench with a synchronizer model that resolves near a change at random.
- Top-level testbench, twelve runs, in the two-state and the four-state simulator, with checks at the macro models (no access in a frozen cycle or between a core reset and the first row or command); every drawn mutant caught (`runs/mutants-2.rst`); coverage 99.9% of lines and 99.6% of branches; both in CI.
- Four project faults (late freeze, credit counter at 17, one-flop synchronizers, a lane taking the neighbouring tile), each caught (`runs/faults-1.rst`).
- Constraints for both modes, synthesis, equivalence of the synthesized, placed and routed netlists to the RTL.
- Floorplan on the frozen outline, pins from the committed pin table, power grid to M9, scan swap and 17 chains, placement, clock trees, routing, fill and GDS, with `make signoff` running the sign-off and the project's own checks (flow, floorplan with utilization, aspect, pin order, layers and Vt mix, scan shift, reset X, equivalence); whole runs signoff-7 and release-1.0 pass.
- Hand-off views (`make views`) and their comparison with the routed block (`runs/views-1.rst`); the three timing risks of the requirements measured in the specification (Clocking, Measured timing risks; Floorplan, Pins).
- Clock insertion, clock skew and the skew of port registers are measured by the sign-off's clocks check, and the routing layers by its routing check, so the project keeps no script of its own for them.

Open:

- The kit's extraction rules hold one RC model, so the SS and FF SPEF files are one extraction and not a maximum and a minimum RC. That extraction gives about 9% more capacitance than the sign-off's (views-1).
- Twenty `rop_data` hold arcs of the Liberty views are up to 11.6 ps (SS) and 6.3 ps (FF) pessimistic against the block, because the router's timer counts two inputs of one AO32 switching together (views-1).
- The open timer cannot time shift-mode setup on the hand-off netlist, since its clock-gate model passes no edge with `scan_en` high; the SDC read check therefore runs no setup check, and shift is signed off by the sign-off alone.
- The hold margin at FF is +6.7 ps, on a path into an SRAM whose view is typical only.
- The views were not tried in a chip's own floorplan, router or timing.

## Using it
## Using it

The test command, which CI runs, is

    make ci

It runs the model's tests, the unit benches, the sign-off's lock, design,
bench, coverage and mutation checks, the bench in the four-state simulator,
synthesis and the layout flow through placement with its checks and their
self-tests, equivalence of the synthesized and placed netlists to the RTL, the
sign-off's early check on the placed layout, and the scan and reset checks.
`make signoff` rebuilds the routed layout, the GDS and the hand-off views and
runs the whole sign-off with the project's own checks (about an hour), and
`make views` builds the views alone from the routed database.

Tools the project needs: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD and KLayout, Verilator, Python 3 with pytest, and the
team's synthesis, place-and-route, simulation and equivalence tools, whose
versions, make rules and settings are in `tools/` (see `tools/README.rst`).

`build/` holds every result and is never committed; every result is rebuilt
from the committed files by make.
