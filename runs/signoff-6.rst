Bench groups after the check for mutant 103 (signoff-6, partial)
================================================================

signoff-5 left mutant 103 alive: inverting the request compare of the
core-to-ring receiver makes the ring side take the core's held message again
in idle ring cycles, and a repeated acknowledge then clears the pending bits
of a command written just after it. Commit 14fd113 adds a check to the
``registers`` run that writes a clear in each ring cycle around a flush's
acknowledge and reads COMMAND right behind it (30 passes, of which 25 land
within two ring cycles of the acknowledge). On a copy of the RTL with that
mutation in the ring clock's receiver alone, the run fails on every seed tried
(1 to 9 and the default)::

    clear behind 4 reads after a flush: read 1 behind the taken clear gave COMMAND 00000000
    BENCH FAIL: test=registers, 5 errors

The sign-off's groups that read the bench were run again on 14fd113
(``signoff run signoff/ztc.toml --only lock,design,bench,coverage,mutants,gatesim
-j 4``, 15 minutes). The gate-level runs used the synthesized and routed
netlists of a local build from the same layout inputs as signoff-5, not a
clean clone. RTL, constraints and layout scripts are those of signoff-5, so
no other check was repeated.

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 6 (all): rtl/ztc_fitter.sv:37: bit 3 of a constant inverted in 'launch_delay <= 4'd0;'
            note: survivor 90 (control): rtl/ztc_sram_2p_64x64.sv:21: '~freeze' stuck at 1

============================== ============= =============
figure                         signoff-5     signoff-6
============================== ============= =============
mutants caught, all            29 of 30      29 of 30
mutants caught, control        18 of 20      19 of 20
coverage, lines / branches     99.9 / 99.6%  99.9 / 99.6%
bench figures                  8.000, 30.571 8.000, 30.571
============================== ============= =============

Not tested: a repeated reject acknowledge (bit 2), which would set DROPPED again
after software cleared it; a refused command arises only after a ring reset.
The mutant copy lives only in the build folder; no script in the repository
replays it.
