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

![Routed layout of ztc, run signoff-2](runs/layout.png)

The picture is the routed layout of run signoff-2 (`runs/signoff-2.rst`),
cells coloured by unit: raw banks in the west column, residual banks in the
east column, the four FIFO macros south-east, the metadata SRAM north-centre,
the eight lanes in two rows across the middle and north, input and fitter
south-west, packer and formatter south-east.

## Targets and results

The block is **not signed off**. The last whole sign-off run, signoff-2 on
commit fa861d8, ended `SIGNOFF FAIL` on one item, the port buffer of
`ring_rst_n`; all other 26 checks and the project's own checks passed. Commit
aba141b fixes that item: on its rebuild the electrical and slack checks pass
(run signoff-3, those two checks only), but no whole run has been made on it.
Figures name the run that made them (records in `runs/`, table in
`runs/runs.csv`, sign-off figures in `runs/signoff.csv`). Figures that cross
the SRAM macros rest on their typical-only views and are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| tile interval (sustained run) | at most 8 cycles | 8.000 cycles | signoff-2, fa861d8 |
| credit starved in the sustained run | at least 20% of cycles | 31.424% | signoff-2, fa861d8 |
| sectors against the model | bit for bit | every sector of ten runs, RTL and gate level | signoff-2, fa861d8 |
| setup at 1.0 ns, SS, 5% OCV | slack not negative | +81.7 ps (func), +484.2 ps (shift) | signoff-2, fa861d8 |
| hold at SS, TT and FF | slack not negative | +2.3 ps (FF) | signoff-2, fa861d8 |
| skew of port registers | within 30 ps of the mean | 22.1 ps | signoff-2, fa861d8 |
| cells | 50,000 planned (ceiling 100,000) | 62,338 synthesized, 85,614 placed and routed | signoff-2, fa861d8 |
| SLVT share | at most 35% of cells | 4.2% synthesized, 1.4% placed | place-3, f9df4aa |
| outline | about 1.6:1, 54% of the area left after macros and halos | 219.0 x 137.2 um core, 54.1% at the floorplan | place-1, 6aed5c1 |
| static IR drop | at most 3% per rail | 1.20% on VDD and VSS, with the macro power added | signoff-2, fa861d8 |
| DRC, LVS, routing | clean | pass, 0 router markers | signoff-2, fa861d8 |
| port buffers | a buffer at every switching port | `ring_rst_n` bare; pass after the fix (+45.3 ps setup, +1.9 ps hold) | signoff-2 fa861d8, signoff-3 aba141b |

## What is closed and open

Closed:

- Specification, interface, review table and integration notes (`doc/`).
- Bit-exact reference model with its tests and the vectors it writes (`model/`, `tests/cases/`).
- RTL of every unit and the top, with unit benches (`rtl/`, `tb/unit/`).
- Top-level testbench, ten runs, in the two-state and the four-state simulator; mutation check (28 of 30 and 19 of 20 caught, `runs/mutants-1.rst`) and coverage (99.5% of lines, 98.2% of branches) in CI.
- Constraints for both modes, synthesis, equivalence of the synthesized, placed and routed netlists to the RTL.
- Floorplan, pins from the committed pin table, power grid to M9, scan swap and 17 chains, placement, clock trees, routing, fill and GDS, with `make signoff` running the sign-off and the project's own checks (flow, floorplan and Vt mix, scan shift, reset X, equivalence).

Open:

- A whole sign-off run on commit aba141b, whose electrical and slack checks pass (signoff-3); until then the block is not signed off.
- Three surviving mutants that change nothing at the ports (`runs/mutants-1.rst`).
- RTL freeze is not declared, and the outline from the measured scan-swapped cell area is not yet fixed.
- No own script yet measures clock insertion at the port registers beyond the sign-off's clocks check.
- The hold margin is thin (+2.3 ps at FF) and about 15,000 hold buffers are added, many on scan-enable pins that the sign-off never times.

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
