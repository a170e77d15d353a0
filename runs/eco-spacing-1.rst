Clock rule spacing in the metal-only ECO stage (eco-spacing-1)
==============================================================

The clock tree's non-default rule in release 1.3's routed DEF is CTS_NDR_0:
minimum widths and twice the normal spacing on every metal layer (36 nm on
M1 to M3, 48 nm on M4 and M5, 64 nm on M6 and M7, 80 nm above), and no cut
layer, so a via counts by its metal. Only
24 of the 1,310 clock nets carry it: core_clk's port net, root, five upper
nets and 14 of its 177 leaves, ring_clk's port net and root, and one gated
clock of the input block. We keep the stricter reading: every new wire of a
metal-only change keeps the rule's spacing to every clock net's wire.

The stage held the clock wires as special wiring while the change routed,
and special wiring only gets the normal spacing. We ran the stage on the
base of a scratch clone (routed DEF 1b69937a, release 1.3's), with trial 1's
change script as an uncommitted scratch change: 15 spares, revision bit 0,
39 nets to route again. Runs a to e used intermediate scripts of this
clone; run f is commit 8ea106c.

Cause
-----

Run a is the stage as it was, with the new check added after the route.
The change's own nets and the three neighbours that the router moved came
to the normal spacing from clock wires on M2 to M7 (355 shapes closer than
the rule, with the neighbours' wires counted whole in that first measure)::

    M3  18.0 nm: eco1_a1 to clknet_leaf_116_core_clk
    M4  24.0 nm: _3616_ to clknet_leaf_26_u_evaluator_g_lane_3__u_lane__1158_
    M5  24.0 nm: u_control.u_ring_node._0038_ to clknet_leaf_14_u_evaluator_g_lane_3__u_lane__1157_
    M7  32.0 nm: eco1_ever_n to clknet_leaf_12_ring_clk

The 72 nm and 90 nm of the earlier trial build were that route's luck, not
a property of the stage.

What was tried
--------------

* Run b gave the change's nets CTS_NDR_0 while they routed. They then kept
  twice the spacing to every wire, and the router pushed 144 neighbours
  aside. The neighbours' new wires sat at the normal spacing from clock
  wires (288 shapes closer), and three of the change's own nets still came
  closer than the rule in places.
* Run c lined the held clock wires with guard bands (obstructions as wide
  as the rule's spacing less the layer's own) within 5 um of the change's
  global-route guides, cut back beside the other nets' wires, and measured
  a moved neighbour by its new metal only. 67 neighbours moved. Every one
  of the 32 shapes left closer than the rule was a neighbour's new metal
  outside the bands, since the router rerouted a net that made way from end
  to end (``_5976_`` took 34 um of new M5 from y = 59 to 93 um).
* Run d added up to two more rounds that routed the offending nets again
  with bands along their own guides. The offenders went from 2 to 3 to 3 and
  the moved neighbours to 223 (18 shapes closer, 110 s).
* Run e lined every clock wire of the die: 797,759 bands, a 1,015 s detailed
  route, 492 neighbours moved and 39 shapes closer.

Fix
---

Run f holds every net that the change does not touch, not the clock nets
alone, and lines the clock wires with the bands within 5 um of the change's
guides on M2 to M7 (79,381 bands). The bands stay out of a track and the
rule around the change's pins, on the pin's layer and the one above. With
the layer two above kept out as well, the router took M3 at 18 nm beside a
clock wire that runs over a spare's pin; with that layer banded, the
nearest M3 wire came to 54 nm.
1.7 um of the 11,012 um of band length was left open. After the route the
bands go, the layout is counted again (``eco_drc.rpt``), and the stage stops
on any violation, since a change that finds no room can no longer push a
neighbour aside. The route's own closing count takes each band against the
wire it lines (249,349 in the log, with the router's warning that the
layout does not close); the count without them is the one that holds.

The stage's check, in ``eco_clock_spacing.txt`` of run f::

    2252 shapes of new metal, 0 shapes as before, 70032 pairs within 2000 nm

    layer   rule nm  nearest nm  new net                                  clock net
    M1           36       117.0  u_control.u_ring_node._0037_             clknet_leaf_0_ring_clk
    M2           36        71.0  u_control.u_ring_node._0037_             clknet_leaf_1_ring_clk
    M3           36        54.0  u_control.u_ring_node._0038_             clknet_leaf_12_u_evaluator_g_lane_3__u_lane__1157_
    M4           48        72.0  u_control.u_ring_node._0040_             clknet_leaf_12_u_evaluator_g_lane_3__u_lane__1157_
    M5           48        72.0  u_control.u_ring_node._0036_             clknet_leaf_99_core_clk
    M6           64       160.0  _4077_                                   clknet_2_1__f_u_evaluator_g_lane_3__u_lane__1157_
    M7           64       160.0  eco1_status4                             clknet_leaf_12_ring_clk

    0 shapes of new metal closer than the rule

The router met the rule without the check stopping it. The self-test
(``make eco-spacing-selftest``, 3 s) plants its wires in memory beside a
clock wire of the base::

    clock spacing self-test: PASS (a wire 24.0 nm from u_evaluator.g_lane\[0\].u_lane._0965_ on M4 stops the check, one at 48.0 nm passes)

With the check's comparison broken on purpose, the self-test failed.

=============================================== ================ ================
figure                                          before (run a0)  after (run f)
=============================================== ================ ================
nearest new wire to a clock wire, M2 / M3 (nm)  18 / 18          71 / 54
M4 / M5 (nm)                                    24 / 24          72 / 72
M6 / M7 (nm)                                    32 / 32          160 / 160
shapes of new metal closer than the rule        not checked      0
nets with new wires (neighbours among them)     41 (3)           38 (0)
router violations after the route               0                0
stage's run (load to database written)          16.4 s           32.2 s
``make flow-metal-eco`` with report and GDS     46 s             63 s
setup / hold, stage's global-route estimate     +26.07 / +10.03  -10.53 / +5.61
setup / hold, variant's extraction read back    +28.32 / +7.47   +28.32 / +7.47
=============================================== ================ ================

Run a0 is the unchanged stage (``eco-scratch-old``), timed beside run f; the
distances in its column are run a's, which routed the same way. Slacks are
in ps at 833 ps. The stage's closing estimate differs on a lane 7 adder path
far from the change, while the extraction of both variants' routed
databases (the report step's SPEF, read back with the stage's constraints)
gives the same figures, so the difference lies in the estimate; its cause
was not found.

Not done: the scratch variant's sign-off (``make eco-signoff``) was not
run, and no larger change was tried. A change whose nets need a neighbour to
make way now stops with router violations instead. The self-test plants on
M4 only.
