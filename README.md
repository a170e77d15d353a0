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

![Placement of ztc, run place-3](runs/placement.png)

The picture is the placed design of run place-3 (see `runs/place-3.rst`): raw
banks in the west column, residual banks in the east column, the four FIFO
macros south-east, the metadata SRAM north-centre, the eight lanes in two
rows across the middle and north.

## Targets and results

Figures name the run that made them (records in `runs/`, table in
`runs/runs.csv`). Figures that cross the SRAM macros rest on their
typical-only views and are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| tile interval (sustained run) | at most 8 cycles | 8.000 cycles | bench `+test=workload`, 592a8d8 |
| credit starved in the sustained run | at least 20% of cycles | 31.424% | bench `+test=workload`, 592a8d8 |
| sectors against the model | bit for bit | every sector of ten runs | bench, 592a8d8 |
| clock | 1.0 ns at SS | placed WNS -23.1 ps, TNS -98 ps, ideal clocks, no repair yet | place-3, f9df4aa |
| cells | 50,000 planned (ceiling 100,000) | 62,338 synthesized, 67,952 placed with scan | place-3, f9df4aa |
| SLVT share | at most 35% of cells | 4.2% synthesized, 1.3% placed | place-3, f9df4aa |
| outline | about 1.6:1, 54% of the area left after macros and halos | 219.0 x 137.2 um core, 54.1% | place-1, 6aed5c1 |
| static IR drop | at most 3% per rail | 1.53% VDD, 1.64% VSS (estimate at placement, grid fed over all M9 straps) | place-3, f9df4aa |
| sign-off | SIGNOFF PASS | not run yet on a routed layout | |

## What is closed and open

Closed:

- Specification, interface, review table and integration notes (`doc/`).
- Bit-exact reference model with its tests and the vectors it writes (`model/`, `tests/cases/`).
- RTL of every unit and the top, with unit benches (`rtl/`, `tb/unit/`).
- Top-level testbench, ten runs, passing the sign-off's design and bench checks (`tb/`).
- Mutation check: 28 of 30 mutants caught over all modules and 17 of 20 in control logic.
- Constraints for both modes, synthesis, equivalence of the synthesized and placed netlists to the RTL.
- Floorplan, pins from the committed pin table, power grid to M9, scan swap and 17 chains, placement.

Open:

- Routing, GDS and a whole sign-off run (`make signoff`).
- The mutants that survive (listed by the mutation check) still want better tests.
- Coverage is not yet part of CI.

## Using it

The test command, which CI runs, is

    make ci

It runs the model's tests, the unit benches, the sign-off's lock, design and
bench checks with mutants, synthesis and the layout flow through placement
with its checks, equivalence of the last netlist to the RTL, the sign-off's
early check on the placed layout, and the floorplan check.

Tools the project needs: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Verilator, Python 3 with pytest, and the team's synthesis,
place-and-route, simulation and equivalence tools, whose versions, make rules
and settings are in `tools/` (see `tools/README.rst`).

`build/` holds every result and is never committed; every result is rebuilt
from the committed files by make.
