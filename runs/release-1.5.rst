Release 1.5 build (release-1.5)
===============================

One clean clone of commit 26cb4b8 with a copy of the locked limits beside it,
no pending list and an empty build folder ran ``make signoff`` (run
signoff-14, 15:37 to 18:48, 191 minutes, exit 0). It rebuilt every level:

* ztc's base: release 1.3's routed layout, DEF md5 1b69937a, checked by
  ``make eco-base-check`` before anything else;
* revision 0x01 on it: changed DEF md5 ac46bb58 as in release 1.4, base
  layers unchanged, clock spacing kept, its views (LEF equal to release
  1.3's), masks compare, its own checks all passing, both grades with
  ``--record`` and every path of the change timed (+41.6 ps at 833 ps,
  +208.6 ps at 1.0 GHz);
* ztc_w: synthesized from its patched copy, laid out to its routed DEF
  (md5 d460b2ae, as in the main checkout and a second clean clone), the
  sign-off's extraction of it, the hold repair after routing (hold variant
  DEF md5 d1189c98, as in the other two builds), its views, its own checks
  all passing, and both grades with ``--record``.

::

    eco base: routed DEF is release 1.3's (1b69937a62731507e4f924ffea777b74)
    own checks of revision 0x01 that failed: none
    SIGNOFF PASS ztc: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS ztc_1200: 30 passed; not applicable: antenna, levels, faults, record
    hold repair: 259 ends under 10.1 ps before, 0 after, 296 cells added (296 HB1xp67_ASAP7_75t_L)
    own checks of ztc_w that failed: none
    SIGNOFF PASS ztc_w: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS ztc_w_1200: 30 passed; not applicable: frozen, antenna, levels, record

``runs/signoff.csv`` is that clone's file: the rows of ztc and ztc_1200 are
unchanged, and those of ztc_w and ztc_w_1200 are new. ztc_w's configurations
planted ztc's four faults, and each was caught (faults 4 of 4 in both). A CI
rehearsal of the same commit ran beside the build's first 17 minutes (run
ci-7: 28 passed, 0 failed, 998 s).

ztc_w's own checks on the routed layout: flow and floorplan checks PASS, Vt
mix 1,409 of 65,409 cells SLVT (2.2%) with its self-test failing the all-SLVT
copy, spares 880 in 40 complete islands with every logic cell within 20.1 um
of one and the spares self-test's faults all caught, scan shift through all
17 chains (20,220 flops, 1,339 shift cycles), the placed reset check with ID
0x5A7C0200, and the routed netlist proved equal to ztc_w's RTL.

ztc_w against ztc
-----------------

From signoff-14; ztc's from signoff-13 (release 1.4), whose layout this run
rebuilt byte for byte.

=============================  ==================================  ==========================  ==================
figure                         ztc_1200 / ztc (1.4)                ztc_w_1200                  ztc_w
=============================  ==================================  ==========================  ==================
verdict                        PASS (30) / PASS (30)               PASS (30)                   PASS (30)
die, height over width         33,478 um2, 0.630                   33,455 um2, 1.5855          the same layout
ID                             0x5A7C0101                          0x5A7C0200                  the same
setup at SS, func / shift      +35.0 / +131.1; +202.0 / +298.1 ps  +24.4 / +262.3 ps           +191.4 / +429.3 ps
hold at FF / TT / SS           +6.57 / +14.3 / +24.0 ps            +9.89 / +15.28 / +20.12 ps  the same layout
routed cells                   65,288                              65,409                      the same layout
port register skew, slew TT    21.35 / 51.46 ps                    26.6 / 46.5 ps              the same layout
workload power at TT           91.89 / 79.65 mW                    91.55 mW                    79.37 mW
of which outside the macros    32.15 / 26.89 mW                    31.75 mW                    26.56 mW
static IR drop, VDD / VSS      1.54/1.43, 1.32/1.23%               1.30 / 1.44%                1.12 / 1.24%
SLVT share                     1.6%                                2.2%                        the same layout
tile interval, credit starved  8, 30.571%                          8, 30.571%                  the same
coverage, mutants              99.9 / 99.5%, 100%                  99.9 / 99.5%, 100%          the same
=============================  ==================================  ==========================  ==================

Hold at FF is +9.89 ps at ``u_input.staging[5][230]``, 0.11 ps under the
10 ps aim, although the hold repair read every end at 10.1 ps or more on the
same extraction; at this end the two timers differ by more than the 0.1 ps
that the stage allows for. The sign-off's hold check, which asks for no
negative slack, passes.

Release bars
------------

``make views`` on the same clone after ``make signoff`` (exit 0): ztc's and
ztc_w's LEF and Liberty views equal the committed ones byte for byte.

The sign-off's ``--release`` runs on the same clone, each in its own folder:

* ``eco/rev-01/ztc.toml`` (revision 0x01 at 1.0 GHz), run with ``-j 2``
  beside the build from 16:57: ``SIGNOFF FAIL ztc: 30 passed; failed: rtl``.
  The rtl check found 2,206 registers of the RTL and of the final netlist
  with no partner and 436 registers whose next states differ, the first two
  named ``u_control.u_ring_node.ring_out_data[5]`` and
  ``u_control.u_to_ring.held_data[5]``, which carry SPECIAL's snapshot bit,
  with SPECIAL's two spare flops among the unpaired. The same configuration's
  run in ``make signoff`` on the same clone passed rtl (6 of 6), and release
  1.4's ``--release`` passed on the same layout (changed DEF md5 ac46bb58 both
  times). The ``--release`` run's rtl check wrote an optimised read of the RTL
  (``read_slang-optimised``) that the other run did not. The cause was not
  traced, and the run was not repeated.
* ``eco/rev-01/ztc_1200.toml``: not run; a first start beside the build's
  two sign-offs brought the machine within 2.4 GB of its memory and was
  stopped, and no room was left for it later.
* ``signoff/ztc_w.toml`` and ``signoff/ztc_w_1200.toml``, side by side with
  ``-j 4`` from 18:48 to 20:03: both pass every release bar, record 19 of 19
  against the rows that ``make signoff`` wrote, faults 4 of 4::

      SIGNOFF PASS ztc_w: 31 passed; not applicable: frozen, antenna, levels
      SIGNOFF PASS ztc_w_1200: 31 passed; not applicable: frozen, antenna, levels

Release 1.5 is therefore not complete: ``make signoff``, ``make views`` and
ztc_w's release bars pass, and revision 0x01's two configurations are still
to pass theirs on this build, the failed rtl check first.
