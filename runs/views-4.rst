Views of release 1.3 (views-4)
==============================

``make views`` and ``make views-compare`` on the routed database of the
main checkout's layout at 8741d41 (routed DEF md5 1b69937a, the layout of run
signoff-11).

* LEF abstract: equal to release 1.2's (and so 1.1's and 1.0's) byte for
  byte, and ``make views-dropin`` against release 1.2 (e1cefc9) passes (709
  pins).
* Liberty at SS and FF: rebuilt and committed (8741d41). Every port class of
  the view agrees with the routed block's own timing within 0.64 ps at SS and
  0.38 ps at FF, except the hold of ``rop_data`` and ``rop_row``: there single
  ports read up to 11.1 ps (SS) and 6.3 ps (FF) less hold in the view than in
  the block, and the worst ``rop_row`` port 10.7 ps (SS) and 5.9 ps (FF)
  less. The view is the more cautious there; the cause was not traced. The
  comparison found no failure.
* Constraints for each grade, ``ztc_func.sdc`` and ``ztc_shift.sdc`` at 833
  ps and ``ztc_func_1000.sdc`` and ``ztc_shift_1000.sdc`` at 1,000 ps, each
  read clean in the open timer: worst slack max +28.5 and +195.5 ps, min +8.8
  ps in functional mode on the views' extraction.

Clock insertion
---------------

============ ====== ========================= =========================
clock        corner release 1.2, early / late release 1.3, early / late
============ ====== ========================= =========================
core_clk     SS     180 / 314 ps              188 / 296 ps
core_clk     FF     106 / 200 ps              113 / 187 ps
ring_clk     SS     78 / 108 ps               92 / 145 ps
ring_clk     FF     46 / 71 ps                54 / 86 ps
============ ====== ========================= =========================

The views carry these figures to within 0.1 ps. The ring_clk tree reaches its
latest register 37 ps later at SS than in release 1.2; which leaf sets it was
not traced.

Risks at 833 ps
---------------

``build/views/risks.txt`` and ``make timing-plan`` on the same database: no
failing endpoint, worst +28.3 ps (lane 0's add), lane loops +116.6 to +245.5
ps in total, the credit compare to the freeze copies +190.4, the copies to
their enables +239.4 and more, SRAM inputs +115.5, SRAM outputs +289.6, ROP
inputs +134.1, ``rop_ready`` +114.0, L2 outputs +73.1, ``l2_credit`` +101.8.
The specification's Measured timing risks gives the tables.
