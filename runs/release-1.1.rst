Release 1.1 (release-1.1)
=========================

Release 1.1 is commit 1ab9662. ``make signoff`` ran on a clean clone of
d5fc237 with a copy of the locked limits beside it and no pending list, on a
quiet machine (run signoff-8, 48 minutes): synthesis, the layout, the GDS and
the hand-off views, the project's own checks and the whole sign-off with
``--record``. Commit 1ab9662 adds that run's ``runs/signoff.csv``, the layout
picture, the record of the trial sign-off runs and the integration notes, and
changes no other file. The same clone, moved to 1ab9662 with its build kept,
then ran ``signoff run signoff/ztc.toml --release --out build/signoff/release
-j 4`` (38 minutes) and last ``make views`` again, which found every view
up to date. A second clean clone, of 1ab9662 itself, then ran ``make signoff``
again (45 minutes): the same routed DEF byte for byte, every own check
passing, ``SIGNOFF PASS`` with 30 checks, and ``--record`` wrote
``runs/signoff.csv`` with the same bytes, so the file of the release commit
stands; ``make views`` after it found every view up to date.

::

    make signoff:  own checks that failed: none
                   SIGNOFF PASS ztc: 30 passed; not applicable: frozen, antenna, levels, record
    --release:     PASS  lock         3 of 3 items passed, 1 s
                   PASS  rebuilt      3 of 3 items passed, 2 s
                   PASS  goals        6 of 6 items passed, 0 s
                   PASS  faults       4 of 4 items passed, 156 s
                   PASS  record       18 of 18 items passed, 0 s
                   SIGNOFF PASS ztc: 31 passed; not applicable: frozen, antenna, levels
    make views:    make: Nothing to be done for 'views'.

The release run's record check compared its 16 main figures with
``runs/signoff.csv`` from signoff-8 and found each equal to the recorded
value (18 items with the two that check the list itself). The rebuilt check found the LEF and both Liberty views equal
to the committed ones. The goals check judged the same three recovery goals as
signoff-8, with the same figures.

Release 1.0 beside 1.1
----------------------

==================================== ================= =================
figure                               release 1.0       release 1.1
==================================== ================= =================
commit                               11dc75c           1ab9662
verdict, make signoff / --release    PASS 30 / PASS 31 PASS 30 / PASS 31
synthesized cells                    62,304            55,076
hold cells                           14,052            2,423
placed and routed cells              82,361            63,956 (goal 66,000)
SLVT share                           1.7% placed       1.6% routed
setup slack, func / shift, SS        +105.7 / +559.5   +89.2 / +421.6 ps
hold slack, SS / TT / FF             +17.0 / +12.3 /   +26.5 / +16.0 /
                                     +6.7 ps           +8.0 ps
clock slew at registers, TT          49.8 ps           46.9 ps
port register skew, SS               30.0 ps           26.3 ps
core_clk insertion, SS early / late  208 / 313 ps      170 / 303 ps
workload power at TT                 90.50 mW          79.14 mW (goal 84)
outside the macros                   37.67 mW          26.38 mW (goal 31)
static drop, VDD / VSS               1.33 / 1.24%      1.32 / 1.23%
DRC, LVS, router markers             pass, pass, 0     pass, pass, 0
mutants, all / control               30/30, 20/20      30/30, 20/20
coverage, lines / branches           99.9 / 99.6%      99.9 / 99.5%
project faults                       4 of 4            4 of 4
outline, pins, layers                                  equal (LEF equal
                                                       byte for byte)
==================================== ================= =================

Every target of the release is met, so no pending row stands. The open items
of the README stay open: one RC model, no setup check of shift on the
hand-off netlist in the open timer, a hold margin of +8.0 ps at FF, the clock
tree step's dependence on the machine's load, and no proof between the RTL of
1.1 and the frozen RTL.

Release 1.0 is rebuilt from its commit, 11dc75c, by ``make signoff`` on a
clean clone of it with the locked limits beside it, as run release-1.0 did;
that rebuild was not repeated for this record.
