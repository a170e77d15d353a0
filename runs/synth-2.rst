Synthesis with room for the layout (synth-2)
============================================

synth-1 met 1000 ps at SS by only 1 ps of the layout estimate, and its netlist,
timed with wires by fan-out before any buffering, missed by up to 49 ps on the
lanes' adders. The layout still has to absorb legalization, the scan flip-flops
swapped in after the floorplan and clock skew, so we asked synthesis to aim at
95% of the period on top of the constraints' derates, and tried 90% as well.

=================================== ========= ========= ===============
                                    synth-1   synth-2   trial at 90%
=================================== ========= ========= ===============
aim (share of the period)           1.00      0.95      0.90
slack, layout estimate              +1 ps     +53 ps    +92 ps
worst slack, fan-out wires          -49 ps    -13 ps    -104 ps
total negative slack, fan-out wires -4,826 ps -13 ps    -3,566 ps
OpenSTA without wires, core_clk     +132 ps   +163 ps
cells                               62,195    62,385    62,354
cell area (um2, with macros)        17,275.7  17,278.4  17,303.5
SLVT                                4.7%      4.3%      5.2%
=================================== ========= ========= ===============

The aim at 95% cost 2.7 um2 and 190 cells and cleared nearly every miss of the
fan-out timing. At 90% the estimate gained another 39 ps, but the build left
more of the adders' wide nets for the layout to buffer, and the fan-out timing
fell back to -104 ps on the lane recurrence. We kept 95% (``tools/synth.tcl``).

The nearest paths of synth-2 by the estimate run in lane 4 from the column
count through the sample select and residual subtract into ``history[0]``, and
in the fitter's chain adder from stage 1 into the leading-zero count. The one
endpoint left at -13 ps with fan-out wires is lane 6's recurrence, the adder's
``sum[25]`` back into ``s1_aligned_y[5]``. The cell counts by unit moved by
at most 2% from synth-1 (coder and control), and the total by 0.3%.

The synth-2 netlist is equal to the RTL, and so is the placed netlist that the
flow built from it (``build/flow/ztc_placed.v``, run place-eq-1), with its
20,179 scan flip-flops stitched, scan_en held at 0 and scan_out left out.
After the flow's repair that netlist holds 71,897 standard cells, 17.1% of them SLVT.
Its timing is the flow's record.
