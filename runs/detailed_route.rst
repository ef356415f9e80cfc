Detailed routing of the closure build
=====================================

The closure build of commit 27a6175 was rebuilt from an empty build folder on 8 threads to
global route (no overflow, setup -16.5 ps, hold +1.8 ps, runs/wire_estimates.rst) and then
routed in detail on 12 threads. Violations after each iteration of the router::

    iteration   0      1     2     3     4     5    6    7    8    9   10   11   12   13   14
    violations  33115  8019  7091  1892  1355  1087 885  768  664  662  530  470  444  414  351

    iteration   15   16   17    18   19   20   21
    violations  344  314  1027  749  486  438  377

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
