Trial metal-only ECO (eco-trial-1)
==================================

A change of the kind a chip team asks for late, made in metal alone on the
routed database of release 1.2 and taken through its own sign-off. It is not
released: main's RTL and bench keep the released function, and the change
lives in ``eco/trial-1`` (RTL patch, bench patch, change script, sign-off
configuration). ``make eco`` rebuilds it from those files on the build of the
clone it runs in: the patched RTL and bench under ``build/eco/trial-1``, their
synthesis, the ECO stage (``make flow-metal-eco``) and the sign-off
(``make eco-signoff``).

The change
----------

* STATUS bit 4, EVER_DROPPED: a sticky copy of DROPPED that only a ring reset
  clears, so that software sees a drop that another agent has already
  acknowledged. One register: ``ever_dropped <= ever_dropped || dropped``,
  reset with the ring side.
* The metal revision goes from 0x00 to 0x01, so ID reads 0x5A7C0101.

In the netlist the bit enters at the ring node's response register: bit 4 of
``ring_out_data`` takes an OR with the new bit when the message is a read or
write for this node (kind bit 1 low, hop 0) to index 0x07. The flops have only
QN, so the gates take the inverted bits of ``in_data``. The bench patch moves
ID to 0x5A7C0101, leaves bit 4 out of the existing STATUS checks and adds two:
EVER_DROPPED reads 0 before the registers run's first drop and 1 after
DROPPED has been cleared.

Spares used
-----------

The stage takes, for each cell of the change, the nearest free spare of its
type to the response register (and, for the flop, the nearest spare flop on
ring_clk, which is island x3y4's):

============================ ==================== ==========================
spare                        cell                 job
============================ ==================== ==========================
spare_x3y4_00                SDFHx1               ever_dropped
spare_x3y4_07                AND2x2               QN of ever and of dropped
spare_x3y4_05                NOR2xp33             next state with the reset
spare_x3y4_06, x2y4_06,      NAND3xp33 (4)        kind, hop and index terms
x4y4_06, x3y3_06
spare_x3y4_04, x2y4_04,      NOR2xp33 (5)         terms, index bits 0 to 2
x2y4_05, x4y4_05, x4y4_04                         and the select
spare_x3y4_02, x3y4_03       NAND2xp5 (2)         select
spare_x3y4_08                OR2x2                bit 4 into the response
============================ ==================== ==========================

15 spares of four islands (one flop, 14 gates), and revision bit 0 moved
from its TIELO to its TIEHI. Four spares came from islands 28 to 34 um away,
since the ring node's own island holds one NAND3 and two NOR2.

Nets routed again: 39 by the stage's list (``eco_nets.txt`` in the variant's
reports): the 15 new nets, the 20 nets whose pins changed (the QN nets of
the 15 ``in_data`` flops that the select reads, the reset's, ``dropped``'s,
the response bit's old input, the revision bit's net and the open output of
its TIEHI) and the four spare tie nets whose spares left them. The router moved some neighbouring wires to
make way, so the sign-off's frozen check counts more nets rerouted (57 in
run eco-trial-1a). The stage's global and detailed routes took 1.3 s and
1.9 s and left no violation.

Runs
----

eco-trial-1a: ``make eco`` in the clean clone of signoff-9 (e818233), with
the configuration as it stood then. 28 checks passed and two failed:

* frozen: base layers, pins, pin order and outline unchanged (0 cells added,
  1 removed by its count, 0 resized, 0 moved; 57 nets rerouted), but every
  layer from M1 to M7 failed, because the configuration named those layers,
  which the check then keeps. The configuration now names V7 to M9, which
  the change must keep (27f3334).
* record: ``logic_power_mw`` of the release's record was not measured, since
  the configuration lacked the release's goal that defines it. The
  configuration now carries the release's goals (2232885).

Passed in that run, among the rest: bench 16 of 16 on the patched bench
(tile interval 8), gatesim, coverage 99.9% and 99.5%, mutants 100% and
100%, size, structure, crossings, equiv against the changed RTL synthesized
(55,196 cells), rtl, slack (setup +120.2 ps func SS, +617.0 ps shift SS,
hold +6.1 ps FF, the same worst paths as the base), clocks (port skew 33.0
ps, clock slew 47.9 ps), electrical, drc (0 violations), lvs, routing (0
router violations), power (79.38 mW) and ir.

The cell that frozen counts as removed is not explained: the two DEFs hold
the same 460,463 components. The only cell that the change leaves with an
open output is bit 0's TIELO.

eco-trial-1b: ``make eco`` in a clean clone of 2232885, whose build files are
those of release 1.2 (e1cefc9): its own ``make flow-gds`` gave the release's
routed DEF byte for byte (md5 8146c0be), and the trial ran on that database
with its configuration complete, 42 minutes from the clone to the verdict::

    PASS  frozen       8 of 8 items passed, 239 s
    PASS  equiv        6 of 6 items passed, 323 s
    PASS  rtl          6 of 6 items passed, 1274 s
    PASS  slack        42 of 42 items passed, 1045 s
    PASS  drc          3 of 3 items passed, 2202 s
    PASS  lvs          7 of 7 items passed, 347 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ztc: 30 passed; not applicable: antenna, rebuilt, levels, faults

=========================================== ==============================
figure                                      eco-trial-1b
=========================================== ==============================
cells added / removed / resized / moved     0 / 1 / 0 / 0 (frozen's count)
nets rerouted (frozen's count)              57
base layers, pins, pin order, outline       unchanged
layers V7, M8, V8, M9                       unchanged
equivalence                                 the routed netlist equal to
                                            the changed RTL synthesized
                                            (55,196 cells), and to the
                                            changed RTL (rtl)
setup slack, func / shift, SS               +120.2 / +617.0 ps
hold slack, SS / TT / FF                    +14.6 / +10.3 / +6.1 ps
DRC / router violations                     0 / 0 (61,052 markers of the
                                            rules that stock blocks break,
                                            61,047 for the release)
LVS                                         pass
bench on the patched bench                  16 of 16, tile interval 8
gatesim, coverage, mutants                  pass; 99.9% / 99.5%; 100% /
                                            100%
power at TT, outside the macros             79.38 mW, 26.62 mW
=========================================== ==============================

The worst setup and hold paths are those of the base; the new paths run on
ring_clk at 10 ns. The frozen check's 57 nets against the stage's 39 are the
neighbours that the router moved, among them a ring_clk leaf net
(``clknet_leaf_4_ring_clk``), whose tree is therefore not quite the released
one; the clocks check passed on it.

Not done: the trial's spare flop stays off the chains and got no scan test.
The locked bench as released was not run on the trial: it reads ID as
0x5A7C0100, and its registers run failed so on the RTL at revision 0x01 in
metal-rev-1 (``runs/freeze.rst``); the trial's bench is the locked one with
the trial's patch.
