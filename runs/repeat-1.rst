Repeatable build (repeat-1)
===========================

Release 1.1's record said that the clock tree step gave another layout when
the machine was loaded (``runs/recovery-2.rst``). This run looked for the
step and its cause.

Study on release 1.1's files
----------------------------

A clean clone of 0fcc13d and a private copy of its synthesized netlist
(md5 c6095529) were built to the routed DEF again and again, each time from
placement unless stated, with the router at the flow's eight threads. Every
stage's database and the routed DEF were compared by md5.

=============================================== ==================================
build                                           routed DEF
=============================================== ==================================
quiet                                           9c26cba8 (release 1.1's)
beside 14 busy loops                            9c26cba8
beside 14 busy loops, from synthesis's key      9c26cba8
router held to 4 cores (it then runs 4 threads) 9c26cba8
router held to one core (3 min 45 s, not 1.5)   9c26cba8
two flows at once beside 8 busy loops           9c26cba8, both
=============================================== ==================================

The clock tree stage alone, quiet, beside 30 busy loops and at nice 19 beside
14 (111 s of wall time against 5 s), gave the same tree database in all five
runs (1,237 tree buffers, 1,315 hold buffers). Synthesis gave the same netlist
quiet, loaded and on one core. Nothing in the flow sets a deadline or a time
limit on a step, no log shows a step cut short, and a trace of the tree step
shows the router reading only the processor affinity and quota (for its
thread count), never the machine's load. Results did not change with the
thread count.

What did change a result was a build that read the working tree and the
shared ``build/synth/ztc.v`` while other work rewrote them: the first stage
that differed was detailed placement, where the new hooks had come in. The
trial of recovery-2 read the same shared files while other trials were being
made, which is the likely cause there; its logs are gone, so this is not
proved.

Fix
---

The flow copies the netlist and constraints into its work folder before
keying the first stage, and both the key and the stage read that copy, so a
synthesis beside a running build cannot change its inputs. Whole runs are
built from a clean clone of their commit.

Two builds of one commit
------------------------

Twice, two clean clones of one commit were built at the same time, so that
each ran with the other beside it, with the view comparison and other runs
on the machine too:

========= ======== =========================================== ===========
run       commit   build                                       routed DEF
========= ======== =========================================== ===========
a         530100d  ``make signoff`` (stopped after the layout)  2e801ee8
b         530100d  ``make flow-gds``                            2e801ee8
c         e818233  ``make signoff`` (run signoff-9)             8146c0be
d         e818233  ``make flow-gds``                            8146c0be
========= ======== =========================================== ===========

Each pair's routed DEFs are equal byte for byte, and equal to the trial
layouts built earlier from the same scripts in the main checkout (s5 and t3),
every stage's key equal too. Their GDS files differ in 578 bytes, which sit in
pairs twelve bytes apart at the cell headers, the date fields that the GDS
writer fills in; the shapes were not compared apart from that.
