Clock tree closure
==================

The routed tree of the first full pass (commit 84a81d2) had a flop skew of 138.5 ps at SS and
118.9 ps at FF, accumulator banks 2 and 3 clocked 76 to 78 ps after the flops' mean, and
118.9 ps of clock-pin slew at TT on 20 flops. Repair then needed 6,189 hold buffers at the tree
stage. The tree builder balances its own sinks (the clock gate clones and clusters of ungated
flops), but a clone adds its own delay below the tree and leaves far from the root come late:
at the tree stage of this build, before any balancing, the leaves' mean arrivals at SS spread
from 338.9 to 486.2 ps. The tree was also built for M5's 19 ohm/um, where the routed clock
wires average 33 ohm/um (runs/wire_estimates.rst).

Fix
---

- Clock wires are estimated with the routed mix, 33.0 ohm/um and 0.172 fF/um.
- Clones take ICGx4 in place of ICGx3, for the clock-pin slew.
- Leaf balancing (flow/scripts/clock_balance.tcl): each leaf, a net that drives flops, whose
  mean arrival at SS lies behind the latest leaf gets BUFx2 delay cells ahead of its driver, as
  many as its lag is worth. The delay of one cell is measured on the leaves of the pass before
  (35 ps assumed, then 13.7 and 18.5 ps measured). SRAM clock buffers are moved one level up
  the tree or get delay cells until they are within a cell of the flops' mean.
- The constraints are read again after balancing, since port delays count from the register
  nearest the mean.
- At global route the SE pins of the clones, which repair leaves alone, are split into groups of
  five within 20 um behind buffers of their own (the worst had 439 ps of slew).
- Legalization after the tree spreads the chains of delay cells, and their delay grows with
  their wires: on the global route database the latest leaf's nine cells gave 209 ps where they
  gave 173 ps at the tree stage. The repair round on the routed database therefore trims the
  leaves on extracted wires first (flow/scripts/clock_trim.tcl): a leaf more than 20 ps off the
  leaves' mean loses or gains whole delay cells.

Balancing passes at the tree stage::

    clock balance pass 1: flops mean 420.1 ps, leaves from 338.9 to 486.2 ps, 35.0 ps a cell, 882 changes
    clock balance pass 2: flops mean 445.8 ps, leaves from 402.0 to 493.2 ps, 13.7 ps a cell, 930 changes
    clock balance pass 3: flops mean 510.0 ps, leaves from 474.9 to 531.7 ps, 18.4 ps a cell, 912 changes
    clock balance pass 4: flops mean 532.2 ps, leaves from 522.1 to 541.2 ps, 18.5 ps a cell, 400 changes
    clock balance pass 5: flops mean 540.5 ps, leaves from 531.9 to 550.4 ps, 18.5 ps a cell, 540 changes
    clock balance pass 6: flops mean 550.7 ps, leaves from 541.2 to 559.6 ps, 18.5 ps a cell, 393 changes
    clock balance: 7499 delay cells, 0 SRAM clock buffers moved up

Passes 5 and 6 added 933 cells without narrowing the leaves' spread, because a cell that
overshoots makes a new latest leaf. A stop once the spread is within one cell would have saved
them; it was not made, to keep the tree of this build.

Coarse delay cells (commit 27a6175)
-----------------------------------

Leaf balancing now takes HB4xp67 where a leaf's lag is worth one and BUFx2 for the rest, with
counts rounded down. The clock tree stage of that commit's build (8 threads, placement-estimated
wires) gave, from its log and the own skew report::

    clock balance pass 1: flops mean 420.1 ps, leaves from 338.9 to 486.2 ps, 50.0 ps a coarse cell, 18.0 ps a fine cell, 880 changes
    clock balance pass 6: flops mean 576.4 ps, leaves from 566.8 to 585.2 ps, 70.3 ps a coarse cell, 18.5 ps a fine cell, 4 changes
    clock balance: 5735 delay cells (1056 HB4xp67_ASAP7_75t_L, 4679 BUFx2_ASAP7_75t_L), 2 SRAM clock buffers moved up
    corner sinks   count    min ps   mean ps    max ps   skew ps
    slow   flops   14470     562.2     578.9     605.0      42.8
    fast   flops   14470     325.1     352.1     374.4      49.3

Flop skew is 42.8 ps at SS and 49.3 ps at FF, both within the 62.5 ps of the specification
(79.6 ps at FF before); every SRAM clock pin lies within 18.2 ps of the flops' mean. Setup is
-17.7 ps (TNS -37.8 ps) and hold -0.2 ps after repair, which inserted 9,581 hold buffers against
7,989 before, so the hold buffer count did not fall. The latest leaf still moved from 486.2 to
585.2 ps over the passes. Delay cells fell from 7,499 to 5,735. Global route, detailed routing,
extraction and sign-off of this build have not been run to the end, so whether routing now
converges is not known.

Balancing toward a fixed target, with cells taken out again
-----------------------------------------------------------

On the placement with the fence's density limit (runs/detailed_route.rst), the balancing of
commit 27a6175 did not converge: the latest leaf moved from 516.7 to 736.4, 866.0 and 995.7 ps
over four passes, and the flops' mean with it (417.8 to 834.2 ps). A leaf whose cells added
far more than the average (a weak HB4xp67 ahead of a strong driver) overshot the latest leaf,
and every other leaf was then moved up to it.

flow/scripts/clock_balance.tcl now:

- balances toward the latest leaf of the first pass, which takes no cells and moves only as
  the tree above it moves;
- takes cells out, next to the driver first, from a leaf that comes out later than the target
  by more than a fine cell, as many as the overshoot is worth;
- counts each leaf's cells with the delay that its own cells added in the pass before, with
  the common move of the tree (the target's) taken out of each measurement;
- holds each measured cell delay within 0.75 and 2 times the configured one;
- balances the SRAMs against the target, where the flops end, with cells ahead of each SRAM's
  own buffer, and moves a buffer up the tree once at most;
- assumes 70 ps for an HB4xp67 (CTS_DELAY_PS; measured 70.3 and 72.1 ps in two builds) and
  runs 8 passes.

Variants tried on the way, each a clock tree stage on the same placement, that did not hold:

.. list-table::
   :header-rows: 1

   * - variant
     - result
   * - SRAM cells at the SRAM's own pin, in place of ahead of its buffer, with the old balancing
     - same divergence (737.4 ps latest leaf in pass 2); stopped
   * - fixed target, one cell taken out a pass, measured cell delay unbounded
     - leaves 431.0 to 644.3 ps after six passes: the fine cell was measured at 5 ps in one pass,
       so the next put in several times too many, and SRAM buffers were moved up 69 times, each
       move hanging a buffer and its wire on a net above other leaves
   * - as now, but SRAM cells at the SRAM's pin
     - leaves 493.8 to 546.6 ps, flop skew 63.9 ps at SS and 52.2 ps at FF, but the SRAMs went
       from -113 to -66 ps of the target to +39 to +176 ps in one pass (one HB4xp67 driving the
       25 fF pin) and ended 78 to 109 ps early
   * - as now, with the target raised to a fine cell below a late leaf that has no cell to lose
     - ran away: the target rose from 508.5 to 748.1 ps over five passes, and 8,680 cells went in
   * - with set_dont_touch on the SRAMs' delay cells after global_connect
     - the next repair_design stopped on EST-0104 (inconsistent parasitics state), twice

Balancing passes of this build::

    clock balance pass 1: flops mean 417.8 ps, leaves from 351.7 to 516.7 ps, target 516.7 ps, SRAMs -113.4 to -65.7 ps of it, 70.0 ps a coarse cell, 18.0 ps a fine cell, 929 changes, 0 cells taken out
    clock balance pass 2: flops mean 485.9 ps, leaves from 441.8 to 607.8 ps, target 509.7 ps, SRAMs -37.3 to +4.0 ps of it, 75.3 ps a coarse cell, 17.2 ps a fine cell, 591 changes, 3 cells taken out
    clock balance pass 3: flops mean 496.8 ps, leaves from 476.8 to 546.6 ps, target 508.5 ps, SRAMs -21.9 to +5.1 ps of it, 75.3 ps a coarse cell, 13.5 ps a fine cell, 473 changes, 0 cells taken out
    clock balance pass 4: flops mean 512.4 ps, leaves from 493.8 to 555.6 ps, target 507.5 ps, SRAMs -8.7 to +6.2 ps of it, 75.3 ps a coarse cell, 18.9 ps a fine cell, 156 changes, 163 cells taken out
    clock balance pass 5: flops mean 508.8 ps, leaves from 493.8 to 546.6 ps, target 507.5 ps, SRAMs -8.7 to +6.2 ps of it, 75.3 ps a coarse cell, 18.6 ps a fine cell, 1 changes, 1 cells taken out
    clock balance pass 6: flops mean 508.8 ps, leaves from 493.8 to 546.6 ps, target 507.5 ps, SRAMs -8.7 to +6.2 ps of it, 75.3 ps a coarse cell, 18.6 ps a fine cell, 0 changes, 0 cells taken out
    clock balance: 2943 delay cells inserted (870 HB4xp67_ASAP7_75t_L, 2073 BUFx2_ASAP7_75t_L), 167 taken out again, 0 SRAM clock buffers moved up

The own skew report at the end of the stage (placement-estimated wires, after repair and
legalization)::

    corner sinks   count    min ps   mean ps    max ps   skew ps
    slow   flops   14470     483.4     508.5     547.3      63.9
    slow   srams      16     496.3     504.5     513.1      16.8
    fast   flops   14470     286.1     312.0     338.2      52.2
    fast   srams      16     300.2     309.7     322.7      22.5

Every SRAM clock pin lies within 12.3 ps of the flops' mean at SS. The flop skew is 63.9 ps at
SS, 1.4 ps over the specification's 62.5 ps: one leaf at 546.6 ps, 39 ps behind the target,
has no delay cell to lose, so its own path from the root is late. Setup is -15.0 ps (TNS
-76.4 ps) and hold -2.4 ps after repair with 8,654 hold buffers; 2,776 delay cells stay in the
tree (870 HB4xp67 and 2,073 BUFx2 inserted, 167 taken out), against 5,735 in the build of
commit 27a6175.

runs/final_clock.png (make clock-image IMAGE_STAGE=final) draws the tree of the final database
of the build of b341c14 at SS on extracted wires: 14,486 sinks from 405.9 to 473.8 ps (flop
skew 67.9 ps at SS, 46.2 ps at FF in the stage's own report). The latest sinks (red) are two
clusters of flops in the upper left of the core, each drawn with long straight lines from its
driver; whether they are the leaf found late of itself at the clock tree stage was not checked.
runs/final.png (make image IMAGE_STAGE=final) is the routed layout of the same database; its
drawing puts the M8 and M9 mesh over the core, so it shows the outline, the notch and the 16
macros, not the cells.
