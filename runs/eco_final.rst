Second repair round on the final routing (5_4_eco)
===================================================

The first repair round (5_3_eco, flow/scripts/eco.tcl) repairs on the extraction of the first
detailed route and then routes the whole design again. On the closure build of commit b341c14
its repair reached +0.35 ps setup and +5.1 ps hold, and the new routing gave -17.0 ps setup on
8 endpoints, -3.1 ps hold at FF on 4, 19 pins over the 320 ps slew limit at SS and 65.4 ps of
clock-pin slew at TT on 4 pins; the own clock check read a flop skew of 67.9 ps at SS against
62.5 ps (runs/signoff_closure_run.txt). The second round (flow/scripts/eco_final.tcl, with
flow/scripts/clock_fix.tcl) starts from that routed database and its extraction.

Clock
-----

The leaves at SS on the extracted final database of b341c14 (920 leaf nets, read by an ad-hoc
STA session on final.odb and final.spef):

- latest: ``clkbuf_leaf_47``, ``_42`` and ``_46`` at means of 470.9, 472.7 and 467.1 ps against
  the leaves' mean of 433.1 ps. None has a delay cell of its own: their lag is the chain of two
  HB4xp67 and one BUFx2 (157 ps) above their parent ``clkbuf_4_5__f_core_clk_regs``, which they
  share with that parent's other loads. The first round's trim removes only cells just ahead of
  a leaf, so it left them.
- earliest: the capture gates of activation banks 2 and 3 at 406.3 and 407.0 ps.
- clock-pin slew: ``clkbuf_leaf_11`` drives 20 flops in two groups, 14 within 8 um of it and 6
  some 34 to 37 um away (one group of ``response_word`` flops); the far group had 65.4 ps at TT.

The round therefore

1. gives the flops further than CLOCK_SPLIT_UM (25 um) from their leaf buffer a buffer of the
   same cell at their centre, driven from the leaf buffer's input net (17 leaves split; 8 leaves
   driven by clock gates have such flops too and are listed in the log, not split);
2. hangs a leaf that is later than the mean by more than CLOCK_TRIM_PS, and has no delay cell of
   its own, from its parent's input net when its lag is at least three quarters of the parent
   buffer's delay (leaves 46, 47 and 42, +39.4 to +45.0 ps, above ``clkbuf_4_5__f``, 35.7 ps);
3. trims the leaves again as the first round does (1 delay cell removed, 8 added). The first
   round's trim cells and nets are renamed ``clock_trim_first_*`` ahead of extraction, since the
   trim numbers its cells from 1 again (the first trial stopped on the duplicate net name).

Data
----

Slew and capacitance are repaired with a margin of ECO_SLEW_MARGIN (15%), setup with
ECO_SETUP_MARGIN_PS (20 ps) and hold with ECO_FINAL_HOLD_MARGIN_PS (10 ps), since the whole
design is routed again afterwards and that moved the first round's worst setup path by 17 ps and
its hold by 8 ps. On the database of b341c14 (stage log of the build of commit b98f15d):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extracted, before the round
     - setup -17.0 ps (TNS -46.5 ps), hold -3.1 ps
   * - electrical repair
     - 168 slew misses under the margin; 260 buffers in 151 nets, 24 cells resized
   * - setup repair
     - +20.0 ps; 153 cells resized (81 by threshold voltage), 14 buffers
   * - hold repair
     - 295 endpoints under the margin; 49 hold buffers, +10.0 ps
   * - nets changed by the round
     - 1,474

Routing
-------

Routing only the changed nets was tried twice on the build of b341c14 (ad-hoc runs of the
stage, 12 router threads):

- with the guides of all nets kept, track assignment took every net (448,297 vertical and
  332,523 horizontal wires), and the first iteration counted 1,389,158 violations at 30%, at
  42 GB; it was stopped;
- with the guides of the 98,071 nets that kept their wires cleared, track assignment took only
  the changed nets (4,472 and 3,502 wires), but the first iteration still counted 1,389,239
  violations at 30% and 3,053,002 at 90%, at 43 GB; it was stopped.

The violations thus lie in the kept routes as this version's router reads them back, not in
the new wires. The cause was found after the round's third build, with two ad-hoc sessions on
its 5_4_eco.odb that each took the wires of 50 signal nets away and ran one iteration of
detailed routing on 12 threads: read from disk and routed at once, the router counted 57
violations at 30% of its first iteration; with ``extract_parasitics`` run first in the same
session, as both repair rounds do, it counted 1,423,767 at 30%. Extraction in the routing
session is what breaks the kept routes for the router; an extraction in a session of its own,
read back as SPEF, should let the rounds route only their changed nets (not yet tried). The same was seen in the first round's incremental
trial (commit c3b871a) and in the ECO's layout stage (runs/eco.rst). The round therefore takes
every signal wire away and routes the whole design again from its guides, as the first round
does.

First build of the round (commit b98f15d)
-----------------------------------------

The round's first version hung the three late leaves past their parent, split 17 leaves with a
bar of 25 um and new buffers at the far flops' centre, trimmed at the first round's 20 ps, and
repaired hold with 10 ps of margin. Its stage log read, after the edits and repair: setup
+20.0 ps, hold +10.0 ps, 1,474 nets changed. After the new routing (0 violations) and
``signoff run --only slack,electrical,clocks`` on its final database (not recorded):

.. list-table::
   :header-rows: 1

   * - item
     - b341c14 (first round only)
     - b98f15d (both rounds)
   * - setup, func, SS
     - -17.0 ps on 8 endpoints
     - -26.8 ps on 85 endpoints (TNS -585.8 ps)
   * - hold, FF
     - -3.1 ps on 4 endpoints
     - -3.8 ps on 1 endpoint (activation bank 1's wd_in[36])
   * - pins over the slew limit at SS
     - 19 (worst 338 ps)
     - none
   * - clock-pin slew at TT
     - 65.4 ps on 4 pins
     - within 60 ps
   * - flop skew at SS, own clock check's figure
     - 67.9 ps
     - 101.5 ps (412.5 to 514.0 ps)

Slew and clock-pin slew were closed. The flop skew grew: the three raised leaves came out 16 to
22 ps later than before, since the net above their parent is driven by a BUFx2 delay cell,
which then drove four BUFx12 inputs over long wires, and the split buffers at the far flops'
centre hung long wires on their leaves' input nets, driven by delay cells too (the latest,
``clock_split_14``, 514.0 ps with one flop). The worst setup path ran from such a late leaf
(launch at 493.0 ps) to an early one. The second version (commits 005f430 to 61e1309) replaces
the raise by the parent trim, stands the split buffer halfway, splits only beyond 30 um, trims
to 12 ps and gives the SRAM clock pins 10 ps more hold margin during the repair.

Second build of the round (commit 61e1309)
------------------------------------------

The parent trim took the BUFx2 out above ``clkbuf_4_5__f_core_clk_regs`` (its three leaves
+37.3 ps on average), 7 leaves were split, and the leaf trim at 12 ps removed 102 delay cells and
added 185; the stage estimated the flop skew at 51.8 ps (418.2 to 470.0 ps) with the edited nets
on placement estimates. Repair reached +20.1 ps setup and +10.0 ps hold (945 endpoints under
the margins). After the new routing (0 violations) the stage's own report gave -12.0 ps setup,
TNS -200.2 ps, +5.8 ps hold, and a flop skew of 73.5 ps at SS (417.1 to 490.5 ps).

A whole sign-off run was started on it and stopped after 16 checks, since the next build's
script removed the final database under it; so it is not recorded. Its finished checks: lock,
size, placement, structure, design, bench, grid, macros, crossings, equiv, coverage,
parasitics, corners and lvs passed; electrical and slack failed only where pending rows no
longer fail (slew and hold: no pin over the slew limit and no hold miss at any corner), and on
setup at SS in func: -12.0 ps on 35 endpoints, TNS -200.2 ps, from
``u_outlier.g_queue[6].u_queue.read_pointer[1]`` launched at 490.5 ps by ``clkbuf_leaf_47`` to an
accumulator bank's address register.

The three latest leaves were later still (483.5 to 487.7 ps): with the BUFx2 gone, the HB4xp67
before it drove the wire to their parent. The third version (commit 042b419) keeps such
drivers: a late parent or leaf has the nearest HB4xp67 above it swapped for a BUFx2 when the
measured saving less a trim cell's delay is at most its lag and half a trim cell, a trim cell
just ahead goes only where no HB4xp67 drives it, and early flops that share a net with clock
buffers get trim cells of their own rather than ahead of the driver, which would delay the
leaves below it too (a trial of the third version without that rule brought
``u_dense_scale.row[0]``, on the parent's own net, to 384.6 ps).

Results (commit 042b419)
------------------------

Stage log of the round on the database of b341c14's first round: flop skew 67.9 ps at SS
before (405.9 to 473.8 ps on the extraction); the parent trim swapped ``clock_delay_4744187``
above ``clkbuf_4_5__f_core_clk_regs`` for a BUFx2 (45.0 ps saved, its three leaves +37.3 ps on
average); 7 leaves split; the leaf trim took out 104 trim cells, left 22 late leaves that have an
HB4xp67 just ahead, and added 185 trim cells ahead of early leaves; flop skew estimated at
47.8 ps (418.2 to 466.1 ps). Repair reached +20.1 ps setup and +10.0 ps hold. The new routing
ended with no violation. The final stage's report: setup +5.8 ps, TNS 0, hold +4.9 ps.

.. list-table::
   :header-rows: 1

   * - item
     - b341c14 (first round only)
     - 042b419 (both rounds)
   * - setup, func, SS (sign-off)
     - -17.0 ps on 8 endpoints
     - +5.8 ps
   * - hold, worst corner (sign-off)
     - -3.1 ps at FF on 4 endpoints
     - +4.9 ps
   * - pins over the slew limit (sign-off)
     - 19 at SS, worst 338 ps
     - none
   * - clock-pin slew at TT (sign-off clocks)
     - 65.4 ps on 4 pins
     - within 60 ps
   * - flop skew at SS / FF (own clock check)
     - 67.9 / 46.2 ps
     - 47.9 / 45.2 ps
   * - SRAM clock pins from the flops' mean (own clock check)
     - within 26.2 ps spread
     - -14.3 to +12.1 ps at SS, within 26.4 ps

The sign-off figures are those of the whole run recorded in runs/signoff.csv
(runs/signoff_closure_run.txt, worst paths in runs/worst_paths.txt), which ended SIGNOFF PASS
with 29 checks passed; make own-checks passed on the same final database. The whole run before it on the same database (not kept)
failed only on four pending rows that no longer failed (setup, hold, slew and clock-pin slew,
and the clock check's fault entry), which were removed.

Not done or not met: routing only the changed nets (see Routing); the build is of two
commits (stages through the first round from b341c14); the placement of commit 3154006 has
not been routed yet.

Incremental routing trial (after the pass)
------------------------------------------

An ad-hoc copy of the third version ran the extraction as a separate process and took away
only the wires of the changed nets (1,937 of 3,513 changed nets had wires). The router then
counted 101 violations at 20% of its first iteration, none at the end, in 18.5 minutes on 12
threads (against about 50 for the whole design). Its final report was worse, though: setup
-19.0 ps (TNS -22.1 ps), hold -4.3 ps, flop skew 86.4 ps at SS (latest flop 504.4 ps). The
cause was not read before the session ended; the committed round keeps the whole new routing,
which gave the pass above.
