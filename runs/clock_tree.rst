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
