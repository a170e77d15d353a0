Views of release 1.3: ROP port hold and ring_clk insertion (views-trace-1)
==========================================================================

Run views-4 left two differences of release 1.3's views untraced: single
``rop_data`` and ``rop_row`` ports read up to 11.1 ps less hold in the Liberty
view than in the flat timing of the block, and ring_clk reaches its latest
register 37 ps later at SS than in release 1.2. This record traces both and
says what they mean for the chip.

What was run
------------

* Release 1.3: a copy of the release run's build (routed DEF md5 1b69937a),
  then ``make views`` and ``make views-compare``. The LEF and both Liberty
  views came out equal to the committed ones, and the comparison gave
  views-4's figures: hold gaps of 11.06 ps (SS) and 6.25 ps (FF) on
  ``rop_data``, 10.67 and 5.94 ps on ``rop_row``, ring_clk insertion 91.8 /
  145.3 ps at SS, no failure.
* Release 1.2: a clean clone of e1cefc9 in its own build folder, ``make
  flow-gds`` and ``make views``. The routed DEF is release 1.2's (md5
  8146c0be), and the LEF and both Liberty views are equal to those committed
  at e1cefc9.
* Sessions of the open timer (OpenSTA) and of the router on these databases,
  with the comparison's constraints, the hand-off constraints
  (``ztc_func.sdc``) or the sign-off's own FF extraction and functional
  constraints as run signoff-12 (the release run's build) read them.
* The clock tree stage of release 1.3 run again twice from the release's
  placed database in scratch folders, once unchanged and once with ring_clk
  at 10,000 ps.

Hold at single ROP ports
------------------------

52 ports read more than 1 ps less hold in the view than in the block: 51
``rop_data`` bits and ``rop_row[2]``. The other 220 ROP ports agree within
0.2 ps in hold, and every ROP port within 0.4 ps in setup.

=================== ===== ===================== =====================
ports               count view minus block, SS  view minus block, FF
=================== ===== ===================== =====================
first group         27    -9.0 to -11.1 ps      -5.9 to -6.3 ps
second group        25    -4.2 to -4.9 ps       -5.9 to -6.0 ps
other ROP ports     220   within 0.2 ps         within 0.2 ps
=================== ===== ===================== =====================

Most ROP inputs go through their input buffer to an AO32 in front of their
link edge flop (``u_input.edge_data``, ``edge_row``), whose A2 and A3 are tied
together. For exactly these 52 ports, synthesis put the port's bit on the
tied pair, so the input buffer drives two pins of one cell. Every other ROP
port drives one pin: A1 or B1 of an AO32 (the tied pair then takes a control
signal), an AO22 or a NAND2, in eight cases behind a hold buffer. The
synthesized netlist already has the same 52 pairs, so they do not come from
pin swapping in the layout.

The Liberty view is written by the router's timer, which times two inputs
of a cell that switch together. The comparison's block side and the
sign-off time the cell from its single-input arcs in the open timer. On
``rop_data[160]`` at SS, with the comparison's constraints:

=============================== ============ ===============
figure                          open timer   router's timer
=============================== ============ ===============
AO32 delay, falling, A2 to Y    27.6 ps      17.2 ps
hold slack at the port          -181.38 ps   -192.44 ps
=============================== ============ ===============

The Liberty view reads -192.44 ps at that port.
``rop_row[2]`` reads -217.53 ps in the router's timer and in the view. The
view therefore carries the router's own timing of the block, and the gap is
the two timers' handling of inputs that switch together. Release 1.0 had the
same gap on 20 bits whose AO32 shared the input buffer (views-1). In releases
1.1 and 1.2 the edge flops no longer read through such a cell, and release
1.2's synthesized netlist has no cell with two inputs on one ROP port.
Synthesis at 833 ps brought it back.

The tied pair is one signal, so both inputs do switch together. A falling
edge on both turns on two parallel pull-up devices in the cell's first stage
at once, and the output falls sooner than the single-input tables say. The
view's figure is the likelier one, but no circuit simulation was run. If so,
the open timer's hold at these 52 ports is optimistic by up to 6.2 ps at FF,
and so is the sign-off's.

For the chip this changes nothing. Under the specification's port budgets
(hold counted from the registers' mean clock arrival, earliest change at 0
ns), on the sign-off's FF extraction and constraints of signoff-12:

=================== ================== ================= ===================
port                block, open timer  view minus block  through the view
=================== ================== ================= ===================
``rop_data[160]``   +15.07 ps          -6.21 ps          +8.86 ps
``rop_data[19]``    +16.19 ps          -6.00 ps          +10.19 ps
``rop_data[27]``    +17.64 ps          -6.16 ps          +11.48 ps
``rop_tile[1]``     +6.75 ps           -0.06 ps          +6.69 ps
=================== ================== ================= ===================

The gaps come from the comparison (views' extraction, 20 ps input edges)
and are added to the sign-off's figures, so the last column is an estimate.
Every one of the 52 ports keeps more hold than ``rop_tile[1]``, which has no
tied pair and stays the nearest hold end at the ROP inputs (+6.8 ps,
signoff-11). A chip that meets the budget therefore passes the view's hold
at every ROP port, and the view asks no more of it than the specification.
The block's own worst hold is unchanged for the same reason. The hold repair
of run hold-trial-1 works in the router's timer and so counted the effect.

ring_clk insertion
------------------

The latest register is ``u_control.u_ring_node.u_regs.meta_lo[25]``, at
145.3 ps at SS (open timer, views' extraction). It sits on the leaf
``clkbuf_leaf_1_ring_clk``, a BUFx8 at (126.7, 137.4) east of the metadata
SRAM, whose 25 registers lie 35 to 40 um west of it (x 87.3 to 91.5) in the
ring node's region, across the SRAM. The leaf hangs from
``clkbuf_2_0__f_ring_clk`` (BUFx6f, (126.7, 141.5)) and from the root
``clkbuf_0_ring_clk`` (BUFx4f, (110.8, 97.7)), which stands under the SRAM,
48 um below the ring_clk pin.

The tree's figures are late arrivals at SS in the router's timer on the
views' extraction, and the last row is the tree stage's own estimate.

=============================== =========================== ===========================
ring_clk tree at SS             release 1.2 (8146c0be)      release 1.3 (1b69937a)
=============================== =========================== ===========================
levels, buffers                 2, 19                       3, 23
root                            BUFx12f at (126.7, 131.5),  BUFx4f at (110.8, 97.7),
                                drives 18 leaves            drives 5 mid buffers
mid buffers                     none                        BUFx4f to BUFx8, at x 108.5
                                                            to 126.7, out 72.5 to 85.8 ps
leaf outputs                    82.1 to 98.2 ps             97.2 to 132.8 ps
342 registers                   92.2 to 107.8 ps            108.2 to 145.4 ps
latest register                 ``u_regs.sectors[17]``      ``u_regs.meta_lo[25]``
tree stage's own estimate       111.6 to 131.8 ps, skew     135.4 to 174.1 ps, skew
                                20.2 ps                     38.7 ps
=============================== =========================== ===========================

In both releases every ring_clk buffer lies outside the ring node's region,
which admits only ``u_control`` cells: in the strip east of the SRAM, in the
strip west of lane 1, or in the pocket under the SRAM. Many leaf wires cross
the SRAM in both. What changed is the extra level, a root and five mid
buffers where release 1.2 had one root, and it adds the 37 ps.

The tree stage made this choice itself. Its log shows three levels in
release 1.3 and two in release 1.2, with the same settings and the same 342
sinks. Run again from release 1.3's placed database, unchanged, it built the
same tree as the release. With ring_clk at 10,000 ps instead of 9,996 ps it
also built that tree (23 buffers, three levels, 135.4 to 174.1 ps), so the
ring period change is not the cause. The cause lies in release 1.3's
placement, which changed with synthesis at 833 ps, the shared macro ties and
the placement's trade of slack for area. Which of them leads the tree stage
to a third level was not traced.

For the chip, the views carry the new insertion (92 / 145 ps at SS, 54 / 86
ps at FF), and the integration notes give it. A chip that balanced its ring
clock against release 1.2 balances it again, 37 ps later at SS and 15 ps at
FF. Nothing else changes. The ring ports' budgets count from the registers'
mean arrival, which the views carry, and the crossings between the clocks
are bounded without clock latency. The block's own ring_clk skew grew from
30 to 53.5 ps at SS, which the sign-off passed in signoff-11.

Not checked
-----------

* No circuit simulation of the AO32 with both inputs switching.
* The views were not tried in a chip's own timing.
* The tree stage was not run on placements that differ by one of these
  changes alone, so the third level is not pinned to one of them.
