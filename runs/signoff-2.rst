Whole sign-off of the rebuilt layout (signoff-2)
================================================

``make flow-gds signoff`` on a clean clone of commit fa861d8 rebuilt the block
from the RTL (synthesis, floorplan, placement, clock trees, routing, fill and
GDS in 4 minutes 19 seconds on eight threads) and ran the project's own checks
and then the whole sign-off, both modes and all three corners, with ``-j 4``,
in about 76 minutes on a shared machine. The clone had no copy of the locked
limits beside it, so the ``lock`` check printed N/A there; CI runs it.

The rebuild brought in what signoff-1 had found: the upper bank of each column
stands 1.08 um clear of the lower one (e3270b5), every scan input has a buffer
(3a3b698), the netlist is synthesized from the present RTL, and the bench no
longer holds ``scan_out`` low.

Verdict::

    SIGNOFF FAIL ztc (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

The project's own checks in ``make signoff`` all passed: the flow check, the
floorplan check, the scan shift through all 17 chains (20,213 flops), the
reset X check on the routed netlist, and equivalence of the routed netlist to
the RTL.

======================================= ============== ==============
figure                                  signoff-1 (B)  signoff-2
======================================= ============== ==============
worst setup slack, func SS              +48.3 ps       +81.7 ps
worst setup slack, shift SS             +535.3 ps      +484.2 ps
worst hold slack (func and shift, FF)   +1.6 ps        +2.3 ps
clock latency (SS)                      251 ps         268 ps
clock skew                              49.9 ps        46.7 ps
skew of port registers                  33.5 ps        22.1 ps
clock slew at registers (TT)            53.3 ps        56.2 ps
placed cells                            85,358         85,614
standard cell area                      13,111 um2     13,145 um2
utilization                             70.1%          70.2%
wire length                             677,261 um     672,312 um
router violations                       4              0
power (workload, TT)                    89.1 mW        88.5 mW
static drop, VDD and VSS                1.20%          1.20%
gate-level runs (synth and final)       failing        20 of 20
======================================= ============== ==============

The drop counts the specification's 2.5 mW per single-port and 1.0 mW per
two-port macro on top of the macros' Liberty power (52.8 mW of macro power in
all), fed over the 20 VDD and 21 VSS pin shapes on M9, so it is the stricter
count. The DRC deck ran on 69 of the die's 345 windows and left out 58,670
markers in the 15 rules that stock blocks break too. Figures that cross the
SRAM macros rest on their typical-only views and are estimates.

One miss is left. The repair after the clock tree took out the buffer behind
``ring_rst_n``, which it found of no use to timing, so the port met the reset
synchronizer's flops bare. Commit aba141b keeps every lone buffer behind an
input port through that repair. Its rebuild keeps 342 such buffers, and
``ring_rst_n`` has its buffer in the routed DEF; the run that checks it is
signoff-3.
