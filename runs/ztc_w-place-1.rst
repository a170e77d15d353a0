First placement of ztc_w (ztc_w-place-1)
========================================

ztc_w's first builds, from its floorplan to the hold repair after routing,
all at 833 ps with seven threads in the main checkout. Three floorplans and
repair settings were judged at placement and global route before the one
that was routed; the routed build is that of commit 16d3242's flow files
(``make ztc_w-flow-hold``), whose floorplan, pins and stages have not
changed since.

Trials
------

* **a** (first floorplan, metadata SRAM 11 um from the banks, FIFO pair one
  halo from the west band): placed WNS -2.3 ps. The floorplan check found
  four pin edges with less than two halos and 14 um of rows in front of
  them: the metadata SRAM, which is 42 um tall against the 36.6 um gap and
  faced raw bank 0 and residual bank 1 over 2.7 um at each end, and FIFO
  macro 0 at 17 um from the west core edge. Global route left 72 tracks of
  overflow on 67 edges, and the flow's repairs brought the cells to 66,417
  at global route, 3,869 of them hold buffers.
* **b** (metadata SRAM 20 um from the banks, FIFO pair two halos in): the
  floorplan check passes. 66,397 cells at global route with 3,650 hold
  buffers: 1,880 after the tree and 1,770 after global routing, where the
  repair found 567 ends under 10 ps, the worst at -10.1 ps.
* **c** (b with the hold repair held to ends that miss the margin,
  ``tools/repair_missed.tcl``): 65,113 cells at global route with 2,390 hold
  buffers, setup +13.7 ps and hold +10.0 ps at global route. Taken.

Two tree settings were tried on b's placement and not taken. A skew bound of
20 ps gave a tree skew of 41 ps but 4,102 hold buffers and 67,045 cells; no
skew on purpose changed nothing. On b the stock repair had put 3.1 buffers on
each failing end after global routing, against 1.0 with the repair of missed
ends, so the cells came from the repair, not from the tree.

=========================  =========  =========  =========
figure                     a          b          c
=========================  =========  =========  =========
placed WNS at 833 ps       -2.3 ps    +23.5 ps   +23.5 ps
floorplan check            4 finds    PASS       PASS
overflow at global route   72 / 67    31 / 27    32 / 26
hold buffers, tree + GR    1,841 +    1,880 +    1,681 +
                           2,028      1,770      709
cells at global route      66,417     66,397     65,113
=========================  =========  =========  =========

Placed timing
-------------

The placed layout (c) with scan flops, clock gates, ideal clocks, the 5% OCV
derates and the uncertainty of the constraints, at SS (``make
ztc_w-flow-report``)::

    wns_ps 23.5
    tns_ps 0.0
    hold_ps 0.6
    cells 62090
    slvt_pct 2.9
    cell_area_um2 10514.6

Setup is 23.5 ps ahead of 833 ps, inside the 5% expected for release 1.4's
RTL with ztc_w's ID.

Raw-read bus
------------

``make ztc_w-flow-raw-read`` on the placed layout and after global routing.
The raw row register stands in the channel east of the metadata SRAM, at
mid-height, between raw bank 1's read pins and the packer's sector register.
Both banks read into it with over 340 ps to spare, and the run from raw bank
1 is as easy as the one from raw bank 0::

    raw_row       256 flops, centre (94.7, 114.7) um
    sector_data   256 flops, centre (85.5, 51.1) um
    u_raw_bank0  read pins x 109.9 um, y 133.5 to 145.8 um
    u_raw_bank1  read pins x 109.9 um, y 181.4 to 193.6 um
                                placed      global route
    u_raw_bank0 to raw_row      +341.7 ps   +414.1 ps
    u_raw_bank1 to raw_row      +342.2 ps   +405.3 ps
    raw_row to sector_data      +463.7 ps   +430.0 ps

From raw bank 1's read pins the register is 67 to 79 um south and 15 um west,
and the sector register 64 um further south.

Clock insertion
---------------

The tree builder's figures at SS on the placed layout, against those of
ztc's base build on the same machine (routed DEF md5 1b69937a). The core
clock enters at the middle of the east edge, and the tree has ztc's eight
levels; its insertion is within 15 ps of ztc's, and its spread is 13 ps
wider.

=================  =====================  =====================
clock              ztc (release 1.3)      ztc_w
=================  =====================  =====================
core_clk           251.8 to 305.9 ps      253.0 to 320.3 ps
core_clk skew      54.0 ps, 8 levels      67.3 ps, 8 levels
ring_clk           135.4 to 174.1 ps      109.2 to 132.9 ps
=================  =====================  =====================

The nine SRAMs hang on the register tree 5.0 to 21.3 um from their nearest
leaf driver. The core reset synchronizer's nine cells stand beside
``core_rst_n``'s pin.

Congestion
----------

Global routing ends with 32 tracks of overflow on 26 edges, none short of
tracks, and 0.2% of the die above the detailed router's capacity (tightest
area 80.9, 94.6 to 83.2, 96.9 um, 108%). The overflow sits at the south-east
corner of lanes 5 and 7, west of the metadata SRAM's lower end, where lane
wiring meets the SRAM's halo (``flow/congestion_map.py`` on the router's
report, overflow tracks by 10 um tile)::

        90 |   .   .   .   .   .   .   7  11   4   .   .   .   .   .   .
        80 |   .   .   .   .   .   .  10   .   .   .   .   .   .   .   .
                0  10  20  30  40  50  60  70  80  90 100 110 120 130 140

Every other tile is clear. Detailed routing ended with no violation in 14 s.
The placement picture is ``runs/ztc_w-placement.png``: lanes in two colours,
input in cyan down the west band, fitter in magenta, packer in red in the
channel beside the banks, formatter in green by the L2 pins, the ring node
in purple in the gap, spares in blue.

Hold repair after routing
-------------------------

The figures below are those of the stage's first version, which aimed at
exactly 10 ps on the routed database's constraints. Its final version
(commit 310063c) reads the constraints again on the extraction and aims at
10.1 ps; in the release build it found 259 ends and added 296 cells, for
65,409 routed cells (``runs/release-1.5.rst``).

The sign-off's extraction of the routed layout (``signoff run
signoff/ztc_w_1200.toml -D stage=base --only parasitics``, 10 minutes) found
217 ends under the 10 ps aim at FF and none at SS. The stage buffered those
ends alone, in three rounds::

    hold repair before: fast setup 185.25 ps, hold 2.54 ps, 217 ends under 10 ps
    hold repair repaired: fast setup 185.25 ps, hold 10.03 ps, 0 ends under 10 ps
    hold repair: 217 ends under 10 ps before, 0 after, 252 cells added (252 HB1xp67_ASAP7_75t_L)

Cell budget
-----------

``make ztc_w-flow-budget`` on the repaired layout, against the
specification's budget (Derivative ztc_w, Cell budget), with release 1.3's
routed layout counted the same way:

====================================  ===========  ======  ======
part                                  release 1.3  budget  ztc_w
====================================  ===========  ======  ======
synthesized cells                     55,473       55,500  55,258
spares and revision ties              896          896     896
clock tree                            1,250        1,260   1,289
scan-enable tree                      425          430     553
repair buffers                        4,835        4,850   4,727
hold cells in the flow                2,409        2,410   2,390
hold repair after routing                          429     252
routed cells                          65,288       65,775  65,365
====================================  ===========  ======  ======

The routed cells are 635 under the goal of 66,000. The upright layout costs
39 more clock buffers and 128 more scan-enable buffers than ztc's, and its
repairs and synthesis take back more than that.

Not checked here
----------------

The figures above are the flow's own, on estimated or extracted wires with
the layout's constraints. The sign-off's timing of both grades is in the
sign-off record, not here.
