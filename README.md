# Etampes-ZTC

Etampes-ZTC is the write-side depth tile compressor of a GPU memory partition.
It takes 8x8 tiles of FP32 depth from the ROP, one 256-bit row a cycle, fits a
plane to each tile with the rasterizer's own FP32 adds, and sends the integer
residuals to the L2 slice at the smallest width that holds them (0, 2, 4, 8, 12
or 16 bits), or the tile raw when it does not fit. It keeps a 4-bit code for
each of 4,096 tiles and flushes them as metadata sectors. The block is one flat
ASAP7 hard macro, `ztc`, in two speed grades from one layout, 1.2 GHz and
1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with nine SRAM macros and a
daisy-chained register ring on its own 100 MHz clock. A second level,
`ztc_w`, is the same block laid out in an upright outline for a chip whose L2
slice lies to the block's west.

![Routed layout of ztc, revision 0x02 (release 1.6)](runs/rev-02-layout.png)

The picture is the routed layout of ztc's revision 0x02, release 1.6. Cells
are coloured by unit: raw banks in the west column, residual banks in the
east column, the metadata SRAM north-centre, the four FIFO macros in two
pairs in the south, the eight lanes across the north half in two highlight
colours, input and fitter south-west, packer and formatter south-east, the
ring node and crossings beside the metadata SRAM, and the 40 spare islands as
small blue blocks on their grid.

## Release 1.6

**Release 1.6 is commit de9fe98**: `make signoff` on a clean clone of it
signed off both delivered levels at both grades (run signoff-15), and the
sign-off's release run passed all four configurations; later commits add
records and documents. It mends four defects seen at the ports,
in every level (`runs/mends-1.rst`):

* `rop_ready` no longer drops in every other cycle while a partly received
  tile waits for its row 7; the ready flop predicts where the next row lands
  from the row that really transfers.
* IDLE reads 1 once the last sector has left, also when the spent credit
  freezes the core; its flop runs on the free clock.
* A command that runs through a ring reset completes without an acknowledge,
  so COMMAND reads a command written after the reset until that command's own
  refusal or acknowledge (interface, Resets on the links).
* The ring register file and the crossings' ring side take the ring reset
  through one resample flop, so a message launched at the edge where the reset
  is taken reaches the core whole or not at all (specification, Resets).

The mends are in main's RTL, so every level carries them, and each has a unit
test that fails on the RTL before it and runs in CI on main's RTL and on each
level's patched copy. Each delivered level is laid out once more:

* ztc, revision 0x02 (ID 0x5A7C0102; interface, Revision 0x02): revision
  0x01's function, STATUS bit 5 SPECIAL included, laid out again from its RTL
  (`rev-02/rtl.patch` and `rev-02/tb.patch` on main) on release 1.3's
  outline, pins and flow settings, with the hold repair after routing that
  ztc_w uses. Its LEF abstract is release 1.3's file byte for byte; its
  Liberty views are in `rev-02/views/`; SPECIAL's two flops are now on the
  scan chains. Configurations `rev-02/ztc.toml` (1.0 GHz) and
  `rev-02/ztc_1200.toml` (1.2 GHz).
* ztc_w, its revision 0x01 (ID 0x5A7C0201): laid out again from revision
  0x02's copy with its own ID patch, its LEF equal to release 1.5's.

Release 1.4's metal change needs release 1.3's layout, which main's RTL no
longer gives, so its scripts, patches and configurations (`eco/rev-01/`,
`flow/metal_eco.tcl` and the `eco-*` targets) stay in the tree outside `make
signoff` and CI, and build at commit b3acae7. Main's RTL keeps revision
0x00's ID and function for the locked testbench.

| target | specification or goal | ztc_1200, revision 0x02 (1.2 GHz) | ztc, revision 0x02 (1.0 GHz) | ztc_w_1200, revision 0x01 | ztc_w, revision 0x01 |
|---|---|---|---|---|---|
| verdict (`make signoff`) | SIGNOFF PASS | PASS (30) | PASS (30) | PASS (30) | PASS (30) |
| ID, function | a new revision of each level | 0x5A7C0102, SPECIAL, four mends | the same layout | 0x5A7C0201, the same function | the same layout |
| pins and outline | LEF equal to the level's earlier file | equal to releases 1.0 to 1.4 | the same layout | equal to release 1.5 | the same layout |
| setup at SS, func / shift | not negative | +19.7 / +297.6 ps | +186.7 / +464.6 ps | +9.5 / +299.6 ps | +176.5 / +466.6 ps |
| hold at FF, TT, SS | not negative; 10 ps aim at FF | +10.08, +15.96, +18.66 ps | the same layout | +10.08, +15.31, +16.45 ps | the same layout |
| port register skew, clock slew at TT | 5% of the period, 60 ps | 20.7 / 54.1 ps | the same layout | 22.6 / 48.9 ps | the same layout |
| routed cells | at most 66,000 | 65,501 | the same layout | 65,626 | the same layout |
| hold cells in the flow, after routing | at most 4,000 in the flow | 2,674, 51 | the same layout | 2,704, 95 | the same layout |
| workload power at TT (outside the macros) | at most 100.8 (37.2) / 84 (31) mW | 91.80 (32.02) mW | 79.90 (27.10) mW | 91.69 (31.90) mW | 79.79 (26.99) mW |
| static IR drop, VDD / VSS | at most 3% per rail | 1.54 / 1.43% | 1.32 / 1.23% | 1.30 / 1.44% | 1.12 / 1.24% |
| SLVT share | at most 35% | 2.1% | the same layout | 3.3% | the same layout |
| spares | 880 in 40 islands, every logic cell within 25 um | 880, 22.7 um | the same layout | 880, 20.1 um | the same layout |
| tile interval, credit starved | 8 cycles, at least 20% | 8.000, 30.571% | the same | 8.000, 30.571% | the same |
| coverage, mutants | 90% of lines and branches; 85% and 70% caught | 99.9%, 99.5%; 30 of 30, 20 of 20 | the same | 99.9%, 99.5%; 30 of 30, 20 of 20 | the same |
| planted faults | every one caught | 4 of 4 | 4 of 4 | 4 of 4 | 4 of 4 |

Figures are from run signoff-15, `make signoff` on a clean clone of de9fe98
with the locked limits beside it (`runs/release-1.6.rst`); the routed DEF
files of both levels were the same in the main checkout. At 833 ps the worst
setup path of revision 0x02 is in the fitter's chain, and the ready flop's
new input cone from `rop_row` is the worst at TT and FF (+118.4 and +166.4
ps); in ztc_w that cone is the worst at SS too, +9.5 ps at 833 ps. The
sign-off's release run of revision 0x02's two configurations, in the main
checkout on the same layout (later commits change only documents and
records), gave `SIGNOFF PASS
ztc: 31 passed` and `SIGNOFF PASS ztc_1200: 31 passed` (record 18 of 18,
faults 4 of 4), and that of ztc_w's gave `SIGNOFF PASS ztc_w: 31 passed` and
`SIGNOFF PASS ztc_w_1200: 31 passed` (record 19 of 19, faults 4 of 4).


## Release 1.5

![Routed layout of ztc_w, release 1.6](runs/ztc_w-layout.png)

Release 1.5 added level `ztc_w`, release 1.4's function laid out afresh in an
upright outline, 145.26 x 230.31 um, with the 570 ROP and L2 pins on the west
edge in the L2 slice's order from north to south and the 137 clock, reset,
ring and scan pins on the east edge (specification, Derivative ztc_w;
integration notes, ztc_w against ztc). Its build of commit 26cb4b8 passed
`make signoff` at every level and the release bars of both of ztc_w's
configurations (run signoff-14, `runs/release-1.5.rst`), but revision 0x01's
release bars on that build were not completed, and release 1.6 replaces it:
ztc_w is now laid out as its revision 0x01 with the port mends. The picture
above is release 1.6's ztc_w. ztc_w's floorplan, pins, placement hook and
repair hooks are files of its own under `flow/ztc_w/`, and its floorplan
check holds it to its own pin edges, order, aspect and SRAM orientations,
with a self-test of twelve planted faults. Release 1.5's figures, from
signoff-14: setup +24.4 / +262.3 ps at 833 ps, hold +9.89 ps at FF, 65,409
routed cells, 91.55 / 79.37 mW (`runs/ztc_w-signoff-1.rst`,
`runs/release-1.5.rst`).

## Release 1.4

**Release 1.4 is commit 0a79f0c**: release 1.3's layout with one functional
change made in metal alone, metal revision 0x01. STATUS bit 5, SPECIAL, says
that a tile holding a NaN, an infinity or a denormal went through the coder
since the last clear or core reset, and ID reads 0x5A7C0101 (interface,
Metal revision 0x01; specification, Metal revision 0x01). The base layers,
the pins, their order, the outline and the LEF abstract are release 1.3's,
and both grades are signed off on the changed layout.

The change follows the requirements' form of an ECO. Up to commit b3acae7,
main's RTL, testbench and scripts stayed as they were for release 1.3, so
make rebuilt release 1.3's routed layout, and `make signoff` stopped unless
that layout's DEF was release 1.3's byte for byte (md5 1b69937a). Everything of the change is in
`eco/rev-01/`: the RTL patch and the bench patch, which make applies to a copy
under `build/eco/rev-01/`, the bench runs it adds (`runs.txt`), the change
script, its committed Liberty views and its two sign-off configurations,
`eco/rev-01/ztc.toml` (1.0 GHz) and `eco/rev-01/ztc_1200.toml` (833 ps, the
grade's workload and goals), each with the locked limits, `[frozen]` against
the rebuilt base and release 1.3's goals. CI applied both patches and ran
the patched bench in the two-state and the four-state simulator.

One clean clone of 0a79f0c with the locked limits beside it ran `make signoff`
(run signoff-13: the base rebuilt with its DEF checked, the change made, its
views, its own checks all passing, and both configurations `SIGNOFF PASS`,
recorded), `make views` (the base's views, equal byte for byte to the
committed files) and the sign-off's release run of both of the change's
configurations: `SIGNOFF PASS ztc: 31 passed` and `SIGNOFF PASS ztc_1200: 31
passed`, with no pending list (run release-1.4, `runs/release-1.4.rst`). The
changed layout's DEF (md5 ac46bb58) is the same in the main checkout. Later
commits add records, documents and the hold repair trial's stage, which
builds nothing that the release uses.

* The change in gates (`runs/rev-01-1.rst`): a dry run of the spare picker
  (`make eco-dry-run`) counted 19 spares in three islands, no NAND3, by
  tapping nets that the netlist has (the coder's summary enable, the
  acknowledge decode, COMMAND's pending clear bit, the snapshot decode that
  loads FRAMING, the read decode of STATUS), and read the slack through every
  tapped net at 833 ps first. The sticky bit takes the island between the
  coder and the core register file; beside the register file its set wire
  broke the clock gate enable's slew limit.
* Timing: every path of the change at both grades (`make eco-paths`): worst
  +41.6 ps at 833 ps and +208.6 ps at 1.0 GHz, the snapshot term into the
  status channel's held word. The ring copy's load and clear are crossings
  from the held word, bounded at one core period.
* Clock spacing: the stage now holds every wire that the change does not
  touch, keeps the clock tree rule's double spacing to every clock wire and
  stops on any new wire closer (run eco-spacing-1). Nearest new wire to a
  clock wire: 144, 54, 53.1, 72, 72, 96 and 160 nm on M1 to M7 (rule 36, 36,
  36, 48, 48, 64, 64 nm); 42 nets got new wires, no other net and no clock
  net moved.
* Tests (`eco/rev-01/tb.patch`): a new run, `special`, covers each case of the
  specification; release 1.3's runs all run on the patched design (the
  sign-off allows twelve runs, so `wide16` runs inside `corners`); every
  mutant caught; coverage 99.9% of lines, 99.5% of branches.
* The unreleased trial ECO (STATUS bit 4, which also took revision 0x01) left
  the tree, so no two variants carry one revision; it stays in the history
  at commit 0592fa5.

| target | specification or goal | release 1.3 (1b30a6d), ztc_1200 / ztc | release 1.4, ztc_1200 (1.2 GHz) | release 1.4, ztc (1.0 GHz) |
|---|---|---|---|---|
| verdict | SIGNOFF PASS | PASS (31 at --release) / PASS (31) | PASS (30; 31 at --release) | PASS (30; 31 at --release) |
| metal revision, ID | 0x01, 0x5A7C0101 | 0x00, 0x5A7C0100 | 0x01, 0x5A7C0101 (bench and gate-level runs) | the same layout |
| base layers ([frozen]) | no cell added, removed, resized or moved; pins, pin order, outline, V7 to M9 kept | | 0 / 0 / 0 / 0; 8 of 8 | 0 / 0 / 0 / 0; 8 of 8 |
| spares taken, nets with new wires | from the spares alone | | 19 in islands x3y2, x3y3, x3y4; 42 nets, no other net moved | the same layout |
| setup at SS, func / shift | not negative | +35.0 / +131.4 ps; +202.0 / +298.4 ps | +35.0 / +131.1 ps | +202.0 / +298.1 ps |
| the change's worst path | not negative at both grades | | +41.6 ps (snapshot term) | +208.6 ps |
| hold at FF, TT, SS | not negative | +6.8, +14.1, +24.0 ps | +6.57, +14.3, +24.0 ps | the same layout |
| nearest new wire to a clock wire | the clock rule (36 to 64 nm) | | 53.1 nm on M3 (rule 36), 72 nm on M4 and M5 (48) | the same layout |
| port register skew / clock slew at TT | 5% of the period / 60 ps | 21.4 / 51.5 ps | 21.4 / 51.5 ps | 21.4 / 51.5 ps |
| workload power at TT | at most 100.8 mW at 1.2 GHz, 84 mW at 1.0 GHz | 91.87 / 79.64 mW | 91.89 mW | 79.65 mW |
| of which outside the macros | at most 37.2 / 31 mW | 32.13 / 26.88 mW | 32.15 mW | 26.89 mW |
| routed cells | at most 66,000 | 65,288 | 65,288 | the same layout |
| static IR drop, VDD / VSS | at most 3% per rail | 1.54 / 1.43%; 1.32 / 1.23% | 1.54 / 1.43% | 1.32 / 1.23% |
| tile interval, credit starved | 8 cycles, at least 20% | 8.000, 30.571% | 8.000, 30.571% | 8.000, 30.571% |
| coverage, mutants | 90% of lines and branches; 85% and 70% caught | 99.9%, 99.5%; 30 of 30, 20 of 20 | 99.9%, 99.5%; 30 of 30, 20 of 20 (patched RTL) | the same |
| LEF abstract, Liberty | LEF equal to 1.3's; Liberty rebuilt | | LEF equal byte for byte; Liberty within 0.6 ps of 1.3's | the same |
| crossing bound | one core period | 0.833 / 1.0 ns | 0.833 ns | 1.0 ns |

Figures are from run signoff-13 (`make signoff` on the clean clone of
0a79f0c, `runs/signoff-13.rst`), whose release runs gave the same, rev-01-1
and views-5; release 1.3's from signoff-11.

## Release 1.3

**Release 1.3 is commit 1b30a6d.** To rebuild it, clone the repository, check
out 1b30a6d, put the locked limits beside the clone as for any build, and run
`make signoff`; up to commit b3acae7, `make signoff-base` on main signed off
the same layout, which make rebuilt byte for byte. It adds a 1.2 GHz speed grade: one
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
release run's. Later commits change records, documents and the metal-only
ECO stage, and add release 1.4 on top, all of which leave the base layout as
it is.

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

`make views` writes the hand-off views of each delivered level from its
routed database after the hold repair: revision 0x02's into
`build/rev-02/views/` (`make rev-02-views`) and ztc_w's into
`build/ztc_w/views/` (`make ztc_w-views`). `make signoff` builds them before
the sign-off, which checks the committed LEF and Liberty files against them.
The integration notes (`doc/integration.rst`) say how the chip uses each,
where the spare islands stand, the insertion, port timing and drop at each
grade, and what changed for software, the chip and test.

| view | file | committed, ztc / ztc_w | release 1.6 |
|---|---|---|---|
| GDS | `build/LEVEL/flow/results/asap7/ztc/hold/6_final.gds` | no | DRC and LVS pass in the sign-off |
| LEF abstract | `ztc.lef` | `views/ztc.lef` / `views/ztc_w/ztc.lef` | each equal byte for byte to its level's earlier file (ztc's to releases 1.0 to 1.4, ztc_w's to 1.5) |
| Liberty, SS (0.63 V, 100 C) and FF (0.77 V, 0 C) | `ztc_ss.lib`, `ztc_ff.lib` | `rev-02/views/` / `views/ztc_w/` | rebuilt from the new layouts |
| netlist | `ztc.v` | no | the routed netlist, spares included |
| SPEF | `ztc_ss.spef`, `ztc_ff.spef` | no | one extraction (the kit has one RC model) |
| SDC by mode and grade | `ztc_func.sdc`, `ztc_shift.sdc` (1.2 GHz), `ztc_func_1000.sdc`, `ztc_shift_1000.sdc` (1.0 GHz) | no | each read clean by the open timer |
| pin-order table | `ztc_pins.csv` | from `flow/pin_order.csv` / `flow/ztc_w/pin_order.csv` | every pin in its committed order |

`make views VIEWS_MAIN=1` writes the views of a layout of main's RTL into
`build/views/`, which no release uses.

## What is closed and open

Closed:

- Release 1.6: the four port defects mended in main's RTL, each with a unit
  test seen to fail on the RTL before its mend, run in CI on main's RTL and
  on both levels' patched copies (`runs/mends-1.rst`); ztc's revision 0x02 and
  ztc_w's revision 0x01 laid out again and signed off at both grades
  (`runs/release-1.6.rst`).

- Release 1.5's level ztc_w: specification (Derivative ztc_w), interface
  (Level ztc_w), review rows D1 to D5, integration notes (ztc_w against
  ztc); its own patches, floorplan, pins, hooks, hold repair after routing,
  views, floorplan check settings, own checks and two configurations, all in
  `make signoff`; its steps in CI beside ztc's (`runs/ztc_w-place-1.rst`,
  `runs/ztc_w-signoff-1.rst`).

- Specification, interface, review table (R1 to R25, G1 to G5 and E1 to E4, each with its test or run) and integration notes (`doc/`).
- Bit-exact reference model with its tests and the vectors it writes (`model/`, `tests/cases/`).
- RTL of every unit and the top with unit benches (`rtl/`, `tb/unit/`), frozen at 73a64bc and changed after the freeze for the load gates of release 1.1, the metal revision of release 1.2 (`runs/freeze.rst`) and the four port mends of release 1.6 (`runs/mends-1.rst`); SPECIAL and the IDs of the levels are patches (`rev-02/`, `ztc_w/`), not changes of `rtl/`.
- Top-level testbench, locked as released, twelve runs in the two-state and the four-state simulator, with checks at the macro models; every drawn mutant caught; coverage 99.9% of lines and 99.5% of branches; both in CI. Release 1.4's bench patch adds the run `special` and keeps every run of release 1.3 (`wide16` inside `corners`), with the same results on the patched RTL; CI runs it in both simulators.
- Four project faults (late freeze, credit counter at 17, one-flop synchronizers, a lane taking the neighbouring tile), each caught.
- Constraints for both modes at both grades from one period variable, synthesis, equivalence of the synthesized, placed and routed netlists to the RTL.
- Floorplan on release 1.0's outline, pins from the committed pin table, power grid to M9, spare islands, scan swap and 17 chains stitched again by clock leaf, placement, clock trees with port registers held near their mean, routing, fill and GDS, with `make signoff-base` running the sign-off of the base and the project's own checks (flow, floorplan, routed Vt mix, spares, drop-in of the LEF, scan shift, reset X, equivalence), each own check with a self-test that plants a fault.
- Release 1.2's base layers: spares, metal revision, repeatable build and the metal-only ECO stage (`runs/spares-1.rst`, `runs/repeat-1.rst`, `runs/eco-trial-1.rst`, `runs/eco-trial-2.rst`), kept in releases 1.3 and 1.4.
- Release 1.3's 1.2 GHz grade: one layout signed off at 833 ps and at 1.0 GHz (`runs/grade-1.rst`, `runs/signoff-11.rst`).
- Release 1.4, metal revision 0x01 in metal alone, signed off at both grades with the base layers frozen (`runs/rev-01-1.rst`, `runs/signoff-13.rst`, `runs/release-1.4.rst`). The ECO stage holds every wire that the change does not touch and keeps and checks the clock rule's spacing, with a self-test (`runs/eco-spacing-1.rst`); the change's own checks (spares with the change's taken list and a self-test, drop-in against release 1.3, scan shift, reset X with the new ID, Vt mix, the spacing self-test) ran in `make signoff` up to commit b3acae7.
- The views' extra hold at 52 ROP ports and ring_clk's later insertion in release 1.3 are traced (`runs/views-trace-1.rst`); neither asks more of the chip.
- The post-route hold repair on release 1.3's own layout: 429 buffers, 65,717 routed cells, both grades signed off with +9.98 ps at FF (`runs/hold-trial-1.rst`). Release 1.6's layouts of both levels run the same stage.

Open:

- ztc_w's setup at 833 ps holds +9.5 ps, on the path from `rop_row` into
  the ready flop, whose cone the first port mend widened; the input budget is
  450 ps of the period.
- After global routing, 6 tracks of overflow remain in revision 0x02 and 13
  in ztc_w; detailed routing clears them.
- Setup at 833 ps holds +19.7 ps in revision 0x02, on the fitter's chain
  (release 1.3: +35.0 ps on the lanes' adds). The ready flop's new input cone
  from `rop_row` is the worst path at TT and FF (+118.4 and +166.4 ps at 833
  ps).
- The four port tests are unit tests. They hold the configuration and the
  intake enable steady in the `rop_ready` test, use flushes only in the
  command test and read IDLE at the metadata unit, not over the ring; the
  ring reset test sets the flops' sampling by hand in zero-delay simulation,
  at one clock ratio (`runs/mends-1.rst`).
- Release 1.4's metal change builds only at commit b3acae7, and the failure of
  its 1.0 GHz configuration's release run in release 1.5's build (the rtl
  check, 2,206 unpaired registers around SPECIAL's spare flops) was not
  traced (`runs/release-1.5.rst`).
- The kit's extraction rules hold one RC model, so the SS and FF SPEF files are one extraction and not a maximum and a minimum RC (views-1).
- The open timer cannot time shift-mode setup on the hand-off netlist, since its clock-gate model passes no edge with `scan_en` high; the SDC read check therefore runs no setup check, and shift is signed off by the sign-off alone.
- The paths into the SRAMs rest on views that are typical only.
- The spares' own faults are not tested; SPECIAL's two flops are on the scan chains in both levels of release 1.6.
- The ECO stage holds every net that a change does not touch, so a change with no room stops with router violations instead of moving a neighbour; a long change across the lanes was not tried.
- In shift mode core_rst_n reaches its synchronizer through a chain of repair buffers round the metadata SRAM (19 buffers, 446.7 ps in release 1.3); a trial with the synchronizer's first flops in the ring node's region cut it to 3 buffers (`runs/reset-path-1.rst`). Release 1.6 keeps release 1.3's floorplan and settings, so the cell was not moved.
- No proof ties the RTL of release 1.2 to the frozen RTL; the unchanged port and macro behaviour rests on the locked testbench, its macro checks, the gate-level runs and the equivalence of the new RTL to release 1.1's netlist (`runs/freeze.rst`).
- The spares check reads the routed DEF only; it does not judge whether an island's cells are enough for a given fix.
- The views were not tried in a chip's own floorplan, router or timing.

## Using it

The test command, which CI runs, is

    make ci

It runs the model's tests, the unit benches on main's RTL and on both levels'
patched copies (`make unit`, `make rev-02-unit`, `make ztc_w-unit`), the
sign-off's lock, design, bench, coverage and mutation checks on main's RTL
and the locked bench, the bench in the four-state simulator, revision 0x02's
patched bench in both simulators (`make rev-02-bench`, `make
rev-02-bench-4state`), synthesis and the layout flow through placement with
its checks and their self-tests, equivalence of the synthesized and placed
netlists to the RTL, the sign-off's early check on the placed layout, and the
scan and reset checks. ztc_w's patched bench in both simulators, its
synthesis, its flow through placement with the floorplan check, its early
sign-off and the equivalence of its placed netlist run in a second line
beside these.

`make signoff` signs off every delivered level, revision 0x02 of ztc and
then ztc_w (`make rev-02-signoff`, `make ztc_w-signoff`). For each it builds
the layout through the hold repair after routing (`make LEVEL-flow-hold`),
its views, its own checks (`make LEVEL-level-checks`: flow and floorplan,
routed Vt mix, spares, scan shift, reset X, equivalence of the routed
netlist, each with its self-test) and both grades side by side with
`--record`. `make LEVEL-TARGET` runs any target on a level's copy in
`build/LEVEL`, for LEVEL `rev-02` or `ztc_w`. Both of ztc's configurations
record under the names ztc and ztc_1200, as release 1.4's did. `make
timing-plan` gives the grade's timing wall of a routed or placed database.
Build a release from a clean clone of its commit: the layout repeats byte for
byte whatever else the machine runs (`runs/repeat-1.rst`; release 1.6's
routed DEF files were the same in the main checkout and the clean clone), but
a build reads the scripts of its checkout as it goes.

Main's RTL keeps revision 0x00's function and ID, which the locked testbench
checks, and `make flow-final`, `make signoff-base` and `make views
VIEWS_MAIN=1` still lay out and sign off that RTL with `signoff/ztc.toml`
and `signoff/ztc_1200.toml`; no release uses that layout. Release 1.4's metal
change (`eco/rev-01/`, `make eco-*`) and the hold repair trial (`make
flow-hold-trial`) need release 1.3's layout and build at commit b3acae7.
`CORE_PERIOD_PS=1000` synthesizes and lays out a level at 1.0 GHz instead;
the sign-off still judges both grades.

Tools the project needs: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD and KLayout, Verilator, Python 3 with pytest, and the
team's synthesis, place-and-route, simulation and equivalence tools, whose
versions, make rules and settings are in `tools/` (see `tools/README.rst`).

`build/` holds every result and is never committed; every result is rebuilt
from the committed files by make.
