Trial netlist through placement
===============================

The RTL of commit 0cdb9d3 (LANE_COLUMNS = 4) was taken through the flow of commit e7a4568 up
to detailed placement: synthesis, the L floorplan, macros, pins, taps, the power grid, the
scan swap, global placement with the chains stitched, then repair and detailed placement.
Timing is with ideal clocks and wires estimated from placement, in the flow's constraints
(flow/yucay_gemv.sdc with constraints/common.sdc: 40 ps setup uncertainty, 5% derates, 10% on
the macros), at the slow corner for setup and the fast corner for hold.

First placement: buffer chains
------------------------------

The first placement of the real netlist, in a build of the flow before it was committed and
with electrical repair only, missed setup by 473 ps
(TNS -196 ns). The worst paths all ran through chains of synthesis buffers in series, each
driving ten loads::

    u_drain.high_pending/QN  ... _072491_/Y BUFx2 (10) ... _072500_/Y BUFx2 (10) ...
    u_drain.g_row[2].u_add.stage_nan/D      -473.4 slack (VIOLATED)
    u_ingress.stage_first/QN ... 15 BUFx2 in series ... g_lane[6].u_lane.result[0]/D  -220.8

ABC buffers a high-fanout net ten loads at a time and strings the buffers one after another,
so a select line of a few hundred loads passes ten to fifteen buffers. Electrical repair kept
them, since none broke a slew or capacitance limit.

Fix and result
--------------

The detailed placement stage now runs timing repair after electrical repair, with unbuffering
as its first move, so that the chains are torn out and rebuilt as trees where a path needs it.
Removing every synthesis buffer at the floorplan instead gave -937 ps without timing-driven
placement, because electrical repair then rebuilt the trees without regard to timing.

.. list-table::
   :header-rows: 1

   * - run (detailed placement)
     - WNS (ps)
     - TNS (ns)
     - hold at fast (ps)
     - cells
     - standard-cell area (um2)
   * - electrical repair only
     - -473.4
     - -196.0
     - -11.8
     - 81,696
     - 11,956
   * - with timing repair
     - -7.2
     - -0.037
     - -12.1
     - 81,452
     - 11,686

The remaining worst path runs from a bank's in-flight stage through the row check and the
grant into the first stage of an outlier adder::

    Startpoint: u_acc_banks.g_bank[4].stage_valid[2]
    Endpoint:   u_outlier.g_lane[1].u_add.stage_small[1]
    1189.6 data arrival time   -7.2 slack (VIOLATED)

The miss is 0.6% of the period, within the 5% allowed at this stage. Four pins are up to 3.7 ps
over the 320 ps slew limit. Hold is not repaired before the clock tree.

Other figures: 78,583 cells after synthesis, 81,452 placed plus 7,220 taps and end caps,
14,458 scan flops on 8 chains of 1,808 flops (the last 1,802), SLVT 16.8% of cells, 60.7%
utilization over the L, which still takes the plan's first estimate of 9,000 um2 of cell area
(core 264.3 by 176.0 um). signoff run --early passed lock, taps, sdc, constrained and
exceptions on this database. Not checked here: the clock tree, routing, IR drop and DRC.

scan_en in the flow
-------------------

The flow's constraints leave scan_en free, so that repair sees the shift paths as well as the
functional ones. With scan_en timed in one functional cycle, as a clean build in CI did for
commit 2b088fa, the placed design missed setup by 82.4 ps with a TNS of -80.6 ns, almost all of
it on the tree that feeds the 14,458 scan enables. The flow therefore times scan_en against one
shift period (a multicycle path of 8). That holds because scan_en is constant in both sign-off
modes and changes only when the tester switches between them, at the 10 ns shift period. The
sign-off modes carry no such exception.
