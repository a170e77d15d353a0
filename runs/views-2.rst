Hand-off views of release 1.1 (views-2)
=======================================

``make views`` wrote the hand-off views from the routed database of
``make flow-gds`` on d5fc237's files in 2 min 35 s, and a clean clone of
d5fc237 built the same routed DEF and the same Liberty files byte for byte.
``make views-compare`` then timed each Liberty view against the routed block
at its corner in 10 min 39 s, in the same way as run views-1, and
``make views-update`` copied the two Liberty views to views/ (commit
d5fc237).

Drop-in
-------

The LEF abstract is byte for byte the one of release 1.0: the outline
(230.472 x 145.26 um), the 709 pins with their order, layers and shapes, the
obstructions and the supply straps. ``make views-dropin`` compares everything
ahead of the obstructions with release 1.0's committed LEF (11dc75c) and
passes, and its self-test, a copy with one pin moved by 0.144 um, fails as it
must. The pin-order table and the floorplan are unchanged, so a chip that
placed release 1.0 places 1.1 in the same spot.

View against block
------------------

Every port class of each view lies within 0.78 ps of the routed block at SS
and FF. The slacks are those of the comparison's own constraints, port
budgets counted from the clock ports, not the sign-off's.

============== ====== ===== =================== =================== =====
class          check  ports SS block / view     FF block / view     gap
============== ====== ===== =================== =================== =====
rop_data       setup  256   543.39 / 543.42     551.97 / 551.96     0.04
rop_data       hold   256   -174.54 / -174.57   -119.43 / -119.45   0.25
rop_valid      hold   1     -205.10 / -205.28   -127.62 / -127.64   0.18
l2_credit      hold   1     -177.66 / -177.64   -117.56 / -117.63   0.07
rop_ready      setup  1     -21.42 / -21.88     201.83 / 201.71     0.46
l2_data        setup  256   -37.83 / -38.33     194.62 / 194.48     0.78
l2_addr        setup  35    8.93 / 8.32         214.51 / 214.29     0.70
ring_in_data   hold   48    -71.75 / -71.86     -51.85 / -51.82     0.15
ring_out_data  setup  48    5298.08 / 5297.56   5492.32 / 5492.23   0.70
scan_in        hold   16    -223.33 / -223.34   -128.94 / -128.97   0.18
scan_out       setup  16    83.10 / 83.03       278.75 / 279.06     0.46
============== ====== ===== =================== =================== =====

The other 29 classes lie within 0.5 ps (``build/views/compare_ss.txt`` and
``compare_ff.txt``). The 20 ``rop_data`` hold arcs that views-1 found up to
11.6 ps pessimistic are now within 0.25 ps, since the link-edge flops no
longer read through an AO32 cell with two inputs switching together.

Clock insertion
---------------

============ ====== ========================= =========================
clock        corner release 1.0, early / late release 1.1, early / late
============ ====== ========================= =========================
core_clk     SS     208 / 313 ps              170 / 303 ps
core_clk     FF     126 / 207 ps              106 / 189 ps
ring_clk     SS     61 / 100 ps               78 / 110 ps
ring_clk     FF     38 / 71 ps                46 / 72 ps
============ ====== ========================= =========================

The views carry these figures to within 0.2 ps. They changed with the new
tree (buffers from BUFx4f to BUFx12f, the SRAMs clocked two levels above their
registers' leaves, 58 clock gates instead of 24); which pins set the early
figures was not traced. ring_clk's arrival comes 10 to 17 ps later at SS, so a
chip that balanced its ring clock against release 1.0 must move by that much.
