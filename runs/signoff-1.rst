First sign-off runs (signoff-1)
===============================

Two whole runs of the sign-off judged the routed layouts of route-1 and
route-2, each with ``-j 4`` in about 65 minutes on a shared machine, both
modes and all three corners. Each run read the committed configuration
through a copy that names the back end's work folder in place of
``build/flow``, which ``make signoff`` writes for any other work folder. The
copy for run A also set ``patience = 2``. ``runs/signoff.csv`` holds run B's
figures, written by ``--record``.

- Run A: route-1's layout, from the placement copy with the interim grid for
  the two-port macros.
- Run B: route-2's layout, from the placement of ca7530a with the committed
  grid, and the bench of 96b5d0e.

Verdicts::

    A: SIGNOFF FAIL ztc (not signed off): 22 passed; failed: gatesim, rtl, routing, power, ir, electrical
    B: SIGNOFF FAIL ztc (not signed off): 22 passed; failed: gatesim, power, ir; open: rtl, routing, electrical

Run B's power and ir fail only on the pending rows that run A's misses had
put there, which nothing failed under any more. Both rows are removed, and
``signoff run --only power,ir`` on the same layout then passed in 19 minutes::

    PASS  power        4 of 4 items passed, 675 s
    PASS  ir           2 of 2 items passed, 1112 s
    drop/VDD 1.1956 % (at most 3), 8.37 mV at u_sector_fifo.u_fifo_ram2.u_macro (160.394, 26.112)
    drop/VSS 1.2019 % (at most 3), 8.41 mV at u_sector_fifo.u_fifo_ram2.u_macro (160.394, 26.112)

Figures
-------

==================================== ============ ============
figure                               run A        run B
==================================== ============ ============
worst setup slack, func SS           +57.7 ps     +48.3 ps
worst setup slack, shift SS          +498.1 ps    +535.3 ps
worst hold slack                     +3.8 ps (SS) +1.6 ps (FF)
clock latency (SS)                   240 ps       251 ps
clock skew                           42.0 ps      49.9 ps
skew of port registers               26.7 ps      33.5 ps
clock slew at registers (TT)         58.3 ps      53.3 ps
utilization                          70.5%        70.1%
placed cells                         84,905       85,358
standard cell area                   13,237 um2   13,111 um2
wire length                          677,700 um   677,261 um
router violations                    4            4
DRC markers outside stock rules      0            0
power (workload, TT)                 not run      89.1 mW
static drop, VDD and VSS             not run      1.20%, 1.20%
==================================== ============ ============

All 48 slack items pass in both runs, with hold the nearest to its limit.
Clocks, constraints, exceptions, crossings, LVS and DRC pass. The DRC deck
ran on 69 of the die's 345 windows and left out 58,518 markers in the 13
rules that stock blocks break too. Run B's worst drop is 8.4 mV at the
supply pins of FIFO macro 2, fed over the 20 VDD and 21 VSS pin shapes on
M9, with the specification's macro power added.

Misses
------

=================================== ============================ ===============================
item                                run A                        run B
=================================== ============================ ===============================
routing rules/Metal_Spacing/M4      3 markers                    3 markers
routing rules/Short/M4              1 marker                     1 marker
electrical port_buffers             scan_in[16]                  scan_in[16]
power run, ir run                   workload fails on scan_out   pass
rtl registers                       76 of 20,318 differ          76 of 20,318 differ
rtl resets                          ring_out_valid               ring_out_valid
gatesim synth                       ring_reset                   ring_reset, metadata
gatesim final                       all ten runs (scan_out)      ring_reset, metadata
=================================== ============================ ===============================

- The router markers lie where the stacked banks abut. ``rd_out[0]`` of raw
  bank 1 and of residual bank 1 is 60 nm above the lower bank, whose
  obstruction its M4 wire cannot clear (route-1). e3270b5 has since stood the
  upper banks 1.08 um clear.
- ``scan_in[16]`` met the ring chain's first flop with no buffer. 3a3b698 has
  since given every scan input its own buffer.
- In run A the bench held ``scan_out`` low in functional mode, so the
  workload failed on the final netlist and power and drop could not run.
  96b5d0e changed the bench.
- Both layouts come from synth-2's netlist. The rtl misses and the gatesim
  runs ring_reset and metadata follow from the RTL and bench changes made
  since (the coder's address add, the ring node's reset of ring_out_valid
  and the metadata base written before a flush). The sign-off's ``equiv``
  proves the routed netlist equal to the synthesized one with scan_en low,
  in both runs.

The remaining misses stand in ``signoff/pending``. The rows for the router
markers and the port buffer should go once a run on the present placement
confirms the two fixes.

Own checks
----------

The rule's checks ran on each layout, the scan checks on the netlist written
from the final DEF:

=========================== ========================== ==========================
check                       layout A                   layout B
=========================== ========================== ==========================
flow-check                  not run (a)                PASS
flow-floorplan-check        FAIL, not run (a)          PASS
check-scan                  FAIL, chain 11 (b)         PASS, 17 chains, 20,179 flops
check-reset-x-placed        PASS                       PASS
equiv-flow                  NOT-EQUIVALENT (c)         NOT-EQUIVALENT (c)
=========================== ========================== ==========================

(a) The copy of layout A's placement held no floorplan or global placement
database. (b) The trace stopped at ``rebuffer9263``, a CKINVDCx16 that the
timing repair put on chain 11's input path, which the trace does not take as
an inverter. The shift then did not run. (c) The routed netlist against the
present RTL, with ring_out_valid differing and 291 registers without partner
in both, for the same reason as the rtl misses.

Not run
-------

- Layout B was not checked at the seeds of DRC windows other than the
  default draw.
- No run has yet judged a layout with e3270b5 and 3a3b698.
