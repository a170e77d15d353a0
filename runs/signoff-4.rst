Whole sign-off on the frozen RTL and the new outline (signoff-4)
================================================================

``make signoff`` on a clean clone of 7e16da1 rebuilt synthesis, the layout on
the frozen outline (226.152 x 140.94 um core) and the GDS, ran the project's
own checks, then the whole sign-off with ``-j 4`` (72 minutes in all). The RTL
is that of the freeze (``runs/freeze.rst``).

::

    FAIL  design       13 of 14 items passed
            fail bench/runs: 13 runs (at most 12)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 71.77 ps (at most 60), u_evaluator.g_lane[3].u_lane.history[21][15]$_DFF_P_/CLK; 118 of 20224 pins over
    SIGNOFF FAIL ztc (not signed off): 26 passed; failed: design, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, and so did the project's own checks. The two
misses and what was done about them:

* Design. The bench had grown to 13 runs with the three runs of the second
  review, and the sign-off takes at most 12. Commit 9f27b7c runs the ring write
  after a ring reset as the second part of ``ring_reset``; the bench group then
  passes all 12 runs.
* Clocks. The leaf net of lane 3's gated history registers fed 50 sinks, and
  its wire alone took the slew from 26 ps at the buffer to 71 ps at the far
  pins (the same figure read on the flow's own extraction at FF). Commit
  bf96711 gives the tree builder leaf clusters of at most 30 sinks within
  25 um and 40 ps aimed at the register pins. On the flow's extraction no
  register clock pin then exceeds 55 ps at FF, against 118 over 60 before.

The worst hold, +0.5 ps at FF, was ``scan_in[3]`` into the first flop of its
chain. Commit ff767ee takes ``scan_in`` 20 ps early in the layout's
constraints, so that the hold repair leaves margin there.

=============================== =================================
figure                          signoff-4
=============================== =================================
setup slack, func, SS           +87.6 ps
hold slack, FF                  +0.5 ps (``scan_in[3]``)
output hold, FF                 +42.3 ps
port register skew, SS          27.5 ps (at most 50)
clock latency, core_clk, SS     258 ps mean at port registers
clock slew at registers, TT     71.8 ps (at most 60), failed
placed cells                    83,188
cell area                       13,035 um2
power, workload at TT           89.0 mW (52.8 mW in the macros)
static drop                     1.33% VDD, 1.23% VSS
router violations, DRC markers  0, 0
mutants caught                  29 of 30, 18 of 20 in control
coverage                        99.9% of lines, 99.6% of branches
bench figures                   8.000 cycles, 30.571% starved
=============================== =================================

The scan_en early arrival of commit a1f907d cut few hold buffers: the repair
after the tree inserted 12,762 on this layout against 13,368 on the trial one
(cts-2), so the earlier belief that many sat on scan enables was wrong. Most of
them serve the SRAM inputs, which need about 50 ps of hold at every corner.
