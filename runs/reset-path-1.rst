Core reset path of release 1.3 (reset-path-1)
=============================================

In shift mode the worst setup path of release 1.3 at both grades is the bound
from ``core_rst_n`` to the core reset synchronizer, +131.4 ps at 833 ps and
+298.4 ps at 1.0 GHz (run signoff-11). We read where the synchronizer sits
and how the reset reaches it, on a copy of the release run's build (routed
DEF md5 1b69937a) and on the databases that the same build saved after each
layout stage. Each was read in an OpenROAD session of the router, and none
was changed. The delay figures are the sign-off's (signoff-11, shift mode at
SS).

Where the synchronizer sits
---------------------------

``u_core_reset_sync`` has two flops that take the raw reset on their
asynchronous pins (``meta`` and ``released``) and two plain stages behind
them, whose output is the core's reset. Places are cell origins, and the pin
is the centre of its shape, in um from the die's lower left corner.

====================== =============== ================ =========================
object                 cell            place            from the pin
====================== =============== ================ =========================
``core_rst_n`` pin     M7 shape        (110.29, 145.01) the pin itself
``meta``               DFFASRHQNx1     (113.83, 97.47)  47.5 um south, 3.5 um east
``released``           DFFASRHQNx1     (111.35, 97.20)  47.8 um south, 1.1 um east
``g_plain.stage[0]``   DFFHQNx1        (112.21, 53.46)  91.6 um south
``g_plain.stage[1]``   DFFHQNx1        (116.53, 53.73)  91.3 um south
====================== =============== ================ =========================

The two flops that the bound ends on lie 48 um straight below the pin, about
50 um along the rows and columns. The reset reaches them through 19 buffers
and 328.9 um of routed wire on 20 nets, and arrives 446.7 ps after the pin
at SS. The sign-off's report lists the 19 buffers (``load_slew`` cells)
between the port and the ``RESETN`` pins; signoff-11 gave 22.

The chain wanders. From the pin it runs 17 um east to three buffers beside
the metadata SRAM (x 127), 85 um west along the north edge to eleven buffers
at x 41.6 to 43.0, 44 um down that column, 77 um east under the SRAM through
three buffers at y 97 to 98, then up and down the strip east of the SRAM
through two more, and ends at the flops.

What holds it there
-------------------

The metadata SRAM stands right under the middle of the north edge (x 106.9
to 123.6, y 101.1 to 143.1), and with it under ``core_rst_n`` and the other
clock and reset pins. Around it the floorplan gives the north row to regions
that admit only their own cells: the ring node's region (x 81.9 to 103.9)
takes only ``u_control`` cells, lanes 1 and 3 lie west of it and lanes 5 and
7 east of the SRAM's strip, all from y 94.4 to the top. The south row's
lanes 0, 2, 4 and 6 cover y 63.2 to 94.4 from x 43.4 to 187.1. The reset
synchronizers are top-level instances and belong to no region, and neither
does a buffer that a repair adds. Near the pins they can only go to:

* the strip east of the SRAM, x 126.6 to 131.6 beside its halo, held to 40%
  density for the SRAM's hold buffers,
* the strip between raw bank 1 and lane 1, x 35.4 to 43.4,
* a pocket 3.7 um high under the SRAM, y 94.4 to 98.1 and x 103.9 to 131.6.

The flops are pulled two ways. ``meta`` and ``released`` join the pin to
the plain stages. The plain stages follow the core reset's loads, since
``stage[1]`` drives 330 reset gates through 30 buffers, spread over the
lanes and the south band with their mean at (106.3, 83.1). The lanes' regions
keep the plain stages out, so global placement put them in the free band
just below the south row, at y 53.5. It then put ``meta`` and ``released``
on the straight line between pin and plain stages, and the only free place
on that line is the pocket under the SRAM: (106.1, 97.1) and (106.7, 97.1)
after global placement, with the port's input buffer beside them at
(110, 97). Detailed placement and the tree's repair moved them a few um
along the pocket to where they stand now.

How the chain grew
------------------

============================= ======= ===========================================
stage of the build            buffers where the new ones went
============================= ======= ===========================================
global placement              1       the port's buffer, at (110, 97) beside the
                                      flops
repair after placement        2       one at (103, 130), inside the ring node's
                                      region; detailed placement moved it to
                                      (127, 130) in the east strip
clock tree and its repair     10      the port's buffer taken out; eight new
                                      ones at x 42 to 43 and along y 98
repair at global route        19      nine more at (127, 142 to 143) and at
                                      x 42 to 43
============================= ======= ===========================================

Each repair places buffers along the net, and legalization takes each one to
the nearest free row outside the regions. Those meant for the north row went
to the two strips, so every round added wire. Which rule of the repair chose
the west strip for the tree's round was not traced.

The ring's reset shows the same place without the wandering:
``u_ring_reset_sync``'s flops sit in the same pocket at (116.5, 96.1) and
(120.9, 96.4), and ``ring_rst_n`` (pin at x 116.88) reaches them through two
cells in the east strip, with 42.1 um of routed wire on its buffered nets.

The next base-layer build
-------------------------

The bound holds at both grades, so nothing has to move for timing today.
The path is, however, made by the repairs, it changed in three of the
build's stages, and it costs 19 cells. We recommend moving the cell and
keeping the pin.

* The pin stays. It is part of the abstract that has been equal byte for
  byte since release 1.0, with the chip's floorplan and the pin-order table
  resting on it, and it already sits above the logic it serves, beside the
  clocks and the ring node.
* ``meta`` and ``released`` of ``u_core_reset_sync`` go into the ring node's
  region, whose north-east corner (103.9, 143.1) lies 6 um west and 2 um
  south of the pin, and the plain stages stay with the reset's loads.

We tried this once in a scratch clone. The floorplan script's region test
also took the two flops (and their tie cells) into the ring node's region,
and the whole layout was built again from the floorplan at 833 ps (routed
DEF md5 38675252, not released). Both sides below were timed in the router's
timer on the views' extraction with the hand-off constraints at 833 ps and
SS, so the release's bound reads +133.9 ps here against +131.4 ps in the
sign-off.

=================================== ================== ==================
figure                              release 1.3        trial
=================================== ================== ==================
``meta``, ``released`` (origins)    (113.8, 97.5),     (102.3, 127.2),
                                    (111.4, 97.2)      (102.3, 126.6)
buffers on ``core_rst_n``           19                 3
routed wire, pin to flops           328.9 um           75.5 um
pin to ``RESETN``                   434.3 ps           77.5 ps
bound, shift and func               +133.9 ps          +485.5 ps
``released`` to ``stage[0]``, func  +598.2 ps          +620.1 ps
routed cells                        65,288             65,668
worst setup, func                   +28.3 ps           +12.2 ps
=================================== ================== ==================

The flops went to the region's east edge, 18 um below the pin, and the
three buffers still sit in the strip east of the SRAM, since a repair's
buffers belong to no region. The bound gains about 350 ps. The rest of the
layout moved with the change, with 380 more cells and 16 ps less setup
slack. One build cannot tell how much of that the two flops caused and how
much is the spread of a layout placed afresh. The trial was not signed off.

The next base-layer build should take the change and judge its whole
layout, the bound and the cells of the reset path. ``u_ring_reset_sync``
can go the same way, though its path is short today.
