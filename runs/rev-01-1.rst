Metal revision 0x01: the change in gates, its spares and its paths (rev-01-1)
=============================================================================

STATUS bit 5 SPECIAL and ID 0x5A7C0101, made from spare cells on release
1.3's routed database (routed DEF md5 1b69937a, checked by ``make
eco-base-check``). The change script is ``eco/rev-01/change.tcl``; the RTL it
stands for is ``eco/rev-01/rtl.patch`` (specification, Metal revision 0x01).
Runs in the main checkout, build of commit 29e32fc and later, at 8 threads.

The change in gates
-------------------

The netlist has most of what the change needs, so the script taps existing
nets and adds little logic. The flops give only QN, so the gates take the
inverted bit where a flop is the source.

* Core, sticky bit: ``D = rst_n & !(cmd_done & cmd_clear) & (special |
  taken & input_raw)``, with ``taken`` the coder's summary enable (the clock
  gate's ENA net, ``summary_valid & pipe_enable``), ``input_raw`` the last
  evaluator stage's special flag (QN of ``entry_special[6]``), ``cmd_done``
  the term that the acknowledge flop already uses (metadata DONE and no
  freeze), the clear level's QN and a leaf of the core reset's buffers
  (``rebuffer5851``). Two INV, OAI21, NAND2, AOI21 and the flop.
* Core, snapshot: the STATUS snapshot is the word to send when no
  acknowledge or copy waits (``u_control._531_``), the snapshot pointer is 0
  (``u_to_ring._172_``) and no fetch waits; bit 5 of the word to send
  (``u_to_ring._221_``, low-true) gets ``special`` in that case, ahead of the
  held word's load multiplexer. NOR2, NAND2, OR2 and AND2.
* Ring copy: ``D = rst_n & (snapshot ? bit5 : copy & !(ack & pending clear &
  !bit2))``, with the snapshot decode that loads FRAMING (``_0515_`` and its
  inverse), the acknowledge decode (``_0579_``), COMMAND's pending clear bit
  (``_0580_``), the held word's bits 2 and 5 and the ring reset's buffer
  (``rebuffer2621``). NAND2, two NOR2, OR2, OAI22, AND2 and the flop.
* Read: the response register's bit 5 takes ``copy_next`` when the access is
  a STATUS access for this node (the read decode's ``_0617_`` and
  ``_0608_``, which select FRAMING for bit 2). NOR2, AOI21, INV.
* Revision bit 0's ties swap their nets.

Dry run (make eco-dry-run)
--------------------------

Before the script was committed (141ef33), its dry run listed 19 spares, no
NAND3 among them, against what each island holds:

======================  ==========  =====  ====
island                  cell        taken  held
======================  ==========  =====  ====
x3y2 (98.6, 72.4 um)    SDFHx1      1      2
x3y2                    INVx1       2      2
x3y2                    NAND2xp5    1      2
x3y2                    OAI21xp5    1      1
x3y2                    AOI21xp5    1      1
x3y3 (98.6, 100.4 um)   NOR2xp33    1      2
x3y3                    NAND2xp5    1      2
x3y3                    OR2x2       1      1
x3y3                    AND2x2      1      1
x3y4 (98.6, 128.5 um)   SDFHx1      1      2
x3y4                    NAND2xp5    1      2
x3y4                    NOR2xp33    2      2
x3y4                    OR2x2       1      1
x3y4                    OAI22xp5    1      1
x3y4                    AND2x2      1      1
x3y4                    AOI21xp5    1      1
x3y4                    INVx1       1      2
======================  ==========  =====  ====

Both flops are on free-running clock leaves (the script stops on a spare
flop behind a clock gate): x3y2's on core_clk, x3y4's on ring_clk. Slack at
833 ps through each tapped net on release 1.3, on the sign-off's extraction
(setup at SS, hold at FF; ``eco_dry_run.txt``), worst first:

===========================  =======  =====  ====================================
net tapped                   setup    hold   worst setup end
===========================  =======  =====  ====================================
``u_control._386_``          +107.3   41.9   ``held_data[4]`` (channel word)
``u_to_ring._053_``          +108.8   43.3   ``held_data[5]``
``net5834`` (core reset)     +119.7   93.9   an input stage's clock gate enable
summary enable (ENA)         +211.6   82.2   the coder's clock gate enable
``u_control._281_`` (fetch)  +301.6   17.3   ``held_data[4]``
``_4079_`` (input_raw)       +331.8   19.6   ``coded_sectors[1]``
the other 13                 +325.7   32.6   ring nets +8,900 or more
===========================  =======  =====  ====================================

The two smallest hold slacks are scan links into a flop's SI pin, which the
change lengthens and so does not shorten.

Where the sticky bit sits
-------------------------

Its set term comes from the coder (summary enable at 119.4, 55.1 um) and its
clear, reset and snapshot terms from the core register file (103, 96 um).
Trial A put the flop and its gates beside the register file (island x3y3):
the summary enable then carried 66 um of wire from its NOR2xp33 driver, and
the sign-off's timing of ``eco/rev-01/ztc_1200.toml`` failed electrical with
397.6 ps of slew at the clock gate's ENA and at the spare inverter (limit
320 ps), though setup passed. Trial B takes the island nearest the midpoint
of the two sources, x3y2, 38 um from the coder and 27 um from the register
file: electrical 13 of 13 and slack 42 of 42 at both grades. The script
takes the midpoint island, and the snapshot term stays beside the register
file in x3y3.

Route
-----

``make flow-metal-eco`` (stage with clock spacing, 8c9c9d9 and later): 43
nets to route again, 66,254 other nets held as special wiring (1,310 clock
nets), 113,416 guard bands on M2 to M7 (2.0 of 16,406.6 um left open beside
pins), no router violation, 42 nets with new wires, none besides the
change's and no clock net; base layers unchanged (460,439 cells). Nearest
new wire to a clock wire (``eco_clock_spacing.txt``, 2,195 shapes, 0 closer
than the rule):

=====  ==========  ==========  ==================================
layer  rule (nm)   nearest     between
=====  ==========  ==========  ==================================
M1     36          144.0       ``_4086_``, a core_clk leaf
M2     36          54.0        ``net5834``, a lane 4 clock net
M3     36          53.1        ``net5834``, a core_clk leaf
M4     48          72.0        ``net5834``, a lane 4 leaf
M5     48          72.0        ``eco_special_n``, a core_clk leaf
M6     64          96.0        ``eco_special_n``, a lane 2 leaf
M7     64          160.0       the summary enable, a core_clk leaf
=====  ==========  ==========  ==================================

Paths of the change at both grades (make eco-paths)
---------------------------------------------------

On the changed layout with the extraction of the sign-off's 1.0 GHz run of
the change (both grades read the same SPEF), the functional constraints at
833 and at 1000 ps; worst setup at SS and hold at FF through each of the
change's 40 timed nets (``eco_paths_833.txt``, ``eco_paths_1000.txt``):

======================================  ==========  ==========  ======
through                                 833 ps      1000 ps     hold
======================================  ==========  ==========  ======
snapshot term into ``held_data[5]``     +41.6       +208.6      +48.1
core reset leaf, summary enable (ENA)   +66.1       +233.1      +70.6
sticky bit's D (set from the coder)     +113.6      +280.6      +33.2
fetch flag (also a scan link)           +254.4      +421.4      +20.1
ring copy's load and clear (crossing)   +336.5      +503.5      +42.5
read term into ``ring_out_data[5]``     +322.0      +489.0      +42.5
======================================  ==========  ==========  ======

The worst is the snapshot term: ``ack_reject`` through the sender's grant
logic, the spare NOR2, NAND2, OR2 and AND2 and the held word's load
multiplexer, +41.6 ps at 833 ps (+108.8 through ``_053_`` on the base). The
ring copy's load and clear start at the channel's held word on core_clk;
the constraints find the copy flop and the response register among the
crossing ends, so they are held to one core period, 833 ps, not a ring
period. The 1000 ps column reads the constraints at 1.0 GHz on the same
extraction.

Equivalence
-----------

The sign-off's rtl and equiv checks prove the changed netlist against the
patched RTL (run r01-logic, ``--only equiv,rtl,frozen,structure,crossings``
of ``eco/rev-01/ztc_1200.toml``: all pass). The project's own equivalence
run (``make eco-equiv``, the checker of ``tools/``) ended undecided twice on
the changed netlist, once with the synthesis hints of the patched RTL and
once with the base's: it found no relation between the registers and asked
for the resets to be named, so it is not among the change's own checks.

Not done
--------

* The sticky bit's island was chosen from two trials, not from a sweep of
  all islands.
