Wire estimates
==============

In the first full pass (commit 84a81d2) setup read +0.1 ps at the clock tree stage on
placement estimates, -149.1 ps at global route and -154.8 ps after extraction, so every repair
ahead of routing worked on delays that were too short. Three causes were found.

Layer mix
---------

The routed database of that pass was read net by net (lengths per layer along each wire,
flow's own count):

.. list-table::
   :header-rows: 1

   * - nets
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - routed / half-perimeter
   * - 90,521 signal
     - 17%
     - 35%
     - 24%
     - 9%
     - 15%
     - 1%
     - 703,000 / 616,000 um (1.14)
   * - 1,053 clock
     - 28%
     - 37%
     - 18%
     - 12%
     - 4%
     - 0%
     - 28,400 / 18,200 um

With the platform's layer values, that mix gives 28.7 ohm/um and 0.172 fF/um for signals and
33.0 ohm/um and 0.172 fF/um for the clock. Signal estimates now take the mix scaled by the
1.14 detour (32.7 ohm/um and 0.196 fF/um, flow/scripts/load.tcl) and the clock the mix itself
(flow/config.mk), where the clock tree had been built for M5's 19.3 ohm/um. The platform's
signal figure of 32.3 ohm/um and 0.173 fF/um was close, so the layer RC alone did not explain
the gap.

Repair order at global route
----------------------------

The global route stage repaired setup from -81.0 to -19.1 ps on the global routes and only then
opened the router's incremental round, which tracks the changes made after it opens. The stage
ended at -149.1 ps on the new routes. The round now opens before repair. In the closure build
the stage read -106.7 ps before repair, -0.5 ps after it and -10.9 ps on the routes of the
incremental round::

    0* | ... | -106.674 |   -37015.0 |    -5740.2 |    274 | u_outlier.g_lane\[0\].u_add.stage_small\[0\]
    final | ... | -0.501 | ... |      1 | u_outlier.g_lane\[0\].u_add.stage_small\[0\]
    worst slack max -10.9

The placement estimates still read short: -9.3 ps at the clock tree stage against -106.7 ps on
the global routes before repair, so the aim of 30 ps between the stages is missed there.

Chains of delay cells
---------------------

The clock tree's balancing cells stand in chains at one spot until legalization spreads them,
which lengthens their wires (runs/clock_tree.rst).
