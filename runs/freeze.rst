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
