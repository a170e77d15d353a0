Power grid for the FIFO macros (place-2)
========================================

The placement's report now estimates the static drop of each supply with the
timer's default activity, fed over all M9 straps, with the extraction rules'
resistance for M8 and M9 (``flow/layer_rc.tcl``). On place-1's grid the worst
drop was 4.6% on VDD, against the specification's 3%, at the four two-port FIFO
macros. Every other pin of the block stayed within 1.5%.

Each FIFO macro draws 5.5 mW by its Liberty on an outline of 8.4 by 28 um. The
core's M5 straps (every 5.4 um) reach its M4 supply pins once or twice, and one
of them only partly, with no via (PDN-0110). We changed the grid one step at a
time and read the drop after each full placement:

========================================================= ======= =======
grid                                                      VDD     VSS
========================================================= ======= =======
place-1: core straps only, M7 every 21.6 um               4.60%   4.39%
FIFO macros' own M5 straps every 1.08 um, 3 um halo       3.58%   3.60%
the same with M6 straps in the FIFO grid                  29.22%  28.67%
FIFO M5 straps, M7 every 10.8 um                          2.05%   2.21%
the same with the FIFO grid's halo at 0.5 um (kept)       1.53%   1.64%
========================================================= ======= =======

M6 straps of the FIFO grid replaced the core's M6 over the macros, and the
macros then hung on the few vias at their edges, so that step was dropped. With
the 3 um halo, the FIFO grid also cut the core's M5 straps short of the rail
under each FIFO pair, which was left without a via up for 27 um; the 0.5 um
halo cleared that. The denser M7 straps take 11% of M7's tracks
instead of 5.5%, where global routing used 23%.

The new grid moved the placement a little:

==================================== ========== ==========
figure                               place-1    place-2
==================================== ========== ==========
worst setup slack, functional        -92.7 ps   -70.0 ps
total negative slack, functional     -1,563 ps  -515 ps
endpoints failing from scan_en       20,179     20,200
worst hold slack at FF (ideal clock) -11.1 ps   -11.0 ps
standard cells                       71,544     70,448
standard cell area                   12,034 um2 11,762 um2
SLVT share                           11.9%      8.4%
static drop, VDD                     4.60%      1.53%
static drop, VSS                     4.39%      1.64%
==================================== ========== ==========

Both figures of drop are estimates: the activity is the timer's default, the
macros' power is their Liberty's without the specification's 2.5 and 1.0 mW,
and their views are typical only. The sign-off's own drop analysis runs on the
routed block with the workload's activity.

``make flow-ci`` passes on this placement: both checks pass and both self-tests
find every planted fault. The early sign-off with the timing modes and the
layout's files included (``signoff/ztc.toml``, ``signoff/timing.toml`` and
``signoff/layout.toml``) passed lock, placement (taps), exceptions,
constrained and sdc on place-1's DEF.
