Sign-off checks on the trial layouts (recovery-2)
=================================================

Each fix of ``runs/recovery-1.rst`` was judged first at the tree and global
route, and then by some of the sign-off's checks on the routed trial, each
with ``signoff run signoff/ztc.toml --only ...`` and its own ``--out``, before
any whole run. The trials were built in scratch folders from the scripts of
the commits named; none of these runs is a sign-off. Cell counts of the
trials, here and in recovery-1, are the routed DEF's instances less fill,
taps and macros, decaps included (some 350 to 700 of them), where the
sign-off's ``placed_cells`` leaves decaps out.

========= ================================= ======================= ==========================================
run       layout                            checks                  result
========= ================================= ======================= ==========================================
power10   release 1.0 (9d07f95)             power                   90.50 mW, 37.67 mW outside the macros
s1        chains by leaf, SRAMs two levels  slack, electrical,      slack and electrical pass (setup +115.0 ps
          up (5571da8)                      clocks                  at SS, hold +5.4 ps at FF); clocks fails
                                                                    on port skew, 54.9 ps against 50
drc1      s1 with the xp sizes (9b50b10)    drc                     pass, 60,829 markers in the rules that
                                                                    stock blocks break (63,240 for 1.0)
power1    the same                          power                   86.82 mW, 34.03 mW outside the macros
clk2      load gates, xp sizes, tree from   slack, clocks           pass: setup +46.1 ps at SS, hold +3.5 ps
          BUFx4f, first flops kept                                  at FF, port skew 25.0 ps, clock slew
          (f73fa0d's files)                                         47.7 ps at TT
power2    the same                          power                   80.41 mW, 27.60 mW outside the macros
========= ================================= ======================= ==========================================

Port skew
---------

s1 failed three of 601 port registers. With the chains stitched by leaf from
the latest clock to the earliest, each chain began on a late leaf, and a
chain's first flop is a port register (from ``scan_in``). Lane 7's
``stage[0][5]`` came at 328.2 ps against a mean of 273.3 ps. Each chain now
keeps its first flop and stitches the others by leaf, and the recovery report
measures the port registers' spread on the global route: 24.4 ps on the next
trial, 25.0 ps at the sign-off in clk2.

Power
-----

=================== ======= ======= =======
mW at TT            power10 power1  power2
=================== ======= ======= =======
total               90.50   86.82   80.41
macros              52.83   52.79   52.80
outside the macros  37.67   34.03   27.60
clock               9.60    8.92    6.01
sequential          19.63   19.70   15.13
combinational       8.44    5.41    6.46
=================== ======= ======= =======

The xp sizes and the fewer hold cells took 3.6 mW from the logic. The load
gates took the registers from 19.7 to 15.1 mW, since by their load
conditions about 4,000 of the gated flops load once in eight cycles or less,
and the clock tree from 8.9 to
6.0 mW with its smaller drivers and the gates high in the tree. By unit, the
input fell from 3.51 to 1.84 mW and the packer from 1.63 to 0.68 mW; the
lanes, which shift every active cycle and got no new gate, stayed at 1.5 to
1.7 mW each.

Hold margin
-----------

clk2's hold slack at FF, +3.5 ps on a lane's store shift
(``g_lane[6].u_lane.g_column[0].stage[0][19]`` to ``stage[1][19]``), is the
smallest of any run so far (release 1.0: +6.7 ps). The repair's margin is 10
ps on its own estimate. A margin of 15 ps would have added thousands of hold
cells (recovery-1), so the margin stays, and the gap is listed as open.

Reproducibility
---------------

The trial of clk2 and power2 was built while two sign-off runs and other
trials loaded the machine. Rebuilt from the same files on a quiet machine, the
tree came out with 1,237 buffers instead of 1,249 and 2,423 hold cells instead
of 2,629, and the routed DEF differed. Two rebuilds on a quiet machine, one in
a clean clone, gave the same DEF byte for byte. The clock tree step's result
therefore depends on the machine's load, and the whole runs are built with
nothing else running beside their layout steps.

Correction, after release 1.1: that conclusion does not hold. From one
checkout and one netlist, the layout came out byte for byte the same quiet, beside
14 to 30 busy loops, beside a second flow, at nice 19, and with the router held
to 4 threads or one core (repeat-1 in ``runs/repeat-1.rst``). The trial's
inputs most likely differed instead: it read the shared ``build/synth/ztc.v``
and the working tree's scripts, which other work was rewriting at the time.
The flow now copies its netlist and constraints into the work folder before
keying them, and whole runs are built from a clean clone.
