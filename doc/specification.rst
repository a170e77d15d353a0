=========================
Etampes-ZTC specification
=========================

Etampes-ZTC compresses 8x8 tiles of FP32 depth on their way from the ROP to the
L2 slice. For each tile we fit a plane to the first sample and its two
neighbours, regenerate the tile with the rasterizer's own FP32 adds and send the
integer residuals at the smallest width that holds them. A tile that does not
fit goes out raw. The block takes one tile every 8 cycles, which is 32 GB/s of
depth at 1.0 GHz and 38.4 GB/s at 1.2 GHz, the two speed grades of one layout
(Clocking).

We harden the block flat, as one ASAP7 macro named ``ztc`` with a single
sign-off level. A partition boundary would cut the two paths that decide the
design (the three-cycle lane recurrence and the freeze net), and at about 62,000
cells after synthesis (Floorplan, Sizes) a flat run takes minutes.


Units
=====

====================  ====================================================  ========================
unit                  job                                                   storage
====================  ====================================================  ========================
input                 ROP link, row framing, NaN, infinity and denormal     one tile of staging
                      flags, rows to the lanes and the raw banks
fitter                dx and dy, then the chain of row starts               three tiles in the chain
lane (eight)          steps its row start by dx, maps each prediction to    shift store, three
                      an ordered integer, subtracts it from the sample,     threads
                      keeps the row's widest residual
coder                 width class, raw decision, code and sector count
packer                header and residuals into sectors, or the raw rows    bit accumulator
sector FIFO           64 sectors on four two-port macros, with a            descriptor FIFO
                      descriptor FIFO of address and count
formatter             L2 link, credit counter, freeze compare
metadata              4-bit codes of 4,096 tiles, clear and flush           one 256x64 macro
ring node             register ring, register file, crossings to the core
====================  ====================================================  ========================

The number of lanes is the block's size parameter (``LANES``). The requirements
accept 4 to 8, and the tile interval is 64/LANES cycles, so only eight lanes
meet the throughput target. The schedule below is written for eight lanes, and
the RTL is built and verified with ``LANES = 8`` only.


Compression
===========

We write z[r][c] for the sample in row r and column c of a tile. Row r is the
``rop_data`` word that arrived with ``rop_row`` equal to r, and column c sits
in bits 32c+31:32c of it.

FP32 add
--------

The fitter and the lanes use one adder module for every add. A subtraction is
an add with the sign of the second operand inverted. The adder has three
pipeline stages, so a result issued in cycle t can be an operand again in cycle
t+3. Its results follow these rules, in this order:

* A denormal operand (exponent 0, fraction not 0) is read as a zero of the same
  sign. A tile with a denormal sample goes out raw, so this costs no accuracy.
* A NaN operand, or the sum of two infinities of opposite sign, gives the
  default NaN 0x7FC00000.
* An infinity plus a finite value, or two infinities of one sign, gives that
  infinity.
* Otherwise the exact sum S of the two values is formed. S equal to 0 gives +0,
  except that (-0) + (-0) gives -0.
* A nonzero S smaller than 2^-126 in magnitude gives a zero with the sign of S
  (flush to zero). Such a sum of normal operands is always exact, so no
  rounding happens before the flush.
* Any other S is rounded to 24 significant bits, to nearest with ties to even.
  A rounded magnitude of 2^128 or more gives an infinity with the sign of S.

Plane fit and prediction
------------------------

The gradients come from the first sample and its two neighbours:

* dx = z[0][1] - z[0][0] and dy = z[1][0] - z[0][0].
* Row starts rs[0] = z[0][0] and rs[r] = rs[r-1] + dy for r = 1 to 7, added in
  that order.
* Predictions p[r][0] = rs[r] and p[r][c] = p[r][c-1] + dx for c = 1 to 7, added
  in that order.

Note that p[0][0] equals z[0][0], so the first residual is always 0. An
overflow in the chains is legal. For example, z[0][0] = -2.5e38 and z[0][1] =
2.5e38 give dx = +infinity, and the tile then goes out raw as WIDE.

Residuals and widths
--------------------

Each sample and each prediction is mapped to a 32-bit unsigned integer that
keeps the order of the FP32 values. With the sign bit set, u(z) is the bitwise
inverse of all 32 bits of z. With the sign bit clear, u(z) is z with bit 31
set. The residual e[r][c] = u(z[r][c]) - u(p[r][c]) is a signed integer between
-(2^32 - 1) and 2^32 - 1.

A residual of 0 has width 0. Any other residual takes the smallest width w of
2, 4, 8, 12 and 16 for which it lies between -2^(w-1) and 2^(w-1) - 1, and a
residual beyond 16 bits is WIDE. The tile's width W is the largest width of its
64 residuals, and WIDE is larger than any width.

A tile goes out raw when any of these holds:

* one of its 64 samples is a NaN, an infinity or a denormal (zeros of either
  sign are ordinary samples),
* W is WIDE,
* CONTROL.FORCE_RAW was set when the tile launched.

Codes and sector counts
-----------------------

A compressed tile of width w carries 128 + 64w bits, so it needs
ceil((128 + 64w)/256) sectors of 256 bits.

=====  ===========  ===================  ===========  =======
code   tile         residual range       stream bits  sectors
=====  ===========  ===================  ===========  =======
0      cleared      (no tile written)
1      width 0      0                    128          1
2      width 2      -2 to 1              256          1
3      width 4      -8 to 7              384          2
4      width 8      -128 to 127          640          3
5      width 12     -2048 to 2047        896          4
6      width 16     -32768 to 32767      1152         5
7      raw          (any)                2048         8
=====  ===========  ===================  ===========  =======

Codes 8 to 15 are not used.

Sector layouts
--------------

A compressed tile is a bit stream S, numbered from its least significant bit:

* S[31:0] is z[0][0] (the anchor), S[63:32] is dx and S[95:64] is dy, all as
  FP32 bits.
* S[99:96] is the code and S[127:100] is zero.
* Residual i = 8r + c (row-major, i = 0 to 63) is the w-bit two's complement
  field S[128 + wi + w - 1 : 128 + wi]. A width-0 tile has no residual bits.
* Every bit from 128 + 64w to the end of the last sector is zero.

Sector k of the tile is S[256k+255 : 256k]. A raw tile's sector r is row r
exactly as it arrived on ``rop_data``.

Addresses
---------

Addresses count 32-byte sectors and wrap at 2^35.

* Sector k of tile t (the ``rop_tile`` value) goes to SURFACE_BASE + 8t + k.
  SURFACE_BASE and FORCE_RAW are taken when the tile launches.
* Metadata sector i goes to META_BASE + i. META_BASE is taken when the flush
  starts.


Schedule
========

The pipeline runs on a slot of 8 cycles. A 3-bit slot phase counter runs
freely, and a slot count (of which the low four bits are used) advances at each
phase 0. Both hold in frozen cycles. All times in this section are active
(unfrozen) cycles counted from the launch cycle L, which is a phase-0 cycle. The
freeze stops the whole pipeline, so the schedule is the same in active cycles
whatever the credit does.

Staging and launch
------------------

Rows come into a one-tile staging buffer (8 rows of 256 bits), with or without
gaps. A tile launches at the first phase-0 cycle after its eighth row is in
the staging, and at most one tile launches per slot. A row that transfers in
active cycle t is in the staging from active cycle t + 2, so a tile launches at
the first phase-0 cycle at least three active cycles after its row 7
transferred. The fitter reads its three operands from the staging in phase 7
of the slot before the launch. In the launch slot, row r is on the row bus in
phase r, both to lane r and to the raw bank given by the parity of the slot
count.

The next tile's row r can be taken from phase r of the launch slot on, because
it cannot arrive earlier. In tile traffic ``rop_ready`` therefore drops only
while a complete tile waits for its slot boundary, so a gap in the rows costs at
most seven cycles and never stops an older tile. With rows offered in every
cycle the block takes a tile every 8 cycles and loses none.

Fixed offsets
-------------

======================================================  ============================
event                                                   active cycle
======================================================  ============================
z[0][0], z[0][1] and z[1][0] read from the staging      L - 1 (phase 7)
launch (slot phase 0)                                   L
row r on the bus to lane r and the raw bank             L + r
dy issued (z[1][0], z[0][0]), one fitter adder          L
dx issued (z[0][1], z[0][0]), same adder                L + 1
rs[r] issued, r = 1 to 7, second fitter adder           L + 3r + 1
rs[r] in the chain register, r = 0 to 7                 L + 3r + 4
lane r loads rs[r] as p[r][0]                           L + 4 + 3r
p[r][c] issued, c = 1 to 7, adder of lane r             L + 2 + 3r + 3c
p[r][c] ready in the loop register                      L + 5 + 3r + 3c
lane r writes its residual row to residual bank r & 1   L + 27 + 3r
tile summary to the coder                               L + 52
code, sector count and header registered                L + 53
tile address (SURFACE_BASE + 8t) registered             L + 54
metadata read, merge and write                          L + 53, L + 54, L + 55
packer starts                                           L + 55
packer reads row r                                      L + 56 + r
packer writes sectors and, with the last, a descriptor  L + 59 to L + 66
sector k launched into the output flops                 L + 68 + k
======================================================  ============================

The y chain and each lane run three tiles interleaved. For the tiles launched
at L, L + 8 and L + 16 the chain issues on the residues 1, 0 and 2 modulo 3, and
the lanes on 2, 1 and 0. A lane's last issue for a tile (L + 23 + 3r) comes
before it loads the row start of the tile launched three slots later
(L + 28 + 3r). dy is issued first because the chain needs it at L + 4, a cycle
before lane 0 needs dx. The lane loop closes through the adder and its thread
select, and the adder's stage 3 carries the select and nothing else.

The tile summary holds the slot count, the tile index, SURFACE_BASE and
FORCE_RAW as taken at launch, the input flags, the eight row classes, the
anchor, dx and dy. It moves along with the slots, is valid at L + 52 and is
held until L + 56. The coder registers the code, sector count and header at
L + 53 and adds the surface base and eight times the tile index in a cycle of
its own, at L + 54, so that the 35-bit add has a cycle to itself.
Because a tile's formatter transfer starts only after its descriptor is
written, and the previous tile has finished by then, every tile's sectors leave
at the fixed offsets of the last row of the table.

Lane shift store
----------------

Samples wait in the lanes. Lane r compares z[r][c] with p[r][c] at
L + 5 + 3r + 3c, when the prediction is in the loop register. Each lane keeps a
shift store behind a second clock gate of its own, enabled only in phase r of an
unfrozen cycle. The store therefore takes the row at the end of phase r, as it
leaves the bus, and shifts once per slot after that. Column c is in stage
floor((4 + 2r + 3c)/8) when it is needed, is tapped there and is kept only up
to that stage, so it costs 32 flops per stage from 0 to its tap.

====  ============================  =====
lane  tap stage of columns 0 to 7   flops
====  ============================  =====
0     0 0 1 1 2 2 2 3               608
1     0 1 1 1 2 2 3 3               672
2     1 1 1 2 2 2 3 3               736
3     1 1 2 2 2 3 3 3               800
4     1 1 2 2 3 3 3 4               864
5     1 2 2 2 3 3 4 4               928
6     2 2 2 3 3 3 4 4               992
7     2 2 3 3 3 4 4 4               1,056
all                                 6,656
====  ============================  =====

The raw banks cannot serve these reads. An all-raw stream would need 8 writes,
8 lane reads and 8 packer reads per slot, 24 accesses against the 16 that two
single-port banks give.

Memories and access budget
--------------------------

=============================  =================  ================================
instance                       macro              use
=============================  =================  ================================
``u_raw_bank0``,               fakeram7_64x256    raw rows, bank by launch slot
``u_raw_bank1``                                   parity, address {slot[3:1], r}
``u_res_bank0``,               fakeram7_64x256    even rows in bank 0, odd rows in
``u_res_bank1``                                   bank 1, address
                                                  {slot[3:0], r[2:1]}
``u_metadata.u_meta_ram``      fakeram_256x64     16 codes per word
``u_sector_fifo.u_fifo_ram0``  fakeregfile_64x64  bits 64i+63:64i of each sector
to ``u_fifo_ram3``                                in ``u_fifo_rami``
=============================  =================  ================================

The banks are wrappers in the top, and each wrapper holds its macro as
``u_macro`` (for example ``u_raw_bank0.u_macro``).

A residual row holds the eight residuals of the row as 16-bit two's complement
values in bits 16c+15:16c, and bits 255:128 are zero. A residual beyond 16 bits
makes the tile raw, so its clamped value is never packed.

Every single-port macro serves one access per cycle, which gives 8 per slot.

Macros are accessed only for tiles and commands. From the release of a core
reset until the input takes the first row of a tile or a flush or clear
starts, every macro enable stays low.

==================  ====================================  ===========================
memory              accesses per slot                     how they avoid each other
==================  ====================================  ===========================
raw bank b          8 writes, or up to 8 packer reads     written in slots of parity
                                                          b, read 7 slots after
                                                          launch (opposite parity)
residual bank 0     4 writes on odd cycles, 4 reads on    writes at L + 27, 33, 39,
                    even cycles                           45, reads at L + 56, 58,
                                                          60, 62
residual bank 1     4 writes on even cycles, 4 reads on   writes at L + 30, 36, 42,
                    odd cycles                            48, reads at L + 57, 59,
                                                          61, 63
metadata            1 read and 1 write per tile           one tile per slot, and
                                                          commands run only when the
                                                          pipeline is empty
sector FIFO macro   up to 8 writes and 8 reads            separate ports
==================  ====================================  ===========================

Each residual bank is therefore used on all 8 cycles of a slot at full rate,
and each raw bank on 8. A raw row written in slot s is read in slot s + 7 and
overwritten in slot s + 16, and a residual row is overwritten 16 slots after its
write, so neither is overwritten before it is read. Assertions in the top,
where the write side and the packer's read side of each bank meet, check that
a bank never sees a read and a write in one active cycle. The evaluator checks
that bank 0 is written only on odd cycles and bank 1 only on even ones, and the
metadata unit that its SRAM serves one access per cycle.

Sector FIFO and descriptors
---------------------------

The packer writes at most one sector per active cycle into the FIFO and writes
the tile's descriptor (35-bit address, 4-bit count) with its last sector, at
L + 66. The formatter starts a tile only when its descriptor is queued, and it
has then finished the previous tile, whose last read was at most at L + 66. So
the FIFO holds at most the 8 sectors of one tile and the descriptor FIFO at most
one entry in tile traffic. A flush writes one metadata sector (with a
descriptor of count 1) every 4 cycles, which the formatter takes at once.

=====================  ======  ==========  ======
queue                  depth   worst fill  margin
=====================  ======  ==========  ======
sector FIFO (sectors)  64      8           56
descriptor FIFO        4       1           3
=====================  ======  ==========  ======

The 64 entries are the depth of the macros, not a need of the schedule.
Overflow and underflow of both queues are checked by assertions.


Credit and freeze
=================

The formatter keeps a 5-bit credit counter that is 16 after reset. At every
edge it takes count - sent + credit_q, where sent is 1 when a sector is launched
into the output flops in that cycle and credit_q is ``l2_credit`` as registered
at the previous edge. ``l2_credit`` is sampled at every edge, frozen or not. A
sector launched in cycle t is on ``l2_valid`` in cycle t + 1. At the ports this
gives, for every cycle t after reset,

    count(t) = 16 - V(t) + C(t - 2)

where V(t) is the number of cycles up to and including t with ``l2_valid`` high
and C(t - 2) the number of cycles up to and including t - 2 with ``l2_credit``
high. A cycle is frozen exactly when count(t) = 0. The testbench can compute
this from the ports alone. A sector is sent only with count above 0, so the L2
never sees a beat without a credit. The counter cannot pass 16 because the L2
returns no more credits than sectors it has received.

In a frozen cycle the whole pipeline holds: input staging, fitter, lanes,
coder, packer, FIFO ports and every SRAM chip enable. The flops at the link
edges stay outside the freeze. ``rop_ready`` is loaded from the same next-state
compare (count_next = 0) as the freeze, so it is low in every frozen cycle.
``l2_valid`` is set only by a send in an unfrozen cycle, and the last sector
before a freeze is therefore seen in the first frozen cycle.

The compare feeds 16 registered copies of the freeze, one per region, each
loaded from (count_next = 0) and so equal to (count = 0). A copy drives the
enables of its region's clock gates and SRAM ports, some hundreds of pins
instead of the 16,000 flops, and only the compare-to-copy path crosses the die.

====  =======================
copy  region
====  =======================
0     input and counters
1     fitter and tile summary
2..9  lanes 0 to 7
10    raw banks
11    residual banks
12    coder and metadata
13    packer
14    sector FIFO
15    formatter read side
====  =======================

Every SRAM returns data in the cycle after its read. When that cycle is frozen,
the wrapper captures the data into a hold register and serves it after the
freeze, because the macro output is undefined after a cycle without a read.
This holds for the two-port FIFO macros too.

No macro reads or writes in a frozen cycle. The table gives each macro's
enables in such a cycle, sampled at the rising core_clk edge that ends it.
The address, write data and mask inputs are not sampled while the enables are
low, so they need not hold. An access that a freeze interrupts takes place in
the first unfrozen cycle, with the address and data it would have had.

==========================================  =========================  ============
macros                                      enables                    frozen cycle
==========================================  =========================  ============
``u_raw_bank0``, ``u_raw_bank1``,           ``ce_in``, ``we_in``       both low
``u_res_bank0``, ``u_res_bank1``
``u_metadata.u_meta_ram``                   ``ce_in``, ``we_in``       both low
``u_sector_fifo.u_fifo_ram0`` to ``3``      ``wen_in``, ``ren_in``     both low
==========================================  =========================  ============

A frozen cycle is the one that the port formula above gives, so the
testbench checks every macro's enables against it without looking inside the
design.


Metadata, flush and clear
=========================

Word j of the metadata SRAM holds the codes of tiles 16j to 16j+15, with tile
16j+m in bits 4m+3:4m. Each launched tile reads word tile[11:4] at L + 53,
replaces nibble tile[3:0] with its code at L + 54 and writes the word back at
L + 55. The update finishes inside the slot, and one tile launches per slot at
most, so updates of one word never overlap.

The SRAM is not reset. Its contents after power-up are unknown, and a core
reset leaves them as they were. Software issues a clear after power-up and
after a core reset before it relies on the metadata.

Metadata sector i holds words 4i to 4i+3, with word 4i+q in bits 64q+63:64q. It
therefore holds tiles 64i to 64i+63, with tile 64i+n in bits 4n+3:4n.

Commands arrive from the ring as flush and clear levels that the core holds
until it acknowledges. A command runs in these steps:

1. Tile intake stops at once (``rop_ready`` goes low). A tile that is complete
   in the staging still launches. A partly received tile stays in the staging
   and is completed after the command, so the drain does not wait for it.
2. The metadata unit's sequencer first waits four active cycles, so that a
   last row accepted in the cycle the command arrived has reached the input
   and shows as a waiting tile. It then waits until no complete tile waits in
   the staging and no row sits in the input's edge flop, no tile is between
   its launch and the packer's last FIFO write (nine at most, counted by the
   sequencer), the FIFO and the descriptor FIFO are empty, the formatter holds
   no read and the output flops hold no sector. META_BASE is taken in the last
   cycle of this wait.
3. A flush reads the 256 metadata words, one per active cycle, and writes one
   sector to the FIFO for every four words. The 64 sectors go through the FIFO
   and the L2 link under the credit rules, and the core waits until the last
   has left the output flops.
4. A clear writes 0 to the 256 words, one per active cycle, without L2 traffic.
   With both commands set, the flush runs first.
5. The core acknowledges, and intake resumes.

The drain takes at most 87 active cycles after the command reaches the core,
because the last tile accepted launches within 10 cycles of it and that tile's
output flops are empty 77 cycles after its launch. A flush then sends its 64
sectors four active cycles apart, the last on ``l2_valid`` at most 261 active
cycles after the drain's last cycle, and ends within 263. A clear takes 257, so
a command is acknowledged within 640 active core cycles of reaching the core.


Configuration and status
========================

The ring node keeps the register file in the ring_clk domain. The registers and
their fields are listed in the interface, Registers. A write to CONTROL,
SURFACE_LO, SURFACE_HI, META_LO or META_HI updates the ring-side register at
once and then crosses to the core, which keeps its own copy and applies it at
a tile boundary (see Addresses). A write to COMMAND crosses as a request that
the core acknowledges, and COMMAND reads back the pending bits until then.

ID holds no flops. Its bits 31:8 are constants of the read logic, and bits 7:0
are the revision, 0x00 in main's RTL and 0x02 in release 1.6's layout of ztc
(Revision 0x02). Each revision bit has a tie-high
and a tie-low cell side by side (``u_metal_rev`` in the ring register file),
and a metal connection picks the one that drives the bit. Synthesis keeps both
cells of every pair and reads the bit from the chosen cell's output, so a later
metal-only change can give the chip a revision that a ring read tells apart,
while the base layers stay as they are. The RTL carries the revision as a
parameter of the register file, which such a change updates in the same step.

Messages on the crossings carry a register index and a value. Besides the
register indices, index 0x0F is used on the core-to-ring channel as the core's
request for its configuration. It is not a register, and on the ring it reads
0 like every unused index.

The core holds the command as flush and clear levels until the sequencer is
done, then sends an acknowledge (index 0x06) and drops the levels. A command
that reaches the core while another runs can only come from a ring side that
lost its pending bits in a ring reset. The core refuses it and sets bit 2 of the
acknowledge. The ring side clears its pending bits on every acknowledge and
sets DROPPED when bit 2 is set.

When the core has nothing else to send, it sends snapshots of STATUS, TILES,
RAW_TILES and SECTORS in turn, so a snapshot is at most 64 ring cycles old,
except just after a core reset (interface, Registers). An
acknowledge goes first, then a configuration copy, then a fetch request.

* The STATUS snapshot carries CORE_READY (bit 0, the core holds all five
  configuration registers), FRAMING (bit 2) and IDLE (bit 3). The ring side
  keeps DROPPED (bit 1) itself and clears CORE_READY as soon as it sees a core
  reset.
* IDLE is set when no complete tile waits in the staging, no row sits in the
  input's edge flop, no tile is in the pipeline, the FIFO, the formatter and
  the output flops are empty and no command is held in the core. Rows of a
  partly received tile clear IDLE only while they pass the edge flop.
* TILES counts launches, each once although a freeze may hold the launch for
  several cycles. RAW_TILES counts the coder's raw decisions, so it follows a
  raw tile's launch by 53 active cycles. SECTORS counts beats on ``l2_valid``,
  metadata sectors included. All three are 32-bit and wrap.

Metal revision 0x01
-------------------

Release 1.4 is release 1.3 with one functional change made in metal alone and
released as metal revision 0x01 (ID 0x5A7C0101). Everything above describes
revision 0x00; this section gives what 0x01 adds. The interface, Registers,
gives the software view.

Software that sees RAW_TILES grow cannot tell a tile that held a NaN, an
infinity or a denormal from one whose residuals were too wide, and it needs
that to decide whether to set FORCE_RAW for a surface. STATUS bit 5, SPECIAL,
says that a tile holding such a sample went through the coder since the last
clear command or core reset.

===========================  =====================================================
where                        what
===========================  =====================================================
core                         a sticky bit, set in the cycle that the coder takes a
                             summary whose ``summary_input_raw`` is high (the
                             coded tile registers' enable, so a tile that a
                             freeze holds counts once), whatever FORCE_RAW and
                             WIDE say; cleared as a clear
                             command ends (the cycle of ``cmd_done`` with the clear
                             level held, before the acknowledge) and by the core
                             reset
STATUS snapshot              bit 5 carries it, as bit 2 carries FRAMING
ring side                    STATUS bit 5 holds the last snapshot's bit; it clears
                             on an acknowledge (index 0x06) with bit 2 low while
                             the COMMAND pending clear bit is set, and on a ring
                             reset; a STATUS read returns the value after the
                             access, as for the other bits
metal revision               bit 0's tie pair swapped, so ID reads 0x5A7C0101
===========================  =====================================================

The ring side clears its copy at the clear's acknowledge, so software that
waits for COMMAND to read 0 never reads a SPECIAL from before the clear. The
core cleared its bit in the cycle it finished step 4, before it sent the
acknowledge, and the channel carries one message at a time in order, so no
older snapshot arrives after the acknowledge. A refused command cleared
nothing in the core, so its acknowledge (bit 2 set) leaves the copy alone, and
so does a flush's, whose pending clear bit is low. After a core reset the copy
keeps its value until the next STATUS snapshot, as FRAMING does. Bit 4 stays
reserved and reads 0. A special tile cannot meet a clear's step 4 in the
coder: intake stops at step 1 and the drain of step 2 empties the pipeline.

The change is a script on release 1.3's routed database (Spare cells): 19
spare cells in three islands, the flop of the core's bit between the coder and
the core register file, its snapshot term among the register file and the
status channel's sender, and the ring copy and its read term beside the ring
node. It taps nets that the netlist already has: the coder's summary enable,
the last evaluator stage's special flag, the metadata sequencer's done term,
the clear level, a leaf of the core reset's buffers, the sender's
acknowledge-or-copy and snapshot-pointer terms, the fetch flag and bit 5 of the
word to send; on the ring side the acknowledge decode, the pending clear bit,
the held word's bits 2 and 5, the snapshot decode that loads FRAMING, the ring
reset, the read decode of STATUS and the response register's bit 5 term. The
patched RTL reads back what the gates read, so the changed layout's netlist
and the patched RTL compare equal.

The load and clear terms of the ring copy start at the core-to-ring channel's
held word, core_clk flops, so they are crossing paths held to one core period
(Crossings), not ring paths: the constraints find the copy flop and the
response register among the crossing ends, as they find every register that
captures the held word. SPECIAL's two flops are spares and stay off the scan
chains, so they are tested by function only; the chains and their patterns are
those of revision 0x00.

Revision 0x02
-------------

Release 1.6 lays ztc out again from its RTL as revision 0x02 (ID 0x5A7C0102),
with revision 0x01's function. SPECIAL's core bit and ring copy are RTL, so
their flops are scan flops on the chains, as in ztc_w. The outline, the pins
and their order, the floorplan, the spare islands and the flow's settings are
release 1.3's, and the hold repair after routing of ztc_w (Derivative ztc_w,
Timing repair) follows the router. Bits 7:0 of ID come from the tie pairs of
Metal revision, set to 0x02 by the RTL.

make builds the sources in a copy in ``build/rev-02``: main's RTL and bench
with the patches of ``rev-02/``, which add SPECIAL, the ID and the bench's
``special`` run. Main's RTL keeps revision 0x00's function and ID, which the
locked testbench checks. Release 1.4's metal change is not rebuilt, since
main's RTL no longer gives release 1.3's layout.


Resets
======

``core_rst_n`` and ``ring_rst_n`` assert asynchronously and are released through
a two-flop reset synchronizer in their own clock. Flops past the synchronizers
use synchronous reset, because the ASAP7 scan flops have none, so each clock
must run while its reset is low. The pipeline clock gates are enabled during
reset for the same reason.

The core's synchronizer is followed by two plain core_clk flops, which resample
the assertion too. The core logic therefore enters and leaves reset on a clock
edge, and no output, flop or SRAM enable follows the pin between edges.
Counting the first rising edge after the pin falls as edge 1, the core logic is
in reset from edge 3 (edge 4 when the first flop resolves late). After the pin
rises it acts again from edge 5 (edge 6). ``rop_ready`` and ``l2_valid`` are
ordinary registers of this logic and fall at the edge at which it enters reset.
A row taken at that edge belongs to the interrupted tile and is lost, and a
beat on ``l2_valid`` at that edge is delivered.

The ring logic takes the synchronizer's output directly, because its release
time is tied to the ring master's quiet window. The ring logic, ``ring_out_valid``
included, is in reset from ring edge 1, or edge 2 for flops that miss an
assertion close to edge 1, and acts again from edge 3 after the pin rises
(edge 4). A flop that samples the assertion at an edge has a whole 10 ns cycle
to resolve, so ``ring_out_valid`` is settled long before the next node samples
it.

The register file and the crossings' ring side (the ring's reset watch and the
sender of the channel to the core) take the ring reset through one more
ring_clk flop, which resamples the assertion and passes the release at once.
The registers, the request toggle, each bit of the held word and the ring
side's reset level otherwise sample one asynchronous event on paths of their
own and could take it at different edges, and the core could take a word made
of two messages or of a register half reset. Behind the one flop they all
take the assertion at edge 2, or at edge 3 when that flop resolves late. A
message launched before then crosses whole, and none is launched from then
on. The ring node's input and output edges take the reset as the rest of the
ring logic does.

No port accepts a transfer while the logic behind it is in reset. ``rop_ready``
is low during a core reset, ``l2_credit`` is ignored during a core reset,
``ring_in`` is ignored and ``ring_out_valid`` is low during a ring reset.

Core reset alone
----------------

* Every tile in flight is dropped, a partly received one included, and so is
  every sector in the FIFO and the output flops.
* The credit counter returns to 16.
* TILES, RAW_TILES, SECTORS and STATUS.FRAMING clear. The metadata SRAM keeps
  its contents.
* After release the input takes a tile only from a row 0 (its expected row is 0).
* The core then sends its fetch request, and the ring side answers with
  CONTROL, SURFACE_LO, SURFACE_HI, META_LO and META_HI in that order. The core
  raises ``rop_ready`` only once it holds all five.
* With the ring side out of reset, a core reset shorter than a ring cycle ends
  with ``rop_ready`` high again within 40 ring cycles of the fall of
  ``core_rst_n``. About 11 go to each side seeing the other's reset level and
  the watch clearing, 5 to the fetch, 1 to the pending bits and 20 to the five
  configuration messages. A longer reset ends with ``rop_ready`` high within
  40 ring cycles of the rise of ``core_rst_n``.
* The L2 slice resets its end of the link with the core (the integration notes,
  L2 link).

Ring reset alone
----------------

* The ring node resets, register file and ring output included.
* The core keeps its configuration and its work. A command that it runs
  completes without an acknowledge. A COMMAND written after the release that
  reaches the core while that command still runs is refused and dropped, with
  DROPPED set, and one that reaches it later runs and is acknowledged.
* After release the core copies its configuration back to the ring side, in
  index order from CONTROL to META_HI. Reads of the configuration registers
  return the core's values no later than 64 ring cycles after release, unless
  a core reset cuts the copy (Handshakes across a one-sided reset). A
  configuration register written after release keeps the written value, and
  a returning copy does not overwrite it.
* The snapshot registers read 0 until their next snapshot arrives.

Both resets give the defaults everywhere, and the configuration is then 0.

Handshakes across a one-sided reset
-----------------------------------

Each side sees the other side's reset as a synchronized level. A side holds
its own reset level until the other side has seen it, because a core reset of a
few core cycles can fall between two ring edges.

* While the other side is in reset and for two cycles after, a receiver takes
  the incoming toggle as its own without acting on it. It also does so while
  it sees the other side still watching its own reset, so that a toggle
  launched before the other side saw the reset is never acted on.
* A sender starts no transfer until the other side has stopped watching. The
  request toggle keeps its value through a reset of its own side and clears
  only when both sides are in reset, so a receiver never sees a change that
  was not sent.
* A command that is pending on the ring side when it sees a core reset is
  dropped, its pending bits clear and DROPPED is set. Configuration writes
  still pending there cross after the release.
* Acknowledges and configuration copies waiting in the core when it sees a
  ring reset are discarded, since the ring side has lost the state they refer
  to. A command that the core is running then completes without an
  acknowledge, so the ring side never takes it for a command written after the
  reset.

When both sides are usable again, a core that holds its configuration copies it
to the ring side, and a core without one sends the fetch request. A core with no
configuration therefore asks again each time the ring side leaves reset, and a
ring side leaving reset gets the core's copy only while the core holds one. A
transfer of the configuration itself is never reported as dropped. A core reset
within 64 ring cycles of a ring reset's release can cut the copy. The registers
that the copy had not reached keep 0, unless written after the release, and the
core fetches them so. Software writes the configuration again after such a pair
of resets.


Crossings
=========

The two clocks are asynchronous. All crossings use the two-flop synchronizer
wrapper, and only toggles and reset levels cross through synchronizers.

* Ring to core: one channel of {index[7:0], value[31:0]} behind a toggle
  request and acknowledge. It carries configuration writes, the configuration
  sent in answer to a fetch request, and commands (index 0x06).
* Core to ring: one channel of the same form. It carries the status snapshots,
  command acknowledges, fetch requests and the configuration copy after a ring
  reset.

The receiver passes the request toggle through two more flops after its
synchronizer before it acts. The sender's reset level changes no later than the
toggle, but it crosses on its own path, which may be up to one core period
slower (833 ps or 1.0 ns by the grade), and
its synchronizer may resolve a cycle late. Two flops cover both at core_clk, so
the level is always seen first. A receiver acts on a request only if the
other side's synchronized reset level is still inactive two cycles after the
request was seen. The receiver's wait on the other side's watch (Handshakes
across a one-sided reset) also covers a toggle cleared right after a short
reset of the other side, so either measure alone closes that case, and the
two flops remain for skew in general.

The data word of a channel stays stable from its request to its acknowledge, so
it needs no synchronizer. Every crossing path and asynchronous input is bounded
by a maximum delay of one core period of the grade, 833 ps at 1.2 GHz and
1.0 ns at 1.0 GHz (the limit ``max_delay_ns`` is 1.0 ns), with hold checks
removed.

A transfer takes several ring cycles, so the ring side cannot send one per
ring write. It keeps a pending flag per configuration register and for COMMAND,
and the channel carries the register's current value. Several writes to one
register before it crosses therefore reach the core as the last value written.
Pending configuration crosses ahead of a pending command, in index order, so
that a command acts with the configuration written before it.

In ``func`` a transfer from the ring to the core holds the channel for at most
four ring cycles. The request toggle passes the synchronizer and the two extra
flops in core_clk, and the core takes the message and toggles its acknowledge
one core cycle later, within about 7 ns of the request. The acknowledge then passes
two synchronizer flops in ring_clk, and the next request leaves at the
following edge. That is three ring cycles, and four when a synchronizer
resolves a cycle late.

This bounds the time a configuration write takes to reach the core. We count
the ring cycle in which the write arrives on ``ring_in`` as the first. The node
registers it at the end of cycle 2, and the channel can launch it at the end of
cycle 3. At most five messages go ahead of it: one launched by the end of cycle
2 and still on the channel, and the other four configuration registers, because
a command waits behind pending configuration. The write therefore leaves by the
end of cycle 2 + 5 x 4 = 22 and reaches the core by the end of cycle 23. This
holds while neither side is in reset and no other configuration register is
written meanwhile, since a later write to a register of lower index crosses
first. Each write to another configuration register meanwhile adds at most four
ring cycles. A command written after configuration reaches the core after it.
By the same count and under the same conditions, a command reaches the core by
the end of ring cycle 7 + 4k, where k is the number of configuration messages
pending ahead of it (up to five, the answers to a fetch included).


Clocking
========

The block has two speed grades on one layout: 1.2 GHz (core_clk at 833 ps),
for which it is built, and 1.0 GHz (1,000 ps), the locked configuration. The
constraints take core_clk's period from ``CORE_PERIOD_PS`` (833 unless set),
and the crossing and reset bounds follow it; nothing else differs between
the grades.

=========  ==========================  ==================  =============  ==========
clock      period, func                period, shift       uncertainty    pin
                                                           (hold, setup)
=========  ==========================  ==================  =============  ==========
core_clk   833 ps (1.2 GHz grade),     10 ns               10 ps, 30 ps   north edge
           1.0 ns (1.0 GHz grade)
ring_clk   100 MHz: 9,996 ps (12 core  10 ns               10 ps, 300 ps  north edge
           periods) at 1.2 GHz, 10 ns
           at 1.0 GHz
=========  ==========================  ==================  =============  ==========

ring_clk is asynchronous to core_clk. Its constraint takes the whole number of
core periods nearest below 10 ns, so that the timer finds a common period of
the two clocks; at 833 ps that is 0.04% faster than 100 MHz, which only
tightens it.

There are two modes. ``func`` is the mission mode. ``shift`` runs both clocks at
100 MHz with ``scan_en`` high. Setup closes at SS (0.63 V, 100 C) with 5% OCV,
and hold closes at SS, TT and FF.

================================  =========  ===================================
ports                             mode       budget
================================  =========  ===================================
rop_valid, rop_row, rop_tile,     func       input delay 450 ps
rop_data
rop_ready                         func       output delay 500 ps
l2_valid, l2_addr, l2_count,      func       output delay 500 ps
l2_data
l2_credit                         func       input delay 500 ps
ring_in_*, ring_out_*             func       4.0 ns of the ring period
scan_*                            both       40% of the period
every port                        shift      40% of the period
core_rst_n, ring_rst_n            both       maximum delay of one core period
                                             (833 ps or 1.0 ns)
================================  =========  ===================================

The port budgets are absolute times, the same at both grades, so at 833 ps
they leave 167 ps less inside the block than at 1.0 GHz. Every port is assumed
to be driven by a BUFx2_ASAP7_75t_L and to drive 8 fF. Every input goes
straight into a flop, except the resets, which go to the reset synchronizers,
and ``scan_en`` and ``scan_in``. Every output comes straight from a flop.

Measured timing risks
---------------------

The paths below decide the timing of the block. They are measured at SS with
the extracted parasitics of release 1.3's routed block at 833 ps
(``build/views/risks.txt`` and ``make timing-plan`` after ``make views``, run
views-4), with setup slack in ps. At 1.0 GHz every figure is 167 ps larger.

The lane recurrence is the worst path of the block. Each lane's step adder is
a loop of three stages, one tile in each: the alignment (into ``s1``), the add
(into ``s2``) and the normalization with the thread select (into ``sum``),
which feeds the alignment again. Clock offsets and retiming only move slack
round a loop, so a loop is judged by the total of its three stages.

====  =========  =====  ======  ==========
lane  alignment  add    select  loop total
====  =========  =====  ======  ==========
0     70.0       28.3   85.8    184.1
1     68.1       59.3   73.0    200.4
2     73.9       93.6   78.0    245.5
3     34.8       49.7   32.2    116.6
4     61.0       29.7   48.0    138.7
5     37.7       34.4   87.7    159.8
6     57.8       43.2   67.4    168.4
7     59.4       30.5   120.8   210.6
====  =========  =====  ======  ==========

Release 1.2's block, timed at 833 ps, had every loop short, by 13.9 to 114.3
ps, and 262 failing endpoints in the lanes, the fitter, the coder and the
metadata (``runs/grade-1.rst``). Each class got the lever below; none needed a
change of the RTL.

============================  =====================================================
class                         lever and why
============================  =====================================================
lane loops                    synthesis at the grade's period, which maps the
                              alignment, add and select cones with SLVT cells and
                              larger sizes, and the layout's repairs, which size
                              and swap Vt on what is left. These cut delay, add no
                              stage and leave the loop's three cycles as they are.
                              SLVT costs leakage, which the power goals count: the
                              block holds 9.4% SLVT after synthesis.
fitter, coder, metadata       the same: their misses were single stages of 17 to
                              55 ps
credit compare to the copies  none: +190.4 at 833 ps, from the unchanged placement
                              of the copies
copies to their enables       none: +239.4 to +563.5 (table below)
SRAM inputs and outputs       none: +115.5 and +289.6 at 833 ps
port registers (south edge)   none: the ROP inputs +134.1, rop_ready +114.0, the L2
                              outputs +73.1, l2_credit +101.8
============================  =====================================================

The credit compare feeds the 16 freeze copies, and each copy feeds its
region's clock-gate and SRAM enables, the load gates' among them.

=====  ===============  =============  =======  ======  ============
copy   region           setup (ps)     enables  fanout  buffer depth
=====  ===============  =============  =======  ======  ============
0      input            239.4          10       26      2
1      fitter           364.6          7        2       0
2..9   lanes            472.8 - 546.1  2        2 - 3   0 to 1
10     raw banks        265.1          4        9       2
11     residual banks   325.5          4        11      2
12     coder, metadata  313.2          13       10      1
13     packer           337.9          7        2       0
14     sector FIFO      350.9          13       12      3
15     formatter        563.5          2        4       1
=====  ===============  =============  =======  ======  ============

Clock gates
-----------

Each stage and region gets its own clock gate, an ICGx1_ASAP7_75t_L behind a
wrapper, enabled by (not freeze) or (in reset) and with SE tied to ``scan_en``.
Each lane has a second gate for its shift store, enabled only in phase r of an
unfrozen cycle. The store holds data alone and needs no reset, so this gate
stays closed in reset. The link-edge flops, the credit counter, the freeze
copies and the IDLE flop of the metadata sequencer run on the ungated clock.
The IDLE flop must see the link empty after the last sector, in a freeze
that the spent credit starts.

A register group of 16 bits or more that loads together under one condition
has a load gate of its own in place of a load-enable multiplexer per flop. The
gate takes core_clk directly and is enabled by the load condition and the
stage gate's term, (not freeze) or (in reset), so no gate sits behind another.
Every load condition comes from registers, none from an input port.

==========  ==========================================================  =====
unit        groups (gates)                                              bits
==========  ==========================================================  =====
input       staging rows (8), launch registers (1)                      2,100
fitter      anchor and held sample, operand, dy, dx (4)                 160
summary     tile summary entries, moved on in phase 0 (1)               978
coder       coded tile, coded address (2)                               226
packer      read stage, raw row, residual row, pack stage, sector and   1,285
            accumulator, descriptor (6)
metadata    flush sector quarters (4), update, merge, sector address    371
            (3)
FIFO        descriptor entries (4)                                      156
formatter   read-ahead address and count (1)                            78
==========  ==========================================================  =====

The SRAM hold registers, the link-edge and output flops, the crossing data and
the ring-side and core-side register files keep their multiplexers.

Scan
----

The block has full scan. SDFHx* flops are swapped in after the floorplan and
stitched by location after the first global placement, into 16 chains on
core_clk (about 1,240 flops each) and one chain on ring_clk (chain 16).
Once the clock tree is built, each chain keeps its flops but is stitched again
leaf by leaf, taking the leaves from the latest clock arrival to the earliest,
so that almost every link joins two flops of one leaf and no link between
leaves runs to a later clock. ``scan_out`` is tied low in the RTL until the
chains are stitched. The reset synchronizers stay off the chains, and no chain
ends on the first flop of a synchronizer.

Spare cells
-----------

The base layers carry spare cells so that a late fix can be made in metal
alone. They stand in 40 islands of the same 22 cells on an 8 x 5 grid over the
core, 28.3 um apart east to west and 28.2 um north to south, so that no cell
lies more than 20 um from an island's point where no macro is in the way. A
point on a macro or within 5 um of one moves to the nearest free point; this
puts two islands side by side at the west and east SRAM columns in the
middle three rows, and moves one north-centre island off the metadata SRAM.
The farthest logic cell from a complete island is 22.8 um away in release
1.2 (run signoff-9) and 22.7 um in release 1.3 (run signoff-11); the spares
check, ``make check-spares``, fails one over 25 um.

=====================  =====  ==================================================
cell                   each   for
=====================  =====  ==================================================
SDFHx1                 2      a register; the flop that the block uses
NAND2xp5, NOR2xp33     2, 2   logic
NAND3xp33              1      decodes
AND2x2, OR2x2          1, 1   logic without an inverter
AOI21xp5, OAI21xp5     1, 1   set, clear and select terms
AOI22xp5, OAI22xp5     1, 1   two-way selects
XOR2xp5                1      compares and parity
INVx1, INVx2           2, 1   the true value behind a flop's QN
BUFx2, BUFx4f          1, 1   repair of a long or loaded wire
HB1xp67                1      hold delay, as the hold repair uses
TIELOx1                1      ties every spare input of its island
TIEHIx1                1      a 1 for a change
=====================  =====  ==================================================

The 880 spares are 1.35% of the routed block's 65,288 standard cells and 86
um2 (0.79%) of its 10,880 um2 of cell area in release 1.3 (run signoff-11;
1.35% of 65,029 in release 1.2, run signoff-9; the grid was
chosen in ``runs/spares-1.rst``). They are made
on legal sites once the power grid is in, and fixed, so that placement flows
round them and no later step moves, sizes or removes them.

* Inputs: all tied to the island's TIELO, so nothing toggles, and outputs
  open. The sign-off's structure check passes with them as they are, so
  nothing is listed for them.
* Clock: each spare flop takes the ungated clock of the register nearest its
  island (78 on core_clk, 2 on ring_clk) and the tree hangs it on a nearby
  leaf. A change that uses one then rewires D and QN only, and the tree and
  its skew stay as signed off. The cost is the clock pins of 80 flops, 0.098
  mW at TT on the sign-off's workload, against 0.001 mW for the other 800
  spares, mostly the 0.72 uW of leakage of all 880 (run signoff-9, by
  ``flow/power_breakdown.py``).
* Scan: the spare flops stay off the chains. A chain through them would have
  to be cut to use one, which changes the chains in a metal change; a spare
  taken into use is a flop without scan, tested by function only.

At 1.2 GHz the spares reach only cones with room. A spare is a small LVT
cell: from the kit's Liberty at SS, a NAND2xp5 or AOI21xp5 with 11 um of wire
to its island takes 31 to 42 ps, and the wire adds 9 to 16 ps to the cone's
driver, so one gate from a near island costs 45 to 60 ps; at 23 um, 65 to 90
ps, and two levels 90 to 110 ps. The lanes' adder stages hold 28.3 to 93.6 ps
at 833 ps in release 1.3, and each lane's worst stage 28.3 to 70.0 ps (the
table in Measured timing risks), so a fix inside an adder cone closes at 833
ps only in lanes 1 and 2, and at 1.0 GHz, with 167 ps more, in every lane.
Control logic, the freeze enables (+239 ps and more) and the ring side have
room for it. The spares offer no SLVT cell and nothing above x4 drive to win
the delay back; a fix in a critical adder cone at 1.2 GHz needs base layers.
The gate figures are estimates from the Liberty tables and the platform's
wire values, not a routed change.

A metal-only change uses them through ``make flow-metal-eco ECO_NAME=...``
(``flow/metal_eco.tcl``). Its change script, ``eco/NAME/change.tcl``, takes
the nearest free spare of a cell type (and of a clock, for a flop), connects
its pins to the nets of the design's registers and gates, and may move a
revision bit to the other tie of its pair. Only the nets it touches lose
their wires and are routed again; every other wire is held as it is while
the change routes, and the new wires keep the clock tree's rule spacing
(twice the normal) to every clock net's wire. The stage stops if the route
leaves a violation, if a new wire comes closer to a clock wire than that
rule, or if a clock net's wire or a cell of the base layers was added,
removed, resized or moved. A revision bit's
two ties swap their nets, so the freed tie keeps an open net like every idle
tie. The change's RTL and bench
patches and its sign-off configuration sit beside the script.

Before a change is made, ``make eco-dry-run`` runs its script on the routed
base without routing: it lists the spares that the script takes, by type and
island against what each island holds, and the base's setup and hold slack at
the grade's period through every net that the script taps, since a tapped net
is routed again whole. After it, ``make eco-paths`` times every path through
the change's nets at both grades. Release 1.4 (metal revision 0x01, Metal
revision 0x01 above) is the first change made so: 19 spares from islands
x3y2, x3y3 and x3y4 (``runs/rev-01-1.rst``). A spare flop taken by a change
keeps its clock wiring and stays off the scan chains, so it is tested by
function only.

Metal revision
--------------

ID bits 7:0 come from eight pairs of a TIEHI and a TIELO (Configuration and
status). Both cells of each pair are kept through synthesis and layout, and
after placement each pair sits side by side in one row and is fixed, so that
a metal change swaps the bit's net from one cell to the other over a
distance of a cell's width.


Floorplan
=========

Sizes
-----

=========================  ======  ============  ===========  =================
macro                      count   size (um)     area (um2)   with 3 um halo
=========================  ======  ============  ===========  =================
fakeram7_64x256            4       33.25 x 46.8  6,224        8,290
fakeram_256x64             1       16.72 x 42.0  702          1,091
fakeregfile_64x64          4       8.36 x 28.0   936          1,953
all                        9                     7,863        11,333
=========================  ======  ============  ===========  =================

The sizes are those of the macros' LEF abstracts.

The logic of release 1.1 is 55,085 cells after synthesis, with LANES at 8,
the only value that gives one tile every 8 cycles. The first estimate of
50,000 counted flops and logic but not the cells that the library and the
register policy add around them. The RTL with the load gates (merge f73fa0d)
gives:

==========================================================  ======  ======
part                                                        1.0     1.1
==========================================================  ======  ======
flip-flops (DFFHQNx*, swapped for SDFHx* after the          20,224  20,224
floorplan)
inverters, most of them on the QN outputs of the flops      18,131  14,048
load-enable multiplexers and other AO32x1                   11,196  844
clock gates                                                 24      58
other logic, synchronizers and the nine SRAMs               12,738  19,911
synthesized netlist                                         62,313  55,085
==========================================================  ======  ======

Release 1.2 adds the metal revision's 16 tie cells (Metal revision), and the
ID's read logic takes another form around them: 54,964 cells after synthesis.
Layout adds the 880 spare cells (Spare cells). Release 1.3 synthesizes at the
1.2 GHz grade's 833 ps: 55,986 cells, 9.4% of them SLVT (``runs/grade-1.rst``),
and the layout shares one tie cell among 16 tied macro pins, 32 ties in place
of 512.

The library's flops at this size have only a QN output, and synthesis keeps
each register's polarity for the sign-off's register compare, so a flop that
is read true needs an inverter unless the reading gate inverts. Release 1.1
allows the library's xp sizes, in which most inverting gates come, and gives
register groups of 16 bits or more a clock gate in place of their
multiplexers (Clock gates). Layout then adds the clock tree, the timing repair
and the hold cells after the tree. In release 1.0 these were 14,052 hold
buffers, which brought the routed block to 82,361 cells; stitching the scan
chains again by clock leaf, clocking the SRAMs two tree levels early and the
HB delay cells cut them to about 2,600 (``runs/recovery-1.rst``).

The outline was fixed at RTL freeze from the scan-swapped cell area of 11,090
um2 (62,285 cells). At 54% of the area left after the macros and their full 3
um halos (3,470 um2) the core needs 31,869 um2, and on the site and row grid
we take 226.152 x 140.94 um (1.605:1). With a 2.16 um margin the die is
230.472 x 145.26 um, or 33,478 um2, which the specification's outline goal
bounds at 33,480 um2.

Placement
---------

The floorplan follows the data flow from the south-west (input) to the
south-east (formatter).

* West column: raw banks 1 and 0 stacked, mirrored so that their pins face east
  toward the input stage.
* East column: residual banks 1 and 0 stacked, pins facing west toward the
  packer. Each column is 105.6 um tall with halos, out of 137 um.
* South-east interior, clear of the pin band: the four FIFO macros side by
  side, with a channel on each pin edge, between the packer and the formatter.
* North centre: the metadata SRAM beside the ring node.
* Centre and north: the eight lanes in two rows of four, fed by the row bus and
  the fitter's broadcast from the south-west.
* South-west: input and fitter. East: coder and packer. South-east: formatter.

The raw read bus crosses the die from west to east once and gets a register
halfway, which the packer's schedule includes. The broadcast of dx and the row
starts changes once per thread and can be pipelined. The freeze cannot be, so
its copies sit in their regions.

Hold buffers at the macros
--------------------------

The macro inputs need hold buffers at FF, about five a pin. We count the
inputs other than clocks. The FIFO macros' write masks are tied high and need
none. At HB1xp67 size (0.058 um2) and 54% density this gives these bands in
front of each pin edge, outside the halo:

=================  ==============  =======  =========  ===========
macro              inputs a macro  buffers  edge (um)  band (um)
=================  ==============  =======  =========  ===========
fakeram7_64x256    264             1,320    46.8       3.0
fakeram_256x64     74              370      42.0       1.0
fakeregfile_64x64  78              390      28.0       1.5
=================  ==============  =======  =========  ===========

The nine macros have 1,442 such inputs, about 7,200 buffers and 420 um2.

Pins
----

The south edge carries 570 pins. ``rop_*`` (273 pins) take the west half and
``l2_*`` with ``l2_credit`` (297 pins) the east half, in the L2 slice's bus
order. On 219 um that is one pin every 0.38 um, or 8 tracks of M5 (0.048 um
pitch) and 6 tracks of M7 (0.064 um pitch), so the two layers carry them with
room. The densest half, the L2 half, has one pin every 0.37 um. The north edge
carries the clocks, the resets, the ring ports and the scan ports (137 pins).

On the routed block the south pins span 225.8 um, 285 on M5 and 285 on M7,
0.397 um apart on average and 0.79 um apart on each layer, with at least 0.48
um between two M5 pins and 0.32 um between two M7 pins. Their port paths
keep this slack at SS (release 1.1, run signoff-8), in ps:

==============  =====  =====
ports           setup  hold
==============  =====  =====
``rop_*`` in    277.1  44.4
``rop_ready``   211.3  146.0
``l2_*`` out    194.8  76.9
``l2_credit``   263.6  61.3
==============  =====  =====

Layers and power
----------------

Signals route on M1 to M7. The power grid uses M1 rails with straps up to M9,
and M8 and M9 carry power only. Static IR drop stays within 3% per rail. For
that analysis each single-port macro counts 2.5 mW and each two-port macro 1.0
mW (16.5 mW for the nine). The sign-off adds these figures to the macros' own
Liberty power, so its drop is the stricter one. Every drop figure says which of
the two counts it uses. Cells are LVT, with SLVT on at most 35% of them.

The SRAM Liberty views in the kit are typical only (0.7 V, 25 C). Every SRAM
timing and power figure at SS or FF rests on them and is an estimate. For that
reason the constraints derate the macros' delays by 10%, twice the 5% OCV of the
cells.


Throughput figures
==================

The sustained run (``+test=workload``) starves credits on at least 20% of
cycles and prints two figures over its full-rate section, in which the ROP
offers a row in every cycle. The window runs from the cycle in which the
second tile's row 0 is accepted up to, but not including, the cycle in which
the last tile's row 0 is accepted. It leaves out the first tile, which can wait
up to seven cycles for the first slot boundary. K is the number of row-0
acceptances from the second tile's to the last tile's, both included, N the
number of cycles in the window and F the number of frozen cycles in it.

* ``FIGURE tile_interval_cycles`` = (N - F)/(K - 1). It must be at most 8.0.
* ``FIGURE credit_starved_pct`` = 100 F/N. It must be at least 20.0.

Every sector of the run must match the model bit for bit, and none may be lost
or duplicated.


Derivative ztc_w
================

A second chip of the family puts the block beside an L2 slice to its west, in
a slot taller than wide. The macro cannot be turned a quarter for it, because
ASAP7 rows run east to west and every SRAM has its pins as M4 shapes on one
vertical edge, which a quarter turn would lay across M4's direction. Release
1.5 therefore lays the block out afresh as a second level, ``ztc_w``, in an
upright outline with the bus pins on the west edge and the clock, reset, ring
and scan pins on the east edge.

The module and the cell of the views keep the name ``ztc``. ztc_w's views
stand in ``views/ztc_w/``, and a chip loads one library or the other. Level
ztc and its releases stay as they are. ztc_w's
settings and stage scripts are files of its level, which make passes to the
shared flow through level variables whose defaults are ztc's files.
``make ztc_w-TARGET`` runs any target for ztc_w in ``build/ztc_w``.

Function and scan
-----------------

ztc_w has revision 0x02's function, STATUS bit 5 SPECIAL included (Metal
revision 0x01, Revision 0x02), and ID 0x5A7C0201. Bits 31:8 are its block
identifier, 0x5A7C02. Bits 7:0 come from the eight tie pairs of Metal
revision and count ztc_w's revisions from 0x00, the value of release 1.5's
layout; release 1.6 is 0x01. The interface, Level ztc_w, gives the software
view.

make builds the sources in a copy in ``build/ztc_w``: revision 0x02's copy,
then ztc_w's RTL and bench patches for the ID. A patch that no longer applies
stops the build.

SPECIAL's two flops are flops of the RTL here, so they are swapped for scan
flops and stitched like any other into the 16 chains on core_clk and chain 16
on ring_clk (Scan). In ztc's revision 0x01 they are spares off the chains.

Outline
-------

=====================  ====================  ====================
                       ztc                   ztc_w
=====================  ====================  ====================
core (um)              226.152 x 140.94      140.94 x 225.99
sites by rows          4,188 by 522          2,610 by 837
die (um)               230.472 x 145.26      145.26 x 230.31
die area (um2)         33,478                33,455
long edges             north and south       west and east
=====================  ====================  ====================

The core keeps ztc's 2.16 um margin and ztc's sizing rule. The 11,090 um2 of
cells that fixed ztc's outline (Floorplan, Sizes) take 54.05% of the 20,518
um2 that the upright core leaves after the nine macros and their 3 um halos.
The rule asks for 837.6 rows, and 838 rows would give a die of 145.26 x
230.58 um, 33,494 um2. The specification bounds ztc_w's die at 33,480 um2 and
its height over its width at 1.5 to 1.7, so the core stops at 837 rows. The
floorplan check (``flow/ztc_w/floorplan_check.mk``) holds the starting
utilization to 54% plus one point and the core's height over its width to 1.5
to 1.7, and allows the SRAMs R0, MY, MX and R180.

Pin edges
---------

=====  =====  ==============================================  ================
edge   pins   order from north to south                       layers
=====  =====  ==============================================  ================
west   570    ``rop_*`` (273 pins), then ``l2_*`` with        M4 and M6 in
              ``l2_credit`` (297 pins), in the L2 slice's     turn
              order, which is ztc's south edge from west to
              east with ``rop_valid`` at the north end
east   137    scan ports of bands 0 and 1, ``ring_in_*``,     M6, with
              ``core_rst_n``, ``core_clk``, ``scan_en``,      ``core_clk`` and
              ``ring_clk``, ``ring_rst_n``, chain 16's scan   ``ring_clk`` on
              ports, ``ring_out_*``, scan ports of bands 2    M4
              and 3
=====  =====  ==============================================  ================

The scan ports follow the stitch's bands from north to south. Band k from the
north holds chains k, 4 + k, 8 + k and 12 + k, each as ``scan_in`` and then
``scan_out``, and the ring chain's ports stand beside the clocks.

The pins of an edge are spread evenly over the core's height in table order,
each on the free track of its layer nearest its share (0.40 um on the west
edge, 1.65 um on the east edge). An M6 strap pair closes 0.8 um of tracks, so
a pin may stand up to two shares from its own. An M4 pin stands only where no
SRAM within 10 um of the edge blocks M4, and the pin script stops on an M4 pin
beside an SRAM, which on the east edge leaves M4 to the gap where the two
clocks enter. ``flow/pin_order.tcl`` writes ztc_w's pin table
(``flow/ztc_w/pin_order.csv``) from the same lists as ztc's, and both tables
are committed.

Macro placement
---------------

The floorplan follows the data flow from north to south along the west edge.
Places are in um from the die's lower left corner, as ztc_w's build of commit
16d3242 set them.

===================  ======  ================  ================  =========
macro                orient  x (um)            y (um)            pins face
===================  ======  ================  ================  =========
raw bank 1           R0      109.85 to 143.10  181.34 to 228.14  west
raw bank 0           R0      109.85 to 143.10  133.49 to 180.29  west
residual bank 1      R0      109.85 to 143.10  50.06 to 96.86    west
residual bank 0      R0      109.85 to 143.10  2.16 to 48.96     west
metadata SRAM        MY      73.13 to 89.85    94.18 to 136.18   east
FIFO macro 0         R0      22.16 to 30.52    5.18 to 33.18     west
FIFO macro 1         MY      30.52 to 38.88    5.18 to 33.18     east
FIFO macro 2         R0      58.88 to 67.24    5.18 to 33.18     west
FIFO macro 3         MY      67.24 to 75.60    5.18 to 33.18     east
===================  ======  ================  ================  =========

* The banks of a pair are set 1.08 um apart (1.06 and 1.10 um once their pins
  sit on M4 tracks), since a bank's lowest read pin lies 60 nm above its
  edge. The 36.6 um gap between the pairs takes the east pins.
* The metadata SRAM is 42 um tall, taller than the gap, so its pin edge
  stands 20 um (two halos and 14 um of rows) from the banks.
* The FIFO pairs stand back to back inside the band of the L2 port registers,
  14 um of rows and two halos from the west core edge, with 14 um of rows
  between them. The west macro of each pair faces the formatter and the east
  one the packer.
* Strips of 5 um at 40% density in front of every SRAM pin edge keep room for
  the hold buffers, as in ztc (Hold buffers at the macros).

Regions
-------

The lanes take two columns of four, west of the metadata SRAM and north of
the FIFO band, lane r in column r mod 2 and row r/2 from the north. Row
heights and lane widths follow the lanes' cell areas at 62% density. The band
north of the lanes is left to the input and the fitter and sized from their
cell area at the same density. The ring node's region covers the gap and the
channel east of the metadata SRAM, behind the east pins. The floorplan log of
the same build gives:

================  ======  ======  ===============================
region            cells   um2     box (x, y to x, y, um)
================  ======  ======  ===============================
lane 0            3,451   615     16.2, 171.8 to 42.5, 209.4
lane 1            3,609   643     42.5, 171.8 to 70.1, 209.4
lane 2            3,735   669     16.2, 131.0 to 42.6, 171.8
lane 3            3,911   697     42.6, 131.0 to 70.1, 171.8
lane 4            3,868   716     16.2, 87.4 to 42.6, 131.0
lane 5            4,026   743     42.6, 87.4 to 70.1, 131.0
lane 6            4,149   769     16.2, 41.8 to 43.4, 87.4
lane 7            4,099   756     43.4, 41.8 to 70.1, 87.4
ring node         2,121           92.8, 99.8 to 143.1, 130.5
input and fitter          1,159   north of 209.4, no region
================  ======  ======  ===============================

The core reset synchronizer's cells are moved beside ``core_rst_n``'s pin
before legalization. In release 1.3 the reset reached them through 19 buffers
and 329 um of wire round the metadata SRAM (``runs/reset-path-1.rst``).

Clock, raw-read bus and power
-----------------------------

``core_clk`` enters at mid-height of the east edge, about 70 um from the
core's centre, as it does in ztc from the north edge, so we expect ztc's
insertion. The tree keeps ztc's settings: buffers from BUFx4f to BUFx12f, leaf
clusters of 30 sinks within 25 um, and the SRAM clock pins hung on the
register tree two levels above its leaves. Clocking holds for ztc_w, with the
clock pins on the east edge.

The raw-read bus runs from the read pins of raw banks 1 and 0 in the
north-east to the packer in the south, 130 to 175 um against about 110 um in
ztc. It keeps its register halfway, which has to sit for the longer run, from
raw bank 1. ``make ztc_w-flow-raw-read`` reports where the register stands and
the worst paths through it.

The power grid is ztc's grid script, unchanged, on the new outline: M1 and M2
rails, straps on M5 to M7, the M8 and M9 mesh and the macro grids.

The 880 spares stand in 40 islands of the same 22 cells (Spare cells), on a
grid of 5 columns by 8 rows (8 by 5 in ztc), 28.2 um apart both ways.
Islands on or near a macro move off it as in ztc, and the spare flops stay off
the chains.

Timing repair
-------------

After the tree and after global routing the flow repairs hold only at the ends
that miss the 10 ps margin. The flow's usual repair after global routing put
1,770 buffers on 567 failing ends, and the routed cells went over 66,000
(``runs/ztc_w-place-1.rst``).

After routing, a hold repair on the sign-off's extraction brings the ends at
FF to the 10 ps aim. It reads the sign-off's SS and FF parasitics of the
routed layout and the constraints again on them, and buffers only the ends
under the aim at either corner, one delay cell in front of each, grown from
HB1xp67 up to HB4xp67 before a second goes in. Its own timer aims at 10.1 ps,
since it and the sign-off's differed by up to 0.1 ps at the same end. A cell
that costs its end the setup is taken back. The stage then legalizes the new
cells alone, routes again only the nets whose pins changed, and stops if an
end stays under the aim. The sign-off reads the repaired layout. In release
1.6's build it added 95 cells at 95 ends of ztc_w and 51 at 51 ends of ztc's
revision 0x02, and the sign-off read +10.08 ps at FF in both
(``runs/release-1.6.rst``).

Cell budget
-----------

The routed-cell goal is ztc's 66,000. The budget starts from release 1.3's
65,288 routed cells (run signoff-11), counted by part as ``make
ztc_w-flow-budget`` counts them: the scan-enable tree is every repeater that
scan_en reaches, and the other parts go by the names that each step gives its
cells.

====================================  ===========  ======
part                                  release 1.3  budget
====================================  ===========  ======
synthesized cells                     55,473       55,500
spares and revision ties              896          896
clock tree                            1,250        1,260
scan-enable tree                      425          430
repair buffers                        4,835        4,850
hold cells in the flow                2,409        2,410
hold repair after routing                          429
routed cells                          65,288       65,775
====================================  ===========  ======

SPECIAL adds about 20 synthesized cells. The flow's hold cells keep release
1.3's count, now spent only on ends that miss the margin. The hold repair
after routing is budgeted at the 429 buffers of release 1.3's trial
(``runs/hold-trial-1.rst``), which buffered 341 ends although only 30 were
under the aim. That leaves about 225 cells under the goal. The first placement
record (``runs/ztc_w-place-1.rst``) reads each part against this budget.

Grades
------

ztc_w is built at 833 ps, and one layout is signed off at 1.2 GHz
(``signoff/ztc_w_1200.toml``, core_clk and the crossing bound at 833 ps) and
at 1.0 GHz (``signoff/ztc_w.toml``). Each grade has ztc's goals: at most
66,000 routed cells, and workload power at TT of at most 100.8 mW with 37.2
mW outside the macros at 1.2 GHz, 84 mW with 31 mW at 1.0 GHz. Both bound the
die at 33,480 um2 and its height over its width at 1.5 to 1.7.
