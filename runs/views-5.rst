Views of release 1.4, metal revision 0x01 (views-5)
===================================================

``make eco-views`` (the views of ``make views`` written from the changed
database, ``build/flow/results/asap7/ztc/eco-rev-01/6_final.odb``, routed DEF
md5 ac46bb58, the same in the main checkout and in the release run's clean
clone), ``make views-compare`` on them and ``make eco-masks``, in the main
checkout at a30d0e4 and later (the views' scripts are those of release 1.3).

* LEF abstract: release 1.3's file byte for byte (``cmp`` in ``make
  eco-views``), and ``make views-dropin`` against release 1.3 (1b30a6d)
  passes, 709 pins. Both configurations of the change list it as a rebuilt
  view.
* Liberty at SS and FF: rebuilt and committed under ``eco/rev-01/views/``
  (e62b1dd). Against release 1.3's views, every port arc is within 0.59 ps at
  SS and 0.27 ps at FF (the largest on ``ring_out_data``); ring_clk's minimum
  period grows by 36.9 ps at SS and 15.9 ps at FF, from the ring copy's read
  term, and core_clk's by 7.9 ps at SS, from the snapshot term, both far
  inside their periods. Against the changed block's own timing
  (``make views-compare``): every port class within 0.64 ps at SS and 0.38
  ps at FF, except the hold of single ``rop_data`` and ``rop_row`` ports, up
  to 11.06 ps (SS) and 6.25 ps (FF) more cautious in the view, as in release
  1.3; no failure. Clock insertion as in release 1.3: core_clk 188 / 296 ps
  (SS), 113 / 187 ps (FF); ring_clk 92 / 145 ps (SS), 54 / 86 ps (FF).
* Netlist, SPEF and GDS: from the changed database; 65,288 cells as before.
* Constraints of each grade, ``ztc_func.sdc`` and ``ztc_shift.sdc`` at 833 ps
  and ``ztc_func_1000.sdc`` and ``ztc_shift_1000.sdc`` at 1,000 ps: read clean.
  Worst slack in functional mode on the views' extraction +20.5 ps at 833 ps
  (release 1.3: +28.5) and +187.5 ps at 1,000 ps (+195.5); min +8.8 ps. The
  worst path at 833 ps is now the change's snapshot term, ``ack_reject`` to
  ``held_data[5]`` (+41.6 ps on the sign-off's extraction, which has about 9%
  less capacitance; run rev-01-1); the next are release 1.3's lane 0 and lane
  4 adds at +28.5 and +29.8 ps.

Masks (make eco-masks)
----------------------

A layer-by-layer compare of release 1.3's GDS with the change's: the top
cell's own shapes differ on M2, M3, M4, M5, M6 and M7 (XOR area 1.40, 3.90,
4.68, 5.36, 1.34 and 1.29 um2) and on no other layer; among the top cell's
1,198,762 placements, via cells came and went (VIA12 79 gone, 95 new; VIA23
105, 178; VIA34 63, 133; VIA45 27, 59; VIA56 11, 9; VIA67 6, 8), which puts
V1 to V6 and the M1 landing pads of VIA12 among the changed masks; no
standard cell or macro placement changed, and no cell definition. The masks
that change are therefore M1 to M7 and V1 to V6; the device layers, V7, M8,
V8 and M9 stay, as the sign-off's frozen check also finds.

Traced from release 1.3 (views-trace-1)
---------------------------------------

The two differences that views-4 left untraced were traced on release 1.3's
views (``runs/views-trace-1.rst``); both stand in release 1.4 unchanged, and
neither asks more of the chip than the port budgets and the clock insertion
that the views already state.
