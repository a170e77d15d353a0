Release 1.0 (release-1.0)
=========================

Release 1.0 is commit 11dc75c. On a clean clone of it, with a copy of the
locked limits beside it and no pending list, we ran ``make flow-gds views``
(the layout, the GDS and the hand-off views, 6 minutes), then ``make signoff``
(views, the project's own checks and the whole sign-off with ``--record``) and,
beside it on the same build, ``signoff run signoff/ztc.toml --release --out
build/signoff/release -j 4``, and last ``make views`` again, which found every
view up to date. Both sign-off runs took 49 minutes. The RTL is frozen at
73a64bc and the layout inputs are those of signoff-5 and signoff-7, whose
routed DEF has the same bytes.

::

    flow check: PASS
    floorplan check: PASS
    scan chain trace: PASS (17 chains, 20218 flops)
    scan shift check: PASS (17 chains, 20218 flops, 1339 shift cycles)
    reset X check: PASS (outputs defined from the reset on, ID read, tile of 4 sectors sent)
    equivalence flow: exit 0
    own checks that failed: none

    make signoff:  SIGNOFF PASS ztc: 30 passed; not applicable: frozen, antenna, levels, record
    --release:     PASS  rebuilt      3 of 3 items passed, 2 s
                   PASS  faults       4 of 4 items passed, 168 s
                   PASS  record       17 of 17 items passed, 0 s
                   SIGNOFF PASS ztc: 31 passed; not applicable: frozen, antenna, levels

The release run's record check compared its 15 main figures with
``runs/signoff.csv`` and found each equal to the recorded value. The rebuilt
check found the LEF equal to the committed one and no Liberty entry that
differs. ``make signoff``'s own ``--record`` wrote the same figures again.

=============================== =================================
figure                          release-1.0
=============================== =================================
setup slack at 1.0 ns, SS       +105.7 ps (func), +559.5 ps (shift)
hold slack                      +17.0 ps SS, +12.3 ps TT, +6.7 ps FF
clock slew at registers, TT     49.8 ps (at most 60)
port register skew, SS          30.0 ps (at most 50)
clock latency, core_clk, SS     260 ps mean at the port registers
tile interval, credit starved   8.000 cycles, 30.571%
synthesized / placed cells      62,304 / 82,361
die area                        33,478 um2 (goal at most 33,480)
power, workload at TT           90.5 mW (52.8 mW in the macros)
static drop, VDD / VSS          1.33 / 1.24%
router violations, DRC markers  0, 0
mutants caught, all / control   30/30, 20/20
coverage, lines / branches      99.9 / 99.6%
project faults caught           4 of 4
=============================== =================================

Views
-----

``make views`` wrote the views below into ``build/views`` from the routed
database. Apart from the comparison files of views-1, which this run did not
make, every file has the same bytes as in views-1, so that run's comparison of
the Liberty views with the routed block (each port class within 0.7 ps, 20
``rop_data`` hold arcs up to 11.6 ps pessimistic) and the risk figures in the
specification hold for this release.

================================  =============================================
file                              view
================================  =============================================
``ztc.lef``                       abstract, committed as ``views/ztc.lef``
``ztc_ss.lib``, ``ztc_ff.lib``    Liberty at SS and FF, committed under ``views/``
``ztc.v``                         routed netlist
``ztc_ss.spef``, ``ztc_ff.spef``  parasitics (one extraction, see below)
``ztc_func.sdc``,                 constraints by mode, read clean by the open
``ztc_shift.sdc``                 timer on the netlist and both SPEF files
``ztc_pins.csv``                  pin-order table with positions
``risks.txt``                     freeze, lane and south-edge figures at SS
================================  =============================================

The GDS is ``build/flow/results/asap7/ztc/base/6_final.gds``.

Not judged or open
------------------

- The kit's extraction rules hold one model, so the SS and FF SPEF files come
  from the same extraction and are not a maximum and a minimum RC; the
  sign-off's corners check notes the same of its own extraction.
- Paths through the SRAMs, the macros' power and their share of the drop rest
  on typical-only views and are estimates; the worst hold (+6.7 ps at FF) ends
  at ``u_res_bank1``.
- ``frozen`` (no ECO), ``antenna`` (the kit has no antenna rules) and
  ``levels`` (one level) are not applicable.
- The views were not read into a chip's floorplan, router or timing, and the
  LEF was not compared with the GDS beyond the sign-off's own checks.
