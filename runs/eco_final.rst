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
the new wires; the cause was not found. The same was seen in the first round's incremental
trial (commit c3b871a) and in the ECO's layout stage (runs/eco.rst). The round therefore takes
every signal wire away and routes the whole design again from its guides, as the first round
does.

Results
-------

(to follow from the build of commit b98f15d)
