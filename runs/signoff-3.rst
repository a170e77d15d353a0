Port buffers after the clock tree repair (signoff-3, partial)
=============================================================

Commit aba141b keeps the lone buffer behind each input port through the repair
after the clock tree, which had taken out ``ring_rst_n``'s buffer in
signoff-2. ``make flow-gds`` on a clean clone of aba141b rebuilt the layout
(4 minutes 49 seconds); the clock tree stage kept 342 port buffers and the
router left no marker. Only the electrical and slack checks were run on it
(``signoff run signoff/ztc.toml --only electrical,slack -j 2``), not a whole
sign-off.

::

    FAIL  electrical   13 of 14 items passed, 2126 s
            fail pending/port_buffers: nothing fails under the pending row ztc:electrical:port_buffers: remove the row
    PASS  slack        48 of 48 items passed, 2131 s
    figures: period_ns=1 setup_slack_ns=0.045307 hold_slack_ns=0.001908

``port_buffers`` itself passes; the one failure is the stale pending row of
the clone's commit, which named ``scan_in[16]``, and the row is removed.
Setup slack is +45.3 ps and hold +1.9 ps, against +81.7 ps and +2.3 ps in
signoff-2: the kept buffers cost 36 ps on the worst setup path. A whole run on
this layout has not been made, so the block is not signed off.
