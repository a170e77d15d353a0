Whole sign-off on a clean clone of e818233 (signoff-9)
=======================================================

``make signoff`` on a clean clone of e818233 with the locked limits beside
it, on a machine that was also running a second build of the same commit
(repeat-1), the view comparison and, later, the trial ECO's first steps.
49 minutes. The own checks all passed (flow, floorplan, routed Vt mix with
its self-test, spares with its self-test, drop-in with its self-test, scan
shift, reset X, equivalence of the placed netlist), and the sign-off ended::

    SIGNOFF PASS ztc: 30 passed; not applicable: frozen, antenna, levels, record

``record`` wrote ``runs/signoff.csv`` instead of comparing it.

============================================  ==================  ==================
figure                                        release 1.1         signoff-9
============================================  ==================  ==================
placed cells (goal at most 66,000)            63,956              65,029
of them spare cells                           none                880 (1.35%)
hold cells, after the tree and at global      2,423 (1,315 and    2,682 (1,611 and
route (flow logs)                             1,108)              1,071)
workload power at TT (goal at most 84 mW)     79.14 mW            79.38 mW
outside the macros (goal at most 31 mW)       26.38 mW            26.61 mW
setup slack, func SS                          +89.2 ps            +120.2 ps
setup slack, shift SS                         +421.6 ps           +617.1 ps
hold slack (FF)                               +8.0 ps             +6.1 ps
port register skew, core_clk SS               26.3 ps             33.0 ps
clock slew at TT                              46.9 ps             47.9 ps
IR drop VDD / VSS                             1.32% / 1.23%       1.32% / 1.23%
synthesized cells                             55,076              54,955
coverage, lines / branches                    99.9% / 99.5%       99.9% / 99.5%
mutants                                       30/30, 20/20        100% / 100%
DRC, router violations                        0, 0                0, 0
spares check                                  (none)              pass, farthest
                                                                  cell 22.8 um
============================================  ==================  ==================

Two port registers of lane 3 came 45.2 and 46.6 ps from the port registers'
mean after the tree and were moved to another leaf of their branch
(``flow/post_cts.tcl``); the worst port register is now one of them, 33.0 ps
from the mean at SS. The hold slack, +6.1 ps at FF, is the smallest of any
release so far; it is listed open with the repair's 10 ps aim.
