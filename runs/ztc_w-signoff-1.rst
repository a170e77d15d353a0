First sign-off of ztc_w (ztc_w-signoff-1)
=========================================

The whole sign-off of both of ztc_w's configurations, side by side with
``-j 4`` and without ``--record``, on the layout of run ztc_w-place-1 in the
main checkout: the routed layout of commit 16d3242's flow files, its hold
repair after routing by the stage's first version (252 cells), and views
from that variant committed at e7ec9ae. 14:37 to 15:36, with a clean-clone
build beside it for its last 20 minutes.

::

    SIGNOFF FAIL ztc_w (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL ztc_w_1200 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
            error run: runs/signoff.csv has no row for ztc_w: run once with --record, and commit it

Every check of both configurations passed but record, which had no row of
either name to compare with, as expected before the first run with
``--record``. The configurations listed no planted fault yet; they list ztc's
four from commit 26cb4b8 on.

=========================================  =======================  =================
figure                                     ztc_w (1.0 GHz)          ztc_w_1200
=========================================  =======================  =================
setup at SS, func / shift                  +191.4 / +429.3 ps       +24.4 / +262.3 ps
hold at SS / TT / FF                       +20.1 / +14.2 / +6.8 ps  the same layout
routed cells                               65,365                   the same layout
workload power at TT (outside the macros)  79.36 (26.56) mW         91.55 (31.75) mW
static IR drop, VDD / VSS                  1.12 / 1.24%             1.30 / 1.44%
port-register skew, clock slew at TT       26.6 ps, 46.5 ps         the same layout
core_clk mean arrival SS / FF              267.5 / 159.4 ps         the same layout
coverage, mutants                          99.9% / 99.5%, 100%      the same
tile interval, credit starved              8.000, 30.571%           the same
die, aspect                                33,455 um2, 1.5855       the same layout
=========================================  =======================  =================

Hold at FF came to +6.8 ps on the sign-off's timing, under the 10 ps aim,
although the stage had read every end at 10.03 ps or more. The stage's first
version timed the port budgets from the routed database's constraints, whose
reference register for the mean clock arrival is not the one that the
sign-off picks on its own extraction, and aimed at exactly 10 ps. The
stage's final version (commit 310063c) reads the constraints again after the
parasitics and aims 0.1 ps above the margin; on ztc's routed base it then
reached +10.096 ps in the sign-off. The release build runs that version.

Shift-mode setup at 833 ps is +262.3 ps against ztc's +131.4 ps. ztc's worst
shift path was the core reset's bound through 19 buffers round the metadata
SRAM (``runs/reset-path-1.rst``). ztc_w's synchronizer stands beside its pin,
and its worst shift path is the core-to-ring channel's held word into the
ring node's output register (``u_control.u_to_ring.held_data[36]`` to
``ring_out_data[1]``); no path from ``core_rst_n`` is among the 15 worst of
the sign-off's shift report at SS.
