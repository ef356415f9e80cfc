Yucay-GEMV integration
======================

``yucay_gemv`` is delivered as one flat hard block in ASAP7. It has one clock, ``core_clk``,
one synchronous reset, ``core_rst_n``, 8 scan chains, and 1,191 signal pins on an L-shaped
outline whose top-right notch is left for the weight-fetch block. Supply enters only on M9,
from bumps placed straight over the block. This document gives what the chip integration
needs to place, connect and time the block. What is seen at the ports is given in Yucay-GEMV
interface, and the design itself in Yucay-GEMV specification.

The figures below come from the closure build, on the outline that the specification fixes
(die box 277.83 by 185.22 um). Its stages through the first repair round are those of commit
b341c14, and its second repair round, fill and GDS are those of commit 042b419. The closure
build is signed off. The whole sign-off run of its final database (build/flow/final.odb) gave
SIGNOFF PASS with 29 checks passed, and the project's own checks passed, among them the scan
shift through the 8 chains, the clock check, the SLVT share and the floorplan check on that
database. That pass was not yet made by one ``make signoff`` from a clean checkout, and such a
run is in progress.

Views
-----

``make views`` builds the views of both designs: those of the frozen design from the final
database in ``build/flow`` into ``build/views/frozen``, and those of the ECO design from
``build/eco/flow`` into ``build/views/eco``. ``make views-design VIEWS_FLOW_DIR=DIR`` builds
one set. The rules are in
flow/views.mk. A view is rebuilt when its input is newer, and a missing input stops make. The
views are built, never committed. The views in ``build/views/frozen`` were built from the
closure build's final database. The whole set took about 3 minutes, most of it in the three
timing sessions, which run one after another with 4 threads each (``VIEWS_THREADS``).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made from
   * - ``yucay_gemv.gds``
     - the layout
     - the flow's final GDS
   * - ``yucay_gemv.lef``
     - abstract with the L obstructions, signal pins and M9 supply pins
     - ``write_abstract_lef`` on the final database (flow/scripts/views_lef.tcl)
   * - ``yucay_gemv_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models at SS (0.63 V, 100 C), TT and FF
     - ``write_timing_model``, one session a corner (flow/scripts/views_timing.tcl)
   * - ``yucay_gemv.v``, ``yucay_gemv_pg.v``
     - final netlist without fill and taps, and with supply connections and taps
     - the flow's final netlists
   * - ``yucay_gemv_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - extracted parasitics
     - the flow's final extraction
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/common.sdc``
     - constraints of the functional and the shift mode, and what both share
     - constraints/
   * - ``model.sdc``, ``clock_ss.txt`` and so on
     - the constraints the models were written from, and each corner's measured clock
       arrival and slack
     - flow/scripts/views_sdc.tcl, flow/scripts/views_timing.tcl

The platform's extraction rules hold a single process corner. The flow extracts once and
reads that SPEF at its slow and fast corners alike, so the three SPEF files are copies of one
extraction, and an extraction for each corner would give the same file.

The abstract writer obstructs the whole bounding box on every layer, the notch included. The
view script replaces each of those obstructions by two overlapping rectangles, the lower band
(277.83 by 101.79 um) and the left arm (166.70 by 185.22 um), and reads the abstract back. It
stops when an obstruction or a pin reaches into the notch or when a port has no pin, and it
does stop on the abstract as the writer gives it. The technology LEF has no OVERLAP layer, so
``SIZE`` stays the bounding box. The supply pins are the block's vertical M9 straps, cut back
to the L (34 VDD and 34 VSS shapes). They are 1.6 um wide and repeat every 8 um on each net.
The VDD straps start at x = 9.36 um, and each VSS strap lies 4 um to the left of a VDD strap.
Of each net, 20 straps run from y = 2.15 um to 183.07 um, and the 14 under the notch end at
y = 100.79 um, 1 um below it.

Outline and pins
----------------

The die is an L in a 3:2 bounding box of 277.83 by 185.22 um. Its notch, 111.13 by 83.43 um,
takes 40% of the width and 45% of the height at the top right, so the inner corner of the notch
lies at (166.70, 101.79) um. Pins are 0.24 um deep, on the tracks of their layer, and kept 2 um
from every corner of the outline.

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Ports
     - Pins
     - Edge
     - Layers
     - Span (um)
   * - weight-fetch block
     - ``wgt_*``
     - 516
     - vertical edge of the notch, x = 166.70
     - M4 and M6, alternating
     - y from 103.88 to 183.12
   * - weight-fetch block
     - ``olr_*``
     - 133
     - horizontal edge of the notch, y = 101.79
     - M5
     - x from 169.12 to 275.44
   * - left neighbour
     - ``act_*``
     - 260
     - left edge, lower half
     - M4 and M6, alternating
     - y from 2.17 to 90.45
   * - left neighbour
     - ``res_*``
     - 263
     - left edge, upper half
     - M4 and M6, alternating
     - y from 94.76 to 183.04
   * - clock, reset and test source
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 19
     - bottom edge, y = 0
     - M5
     - x from 132.25 to 175.60

Each data bus is placed in bit order along its edge, with the handshake and ``tuser`` pins in
the middle of the bus. The bottom edge holds the 8 ``scan_in`` pins, ``scan_en``,
``core_rst_n``, ``core_clk`` and the 8 ``scan_out`` pins, from left to right, between the two
macro groups.

The pin order for each neighbour is in doc/pins: weight_fetch.txt, left_neighbour.txt and
clock_reset_test.txt. Each lists every pin of its edges in order, with its direction, layer
and centre on the outline, and is generated by flow/scripts/pin_order.tcl. ``make pin-order``
rewrites the files from the placed database (``PIN_ORDER_DB``, by default
``build/flow/3_2_detail_place.odb``, since pins do not move after placement), and ``make
pin-order-check`` writes them into ``build/views/frozen/pins`` and fails on any difference
from the committed files. ``make ci`` runs the check on the placed database. The pins of the
closure build's abstract agree with doc/pins in layer, direction and centre, and the spans in
the table above are the pin centres of those files. The check failed, as it should, on a copy of doc/pins in which
the layer of one pin had been changed (on the build of commit 84a81d2).

Port timing
-----------

Port delays count from the mean clock arrival at the block's registers. The constraints
take as reference pin the register clock pin nearest that mean at every corner, which the
sign-off tool's ``at_mean_arrival`` finds. Every input is driven by ``BUFx2_ASAP7_75t_L`` and
every output is loaded with 10 fF. The clock has 40 ps of setup and 8 ps of hold uncertainty,
and cells and nets are derated by 5% early and late. The time inside the block is the 1250 ps
period less the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Outside delay, max (ps)
     - Outside delay, min (ps)
     - Time inside (ps)
   * - ``wgt_tdata``, ``wgt_tvalid``, ``wgt_tlast``, ``wgt_tuser``
     - in
     - 500
     - 0
     - 710
   * - ``wgt_tready``
     - out
     - 500
     - 0
     - 710
   * - ``olr_tdata``, ``olr_tvalid``, ``olr_tlast``, ``olr_tuser``
     - in
     - 500
     - 0
     - 710
   * - ``olr_tready``
     - out
     - 500
     - 0
     - 710
   * - ``act_tdata``, ``act_tvalid``, ``act_tlast``, ``act_tuser``
     - in
     - 625
     - 0
     - 585
   * - ``act_tready``
     - out
     - 625
     - 0
     - 585
   * - ``res_tdata``, ``res_tvalid``, ``res_tlast``, ``res_tuser``
     - out
     - 625
     - 0
     - 585
   * - ``res_tready``
     - in
     - 625
     - 0
     - 585
   * - ``core_rst_n``, ``scan_en``, ``scan_in``
     - in
     - 625
     - 0
     - 585
   * - ``scan_out``
     - out
     - 625
     - 0
     - 585

The ``tdata``, ``tuser`` and ``tlast`` inputs of the three input streams are registered at the
port, and every output comes from a register. Each stream's ``tvalid`` and ``tlast``, and
``act_tuser``, also feed the next-state logic of their stream's ``tready`` register, and
``res_tready`` feeds that of the output buffer. Each of these paths meets its budget in the
table.
The mode SDCs source the sign-off tool's sdc.tcl for ``at_mean_arrival`` through the
variable ``SIGNOFF_SDC``. Where that file is not available, each delay can be given against
``-clock core_clk`` with the corner's mean arrival (Clock latency of the views, below) added
to the input delays and subtracted from the output delays.

Clock latency of the views
--------------------------

The timing models count every arc from the rising edge at the ``core_clk`` pin. They were
written with the clock propagated through the routed tree and a source latency of 0, so every
setup, hold and clock-to-output value holds the block's own insertion delay. The Liberty
gives the range of that delay on ``core_clk`` as ``min_clock_tree_path`` and
``max_clock_tree_path``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival at the registers (ps)
     - Shortest tree path, rise (ps)
     - Longest tree path, rise (ps)
   * - SS
     - 358.4
     - 331.2
     - 397.2
   * - TT
     - 272.2
     - 251.7
     - 305.7
   * - FF
     - 222.9
     - 202.3
     - 255.5

The budgets above hold when the top's clock reaches the block's registers at the same time
as the neighbours' registers, which means the ``core_clk`` pin must be reached earlier than
the neighbours' clock pins by the mean arrival of the corner. A top that clocks the pin
together with its own registers delays the block's launch and capture by that amount, which
costs setup margin on the block's outputs and needs longer hold on its inputs.

The worst arcs of the models, per interface and corner, are below. A setup value is the time
before the pin's clock edge by which an input must arrive, so a negative value allows it to
arrive after the edge. A hold value is the time after the edge for which an input must stay.
Each entry is the largest value over the interface's pins and over rising and falling data, and
clock-to-output is interpolated linearly at 10 fF between the points of its load table.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Hold, FF (ps)
     - Clock to output, SS (ps)
     - Clock to output, FF (ps)
   * - ``wgt_*``
     - 86.8
     - 277.8
     - 177.2
     - 587.7
     - 336.1
   * - ``olr_*``
     - -18.9
     - 286.9
     - 174.7
     - 642.3
     - 362.6
   * - ``act_*``
     - 96.6
     - 257.1
     - 171.9
     - 566.0
     - 335.5
   * - ``res_*``
     - 115.2
     - 247.1
     - 159.5
     - 628.7
     - 359.1
   * - ``core_rst_n``
     - 3.8
     - 241.6
     - 159.8
     -
     -
   * - ``scan_in``, ``scan_out``
     - -135.0
     - 290.3
     - 171.3
     - 763.3
     - 457.3

The models were written from the functional constraints without ``set_driving_cell``,
because the model writer would count the port driver into every arc. The writer sets port
delays, loads and derates aside, so the arcs carry no on-chip variation (a TT model written
without the derates had the same arcs) and no uncertainty, and the top applies its own.
``scan_en`` is held low by case analysis as in the functional mode, so it has no arc, and the
top times it in the shift mode. The ``scan_in`` and ``scan_out`` arcs are present. Bits 48 to
63 and 112 to 127 of ``olr_tdata``, which carry the zero field of each record, are not read and
have no arc, and neither has ``res_tuser[2]``, which the frozen design holds at 0. Port paths
pass through no macro, so the typical-only view of ``fakeram_256x64`` does not enter any arc.

Supply
------

VDD and VSS reach the block only through its M9 straps. The bumps stand on a 40 um grid with
16 um pads, VDD and VSS alternating in a checkerboard, and each pad covers two M9 straps of
its own net. flow/scripts/power_sources.py places that grid at the offset that feeds the most
bumps and writes the sign-off sources of the IR analysis (signoff/yucay_gemv.sources.toml),
four points on each strap under each pad. On the final grid of the closure build the first
site, a VDD bump, lies at (19, 12.5) um from the die's lower-left corner, and 15 VDD and 14 VSS
sites fall on the L, none in the notch. The block must therefore be placed so that a package VDD
site lies at (19, 12.5) um from its lower-left corner, or the sources must be written again for
the top's offset (``--origin``) and the IR analysis run again.

The IR limit of 2% of each rail (14 mV at 0.7 V) is the specification's for the block with the
bumps on its straps. In the whole sign-off run of the closure build the block dropped 0.97%
(6.79 mV) on VSS and 0.94% (6.58 mV) on VDD. Any drop in the top's grid between a bump and the
block's straps adds to these figures, and the two levels must share the 2%.

Reset
-----

``core_rst_n`` is active low and synchronous to ``core_clk``, and it is sampled at every
rising edge. It has the 625 ps budget of the bottom edge. While it is sampled low, every
``tready`` and ``res_tvalid`` is low from the next cycle, and no transfer takes place on any
port. There is only one clock and one reset, so the block is never partly in reset. After a
reset the senders must start again with a configuration beat, as given in Yucay-GEMV
interface, section Reset.

Scan
----

Every flop is a scan flop on one of 8 chains, from ``scan_in[i]`` to ``scan_out[i]``. In the
closure build the chains hold 14,470 flops, 1,809 on chains 0 to 6 and 1,807 on chain 7. The
scan flop has only an inverting output, so each chain inverts from stage to stage, and with
an odd length every chain returns the complement of the bit shifted in.

In the shift mode ``scan_en`` is held high, the clock gates stay open and ``core_clk`` runs at
100 MHz (constraints/shift.sdc), so a full load of the longest chain takes 1,809 cycles,
18.09 us. After every change of ``scan_en``, at least 8 ``core_clk`` cycles must pass before
the next rising edge whose capture the test relies on, and no change may fall on a rising
edge (Yucay-GEMV interface, section Ports). The shift mode keeps the port delays of Port
timing against its 10 ns period. The scan shift simulation of the final netlist (``make
scan-shift``) shifts a pattern through every chain, and on the closure build it found every
flop of the database in its chain with no wrong bit out.

ECO
---

The ECO design drops every outlier record whose row is at or beyond the configured row count
R and sets the sticky error bit 2 of ``res_tuser``, which the frozen design keeps at 0. A row at
or beyond 2048 also sets bit 1, as in the frozen design. The ECO is made on the frozen final
database. Yucay-GEMV interface, section ECO design, gives the behaviour at the ports. The change lies in the outlier unit beside the accumulator banks, and the outline,
pins, macros and power grid stay as they are, under the same limits. ``make views`` builds its
views into ``build/views/eco``, and ``make pin-order-check PIN_ORDER_DB=build/eco/flow/final.odb``
must pass against the same doc/pins.

Open items
----------

- The frozen design's SIGNOFF PASS is that of one ``make signoff`` from an empty build folder
  at commit 7ebc9fc (runs/signoff_7ebc9fc_frozen_run.txt), as it was at commit 5deac8d.
- The ECO design's SIGNOFF PASS is that of its 7ebc9fc build (runs/eco.rst), made on that make
  signoff's final database in the same build folder after a session stop. ``make signoff`` of
  commits 7b23b0a, 6613888 and bef8aaf, run in that build folder with the frozen stages up to date,
  passed both designs and rebuilt the ECO with the same figures (runs/signoff_bef8aaf_run.txt). Its goals on the size of the change are met (96 cells
  added against 132, 212 nets rerouted against 300). Its views were built from that build's
  layout (``make views-design VIEWS_FLOW_DIR=build/eco/flow``), and ``make pin-order-check
  PIN_ORDER_DB=build/eco/flow/final.odb`` passed on it.
- The abstract's ``SIZE`` is the bounding box, so a top that checks overlaps by bounding box
  sees the weight-fetch block in the notch as an overlap.
- The bump offset of the top is not known yet, and the sources assume the one that feeds the
  most bumps.
- The mode SDCs need the sign-off tool's sdc.tcl for ``at_mean_arrival``.
