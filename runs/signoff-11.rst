Whole sign-off of both grades on one layout (signoff-11)
========================================================

``make signoff`` in the main checkout at 8741d41 (the layout of trial t5 of
``runs/grade-1.rst``, routed DEF md5 1b69937a) with the locked limits beside
it: the views, the own checks, then the sign-off of ``signoff/ztc.toml``
(1.0 GHz) and ``signoff/ztc_1200.toml`` (1.2 GHz) side by side, each with
``--record``. 51 minutes. The own checks all passed (flow, floorplan, routed
Vt mix with its self-test, spares with its self-test, drop-in against release
1.2 with its self-test, scan shift, reset X, equivalence of the placed
netlist), and both sign-offs ended::

    SIGNOFF PASS ztc: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS ztc_1200: 30 passed; not applicable: frozen, antenna, levels, record

``record`` wrote ``runs/signoff.csv`` for each name instead of comparing it.

============================================  ==================  ==================  ==================
figure                                        release 1.2         ztc (1.0 GHz)       ztc_1200 (1.2 GHz)
============================================  ==================  ==================  ==================
period of core_clk, crossing bound            1.0 ns, 1.0 ns      1.0 ns, 1.0 ns      0.833 ns, 0.833 ns
placed cells (goal at most 66,000)            65,029              65,288              65,288
hold cells, after the tree and at global      2,682 (1,611 and    2,409 (1,536 and    the same layout
route (flow logs; goal at most 4,000)         1,071)              873)
workload power at TT                          79.38 mW (goal 84)  79.64 mW (goal 84)  91.87 mW (goal
                                                                                      100.8)
outside the macros                            26.61 mW (goal 31)  26.88 mW (goal 31)  32.13 mW (goal
                                                                                      37.2)
setup slack, func SS                          +120.2 ps           +202.0 ps           +35.0 ps
setup slack, shift SS                         +617.1 ps           +298.4 ps           +131.4 ps
hold slack, FF / TT / SS                      +6.1 / +10.3 /      +6.8 / +14.1 /      the same
                                              +14.6 ps            +24.0 ps
port register skew, core_clk, worst corner    33.0 ps             21.4 ps (SS)        21.4 ps (limit
                                                                                      41.65)
clock slew at TT                              47.9 ps             51.5 ps             51.5 ps
IR drop VDD / VSS                             1.32% / 1.23%       1.32% / 1.23%       1.54% / 1.43%
synthesized standard cells                    54,955              55,977              55,977
SLVT share of routed cells (own check)        1.4%                1.6%                1.6%
tile interval, credit starved                 8.000, 30.571%      8.000, 30.571%      8.000, 30.571%
coverage, lines / branches                    99.9% / 99.5%       99.9% / 99.5%       99.9% / 99.5%
mutants, all / control                        100% / 100%         100% / 100%         100% / 100%
DRC, router violations                        0, 0                0, 0                0, 0
spares check                                  farthest 22.8 um    farthest 22.7 um    the same layout
============================================  ==================  ==================  ==================

In shift mode the worst setup path is the bound on ``core_rst_n``: from the
north-edge port to the core reset synchronizer the reset takes 447 ps
through 22 buffers of the design repair, against the grade's bound of one
core period (+131.4 ps at 833 ps, +298.4 ps at 1.0 ns). In functional mode at
833 ps the worst is lane 0's add (``s1_subtract`` to ``s2_lead_zeros[3]``),
+35.0 ps; the same path is the worst at 1.0 GHz, +202.0 ps.

The grade's power workload ran core_clk at 0.834 ns (the bench's clock
rounds to whole picoseconds of half period) against the SDC's 0.833 ns, and
ring_clk at 10 ns against the constraint's 9.996 ns; the power check takes
both.

Hold at FF, +6.8 ps, stays under the repair's aim of 10 ps. The repair runs at
the slow and the fast corner, with the cells' SS and FF views and the SRAMs'
typical view with its 10% derate, on estimated wires: the placement's after
the tree and the global route's after it. Extracted wires then take some ends
below the aim. An OpenROAD session with the sign-off's FF parasitics and the
functional constraints found 32 ends under 10 ps at FF:

* 23 scan links (SI pins), 8.98 to 9.98 ps: short links between neighbouring
  flops of one leaf whose extracted wire is shorter than its estimate;
* ``u_input.edge_tile[1]`` and ``[0]`` from ``rop_tile``, 6.75 and 7.30 ps,
  and ``u_input.edge_data`` (four bits, 9.69 to 9.91 ps) from ``rop_data``:
  inputs with an early arrival of 0 ns into their first flop through the
  port's buffer;
* lane 3's ``history[6][9]`` and ``[10]``, 9.46 and 9.57 ps;
* ``u_sector_fifo.u_fifo_ram0``'s ``wdata_in[12]``, 9.85 ps, on the SRAM's
  typical view.

A hold repair on extracted wires after routing reached the aim on trial t1
with 562 more hold buffers (``runs/grade-1.rst``), which the cell goal has
no room for; the ends above stay open with their cause.
