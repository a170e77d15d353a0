First clock trees and hold repair (cts-1)
=========================================

``make flow-cts`` built the trees of core_clk and ring_clk on a copy of the
placement work folder's ``3_place.odb``, taken after its run on the committed
files of c5f5df6 with the two-port macro grid that a868196 committed shortly
after (synth-2's netlist, 70,571 cells with the macros). The scripts are those
of ae7718e and e150ac8, in ``build/backend`` on eight threads. The whole stage
takes 55 s and gives the same database on every run.

The stage reads ``constraints/ztc.sdc`` with one line added, in a copy under
``build/`` only: ``set_false_path -setup -from [get_ports scan_en]``. Without it
scan_en's 4.0 ns ring_clk input delay fails all 20,179 scan enables by about
3.5 ns at 1 GHz, as place-1 found, and the repair after the tree would chase
ends it cannot close. The sign-off holds scan_en constant in both modes, so
the line only drops a check that the sign-off never makes. 1f8e2b5 has since
put the same exception into the committed constraints.

Trees
-----

The trees are built from BUFx12f (LVT) alone, with clock wires estimated as
M5 (19 ohm/um instead of the platform's 51) and the router's skew bound at
40 ps. The nine SRAMs are taken off the clock before the tree and hung on it
afterwards, as below.

========== ====== ======= ====== ============== ======= ========== =========
clock      sinks  buffers levels latency        skew    worst slew wire
========== ====== ======= ====== ============== ======= ========== =========
core_clk   19,846 786     6 to 7 230.4-284.8 ps 54.4 ps 78.1 ps    29,333 um
ring_clk   339    11      2      85.8-124.8 ps  39.0 ps 104.6 ps   725 um
========== ====== ======= ====== ============== ======= ========== =========

The bound is the router's own reckoning of the balanced tree, which it
reports as met at 54.4 ps. By the timer, with the 5% derates and the branches
behind the 24 stage clock gates, the core_clk registers spread over 95.8 ps,
and the clock reaches the first gate 155.9 ps before the last register.

SRAM clocks
-----------

The first attempt joined each SRAM clock pin to the leaf net whose driver was
nearest. No ungated register stands near the bank columns, since the lanes'
flops sit behind their stage gates, so the raw and residual banks ended 55 to
102 um of leaf wire away. Residual bank 1 was clocked at 390 ps against 207 ps
at the lane flop that writes it, hold into it missed by 126 ps, and the hold
repair stopped at its cap of 20% new cells with 75 ps still missing.

Each SRAM now gets a BUFx12f of its own at its pin edge, fed from the tree
level above the register leaves nearest to it, so it is clocked through as
many stages as the flops. The two-port macros share one buffer for wclk and
rclk.

===================================== ================= =================
figure                                nearest leaf      own buffer
===================================== ================= =================
hold margin                           15 ps             10 ps
ends failing hold before repair       18,959            9,697
worst hold before repair              -126.0 ps         -60.7 ps
hold buffers                          14,874            14,211
worst hold after repair (FF)          -75.0 ps          +7.7 ps
worst setup after repair (SS)         +7.3 ps           +41.0 ps
utilization after repair              71.0%             69.8%
===================================== ================= =================

The margin changed together with the SRAM clocks, so the table shows both
steps at once. Setup and hold above use placement parasitics and propagated
clocks, with the constraints read again after the tree so that port budgets
count from the registers' mean arrival.

Hold
----

Before the repair, 6,766 ends missed hold at FF:

=============================== ======
end                             count
=============================== ======
scan enable (SE)                2,967
scan input (SI)                 2,882
SRAM inputs                     631
data (D)                        286
=============================== ======

The scan inputs are chain links between flops on different leaves, which
shift mode needs. The SRAM inputs want about 50 ps of hold at every corner by
their Liberty. The scan enables miss because scan_en has a minimum input delay
of 0 at the mean clock arrival and many flops are clocked later than the mean.
The sign-off holds scan_en constant in both modes and never makes these
checks, so a hold exception from scan_en in the layout's constraints would
save their buffers. The repair stopped exactly at its cap of 20% new cells,
here with every end met.

scan_en reaches its 20,203 pins through a tree of 486 buffers in 19 levels,
whose largest net drives 69 pins.

Not done
--------

- The skew bound of 40 ps was not met by the timer's count (95.8 ps).
- ring_clk's worst register slew (104.6 ps at SS) is over the sign-off's
  60 ps, which applies at the typical corner. It was not checked there.
- Timing here uses placement parasitics only. Extracted figures are in
  route-1 and the sign-off's in signoff-1.
