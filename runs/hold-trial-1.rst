Hold repair on extracted wires, release 1.3's layout (hold-trial-1)
===================================================================

Release 1.3 holds +6.8 ps at FF, under the layout's 10 ps aim, because the
layout repairs hold on estimated wires and the extracted wires of some short
links come out faster (run signoff-11). The only figure for a repair on
extracted wires was 562 hold buffers, and it came from trial t1 of
``runs/grade-1.rst``, a layout of 66,017 cells that was never released. This
trial makes that repair on release 1.3's own routed layout and signs the
result off under both grades. It changes base layers, which release 1.4
leaves as they are, so the trial is not released.

What was run
------------

* ``make flow-hold-trial`` (e979d9b, ``flow/hold_trial.tcl``) in a copy of
  the release run's build (routed DEF md5 1b69937a), with the SS and FF
  parasitics of that build's sign-off (run signoff-12). The stage reads the
  routed database and both files, repairs hold alone at both corners to a
  margin of 10 ps, legalizes, takes up the wires of the nets on new or
  resized cells, routes again incrementally, places fillers and writes the
  variant ``hold-trial`` with its DEF and GDS. It takes 35 s. Run twice, the
  second time as committed, it wrote the same routed DEF (md5 65a48906).
* ``make hold-trial-signoff``: the whole sign-off of each grade on copies of
  ``signoff/ztc.toml`` and ``signoff/ztc_1200.toml`` that name the variant's
  files, one after the other with ``-j 4`` and without ``--record``, into
  ``build/signoff/hold-trial`` and ``hold-trial_1200``.

The stage
---------

The stage's own timing, on the sign-off's parasitics with the layout's
constraints, before and after the repair::

    hold trial before: fast setup 188.91 ps, hold 7.23 ps
    hold trial repaired: fast setup 189.94 ps, hold 10.01 ps
    hold trial: 429 cells added, 0 removed, 8 resized, 0 moved

The repair found 30 ends under 10 ps at FF, inserted 429 hold buffers (428
HB1xp67 and one HB3xp67) and changed 8 BUFx2 into HB1xp67. Legalizing moved
no cell. The router went from 54 violations to none in four passes, and the
sign-off's routing and DRC checks found none.

The buffers went to 341 ends, not only to the 30 under the aim. In the
stage's timer, 310 of those 341 ends already held 10.0 to 13.2 ps before the
repair, so the repair worked to about 13 ps on most of them. Sessions with
the repair stopped after 8 and after 30 passes had inserted 8 and 28 buffers
and still left 23 ends under 10 ps. Why the repair pads ends that already
meet its margin was not traced, and a repair held to the ends under the aim
was not tried.

=========================================== ======
ends that got hold buffers                  count
=========================================== ======
scan links (SI pins)                        132
ROP link edge flops (``u_input.edge_*``)    59
packer read registers                       59
coder, fitter and evaluator registers       48
lane registers (D pins)                     19
sector FIFO inputs (``wdata_in``)           16
others                                      8
=========================================== ======

Sign-off
--------

Both grades passed, 44 and 40 minutes one after the other, with the goals
(6 of 6 and 8 of 8, the cell goal among them) and the record check (18 of
18 against each grade's rows) passing::

    SIGNOFF PASS ztc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ztc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

============================================ ======================= =======================
figure                                       release 1.3             hold-trial-1
                                             (signoff-12)
============================================ ======================= =======================
routed cells (goal at most 66,000)           65,288                  65,717
hold at FF / TT / SS (both modes)            +6.8 / +14.1 / +24.0 ps +9.98 / +17.5 / +27.9 ps
setup at SS, 1.0 GHz, func / shift           +202.0 / +298.4 ps      +202.0 / +298.5 ps
setup at SS, 1.2 GHz, func / shift           +35.0 / +131.4 ps       +35.0 / +131.5 ps
workload power at TT, 1.0 / 1.2 GHz          79.64 / 91.87 mW        79.66 / 91.90 mW
of which outside the macros                  26.88 / 32.13 mW        26.90 / 32.16 mW
port register skew, clock slew at TT         21.4 ps, 51.5 ps        21.4 ps, 51.5 ps
static IR drop (VDD), 1.0 / 1.2 GHz          1.32 / 1.54%            1.32 / 1.54%
DRC, router violations                       0, 0                    0, 0
============================================ ======================= =======================

The worst hold end at FF is now a scan link in lane 7
(``g_column[5].stage[0][12]``, SI pin) at +9.98 ps, the end at which the
repair stopped at +10.01 ps in its own timer. The ROP inputs
``rop_tile[1]`` and ``[0]``, +6.8 and +7.3 ps in release 1.3, now hold more
than 10 ps. Setup did not move at either grade. The route changed the wire
of one clock net of 1,310, a leaf of lane 4
(``clknet_leaf_11_u_evaluator_g_lane_4__u_lane__1222_``), and the clock
figures stay within 0.03 ps of release 1.3's. The workload power grows by
0.02 mW at 1.0 GHz and 0.03 mW at 1.2 GHz.

The copies of the configurations keep the block's macros and scan ports
but leave out its planted faults and views, as the ECO trials'
configurations do. A first sign-off of the 1.0 GHz copy with them failed
``faults`` and ``rebuilt`` for that reason alone: the fault build writes the
base's DEF, which the copy does not read, so ``one_flop_sync`` went
unnoticed, and the build folder had no views yet. That run was set aside.

What it means for the next base-layer build
-------------------------------------------

* The 562 buffers of t1 do not hold for release 1.3's layout. There the
  repair on extracted wires costs 429 cells and leaves 283 under the 66,000
  goal. Both grades sign off on it with +9.98 ps at FF, 0.02 ps short of
  the 10 ps aim, and more at TT and SS.
* It is a repair after routing, and it needs the sign-off's extraction. The
  trial read the parasitics of an earlier sign-off of the same layout. A
  build would have to extract the same way before the repair. The router's
  own extraction gives about 9% more capacitance (views-1), so it cannot
  stand in without a check of its own.
* The room is small. 283 cells remain after the repair on this layout, and
  any base-layer change that adds cells shares them. A repair held to the
  ends under the aim might cost much less, but that was not tried.
* The aim is reached with nothing in hand: +9.98 ps in the sign-off against
  the stage's +10.01 ps. The two agree to 0.03 ps, so the stage's timer can
  be trusted for the repair, but a sign-off figure of 10 ps or more needs a
  slightly larger margin in the stage.
* The stage does not hold the clock nets' wires while it routes, unlike the
  metal-only ECO stage, and here it moved one. The clock figures did not
  change, but a build that takes the stage should check them again.

We recommend that the next base-layer build run this repair as a stage after
routing, on the sign-off's extraction, and sign the result off under both
grades as here.

Not checked
-----------

* The variant's views were not built, so no Liberty view or insertion
  figure of it exists.
* The planted faults and the views' rebuild were not part of these sign-offs.
* The repair's padding of ends that meet the margin was not traced.
