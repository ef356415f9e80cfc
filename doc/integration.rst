Yucay-GEMV integration
======================

``yucay_gemv`` is delivered as one flat hard block in ASAP7. It has one clock, ``core_clk``,
one synchronous reset, ``core_rst_n``, 8 scan chains, and 1,191 signal pins on an L-shaped
outline whose top-right notch is left for the weight-fetch block. Supply enters only on M9,
from bumps placed straight over the block. This document gives what the chip integration
needs to place, connect and time the block. What is seen at the ports is given in Yucay-GEMV
interface, and the design itself in Yucay-GEMV specification.

The figures below come from the routed database of the build at commit 84a81d2, whose die
is 275.67 by 185.22 um. The outline is being rebuilt at 277.83 by 185.22 um, and every figure
taken from the layout (outline, pin positions, bump offset, chain lengths, clock arrival and
model arcs) will be regenerated from that build.

Views
-----

``make views`` builds the views from the final database of a flow folder, ``build/flow`` by
default, into ``build/views/frozen``. The same rules build the ECO design's views with
``make views VIEWS_FLOW_DIR=build/eco/flow``, into ``build/views/eco``. The rules are in
flow/views.mk. A view is rebuilt when its input is newer, and a missing input stops make. The
views are built, never committed. The whole set takes 6 to 7 minutes, most of it in the
three timing sessions, which run one after another with 4 threads each (``VIEWS_THREADS``).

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
(275.67 by 103.68 um) and the left arm (167.13 by 185.22 um), and reads the abstract back. It
stops when an obstruction or a pin reaches into the notch or when a port has no pin, and it
does stop on the abstract as the writer gives it. The technology LEF has no OVERLAP layer, so
``SIZE`` stays the bounding box. The supply pins are the block's vertical M9 straps, cut back
to the L (33 VDD and 34 VSS shapes). They are 1.6 um wide, the VDD straps start at x = 9.36 um
and repeat every 8 um, and each VSS strap lies 4 um to the right of a VDD strap.

Outline and pins
----------------

The die is an L in a 3:2 bounding box. Its notch takes 40% of the width and 45% of the height
at the top right, so the inner corner of the notch lies at (167.13, 103.68) um. Pins are 0.24
um deep, on the tracks of their layer, and kept 2 um from every corner of the outline.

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
     - vertical edge of the notch, x = 167.13
     - M4 and M6, alternating
     - y from 105.76 to 183.12
   * - weight-fetch block
     - ``olr_*``
     - 133
     - horizontal edge of the notch, y = 103.68
     - M5
     - x from 169.50 to 273.28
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
     - x from 132.20 to 173.48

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
from the committed files. The check passed on the placed and on the final database of the
build at commit 84a81d2, and failed as it should on a committed file in which the layer of
one pin had been changed.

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

Every input except ``res_tready`` is registered at the port, and every output comes from a
register. ``res_tready`` reaches the next-state logic of the output buffer within its 585 ps.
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
     - 272.8
     - 207.4
     - 354.9
   * - TT
     - 211.3
     - 157.3
     - 286.8
   * - FF
     - 176.4
     - 127.8
     - 248.2

The budgets above hold when the top's clock reaches the block's registers at the same time
as the neighbours' registers, which means the ``core_clk`` pin must be reached earlier than
the neighbours' clock pins by the mean arrival of the corner. A top that clocks the pin
together with its own registers delays the block's launch and capture by that amount, which
costs setup margin on the block's outputs and needs longer hold on its inputs.

The worst arcs of the models, per interface and corner, are below. A setup value is the time
before the pin's clock edge by which an input must arrive, so a negative value allows it to
arrive after the edge. A hold value is the time after the edge for which an input must stay.
Clock-to-output is read at 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Hold, FF (ps)
     - Clock to output, SS (ps)
     - Clock to output, FF (ps)
   * - ``wgt_*``
     - -37.6
     - 209.0
     - 144.1
     - 467.0
     - 265.6
   * - ``olr_*``
     - 42.5
     - 236.3
     - 163.2
     - 533.3
     - 298.7
   * - ``act_*``
     - 196.5
     - 185.8
     - 132.4
     - 503.1
     - 293.1
   * - ``res_*``
     - 168.2
     - 196.3
     - 131.3
     - 524.9
     - 303.6
   * - ``core_rst_n``
     - 54.0
     - 106.5
     - 76.1
     -
     -
   * - ``scan_in``, ``scan_out``
     - -67.9
     - 215.1
     - 141.3
     - 745.2
     - 454.0

The models were written from the functional constraints without ``set_driving_cell``,
because the model writer would count the port driver into every arc. The writer sets port
delays, loads and derates aside, so the arcs carry no on-chip variation (a TT model written
without the derates had the same arcs) and no uncertainty, and the top applies its own.
``scan_en`` is held low by case analysis as in the functional mode, so it has no arc, and the
top times it in the shift mode. The ``scan_in`` and ``scan_out`` arcs are present. Port paths
pass through no macro, so the typical-only view of ``fakeram_256x64`` does not enter any arc.

Supply
------

VDD and VSS reach the block only through its M9 straps. The bumps stand on a 40 um grid with
16 um pads, VDD and VSS alternating in a checkerboard, and each pad covers two M9 straps of
its own net. flow/scripts/power_sources.py places that grid at the offset that feeds the most
bumps and writes the sign-off sources of the IR analysis (signoff/yucay_gemv.sources.toml),
four points on each strap under each pad. On the build at commit 84a81d2 the first site, a VDD bump,
lies at (17, 12.5) um from the die's lower-left corner, and 15 VDD and 14 VSS sites fall on the
L, none in the notch. The block must therefore be placed so that a package VDD site lies at
(17, 12.5) um from its lower-left corner, or the sources must be written again for the top's
offset (``--origin``) and the IR analysis run again.

The IR limit of 2% of each rail (14 mV at 0.7 V) is the specification's for the block with the
bumps on its straps. The block dropped 1.39% (9.7 mV) on a copy of the final database with the
spare cells' supply pins connected. Any drop in the top's grid between a bump and the block's
straps adds to that figure, and the two levels must share the 2%.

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

Every flop is a scan flop on one of 8 chains, from ``scan_in[i]`` to ``scan_out[i]``. On the
build at commit 84a81d2 the chains hold 14,470 flops, 1,809 on chains 0 to 6 and 1,807 on chain 7. The
scan flop has only an inverting output, so each chain inverts from stage to stage, and with
an odd length every chain returns the complement of the bit shifted in.

In the shift mode ``scan_en`` is held high, the clock gates stay open and ``core_clk`` runs at
100 MHz (constraints/shift.sdc), so a full load of the longest chain takes 1,809 cycles,
18.09 us. After every change of ``scan_en``, at least 8 ``core_clk`` cycles must pass before
the next rising edge whose capture the test relies on, and no change may fall on a rising
edge (Yucay-GEMV interface, section Ports). The shift mode keeps the port delays of Port
timing against its 10 ns period. The scan shift simulation of the final netlist shifts a
pattern through every chain.

ECO
---

The ECO design drops every outlier record whose row is at or beyond the configured row count
R and sets the sticky error bit 2 of ``res_tuser``, which the frozen design keeps at 0. A row at
or beyond 2048 also sets bit 1, as in the frozen design. The ECO is made on the frozen final
database. Yucay-GEMV interface, section ECO design, gives the behaviour at the ports. The change lies in the outlier unit beside the accumulator banks, and the outline,
pins, macros and power grid stay as they are, under the same limits. Its views are built with
``make views VIEWS_FLOW_DIR=build/eco/flow``, and ``make pin-order-check
PIN_ORDER_DB=build/eco/flow/final.odb`` must pass against the same doc/pins.

Open items
----------

- The block is not signed off. Its sign-off run missed setup by 154.8 ps at SS and hold by
  40.2 ps at FF, with 444 pins over the slew limit, clock skew beyond the project's clock
  check and 288 spare-cell supply pins unconnected. The views are written from that database.
- The outline is being rebuilt at 277.83 by 185.22 um. The views, doc/pins, the bump sources,
  the chain lengths and every layout figure here must then be regenerated. Until then
  ``make pin-order-check`` fails on the placed database of the new build.
- The abstract's ``SIZE`` is the bounding box, so a top that checks overlaps by bounding box
  sees the weight-fetch block in the notch as an overlap.
- The bump offset of the top is not known yet, and the sources assume the one that feeds the
  most bumps.
- The mode SDCs need the sign-off tool's sdc.tcl for ``at_mean_arrival``.
- The ECO design has no layout yet, so its views cannot be built.
