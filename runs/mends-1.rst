Four port defects and their mends (mends-1)
===========================================

Four defects seen at the ports were in every level: revision 0x00 (main's
RTL), revision 0x01 and ztc_w. Each is mended once in main's RTL (commits
797c19f and 49fa35b), so every patched copy carries the mend, and each has a
unit test that fails on the RTL before the mend (commit 99494d0) and passes
after it (commit 34845dc). ``tb/unit/run.sh`` also takes each mend back in a
sed copy and expects its test to fail, so CI sees every test fail once.

rop_ready during a gap before row 7
-----------------------------------

The ready flop predicted the staging index of the next row as the expected
count plus one whenever ``rop_ready`` was high, as if a row transferred in
every such cycle. With row 7 expected that gave index 8, which needs phase
6, so ``rop_ready`` dropped in every other cycle while a partial tile waited
for its row 7, also after a stray row or a restarting row 0 and through
frozen cycles. A row 7 offered in a low cycle waited a cycle, which could
move its tile into the next slot. The flop now predicts the landing index
from the row that really transfers, ``rop_valid && rop_ready`` (or the row
held in the edge flop while frozen): the expected row plus one on a match, 1
for a restarting row 0, unchanged for a discarded row. ``rop_valid`` and
``rop_row`` now reach the ready flop, inside the 450 ps input budget.

::

    before: gap before row 7: rop_ready in the 10 cycles after row 6: 1010101010
            BENCH FAIL 135 errors
    after:  gap before row 7: rop_ready in the 10 cycles after row 6: 1111111111
            ready_checks 2135 (expected row 7: 381)
            BENCH PASS

IDLE in a freeze after the last sector
--------------------------------------

The IDLE flop of the metadata sequencer ran on the frozen clock. When the
16th sector spent the last credit, its last unfrozen edge sampled the link
while that sector was still in the output flops, and no later edge sampled
it until the L2 returned a credit, so IDLE read 0 for as long as the freeze
lasted. The flop now runs on the free core clock.

::

    before: BENCH FAIL idle 0 in cycle 2 after the last sector's beat, link empty, freeze held
            BENCH FAIL 199 errors
    after:  idle high from cycle 2 after the last sector's beat (bound 2), freeze held
            BENCH PASS

A command's acknowledge after a ring reset
------------------------------------------

The core discarded the acknowledges that waited when it saw a ring reset,
but a command still running then set its done acknowledge later, and the
ring side, which had lost that command, took it for a command written after
the reset: COMMAND read 0 before the new command had run or been refused, and
with a refusal waiting too the done acknowledge went first. A command that
runs through a ring reset now completes without an acknowledge. The bench
holds a flush through a ring reset of 4 ring cycles, writes COMMAND in the
first ring cycle that the master may send in, and sweeps the first flush's
end over 300 core cycles.

::

    before: COMMAND read 0 and DROPPED 0 in reads 8 and 9, while the new command had not run whole
            47 errors (34 with a 7.4 ns ring period)
    after:  commands written after a ring reset: 58 run whole, 243 refused
            BENCH PASS (43 and 258 with a 7.4 ns ring period)

A torn message at a ring reset
------------------------------

The ring reset synchronizer has no plain stage, so the ring logic's reset
falls with the pin between edges. The channel's request toggle, each of its
40 held-word flops (through ``tx_ready`` and ``tx_hold``, which was
combinational in the reset) and the ring side's reset level each sampled that
event on a path of their own, so at the launch edge some could take it and
others not, and the core could take a word made of two messages. The first
mend (797c19f) put the crossings' ring side behind one resample flop, with
the release unchanged. The unit bench then found that the register file,
still on the direct reset, could leave its send flag and one half of
SURFACE_LO holding a write and the other half reset, and the crossing, one
edge behind, launched that word at the next edge. The register file now takes
the same resampled reset (49fa35b), and the ring node's input and output
edges keep the direct one, so ``ring_out_valid`` still falls at the first
edge.

The bench runs a copy of the control block beside the block under test,
whose ring reset falls one edge later, and after the launch edge copies each
combination of flop groups from it: the request, both halves of the held
word, the reset level, the resample flop and, with ``+at_write``, the
register file's send flag and both halves of SURFACE_LO.

::

    before (99494d0):  SURFACE_LO after SURFACE_LO, missed by request held_data[39:20] down: core surface base 22211111
                       COMMAND after SURFACE_LO, missed by request held_data[39:20] down: core runs a clear
                       6 of 48 torn
    first mend +at_write: missed by send surface_lo[15:0] ring_reset_held_n: core surface base 00002222
                       32 of 256 torn
    after (49fa35b):   96 trials over 5 groups: whole in 96, torn in 0; +at_write 0 of 256 torn

Zero-delay simulation samples the reset alike in every flop, so the bench
sets the sampling by hand; it runs at one clock ratio (ring 10 ns, core 1
ns).

Other runs
----------

* The locked bench passes all twelve runs on the mended main RTL (lock,
  design and bench groups), and the patched benches of revision 0x02 and
  ztc_w pass all twelve of theirs.
* Every unit bench passes on main's RTL and on revision 0x02's patched copy
  (``make unit``, ``make rev-02-unit``).
* Not covered by these tests: the unit tests hold the configuration and the
  intake enable steady in the rop_ready test, use flush commands only in the
  command test, and read IDLE at the metadata unit, not over the ring.
