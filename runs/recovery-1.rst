Where release 1.0's cells and power go (recovery-1)
===================================================

Release 1.0 routes to 82,361 cells, and logic and clock take 37.7 mW of its
90.5 mW of workload power at TT. We broke both figures down on release 1.0's
own layout before changing anything, then tried one fix for each cause on that
placement. This record gives the causes, the trials and the fix kept for each
class. The breakdown reads the layout in the work folder that release 1.0's
scripts had built; ``make flow-gds`` on 9d07f95 (release 1.0's RTL and
scripts) found every stage's content key unchanged and rebuilt nothing.

The breakdowns come from two scripts. ``make flow-recovery`` runs
``flow/recovery.tcl`` on a stage's database (``RECOVERY_STAGE=4_cts`` or
``5_1_grt``). It counts the repair's hold buffers (the cells named ``hold*``)
by the kind of end that each one's output reaches, takes them out again in
that session and counts the hold ends that then miss the repair's 10 ps
margin, lists clock arrival by tree depth and counts inverters by their
driver. ``flow/power_breakdown.py`` splits the sign-off's
``power/instances.tsv`` by unit and cell class.

Hold buffers
------------

Of the 14,052 hold buffers, 11,647 came after the tree and 2,405 at global
route. All were BUFx2 (9,948) or BUFx4 (4,104), since the platform's ban on
every xp size also bars the HB delay cells.

================================= ======= ========================================
kind of end                       buffers ends under 10 ps at FF without them
================================= ======= ========================================
scan input (SI) of the next flop   9,973  6,896, worst -65.3 ps
SRAM input                         1,883  598, worst -30.1 ps
data pin of a register             1,189  496, worst -24.7 ps
logic (shared by several ends)       813
mixed and ports                      194
scan enable                            0  0
================================= ======= ========================================

The scan links are the main cause. The chains were stitched by location
after the first global placement, before any tree, so most links joined
flops on different leaves. Timed without the buffers, every one of the 6,364
links that happen to stay inside one leaf met hold at FF by 5 ps or more;
links between leaves spread from -60 to +65 ps with the leaves' arrival.

The SRAMs need 50 ps of hold at every corner, and each was clocked through as
many stages as the flops that write it. Their inputs missed by up to 30 ps at
FF.

The scan enable costs no hold buffers, because the layout's constraints give
scan_en its tester arrival of 1 ns after the clock (integration notes). Its
buffer tree has 1,053 buffers in 23 levels to 20,242 pins.

Clock tree
----------

The tree of the trials below is built from release 1.0's placement with
release 1.0's settings, and its router report is the same as release 1.0's
to the digit, so the trials' arrival figures stand for release 1.0. The router reports core_clk at 251.8 to
338.1 ps of latency at SS and 86.2 ps of skew against its aim of 40 ps, and the
timer with derates and the gated branches puts the registers 129.1 ps apart.
By depth (late arrival at SS, early arrival at FF, in ps):

============================ ====== =============== ===============
pins                         count  SS              FF
============================ ====== =============== ===============
registers, depth 7           17,660 276.7 to 367.6  143.0 to 206.7
registers, depth 6           1,175  283.6 to 311.8  150.6 to 161.9
registers, depth 8 (gated)   1,049  279.8 to 285.2  145.8 to 152.1
clock gates, depth 3 to 5    24     138.9 to 258.5  74.6 to 144.2
ring_clk registers, depth 2  340    88.2 to 129.6   43.1 to 76.7
============================ ====== =============== ===============

The 91 ps spread at SS lies within the deepest level, between leaves, and the
24 clock gates are reached 139 to 259 ps into the tree.

Inverters
---------

Of 19,710 inverters after the tree, 16,459 sit behind a register's QN, 1,698
behind other logic, 1,491 came from the repairs and 57 follow another
inverter. The library's flops at this size have only QN, and synthesis keeps
each register's polarity, so each register that is read true needs an
inverter unless a reading gate inverts. ASAP7's inverting gates (NAND2, NOR2,
AOI21, OAI22 and the rest) come mostly in the xp sizes, which the platform
bars to ease routing.

Power
-----

A sign-off power run on the rebuilt layout (``signoff run --only power``)
gave 90.50 mW, of which 52.83 mW in the macros. The 37.67 mW outside them:

================== ====== =======
class              cells  mW
================== ====== =======
registers          20,224 19.63
clock tree         994    9.43
inverters          19,710 2.32
other logic        12,973 2.26
other buffers      3,188  1.59
hold buffers       14,052 1.32
AO32 multiplexers  11,196 0.96
clock gates        24     0.18
================== ====== =======

The registers' share is their clock pins, which switch in every cycle unless
a gate stops them. By unit, the eight lanes take 13.1 mW (10.0 mW in their
registers), the input 3.5 mW (3.1 mW), the rest of the evaluator 2.4 mW, the
packer 1.6 mW and the formatter 0.5 mW. The sign-off splits the same total as
9.60 mW of clock, 19.63 mW of sequential and 8.44 mW of combinational power.

Trials
------

Each trial rebuilt the tree and global route on release 1.0's placement, and
each was judged there (hold buffers after the tree plus at global route, slack
at the detailed-route gate) before any routing.

====================================================== ============ ==================
trial                                                  hold buffers note
====================================================== ============ ==================
release 1.0                                            14,052
chains stitched again by clock leaf, SRAMs one level    5,302       SRAM ends still
up                                                                  miss at FF
SRAMs two levels up                                     3,308       kept; setup +99.9 ps
SRAMs three levels up                                   3,589       setup -59 ps before
                                                                    repair
two levels, tree evened by the router's tree repair     3,349       no gain, dropped
two levels, HB delay cells for hold                     2,801
two levels, xp sizes in synthesis and layout            2,483       kept
xp sizes, tree from BUFx4f to BUFx12f                   2,298       clock 6.64 mW against
                                                                    7.71 (estimate)
xp sizes, leaf clusters of 40 within 30 um              2,984       clock slew 107 ps at
                                                                    SS, dropped
load gates, hold margin 15 ps in place of 10           12,954 after the tree alone,
                                                       the tree     dropped
====================================================== ============ ==================

A wider hold margin would have covered more of the gap between the repair's
estimate and the sign-off at FF, but the links inside one leaf meet hold by 5
to 15 ps, so a margin of 15 ps buffers thousands of them.

With the chains stitched by leaf, 19,166 of the 20,201 links stay inside one
leaf. The leaves of a chain run from the latest clock to the earliest, so a
link between leaves never goes to a later clock; only the chains' first flops
still need buffers behind their scan_in ports. On the two-level layout the
sign-off's slack check (``--only slack,electrical,clocks``, run s1) passed
with setup +115.0 ps at SS and hold +5.4 ps at FF.

Synthesis with registers free to hold their complement gave the same netlist
to the cell, so polarity is not what keeps the inverters. Allowing the xp
sizes but for inverters and half adders took synthesis from 62,313 to
59,004 cells and INVx1 from 17,104 to 11,059, and the load-enable multiplexers
became OAI22xp33 gates that read QN directly. The routed block came to
68,090 cells with 2,483 hold cells (1,980 HB1xp67), and detailed routing ended
with no markers. The sign-off's DRC check on that GDS passed, with 60,829
markers in the rules that stock blocks break too against 63,240 for release
1.0, so the xp cells brought no new markers. Its power run gave 86.82 mW,
34.03 mW outside the macros.

The clock estimates are the router's vectorless power at the slow corner on
the tree's database; they rank trials and are no sign-off figure.

Fixes
-----

=================== ================================================ ==========
class               fix                                              where
=================== ================================================ ==========
scan links          chains stitched again by clock leaf after the    layout
                    tree
SRAM inputs         SRAM clock two tree levels above the nearest     layout
                    leaves
hold cells          HB delay cells with the xp sizes                 layout
inverters           inverting xp gates in synthesis                  synthesis
load-enable muxes   clock gates on register groups of 16 bits or     RTL
                    more
register clock      the same gates, which stop idle groups           RTL
clock tree          tree from BUFx4f to BUFx12f                      layout
=================== ================================================ ==========
