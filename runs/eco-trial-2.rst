Trial metal-only ECO on release 1.3 (eco-trial-2)
=================================================

The change of ``runs/eco-trial-1.rst`` (STATUS bit 4 EVER_DROPPED, metal
revision 0x01), made again in metal alone on release 1.3's routed database
and taken through a sign-off configuration for each grade:
``eco/trial-1/ztc.toml`` (1.0 GHz, named ztc) and ``eco/trial-1/ztc_1200.toml``
(1.2 GHz, named ztc_1200, with the grade's period, workload and goals, so
that its record check compares with the grade's figures). ``make eco
ECO_NAME=trial-1`` ran in the clean clone of the release run (1b30a6d,
routed DEF 1b69937a), after that run's ``make signoff``; its sign-off
(``make eco-signoff``, both configurations side by side) was stopped once
while the release runs beside it left the machine short of memory, and ran
again alone after them.

Changes to the stage since eco-trial-1
--------------------------------------

* The frozen check's one removed cell is explained and gone. It was the tie
  that the revision change freed, bit 0's TIELO (``u_metal_rev.g_bit[0].u_lo``):
  the old stage left it with no net at all, so the netlist that the check
  writes showed it as a cell without connections, like fill and taps, and
  the check counted it out of the logic cells. The start and final
  placements were the same. A revision bit's two ties now swap their nets,
  so the freed tie keeps an open net like every idle tie (118f81e).
* Clock wiring is held. The router moves sound wires of other nets to make
  way, clock nets among them, and neither dont_touch nor FIXED wires stop it.
  While the change routes, each clock net that it does not touch is made
  special, its wire copied as special wiring that the router only routes
  round, and its own wire set aside; both are swapped back after the route.
  The stage lists every net whose wire changed (``eco_rerouted.txt`` in the
  variant's reports) and stops if a clock net is among them (da8c62c). Held
  so, the clock wires keep the normal spacing to the new wires, not the
  clock rule's double spacing; the nearest new wire to a clock wire was 72
  nm on M4 (rule 48 nm) and 90 nm on M3 (rule 36 nm) on a trial build of
  t1's layout. No check judges that rule.
* On release 1.2's layout, rebuilt in a scratch clone (routed DEF 8146c0be),
  the old stage changed 57 nets, 19 of them neighbours and one a ring_clk
  leaf (``clknet_leaf_4_ring_clk``); the new stage changed 50, 12 of them
  neighbours and no clock net, with no router violation. Only the router's
  count was taken there.

The stage on release 1.3
------------------------

15 spares of four islands, as in eco-trial-1: ``spare_x3y4_00`` (SDFHx1,
10.3 um from the response register), AND2, OR2, two NAND2, NAND3 and two NOR2
of island x3y4, and NAND3 and NOR2 cells of islands x4y4, x3y3 and x2y4,
25.4 to 29.8 um away; revision bit 0 set to 1. 39 nets to route again; 1,310
clock nets held. The global route took 1.3 s and the detailed route 2.6 s,
from 10 violations to none. 41 nets have new wires: the change's and three
neighbours (``_3550_``, ``_3616_``, ``net3960``), none of them a clock net.
Base layers unchanged (460,439 cells).

Sign-off
--------

Both configurations passed, 37 minutes side by side::

    SIGNOFF PASS ztc: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ztc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

============================================ =================== ==================
figure                                       ztc (1.0 GHz)       ztc_1200 (1.2 GHz)
============================================ =================== ==================
cells added / removed / resized / moved      0 / 0 / 0 / 0       0 / 0 / 0 / 0
nets rerouted (frozen's count)               41                  41
base layers, pins, pin order, outline,       unchanged           unchanged
V7 to M9
equivalence, routed netlist against the      equal               equal
changed RTL synthesized (55,825 cells) and
against the changed RTL
setup, func / shift, SS                      +202.0 / +298.4 ps  +35.0 / +131.4 ps
hold (FF)                                    +6.8 ps             +6.8 ps
power at TT, outside the macros              79.64, 26.88 mW     91.88, 32.14 mW
goals                                        6 of 6              8 of 8
record (against the grade's own rows)        18 of 18            18 of 18
DRC, router violations, LVS                  0, 0, pass          0, 0, pass
============================================ =================== ==================

The frozen check's 41 nets are the stage's own list: the router moved only
the three neighbours named above, and no clock net. The worst setup and hold
paths are those of the base layout at each grade; the new paths run on
ring_clk.

Not done: the trial's spare flop stays off the chains and got no scan test.
