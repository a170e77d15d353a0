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
