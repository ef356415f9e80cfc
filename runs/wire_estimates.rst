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

The global route stage repaired setup from -81.0 to -19.1 ps on the global routes and then
opened the router's incremental round, which only tracks changes made after it opens. The
repaired nets were routed again only where legalization moved a cell, and the stage ended at
-149.1 ps. The round now opens before repair.

Chains of delay cells
---------------------

The clock tree's balancing cells stand in chains at one spot until legalization spreads them,
which lengthens their wires (runs/clock_tree.rst).
