Release 1.3 (release-1.3)
=========================

Release 1.3 is commit 1b30a6d: the 1.2 GHz grade, one layout that signs off
with core_clk at 833 ps (``signoff/ztc_1200.toml``) and under the locked
1.0 GHz configuration (``signoff/ztc.toml``). One clean clone of it, with a
copy of the locked limits beside it and no pending list, ran in turn:

* ``make signoff`` (run signoff-12, 59 minutes): synthesis at 833 ps, the
  layout, the GDS and the hand-off views, the project's own checks once, and
  the sign-off of both configurations side by side with ``--record``, which
  wrote ``runs/signoff.csv`` with the same bytes as the commit's (from
  signoff-11, on 8741d41, whose build files are the same);
* ``make views``, which found every view up to date;
* ``signoff run signoff/ztc.toml --release --out build/signoff/release -j 4``
  and ``signoff run signoff/ztc_1200.toml --release --out
  build/signoff/release_1200 -j 4``, side by side;
* ``make eco ECO_NAME=trial-1`` on the same build (run eco-trial-2,
  ``runs/eco-trial-2.rst``).

A first release build on d5abb12 was stopped, since a CI rehearsal of that
commit failed in the floorplan check's self-test (ci-3); 1b30a6d changes only
that self-test, and its rehearsal passed (ci-4: 17 passed, 0 failed). The
routed DEF, md5 1b69937a, is the one of signoff-11.

::

    make signoff:  own checks that failed: none
                   SIGNOFF PASS ztc: 30 passed; not applicable: frozen, antenna, levels, record
                   SIGNOFF PASS ztc_1200: 30 passed; not applicable: frozen, antenna, levels, record
    make views:    make: Nothing to be done for 'views'.
    --release, ztc:       PASS  lock         3 of 3 items passed
                          PASS  rebuilt      3 of 3 items passed
                          PASS  goals        6 of 6 items passed
                          PASS  faults       4 of 4 items passed
                          PASS  record       18 of 18 items passed
                          SIGNOFF PASS ztc: 31 passed; not applicable: frozen, antenna, levels
    --release, ztc_1200:  PASS  lock         2 of 2 items passed
                          PASS  rebuilt      3 of 3 items passed
                          PASS  goals        8 of 8 items passed
                          PASS  faults       4 of 4 items passed
                          PASS  record       18 of 18 items passed
                          SIGNOFF PASS ztc_1200: 31 passed; not applicable: frozen, antenna, levels

The two release runs took 72 minutes side by side, the trial ECO's first
steps running beside them for their last part; its sign-off was stopped
while the machine's memory ran short and run again after them.

Figures
-------

From the release run of each configuration, which equal signoff-11's. Hold
cells are the flow's own count; the SLVT share is the own check's.

================================== ================== =================== ===================
figure                             release 1.2        1.3, ztc_1200       1.3, ztc (1.0 GHz)
                                   (1.0 GHz)          (1.2 GHz)
================================== ================== =================== ===================
core_clk period, crossing bound    1.0 ns, 1.0 ns     0.833 ns, 0.833 ns  1.0 ns, 1.0 ns
setup, func SS / shift SS          +120.2 / +617.1 ps +35.0 / +131.4 ps   +202.0 / +298.4 ps
hold, FF / TT / SS                 +6.1 / +10.3 /     +6.8 / +14.1 /      the same
                                   +14.6 ps           +24.0 ps
port register skew (worst corner)  33.0 ps            21.4 ps (SS; limit  21.4 ps (limit 50)
                                                      41.65)
clock slew at TT                   47.9 ps            51.5 ps             51.5 ps
workload power at TT               79.38 mW           91.87 mW (goal      79.64 mW (goal 84)
                                                      100.8)
outside the macros                 26.61 mW           32.13 mW (goal      26.88 mW (goal 31)
                                                      37.2)
routed cells / hold cells          65,029 / 2,682     65,288 / 2,409      the same layout
SLVT share of routed cells         1.4%               1.6%                the same layout
static IR drop, VDD / VSS          1.32 / 1.23%       1.54 / 1.43%        1.32 / 1.23%
tile interval, sustained run       8.000 cycles       8.000 (38.4 GB/s)   8.000 (32 GB/s)
spares                             880 (1.35%),       880 (1.35%),        the same layout
                                   22.8 um            22.7 um
metal revision pairs               8                  8                   8
LEF against release 1.2            (1.1's)            equal byte for byte the same
DRC, router violations             0, 0               0, 0                0, 0
================================== ================== =================== ===================

Open at release
---------------

* Hold at FF, +6.8 ps, is under the repair's 10 ps aim; the ends under it
  and their cause are in ``runs/signoff-11.rst``.
* The views read up to 11.1 ps less hold than the block at single
  ``rop_data`` and ``rop_row`` ports (views-4); the cause was not traced.
