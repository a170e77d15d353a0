# Etampes-ZTC

Etampes-ZTC is the write-side depth tile compressor of a GPU memory partition.
It takes 8x8 tiles of FP32 depth from the ROP, one 256-bit row a cycle, fits a
plane to each tile with the rasterizer's own FP32 adds, and sends the integer
residuals to the L2 slice at the smallest width that holds them (0, 2, 4, 8, 12
or 16 bits), or the tile raw when it does not fit. It keeps a 4-bit code for
each of 4,096 tiles and flushes them as metadata sectors. The block is one flat
ASAP7 hard macro, `ztc`, in two speed grades from one layout, 1.2 GHz and
1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with nine SRAM macros and a
daisy-chained register ring on its own 100 MHz clock.

![Routed layout of ztc, release 1.3 (run signoff-11)](runs/layout.png)

The picture is the routed layout of release 1.3 (run signoff-11). Cells are
coloured by unit: raw banks in the west column, residual banks in the east
column, the metadata SRAM north-centre, the four FIFO macros in two pairs in
the south, the eight lanes across the north half in two highlight colours,
input and fitter south-west, packer and formatter south-east, the ring node
and crossings beside the metadata SRAM, and the 40 spare islands as small
blue blocks on their grid.

## Release 1.3

**Release 1.3 is commit 1b30a6d.** It adds a 1.2 GHz speed grade: one
layout, in release 1.2's outline with its pins in the same places (the LEF
abstract is the same file byte for byte), that signs off with core_clk at
833 ps (`signoff/ztc_1200.toml`) and under the locked 1.0 GHz configuration
(`signoff/ztc.toml`). The layout is built at 833 ps: every build reads the
grade's period from `CORE_PERIOD_PS`, 833 unless set, and `make signoff`
runs both configurations on it. One clean clone of 1b30a6d with the locked
limits beside it ran `make signoff` (run signoff-12: both configurations
`SIGNOFF PASS`, every own check passing), `make views` (up to date) and the
sign-off's release run of each configuration, with no pending list (run
release-1.3, `runs/release-1.3.rst`). Its routed DEF is signoff-11's byte for
byte, and the figures below, from signoff-11 (`runs/signoff-11.rst`), are the
release run's. Later commits change only records, documents and the
metal-only ECO stage, which leaves the base layout as it is.

* Timing plan: release 1.2 timed at 833 ps failed 262 endpoints by up to
  54.8 ps, and every lane's adder loop was short in total, by 13.9 to 114.3
  ps (`runs/grade-1.rst`; `make timing-plan`). Synthesis at the grade's
  period with SLVT and sizing on those cones closed it, with no RTL change:
  the lane loops hold +116.6 to +245.5 ps at 833 ps (specification,
  Measured timing risks).
* Cells: the build at 833 ps first came to 66,017 routed cells, over the
  66,000 goal. Tied macro pins now share one tie cell per 16 pins (512 tie
  cells become 32), and the timed placement and its repairs give slack
  beyond their target back for area: 65,288.
* Constraints: one variable sets the period for both modes, synthesis, the
  layout, CI's flow and the early check; the crossing bound follows it.
  scan_en's arrival is stated as the tester applies it, and ring_clk takes
  12 core periods (9,996 ps) at 833 ps so that the timer finds the two
  clocks' common period.
* ECO readiness: the spares, the revision pairs and the metal-only ECO stage
  stay. The stage now holds the clock nets' wires while it routes and
  stops if one moves, and the trial's freed revision tie keeps an open net,
  which was the one cell that the frozen check had counted as removed. The
  trial has a configuration for each grade.

| target | specification or goal | release 1.2 (e1cefc9, 1.0 GHz) | release 1.3, ztc_1200 (1.2 GHz) | release 1.3, ztc (1.0 GHz) |
|---|---|---|---|---|
| verdict | SIGNOFF PASS | PASS (30) | PASS (30) | PASS (30) |
| setup at SS, func / shift | not negative | +120.2 / +617.1 ps | +35.0 / +131.4 ps | +202.0 / +298.4 ps |
| hold at SS, TT, FF | not negative | +6.1 ps (FF) | +6.8 ps (FF), +14.1 (TT), +24.0 (SS) | the same layout |
| port register skew, every corner | 5% of the period | 33.0 ps | 21.4 ps (limit 41.65) | 21.4 ps (limit 50) |
| clock slew at TT | at most 60 ps | 47.9 ps | 51.5 ps | 51.5 ps |
| workload power at TT | at most 84 mW; 100.8 mW at 1.2 GHz | 79.38 mW | 91.87 mW | 79.64 mW |
| of which outside the macros | at most 31 mW; 37.2 mW at 1.2 GHz | 26.61 mW | 32.13 mW | 26.88 mW |
| routed cells / hold cells | at most 66,000 / 4,000 | 65,029 / 2,682 | 65,288 / 2,409 | the same layout |
| SLVT share of routed cells | at most 35% | 1.4% | 1.6% | the same layout |
| static IR drop, VDD / VSS | at most 3% per rail | 1.32 / 1.23% | 1.54 / 1.43% | 1.32 / 1.23% |
| tile interval in the sustained run | 8 cycles | 8.000 | 8.000 (38.4 GB/s) | 8.000 (32 GB/s) |
| spares, metal revision | `make check-spares` passes; 8 pairs | 880 (1.35%), 22.8 um; 8 pairs | 880 (1.35%), 22.7 um; 8 pairs | the same layout |
| pins and outline | LEF equal to release 1.2's | equal to 1.1's | equal (`make views-dropin` against e1cefc9) | the same layout |
| crossing bound | one core period | 1.0 ns | 0.833 ns | 1.0 ns |

## Release 1.2

**Release 1.2 is commit e1cefc9.** To rebuild it, clone the repository, check
out e1cefc9, put the locked limits beside the clone as for any build, and run
`make signoff`, as run release-1.2 did on a clean clone of that commit. It replaces release 1.1 in the same place
(the LEF abstract is the same file byte for byte) and readies the base layers
for fixes in metal alone: 880 spare cells in 40 islands, a metal revision in
ID bits 7:0, a build that repeats byte for byte, and a metal-only ECO flow
taken through its sign-off on a trial change. `make signoff` on a clean clone
of e1cefc9 with the locked limits beside it ended `SIGNOFF PASS` with every
own check passing (run signoff-10), `make views` was up to date after it, and
the sign-off's release run on that build ended `SIGNOFF PASS` with no pending
list (run release-1.2, `runs/release-1.2.rst`). Later commits change only
records, documents and the trial ECO's configuration.

* Spare cells: a mix of 22 cells (two scan flops, NAND, NOR, AND, OR, AOI,
  OAI and XOR gates, inverters, buffers, a hold cell, ties) in each island of
  an 8 x 5 grid, fixed before placement, inputs tied, outputs open, flops
  clocked from the nearest leaf and kept off the scan chains (specification,
  Spare cells; islands by region in the integration notes; trials in
  `runs/spares-1.rst`). `make check-spares` checks the mix, the share and
  that every logic cell lies within 25 um of a complete island, with a
  self-test.
* Metal revision: ID bits 7:0 come from eight tie pairs side by side, kept
  through synthesis and layout; ID still reads 0x5A7C0100. An RTL change after
  the freeze, recorded in `runs/freeze.rst`.
* Repeatable build: no step depends on the machine's load; a build that read
  files while they were being rewritten did (`runs/repeat-1.rst`). The flow
  now copies its inputs first, and two clean clones built side by side gave
  the same routed DEF, twice.
* Metal-only ECO: `make flow-metal-eco` maps a change script onto the nearest
  spares and the revision ties, routes only the nets it touches and stops if
  a base-layer cell moved; trial 1 (STATUS bit 4 EVER_DROPPED, revision 0x01)
  passed its own sign-off configuration on a build of the release's layout
  (`runs/eco-trial-1.rst`). It is not released.

Figures name the run that made them (records in `runs/`, table in
`runs/runs.csv`, sign-off figures in `runs/signoff.csv`). Figures that cross
the SRAM macros rest on their typical-only views and are estimates.

| target | specification or goal | release 1.1 (1ab9662) | release 1.2, signoff-10 (e1cefc9) |
|---|---|---|---|
| spare cells | 1% to 2% of the routed cells, every logic cell within 25 um of a full island (goal of 1.2) | none | 880 (1.35%), farthest cell 22.8 um |
| metal revision | ID bits 7:0 on tie pairs that metal alone can swap; ID reads 0x5A7C0100 | none | 8 pairs side by side; ID 0x5A7C0100 in every bench run |
| repeatable build | two builds of one commit, one beside another flow, give one routed DEF | differed in a trial | equal byte for byte, twice (repeat-1) |
| placed and routed cells | at most 66,000 (goal of 1.1) | 63,956 | 65,029 |
| workload power at TT | at most 84 mW (goal of 1.1) | 79.14 mW | 79.38 mW |
| of which outside the macros | at most 31 mW (goal of 1.1) | 26.38 mW | 26.61 mW |
| tile interval (sustained run) | at most 8 cycles | 8.000 cycles | 8.000 cycles |
| credit starved in the sustained run | at least 20% of cycles | 30.571% | 30.571% |
| setup at 1.0 ns, SS, 5% OCV | slack not negative | +89.2 ps (func), +421.6 ps (shift) | +120.2 ps (func), +617.1 ps (shift) |
| hold at SS, TT and FF | slack not negative | +8.0 ps (FF) | +6.1 ps (FF) |
| skew of port registers | within 50 ps of the mean | 26.3 ps | 33.0 ps |
| clock slew at registers | at most 60 ps at TT | 46.9 ps | 47.9 ps |
| hold cells after the tree and at global route | at most 4,000 (goal of 1.1) | 2,423 | 2,682 (1,611 and 1,071) |
| synthesized standard cells | 54,955, with the nine SRAMs 54,964 (specification, Sizes) | 55,076 | 54,955 |
| SLVT share | at most 35% of cells | 1.6% routed | 1.4% routed |
| outline and pins | equal to release 1.1's (`make views-dropin`) | die 230.472 x 145.26 um (33,478 um2), 709 pins | LEF abstract equal byte for byte |
| layers | signals on M1 to M7, M8 and M9 for power | no net above M7 | no net above M7 |
| static IR drop | at most 3% per rail | 1.32% VDD, 1.23% VSS | 1.32% VDD, 1.23% VSS |
| DRC, LVS, routing | clean | pass, 0 router markers | pass, 0 router markers |
| coverage | 90% of lines and branches | 99.9%, 99.5% | 99.9%, 99.5% |
| mutants | 85% of all, 70% of control | 30 of 30, 20 of 20 | 100%, 100% |
| project faults | each caught | 4 of 4 | 4 of 4 |
| metal-only ECO trial | own sign-off with [frozen] base layers, pins, pin order and outline, equivalence to the changed RTL, timing, DRC, LVS | none | SIGNOFF PASS, 30 checks (eco-trial-1b): 15 spares, 0 cells added, resized or moved, 57 nets rerouted, equivalent to the changed RTL, DRC 0, LVS pass |

## Release 1.1

Release 1.1 is commit 1ab9662 (run release-1.1, `runs/release-1.1.rst`), with
its recovery from release 1.0 in `runs/recovery-1.rst` and
`runs/recovery-2.rst`. To rebuild it, clone the repository, check out 1ab9662,
put the locked limits beside the clone as for any build, and run `make
signoff`, as run release-1.1b did on a clean clone of that commit.

## Release 1.0

Release 1.0 is commit 11dc75c (run release-1.0, `runs/release-1.0.rst`). To
rebuild it, clone the repository, check out 11dc75c, put the locked limits
beside the clone as for any build, and run `make signoff`, as run release-1.0
did on a clean clone of that commit.

## Views

`make views` writes the hand-off views from the routed database into
`build/views/`, and `make signoff` builds them before the sign-off, which
checks the committed LEF and Liberty files against them. The integration
notes (`doc/integration.rst`) say how the chip uses each, where the spare
islands stand, the insertion, port timing and drop at each grade, and what
changed for the chip from release 1.2.

| view | file | committed | release 1.3 |
|---|---|---|---|
| GDS | `build/flow/results/asap7/ztc/base/6_final.gds` | no | DRC and LVS pass |
| LEF abstract | `ztc.lef` | `views/ztc.lef` | equal to the committed file and to releases 1.2, 1.1 and 1.0 |
| Liberty, SS (0.63 V, 100 C) | `ztc_ss.lib` | `views/ztc_ss.lib` | equal; ports within 0.64 ps of the block but the hold of `rop_data` and `rop_row`, up to 11.1 ps more cautious (views-4) |
| Liberty, FF (0.77 V, 0 C) | `ztc_ff.lib` | `views/ztc_ff.lib` | equal; within 0.38 ps, the same two up to 6.3 ps (views-4) |
| netlist | `ztc.v` | no | the routed netlist, spares included |
| SPEF | `ztc_ss.spef`, `ztc_ff.spef` | no | one extraction (the kit has one RC model) |
| SDC by mode and grade | `ztc_func.sdc`, `ztc_shift.sdc` (1.2 GHz), `ztc_func_1000.sdc`, `ztc_shift_1000.sdc` (1.0 GHz) | no | each read clean by the open timer |
| pin-order table | `ztc_pins.csv` | from `flow/pin_order.csv` | every pin in its committed order |

## What is closed and open

Closed:

- Specification, interface, review table (R1 to R25 and G1 to G5, each with its test or run) and integration notes (`doc/`).
- Bit-exact reference model with its tests and the vectors it writes (`model/`, `tests/cases/`).
- RTL of every unit and the top with unit benches (`rtl/`, `tb/unit/`), frozen at 73a64bc and changed twice after the freeze, for the load gates of release 1.1 and the metal revision of release 1.2 (`runs/freeze.rst`).
- Top-level testbench, locked as released, twelve runs in the two-state and the four-state simulator, with checks at the macro models; every drawn mutant caught; coverage 99.9% of lines and 99.5% of branches; both in CI.
- Four project faults (late freeze, credit counter at 17, one-flop synchronizers, a lane taking the neighbouring tile), each caught.
- Constraints for both modes at both grades from one period variable, synthesis, equivalence of the synthesized, placed and routed netlists to the RTL.
- Floorplan on release 1.0's outline, pins from the committed pin table, power grid to M9, spare islands, scan swap and 17 chains stitched again by clock leaf, placement, clock trees with port registers held near their mean, routing, fill and GDS, with `make signoff` running the sign-off and the project's own checks (flow, floorplan, routed Vt mix, spares, drop-in of the LEF, scan shift, reset X, equivalence), each own check with a self-test that plants a fault.
- Release 1.2's base layers: spares, metal revision, repeatable build and the metal-only ECO stage (`runs/spares-1.rst`, `runs/repeat-1.rst`, `runs/eco-trial-1.rst`), kept in release 1.3; the stage now holds the clock nets' wires, and the trial runs under both grades (`runs/eco-trial-2.rst`). After the release the stage holds every wire that the change does not touch, keeps the clock rule's spacing to every clock wire and checks it, with a self-test (run eco-spacing-1).
- Hand-off views (`make views`), their comparison with the routed block (`runs/views-4.rst`) and the drop-in comparison with release 1.2 (`make views-dropin`).
- Release 1.3's 1.2 GHz grade: one layout signed off at 833 ps and at 1.0 GHz (`runs/grade-1.rst`, `runs/signoff-11.rst`).

Open:

- The kit's extraction rules hold one RC model, so the SS and FF SPEF files are one extraction and not a maximum and a minimum RC (views-1).
- The open timer cannot time shift-mode setup on the hand-off netlist, since its clock-gate model passes no edge with `scan_en` high; the SDC read check therefore runs no setup check, and shift is signed off by the sign-off alone.
- Hold at FF is +6.8 ps, under the repair's 10 ps aim, and the paths into the SRAMs rest on views that are typical only. The repair works on estimated wires; on the sign-off's extraction 32 ends sit under 10 ps at FF (23 scan links, six ROP input bits, two lane registers, one SRAM input; `runs/signoff-11.rst`). A repair on extracted wires reached the aim with 562 more buffers, for which the cell goal has no room.
- Setup at 833 ps holds +35.0 ps; the worst paths are the lanes' adds. A fix in a lane's adder cone at 1.2 GHz cannot be made from the spares in most lanes (specification, Spare cells).
- The views read up to 11.1 ps less hold than the block at single `rop_data` and `rop_row` ports; the cause was not traced (views-4). ring_clk's insertion grew 37 ps at SS over release 1.2's; which leaf sets it was not traced.
- No proof ties the RTL of release 1.2 to the frozen RTL; the unchanged port and macro behaviour rests on the locked testbench, its macro checks, the gate-level runs and the equivalence of the new RTL to release 1.1's netlist (`runs/freeze.rst`).
- The spare flops stay off the scan chains, so a spare taken into use is a flop without scan; the spares' own faults are not tested.
- Trial ECO 1 is not released and its RTL is not main's. Its spare flop got no scan test. While the ECO routes, the clock nets' wires are held as they are, but only to the normal spacing, not the clock rule's double spacing, and no check of ours or of the sign-off judges that rule on them.
- The spares check reads the routed DEF only; it does not judge whether an island's cells are enough for a given fix.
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
runs the whole sign-off of both grades side by side, with the project's own
checks once (about 50 minutes); `make timing-plan` gives the grade's timing
wall of a routed or placed database; and
`make views` builds the views alone from the routed database. Build a
release from a clean clone of its commit: the layout repeats byte for byte
whatever else the machine runs (`runs/repeat-1.rst`), but a build reads the
scripts of its checkout as it goes. `make eco ECO_NAME=trial-1` rebuilds the
trial ECO on the routed database of the checkout and runs its two sign-off
configurations side by side (`eco/trial-1/ztc.toml` at 1.0 GHz,
`eco/trial-1/ztc_1200.toml` at 1.2 GHz). `CORE_PERIOD_PS=1000` synthesizes and lays
out the block at 1.0 GHz instead; the sign-off still judges both grades.

Tools the project needs: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD and KLayout, Verilator, Python 3 with pytest, and the
team's synthesis, place-and-route, simulation and equivalence tools, whose
versions, make rules and settings are in `tools/` (see `tools/README.rst`).

`build/` holds every result and is never committed; every result is rebuilt
from the committed files by make.
