First global and detailed route (route-1)
=========================================

``make flow-grt flow-route flow-gds`` took cts-1's database through global
routing with its repair, detailed routing, fillers, the final report and the
GDS merge, with the scripts of ae7718e on eight threads. Global routing took
25 s, detailed routing 34 s and the rest about a minute. The constraints are
cts-1's copy, with the setup check from scan_en dropped.

Global route
------------

The platform keeps 25% of every layer back. We keep more on M2, where most
pin access lies between the M1 rails, and on M3 next to it, and less above.
The first choice kept 20% on M4 to M7. Its overflow against the adjusted
capacity sat in one place, a band at x 40 to 60 um and y 120 to 140 um, where
lane 1 meets the pin edge of raw bank 1. The SRAMs' pins are on M4, one every
0.18 um, and their wires leave the pin edge on M4, so M4 now keeps 10% and M5
to M7 keep 15%.

=========================================== ===================== =====================
figure                                      M4-M7 at 20%          M4 10%, M5-M7 15%
=========================================== ===================== =====================
edges over adjusted capacity, first route   130 (135 tracks)      62 (62 tracks)
edges over adjusted capacity, after repair  83                    49
edges short of real tracks                  0                     0
tracks used                                 31.7%                 30.4%
wire length                                 835,257 um            833,838 um
hold buffers added in the repair            2,965                 2,695
worst setup after repair (SS)               +46.2 ps              +45.7 ps
worst hold after repair (FF)                +10.0 ps              +10.0 ps
=========================================== ===================== =====================

The second setting is kept. Each of its 49 edges is one track over the
adjusted capacity, and every one still has free tracks. Thirty-one of them
remain in lane 1's corner beside raw bank 1. The tightest gcell, at 109% of
what detailed routing can fill, is north of the first FIFO pair at
(119.7, 22.8) um, as in place-1's trial route, and 1.2% of the die is above
100%.

Detailed route
--------------

The timing gate before detailed routing read +45.5 ps of setup and +9.8 ps of
hold on the global routes, inside its floors of -50 and -10 ps. The router
ended after six rounds with four violations, all at the junctions of the
stacked banks. The sign-off's routing check (signoff-1, run A) reads them as::

    fail rules/Metal_Spacing/M4: 3 in .../routing/violations.txt: VSS and _04650_ at 35.340 92.556 um,
      _04650_ and inst:u_raw_bank0.u_macro at 35.388 92.520 um, _05034_ and inst:u_res_bank0.u_macro at 187.952 92.520 um
    fail rules/Short/M4: 1 in .../routing/violations.txt: _04650_ and inst:u_raw_bank1.u_macro at 35.370 92.556 um

Nets ``_04650_`` and ``_05034_`` are ``rd_out[0]`` of raw bank 1 and residual
bank 1. That pin lies 60 nm above the macro's lower edge, and bank 0 abuts
that edge, so no wire can leave the pin on M4 without coming too close to
bank 0. The cure is in the floorplan: a gap of a few M4 tracks between the
stacked banks of each column.

Routed figures
--------------

With the flow's own extraction, read for both corners, and the constraints
as after the tree:

=============================== ==============
figure                          route-1
=============================== ==============
worst setup slack (SS)          +52.9 ps
total negative slack            0
worst hold slack (FF)           +6.2 ps
router violations               4
cells, macros included          86,062
cell area, macros included      21,303 um2
SLVT share                      4.3%
repair buffers (all kinds)      21,433
=============================== ==============

Setup came out 7 ps better than on the global routes. The sign-off's own
extraction and timing are in signoff-1.

Supply drop
-----------

The flow's static drop analysis, fed over all M9 straps at the timer's
default activity, found 29.5% on VDD and 29.0% on VSS, with an average of
5 mV. The worst nodes are the supply pins of the FIFO macros (182 mV on
fifo 0's VSS), which this copy of the placement reached through an interim
grid for the two-port macros. The grid of a868196, which the committed
placement has, gives 1.84% and 1.76% below.

Same scripts on the committed placement (route-2)
-------------------------------------------------

The placement work folder then held a placement of ca7530a, with the
committed grid. The same rules took a copy of it (``3_place.odb`` with its
floorplan and global placement) to GDS in 2 minutes:

=============================== ============ ============
figure                          route-1      route-2
=============================== ============ ============
hold buffers after the tree     14,211       13,368
core_clk latency                230-285 ps   247-302 ps
edges over adjusted capacity    49           11
hold buffers at global route    2,695        2,086
worst setup, extracted (SS)     +52.9 ps     +36.6 ps
worst hold, extracted (FF)      +6.2 ps      +4.0 ps
router violations               4            4
cells, macros included          86,062       85,891
static drop, VDD and VSS        29.5, 29.0%  1.84, 1.76%
=============================== ============ ============

The four violations are the same, at the bank junctions. The drop figures
are the flow's estimates at default activity, not the sign-off's.

ECO stage
---------

``make flow-eco`` ran once on route-2's routed database with the parasitics
of signoff-1's run B. It read a worst hold slack of 4.0 ps where the sign-off
read 1.6 ps, repaired 178 ends under the 10 ps margin with 2,288 buffers,
took up the wires of 2,172 of the 7,063 nets it touched and routed them again
in 1.5 minutes with the same four markers. Its database and GDS stand in the
variant ``eco`` and were not signed off.

Not done
--------

- The four violations at the bank junctions stay until the floorplan leaves a
  gap between stacked banks.
- The sign-off's own drop analysis could not run (signoff-1).
