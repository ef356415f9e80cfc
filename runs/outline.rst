Outline at RTL freeze
=====================

The outline is derived from the synthesis netlist of the frozen RTL (commit 03e042f), as built
by ``make synth`` (build/flow/1_synth_stat.txt)::

    Chip area for module '\yucay_gemv': 21334.564580

The requirements fix the outline as the die: an L whose bounding box is 3:2, with a notch of 40%
of the box's width by 45% of its height at the top right. The first derivation made the core box
3:2 and put the margin outside it, so the die was 275.67 x 185.22 um (1.488) and its notch 39.4%
by 44.0% of the die box. The outline was derived again with the die box at 3:2.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesis area, standard cells and macros
     - 21,334.56 um2
   * - of which 16 macros of 16.72 x 42 um
     - 11,235.84 um2
   * - area at 53% starting utilization
     - 40,254 um2
   * - core height, 1.23 h^2 = 40,254 um2, on pairs of rows
     - 180.90 um
   * - die box, H = 180.90 + 2 x 2.16 um and W = 1.5 H on whole sites
     - 277.83 x 185.22 um, 51,460 um2, ratio 1.500
   * - notch, 0.4 W on sites and 0.45 H on rows
     - 111.13 x 83.43 um (40.0% x 45.04%)
   * - core L, the die L inset by 2.16 um
     - 40,206 um2
   * - starting utilization of the frozen cell area
     - 53.06%

The floorplan stage prints the same figures::

    outline: die 277.830 x 185.220 um, notch 111.132 x 83.430 um, core L of 40206 um2 at 53.06%

The floorplan check (``make check-floorplan``) holds the die box's ratio to 1.5 and the notch's
shares of the die box to 0.40 and 0.45, each within 0.005, and the core to the die L inset by
the margin. Run on the placed database of the first full pass (commit 84a81d2), it failed on the
old outline::

    FAIL: die box 275.67 by 185.22 um is not 1.5 to 1
    FAIL: notch is 0.394 of the die's width
    FAIL: notch is 0.440 of the die's height
    floorplan check: 3 failures in build/flow/3_2_detail_place.odb

The standard-cell area is a fixed setting of the flow from here on (``CELL_AREA_UM2`` =
10,098.72 um2), so that later changes keep the outline. Pins, macros, the power grid and the bump
sources are placed by query from the outline, so the new outline needed no other change.
