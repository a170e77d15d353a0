Mutation check (mutants-2)
==========================

``signoff run signoff/ztc.toml --only mutants -j 8`` on the bench of commit
ed3bbac (RTL frozen at 73a64bc). The draw is the one of signoff-5 and
signoff-6, which left mutants 6 and 90 alive.

=========================== ====== ========= ========== ========= ==========
draw                        caught survived  equivalent set aside bar
=========================== ====== ========= ========== ========= ==========
all modules                 30     0         0          0         26 of 30
control logic               20     0         2          1         14 of 20
=========================== ====== ========= ========== ========= ==========

Both survivors changed only macro pins, which no port of the block shows, so
the answer was a check at the macros rather than at the ports. The macro
models now report their enables, address and data to the testbench, and the
testbench judges them against the specification's two rules for the macros
(review R24 and R25):

- 90, the freeze mask of FIFO macro 2's write enable stuck at 1: the macro
  writes in frozen cycles. Address and data hold there, so the write repeats
  what the first unfrozen cycle stores. All nine runs that freeze fail with
  ``u_fifo_ram2 has enables 10 in a frozen cycle``.
- 6, the fitter's launch delay resetting to 8: lane 0 starts a thread without
  a tile in the first cycle after the reset, the start passes down the eight
  lanes, and each writes a residual row, the first at active cycle 23. A real
  tile overwrites the rows before the packer reads them. All twelve runs fail
  on the rule that no macro is accessed between a core reset's release and the
  first row or command, and on the pairing of residual and raw row writes.

Mutants 92 and 106 were proved equivalent and 97 was set aside by the
check's rule for idle RAM pins, as in signoff-6. Coverage stays at 99.9% of
lines (964 of 965) and 99.6% of branches (450 of 452). The twelve runs take
2.2 s together in the two-state simulator (1.6 s before).
