Whole sign-off of the recovered block (signoff-8)
=================================================

``make signoff`` on a clean clone of d5fc237, with a copy of the locked limits
beside it and nothing else running on the machine, rebuilt synthesis, the
layout on release 1.0's outline, the GDS and the hand-off views, ran the
project's own checks and then the whole sign-off with ``--record -j 4`` (47
min 43 s in all). Against release 1.0 it has the load gates of the RTL
(merge f73fa0d), the xp sizes in synthesis and layout, the scan chains
stitched again by clock leaf, the SRAMs clocked two tree levels early, the
tree from BUFx4f to BUFx12f, the new Liberty views and the three recovery
goals in ``signoff/ztc.toml``. The routed DEF has the same bytes as two local
builds of the same files.

::

    flow check: PASS
    floorplan check: PASS
    Vt mix: 1036 of 63956 standard cells SLVT (1.6%)
    drop-in: outline, pins and pin shapes equal release 1.0's (709 pins)
    drop-in self-test: the copy with one pin moved differs
    scan chain trace: PASS (17 chains, 20218 flops)
    scan shift check: PASS (17 chains, 20218 flops, 1339 shift cycles)
    reset X check: PASS (outputs defined from the reset on, ID read, tile of 4 sectors sent)
    equivalence flow: exit 0
    own checks that failed: none
    ...
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       4 of 4 items passed, 166 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ztc: 30 passed; not applicable: frozen, antenna, levels, record

The goals check judged the three recovery goals: ``placed_cells`` 63,956 (at
most 66,000), ``power_mw`` 79.138 (at most 84) and ``logic_power_mw``, the
power less the macros' power, 26.376 (at most 31). The hold cells are counted
from the layout flow's own logs (the ``Inserted N hold buffers`` lines of the
tree step and of global route, 1,315 and 1,108) and, as the same 2,423, by
the instances named ``hold*`` in the routed DEF.

==================================== ================= =================
figure                               release-1.0       signoff-8
==================================== ================= =================
verdict                              PASS (30)         PASS (30)
synthesized cells                    62,304            55,076
hold cells, tree and global route    14,052            2,423
placed and routed cells              82,361            63,956
SLVT share, routed                   (1.7% placed)     1.6%
cell area                            13,030 um2        10,732 um2
utilization of the core              65.9%             58.6%
wire length                          674 mm            591 mm
setup slack, func, SS                +105.7 ps         +89.2 ps
setup slack, shift, SS               +559.5 ps         +421.6 ps
hold slack, FF                       +6.7 ps           +8.0 ps
clock slew at registers, TT          49.8 ps           46.9 ps
port register skew, SS               30.0 ps           26.3 ps
clock skew, core_clk                 65.9 ps           62.3 ps
clock latency, core_clk, SS          260 ps            261 ps
power, workload at TT                90.50 mW          79.14 mW
of which macros                      52.83 mW          52.76 mW
outside the macros                   37.67 mW          26.38 mW
clock / sequential / combinational   9.60 / 19.63 /    5.92 / 15.22 /
                                     8.44 mW           5.23 mW
static drop, VDD / VSS               1.33 / 1.24%      1.32 / 1.23%
router violations, DRC markers       0, 0              0, 0
DRC markers in stock-broken rules    63,240            61,334
mutants caught, all / control        30/30, 20/20      30/30, 20/20
coverage, lines / branches           99.9 / 99.6%      99.9 / 99.5%
project faults caught                4 of 4            4 of 4
==================================== ================= =================

The worst setup path is lane 5's adder (``s1_aligned_y[0]`` to
``s2_lead_zeros[3]``), as in release 1.0 within a lane's adder. The worst hold
path, +8.0 ps at FF, is a scan link between leaves, from the packer's
``desc_addr[14]`` to lane 4's ``stage[3][10]``; the next, +8.3 ps, runs into
the write data of FIFO macro 0, whose view is typical only.

Nothing failed. Not judged here: ``frozen`` (no ECO), ``antenna`` (the kit has
no antenna rules), ``levels`` (one level), and glitch power (the workload runs
without cell delays). The block's layout steps depend on the machine's load
(``runs/recovery-2.rst``); this run was made on a quiet machine, and the
release run reuses its layout.
