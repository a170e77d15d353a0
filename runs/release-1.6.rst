Release 1.6 build (release-1.6, signoff-15)
===========================================

One clean clone of main with a copy of the locked limits beside it, no
pending list and an empty build folder built both delivered levels and
signed them off (run signoff-15):

* At commit c52e134: the two patched copies (``make rev-02-rtl ztc_w-rtl``),
  then ``make rev-02-flow-hold`` and ``make ztc_w-flow-hold`` side by side,
  04:17 to 04:37: synthesis, the layout, the sign-off's extraction and the
  hold repair after routing of each level.
* The first ``make signoff`` on that clone failed only on faults: the
  sign-off ran inside the level's make, whose command-line variables reached
  the planted faults' builds, which wrote ``build/rev-02/rev-02`` and failed
  (every other check of both grades of revision 0x02 passed). Commits e020399
  and de9fe98 take make's flags and the level's variables out of the
  sign-off's environment; neither touches a flow input.
* The clone pulled de9fe98 and ran ``make signoff`` again from 05:07 (exit
  0, end 06:24, 77 minutes). make found both layouts up to date, wrote the views
  again, ran each level's own checks and both grades of each level side by
  side with ``--record``.

::

    hold repair: 51 ends under 10.1 ps before, 0 after, 51 cells added (51 HB1xp67_ASAP7_75t_L)
    hold repair: 95 ends under 10.1 ps before, 0 after, 95 cells added (95 HB1xp67_ASAP7_75t_L)
    own checks of rev-02 that failed: none
    SIGNOFF PASS ztc: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS ztc_1200: 30 passed; not applicable: frozen, antenna, levels, record
    own checks of ztc_w that failed: none
    SIGNOFF PASS ztc_w: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS ztc_w_1200: 30 passed; not applicable: frozen, antenna, levels, record

The routed DEF files were the same in the clone and in the main checkout
(revision 0x02: routed ee2898c4, after the hold repair 9ab33bdd; ztc_w:
ffbc63b8 and 3e5f882f), and so were the LEF abstracts and the committed
Liberty views. The LEF of each level equals its earlier file byte for byte
(``views/ztc.lef``, ``views/ztc_w/ztc.lef``). ``runs/signoff.csv`` takes the
clone's rows of ztc, ztc_1200, ztc_w and ztc_w_1200.

Each configuration planted the block's four faults through the level's own
build (``make rev-02-rtl``, ``make rev-02-level-fault-def`` and ztc_w's), and
each was caught: the credit counter at 17 and the late freeze by the
formatter's assertions in the workload run, a lane taking the neighbouring
tile by the workload's checks, and the one-flop synchronizer by the
crossings check. The same four were caught in a separate ``--only faults``
run of ``rev-02/ztc.toml`` from the main checkout.

A CI rehearsal of commit c52e134 (``bash .ci/run`` with ``env -i`` and an
empty HOME on a clean clone, run ci-8) passed 30 steps of 30 in 985 s, with
the clone's flows running beside it.

Revision 0x02 (ztc)
-------------------

===========================================  ============================  =========================
figure                                       ztc_1200 (833 ps)             ztc (1.0 GHz)
===========================================  ============================  =========================
setup at SS, func / shift                    +19.7 / +297.6 ps             +186.7 / +464.6 ps
worst setup path at SS                       fitter chain (below)          not in this record
setup at TT / FF (rop_row to rop_ready)      +118.4 / +166.4 ps            +285.4 / +333.4 ps
hold at FF / TT / SS                         +10.08 / +15.96 / +18.66      the same layout
port-register skew SS, clock slew TT         20.7 ps, 54.1 ps              the same layout
core_clk mean arrival SS / FF                254.8 / 154.7 ps              the same layout
routed cells, SLVT                           65,501, 2.1%                  the same layout
hold cells: tree, global route, after route  1,511, 1,163, 51              the same layout
workload power at TT (outside the macros)    91.80 (32.02) mW              79.90 (27.10) mW
static IR drop, VDD / VSS                    1.54 / 1.43%                  1.32 / 1.23%
coverage, mutants                            99.9% / 99.5%, 30/30, 20/20   the same RTL
spares, farthest logic cell                  880 in 40 islands, 22.7 um    the same layout
===========================================  ============================  =========================

The worst setup path at SS at 833 ps runs on the fitter chain, from
``s1_aligned_y`` to ``s2_lead_zeros``.

Against release 1.4 (65,288 cells, setup +35.0 ps at 833 ps, hold +6.57 ps
at FF, 91.89 and 79.65 mW): 213 more cells, which are 51 from the hold
repair after routing and 265 more hold cells from the flow's own repairs
(2,674 against 2,409), less 103 other cells. Hold at FF meets the 10 ps aim.
Setup at 833 ps is 15.3 ps less, on the fitter's chain, which the new
placement put differently; the lanes' adds, release 1.4's worst paths, are
not the worst here.

ztc_w, revision 0x01
--------------------

===========================================  ============================  =========================
figure                                       ztc_w_1200 (833 ps)           ztc_w (1.0 GHz)
===========================================  ============================  =========================
setup at SS, func / shift                    +9.5 / +299.6 ps              +176.5 / +466.6 ps
worst setup path at SS and TT                rop_row[2] to rop_ready       the same
hold at FF / TT / SS                         +10.08 / +15.31 / +16.45      the same layout
port-register skew SS, clock slew TT         22.6 ps, 48.9 ps              the same layout
tree skew                                    54.4 ps (release 1.5: 67)     the same layout
core_clk mean arrival SS / FF                281.1 / 163.3 ps              the same layout
routed cells, SLVT                           65,626, 3.3%                  the same layout
hold cells: tree, global route, after route  1,902, 802, 95                the same layout
workload power at TT (outside the macros)    91.69 (31.90) mW              79.79 (26.99) mW
static IR drop, VDD / VSS                    1.30 / 1.44%                  1.12 / 1.24%
coverage, mutants                            99.9% / 99.5%, 30/30, 20/20   the same RTL
spares, farthest logic cell                  880 in 40 islands, 20.1 um    the same layout
===========================================  ============================  =========================

Against release 1.5 (65,409 cells, setup +24.4 ps at 833 ps, hold +9.89 ps
at FF): 217 more cells, hold at FF now over the 10 ps aim, and the tree's
skew down to ztc's. Setup at 833 ps is +9.5 ps, on the ready flop's new cone
from ``rop_row``, which enters 450 ps into the period at the west edge.

Release bars
------------

After the build, the main checkout, whose layouts are the clone's byte for
byte, ran the sign-off's release run of each configuration, two at a time
with ``-j 4``:

::

    SIGNOFF PASS ztc: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ztc_1200: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ztc_w: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ztc_w_1200: 31 passed; not applicable: frozen, antenna, levels

Each compared its figures with the clone's rows of ``runs/signoff.csv``
(record 18 of 18 for ztc's two, 19 of 19 for ztc_w's) and caught the four
planted faults.

Not run
-------

* ``make views`` at the top (both levels' views were built by ``make
  signoff``, and compared with the committed files by the sign-off).
* ``make signoff-base``, the sign-off of a layout of main's RTL, which no
  release uses.
