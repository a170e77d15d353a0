Release 1.4 sign-off on a clean clone (signoff-13)
==================================================

``make signoff`` on a clean clone of 0a79f0c, the locked limits beside it, an
empty build folder, 8 threads for the layout and ``-j 4`` for each sign-off
configuration; 10:19 to 11:16 (57 minutes). Exit 0.

What it ran
-----------

* Base: synthesis and layout of release 1.3 from scratch; ``make
  eco-base-check``: routed DEF md5 1b69937a, release 1.3's.
* Change: synthesis of the patched RTL; ``make flow-metal-eco``: 19 spares,
  43 nets to route again, 66,254 other nets held (1,310 of them clock nets),
  no router violation, 42 nets with new wires and none besides the change's,
  the clock rule kept (2,195 shapes of new metal, none closer than the rule;
  nearest per layer in ``runs/rev-01-1.rst``), base layers unchanged (460,439
  cells). Changed DEF md5 ac46bb58, the same as in the main checkout.
* ``make eco-views``: LEF equal to release 1.3's; ``make eco-masks``: the top
  cell differs on M2 to M7 only (views-5).
* ``make eco-checks``, all passing:

  ================================  ==================================================
  check                             result
  ================================  ==================================================
  Vt mix (routed DEF)               1,030 of 65,288 standard cells SLVT (1.6%)
  spares, with the taken list       pass; farthest logic cell 22.7 um from an island
                                    as built; 1,649 cells lie more than 25 um (at most
                                    31.5 um) from the 37 islands that gave nothing
  spares taken self-test            a list short of one taken spare and a list with
                                    a free spare both fail
  drop-in against 1b30a6d           outline, pins and pin shapes equal (709 pins)
  scan shift                        17 chains, 20,218 flops, 1,339 shift cycles, with
                                    release 1.3's chain list
  reset X (placed netlist)          pass, ID read 0x5A7C0101
  clock spacing self-test           a wire 24 nm from a clock wire on M4 stops the
                                    check, one at 48 nm passes
  ================================  ==================================================

* Sign-off of both configurations side by side with ``--record``:
  ``eco/rev-01/ztc.toml`` ``SIGNOFF PASS ztc: 30 passed`` and
  ``eco/rev-01/ztc_1200.toml`` ``SIGNOFF PASS ztc_1200: 30 passed`` (not
  applicable: antenna, levels, faults, and record, which this run wrote).
* ``make eco-paths``: worst setup of the change +41.6 ps at 833 ps and +208.6
  ps at 1,000 ps, worst hold +20.1 ps (rev-01-1).

Figures
-------

======================================  ==========================  ==========================
figure                                  ztc_1200 (833 ps)           ztc (1,000 ps)
======================================  ==========================  ==========================
setup at SS, func / shift               +35.0 / +131.1 ps           +202.0 / +298.1 ps
hold at FF / TT / SS                    +6.57 / +14.3 / +24.0 ps    +6.57 / +14.3 / +24.0 ps
port register skew                      21.35 ps                    21.35 ps
clock slew at TT                        51.46 ps                    51.46 ps
workload power at TT                    91.89 mW                    79.65 mW
of which outside the macros             32.15 mW                    26.89 mW
static IR drop, VDD / VSS               1.54 / 1.43%                1.32 / 1.23%
routed cells                            65,288                      65,288
cells added, removed, resized, moved    0, 0, 0, 0                  0, 0, 0, 0
nets rerouted (frozen check)            42                          42
excepted endpoints                      1,212                       1,212
DRC, router violations                  0, 0                        0, 0
tile interval, credit starved           8, 30.571%                  8, 30.571%
coverage, lines / branches              99.9% / 99.5%               99.9% / 99.5%
mutants, all / control                  30 of 30 / 20 of 20         30 of 30 / 20 of 20
======================================  ==========================  ==========================

Coverage and mutants are of the patched RTL with the patched bench. The
excepted endpoints were 1,208 in release 1.3; the ring copy flop
(``spare_x3y4_00/D``) is among the new crossing ends that the constraints
list.

Against release 1.3 (signoff-11): setup unchanged at 833 ps and 0.3 ps less in
shift; hold at FF 0.19 ps less (+6.76 to +6.57, a scan link); power up 0.01 to
0.02 mW; every other figure the same.
