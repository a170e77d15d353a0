Views of release 1.2 (views-3)
==============================

``make views`` and ``make views-compare`` on the routed database of commit
e818233's layout (routed DEF md5 8146c0be, the same as the clean clone of
run signoff-9), built in a scratch work folder of the main checkout.

* LEF abstract: equal to release 1.1's byte for byte, and ``make
  views-dropin`` passes (709 pins).
* Liberty at SS and FF: rebuilt and committed (e818233). Every port class of
  the view agrees with the routed block's own timing within 0.64 ps at SS
  (``l2_data`` setup) and 0.33 ps at FF (``l2_data`` setup), and the
  comparison found no failure.
* Both modes' constraints read clean in the open timer.

Clock insertion
---------------

============ ====== ========================= =========================
clock        corner release 1.1, early / late release 1.2, early / late
============ ====== ========================= =========================
core_clk     SS     170 / 303 ps              180 / 314 ps
core_clk     FF     106 / 189 ps              106 / 200 ps
ring_clk     SS     78 / 110 ps               78 / 108 ps
ring_clk     FF     46 / 72 ps                46 / 71 ps
============ ====== ========================= =========================

The views carry these figures to within 0.11 ps. The tree is built by the
same settings as in release 1.1; the spare flops add 80 sinks to its ungated
leaves and the placement flows round the islands, which is where the late
core_clk figures grew by about 11 ps. Which pins set them was not traced.
