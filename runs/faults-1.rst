Project faults (faults-1)
=========================

The sign-off's faults check plants each ``[[fault]]`` of ``signoff/ztc.toml``
in a copy of the project and its build, and passes a fault only when it turns
a passing item into a failing one. We added four faults for the block's own
hazards, each a patch in ``tests/faults`` whose first lines say that it is a
deliberate test bug.

Run on commit 772b3b6 with the routed build of the same RTL:
``signoff run signoff/ztc.toml --only faults --out build/signoff/faults -j 4``.

==================  ==========================================  =====================================
fault               hazard                                      caught by
==================  ==========================================  =====================================
late_freeze         freeze copies loaded one cycle after the    bench, ``test=workload``: assertion
                    last credit is spent                        ``link_freeze_matches_count``
credit_17           credit counter 17 after reset               bench, ``test=workload``: assertion
                                                                ``link_credit_limit``
lane_wrong_tile     lane 5 writes columns 1 to 7 from the       bench, ``test=workload``: BENCH FAIL,
                    neighbouring interleaved tile               tile 2840 sector 2 of 4
one_flop_sync       every crossing synchronizer has one flop    crossings, every synchronizer item
==================  ==========================================  =====================================

::

    PASS  faults       4 of 4 items passed, 403 s

The crossing fault is built by ``make fault-def``, which synthesizes the
patched RTL and writes that netlist as the final DEF that the sign-off reads,
so no layout is needed.

The RTL's own assertions stop the first two faults before the testbench's
checks can report. To see that the testbench finds them by itself, we built
the bench with assertions off (the simulator's ``--no-assert``) on each patched
copy of the RTL and ran ``test=workload`` and ``test=last_credit``. Both runs
of both faults end in BENCH FAIL from the bench's link checks, for example::

    credit_17    ERROR at 1528.0 ns, core cycle 1528: ROP row accepted in a frozen cycle
    credit_17    ERROR at 1529.0 ns, core cycle 1529: sector sent after a frozen cycle (l2_valid set while frozen)
    late_freeze  ERROR at 1597.0 ns, core cycle 1597: sector sent without a credit
    late_freeze  ERROR at 1507.0 ns, core cycle 1507: tile 2757 sectors 6 and 7 separated by 1 cycles with credit

Not run: the faults on the gate-level netlists, where the assertions are
absent; the assertion-free runs above stand for that case.
