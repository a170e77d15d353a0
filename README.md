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

![Routed layout of ztc, release 1.1 (run signoff-8)](runs/layout.png)

The picture is the routed layout of release 1.1 (run signoff-8,
`runs/signoff-8.rst`). Cells are coloured by unit: raw banks in the west
column, residual banks in the east column, the metadata SRAM north-centre, the
four FIFO macros in two pairs in the south, the eight lanes across the north
half in two highlight colours, input and fitter south-west, packer and
formatter south-east, and the ring node and crossings beside the metadata
SRAM.

## Release 1.1

**Release 1.1 is commit 1ab9662.** It replaces release 1.0 in the same place
(same LEF abstract, pins, pin order, layers and outline) with about a fifth
fewer cells and an eighth less power. `make signoff` on a clean clone of
d5fc237, whose files differ from 1ab9662 only in `runs/` and the integration
notes, ended `SIGNOFF PASS` with every own check passing (run signoff-8), and
the sign-off's release run (`signoff run signoff/ztc.toml --release`) on that
build at 1ab9662 ended `SIGNOFF PASS` with no pending list (run release-1.1,
`runs/release-1.1.rst`). `make signoff` on a clean clone of 1ab9662 itself
then passed again with the same layout and figures. Later commits change only records and documents.

What changed against release 1.0, with the causes behind each fix, is in
`runs/recovery-1.rst` and `runs/recovery-2.rst`: the scan chains are stitched
again by clock leaf after the tree, the SRAMs are clocked two tree levels
early, synthesis and layout use the library's xp sizes (inverting gates and
the HB delay cells), the clock tree is built from BUFx4f to BUFx12f, and
register groups of 16 bits or more got 34 clock gates in place of their
load-enable multiplexers, an RTL change after the freeze (`runs/freeze.rst`).

Figures name the run that made them (records in `runs/`, table in
`runs/runs.csv`, sign-off figures in `runs/signoff.csv`). Figures that cross
the SRAM macros rest on their typical-only views and are estimates.

| target | specification or goal | release 1.0 (11dc75c) | release 1.1, signoff-8 (d5fc237, released as 1ab9662) |
|---|---|---|---|
| tile interval (sustained run) | at most 8 cycles | 8.000 cycles | 8.000 cycles |
| credit starved in the sustained run | at least 20% of cycles | 30.571% | 30.571% |
| sectors against the model | bit for bit | every sector of twelve runs, RTL and gate level | the same |
| setup at 1.0 ns, SS, 5% OCV | slack not negative | +105.7 ps (func), +559.5 ps (shift) | +89.2 ps (func), +421.6 ps (shift) |
| hold at SS, TT and FF | slack not negative | +6.7 ps (FF) | +8.0 ps (FF) |
| skew of port registers | within 50 ps of the mean | 30.0 ps | 26.3 ps |
| clock slew at registers | at most 60 ps at TT | 49.8 ps | 46.9 ps |
| hold cells after the tree and at global route | at most 4,000 (goal of 1.1) | 14,052 | 2,423 (1,315 and 1,108, from the flow's logs) |
| placed and routed cells | at most 66,000 (goal of 1.1; the limits' ceiling 100,000) | 82,361 | 63,956 |
| synthesized standard cells | 55,076, with the nine SRAMs 55,085 (specification, Floorplan, Sizes) | 62,304 | 55,076 |
| workload power at TT | at most 84 mW (goal of 1.1) | 90.50 mW | 79.14 mW |
| of which outside the macros | at most 31 mW (goal of 1.1) | 37.67 mW | 26.38 mW |
| SLVT share | at most 35% of cells | 1.7% placed | 1.6% routed |
| outline | die area at most 33,480 um2 | die 230.472 x 145.26 um (33,478 um2) | the same, LEF abstract equal byte for byte |
| pins | ROP, L2 and credits on the south edge in the L2 slice's order; ring and clocks north | 570 south and 137 north pins, none out of order | the same (floorplan check, `make views-dropin`) |
| layers | signals on M1 to M7, M8 and M9 for power | no net above M7 | no net above M7 |
| static IR drop | at most 3% per rail | 1.33% VDD, 1.24% VSS | 1.32% VDD, 1.23% VSS |
| DRC, LVS, routing | clean | pass, 0 router markers | pass, 0 router markers |
| mutants | 85% of all, 70% of control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| project faults | each caught | 4 of 4 | 4 of 4 |

## Release 1.0

Release 1.0 is commit 11dc75c (run release-1.0, `runs/release-1.0.rst`). To
rebuild it, clone the repository, check out 11dc75c, put the locked limits
beside the clone as for any build, and run `make signoff`, as run release-1.0
did on a clean clone of that commit.

## Views

`make views` writes the hand-off views from the routed database into
`build/views/`, and `make signoff` builds them before the sign-off, which
checks the committed LEF and Liberty files against them. The integration
notes (`doc/integration.rst`) say how the chip uses each and what changed for
it from release 1.0.

| view | file | committed | release 1.1 |
|---|---|---|---|
| GDS | `build/flow/results/asap7/ztc/base/6_final.gds` | no | DRC and LVS pass |
| LEF abstract | `ztc.lef` | `views/ztc.lef` | equal to the committed file and to release 1.0's |
| Liberty, SS (0.63 V, 100 C) | `ztc_ss.lib` | `views/ztc_ss.lib` | equal; ports within 0.8 ps of the block (views-2) |
| Liberty, FF (0.77 V, 0 C) | `ztc_ff.lib` | `views/ztc_ff.lib` | equal; ports within 0.8 ps of the block (views-2) |
| netlist | `ztc.v` | no | the routed netlist |
| SPEF | `ztc_ss.spef`, `ztc_ff.spef` | no | one extraction (the kit has one RC model) |
| SDC by mode | `ztc_func.sdc`, `ztc_shift.sdc` | no | read clean by the open timer |
| pin-order table | `ztc_pins.csv` | from `flow/pin_order.csv` | every pin in its committed order |

## What is closed and open

Closed:

- Specification, interface, review table (R1 to R25, each with its test or run) and integration notes (`doc/`).
- Bit-exact reference model with its tests and the vectors it writes (`model/`, `tests/cases/`).
- RTL of every unit and the top with unit benches (`rtl/`, `tb/unit/`), frozen at 73a64bc and changed once after the freeze for the load gates of release 1.1 (`runs/freeze.rst`).
- Top-level testbench, locked as released, twelve runs in the two-state and the four-state simulator, with checks at the macro models; every drawn mutant caught on the new RTL; coverage 99.9% of lines and 99.5% of branches; both in CI.
- Four project faults (late freeze, credit counter at 17, one-flop synchronizers, a lane taking the neighbouring tile), each caught.
- Constraints for both modes, synthesis, equivalence of the synthesized, placed and routed netlists to the RTL.
- Floorplan on release 1.0's outline, pins from the committed pin table, power grid to M9, scan swap and 17 chains stitched again by clock leaf, placement, clock trees, routing, fill and GDS, with `make signoff` running the sign-off and the project's own checks (flow, floorplan, routed Vt mix, drop-in of the LEF, scan shift, reset X, equivalence), each own check with a self-test that plants a fault.
- Recovery of release 1.1: every goal met (hold cells, routed cells, power, power outside the macros), with the causes and trials recorded (`runs/recovery-1.rst`, `runs/recovery-2.rst`).
- Hand-off views (`make views`), their comparison with the routed block (`runs/views-2.rst`) and the drop-in comparison with release 1.0 (`make views-dropin`).

Open:

- The kit's extraction rules hold one RC model, so the SS and FF SPEF files are one extraction and not a maximum and a minimum RC (views-1).
- The open timer cannot time shift-mode setup on the hand-off netlist, since its clock-gate model passes no edge with `scan_en` high; the SDC read check therefore runs no setup check, and shift is signed off by the sign-off alone.
- The hold margin at FF is +8.0 ps on a scan link, and +8.3 ps into an SRAM whose view is typical only. The repair aims at 10 ps; a 15 ps aim buffered thousands of links (recovery-1).
- The clock tree step's result depends on the machine's load: a trial built beside other runs differed from the quiet builds, which agree byte for byte (recovery-2).
- No proof ties the RTL of release 1.1 to the frozen RTL; the unchanged port and macro behaviour rests on the locked testbench, its macro checks and the gate-level runs (`runs/freeze.rst`).
- The views were not tried in a chip's own floorplan, router or timing.

## Using it

The test command, which CI runs, is

    make ci

It runs the model's tests, the unit benches, the sign-off's lock, design,
bench, coverage and mutation checks, the bench in the four-state simulator,
synthesis and the layout flow through placement with its checks and their
self-tests, equivalence of the synthesized and placed netlists to the RTL, the
sign-off's early check on the placed layout, and the scan and reset checks.
`make signoff` rebuilds the routed layout, the GDS and the hand-off views and
runs the whole sign-off with the project's own checks (about 50 minutes), and
`make views` builds the views alone from the routed database. Run it on a
machine with nothing else running: the clock tree step's result depends on the
machine's load (`runs/recovery-2.rst`).

Tools the project needs: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD and KLayout, Verilator, Python 3 with pytest, and the
team's synthesis, place-and-route, simulation and equivalence tools, whose
versions, make rules and settings are in `tools/` (see `tools/README.rst`).

`build/` holds every result and is never committed; every result is rebuilt
from the committed files by make.
