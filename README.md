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
cells coloured by unit: raw banks in the west column, residual banks in the
east column, the metadata SRAM north-centre, the four FIFO macros in two pairs
in the south, the eight lanes across the north half in two highlight colours,
input and fitter south-west, packer and formatter south-east, and the ring
node and crossings beside the metadata SRAM.

## Targets and results

The block is **signed off** at commit ff767ee: the whole sign-off run
signoff-5, made by `make signoff` on a clean clone of that commit, ended
`SIGNOFF PASS` with every check of the sign-off and every own check passing.
The RTL is frozen at commit 73a64bc, and the outline was fixed from the
scan-swapped cell area at the freeze (`runs/freeze.rst`). Later commits change
records, documents and one bench check (commit 14fd113, run signoff-6, whose
bench, coverage, gate-level and mutation groups pass). Figures name the run that made them (records in `runs/`, table in
`runs/runs.csv`, sign-off figures in `runs/signoff.csv`). Figures that cross
the SRAM macros rest on their typical-only views and are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| tile interval (sustained run) | at most 8 cycles | 8.000 cycles | signoff-5, ff767ee |
| credit starved in the sustained run | at least 20% of cycles | 30.571% | signoff-5, ff767ee |
| sectors against the model | bit for bit | every sector of twelve runs, RTL and gate level | signoff-5, ff767ee |
| setup at 1.0 ns, SS, 5% OCV | slack not negative | +105.7 ps (func), +559.5 ps (shift) | signoff-5, ff767ee |
| hold at SS, TT and FF | slack not negative | +6.7 ps (FF) | signoff-5, ff767ee |
| skew of port registers | within 50 ps of the mean | 30.0 ps | signoff-5, ff767ee |
| clock slew at registers | at most 60 ps at TT | 49.8 ps | signoff-5, ff767ee |
| cells | 62,300 planned after synthesis (specification, Floorplan, Sizes; the limits' ceiling 100,000) | 62,304 synthesized, 82,361 placed and routed | signoff-5, ff767ee |
| SLVT share | at most 35% of cells | 1.7% placed | place-4, b160074 |
| outline | about 1.6:1, 54% of the area left after macros and halos | core 226.152 x 140.94 um (1.605:1), die 230.472 x 145.26 um, 54.0% at the floorplan | freeze, 73a64bc |
| pins | ROP, L2 and credits on the south edge in the L2 slice's order; ring and clocks north | 570 south and 137 north pins, none out of order | signoff-5 (floorplan check), ff767ee |
| layers | signals on M1 to M7, M8 and M9 for power | no net above M7 | signoff-5, ff767ee |
| static IR drop | at most 3% per rail | 1.33% VDD, 1.24% VSS, with the macro power added | signoff-5, ff767ee |
| DRC, LVS, routing | clean | pass, 0 router markers | signoff-5, ff767ee |
| power, workload at TT | no limit | 90.5 mW (52.8 mW in the macros) | signoff-5, ff767ee |

## What is closed and open

Closed:

- Specification, interface, review table (R1 to R23, each with its test or run) and integration notes (`doc/`).
- Bit-exact reference model with its tests and the vectors it writes (`model/`, `tests/cases/`).
- RTL of every unit and the top, frozen at 73a64bc, with unit benches (`rtl/`, `tb/unit/`), including the crossing bench with a synchronizer model that resolves near a change at random.
- Top-level testbench, twelve runs, in the two-state and the four-state simulator; mutation check and coverage (99.9% of lines, 99.6% of branches) in CI.
- Constraints for both modes, synthesis, equivalence of the synthesized, placed and routed netlists to the RTL.
- Floorplan on the frozen outline, pins from the committed pin table, power grid to M9, scan swap and 17 chains, placement, clock trees, routing, fill and GDS, with `make signoff` running the sign-off and the project's own checks (flow, floorplan with utilization, aspect, pin order, layers and Vt mix, scan shift, reset X, equivalence); whole run signoff-5 passes.
- Clock insertion, clock skew and the skew of port registers are measured by the sign-off's clocks check (figures `clock_latency_ns`, `clock_skew_ns`, `port_skew_ns`), and the routing layers by its routing check, so the project keeps no script of its own for them.

Open:

- Mutants that survive the sign-off's draw: 6 and 90, reasoned unobservable at the ports but not proved (`runs/mutants-1.rst`). Mutant 103, which survived signoff-5, is caught since commit 14fd113 by a check in the `registers` run (run signoff-6, the bench groups alone: 29 of 30 and 19 of 20 caught). That commit is the only change to benches after signoff-5, and no whole run has been made on it.
- Review R23: on SURFACE_LO the returning copy leaves only after the written value has reached the core, so the bench cannot tell a missing written-since-reset guard on that register; CONTROL, where the race can occur, is covered by the unit bench alone.
- Review R14 and R15 keep their open parts (unknown metadata codes after power-up are not simulated; a power-up with the ring side released first is not run).
- The hold margin at FF is +6.7 ps, on a path into an SRAM whose view is typical only.

## Using it

The test command, which CI runs, is

    make ci

It runs the model's tests, the unit benches, the sign-off's lock, design,
bench, coverage and mutation checks, the bench in the four-state simulator,
synthesis and the layout flow through placement with its checks and their
self-tests, equivalence of the synthesized and placed netlists to the RTL, the
sign-off's early check on the placed layout, and the scan and reset checks.
`make signoff` rebuilds the routed layout and the GDS and runs the whole
sign-off with the project's own checks (over an hour).

Tools the project needs: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD and KLayout, Verilator, Python 3 with pytest, and the
team's synthesis, place-and-route, simulation and equivalence tools, whose
versions, make rules and settings are in `tools/` (see `tools/README.rst`).

`build/` holds every result and is never committed; every result is rebuilt
from the committed files by make.
