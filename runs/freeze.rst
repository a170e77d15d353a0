RTL freeze and outline
======================

The RTL is frozen at commit 73a64bc. That commit made the last changes that the
reviews and the bench called for: the core's reset resampled by two plain
core_clk flops, so that ``rop_ready`` and ``l2_valid`` fall on a clock edge and
``ring_out_valid`` resets synchronously (review R22), and crossing receivers
that act two flops after their synchronizer and wait while the other side
still watches their reset (R21). Later commits change benches, documents,
constraints and layout scripts, not ``rtl/``. A change to ``rtl/`` from here on
is an ECO.

Outline
-------

The cell area was measured on the scan-swapped netlist at the floorplan, taps
left out, by the floorplan check (``make flow-floorplan-check``) on the
synthesized netlist of 73a64bc. The macros count with a full 3 um halo on every
side, as the plan counts them, wherever they stand.

=========================================  ==============
figure                                     value
=========================================  ==============
standard cells after scan swap             62,285
standard cell area                         11,090 um2
macro area, nine instances                 7,863 um2
halo area, 3 um around each macro          3,470 um2
core at 54% of what is left                31,869 um2
=========================================  ==============

At 1.6:1 that gives 225.8 x 141.1 um. On the ASAP7 grid of 0.054 um sites and
0.27 um rows we take 4188 sites by 522 rows:

=========================================  ========================
outline                                    value
=========================================  ========================
core                                       226.152 x 140.940 um
core area                                  31,874 um2
aspect                                     1.605
die (2.16 um margin)                       230.472 x 145.260 um
die area                                   33,478.4 um2
starting utilization                       54.0%
=========================================  ========================

``flow/config.mk`` carries this outline from commit b160074 on, and the
floorplan check failed a start outside 54% by more than one point or an aspect
outside 1.6 by more than 0.02 (its self-test plants a floorplan with 3,000
more flops on a 1.5:1 core and sees both findings). The trial outline before
it was 219.024 x 137.16 um, which gave 54.1% only because halos that overlap
or leave the core were counted once or not at all.

The specification's outline goal (die area at most 33,480 um2) was added to
the limits after the freeze, and the whole runs on this outline meet it at
33,478 um2.

Rules added after the freeze
----------------------------

Two rules for the macros were written into the specification after the
freeze: no macro reads or writes in a frozen cycle, and every macro enable
stays low from a core reset's release to the first row or command (review R24
and R25). The testbench checks both at the macro models in every run since
commit ed3bbac, and the frozen RTL meets both, so ``rtl/`` is unchanged and
the freeze stands.

Change for release 1.1: load gates
----------------------------------

The RTL was changed after the freeze for size and power, at merge f73fa0d
(commits 7887fde to aaed54e). The specification's size table (Floorplan,
Sizes) counted 11,087 load-enable multiplexers (AO32x1), one for each flop
whose enable was not a clock gate, and each of those flops also carried an
inverter on its feedback. In release 1.0's power breakdown at TT
(``runs/recovery-1.rst``), the registers took 19.6 mW, the clock tree 9.4 mW,
the multiplexers 1.0 mW and the inverters 2.3 mW of the 37.7 mW of logic and
clock power, and wide registers that load rarely still took a clock edge in
every active cycle.

Each register group of 16 bits or more that loads under one condition now
has a clock gate of its own in place of its multiplexers: 34 gates over 5,354
bits (specification, Clock gates). A gate is enabled by the load condition
and the stage's freeze and reset term, and none sits behind another.
Registers keep their names, and the ports and macros keep their cycle-by-cycle
behaviour. The locked testbench was not changed, and the unit benches, the
bench with its macro checks in both simulators, coverage (99.9% of lines,
99.5% of branches), the mutants (30 of 30, 20 of 20, no survivor) and the
equivalence of the synthesized netlist to the RTL all pass on the new RTL.
No proof ties the new RTL to the frozen one: a try ran out of its budget with
290 registers unpaired, so the unchanged behaviour rests on the benches.

With the synthesis script of release 1.0, the netlist went from 62,313 to
54,323 cells (AO32x1 from 11,087 to 6,645, INVx1 from 17,104 to 14,369), with
the same 20,224 registers. The SRAM hold registers, the link-edge and output
flops, the crossing data and the two register files keep their multiplexers,
because their units' benches or ports would have to change.

The outline stays that of release 1.0, so that 1.1 drops in. The smaller
netlist starts at 48.2% of the free core area instead of 54%, and the
floorplan check now fails only a start more than one point over 54%.

Change after release 1.1: metal revision in ID
----------------------------------------------

The RTL was changed again after the freeze, at commit 74f1637, with the
synthesis script following at b184ed8. ID was a constant of the read logic, so
a chip built later with a change to the metal layers alone, such as a fix with
spare cells, would have read the same ID as the chip before it. The base
layers must let such a change be told apart in silicon, which needs cells
whose output the metal alone chooses.

Bits 7:0 of ID now come from eight pairs of a tie-high and a tie-low cell
(``u_metal_rev`` in the ring register file), and the metal connects one cell
of each pair to its bit (specification, Configuration and status). The
revision is 0x00, so ID still reads 0x5A7C0100 and nothing changes at the
ports. A metal-only change moves a bit's net from one cell of its pair to the
other, and the RTL follows with one line, the register file's
``METAL_REVISION``. Synthesis is told to keep the unread cell of every pair,
which it otherwise drops (a build without that kept 8 of the 16), and each bit
is read from its cell's output, not from a folded constant. A check in
``make synth`` now deletes a netlist in which any of the 16 cells, or a reader
of one cell of each pair, is missing.

These ran on the new RTL at b184ed8 (run metal-rev-1), with the locked
testbench unchanged:

=================================================  ==========================================
check                                              result
=================================================  ==========================================
unit benches                                       pass, every expected failure seen
bench (lock, design, bench groups)                 pass, 16 of 16 bench items, tile interval
                                                   8 cycles
four-state bench                                   12 of 12 runs pass
coverage                                           99.9% of lines (953 of 954), 99.5% of
                                                   branches (413 of 415), the same points
                                                   uncovered as before
synthesized netlist equal to the RTL               equivalent; the copy with one gate
                                                   changed is not, as it must be
release 1.1's synthesized netlist (0fcc13d) equal  equivalent
to the new RTL
reset X check on the synthesized netlist           pass, ID read 0x5A7C0100; its self-test
                                                   fails, as it must
=================================================  ==========================================

Two trials showed that the revision is really read from the cells. A copy of
the synthesized netlist with one wire moved, so that bit 0 is read from its
tie-high cell, is equivalent to the RTL with ``METAL_REVISION`` at 0x01 and
differs from the RTL at 0x00 at ``ring_out_data[0]``. The RTL at 0x01 fails the
register test of the four-state bench, which reads ``5a7c0101`` where it
expects ``5a7c0100``.

=======================================  ===================  ===================
synthesized netlist                      release 1.1          metal revision
=======================================  ===================  ===================
cells                                    55,085               54,964
area                                     16,105.9 um2         16,110.6 um2
slack, by the layout estimate            54 ps                50 ps
tie cells                                19                   35
ring node and register file              867 cells,           939 cells,
                                         133.2 um2            136.1 um2
=======================================  ===================  ===================

The cell total moves by a few hundred between builds of RTL that differs this
little, so it does not measure the change. The same RTL synthesized without
keeping the cells gave 54,758 cells, and with the cells kept but not the nets
55,270. The read logic of the ring node is built in another form now that bits
7:0 of ID are no longer constants, and takes 2.9 um2 more. The layout, the
sign-off checks that read it, the mutants and the planted faults have not run
on this RTL, and the layout must keep all 16 cells under their names.
