Whole sign-off with the outline goal, macro checks and faults (signoff-7)
==========================================================================

``make signoff`` on a clean clone of 81d6395, with a copy of the locked limits
beside it, rebuilt synthesis, the layout on the frozen outline, the GDS and the
hand-off views, ran the project's own checks and then the whole sign-off with
``--record -j 4`` (56 minutes in all). Against signoff-5 it adds the locked
outline goal (die area at most 33,480 um2), the macro checks of the testbench
(review R24 and R25), the new parts of the metadata, core_reset and ring_reset
runs (R14, R15, R23), four project faults and the committed LEF and Liberty
views. The RTL (frozen at 73a64bc) and every layout input are those of
signoff-5, and the routed DEF has the same bytes as a local build of
signoff-5's inputs, so the layout picture is unchanged.

::

    flow check: PASS
    floorplan check: PASS
    scan chain trace: PASS (17 chains, 20218 flops)
    scan shift check: PASS (17 chains, 20218 flops, 1339 shift cycles)
    reset X check: PASS (outputs defined from the reset on, ID read, tile of 4 sectors sent)
    equivalence flow: exit 0
    own checks that failed: none
    ...
    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed
    SIGNOFF PASS ztc: 30 passed; not applicable: frozen, antenna, levels, record

The goals check judged ``die_area_um2`` at 33,478 against 33,480. With
``--record`` the record check is not applicable, and the figures it wrote to
``runs/signoff.csv`` are those already committed from signoff-5, to the digit.

=============================== ================= =================
figure                          signoff-5         signoff-7
=============================== ================= =================
verdict                         PASS (28)         PASS (30)
checks not applicable           6                 4 (rebuilt, faults
                                                  now judged)
setup slack, func, SS           +105.7 ps         +105.7 ps
setup slack, shift, SS          +559.5 ps         +559.5 ps
hold slack, FF                  +6.7 ps           +6.7 ps
clock slew at registers, TT     49.8 ps           49.8 ps
port register skew, SS          30.0 ps           30.0 ps
clock latency, core_clk, SS     260 ps            260 ps
placed cells                    82,361            82,361
die area                        33,478 um2        33,478 um2 (goal
                                                  at most 33,480)
power, workload at TT           90.5 mW           90.5 mW
static drop, VDD / VSS          1.33 / 1.24%      1.33 / 1.24%
router violations, DRC markers  0, 0              0, 0
mutants caught, all / control   29/30, 18/20      30/30, 20/20
coverage, lines / branches      99.9 / 99.6%      99.9 / 99.6%
project faults caught           (none listed)     4 of 4
=============================== ================= =================

Nothing failed, so no miss had to be burned down. The bench's twelve runs take
1.8 s at RTL (``rtl_simulation_s``). Not judged here: ``frozen`` (no ECO),
``antenna`` (the kit has no antenna rules), ``levels`` (one level), and paths
through the SRAMs rest on their typical-only views.
