=============================
Etampes-ZTC integration notes
=============================

The block is the hard macro ``ztc``, one for each of the GPU's 16 memory
partitions. It sits between the partition's ROP and its L2 slice. The ROP and
L2 links leave on the south edge, and the clocks, resets, register ring and scan
ports enter on the north edge. The outline is about 219 x 137 um until it is
fixed at RTL freeze (the specification, Floorplan).


Clocks and resets
=================

The block needs two clocks from the chip:

* core_clk at 1.0 GHz in mission mode,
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
position from west to east on that edge and its layer. Neighbouring pins
alternate between the vertical layers M5 and M7. On the north edge the clocks
and resets sit in the middle beside the ring node, with the scan ports of chains
0 to 7 at the west end and those of chains 8 to 16 at the east end. A change of
the L2 bus order is made in the generator, which then writes the table again.

The chip's wiring to the pins must meet the port budgets in the specification,
Clocking. The block's timing assumes that a BUFx2_ASAP7_75t_L drives each input
and that each output drives 8 fF.


Scan
====

The block has 17 scan chains. Chains 0 to 15 shift on core_clk and chain 16 on
ring_clk, from ``scan_in[i]`` to ``scan_out[i]``. The chip links them into its
own chains and holds ``scan_en`` at 0 in mission mode.

``scan_en`` must change no earlier than 1 ns after a rising edge of either
clock and settle before the next one. The layout is built for that early
arrival, so the scan flops' enables carry no hold buffers. At the 100 MHz
shift rate a tester meets it by moving ``scan_en`` in the middle of a cycle.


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


Hand-off views
==============

The block is handed over with these views, which the Makefile builds from a
clean checkout:

=============================  ==============================================
view                           use
=============================  ==============================================
GDS                            layout for the chip's merge
LEF                            abstract for the chip's floorplan and router
Liberty at SS and at FF        timing of the block's ports
netlist (Verilog)              the chip's netlist and simulation
SPEF                           parasitics of the block
SDC                            the block's constraints by mode
pin-order table                south edge pin order, agreed with the L2 owner
=============================  ==============================================

The kit's SRAM views are typical only, so the block's timing through the macros
at SS and FF is an estimate.
