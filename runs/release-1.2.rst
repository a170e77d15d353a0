Release 1.2 (release-1.2)
=========================

Release 1.2 is commit e1cefc9. One clean clone of it, with a copy of the
locked limits beside it and no pending list, ran in turn:

* ``make signoff`` (run signoff-10, 49 minutes): synthesis, the layout, the
  GDS and the hand-off views, the project's own checks and the whole
  sign-off with ``--record``, which wrote ``runs/signoff.csv`` with the same
  bytes as the commit's (from signoff-9, on e818233, whose build files are
  the same);
* ``make views``, which found every view up to date;
* ``signoff run signoff/ztc.toml --release --out build/signoff/release -j 4``
  (run release-1.2).

The trial ECO ran in a clone of its own beside it and did not touch this
clone's files. Its routed DEF, md5 8146c0be, is the one of
signoff-9, of the two builds of repeat-1 and of the clone of the trial ECO.

::

    make signoff:  own checks that failed: none
                   SIGNOFF PASS ztc: 30 passed; not applicable: frozen, antenna, levels, record
    make views:    make: Nothing to be done for 'views'.
    --release:     PASS  lock         3 of 3 items passed
                   PASS  rebuilt      3 of 3 items passed
                   PASS  goals        6 of 6 items passed, 0 s
                   PASS  faults       4 of 4 items passed, 169 s
                   PASS  record       18 of 18 items passed, 0 s
                   SIGNOFF PASS ztc: 31 passed; not applicable: frozen, antenna, levels

The release run took 44 minutes, beside the trial ECO's sign-off for its
first 18. Its record check found the 16 main figures equal to
``runs/signoff.csv`` (18 items with the two that check the list itself), the
rebuilt check found the LEF and both Liberty views equal to the committed
ones, and the goals check judged the three goals of release 1.1 (cells,
power, power outside the macros) with signoff-10's figures. The goals of
release 1.2 that the sign-off does not judge (spares, revision, repeatable
build, ECO trial) are judged by ``make check-spares`` in ``make signoff``,
the bench runs, repeat-1 and eco-trial-1b.

Release 1.1 beside 1.2
----------------------

==================================== ================= =================
figure                               release 1.1       release 1.2
==================================== ================= =================
commit                               1ab9662           e1cefc9
verdict, make signoff / --release    PASS 30 / PASS 31 PASS 30 / PASS 31
synthesized cells                    55,076            54,955
spare cells                          none              880 (1.35%)
hold cells                           2,423             2,682
placed and routed cells              63,956            65,029 (goal 66,000)
SLVT share                           1.6% routed       1.4% routed
setup slack, func / shift, SS        +89.2 / +421.6    +120.2 / +617.1 ps
hold slack, SS / TT / FF             +26.5 / +16.0 /   +14.6 / +10.3 /
                                     +8.0 ps           +6.1 ps
clock slew at registers, TT          46.9 ps           47.9 ps
port register skew, SS               26.3 ps           33.0 ps
core_clk insertion, SS early / late  170 / 303 ps      180 / 314 ps
workload power at TT                 79.14 mW          79.38 mW (goal 84)
outside the macros                   26.38 mW          26.61 mW (goal 31)
static drop, VDD / VSS               1.32 / 1.23%      1.32 / 1.23%
DRC, LVS, router markers             pass, pass, 0     pass, pass, 0
mutants, all / control               30/30, 20/20      100% / 100%
coverage, lines / branches           99.9 / 99.5%      99.9 / 99.5%
LEF abstract                         release 1.0's     release 1.1's, byte
                                                       for byte
ID                                   0x5A7C0100        0x5A7C0100, bits 7:0
                                                       on the metal revision
==================================== ================= =================

What the release run judged and how each goal of the release came out is in
the README's table; the records behind it are spares-1, repeat-1,
eco-trial-1, views-3 and signoff-9.
