Mutation check (mutants-1)
==========================

``make mutants`` on commit 972bbcd, with the corner tiles whose lane adds
cancel 7 to 24 leading bits. The check draws 30 mutants over all modules and
20 more in control logic, and the bench's ten runs must catch 26 and 14 of
them.

=========================== ====== ========= ========== ========= ==========
draw                        caught survived  equivalent set aside bar
=========================== ====== ========= ========== ========= ==========
all modules                 28     2         0          1         26 of 30
control logic               19     1         2          1         14 of 20
=========================== ====== ========= ========== ========= ==========

Before 972bbcd the control draw caught 17. Mutants 98 and 112 set bit 3 of
the adder's leading-zero count in lanes 3 and 7, which the earlier vectors
needed about once per lane; the new corner tiles make every lane shift by 8
to 25 places, and ``+test=corners`` now catches both. Commit 71dfe55 had
earlier cleared a failure of every run with no mutant on: a variable
part-select in the metadata unit's flush capture read differently in the
check's reading of the RTL.

Three survivors are left. We found no port-level behaviour that they change,
so each stays listed here rather than answered by a test:

- 6: the reset value of the fitter's ``launch_delay`` with bit 3 set. The
  first launch after a core reset comes only after the configuration has
  crossed, more than a hundred cycles later, by which time the counter has
  run out either way.
- 30: lane 2's ``stage1_valid`` stuck at 1. It marks the adder's idle issue
  slots as busy; their results are never selected by the thread select.
- 90: the freeze mask on the write enable of FIFO macro 2 stuck at 1. A
  frozen cycle repeats the held write of the same word at the same address.

These are reasoned, not proved: the check did not prove them equivalent,
so they count as survivors.
