Unit synthesis at the slow corner (units-1)
============================================

Before the top existed we synthesized each unit alone with the project's
synthesis script (``tools/synth.tcl``), to learn whether every pipeline stage
closes at 1000 ps at SS (0.63 V, 100 C) and to size the block. The cells were
LVT and SLVT, registers were kept by name, and the layout estimate carried the
5% derate of the constraints and 5% more. Each unit had a trial clock of 1000 ps
with 30 ps of setup uncertainty, inputs arriving 80 ps after the edge and
outputs due at the edge, so the slack below is mostly register to register.
These trial constraints were not committed.

Results
-------

Slack is the layout estimate's worst setup slack at 1000 ps. Headroom is the
slack that the same unit would have if built for speed instead of area, so it
shows how far each stage is from its limit.

============ ====== ========= ========== ============ ========== ======
unit         cells  registers area (um2) slack (ps)   headroom   SLVT
============ ====== ========= ========== ============ ========== ======
fp32_add        957       143      127.3            0        399  10.4%
lane           3373      1247      542.7            1        294   4.7%
fitter         2845       642      399.8            1        286   7.6%
input          9235      2669     1370.4           13        516   0.2%
coder           685       194       97.7           12        684   1.3%
packer         5475      1301      790.0           12        539   1.8%
sector_fifo    2015       440     1196.7           51        512   2.2%
formatter      1270       385      186.1            9        493   1.7%
metadata       1713       462      933.6            4        612   2.1%
============ ====== ========= ========== ============ ========== ======

Areas of the sector FIFO and the metadata unit include their macros. The lane,
fitter and input RTL came from the working tree, before their first commit.

Worst paths
-----------

- Lane: from the adder's result register (``u_add/sum[28]``) back through the
  thread select into stage 1's alignment (``u_add/s1_aligned_y[2]``). This is
  the three-cycle recurrence, and it closes with about 290 ps to spare.
- Adder and fitter: stage 1 into stage 2's leading-zero count
  (``s1_aligned_y[0]`` to ``s2_lead_zeros[4]``), the add and normalize of the
  aligned significands.
- Input: the expected-row counter into ``rop_ready``.
- Packer: the row select into the bit accumulator (``pack_row`` to ``acc[88]``).

Units joined
------------

We also joined the units as the plan connects them, under a top written for this
trial alone, and synthesized the whole block with the committed functional
constraints. It gave 61,959 cells, nine of them macros, with 20,185 registers
and 17,253 um2, of which 9,579 um2 are standard cells and 7,675 um2 macros.
SLVT was 3.6% of the cells, and the layout estimate met 1000 ps with 3 ps to
spare. Keeping the units' borders for the count changed neither the cells nor
the slack against a flat build.

The count is 24% over the planned 50,000, while the cell area is on the plan's
estimate. The difference is small cells:

- 18,085 INVx1, because every ASAP7 flip-flop that can later take a scan twin
  has only an inverted output, and registers keep the polarity of the RTL.
- 11,430 AO32x1, the hold multiplexers of registers with a load enable.

The lanes came to 3,200 to 4,000 cells each (about 29,000 together), the input
unit to 8,500, the packer to 5,600, and the fitter with the evaluator's own
logic to 5,900. We keep LANES at 8, since the area is as planned and the extra
cells are inverters of 0.044 um2.

Conclusions
-----------

- Every unit closes at 1000 ps at SS, and no RTL change was asked for.
- The units add up to about 50,200 cells without the ring node, crossings and
  core registers, and about 62,000 once joined, with the cell area on the
  plan's estimate. LANES stays 8.
- SLVT stays far under the 35% limit in every unit.

Not checked here: paths between units, the ring clock, crossings and hold.
