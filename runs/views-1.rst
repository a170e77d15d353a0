Hand-off views of the routed block (views-1)
=============================================

``make views -j 4`` wrote every hand-off view from the routed database of the
``make flow-gds`` run on 7e86748 in 1 min 44 s, one router session for each
corner or mode. A second build into another folder gave the same bytes in all
twelve files, the LEF and both Liberty views among them, which hold no date
and no path. ``make views-compare -j 2`` then timed each Liberty view against
the routed block at its corner in 5 min 36 s, and ``make views-update`` copied
the LEF and the two Liberty views to views/ for their commit.

Views
-----

======================================  ==================================================
file                                    contents
======================================  ==================================================
``ztc.lef``                             outline, the 707 pins as placed, M1 to M7 blocked
                                        over the outline, VDD and VSS on their M9 and M8
                                        straps
``ztc_ss.lib``, ``ztc_ff.lib``          port arcs at SS (0.63 V, 100 C) and FF (0.77 V,
                                        0 C), area of the outline (33,478.363 um2)
``ztc.v``                               routed netlist without fillers, decaps and taps
``ztc_ss.spef``, ``ztc_ff.spef``        parasitics of the routed wires
``ztc_func.sdc``, ``ztc_shift.sdc``     each mode's constraints with every number written
                                        out
``ztc_pins.csv``                        pin, edge, order, layer and position of each pin
``risks.txt``                           freeze, lane and south-edge figures at SS
======================================  ==================================================

The abstract writer's default grows shapes with gaps between them and keeps
only the via pads of the M8 straps. With whole layers blocked it also covers
the M9 supply pins and the implant layers. We keep its pins, write the
obstructions again on M1 to M7 only, and add the M8 straps to the supply pins.
The script checks every pin shape against the database, and each pin's edge,
order and layer against the committed pin-order table.

Each Liberty view is written in a session of its own, with that corner's
parasitics and the functional constraints less the driving cells and the
scan_en case analysis, so that scan_en and the scan ports get their arcs. A
check reads every port class back and fails on a missing arc, a pin that the
LEF does not have or the wrong area. The kit's extraction rules hold one model
only (the extraction refuses a second index), so both SPEF files come from
the same extraction, as the sign-off's do. Both SDC files read clean in the
open timer on the netlist and both SPEF files, and that read is a step of
``make views``.

View against block
------------------

The open timer timed the routed netlist with the corner's SPEF, and then the
Liberty view inside a wrapper with the same ports. Both sides took the view's
constraints, with the port budgets counted from the clock ports, 20 ps edges on
every input and the 8 fF loads, and the wrapper got only clocks and budgets.
The table gives the worst port of each class, with setup as period less
uncertainty, budget and slack, and hold as the early budget less slack and
uncertainty.

======================== ======================= =================== =================== ===========
class                    figure                  SS block / view     FF block / view     largest gap
======================== ======================= =================== =================== ===========
rop_* inputs             setup                   -49.9 / -49.6       -48.9 / -48.8       0.3
rop_* inputs             hold                    200.0 / 200.1       122.7 / 122.9       11.6
l2_credit                setup                   -118.8 / -118.8     -80.1 / -80.1       0.1
l2_credit                hold                    188.7 / 188.7       122.6 / 122.7       0.1
rop_ready                clock to output, late   418.5 / 418.9       241.4 / 241.6       0.4
rop_ready                clock to output, early  354.9 / 354.8       210.1 / 210.1       0.1
l2_* outputs             clock to output, late   424.6 / 425.1       243.0 / 243.2       0.5
l2_* outputs             clock to output, early  317.7 / 317.6       189.0 / 189.0       0.2
ring_in_*                setup                   78.9 / 78.8         31.5 / 31.5         0.2
ring_in_*                hold                    49.8 / 50.0         33.0 / 33.0         0.2
ring_out_*               clock to output, late   389.1 / 389.6       208.1 / 208.2       0.7
ring_out_*               clock to output, early  202.2 / 202.3       112.4 / 112.4       0.2
scan_in[0..15]           setup / hold            36.9 / 36.7,        -13.4 / -13.4,      0.2
                                                 209.2 / 209.3       120.6 / 120.7
scan_in[16]              setup / hold            65.1 / 65.1,        26.4 / 26.4,        0.2
                                                 -1.2 / -1.0         4.7 / 4.7
scan_out[0..15]          clock to output         463.0 / 463.0,      285.8 / 285.8,      0.6
                         late / early            335.4 / 335.6       205.1 / 205.2
scan_out[16]             clock to output         301.8 / 302.0,      175.0 / 175.1,      0.2
                         late / early            260.9 / 260.9       151.9 / 151.9
core_rst_n, ring_rst_n   recovery                -156.8 / -156.8,    -97.6 / -97.7,      0.1
                                                 -54.4 / -54.5       -33.6 / -33.6
core_clk                 insertion, early / late 208.2 / 208.3,      126.5 / 126.5,      0.2
                                                 312.9 / 313.1       206.6 / 206.7
ring_clk                 insertion, early / late 60.8 / 60.9,        38.5 / 38.5,        0.1
                                                 100.3 / 100.4       71.3 / 71.3
======================== ======================= =================== =================== ===========

Figures are in ps. scan_en agrees within 0.15 ps in slack. Its budgets on both
clocks make a setup figure of one clock meaningless, so it has no row.

The first views disagreed on every output and on the clock insertion. The
model writer derates the port checks but leaves the clock-to-output and
clock tree arcs at their plain delays, so the late edge of every output came
out 5% early and the early edge 5% late. ``flow/views/liberty.tcl`` now scales those delay
tables by the constraints' derates, which are uniform over cells and nets.
The comparison fails on a view that is more than 3 ps optimistic, and it
failed on 728 items with the writer's own tables:

================================= ============= ============= =============
figure at SS                      block         view as       view, derated
                                                written
================================= ============= ============= =============
l2_* clock to output, late        424.6         404.9         425.1
l2_* clock to output, early       317.7         334.3         317.6
scan_out largest gap                            22.1          0.6
core_clk insertion, early         208.2         219.2         208.3
core_clk insertion, late          312.9         298.2         313.1
items that fail the comparison                  728           0
================================= ============= ============= =============

Twenty rop_data bits keep a gap in hold, up to 11.6 ps at SS and 6.3 ps at FF,
on the pessimistic side. Each passes through an AO32 whose A2 and A3 share the
bit's input buffer. The router's timer, which writes the view, counts the two
inputs switching together on the early edge (``report_dcalc`` shows -11.4 ps
on that arc), and the open timer does not. The worst port of the class agrees
within 0.1 ps. The resets are compared without the 1 ns bound from their
ports, which no timing model can carry. The view holds the synchronizers'
recovery check, and the chip has to bound the raw resets itself.

The views carry the block's own derates, 5% on cells and nets and 10% on the
macros. The chip should time the ``ztc`` instance without a derate of its own,
or it counts them twice.

Parasitics
----------

The router's extraction gives more capacitance than the sign-off's: 9% more in
total over the 84,029 nets, and a median of 19% more a net. With the hand-off
SPEF the functional SDC reads +101.7 ps of setup and +8.2 ps of hold over both
corners. With the sign-off's own SPEF files from the baseline run in
build/signoff/full it reads +105.7 and +6.7 ps, which are exactly that run's
figures. In shift, the open timer reads +8.0 ps of hold where the sign-off
reads +6.7 ps, because its kit model of the clock gates passes no edge with
scan_en high and leaves the gated registers unclocked. The read check
therefore runs no check_setup.

Commands
--------

::

    make views -j 4
    make views -j 4 VIEWS_DIR=build/views_work/second VIEWS_WORK=build/views_work/second_work
    cmp build/views/ztc.lef build/views_work/second/ztc.lef        # and the eleven others
    make views-compare -j 2
    make views-update

    # the views' netlist and SDC files beside the baseline run's SS.spef and FF.spef
    mkdir build/views_work/signoff_spef; cd build/views_work/signoff_spef
    ln -s ../../views/ztc.v ../../views/ztc_func.sdc ../../views/ztc_shift.sdc .
    ln -s ../../signoff/full/parasitics/SS.spef ztc_ss.spef
    ln -s ../../signoff/full/parasitics/FF.spef ztc_ff.spef
    cd ../../..
    VIEWS_DIR=build/views_work/signoff_spef VIEWS_MODE=func VIEWS_LIBS_ss="$SS" VIEWS_LIBS_ff="$FF" \
      sta -no_init -no_splash -exit flow/views/read_sdc.tcl      # and VIEWS_MODE=shift

$SS and $FF are the library lists VIEWS_LIBS_ss and VIEWS_LIBS_ff of flow/views.mk.

Each check of ``make views`` was seen to fail once on a bad input: the
Liberty check on a damaged copy of a view (8 findings), the SDC read on a
functional SDC with a broken ``set_false_path`` line ("do not read cleanly"),
the pin check of the abstract on a pin-order table with two pins swapped, the
risk script on empty constraints ("no path"), and the comparison on the
writer's own Liberty tables (728 findings).

Not checked: the views in a chip's own floorplan, router or timing, the LEF
against the GDS, and the SPEF against the sign-off's extraction net by net.
The SRAM figures rest on their typical views, as everywhere in this block.
