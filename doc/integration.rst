=============================
Etampes-ZTC integration notes
=============================

The block is the hard macro ``ztc``, one for each of the GPU's 16 memory
partitions. It sits between the partition's ROP and its L2 slice. The ROP and
L2 links leave on the south edge, and the clocks, resets, register ring and scan
ports enter on the north edge.

The outline was fixed at RTL freeze (the specification, Floorplan, Sizes):

===========================  ==========================================
figure                       value
===========================  ==========================================
die                          230.472 x 145.26 um (33,478 um2), origin
                             at the lower left corner
core                         226.152 x 140.94 um, 2.16 um in from each
                             edge
signal layers                M1 to M7, all blocked over the outline
supply                       VDD and VSS straps on M8 and M9
pins                         707, on M5 and M7 at the north and south
                             edges
===========================  ==========================================


Clocks and resets
=================

The block needs two clocks from the chip:

* core_clk at 1.2 GHz or 1.0 GHz in mission mode, by the speed grade; one
  layout serves both,
* ring_clk at 100 MHz, asynchronous to core_clk.

In scan shift both clocks run at 100 MHz with ``scan_en`` high. The block makes
no clock of its own other than its gated clocks, and no port is on a divided
clock.

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each must
stay low for at least 4 cycles of its own clock, and that clock must run during
the pulse, because the flops behind the reset synchronizers reset synchronously.
Either reset may be pulsed alone at any time, and both are asserted at
power-up. The two releases may come in either order. After a core reset the
block raises ``rop_ready`` only once the core has fetched its configuration from
the ring side (the specification, Resets).

The chip's clock trees must balance against the block's insertion delay, which
the Liberty views carry on their clock pins. The figures are those of the
routed block of release 1.3 with its extracted parasitics and derates, as
timed for the view comparison in run views-4, and the means are the
sign-off's (run signoff-11). They are the same at both grades, since the
grades share one layout and the clock tree does not depend on the period.

=========  ======  =================  ===============================
clock      corner  insertion (ps)     mean at the port registers (ps)
                   early / late
=========  ======  =================  ===============================
core_clk   SS      188 / 296          257
core_clk   FF      113 / 187          154
ring_clk   SS      92 / 145           141
ring_clk   FF      54 / 86            78
=========  ======  =================  ===============================

The port registers of core_clk lie within 21 ps of their mean arrival at SS,
against the 5% of the period that the grade allows (41.65 ps at 1.2 GHz).
Release 1.6's layout of ztc has means of 255 ps (SS) and 155 ps (FF) on
core_clk and 112 and 66 ps on ring_clk, with the port registers within 20.7
ps of theirs (run signoff-15). Its early and late insertion were not timed
again, so the Liberty views of the release, which carry them, stand over the
table.
The Liberty views give each reset pin a recovery check against its clock. The
block's own bound from the reset pins to the reset synchronizers, one core
period of the grade (the specification, Clocking), is met inside the block
and is not in the views.

The port budgets are the same absolute times at both grades (the
specification, Clocking). Worst setup slack inside the block at SS, in ps, on
the views' extraction (run views-4); at 1.0 GHz each is 167 ps larger:

================  ==============  ==============
port paths        1.2 GHz (833)   1.0 GHz
================  ==============  ==============
rop_* inputs      +134.1          +301.1
rop_ready         +114.0          +281.0
l2_* outputs      +73.1           +240.1
l2_credit         +101.8          +268.8
================  ==============  ==============

Hold at the ports does not depend on the grade. The nearest hold end of the
block is at the ROP inputs: ``rop_tile[1]`` into ``u_input.edge_tile[1]``
holds +6.8 ps at FF (run signoff-11).


ROP link
========

The ROP must send ``rop_row`` with every row and hold ``rop_tile`` for the eight
rows of a tile. Rows may have gaps. The block frames tiles by ``rop_row`` (the
interface, ROP link). If the ROP goes on with an interrupted tile after a core
reset, the block discards those rows and sets STATUS.FRAMING, so the ROP has to
send that tile again from row 0 if it needs it written.


L2 link
=======

The L2 slice takes every beat, since the link has no ready, and returns one
credit per sector on ``l2_credit``. It must hold 16 sectors, because the block
starts with 16 credits.

The L2 slice resets its end of the link with the core, on ``core_rst_n``. At the
reset it drops a transfer that is partly received and returns no credit for any
sector it received before the reset. The block counts 16 credits after release,
so a late credit for an earlier sector would raise the count above 16 and let
the block send a sector that the L2 has no room for.


Register ring
=============

The node sits in the chip's daisy-chained register ring and passes every
message on two ring cycles later. The ring master addresses it by hop count
(the interface, Register ring). After pulsing ``ring_rst_n`` the master must keep
the quiet window given in the interface, Resets on the links.

Software clears the metadata after power-up and after every core reset before it
relies on a flush, and it changes the surface and metadata bases only while the
block is idle.


Pins
====

The south edge carries the two links, with the ROP pins (``rop_*``) in its west
half and the L2 pins (``l2_*`` and ``l2_credit``) in its east half, in the L2
slice's bus order. The north edge carries the clocks, the resets, the ring ports
and the scan ports.

The pin order is the committed pin-order table (``flow/pin_order.csv``), which
the flow's generator script writes from the L2 owner's bus order and the flow's
pin placement reads. It gives every one of the 707 pins with its edge, its
order from west to east on that edge and its layer. Neighbouring pins
alternate between the vertical layers M5 and M7. On the north edge the clocks
and resets sit in the middle beside the ring node, with the scan ports of chains
0 to 7 at the west end and those of chains 8 to 16 at the east end. A change of
the L2 bus order is made in the generator, which then writes the table again.

The table handed to the L2 owner is ``build/views/ztc_pins.csv``, written
from the routed block with each pin's position. The positions below are the
centres of the first and last pin of each group, from the west edge of the die.

==========  ===================  =====  ===================
edge        pins                 count  position (um)
==========  ===================  =====  ===================
south       ``rop_valid``        1      2.316
south       ``rop_row``          3      2.768 to 3.536
south       ``rop_tile``         12     3.948 to 8.336
south       ``rop_data``         256    8.700 to 109.904
south       ``rop_ready``        1      110.268
south       ``l2_data``          256    110.672 to 211.836
south       ``l2_addr``          35     212.240 to 225.744
south       ``l2_count``         4      226.140 to 227.344
south       ``l2_valid``         1      227.724
south       ``l2_credit``        1      228.112
north       ``scan_in``          17     2.988 to 225.808
north       ``scan_out``         17     4.624 to 227.484
north       ``ring_in_valid``    1      29.292
north       ``ring_in_data``     48     31.056 to 108.636
north       ``core_rst_n``       1      110.288
north       ``core_clk``         1      111.948
north       ``scan_en``          1      113.616
north       ``ring_clk``         1      115.212
north       ``ring_rst_n``       1      116.880
north       ``ring_out_valid``   1      118.524
north       ``ring_out_data``    48     120.144 to 197.772
==========  ===================  =====  ===================

Bits run from 0 in the west, and the 570 south pins sit 0.397 um apart on
average, 0.8 um apart on each of the two layers.

The chip's wiring to the pins must meet the port budgets in the specification,
Clocking. The block's timing assumes that a BUFx2_ASAP7_75t_L drives each input
and that each output drives 8 fF.


Scan
====

The block has 17 scan chains. Chains 0 to 15 shift on core_clk and chain 16 on
ring_clk, from ``scan_in[i]`` to ``scan_out[i]``. The chip links them into its
own chains and holds ``scan_en`` at 0 in mission mode.

``scan_en`` moves only while both clocks run at 100 MHz, never in mission
mode at either grade. It must change no earlier than 1 ns and settle no later
than 4 ns (40% of the shift period) after a rising edge of either clock; the
layout constraints state that window as its early and late arrival. The
layout is built for the early arrival, so the scan flops' enables carry no
hold buffers. A tester meets it by moving ``scan_en`` early in a shift cycle.
The chains shift at 10 ns on both clocks, the mode that the shift constraints
(``ztc_shift.sdc``) describe, and ``scan_en`` stays at 0 in the functional
constraints.


Power
=====

Power arrives on straps on M8 and M9, which carry nothing else. The block's
grid is held to a static drop of 3% per rail, counted from its own straps. The
drops of the chip's grid and the block's grid add, so the 3% of the requirements
is shared out between the two levels, and the chip's grid must keep its own
drop to the block's straps within the share left after the block's measured
figure. For the macros the analysis counts 2.5 mW per single-port and 1.0 mW
per two-port instance (16.5 mW for the nine). A drop figure of the block says
which macro power count it uses and names the run that made it.

The block's own drop rises with its power on the same grid. By grade, with
the workload at TT and the macro power counted as above, measured from all
its straps (run signoff-11):

=========  =========  =========  ==========================================
grade      power      VDD, VSS   chip's share of the 3%, VDD and VSS
=========  =========  =========  ==========================================
1.2 GHz    91.87 mW   1.54%,     1.46%, 1.57%
                      1.43%
1.0 GHz    79.64 mW   1.32%,     (1.68%, 1.77% if the die ran only at
                      1.23%      1.0 GHz)
=========  =========  =========  ==========================================

One die runs both grades, so the split is set at 1.2 GHz: the chip's grid
keeps its own drop to the block's straps within 1.46% on VDD and 1.57% on
VSS. The M8 and M9 straps are those of release 1.2.


Hand-off views
==============

``make signoff`` builds the routed block and, before the sign-off, its views
(``make views``), all into ``build/``. The LEF and the two Liberty views are
also committed under ``views/``, and the sign-off checks that a fresh build
gives the same files.

===================================  ==============================================
file                                 contents and use
===================================  ==============================================
``6_final.gds`` (flow results)       layout for the chip's merge
``ztc.lef``                          abstract for the chip's floorplan and router:
                                     outline, pins as placed, M1 to M7 blocked,
                                     VDD and VSS on their M8 and M9 straps
``ztc_ss.lib``                       port timing at SS (0.63 V, 100 C), for setup
``ztc_ff.lib``                       port timing at FF (0.77 V, 0 C), for hold
``ztc.v``                            routed netlist for the chip's netlist and
                                     gate-level simulation
``ztc_ss.spef``, ``ztc_ff.spef``     parasitics of the routed wires, for flat
                                     timing of the chip
``ztc_func.sdc``, ``ztc_shift.sdc``  the block's constraints in each mode at
                                     1.2 GHz (core_clk 833 ps, crossing bound
                                     833 ps), every number written out
``ztc_func_1000.sdc``,               the same at 1.0 GHz (1,000 ps)
``ztc_shift_1000.sdc``
``ztc_pins.csv``                     pin-order table with positions, for the L2
                                     owner
===================================  ==============================================

Each Liberty view is written in a session of its own with that corner's
parasitics and the functional constraints without driving cells, so that no
driver delay is counted into the arcs. The views carry the block's derates
(5% on cells and nets, 10% on the macros), so the chip times the instance
without a derate of its own. Every port class agrees with the routed block's
own timing within 0.8 ps in releases 1.1 and 1.2 (runs views-2 and views-3)
and, in release 1.3, within 0.64 ps at SS and 0.38 ps at FF, except the
hold of ``rop_data`` and ``rop_row``, where single ports read up to 11.1 ps
(SS) and 6.3 ps (FF) less hold in the view than in the block, the view being
the more cautious (run views-4). At those 52 ports synthesis put the port's
bit on both tied inputs of the AO32 in front of its edge flop, and the
router's timer, which writes the views, times the two inputs switching
together where the open timer does not; under the port budgets the worst of
them keeps about +8.9 ps of hold at FF through the view, so the chip needs
nothing more than the budget (run views-trace-1). Release 1.4's views are
the same in this (run views-5). The kit's extraction rules have
one model, so both SPEF files come from the same extraction, which gives about
9% more capacitance than the sign-off's.

The kit's SRAM views are typical only. Every figure of a path through a macro
is therefore an estimate at SS and FF: the setup and hold slack of the paths
into and out of the nine macros, among them a hold path within 3.1 ps of the
block's worst (+9.85 ps at FF, into ``u_sector_fifo.u_fifo_ram0``, run
signoff-11), and the
macros' share of the power and of the
drop, which the analysis takes from the requirements' fixed figures. The port
arcs of the Liberty views pass through no macro.


Spare cells and metal changes
=============================

The block carries 880 spare cells in 40 islands of the same 22 cells
(specification, Spare cells), for fixes in metal alone. An island is named
``x<column>y<row>`` and its cells ``spare_<island>_<nn>``. By the unit that
holds most logic cells within 20 um of its centre (``make check-spares``):

================  =======  ====================================================
region            islands  islands
================  =======  ====================================================
lanes             23       rows y2 to y4 but x3y4
input             5        x0y0 to x3y0, x0y1
fitter            2        x2y1, x3y1
coder and packer  3        x4y1, x5y1, x6y1
formatter         2        x6y0, x7y0
ring node         1        x3y4
sector FIFO       2        x4y0, x5y0
SRAM banks        2        x1y1, x7y1
================  =======  ====================================================

The ring node's island is x3y4, and its two flops are on ring_clk; every
other spare flop is on core_clk. ID bits 7:0 read
the revision, 0x02 in release 1.6's layout of ztc, and a metal change that
fixes the block also moves the revision (interface, Registers). In release
1.6 every island is whole, and every logic cell lies within 22.7 um of one
(20.1 um in ztc_w). Such a change is made
by the block's owner with ``make flow-metal-eco`` on the released routed
database, and comes back as a new GDS, netlist and SPEF with the base layers,
the pins and the outline unchanged, and with the clock nets' wires as
released; release 1.4 is the first change made so. At 1.2 GHz a fix inside a lane's adder cone is out of the spares'
reach in most lanes (the specification, Spare cells).

ztc_w against ztc
=================

``ztc_w`` is the block laid out again for a second chip, whose L2 slice lies
to the west of the block in a slot taller than it is wide (the
specification, Derivative ztc_w). It is a second library of the same cell,
``ztc``, in ``views/ztc_w/`` (LEF and Liberty) and ``build/ztc_w/views/``
(the rest), built by ``make ztc_w-views``. A chip loads one library or the
other, never both, since the two abstracts share the cell's name.

=================  ==============================  ==============================
item               ztc (release 1.6)               ztc_w (release 1.6)
=================  ==============================  ==============================
die                230.472 x 145.26 um, 33,478     145.26 x 230.31 um, 33,455 um2
                   um2
bus pins           570 on the south edge, M5 and   570 on the west edge, M4 and
                   M7, west to east                M6, north to south
other pins         137 on the north edge, M5 and   137 on the east edge, M6, and
                   M7                              core_clk and ring_clk on M4
ID                 0x5A7C0102                      0x5A7C0201
function           revision 0x02, STATUS bit 5     the same
                   SPECIAL
scan chains        17; SPECIAL's flops on them     17; SPECIAL's flops on them
=================  ==============================  ==============================

The bus order is the L2 slice's, the same sequence as ztc's south edge with
``rop_valid`` at the north end, so a bus that runs from the slice's east
side reaches the pins in order. The pin table with positions is
``build/ztc_w/views/ztc_pins.csv``, and ``flow/ztc_w/pin_order.csv`` is its
committed source. The M4 pins on the east edge stand in the 36.6 um gap
between the two SRAM pairs, so the chip's clock wires may come in on M4 only
there; every other east pin is on M6, over the banks.

Software reads ID 0x5A7C0201 and finds ztc revision 0x02's registers, STATUS
bit 5 SPECIAL included (interface, Level ztc_w). A test of a revision must
read the block identifier in bits 31:8 first, since ztc_w counts its own
revisions in bits 7:0 from 0x00.

Clocks, port timing, power and drop of release 1.6, from run signoff-15 (the
release build), at SS unless stated. core_clk enters at the middle of the
east edge about as far from the core's centre as it does from the north in
ztc, and its insertion is 26 ps longer than ztc's; ring_clk's is 10 ps
longer.

=====================================  ===================  ===================
figure                                 ztc (revision 0x02)  ztc_w
=====================================  ===================  ===================
core_clk mean at the port registers,   255 / 155 ps         281 / 163 ps
SS / FF
ring_clk mean at the port registers,   112 / 66 ps          122 / 69 ps
SS / FF
port-register skew, core_clk           20.7 ps              22.6 ps (limit
                                                            41.65 at 833 ps)
workload power at TT, 1.2 / 1.0 GHz    91.80 / 79.90 mW     91.69 / 79.79 mW
static drop VDD, VSS at 1.2 GHz        1.54%, 1.43%         1.30%, 1.44%
static drop VDD, VSS at 1.0 GHz        1.32%, 1.23%         1.12%, 1.24%
routed cells                           65,501               65,626
=====================================  ===================  ===================

The chip's share of the 3% drop is set at 1.2 GHz as for ztc (Power). With
ztc_w's own drop the chip's grid keeps its drop to the block's straps within
1.70% on VDD and 1.56% on VSS. A chip that may carry either library keeps
the smaller share of each rail, 1.46% on VDD and 1.56% on VSS.

For test, ztc_w's chains have their own lengths and order and take
SPECIAL's two flops, so its patterns are made from its own netlist. The scan
ports, their timing and the shift mode are ztc's.


Release 1.6 against 1.4 and 1.5
===============================

Release 1.6 lays out both levels again with four mends at the ports
(interface, Revision 0x02): ztc as revision 0x02 (ID 0x5A7C0102) and ztc_w as
its revision 0x01 (ID 0x5A7C0201). The pins, their order, the outlines and
the LEF abstracts are those of release 1.4 and release 1.5, byte for byte,
so each drops into the same place.

For software:

* ``rop_ready`` stays high while a partly received tile waits for its row 7.
* IDLE reads 1 once the last sector has left, also while the L2 holds its
  credits and the core is frozen, so software that waits for IDLE no longer
  waits on the L2.
* After a ring reset, COMMAND reads a newly written command's pending bits
  until that command's own refusal, with DROPPED set in the same ring cycle,
  or its own acknowledge after it has run. Software needs no wait after a
  ring reset before it writes COMMAND.
* A configuration write or command that the ring side is sending when a ring
  reset is taken reaches the core whole or not at all.

For the chip:

* Every mask layer changes, since both levels are laid out again. The GDS,
  the routed netlist and its SPEF are new; the Liberty views are rebuilt in
  ``rev-02/views/`` and ``views/ztc_w/``.
* ztc's cell count is 65,501 (release 1.4: 65,288), with the hold repair
  after routing of ztc_w. The figures of each grade are in the README.
* The register file's reset now asserts one ring edge later than the ring
  node's output, and the crossings' ring side with it; ``ring_out_valid``
  still falls at the first ring edge of a ring reset.

For test, SPECIAL's two flops are now on ztc's scan chains, so its chains
and patterns change from release 1.4's. The scan ports, their timing and the
shift mode are the same.


Release 1.4 against 1.3
=======================

Release 1.4 is release 1.3's layout with one functional change made in metal
alone, metal revision 0x01: STATUS bit 5 SPECIAL (interface, Metal revision
0x01; specification, Metal revision 0x01). The pins, their order, the outline
and the LEF abstract are release 1.3's (the LEF is the same file byte for
byte), so it drops into the same place. Both grades are signed off as before.

For software:

* ID reads 0x5A7C0101. Software that knows revision 0x00 only sees bit 5 of
  STATUS, which revision 0x00 reads as 0.
* STATUS bit 5 SPECIAL is 1 once a tile that held a NaN, an infinity or a
  denormal went through the coder since the last clear or core reset; a clear
  clears it before COMMAND reads 0. It is a snapshot, at most 64 ring cycles
  old, like FRAMING.

For the chip:

* Masks: M1 to M7 and V1 to V6 change; the device layers, M8, M9, V7 and V8
  do not (``make eco-masks``, a layer-by-layer compare of the two GDS files:
  the top cell's shapes differ on M2 to M7, and via placements of V1 to V6,
  whose via cells carry the M1 landing pads, came and went; no cell placement
  and no cell definition changed). The sign-off's frozen check finds no cell
  added, removed, resized or moved and V7 to M9 as they were.
* The GDS, the routed netlist and its SPEF: 19 spare cells joined to the
  logic and 42 nets with new wires; the cell count, 65,288, is the same.
* The Liberty views are rebuilt from the changed database and committed under
  ``eco/rev-01/views/``. Every port arc is within 0.6 ps of release 1.3's at
  SS and 0.3 ps at FF; ring_clk's minimum period grows by 36.9 ps at SS (15.9
  ps at FF) and core_clk's by 7.9 ps at SS, both far inside their periods
  (run views-5). Nothing at the pins changes, and the hand-off constraints are
  the same.
* Workload power and drop: 79.65 mW (26.89 outside the macros) and 1.32% on
  VDD, 1.23% on VSS at 1.0 GHz, and 91.89 mW (32.15) and 1.54%, 1.43% at
  1.2 GHz, within 0.03 mW of release 1.3's (run signoff-13); the chip's share
  of the drop is unchanged (Power).
* Timing at the pins and the clock insertion are release 1.3's (views-5). The
  block's worst hold at FF is +6.57 ps (+6.76 in release 1.3, on a scan
  link), and setup at 833 ps is +35.0 ps as before; the change's own worst
  path, +41.6 ps, is inside the block.

For test:

* SPECIAL's two flops are spare flops, which stay off the scan chains. They
  are tested by function only; the 17 chains, their lengths and order, and
  the patterns are those of revision 0x00 (``make check-scan`` on the changed
  layout with release 1.3's chain list).

Release 1.3 against 1.2
=======================

Release 1.3 replaces release 1.2 (commit e1cefc9) in the same place and adds
the 1.2 GHz grade: one layout signed off with core_clk at 833 ps and at
1.0 ns. The LEF abstract is the same file byte for byte (``make
views-dropin``), and the ports behave the same in every cycle: ID still reads
0x5A7C0100, and the block takes a tile every 8 cycles at either clock. For
the chip, these change:

* core_clk may run at 1.2 GHz. The port budgets stay the same absolute times,
  and the chip meets them as before; the hand-off constraints come for each
  grade (Hand-off views).
* ring_clk's constraint at 1.2 GHz is 9,996 ps, 12 core periods, so that the
  two clocks share a period in the timer; the chip's own ring clock stays
  100 MHz.
* The Liberty views, rebuilt from the new layout (views-4), and the clock
  insertion (table above): core_clk within 18 ps of release 1.2's, ring_clk
  up to 37 ps later at SS and 15 ps at FF, from a third level in its tree
  (run views-trace-1).
* The routed netlist, its SPEF and the GDS: 65,288 cells instead of 65,029,
  with the same 880 spares and 16 revision ties, synthesized at 833 ps, and
  with 32 tie cells in place of 512 on the macros' tied pins; 1.6% of the
  cells are SLVT (1.4% in release 1.2). The chains keep their ports and lengths; their order and
  the gates change, so the chip's gate-level runs and scan patterns are made
  again.
* The workload power at TT: 79.6 mW at 1.0 GHz (79.4 in release 1.2) and
  91.9 mW at 1.2 GHz, of which 26.9 and 32.1 mW outside the macros.
* The block's static drop at 1.2 GHz, 1.54% on VDD and 1.43% on VSS, which
  sets the chip's share (Power).

Release 1.2 against 1.1
=======================

Release 1.2 replaces release 1.1 (commit 1ab9662) in the same place. The LEF
abstract is the same file byte for byte (``make views-dropin``), and the
ports behave the same in every cycle: ID still reads 0x5A7C0100. For the
chip, these change:

* The Liberty views, rebuilt from the new layout; every port class agrees
  with the routed block within 0.64 ps at SS and 0.33 ps at FF (views-3).
* The clock insertion (table above): core_clk comes up to 11 ps later at SS
  and FF, ring_clk within 2 ps of release 1.1's.
* The routed netlist, its SPEF and the GDS: 65,029 cells instead of 63,956,
  of which 880 are spare cells (Spare cells and metal changes) and 16 the
  metal revision's ties. The spare flops are on no scan chain, so the 17
  chains keep their ports and lengths; their order and the netlist's gates
  change, so the chip's gate-level runs and scan patterns are made again.
* The workload power at TT, 79.4 mW instead of 79.1 mW, of which 26.6 mW
  outside the macros instead of 26.4 mW; the spares take 0.1 mW, almost all
  in the clock pins of their 80 flops.
* ID bits 7:0 are now the metal revision (interface, Registers), 0x00 in this
  release. A later metal-only change raises it, so software can tell such a
  chip apart.

Release 1.1 against 1.0
=======================

Release 1.1 replaces release 1.0 (commit 11dc75c) in the same place. The LEF
abstract is the same file, so the outline, the pins, their order, layers and
shapes, the blockages and the supply straps do not change, and the ports
behave the same in every cycle. For the chip, these change:

* The Liberty views, with new arcs at every port (views-2).
* The clock insertion (table above). core_clk arrives up to 38 ps earlier at
  SS, and ring_clk 10 to 17 ps later, so the chip's trees are balanced again
  against the new figures.
* The workload power at TT, 79.1 mW instead of 90.5 mW, of which 26.4 mW
  outside the macros instead of 37.7 mW, and the drop figures above.
* The routed netlist, its SPEF and the GDS: 63,956 cells instead of 82,361,
  with 34 more clock gates on register groups. A chip's gate-level simulation
  and its scan patterns must be made again from the new netlist; the 17 scan
  chains keep their ports and lengths but not their order.

