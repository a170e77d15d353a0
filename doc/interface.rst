=====================
Etampes-ZTC interface
=====================

The block has three links and a scan port. The ROP link brings tiles in as
rows of 256 bits on a valid/ready handshake. The L2 link sends 32-byte sectors
on credits, with no ready. The register ring carries configuration and status
in the ring_clk domain. Every input goes straight into a flop at the edge,
except the resets, ``scan_en`` and ``scan_in``, and every output comes straight
from a flop.

What the block computes and where it sends it is given in the specification,
Compression. This document gives what is seen at the ports and registers.


Ports
=====

==============  ===  =====  ========  =============================================
port            dir  width  clock     meaning
==============  ===  =====  ========  =============================================
core_clk        in   1                1.2 GHz or 1.0 GHz in func by the speed
                                      grade, 100 MHz in shift
ring_clk        in   1                100 MHz, asynchronous to core_clk
core_rst_n      in   1      async     core reset, active low (pulse width in the
                                      integration notes, Clocks and resets)
ring_rst_n      in   1      async     ring reset, active low (pulse width as for
                                      core_rst_n)
rop_valid       in   1      core_clk  a row is offered
rop_row         in   3      core_clk  row index 0 to 7 within the tile
rop_tile        in   12     core_clk  tile index within the surface, held for the
                                      eight rows
rop_data        in   256    core_clk  sample c of the row in bits 32c+31:32c, as
                                      FP32 bits
rop_ready       out  1      core_clk  the block takes the offered row
l2_valid        out  1      core_clk  a sector (beat) is on the link
l2_addr         out  35     core_clk  sector address in 32-byte units
l2_count        out  4      core_clk  sector count of the transfer the beat
                                      belongs to
l2_data         out  256    core_clk  the sector
l2_credit       in   1      core_clk  one credit returned per cycle high
ring_in_valid   in   1      ring_clk  a message arrives
ring_in_data    in   48     ring_clk  the message
ring_out_valid  out  1      ring_clk  a message leaves
ring_out_data   out  48     ring_clk  the message
scan_en         in   1      both      scan shift enable, 0 in func
scan_in         in   17     both      chains 0 to 15 on core_clk, chain 16 on
                                      ring_clk
scan_out        out  17     both      chain outputs; tied low in the RTL, the
                                      last flop of each chain once stitched
==============  ===  =====  ========  =============================================


ROP link
========

A row transfers at a rising core_clk edge at which ``rop_valid`` and
``rop_ready`` are both high. The ROP may withdraw a row that has not
transferred. The ROP sends the rows of a tile in order 0 to 7 and holds
``rop_tile`` for all eight. The block takes the tile index with the row that
completes the tile (row 7). Gaps between rows are allowed.

The input frames tiles with an expected-row counter that starts at 0, also after
a core reset:

* An accepted row whose ``rop_row`` equals the expected row is stored, and the
  counter advances. Its wrap from 7 to 0 completes the tile.
* An accepted row 0 while the counter is not 0 discards the partial tile and
  starts a new tile with this row.
* Any other accepted row is discarded.

Discarded rows set the sticky STATUS.FRAMING bit, and so does a row 0 that
discards a partial tile.

``rop_ready`` is low in each of these cases:

* in every frozen cycle (the specification, Credit and freeze),
* while a complete tile waits in the staging for its slot boundary,
* while a flush or clear is pending or running,
* during a core reset, and after its release until the core holds its
  configuration (STATUS.CORE_READY).

With rows offered in every cycle and credit available, the block takes one tile
every 8 cycles and loses no cycle.


L2 link
=======

A sector is sent in a cycle in which ``l2_valid`` is high, and ``l2_addr``,
``l2_count`` and ``l2_data`` of that cycle belong to it. In a cycle with
``l2_valid`` low these three are not defined, and the L2 ignores them. The L2
has no ready and takes every beat. It returns one credit for each cycle in which
it holds ``l2_credit`` high, and never more credits than beats it has
received. It may return a beat's credit in that beat's own cycle. The block
starts with 16 credits. Which cycles are frozen follows from the ports alone,
by the formula in the specification, Credit and freeze.

``l2_count`` is the tile's sector count (1 to 8) on each beat of a tile, and 1 on
each metadata sector. Addresses and sector contents are given in the
specification, Sector layouts and Addresses.

The beats follow these order rules:

* Tiles go out in the order in which their last rows were accepted. Tiles never
  interleave.
* A tile's sectors go out in order k = 0 to n-1, back to back, and only frozen
  cycles may separate them. At the ports, for two consecutive beats of one tile
  in cycles a and b, every cycle from a to b - 2 is frozen.
* The 64 metadata sectors of a flush go out in order i = 0 to 63, after every
  sector of the tiles accepted before the flush. Gaps between them are allowed.


Register ring
=============

Messages on ``ring_in_data`` and ``ring_out_data`` have this form:

=======  ==========  =========================================================
bits     field       values
=======  ==========  =========================================================
47:46    kind        0 write request, 1 read request, 2 write response,
                     3 read response
45:40    hop         nodes still to pass before the target
39:32    index       register index
31:0     data        write data, or the register's value in a response
=======  ==========  =========================================================

The node takes one message per ring cycle and passes each on with a fixed
latency. A message on ``ring_in`` in ring cycle t leaves on ``ring_out`` in
cycle t + 2, and a cycle without ``ring_in_valid`` gives a cycle without
``ring_out_valid``. ``ring_out_data`` is not defined in a cycle without
``ring_out_valid``, and the next node ignores it.

* A request with hop 0 is for this node. The node executes it and sends in its
  place a response (kind + 2) with hop 0, the same index and the register's
  value after the access. For a write, that is the value read back after the
  write.
* A request with any other hop is passed on with hop reduced by 1.
* A response is passed on unchanged.

A response takes the place of its request, so forwarding and responses never
compete for the output.


Registers
=========

======  ==========  ==========  ==========  ===================================================
index   name        access      reset       fields
======  ==========  ==========  ==========  ===================================================
0x00    ID          R           0x5A7C0100  bits 31:8 block identifier 0x5A7C01, bits 7:0
                                            metal revision
0x01    CONTROL     RW          0           bit 0 FORCE_RAW, other bits read 0
0x02    SURFACE_LO  RW          0           surface base, bits 31:0 (sector address)
0x03    SURFACE_HI  RW          0           bits 2:0 are surface base bits 34:32, other bits
                                            read 0
0x04    META_LO     RW          0           metadata base, bits 31:0
0x05    META_HI     RW          0           bits 2:0 are metadata base bits 34:32, other bits
                                            read 0
0x06    COMMAND     RW          0           write bit 0 flush, bit 1 clear, read bits 1:0
                                            pending
0x07    STATUS      R, bit 1    0           bit 0 CORE_READY, bit 1 DROPPED, bit 2 FRAMING,
                    W1C                     bit 3 IDLE
0x08    TILES       R           0           tiles launched since core reset
0x09    RAW_TILES   R           0           raw tiles launched since core reset
0x0A    SECTORS     R           0           sectors sent since core reset, tile and metadata
others              R           0           read 0, writes ignored
======  ==========  ==========  ==========  ===================================================

ID bits 31:8 are fixed. Bits 7:0 are the revision, 0x00 in main's RTL and the
values that Level ztc_w lists in each released layout. Each of its bits is driven by one of a tie-high and a tie-low
cell that stand side by side, so only a metal-only change of these cells
changes it, and a chip with such a change can be told apart by a ring read.

STATUS holds these bits:

* CORE_READY is 1 when the core is out of reset and holds its configuration.
* DROPPED is sticky in the ring side and is cleared by writing 1 to it. It is
  set by any COMMAND write while a command is pending, by a command lost to a
  core reset and by a command that the core refuses because it still runs one
  (see Resets on the links).
* FRAMING is sticky in the core and cleared by a core reset.
* IDLE is 1 when no tile waits or is in the pipeline, the FIFO and the output
  flops are empty and no command is held in the core. A row clears it only
  while it passes the input's edge flop, so a partly received tile leaves it
  set.

Writes to read-only registers and to read-only bits are ignored. TILES,
RAW_TILES and SECTORS are 32-bit and wrap. CORE_READY, FRAMING, IDLE, TILES,
RAW_TILES and SECTORS are snapshots from the core, at most 64 ring cycles old,
except from a core reset until 64 ring cycles after the core holds its
configuration again, when all but CORE_READY may still show values from before
the reset. RAW_TILES counts a raw tile when the coder decides it, 53 active
cycles after its launch, and SECTORS counts beats on ``l2_valid``.

A COMMAND write with bit 0 or bit 1 set issues a command. Its pending bits read
back until the core acknowledges, so software waits for COMMAND to read 0 and
not for IDLE, whose snapshot can predate the command. A COMMAND write with
neither bit set issues nothing, but while a command is pending it sets DROPPED
like any other COMMAND write.

Metal revision 0x01
-------------------

Revision 0x01 (release 1.4) adds one status bit; every other field, register
and port is as in revision 0x00 (releases 1.0 to 1.3). Software tells the two
apart by ID bits 7:0.

Why: software that sees RAW_TILES grow cannot tell a tile that held a NaN, an
infinity or a denormal from one whose residuals were too wide, and it needs
that to decide whether to set FORCE_RAW for a surface. SPECIAL says that at
least one tile of the first kind went through the coder since the last clear
or core reset.

======  ==========  ==========  ==========  ===================================================
index   name        access      reset       fields in revision 0x01
======  ==========  ==========  ==========  ===================================================
0x00    ID          R           0x5A7C0101  as in 0x00; bits 7:0 read 0x01
0x07    STATUS      R, bit 1    0           bit 0 CORE_READY, bit 1 DROPPED, bit 2 FRAMING,
                    W1C                     bit 3 IDLE, bit 5 SPECIAL; bit 4 reserved, reads 0
======  ==========  ==========  ==========  ===================================================

* SPECIAL is sticky in the core. It is set when the coder decides raw for a
  tile that holds a NaN, an infinity or a denormal sample, whatever FORCE_RAW
  and the residual widths say, and only then: a tile that is raw only because
  its residuals are too wide or only because of FORCE_RAW leaves it as it is.
  The core clears it when it runs a clear command, before it acknowledges the
  clear, and at a core reset. A flush leaves it.
* The ring side keeps the last STATUS snapshot's SPECIAL. It clears its copy at
  the acknowledge of a clear that was not refused, in the ring cycle in which
  COMMAND returns to 0, and at a ring reset. So once COMMAND reads 0 after a
  clear, STATUS never shows a SPECIAL from before the clear: the core cleared
  its bit before it acknowledged, and the channel carries one message at a time
  in order, so no older snapshot arrives later. An acknowledge of a refused
  command (see Where requests meet) and of a flush leaves the copy as it is.
* SPECIAL is a snapshot like FRAMING: at most 64 ring cycles old, except that
  the clear's acknowledge clears it at once. After a core reset it keeps its
  value until the next STATUS snapshot brings the core's 0; after a ring reset
  it reads 0 until the next snapshot brings the core's value back.
* A read of STATUS returns the value after the access, as for the other bits: a
  snapshot or an acknowledge that arrives in the cycle of the read is seen.

In revision 0x01 the table of Where requests meet gains these rows:

==========================================  ==================================================
case                                        outcome
==========================================  ==================================================
a special tile and a clear                  The clear's drain finishes every tile before step
                                            4, and intake waits for the acknowledge, so a
                                            special tile counts either before the clear (and
                                            is cleared) or after it.
a clear written while a command is pending  The write is ignored and sets DROPPED, and clears
                                            nothing; the pending command clears SPECIAL if it
                                            is a clear.
a clear refused by the core                 Its acknowledge has bit 2 set, and neither side's
                                            SPECIAL changes.
a STATUS read in the cycle of the clear's   The read returns SPECIAL 0, the value after the
acknowledge                                 access.
==========================================  ==================================================


Revision 0x02
-------------

Revision 0x02 (release 1.6) is revision 0x01 laid out again from its RTL, with
every field, register and port as in revision 0x01 and ID 0x5A7C0102. It
follows this document in four cases where the earlier revisions of both levels
do not:

=====================================  ===============================================
case                                   earlier revisions
=====================================  ===============================================
a partly received tile waits for its   ``rop_ready`` is low in every other cycle, so a
row 7                                  row 7 can wait a cycle and its tile can launch
                                       one slot later
every cycle is frozen after the last   IDLE reads 0 until the L2 returns a credit
sector left (no credit)
a COMMAND written after a ring reset   the acknowledge of the command that the core
while the core ran a command           was running clears the new command's pending
                                       bits, so COMMAND can read 0 before the new
                                       command has run or been refused
a ring reset taken at the edge where   the core can take a word made of two messages,
the ring side sends a message          and copies it back to the ring side
=====================================  ===============================================

Level ztc_w
-----------

``ztc_w`` is the block laid out again in an upright outline for a second chip
(the specification, Derivative ztc_w). Its ports, their timing, the ring
messages and the registers are those of Revision 0x02, STATUS bit 5
SPECIAL included, and only the ID differs. Its pins stand on the west edge
(the ROP and L2 links) and the east edge (clocks, resets, ring and scan).

======  ==========  ==========  ==========  ===================================================
index   name        access      reset       fields in ztc_w
======  ==========  ==========  ==========  ===================================================
0x00    ID          R           0x5A7C0201  bits 31:8 block identifier 0x5A7C02, bits 7:0
                                            revision of ztc_w, 0x01
======  ==========  ==========  ==========  ===================================================

Each level counts its own revisions in bits 7:0, so no ID belongs to both
levels. Software tells from the ID what STATUS bit 5 holds and whether the
four cases of Revision 0x02 behave as this document says:

===============  ==========================  ==========================  ==========================
ID               level and revision          STATUS bit 5                the four cases
===============  ==========================  ==========================  ==========================
0x5A7C0100       ztc, revision 0x00          reserved, reads 0           as Revision 0x02 lists
0x5A7C0101       ztc, revision 0x01          SPECIAL                     as Revision 0x02 lists
0x5A7C0102       ztc, revision 0x02          SPECIAL                     as this document says
0x5A7C0200       ztc_w, revision 0x00        SPECIAL                     as Revision 0x02 lists
0x5A7C0201       ztc_w, revision 0x01        SPECIAL                     as this document says
===============  ==========================  ==========================  ==========================

In ztc_w SPECIAL's two flops are scan flops on the chains, so its chains are
not those of ztc. The scan ports and their use are the same.


Scan
====

In ``shift`` mode both clocks run at 100 MHz and ``scan_en`` is high. Chains 0 to
15 shift on core_clk and chain 16 on ring_clk, from ``scan_in[i]`` to
``scan_out[i]``. In ``func`` mode ``scan_en`` is 0 and ``scan_out`` carries the
last flop of each chain, which the chip ignores.


Where requests meet
===================

==========================================  ==================================================
case                                        outcome
==========================================  ==================================================
two tiles update one metadata word          Both codes land, in launch order.
a later tile has the index of an earlier    Its sectors go to the same addresses after the
one                                         earlier tile's, and its code replaces the earlier
                                            code.
a flush or clear meets tiles in flight      The drain rule of the specification, Metadata,
                                            flush and clear. A flush holds the code of every
                                            tile whose last row was accepted before the
                                            command reached the core, and a partly received
                                            tile completes after the command.
a command is written while one is pending   The write is ignored, its response shows the
                                            pending bits, and DROPPED is set. A write of 0
                                            counts too.
a command reaches a core that still runs    Only possible after a ring reset. The core
one                                         refuses it, COMMAND reads 0 after its
                                            acknowledge, and DROPPED is set.
flush and clear in one write                The flush runs, then the clear.
a configuration write meets the core's use  The write reaches the core within the bound of the
of it                                       specification, Crossings. The core applies
                                            SURFACE_BASE and FORCE_RAW at the next launch
                                            after that and META_BASE at the next flush start.
                                            A tile that launches between the two writes of a
                                            base sees one half old and one half new, so
                                            software changes bases only while the block is
                                            idle and no rows are offered.
several writes to one register before it    The core gets the last value written.
crosses
a command follows configuration writes      Configuration written before the command reaches
                                            the core before it, so a flush uses the META_BASE
                                            written ahead of it.
a read follows a write to one register      The read returns the written value at once, before
                                            the core has applied it.
a STATUS write of 1 to DROPPED meets a new  The new drop wins, and DROPPED stays set.
drop in the same ring cycle
a snapshot register is read around an       The order is free. The value read is at most 64
event in the core                           ring cycles old, except as Registers says.
a sector is sent in the cycle a credit is   Both count, as the formula of the specification,
returned                                    Credit and freeze states.
a credit arrives in a frozen cycle          It counts. ``l2_credit`` is sampled at every edge.
==========================================  ==================================================


Resets on the links
===================

A core reset in mid-transfer has these outcomes at the ports:

* ROP link. ``rop_ready`` falls on the third rising core_clk edge after
  ``core_rst_n`` falls (the fourth when the synchronizer resolves late), as the
  core logic enters reset. It changes only on rising edges, so the ROP samples
  it as any other registered ready. A row taken at that edge is part of the
  interrupted tile and is lost. After release ``rop_ready`` stays low until
  CORE_READY, so a row offered in the first cycle after release is not taken
  either. If the ROP then goes on with the rest of an interrupted tile, those
  rows are discarded and set FRAMING. The next row 0 starts a tile. The
  interrupted tile is lost.
* L2 link. ``l2_valid`` falls at the same edge as ``rop_ready``, so beats up to
  and including that edge are delivered. Sectors still in the block are lost. Credits during
  the reset are ignored, and the block starts again with 16. The L2 slice must
  reset its end of the link with the core.
* Ring. CORE_READY reads 0 until the core holds its configuration again, and
  TILES, RAW_TILES, SECTORS and FRAMING read 0 once their snapshots refresh. A
  command pending in the core is dropped, its pending bits clear and DROPPED is
  set, and so is a command written while the ring side sees the core in reset.
  The response to that write reads 0. Configuration written during the core
  reset reaches the core when it fetches its configuration after release.

A ring reset in mid-transfer has these outcomes:

* Ring. Messages inside the node are lost, ``ring_in`` is ignored and
  ``ring_out_valid`` is low from the first rising ring_clk edge after
  ``ring_rst_n`` falls. The ring master sends nothing from the assertion of
  ``ring_rst_n`` until three ring cycles after its release (the quiet window), and
  a message sent inside the window may be lost. Counting the ring cycle in which
  ``ring_rst_n`` rises as the first, the master is quiet in the first three and
  can send from the fourth. The configuration registers read back the
  core's values within 64 ring cycles of release, unless a core reset cuts the
  copy (specification, Handshakes across a one-sided reset), and the snapshot registers
  read 0 until their next snapshot, which arrives within 64 ring cycles of
  release. COMMAND reads 0 after the reset, and a
  command that the core was running completes without an acknowledge. A
  COMMAND written after the reset that reaches the core while it still runs
  that command is dropped. It never runs, COMMAND reads its pending bits until
  the core's refusal arrives and 0 after it, and DROPPED is set in the same ring
  cycle. A
  COMMAND that reaches the core after that command has completed runs, and its
  pending bits read back until its own acknowledge.
* A configuration write or command that the ring side is sending to the core
  when the reset is taken reaches the core whole or not at all.
* ROP and L2 links. Nothing changes. The core keeps its configuration and its
  work, and tiles flow on.
