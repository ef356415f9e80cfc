Detailed routing of the closure build
=====================================

The closure build of commit 27a6175 was rebuilt from an empty build folder on 8 threads to
global route (no overflow, setup -16.5 ps, hold +1.8 ps, runs/wire_estimates.rst) and then
routed in detail on 12 threads. Violations after each iteration of the router::

    iteration   0      1     2     3     4     5    6    7    8    9   10   11   12   13   14
    violations  33115  8019  7091  1892  1355  1087 885  768  664  662  530  470  444  414  351

    iteration   15   16   17    18   19   20   21   22
    violations  344  314  1027  749  486  438  377  438

The run was cut off by the end of the session in its 23rd iteration; it was not converging and
no routed database was kept.

The first full pass, on the older floorplan, had 27,679 after the first iteration and 85 after
the fourth. From the tenth iteration on, every violation lay in one spot of about 20 x 20 um
(x 150 to 170 um, y 70 to 90 um), mostly end-of-line keep-outs and shorts on M2 to M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Short                0     42      3     31      1     22      2      5      0      1
    eolKeepOut           0     99      0     61      0     63      0     12      0      9

Cause
-----

The spot is the upper right corner of the drain's fence (x 130.0 to 162.8 um, y 2.2 to
88.2 um), beside the first column of accumulator banks. Cell area and connected pins in 5 um
bins, from the global route database (flow's own count):

.. list-table::
   :header-rows: 1

   * - bin (x, y, um)
     - global placement
     - detailed placement
     - global route
   * - 155, 75
     - 193%, 1,383 pins
     - 100%, 509 pins
     - 101%, 501 pins
   * - 155, 80
     - 122%, 1,048 pins
     - 98%, 785 pins
     - 95%, 726 pins
   * - 150, 75
     - 46%, 355 pins
     - 72%, 626 pins
     - 78%, 657 pins
   * - typical bin of the lower band
     - 45 to 55%, about 420 pins
     - 45 to 55%, about 420 pins
     - 45 to 55%, about 420 pins

Of the 1,291 cells in x 150 to 162 um and y 70 to 85 um, 1,263 belong to the fence's group
(the drain's adder rows, their fan-in cones and the repair buffers that joined them). The fence
draws its cells in by giving each its rank in x and its rank in y, spread over the box. Cells
that the free placement had left along a diagonal keep both high ranks together, so the
corner nearest the accumulator banks received far more than its share, and legalization
packed it to 100%. The box as a whole holds 988 um2 of the fence's 2,820 um2.

Trials
------

Spreading the fence's cells in strips of equal count (ranked in y, then spread in x within
each strip) gave an even density at detailed placement (no 5 um bin above 61%, at most 461
pins), but setup at detailed placement fell from -18.1 to -75.0 ps, on the outlier adders and
not on the drain. Its clock tree stage then diverged: the leaf balancing measured a fine delay
cell at 75.2 ps in its third pass, and the latest leaf moved later with every pass (632 to
827 ps). The trial was stopped at the clock tree stage and is not committed.

Fix: a density limit inside the fence
-------------------------------------

flow/scripts/fence.tcl now caps the fence bin by bin (DRAIN_FENCE_BIN_UM = 5 um,
DRAIN_FENCE_DENSITY = 55%, below the placement density of 60%, since the clock tree and repair
add buffers there later). The drain's cells are drawn in by rank as before; each bin then keeps
the cells nearest its centre up to the limit, the rest go to the nearest bin with room, and the
cells of each bin are spread over it by their ranks in x and y. The logic that the placement of
the rest leaves inside the box (2,457 cells) now joins the fence in global placement, spread
under the same limit around the drain's held cells, where before it joined at legalization and
stayed packed. Cells stand wholly inside the box: a repair buffer joined by its centre that
stood 0.4 um out of the fence's left edge, beside the activation banks, stopped legalization of
the whole group (DPL-0017, found on a database written at the failure); such cells are now moved
just inside before each legalization.

Trials on the way, all judged at placement on the same synthesis and floorplan (build of the
working tree on 8 threads; 5 um bins of cell area and connected signal pins, flow's own count
with a script outside the repository):

.. list-table::
   :header-rows: 1

   * - fence spreading
     - fullest 5 um bin, global placement
     - fullest 5 um bin, detailed placement
     - setup at detailed placement
   * - ranks only (build of 27a6175)
     - 193%, 1,383 pins
     - 100%, 509 pins
     - -18.1 ps
   * - 45% cap, 5 um bins, no spreading inside a bin
     - 93%, 700 pins
     - 87%, 646 pins
     - -27.8 ps
   * - 55% cap with the rest's cells joined, 5 um bins, no spreading inside a bin
     - 123%, 844 pins
     - 93%, 579 pins
     - -43.2 ps
   * - 55% cap, 2.5 um bins
     - 71% (no fence bin in the top ten)
     - legalization failed (DPL-0017)
     - not reached
   * - 55% cap, 5 um bins, spread inside each bin, cells held inside the box
     - 69% (no fence bin in the top ten)
     - 74%, at most 522 pins, none in the fence's corner
     - -63.1 ps

The caps without spreading inside a bin left the cells where the ranks had put them, in the
bin's corner nearest the diagonal, so a 5 um window across four capped bins still held 87 to
123%. The last row is the one taken on. Its setup at detailed placement is worse: the worst
path is not in the fence but on u_ingress.slice[0], a select that the repair left behind a
chain of five buffers (fanout 8 to 10 each), and repair_timing stopped at -59.3 ps with 188
endpoints, against 0 ps on the run with 2.5 um bins. The clock tree and global route stages
repair setup again on their own wires; their figures are in runs/clock_tree.rst and
runs/wire_estimates.rst.

Detailed routing of the build of commit 4587a2c
-----------------------------------------------

The same router settings (12 threads, up to 64 iterations) on the global route database of
that build (no overflow, runs/wire_estimates.rst) converged to no violation in 27 iterations
and 52 minutes, at 36.5 GB peak. Violations after each iteration::

    iteration   0      1     2     3    4    5    6   7   8   9   10  11  12  13
    violations  29259  5361  4699  690  278  174  99  73  71  71  53  52  52  10

    iteration   14  15  16  17  18  19  20  21  22  23  24  25  26
    violations  10  10  2   4   4   2   2   2   2   2   2   2   0

The stage's own report on global route estimates after routing: setup -0.3 ps (TNS -0.4 ps)
and hold -6.0 ps; the repair round on extracted wires (5_3_eco) follows.
