Whole sign-off with the clock slew fix (signoff-5)
==================================================

``make signoff`` on a clean clone of ff767ee, with a copy of the locked limits
beside it, rebuilt synthesis, the layout on the frozen outline and the GDS, ran
the project's own checks and then the whole sign-off with ``-j 4`` (79 minutes
in all). It carries the two fixes for signoff-4's misses (twelve bench runs,
leaf clusters of at most 30 sinks within 25 um) and ``scan_in`` taken 20 ps
early in the layout's constraints.

::

    flow check: PASS
    floorplan check: PASS
    scan chain trace: PASS (17 chains, 20218 flops)
    scan shift check: PASS (17 chains, 20218 flops, 1339 shift cycles)
    reset X check: PASS (outputs defined from the reset on, ID read, tile of 4 sectors sent)
    own checks that failed: none
    ...
    PASS  clocks       16 of 16 items passed, 3320 s
    PASS  slack        42 of 42 items passed, 1655 s
    SIGNOFF PASS ztc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The equivalence of the routed netlist to the RTL (the project's own check) also
passed inside ``make signoff``.

=============================== ================= =================
figure                          signoff-4         signoff-5
=============================== ================= =================
verdict                         FAIL (2 checks)   PASS
setup slack, func, SS           +87.6 ps          +105.7 ps
setup slack, shift, SS                            +559.5 ps
hold slack, FF                  +0.5 ps           +6.7 ps
output hold, FF                 +42.3 ps          +38.3 ps
clock slew at registers, TT     71.8 ps           49.8 ps
port register skew, SS          27.5 ps           30.0 ps (at most 50)
clock latency, core_clk, SS     258 ps            260 ps
placed cells                    83,188            82,361
cell area                       13,035 um2        13,030 um2
power, workload at TT           89.0 mW           90.5 mW
clock tree power                8.0 mW            9.6 mW
static drop, VDD / VSS          1.33 / 1.23%      1.33 / 1.24%
router violations, DRC markers  0, 0              0, 0
mutants caught, all / control   29/30, 18/20      29/30, 18/20
coverage, lines / branches      99.9 / 99.6%      99.9 / 99.6%
=============================== ================= =================

The worst setup path is lane 3's adder recurrence (``s1_aligned_y`` to
``s2_lead_zeros``), and the worst hold is lane 7's residual write address into
``u_res_bank1`` at FF. The tree now spends 1.6 mW more on its extra leaf
buffers. The repair inserted 11,647 hold buffers after the tree and 2,405 more
at global route, which ended with 114 tracks over the adjusted capacity on 105
gcell edges and none over the real tracks.

Not judged here: the sign-off marks ``frozen``, ``antenna`` (the kit has no
antenna rules), ``rebuilt``, ``levels``, ``faults`` and ``record`` not
applicable, and paths through the SRAMs rest on their typical-only views. Three
mutants survive: 6 (the fitter's launch delay reset value) and 90 (the freeze
mask of FIFO RAM 2's write enable), both reasoned unobservable at the ports in
``runs/mutants-1.rst``, and 103, new with the crossing fix, which inverts the
ring-side receiver's request compare so that a held message is taken again in
idle ring cycles.
