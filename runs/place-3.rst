Placement with scan_en's setup paths out of the layout's constraints (place-3)
==============================================================================

place-2 failed 20,179 scan enables by about 3.5 ns, because the layout's
constraints gave ``scan_en`` a 4.0 ns ring_clk input delay that the timer
checked against the next core_clk edge. Commit f9df4aa adds a setup-only false
path from ``scan_en`` to ``constraints/ztc.sdc`` (the layout's copy; the
sign-off's modes hold ``scan_en`` by case analysis), and brings two RTL
changes from place-1's list: the coder adds the surface base and the tile
index in a cycle of its own (place-1: -64 ps), and configuration now crosses
to the core ahead of a command.

The run is CI's own (``make ci`` on a clean clone of f9df4aa, eight threads),
read with ``make flow-report``. Timing is at SS with ideal clocks, placement
parasitics, the constraints' 5% derates and the uncertainties; the flow ran no
timing repair after placement. Figures that cross the SRAM macros rest on
their typical-only views and are estimates.

====================================== ============ ============
figure                                 place-2      place-3
====================================== ============ ============
worst setup slack, as constrained      -3,489 ps    -23.1 ps
total negative slack, as constrained   -67,299,863  -98.0 ps
failing ends from scan_en              20,179       0
worst hold slack at FF (ideal clock)   -11.0 ps     -2.5 ps
global placement overflow              0.097        0.098
standard cells                         70,457       67,952
standard cell area                                  11,577 um2
SLVT share                             8.4%         1.3%
static drop estimate, VDD / VSS        1.53 / 1.64% 1.53 / 1.64%
====================================== ============ ============

The worst setup slack is now within the 50 ps aimed at for placement. All
seven failing ends lie on one path, lane 3's recurrence from the adder's
``sum[25]`` through the thread select into ``s1_aligned_y`` (-23.1 ps to
-7.8 ps), which is the loop that the requirements name as a risk. The only
other miss is a raw bank write bit's hold into ``u_raw_bank0`` at -2.5 ps,
which the hold repair after the clock tree covers.

The synthesized netlist (62,338 cells, SLVT 4.2%) and the placed, stitched
netlist are both proved equal to the RTL in the same CI run (``make
equiv-synth equiv-flow``), and the planted fault of ``make equiv-fault`` ends
in a difference as it must. The early sign-off passed its placement, sdc,
constrained and exceptions checks on the placed DEF, and the scan shift check
passed on all 17 chains (20,213 flops).

Not run here: timing repair after placement, the clock tree and routing.
