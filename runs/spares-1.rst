Spare cells and metal revision in the layout (spares-1)
=======================================================

Trials of the spare islands and the revision's tie pairs, each a full layout
to the routed DEF in a scratch folder, judged at the tree and global route and
then by ``make check-spares`` and some sign-off checks. Cell counts are the
routed DEF's instances less fill, taps and decaps; hold cells are the
``hold*`` instances. None of these runs is a sign-off.

========= ========================================= ============================================
run       layout                                    result
========= ========================================= ============================================
s1        7 x 5 islands of 22 cells made before     islands moved up to 20 um in legalization
          detailed placement and legalized with     (x2y4 from (82.7, 129.0) to (82.8, 109.1)
          the logic; release 1.1's RTL              um); spares check fails: 2,843 logic cells
                                                    over 25 um from every island, the farthest
                                                    35.3 um; 65,215 cells, 2,678 hold cells
s2        islands fixed on legal sites after the    spares check passes; 66,296 cells, over the
          power grid, before global placement       66,000 of the goal; 3,110 hold cells (1,768
                                                    after the tree, 1,342 at global route)
r11       release 1.1 rebuilt at 1ab9662 beside     1,315 hold buffers after the tree, as in its
          other runs, for the recovery report       record
s3        s2 with the metal revision RTL            64,684 cells, 2,643 hold cells; spares check
                                                    passes, farthest cell 24.2 um; the revision
                                                    pairs were pulled apart by legalization
s4        revision pairs set side by side after     64,965 cells, 2,454 hold cells; spares check
          legalization (901e0b2)                    passes, farthest cell 24.1 um
                                                    (``load_slew10316`` at (127.1, 143.0) um)
sub4      sign-off checks on s4                     structure, placement, equiv, rtl,
                                                    electrical, slack pass
s5        8 x 5 islands (383dde5)                   880 spares (1.36%); farthest cell 22.7 um
                                                    (``output1164`` at (138.7, 2.3) um); 64,942
                                                    cells, 2,562 hold cells
eco-sub   trial ECO 1 on s4, with lock, design,     all pass but frozen, which failed on the
          bench, structure, equiv, rtl, frozen      wire layers (below); base layers, pins, pin
                                                    order and outline unchanged; 38 nets
                                                    rerouted
========= ========================================= ============================================

Islands before or after placement
---------------------------------

Made just ahead of detailed placement (s1), an island lands in a region that
global placement has already filled, mostly the lanes, and the legalizer
spreads its 22 cells to the nearest free sites, up to 20 um away. Made after
the power grid on legal sites and fixed (s2 on), the islands stay on their
grid points and placement flows round them.

Hold cells of s2
----------------

s2 had 687 more hold cells than release 1.1. The recovery report of its tree
against r11 shows a different tree, not the spares: the registers' clock
arrival spread 85.1 ps at SS against 73.6 ps, and before the repair 1,053 data
ends at FF held under 10 ps of hold slack against 720. The same scripts on the
revision RTL (s3, s4, s5), whose placement differs only a little, gave 2,454
to 2,643. The spare flops add 70 or 80 sinks to the ungated leaves; no trial
showed them on a hold path, since their D, SI and SE are tied.

Grid
----

On 7 x 5 islands the farthest logic cell lay 24.1 um from a complete island,
at the north edge between the metadata SRAM's halo and the next island east,
where the island of that column had moved west off the SRAM. An 8 x 5 grid
brings that to 22.7 um for 110 more cells, and the grid stays regular where
no macro stands.

Frozen layers
-------------

The trial's configuration first named M1 to M7, the layers that the change
may use, under ``layers``. The sign-off keeps the layers named there, so it
reported each one as changed. The configuration now names the grid's layers
V7 to M9, which the change must leave alone. The check counted one removed
cell while the component lists of the two DEFs are equal (459,674 each); the
only cell left with an open output by the change is bit 0's TIELO, which is
one reading of that figure, not verified.
