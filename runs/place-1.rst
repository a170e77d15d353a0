First placement of the block (place-1)
======================================

``make flow-place flow-report`` took synth-2's netlist (62,385 cells) through
the floorplan, the scan swap, global placement with the chains stitched,
resizing and detailed placement, on eight threads in about 95 s. The
constraints are ``constraints/ztc.sdc``. Timing is read with ideal clocks and
placement parasitics, setup at SS and hold at FF, with the constraints' 5%
derates and uncertainties. The macros have typical views only, so every figure
that crosses them is an estimate.

Outline
-------

The core is 219.024 x 137.16 um (4056 sites by 508 rows, 30,041 um2), 2.16 um
inside a die of 223.344 x 141.48 um. The nine macros cover 7,863 um2. With a
3 um halo around each one they would keep 11,333 um2 out, but the banks and
the metadata SRAM stand flush with the core's edges and the macros of each
column and FIFO pair abut, so as placed they keep 9,573 um2 out. The
scan-swapped standard cells at the floorplan take 11,074 um2, which is 54.1% of
the remaining 20,468 um2, so the outline of the plan stands unchanged.

Results
-------

==================================== ============== ===============
figure                               equal lanes    place-1
==================================== ============== ===============
worst setup slack, as constrained    -3,453 ps      -3,485 ps
endpoints failing from scan_en       20,203         20,179
worst setup slack, functional        -89.1 ps       -92.7 ps
total negative slack, functional     -8,287 ps      -1,563 ps
worst hold slack at FF (ideal clock) -18.6 ps       -11.1 ps
global placement overflow            0.097          0.098
standard cells                       71,239         71,544
standard cell area                   11,993 um2     12,034 um2
SLVT share                                          11.9%
==================================== ============== ===============

"Functional" leaves out the paths from ``scan_en``, in the report's session
only. The first column is the same netlist placed with the first floorplan,
whose lane regions were equal shares of the two rows and which gave the ring
node no region, so that the placer had moved it to the south-east corner, far
from its pins. Regions sized from each lane's own cell area at 62% density,
and a region for the ring node west of the metadata SRAM, cut the functional
total by five. The worst path did not move, since it is logic, not wire.

A trial global route of the placed database used 30.5% of the tracks, with
31 gcell edges over their adjusted capacity, all with free tracks. The tightest
spot is just north of the first FIFO macro at (118.6, 44.5) um, at 102%.

Worst paths
-----------

The functional misses are 79 endpoints. All of them are logic depth, with
short wires:

======================================================= ======== =====
path                                                    slack    cells
======================================================= ======== =====
``u_metadata.sector_addr`` to itself (35-bit increment) -92.7 ps 22
``u_evaluator.entry_tile`` to ``u_coder.coded_addr``    -64.0 ps 28
lane adder ``sum`` to ``s1_aligned_y`` (recurrence)     -39.2 ps 17
lane ``loop_column`` to ``history``                     -29.8 ps 22
lane adder ``s1_subtract`` to ``s2_lead_zeros``         -16.0 ps 23
======================================================= ======== =====

The first runs its carry through a chain of 22 OR gates, and the second
(surface base plus eight times the tile) through a ripple of full adders and
four OR5 cells. Both are single-cycle arithmetic that the RTL can split or
precompute, or synthesis can map to a faster adder.

The failures from ``scan_en`` decide the totals. The constraints give
``scan_en`` a 4.0 ns input delay on ring_clk (with ``-add_delay``) besides its
400 ps on core_clk, and the timer checks the ring edge's arrival against the
next core_clk edge, so every scan enable of a core_clk flop and clock gate
misses by about 3.5 ns. A trial of the flow's timing repair after placement,
on the first placement of synth-1's netlist, resized 28,405 cells chasing those
ends and left the functional slack at -170 ps, worse than the -120 ps it started
from. Since the sign-off's modes hold scan_en by case analysis, the layout's
constraints need no setup check from scan_en: a setup-only false path from it,
with hold kept, would let the repair work on the functional paths. We leave the
repair out of the placement until then.

To see what that costs, we placed the same netlist with a copy of the
constraints (in ``build/`` only, not committed) that ends in
``set_false_path -setup -from [get_ports scan_en]``:

==================================== =================== ==================
figure                               place-1, functional scan_en setup free
==================================== =================== ==================
worst slack after detailed placement -92.7 ps            +34.8 ps
total negative slack                 -1,563 ps           0
worst slack after timing repair      not run             +109.3 ps
standard cells                       71,544              67,592
standard cell area                   12,034 um2          11,544 um2
SLVT share                           11.9%               1.6%
global placement overflow            0.098               0.098
==================================== =================== ==================

Without the impossible ends, the floorplan's sizing pass and the
timing-driven placer work on the real paths instead of 20,000 scan enables and
clock gate enables, and the placement meets 1000 ps at SS with 35 ps to spare,
with 4,000 fewer cells. The flow's repair after placement then reaches +109 ps
and clears hold at FF with 80 buffers.

Checks
------

- ``make flow-check`` (global placement, committed constraints): PASS.
  ``make flow-check-selftest`` plants an unmatched exception, drops the L2
  output delays, unfixes a macro and moves it past the core, and takes one
  flop's VDD off its net. Each of the four was found.
- ``make flow-floorplan-check``: PASS, with 54.1% utilization, no cell in a
  halo, every macro with at least 20 um in front of its pins, 707 pins on
  their edges, layers and order, 16 chains of 1,240 or 1,241 flops on
  core_clk and one of 337 on ring_clk, and straps on M8 and M9 only for the
  supplies. ``make flow-floorplan-check-selftest`` turns raw bank 0 to face the
  core's edge, swaps two pins, moves a buffer into a halo and cuts a chain. Each
  was found.
- ``signoff run signoff/ztc.toml --early`` on the placed DEF: lock, placement
  (taps) and exceptions pass. The configuration has only the func mode so far,
  so ``sdc`` fails on the shift mode's clock limits and ``constrained`` on
  scan_en held in every mode.

Not run
-------

Clock tree, routing and hold repair, timing repair after placement (see
above), and the sign-off's layout checks beyond taps.
