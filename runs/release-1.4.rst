Release 1.4 (release-1.4)
=========================

Release 1.4 is commit 0a79f0c: release 1.3's layout with metal revision 0x01,
STATUS bit 5 SPECIAL and ID 0x5A7C0101, made in metal alone and signed off at
both grades with the base layers frozen. One clean clone of it, with a copy of
the locked limits beside it, no pending list and an empty build folder, ran in
turn (10:19 to 12:05):

* ``make signoff`` (run signoff-13, 57 minutes): release 1.3 rebuilt and its
  routed DEF checked, md5 1b69937a; the patched RTL synthesized; the change
  made, changed DEF md5 ac46bb58 (the main checkout's too); its views, its
  masks compare and its own checks, all passing; both configurations of the
  change side by side with ``--record``, which wrote ``runs/signoff.csv``
  (committed from this clone); every path of the change timed at both
  grades;
* ``make views`` (4 minutes): the base's views, equal byte for byte to the
  committed ``views/`` files (and the change's Liberty views to
  ``eco/rev-01/views/``);
* ``signoff run eco/rev-01/ztc.toml --release --out build/signoff/release -j 4``
  and ``signoff run eco/rev-01/ztc_1200.toml --release --out
  build/signoff/release_1200 -j 4``, side by side (46 minutes).

::

    make signoff:  eco base: routed DEF is release 1.3's (1b69937a62731507e4f924ffea777b74)
                   clock spacing: kept, 2195 shapes of new metal on 42 nets, no pair closer than the rule
                   eco: base layers unchanged (460439 cells)
                   eco views: LEF equals release 1.3's
                   gds compare: 6 layers differ: 20/0, 30/0, 40/0, 50/0, 60/0, 70/0
                   own checks of revision 0x01 that failed: none
                   SIGNOFF PASS ztc: 30 passed; not applicable: antenna, levels, faults, record
                   SIGNOFF PASS ztc_1200: 30 passed; not applicable: antenna, levels, faults, record
                   eco paths: 40 nets; worst setup 41.6 ps through eco_tx5_n, worst hold 20.1 ps through u_control._281_
                   eco paths: 40 nets; worst setup 208.6 ps through eco_tx5_n, worst hold 20.1 ps through u_control._281_
    --release, ztc:       PASS  lock         3 of 3 items passed
                          PASS  rebuilt      3 of 3 items passed
                          PASS  frozen       8 of 8 items passed
                          PASS  goals        6 of 6 items passed
                          PASS  record       18 of 18 items passed
                          SIGNOFF PASS ztc: 31 passed; not applicable: antenna, levels, faults
    --release, ztc_1200:  PASS  lock         2 of 2 items passed
                          PASS  rebuilt      3 of 3 items passed
                          PASS  frozen       8 of 8 items passed
                          PASS  goals        8 of 8 items passed
                          PASS  record       18 of 18 items passed
                          SIGNOFF PASS ztc_1200: 31 passed; not applicable: antenna, levels, faults

The change's configurations list no planted fault: the project's faults are
patches of ``rtl/`` and of the base's build, which the change's patched copy
does not read, and they stay in the base's configurations. CI rehearsals of
0a79f0c (ci-5) and of 5fcbfd9 (ci-6) passed 19 of 19.

Frozen and taken
----------------

* Base layers: 0 cells added, 0 removed, 0 resized, 0 moved; pins, pin order
  and outline kept; V7, M8, V8 and M9 as they were (frozen, 8 of 8, in both
  configurations); 42 nets with new wires.
* Spares taken (``runs/rev-01-1.rst``): island x3y2 an SDFHx1 (the core's
  SPECIAL), two INVx1, a NAND2xp5, an OAI21xp5 and an AOI21xp5; island x3y3 a
  NOR2xp33, a NAND2xp5, an OR2x2 and an AND2x2 (the snapshot term); island
  x3y4 an SDFHx1 (the ring copy), a NAND2xp5, two NOR2xp33, an OR2x2, an
  OAI22xp5, an AND2x2, an AOI21xp5 and an INVx1. Revision bit 0's ties swap
  their nets.
* SPECIAL's two flops, ``spare_x3y2_01`` and ``spare_x3y4_00``, are spare flops
  off the scan chains and are tested by function only (the bench's
  ``special`` run and every run's counter check, at RTL and on the changed
  netlist). The 17 chains and their patterns are release 1.3's: ``make
  check-scan`` on the changed layout with release 1.3's chain list passed (17
  chains, 20,218 flops, 1,339 shift cycles).

Figures against release 1.3
---------------------------

From the release runs, which equal signoff-13's; release 1.3's from
signoff-11.

=============================  ============================  ========================  ==================
figure                         release 1.3 (ztc_1200 / ztc)  1.4, ztc_1200 (1.2 GHz)   1.4, ztc (1.0 GHz)
=============================  ============================  ========================  ==================
ID, STATUS bit 5               0x5A7C0100, 0                 0x5A7C0101, SPECIAL       the same
setup, func SS                 +35.0 / +202.0 ps             +35.0 ps                  +202.0 ps
setup, shift SS                +131.4 / +298.4 ps            +131.1 ps                 +298.1 ps
the change's worst path        none                          +41.6 ps                  +208.6 ps
hold FF / TT / SS              +6.8 / +14.1 / +24.0 ps       +6.57 / +14.3 / +24.0 ps  the same
port register skew             21.4 ps                       21.35 ps                  21.35 ps
clock slew at TT               51.5 ps                       51.46 ps                  51.46 ps
workload power at TT           91.87 / 79.64 mW              91.89 mW                  79.65 mW
of which outside the macros    32.13 / 26.88 mW              32.15 mW                  26.89 mW
static IR drop, VDD / VSS      1.54/1.43, 1.32/1.23%         1.54 / 1.43%              1.32 / 1.23%
routed cells, SLVT share       65,288, 1.6%                  65,288, 1.6%              the same
excepted endpoints             1,208                         1,212                     1,212
tile interval, credit starved  8, 30.571%                    8, 30.571%                8, 30.571%
coverage lines / branches      99.9 / 99.5%                  99.9 / 99.5%              the same
mutants all / control          30/30, 20/20                  30/30, 20/20              the same
DRC, LVS                       pass                          pass                      pass
LEF abstract                   1.2's                         1.3's byte for byte       the same
=============================  ============================  ========================  ==================
