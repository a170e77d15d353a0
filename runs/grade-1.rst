The 1.2 GHz grade: timing plan and layout trials (grade-1)
==========================================================

Release 1.2 signs off at 1.0 GHz with +120.2 ps of setup slack at SS. The
1.2 GHz grade times the same block at 833 ps, and every stage loses 167 ps.
This record gives the wall that release 1.2's routed block shows at 833 ps,
the lever taken for each class of path, and the layout trials that led to
the build of release 1.3, each a whole layout to the routed DEF from the
committed scripts or a named change to them.

All slacks are setup at SS in functional mode, in ps. ``make timing-plan``
(``flow/timing_plan.tcl``, run by the router's OpenROAD) counts the failing
endpoints by the units of their start and end, and gives each lane's
step-adder loop by stage and by its total.

Release 1.2 at 833 ps
---------------------

Release 1.2's routed database (routed DEF md5 8146c0be) with the parasitics
of its views (``make views`` of run release-1.2), timed with the grade's
constraints (``make timing-plan PLAN_DB=... PLAN_SPEF=...``):

* 262 endpoints fail; the worst is -54.8 ps, the total -4,226.4 ps.

================================ ========= ======== ===========
start -> end                     endpoints worst    total
================================ ========= ======== ===========
lane adder -> lane adder         112       -49.5    -1,607.1
lane (other) -> lane (other)     91        -33.7    -1,742.3
fitter -> fitter                 46        -54.8    -730.8
coder -> coder                   5         -21.2    -48.5
lane (other) -> lane adder       5         -29.5    -71.3
fitter -> lane adder             1         -5.7     -5.7
metadata -> metadata             1         -17.0    -17.0
sector FIFO -> formatter         1         -3.7     -3.7
================================ ========= ======== ===========

==== ========= ======= ======= ============
lane alignment add     select  loop total
==== ========= ======= ======= ============
0    -6.3      -12.7   -12.6   -31.7
1    +4.0      -21.6   -12.0   -29.5
2    -22.8     -26.0   +35.0   -13.9
3    -8.9      -27.2   -6.0    -42.2
4    -22.9     -23.0   +8.8    -37.1
5    -30.8     -47.3   -36.2   -114.3
6    -14.9     -33.3   -4.9    -53.1
7    -0.1      -49.5   -2.2    -51.9
==== ========= ======= ======= ============

The other classes passed: the credit compare to the freeze copies +235.5, the
copies to their enables +34.4, the SRAM inputs +53.8 and outputs +295.7, the
ROP inputs +138.7, ``rop_ready`` +77.5, the L2 outputs +38.0 and
``l2_credit`` +137.0.

Every lane's loop is short in total, by 13.9 to 114.3 ps, so clock offsets
and retiming, which only move slack round the loop, cannot close it. The
wall is release 1.2's netlist: synthesis had aimed at 1.0 ns and had mapped
the adders with 1.4% SLVT.

Levers
------

============================ ===========================================================
class                        lever
============================ ===========================================================
lane loops, fitter, coder    synthesis at the grade's period: SLVT and sizing on the
                             alignment, add and select cones, which adds no register
                             and no stage; the layout's repairs size and swap Vt on
                             what is left
freeze fan-out, SRAM ports,  none needed: 34 ps and more in hand at 833 ps in release
ports                        1.2, kept by the same placement
cells                        tied macro pins share tie cells; the timed placement and
                             its repairs give slack beyond the target back for area
============================ ===========================================================

No report showed a class that the implementation could not close, so the RTL
stays as frozen.

Trials
------

Each trial is a whole layout in a scratch work folder. Cells are the routed
DEF's instances less fill, taps and macros (the sign-off's placed_cells);
hold cells are the hold repair's buffers after the tree and at global route.
"grt" is the worst slack on global-route wires with propagated clocks.

===== ================================================ ===================================================
trial change                                           result
===== ================================================ ===================================================
t1    synthesis and layout at 833 ps (b4c81f6)         synthesis 55,986 cells, 9.4% SLVT, +34 ps by its
                                                       layout estimate (release 1.2: 54,955 at 1.0 ns);
                                                       placement with ideal clocks: lane loops +322 to
                                                       +420, one lane-to-SRAM end at -124.5 on estimated
                                                       wires; after the tree +9.8, grt +63.3, no edge
                                                       short of tracks; 66,017 cells, over the 66,000
                                                       goal; hold cells 2,789; sign-off timing of the
                                                       grade (``--only timing``): pass, setup +74.1,
                                                       hold +8.0 (FF), +13.9 (TT), +23.9 (SS)
t2    t1 with tied macro pins sharing one tie cell a   the repair after placement split the shared ties
      run of 16 (``flow/ties.tcl``)                    again (480 added back); 66,370 cells
t3    t2 with the shared ties and their nets held      179 tie cells; but the tree's setup repair this
      (dont_touch)                                     time kept its buffers (its buffer removal step
                                                       was taken back) and hold took 3,160: 66,915 cells
t4    t3 with the timed placement and its repairs      the tree's repair took out 1,122 buffers and put
      giving slack beyond the target for area          in 491; grt +19.0; hold cells 2,831; 65,772
      (``tools/place_settings.tcl``)                   cells; the main checkout's rebuild gave the same
                                                       routed DEF byte for byte
t5    t4 with ring_clk at 9,996 ps (8741d41)           grt +26.1, hold cells 2,409 (1,536 and 873);
                                                       65,288 cells; extracted at SS (views): +28.3,
                                                       lane loops +116.6 to +245.5
===== ================================================ ===================================================

Trials that were measured and not taken:

* Synthesis aiming at the full period (aim 1.0 in place of 0.95, with and
  without its extra 5% derate): 55,663 and 55,696 cells, 323 and 290 fewer,
  but missed 833 ps by 6 and 7 ps of its own estimate.
* Power recovery after the tree (on t3's tree database): 277 cells fewer, the
  worst slack from +49.9 to +29.7.
* A hold repair on extracted wires after detailed routing, aiming at 10 ps at
  both corners (on t1's routed database): 562 hold buffers, which the cell
  goal has no room for. Hold at FF is discussed in the release record.

Warnings
--------

The logs of t5's stages, of synthesis and of the sign-off's timing were read
for warnings that the constraints cause:

* "set_input_delay: -min lies over -max" at ``scan_en``: gone, since the
  layout constraints state scan_en's early arrival as 1 ns and its late one
  as 4 ns, as the tester applies it.
* "No common period was found between clocks core_clk and ring_clk" (1,012
  times in the grade's sign-off timing of t1): a core period of 833 ps and a
  ring period of 10 ns share no period that the timer looks for. ring_clk
  now takes 12 core periods, 9,996 ps, at 833 ps; an OpenROAD session on
  t1's sign-off database printed the warning with the old constraints and not
  with the new.
* In the floorplan step, STA-3294, STA-3139 and STA-3560 name the crossing
  exceptions on flops that the scan swap replaced. The swap reads the
  constraints again by name at once (``flow/scan_swap.tcl``), so the later
  steps hold every exception; the warnings come from the swap, not from the
  constraints.
* Synthesis notes that ``get_fanout`` in the crossing exceptions (SDC-002)
  follows the RTL's structure and may find fewer pins in the netlist. The
  layout and the sign-off find the crossing ends on their own netlists.
