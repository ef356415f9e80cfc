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

Detours between the macro columns
---------------------------------

The closure build of commit 27a6175 read -17.7 ps at the clock tree stage and -107.3 ps on the
global routes before repair, a gap of 90 ps again. Its worst path on the global routes ends at
accumulator bank 3's write data (``u_acc_banks.g_bank[3].pin_data[8]``) and starts at outlier
adder 1. Reported on the clock tree database, once with placement estimates and once after a
plain global route with the stage's layer settings, the path differs almost only in the two
repeater nets that carry the sum down between the accumulator columns to the four banks' write
muxes::

    placement   wire1168/Y  cap 23.1 fF   wire1167/A  slew  57.6 ps  wire delay 16.4 ps
    global      wire1168/Y  cap 38.8 fF   wire1167/A  slew 237.9 ps  wire delay 78.2 ps
    slack       +28.2 ps (placement)   -113.9 ps (global route)

.. list-table::
   :header-rows: 1

   * - net
     - pins
     - half-perimeter
     - global route
     - by layer
   * - ``net1167`` (wire1168 to wire1167 and three banks)
     - 5
     - 94.4 um
     - 233.7 um
     - M3 79.8, M5 63.8, M4 46.7, M6 34.2, M2 9.1 um
   * - ``net1166`` (ahead of wire1168)
     - 3
     - 41.2 um
     - 124.8 um
     - M6 46.7, M3 38.2, M5 30.2, M4 5.7, M2 4.0 um

Nets of a few pins inside the accumulator group run 2.5 to 3 times their half-perimeter,
because M2 to M4 are blocked over the macros and their wires climb to M5 and M6 and come down
through the 10 um channels on M3. The placement estimate scales every net by the design's mean
detour of 1.14 and so cannot see them. The next step, not yet tried, is to repair at the clock
tree stage on global routes (a global route ahead of the stage's repair, with estimates from
it), so that the stage and global route read the same wires. Until then the 30 ps aim stays
missed, and the repair at global route and on the extracted wires (5_3_eco) carries the load.

The build of commit 4587a2c (fence capped per bin, runs/detailed_route.rst) read -15.0 ps at the
clock tree stage and -55.0 ps on the global routes after their slew repair and before setup
repair, a gap of 40 ps, with the worst endpoint at global route in the drain's quarter
registers (``u_drain.g_quarter[2].quarter[13]``). The stage's setup repair then reached
+0.03 ps; after the incremental route the stage reported -0.03 ps setup (TNS -0.0 ns) and
-6.1 ps hold, with no overflow (26.0% of the routing resources used). The 30 ps aim stays
missed by 10 ps on this build.
