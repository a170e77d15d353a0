=========================
Etampes-ZTC design review
=========================

The plan was reviewed before any design work by working concrete cases through
it. Each finding below gives the failing case, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it. R1 to
R12 come from that review. R13 to R18 were found in the same way while the
specification was written, and were fixed in it. R19 to R23 come from a second
review of the plan's resets and crossings, made once the RTL ran. R24 and R25
come from the two mutants that survived signoff-5, each a change that only a
macro's pins show. G1 to G5 come from a review of the plan for the 1.2 GHz
grade of release 1.3 (one layout signed off at 833 ps and at 1.0 GHz), read
against the budgets and the limits before that work began. E1 to E4 come from
a review of the plan for release 1.4 (STATUS bit 5 SPECIAL in metal alone on
release 1.3, metal revision 0x01), read against the requirements, the
specification, the RTL and the ECO stage before that work began. D1 to D5
come from a review of the plan for release 1.5 (level ztc_w, the block laid
out again in an upright outline for a second chip), read against the
specification, the limits and the flow. P1 to P4 are defects of the RTL seen
at the ports of every released level, each against a rule of the interface or
the specification, mended in release 1.6.

Bench runs are named by their ``+test=`` argument, model tests by their pytest
names in ``model/test_model.py``, unit testbenches by their files in
``tb/unit`` and synthesis and layout runs by their records in ``runs``. In the
release run release-1.0 (commit 11dc75c, RTL frozen at 73a64bc) the
bench group passed all twelve bench runs, at RTL and on the synthesized and
routed netlists. In CI ``make unit`` passes every unit testbench run,
including the runs that must fail on a corrupted input or a faulty copy of the
RTL, and the 57 model tests pass. The bench runs in the two-state simulator that the
sign-off uses and, through ``make bench-4state``, in a four-state simulator
from X. The sign-off's mutation check catches 30 of 30 mutants over all
modules and 20 of 20 in control logic, two more being proved equivalent
(mutants-2, with the macro checks of commit ed3bbac, and again in
release-1.0). A row marked open below has a case that no test covers, or a
rule that the RTL does not meet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - The count is 1, a sector is sent in cycle 100 and the freeze copies set
       for 101. With the link-edge flops frozen, ``rop_ready`` stays high and
       the ROP hands over rows the input never takes, the L2 takes the held
       sector again in every frozen cycle, and a credit pulsed in 100 or 101 is
       counted twice or missed.
     - serious
     - The link-edge flops stay outside the freeze. ``rop_ready`` is loaded from
       the freeze's own next-state compare, ``l2_valid`` only from a send in an
       unfrozen cycle, and ``l2_credit`` is sampled at every edge.
     - ``+test=last_credit`` (each of the four credit patterns around a
       freeze start at least five times with the ROP mid-tile and two sectors
       to go), ``+test=workload``, ``ztc_formatter_tb``
   * - R2
     - Rows 0 to 3 of a tile come in cycles 80 to 83 and rows 4 to 7 in 88 to
       91. The rows split over two raw banks, the packer reads stale rows or
       collides with the input, and the next tile's rows overwrite the staged
       ones before launch.
     - serious
     - One-tile staging, launch at the first slot boundary after the last row,
       rows leave at phase r of the launch slot to lane r and the raw bank of
       the launch parity, raw reads 7 slots after launch.
     - ``+test=bubbles`` (a one-cycle gap before each row position of raw and
       compressed tiles, at full credit and with credit holds, with the bank
       assertions of the top on), ``ztc_evaluator_tb`` with gaps
   * - R3
     - Lane r writes its residual row 3r cycles after lane 0, so with banks by
       tile parity one bank met up to 13 accesses in a slot of 8 cycles.
     - serious
     - Even rows in residual bank 0 and odd rows in bank 1. Writes fall on one
       cycle parity and the packer's reads on the other (the specification,
       Memories and access budget).
     - ``+test=wide16`` in RTL simulation, with the bank assertions of the
       top and the evaluator on, and in the sign-off's gate-level runs on the
       synthesized and routed netlists (run signoff-2).
   * - R4
     - All-raw tiles fill the link at 8 sectors a slot. A flush adds 64
       sectors while the packer keeps writing, and the FIFO overflows, or the
       flush waits forever for an idle link.
     - serious
     - A flush or clear stops intake, waits for an empty pipeline and FIFO,
       then runs.
     - ``+test=flush_nan`` (three commands in a full-credit NaN stream, each
       acknowledged within 100 ring cycles of the write, with the FIFO
       overflow assertions on), ``ztc_metadata_tb``
   * - R5
     - After three configuration writes the ring-side toggle is 1. A ring reset
       alone drops it to 0, the core sees a change and takes the defaults, and
       tiles go to surface base 0. After a flush, a core reset alone clears the
       core's toggle and a second flush runs after release.
     - serious
     - Each side sees the other's reset as a synchronized level and takes the
       handshake state without acting. Pending requests are dropped and
       reported, writes cross as index and value, and the side leaving reset
       fetches the configuration.
     - ``+test=core_reset``, ``+test=ring_reset`` (each reset alone in
       mid-traffic after flushes and clears), ``ztc_ring_tb`` (a ring reset
       after an odd number of writes with a command running, and a copy of the
       crossing whose toggle clears in its own reset must fail)
   * - R6
     - ``core_rst_n`` falls between rows 3 and 4. A synchronously reset
       ``rop_ready`` takes row 4 during the reset, and after release rows 5 to 7
       are framed with the next tile's rows, so every later tile is off by
       three rows.
     - serious
     - The link carries ``rop_row``, and the input starts a tile only at row
       0. ``rop_ready`` and ``l2_valid`` first cleared asynchronously with the
       reset. R22 replaced that by a fully synchronous reset, and a row taken
       at the edge where the core enters reset is lost with its tile.
     - ``+test=core_reset`` (reset after row 0 with the ROP driver running,
       so that at least four rows are discarded after release with FRAMING
       set, and a tile offered from the first cycle of the reset)
   * - R7
     - The last credit goes in cycle 100 with a FIFO read. The data arrives in
       frozen cycle 101, nothing holds it, and the macro output is undefined
       after a cycle without a read.
     - serious
     - Every SRAM wrapper, the two-port ones included, holds read data across a
       freeze.
     - ``+test=last_credit`` with two or more sectors queued, ``ztc_sram_tb``
       (random freezes against a reference memory, and a copy of the wrapper
       without the hold register must fail), and ``+test=last_credit`` in
       four-state simulation (``make bench-4state``), where the macro models
       read X after a cycle without a read.
   * - R8
     - Element c of lane r waits about 3r + 3c cycles, so the row stores, hold
       registers and adders take the block past 16,000 flops and 9,500 um2,
       not the 8,300 um2 first estimated. The SRAM inputs also need hold
       buffers at FF.
     - minor
     - Estimate restated (core about 30,000 um2), hold-buffer bands in front of
       each macro pin edge (the specification, Floorplan).
     - runs units-1, synth-1 and synth-2 (standard cell area against the
       estimate), the floorplan check of place-1 (54.1% utilization, halos
       and pin edges)
   * - R9
     - z[0][0] = -2.5e38 and z[0][1] = 2.5e38 give dx = +infinity. The split's
       error term is then -infinity, s + e is a NaN, and the model stops on a
       legal tile.
     - minor
     - The split is checked only where the sum is finite and not flushed.
       Other sums are checked against exact rational rounding.
     - ``test_tile_with_dx_overflow_goes_raw_without_stopping``,
       ``test_flush_to_zero_tile``,
       ``test_split_check_rejects_wrong_overflow_and_flush``,
       ``+test=corners``, ``ztc_fp32_add_tb``
   * - R10
     - A ring write in the first ring cycle after ``ring_rst_n`` rises reaches
       a node still held by its reset synchronizer and is lost, and so are
       messages for nodes further down during the reset.
     - minor
     - The ring master keeps a quiet window from reset assertion to three ring
       cycles after release (the interface, Resets on the links).
     - ``+test=ring_reset`` (messages sent into the node during its reset,
       first access at the end of the window), ``ztc_ring_tb``
   * - R11
     - With the cells limit at 100,000, a netlist of up to 150,000 cells
       passes the size check.
     - not changed
     - The limit is a ceiling at twice the estimate, because synthesis settings
       alone move the count by half. Every synthesis reports the placed count
       against the 50,000 estimate, and the lane count is set from it.
     - runs units-1, synth-1 and synth-2 (62,385 cells in synth-2, LANES kept
       at 8)
   * - R12
     - The sign-off adds the requirement's 2.5 mW and 1.0 mW per macro to the
       macros' Liberty power, so its drop counts more macro power than the
       requirement asks.
     - not changed
     - The check is the stricter one. A committed script may give the sign-off
       a run-time copy of the macro Liberty without internal power, so that it
       counts exactly the requirement's figures. Each drop figure says which
       count it uses, where the figure is given.
     - The sign-off's drop runs with the specification's macro power added
       to the Liberty power: 1.20% on VDD and VSS (run signoff-1, route-2's
       layout) and a pass on the layout of run signoff-2.
   * - R13
     - Rows 0 to 3 of a tile are in and a flush reaches the core. Intake stops,
       and a drain that waits for an empty input waits for rows 4 to 7, which
       the low ``rop_ready`` keeps out. The block hangs.
     - serious
     - The drain waits for launched tiles and a complete waiting tile only. A
       partly received tile stays in the staging and completes after the
       command. The drain starts four active cycles after the command, so that
       a last row accepted in the command's cycle counts as complete.
     - ``+test=metadata`` (a clear written while a tile waits 400 cycles
       before its row 4), ``+test=flush_nan`` (commands at random points of a
       full-rate stream), ``ztc_metadata_tb``
   * - R14
     - The metadata SRAM is not reset. After power-up, tiles 0 to 3 and a flush
       give a sector 0 with four known codes and 60 unknown ones, X in
       four-state simulation. After a core reset in the middle of a clear, part
       of the words keep old codes.
     - minor
     - No hardware change. Clearing at every core reset would take 256 cycles
       and lose codes that a core reset must keep. Software clears after
       power-up and after a core reset before relying on the metadata, and the
       bench and the model do the same.
     - Every other bench run clears the metadata before its first tile.
       ``+test=metadata`` first sends tiles 0 to 3 and a flush before any
       clear. Sector 0 must carry their four codes, and in the four-state
       simulator (``make bench-4state``) the other 4,092 codes must read X; a
       metadata model that starts at zero fails it. The two-state runs check
       the four codes and the sector's address and count only. The run then
       checks clears and flushes.
   * - R15
     - At power-up ``core_rst_n`` is released before ``ring_rst_n``. The core
       asks the ring side for its configuration while the ring side is in
       reset, the request is dropped, and ``rop_ready`` never rises. Released
       the other way round, the ring side's fetch meets a core without a
       configuration and DROPPED is set at every power-up.
     - serious
     - The configuration moves toward the side that lacks it. A core without
       one asks again each time the ring side leaves reset. The ring side
       fetches the core's copy only while the core holds one. Transfers of the
       configuration are not reported in DROPPED.
     - Every bench run but one starts with both resets low and the core
       released first, and ``+test=registers`` then checks DROPPED clear.
       ``+test=core_reset`` powers up with the ring side released first (94
       ring cycles ahead), writes the configuration with FORCE_RAW while the
       core is in reset, and requires ``rop_ready`` within 40 ring cycles of
       the core's release (310 ns measured), raw tiles and a flush at the
       written bases, and DROPPED clear; a ring side that drops a pending
       configuration at a core reset fails it. That run and ``ztc_ring_tb``
       also release the core while the ring side runs.
   * - R16
     - The master writes SURFACE_LO in the fourth ring cycle after a ring
       reset, just after the quiet window. The core's returning copy of the old
       value arrives later and overwrites the register, while the write reaches
       the core. The core uses the new base and the register reads the old one.
     - minor
     - A configuration register written since the release keeps the written
       value, and the returning copy skips it.
     - ``+test=ring_reset`` (a write at the end of the window, read back
       after the copy has returned), ``ztc_ring_tb`` (writes while the core
       copies the same registers back, then the registers and the core's copy
       checked)
   * - R17
     - The master writes SURFACE_LO, SURFACE_HI, META_LO, META_HI and CONTROL in
       five consecutive ring cycles. A transfer on the single crossing channel
       takes several ring cycles, so with one holding register the middle
       writes are lost and tiles go to the wrong base.
     - serious
     - The ring side keeps a pending flag per configuration register and for
       COMMAND, and the channel carries the register's current value. The core
       gets the last value written to each register.
     - ``+test=registers`` (three writes to SURFACE_LO and one to SURFACE_HI
       in consecutive ring cycles, then tiles checked), ``ztc_ring_tb``
   * - R18
     - The master writes META_LO and then COMMAND with the flush bit, with the
       pipeline empty. If the crossing sends a pending command ahead of pending
       configuration, the flush reaches the core first, starts four active
       cycles later and sends the metadata to the old base.
     - serious
     - Configuration written before a command crosses to the core before the
       command.
     - ``+test=metadata`` writes META_LO, META_HI and a flush in
       consecutive ring cycles, with the pipeline empty and with tiles in
       flight, and checks that the metadata goes to the new base. The ring
       side sent a waiting command first until commit 1e71422, and the check
       fails on that RTL.
   * - R19
     - Only the core is reset, with ``core_rst_n`` low for 4 ns between two
       ring edges while the core's request toggle is 1. If the core's reset
       level were a plain synchronized level and its toggle cleared in its own
       reset, the ring side would never see the reset, would absorb the fetch
       and ``rop_ready`` would stay low for good.
     - serious
     - Already handled. The core holds its reset level until the ring side
       has seen it, its toggle keeps its value through a reset of its own
       side, and the fetch leaves only once the ring side has stopped
       watching.
     - ``+test=short_reset`` (4 ns and one-cycle pulses at several phases,
       CORE_READY low after each, ``rop_ready`` back within 40 ring cycles,
       tiles at the configured base). A copy whose reset level is not held
       fails it.
   * - R20
     - Software writes the surface base and then the metadata base in
       consecutive ring cycles, and a flush in the next, while a credit freeze
       holds the core. With one holding register the second write is lost, and
       a flush crossing on its own request overtakes the writes and sends the
       metadata to the old base.
     - serious
     - Already handled (R17, R18). Each register has its own pending flag,
       the channel carries the current value, and pending configuration
       crosses ahead of a pending command.
     - ``+test=ring_burst`` (four base writes and a flush in five consecutive
       ring cycles on a frozen core, META_LO straight before a flush, three
       writes to one register), ``+test=metadata``, ``+test=registers``. A
       copy that grants a command before pending configuration fails it.
   * - R21
     - After an odd number of commands the ring side's toggle rests at 1.
       Just after a short core reset, while the ring side still sees the core
       in reset, ``ring_rst_n`` asserts and the toggle clears. The toggle and
       the ring's reset level cross on separate paths bounded only by 1.0 ns.
       With a level 1.0 ns late and a synchronizer resolving late, the core
       saw the toggle change one cycle before the level and ran a false clear.
     - serious
     - Fixed. The receiver acts two flops after its synchronizer (was one),
       and stays blind while it sees the other side still watching its own
       reset.
     - ``ztc_crossing_tb`` (both watches and both channels with delayed
       levels and toggles and a synchronizer model that resolves near a
       change at random; 2000 cleared toggles for each of four runs). The RTL
       before the fix fails at 1.0 / 0.0 ns within 2 to 377 trials, the fixed
       RTL passes, and a copy with both measures undone must fail. Either
       measure alone passes these runs.
   * - R22
     - ``core_rst_n`` asserts late in a cycle during a row transfer.
       ``rop_ready`` cleared asynchronously inside the ROP's setup window, so
       its data pointer and row counter could disagree. An asynchronous clear
       also sat outside full scan, and the core's synchronous resets and SRAM
       enables followed the pin between edges.
     - serious
     - Fixed. Two plain core_clk flops follow the core's reset synchronizer,
       and the core logic, ``rop_ready`` and ``l2_valid`` reset synchronously
       from them, so they fall at core edge 3 after the pin. ``ring_out_valid``
       resets synchronously with the ring logic. This replaces the asynchronous
       clear of R6, whose framing by ``rop_row`` still drops the rest of the
       interrupted tile.
     - A bench-wide assertion that ``rop_ready`` and ``l2_valid`` change only
       at rising core_clk edges and ``ring_out_valid`` only at ring_clk edges,
       with ``+test=core_reset`` and ``+test=ring_reset`` asserting their pins
       between edges. The RTL before the fix fails it in both runs.
   * - R23
     - The core holds surface base A and only the ring is reset. The master
       writes base B three cycles after release. The core's returning copy of
       A arrives later and overwrites B in the register file, while B reaches
       the core. After the next core reset the core fetches A.
     - serious
     - Already handled (R16). A configuration register written since the
       release keeps its value against the returning copy. No separate
       restore-done bit was added, since the specification bounds the copy to
       64 ring cycles.
     - ``+test=ring_reset``, later parts, each read back after the copy and
       followed by tiles before and after a core reset: SURFACE_LO written in
       the first cycle the quiet window allows, CONTROL written there alone,
       and META_LO there with CONTROL in the next cycle. The copy leaves with
       CONTROL first, about two ring cycles after a CONTROL written alone has
       reached the core, so only the third part races. With the guard removed
       from CONTROL it fails (CONTROL reads back the old value, and the tiles
       after the core reset are no longer raw), while the first two parts
       pass. ``ztc_ring_tb`` covers the race at the unit.
   * - R24
     - The credit freeze must hold every SRAM port. A wrapper whose freeze
       mask is lost on one enable lets its macro read or write in a frozen
       cycle. In a frozen cycle the macro's address and data hold, so such a
       write stores what the first unfrozen cycle stores again, and no port
       of the block shows it.
     - serious
     - No RTL change: the RTL keeps the rule. The specification now gives each
       macro's enables in a frozen cycle (Credit and freeze) and defines the
       frozen cycle from the ports alone.
     - Every run: the macro models report their enables to the testbench,
       which checks them in every frozen cycle that it computes from
       ``l2_valid`` and ``l2_credit``, and fails a freezing run in which a
       macro saw none. A copy without the mask on FIFO macro 2's write enable
       fails all nine runs that freeze, one without it on raw bank 0's chip
       enable fails seven. The sign-off's mutation check catches that mutant
       (90), which survived signoff-5.
   * - R25
     - A lane that starts a thread without a tile writes a residual row. A
       real tile overwrites the row before the packer reads it, so no port
       shows the stray write, for example with the fitter's launch delay
       resetting to a set bit.
     - minor
     - No RTL change: the RTL keeps the rule. The specification now states
       that every macro enable stays low from a core reset's release to the
       first row or command (Memories and access budget).
     - Every run checks that rule at the macro models and pairs each
       residual row write with the raw write of the same row 27 + 2r active
       cycles earlier. The launch delay reset to 8 (the sign-off's mutant 6)
       fails all twelve runs.
   * - G1
     - A cell goal of 70,000 for the grade would have loosened release 1.1's
       66,000 on a wrong utilization figure: release 1.2 holds 10,847 um2 of
       cells, and 70,000 cells at that average would be 11,676 um2, above the
       54% of the free area (11,092 um2) that the plan took for it.
     - serious
     - The goals of release 1.1 stay in both configurations: at most 66,000
       routed cells and 4,000 hold cells, so the speed comes from threshold
       voltage, sizing and placement, and from fewer repairs.
     - The goals check of ``signoff/ztc.toml`` and ``signoff/ztc_1200.toml``
       (placed_cells); the hold cells in the release record; the trials of
       ``runs/grade-1.rst``, where 66,017 and 66,915 cells failed the goal
       before the tie and placement changes.
   * - G2
     - Each lane's alignment, add and select stages form a three-cycle loop.
       Their slacks summed to 316 to 435 ps a lane at 1.0 GHz, and each stage
       loses 167 ps at 833 ps, so every loop would be 65 to 185 ps short, and
       clock offsets cancel round a loop.
     - serious
     - The recurrence is judged by its loop total, and its levers cut delay:
       SLVT and sizing on its cones from synthesis at the grade's period. The
       specification gives each lane's loop at 833 ps (Measured timing
       risks).
     - The grade's setup slack (``signoff/ztc_1200.toml``, slack);
       ``make timing-plan``, whose lane table gives each loop's total;
       ``runs/grade-1.rst`` (release 1.2 at 833 ps: every loop short, by 13.9
       to 114.3 ps).
   * - G3
     - The power check runs the workload's clock within 1% of the SDC's
       period, and the bench takes its period from the design file's first
       clock, 1.0 ns. At 833 ps the power check would fail and the drop
       could not be measured.
     - serious
     - The grade's configuration passes the bench 0.833 ns for its power
       workload (``[power] workload``).
     - power_mw and ir_drop_pct of ztc_1200 in ``runs/signoff.csv`` and in
       the release record.
   * - G4
     - The trial ECO's configuration is named ztc and holds the 1.0 GHz
       goals; judged at 833 ps its record check would compare with ztc's
       figures and its 84 mW goal would fail.
     - minor
     - A second trial configuration, ``eco/trial-1/ztc_1200.toml``, named
       ztc_1200 with the grade's period, workload and goals; the trial runs
       under both. Release 1.4 takes the trial out of the tree (E1); it stays
       in the history at commit 0592fa5.
     - Run eco-trial-2 (``runs/eco-trial-2.rst``).
   * - G5
     - The integration notes left the chip's grid 1.68% and 1.77% of drop
       after the block's 1.0 GHz figure; at 1.2 GHz the block draws more
       current on the same die and its drop rises.
     - minor
     - The notes give the block's drop and the chip's share at each grade,
       the split set at 1.2 GHz, with the M8 and M9 straps unchanged.
     - ir_drop_pct of both configurations; the integration notes (Power).
   * - E1
     - With SPECIAL and ID 0x5A7C0101 in ``rtl/`` and the bench, the base
       configurations would compare release 1.3's netlist with the new RTL,
       the gate-level runs would fail on bit 5 and the ID, the lock would
       fail, and CI would check a design that is never laid out; the base
       could then be rebuilt only from the history.
     - serious
     - Main's RTL, bench and scripts stay at release 1.3. The change is a
       script with RTL and bench patches in ``eco/rev-01/``, applied by make
       to a copy, with its own configurations ztc and ztc_1200 carrying the
       locked limits and ``[frozen]``. make stops unless the rebuilt base DEF
       is release 1.3's (md5 1b69937a). The trial's revision 0x01 left the
       tree, so no two variants carry one revision.
     - ``make eco-base-check`` in ``make signoff`` and the release run
       (``runs/release-1.4.rst``); the change's sign-off in both grades
       (``runs/signoff-13.rst``); CI's ``eco-bench`` and
       ``eco-bench-4state``, which apply both patches to a copy.
   * - E2
     - The stage held untouched clock wires as special wiring at the normal
       spacing, so a new wire could sit 24 nm from a clock wire on M4 against
       the clock rule's 48 nm; a trial measured 72 and 90 nm on one build by
       chance, and nothing checked it.
     - serious
     - The stage holds every wire that the change does not touch, lines the
       clock wires near the change's route with guard bands as wide as the
       rule's extra spacing, and after the route measures every new or moved
       wire against every clock net's wire and stops below the rule. The spare
       flops keep their clock wiring as built.
     - The stage's spacing check (``eco_clock_spacing.txt``) and
       ``make eco-spacing-selftest``, which plants a wire 24 nm from a clock
       wire and must see the check stop (``runs/eco-spacing-1.rst``);
       revision 0x01's nearest wires in ``runs/signoff-13.rst``.
   * - E3
     - Trial 1 used 11 gates and an OR2 to return one STATUS bit; SPECIAL's
       read path, load and clear were estimated at 20 to 24 gates with six or
       seven NAND3 against one NAND3 an island, and the load and clear start
       at the channel's held word on core_clk, a crossing bounded at one core
       period.
     - serious
     - The cells are counted from the netlist by a dry run of the spare
       picker before the change is committed, with existing nets tapped where
       the netlist has them: 19 spares in three islands, no NAND3. Every net
       that the change taps had its slack read at 833 ps first. The
       constraints find the ring copy among the crossing ends, and every path
       of the change is timed at both grades.
     - ``make eco-dry-run`` and ``make eco-paths`` (``runs/rev-01-1.rst``);
       the change's slack in both configurations (``runs/signoff-13.rst``).
   * - E4
     - Cutting a scan link to take a spare flop ignores the stitch's leaf
       order; a hop into a leaf up to 40 ps later fails shift hold at FF,
       where scan links are already 23 of the 32 ends under 10 ps, and chain
       lengths and patterns would differ between revisions.
     - serious
     - The spares stay off the chains, as the specification sets; SPECIAL's
       two flops are tested by function only, and the chains and patterns are
       those of revision 0x00.
     - ``make check-scan`` on the changed layout with release 1.3's chain
       list, and the shift mode's hold in both configurations
       (``runs/signoff-13.rst``); the two flops listed in
       ``runs/release-1.4.rst``.
   * - D1
     - Built from release 1.4's sources as they are, ztc_w reads ID
       0x5A7C0101, as ztc's revision 0x01 does. The next
       metal change of either level then reads 0x5A7C0102, on two netlists
       of different layouts, and software cannot tell which block it reads.
     - serious
     - ztc_w has its own block identifier, 0x5A7C02, and reads 0x5A7C0200;
       its metal changes count bits 7:0 on from 0x00. The interface lists
       the IDs that carry SPECIAL (Level ztc_w).
     - The ID read in ztc_w's patched bench, on the RTL and on both
       netlists; the reset X check with ztc_w's ID,
       ``make ztc_w-check-reset-x``, which passed on the synthesized
       netlist.
   * - D2
     - The routed-cell goal of 66,000 is 712 cells above release 1.3's
       65,288. SPECIAL takes about 20, and a hold repair after routing like
       release 1.3's trial (429 buffers, though only 30 ends were under the
       aim) leaves about 260 for all that the new floorplan adds.
     - serious
     - The spares stay at 880. The hold repairs in the flow and after
       routing buffer only the ends under the aim. The specification
       budgets the routed cells by part (Derivative ztc_w, Cell budget), and
       the first placement is read against the budget.
     - The placed_cells goal in both of ztc_w's configurations
       (``signoff/ztc_w.toml``, ``signoff/ztc_w_1200.toml``); the budget in
       ``runs/ztc_w-place-1.rst``.
   * - D3
     - A stage added to the shared flow for ztc_w (floorplan, pins, a
       placement or repair hook) changes ztc's base routed DEF, and
       ``make signoff`` stops on its md5 (1b69937a), so release 1.3's layout
       could no longer be rebuilt from main.
     - serious
     - ztc_w's settings and stage scripts are files of its own, which make
       passes to the shared flow through level variables whose defaults are
       ztc's files; ztc's commands stay as they were.
     - The base DEF's md5 check in ``make signoff``'s release run.
   * - D4
     - The upright outline was expected to bring the clock entry nearer the
       core's centre and to shorten the raw-read bus. core_clk enters at
       mid-height of the east edge, about 70 um from the centre as in ztc,
       and the raw-read bus runs 130 to 175 um from raw banks 1 and 0 to the
       packer, not 110 um.
     - minor
     - No change of plan. ztc's insertion is expected, and the raw-read bus
       keeps its register halfway, placed for the longer run from raw bank
       1 (the specification, Derivative ztc_w).
     - ztc_w's insertion and raw-read paths (``make ztc_w-flow-raw-read``)
       in ``runs/ztc_w-place-1.rst``.
   * - D5
     - The plan's core height came to 837.6 rows. Rounded up to 838 rows the
       die is 145.26 x 230.58 um, 33,494 um2, over the specification's
       33,480 um2.
     - minor
     - 837 rows: a core of 140.94 x 225.99 um and a die of 145.26 x 230.31
       um, 33,455 um2. The starting utilization, 54.05%, stays within the
       floorplan check's one point over 54%.
     - The die_area_um2 and die_aspect goals in ztc_w's sign-off
       configurations; the floorplan check of ztc_w.
   * - P1
     - Rows 0 to 6 of a tile transfer and the ROP pauses before row 7. The
       ready flop counts a row in every cycle with ``rop_ready`` high, so
       ``rop_ready`` drops in every other cycle until row 7 comes, against
       Staging and launch.
     - serious
     - The flop predicts where the next row lands from the row that really
       transfers (specification, Staging and launch).
     - ``ztc_input_tb`` (both runs) and its run on the RTL without the mend.
   * - P2
     - The 16th sector spends the last credit and the core stays frozen with
       nothing in flight. The IDLE flop on the frozen clock keeps 0 until a
       credit returns.
     - serious
     - The IDLE flop runs on the free clock (specification, Clock gates).
     - ``ztc_metadata_tb +idle_freeze`` and its run on the RTL without the
       mend.
   * - P3
     - A flush runs through a ring reset and COMMAND is written again after
       the release. The first flush's acknowledge clears the new command's
       pending bits before it has run or been refused.
     - serious
     - A command that runs through a ring reset sends no acknowledge
       (specification, Handshakes across a one-sided reset).
     - ``ztc_ring_tb +command_after_ring_reset`` (both ring periods) and its
       run on the RTL without the mend.
   * - P4
     - The ring reset falls just before the edge at which the ring side
       launches a configuration message. The request, the held word's bits
       and the reset level take the assertion at different edges, and the
       core takes a word made of two messages.
     - serious
     - The register file and the crossings' ring side take the ring reset
       through one resample flop, with the release unchanged (specification,
       Resets).
     - ``ztc_reset_edge_tb`` (with and without ``+at_write``) and its runs
       on the RTL without each part of the mend.
