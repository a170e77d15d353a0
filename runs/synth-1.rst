First synthesis of the block (synth-1)
======================================

``make synth`` built the whole block from the RTL under the functional
constraints, at SS (0.63 V, 100 C) with LVT and SLVT cells, and ``make
equiv-synth`` proved the netlist equal to the RTL. This is the first run on
the top as committed (0bebb4c); the units alone are in units-1.

Cells by unit
-------------

Cells that synthesis left at the top level (mostly inverters behind the units'
output flip-flops) are counted with the unit whose register drives them. The
nine macros are counted with their wrappers.

======================== ====== ========= ======
unit                     cells  registers SLVT
======================== ====== ========= ======
input                     8,981     2,669   2.2%
fitter                    2,779       642   9.1%
evaluator, own logic      3,242     1,049   2.4%
lane 0                    3,361     1,247   5.7%
lane 1                    3,489     1,311   6.4%
lane 2                    3,626     1,375   5.7%
lane 3                    3,761     1,439   5.6%
lane 4                    3,886     1,503   5.3%
lane 5                    4,029     1,567   5.3%
lane 6                    4,151     1,631   4.7%
lane 7                    4,119     1,596   5.9%
coder                       637       194   4.7%
packer                    5,858     1,301   3.3%
raw banks 0 and 1         1,571       516   0.9%
residual banks 0 and 1    1,356       260   7.5%
sector FIFO               1,664       440   2.5%
formatter                 1,614       385   9.9%
metadata                  1,727       462   3.8%
freeze copies                21        16   0.0%
control and ring node     2,294       578   5.4%
reset synchronizers          10         4  10.0%
top level (ties)             19         0   0.0%
total                    62,195    20,185   4.7%
======================== ====== ========= ======

The lanes grow with the row index because lane r consumes its row 3r cycles
later and keeps it that much longer in its shift store. The eight lanes take 30,422 cells, half of the block.

Area and Vt mix
---------------

- Cell area 17,276 um2, of which 7,675 um2 are the nine macros and 9,601 um2
  standard cells. The plan estimated 9,500 to 10,000 um2 of cells with scan,
  so the floorplan's core holds, while scan flip-flops will add their share.
- 62,195 cells against the planned 50,000: 18,000 of them are INVx1 behind
  flip-flops that have only an inverted output, and 11,400 are the hold
  multiplexers of registers with a load enable. We keep LANES at 8.
- SLVT is 2,948 of 62,186 standard cells, 4.7% against the limit of 35%.

Timing at SS after synthesis
----------------------------

The layout estimate of synthesis, with the constraints' 5% derate and 5% more,
meets 1000 ps with 1 ps to spare. The same netlist timed with ideal clocks and
wires by fan-out alone, before any buffering, reads -49 ps. OpenSTA on the
netlist without wires reads +132 ps for core_clk. Every path near the limit
lies inside the lanes, which is where the plan puts the block's hardest timing:

================================================================== ================
path                                                               slack (estimate)
================================================================== ================
lane 4 adder: stage 2 ``s2_lead_zeros[4]`` to result ``sum[22]``   +1 ps
lane 0 adder: stage 2 ``s2_lead_zeros[2]`` to result ``sum[22]``   +3 ps
lane 3: column ``loop_column[1]`` to residual ``history[0]``       +4 ps
lane 7 adder: stage 1 ``s1_subtract`` to stage 2 ``s2_lead_zeros`` +4 ps
``l2_valid`` flop to its port                                      +9 ps
``rop_ready`` flop to its port                                     +24 ps
================================================================== ================

The third line runs from the column count through the select of the actual
sample and the residual subtract. Without wires the worst endpoints are the
adders' result registers in lanes 5, 7 and 2, again from stage 2.

No RTL change was asked for. Hold was not judged, since the clock is ideal
here; the ring inputs show -17 ps at their flops with no clock tree, which
the layout repairs.

Equivalence
-----------

The synthesized netlist is equal to the RTL with scan_en held at 0 and
scan_out taken off both sides, both clocks listed and the glitch rule off,
in about 20 s. The same job on a copy with one AND gate turned into an OR
found the difference at the sector FIFO's read enables and failed, as it must.

Not run
-------

Layout, hold at FF, scan insertion, and the sign-off's own checks other than
its constraint checks on a trial netlist.
