ECO layout stage, development run
=================================

The ECO is made by ``make eco-layout`` on the frozen design's final database. The patched RTL
of the ECO tree is synthesized with the frozen flow's own synthesis rule (``eco-synth``), the
two RTL trees are compared by proof (``eco-compare``), and one openroad session
(eco/scripts/eco_layout.tcl) copies the fan-in cones of the changed and new registers from the
new netlist into the database, on the spare cells beside the drop stage first and on new cells
in the drop stage's low-density strip otherwise. Every cell of the frozen layout stays locked
while the new cells are legalized, the gates left without a load are removed, and only the
touched nets are routed again. The stage then fills, extracts and writes final.odb, final.v,
final.spef and final.gds in the ECO folder.

Every figure below comes from a development run on the database of the build of commit 84a81d2
(setup -154.8 ps, hold -40.2 ps, not signed off). The figures will be made again on the
signed-off frozen database.

Changed registers
-----------------

The netlists were compared first by structure alone. Each net's signature names the function
of its cone down to registers, macros, ports and constants, and looks through buffers, inverter
pairs, drive strength, Vt and pin swaps. Against the frozen design's own synthesis netlist this
finds no difference in 16,325 register inputs and output ports, so the repair rounds of the
frozen layout leave every signature as synthesis made it. Against the ECO netlist it finds
6,074 differences. ABC maps the whole flat design at once, and the patch changed its choices in
the dense lanes, the drain and the queues far from the drop stage. A proof over the netlists
with yosys (equiv_simple) had not finished after 30 minutes in the dense arithmetic.

The two RTL trees are therefore proved register by register (yosys, equiv_struct and
equiv_simple with ports, register outputs and the pins of the macros and clock gates as cut
points). The proof takes 6 minutes and leaves three register bits unproven::

    register u_outlier.lookup_keep[1]
    register u_outlier.lookup_keep[0]
    register u_drain.res_tuser[2]

A register counts as changed when its signature differs and the proof lists it, so 6,071 of the
differences are taken as restructuring by synthesis alone. Five registers of the ECO netlist
are not in the database: ``u_outlier.row_error``, which the frozen design lacks,
``u_drain.res_tuser[2]``, which its synthesis held at zero, and ``u_ingress.rows[0]`` to
``rows[2]``. The frozen design never reads the three low bits of R, so its synthesis removed
them, and the new comparison in the drop stage needs all 12. One register that synthesis leaves unnamed (``_138552_``) was paired
with its frozen counterpart (``_136350_``).

Patch
-----

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - changed register inputs and ports (lookup_keep[0], lookup_keep[1], res_tuser[2])
     - 3
   * - new registers, each on a spare scan flop already on a chain
     - 5
   * - spare cells reused (5 flops, 24 INV, 7 AND2, 7 NAND2, 5 XOR2, 3 NOR2, 1 OR2)
     - 52
   * - new cells in the strip
     - 78
   * - dead gates removed (6 gates of the old lookup_keep cones and the tie cell of res_tuser[2])
     - 7
   * - fillers removed under new cells
     - 97
   * - nets routed again
     - 280

The layout stage's summary (reports/eco_summary.txt) lists each cell. The result is not
metal-only. The copied cones use functions that the spare groups do not
hold (AND3 to AND5, OR3 to OR5, AO21, OA21, OA211, OAI21, AOI21, MAJ and XNOR2), and more
inverters than the 24 spares, because the gates are copied as synthesis mapped them. Most of
the new cells are the carry chains (MAJ) and wide AND and OR gates of the two comparisons of
the row with R. The
spare flops cover all five new registers. Each spare flop taken is renamed to its register,
because the equivalence check pairs registers by name: with the spare names kept, it left the
three row bits undecided.

Legalization moved only the new cells (at most 1.6 um) and no cell of the frozen layout.

Routing
-------

Detailed routing did not fit in the 12 GB that the development run may take. The frozen
database keeps the guides of all 91,725 nets, so the first attempt routed every net again:
track assignment took 415,759 vertical wires, and in the first iteration the router grew by
about 3 GB a minute until it was stopped at 12.4 GB. With the guides of all untouched nets
cleared, track assignment took only the touched nets (2,319 vertical wires), but the first
iteration still grew the same way and was stopped at 12.1 GB::

    [INFO DRT-0184] Done with 2319 vertical wires in 10 frboxes and 1862 horizontal wires in 7 frboxes.
    [INFO DRT-0194] Start detail routing.
    [INFO DRT-0195] Start 0th optimization iteration.

The first iteration visits the whole die with the frozen wires loaded, however few nets are to
be routed. The development figures below therefore come from a copy of the stage without
detailed routing: the 280 touched nets have global routes only, the rest keep the frozen wires.
The committed stage keeps detailed routing, which needs a run with the memory of a layout run.

Routing on the signed-off database
----------------------------------

The edit was run again on the closure build's final database, which is the signed-off frozen
design (the clean ``make signoff`` of commit 5deac8d rebuilt it with the same timing and clock
figures). The summary matches the development run in kind: 3 changed register inputs and
ports, 5 new registers on spare flops, 51 spares reused, 98 new cells, 7 cells removed, 110
fillers removed under new cells and 326 nets to route again. A register that synthesis left
unnamed (``_134188_``) bears the name of a gate in the database. The edit first took the gate
for the register and left the frozen ``_136350_`` unpaired. It now counts only a register of
the database as frozen, pairs the two, and stops on any other such clash.

Detailed routing, with the memory of a layout run, failed to keep the frozen routes in four
different ways, on 6 or 7 threads.

.. list-table::
   :header-rows: 1

   * - attempt
     - router's result
   * - same session as the edit, guides of the untouched nets cleared
     - stopped at 30% of the first iteration with DRT-1231 on
       ``u_ingress.g_entry[74].entry_exponent[0]``/SE (net3047, a scan enable net at
       (27.7, 110.4) um, far from the strip at x = 162 to 172 um), 1,214 violations counted at
       the same moment; routed again in the session with net3047 added, 1,214 violations from
       the third to the 32nd iteration, and nets left unrouted
   * - same session, every guide kept
     - track assignment took every net (452,363 vertical wires), 32,393 violations after the
       first iteration, 1,733 after the fourth, 1,112 from then to the 58th, when it was stopped
       after 85 minutes
   * - a fresh process on the edited database, guides of the untouched nets cleared
     - the same DRT-1231 on the same pin at 30% of the first iteration, 1,243 violations
   * - a fresh process on the edited DEF
     - the DEF reader stopped on a soft placement blockage with a density (DEFPARS-6543,
       ODB-0421)

A fifth attempt, with the committed stage, ran the fresh process twice. The first run stopped
on the same pin, and the second, with net3047 among the routed nets, passed that pin without
DRT-1231 but counted 1,217 violations at 30% of the first iteration, 3,204 at 80% and 4,050 at
its end, when it was stopped. The violations therefore do not come from the stop on the pin. A sixth, ad hoc, read the edited DEF into a fresh
process (its soft placement blockages rewritten as plain partial ones in a copy) with the same
script: 1,235 violations at 30% of the first iteration, so the database's numbering of nets is
not the cause either.

The violations lie over the whole die, and most are shorts on M2 to M6 between nets that the
patch never touched, at places where the database holds no wire of one of them::

    violation type: Short
        srcs: net:_010611_ net:_013505_
        bbox = (19.8810, 18.1760) - (19.9660, 18.2080) on Layer M6

``_013505_`` has wires only between y = 27.2 and 28.5 um. The committed stage routes in a process of its own (eco/scripts/eco_route.tcl) with the
guides of the untouched nets cleared, and a run that stops on a pin without access writes that
pin's net to a list, so that the next fresh run routes the net with the touched ones (eco/eco.mk,
three runs at most). It does not yet route the patch cleanly. The next step is the one that held
the other wires on a smaller block: a scratch design read from the DEF, in which every net that
the patch does not touch is made special with its shapes as special wires, so that the router
sees them as fixed, and whose new wiring is spliced back. The edited DEF must first lose or
rewrite its soft placement blockages, which the DEF reader refuses. Until then the ECO has no
routed layout, and the timing, drc, lvs, routing and frozen figures below remain those of the
development run.

Timing
------

The frozen layout was timed from its own SPEF and the patched one from a fresh extraction, in
which the 280 touched nets carry no wire, since they have global routes only. Figures through
the patch are therefore optimistic by the wire of those nets, up to about 120 um between the
strip and the drop stage's registers.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen layout
     - patched layout
   * - setup, worst, slow corner (ps)
     - -154.8
     - -154.8
   * - setup TNS (ns)
     - -12.5
     - -12.5
   * - hold, worst (ps)
     - -40.2
     - -40.2
   * - setup through the patch (ps)
     - no path
     - +318.8, drop_data[64] to lookup_keep[1]
   * - hold through the patch, fast corner (ps)
     - no path
     - +5.9, drop_data[91] to row_error
   * - design area (um2)
     - 23,979
     - 23,987

The worst paths are those of the frozen design, in the drain. The slowest path through the
patch runs from a drop stage register through the frozen column comparison and five new cells
to ``lookup_keep[1]``.

What failed or went unchecked
-----------------------------

``signoff run signoff/yucay_gemv_eco.toml --only equiv`` on the patched database, with the
frozen database of the 84a81d2 build as ``frozen_db``, passed in 93 s::

    PASS  equiv        6 of 6 items passed, 93 s
            pass outputs: 265 of 265 outputs proved equal to the synthesised netlist
            pass registers: 14469 of 14469 registers' next states proved equal to the synthesised netlist
            note: compared only with scan_en = 0

``--only frozen,goals`` on the same pair passed the frozen check and the five goals on the size
of the change. The goals check itself ended in ERROR, because its three locked goals (tile
cycles, die area and aspect ratio) need figures of checks that this run leaves out::

    PASS  frozen       7 of 7 items passed, 248 s
            pass placement: 0 changes
            pass layer/M8: 0 changes
            pass layer/M9: 0 changes
            note: placement: frozen.except allows 12 changes
            pass cells_moved: 0 (at most 0)
            pass cells_resized: 0 (at most 0)
            pass cells_added: 83 (at most 132)
            pass cells_removed: 12 (at most 20)
            pass nets_rerouted: 162 (at most 300)

The check counts each renamed spare flop as one cell removed and one added, so its 83 and 12
are the 78 new cells and 7 dead gates plus the five flops. It counts 162 nets rerouted, the
touched nets that had wires in the frozen layout. Pins, pin order, outline, placement and the
M8 and M9 power mesh are unchanged.

These were not run or not met in the development run:

- detailed routing of the 280 touched nets, and with it the GDS, drc, lvs, routing, parasitics
  and the timing of the patch on real wires (memory, see Routing);
- the rtl, bench, gatesim, structure and scan checks on the patched netlist;
- the 194 supply pins of the unused spare gates and tie cells, which the 84a81d2 build leaves
  unconnected (fixed in the placement script since, not yet rebuilt);
- every figure, which is to be made again on the signed-off frozen database, with the list of
  removed gates in the [frozen] table written from that run.

The picture (runs/eco_cells.png, made by ``make eco-image`` from eco/scripts/eco_image.tcl)
shows the strip left of the accumulator banks: spares taken in green, new cells in yellow.

.. image:: eco_cells.png
   :alt: the ECO's cells in the drop stage's strip
