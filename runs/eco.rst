ECO layout stage
================

The ECO is made by ``make eco-layout`` on the frozen design's final database, in processes of
their own (eco/eco.mk):

1. ``eco-synth`` synthesizes the patched RTL of the ECO tree with the frozen flow's own rule,
   and ``eco-compare`` proves the two RTL trees register by register.
2. ``eco-edit`` (eco/scripts/eco_layout.tcl) copies the fan-in cones of the changed and new
   registers from the new netlist into the database, places the new cells, takes spares where
   they lie within reach, buffers long nets, sizes the new cells and legalizes them with every
   cell of the frozen layout locked.
3. ``eco-route`` (eco/scripts/eco_route_held.tcl) routes the touched nets in a scratch design
   read from the edited DEF, in which every other net is held as special wires, and
   eco/scripts/eco_splice.py puts their new wiring into the edited DEF. The router's checker
   then runs on the spliced design (eco/scripts/eco_check_route.tcl), and the held nets in its
   markers with a rerouted net are routed in the next run (from commit 338236c).
4. ``eco-finish`` fills (eco/scripts/eco_fill.tcl), extracts and reports
   (eco/scripts/eco_extract.tcl) and streams the GDS.

Every figure below names its run. The builds were made in the work tree on the signed-off
frozen database (the closure build's final database, whose layout equals that of the clean
``make signoff`` of commit 5deac8d).

Changed registers
-----------------

The netlists are compared first by structure alone. Each net's signature names the function of
its cone down to registers, macros, ports and constants, and looks through buffers, inverter
pairs, drive strength, Vt and pin swaps. Against the frozen design's own synthesis netlist this
finds no difference in 16,325 register inputs and output ports, so the repair rounds of the
frozen layout leave every signature as synthesis made it. Against the ECO netlist it finds
6,024 differences on the signed-off database. The flow's synthesis maps the whole flat design
at once, and the patch changed its choices in the dense lanes, the drain and the queues far from
the drop stage. A proof over the netlists with yosys (equiv_simple) had not finished after 30
minutes in the dense arithmetic.

The two RTL trees are therefore proved register by register (yosys, equiv_struct and
equiv_simple with ports, register outputs and the pins of the macros and clock gates as cut
points). The proof takes 6 minutes and leaves three register bits unproven::

    register u_outlier.lookup_keep[1]
    register u_outlier.lookup_keep[0]
    register u_drain.res_tuser[2]

A register counts as changed when its signature differs and the proof lists it, so 6,021 of the
differences are taken as restructuring by synthesis alone. Five registers of the ECO netlist
are not in the database: ``u_outlier.row_error``, which the frozen design lacks,
``u_drain.res_tuser[2]``, which its synthesis held at zero, and ``u_ingress.rows[0]`` to
``rows[2]``. The frozen design never reads the three low bits of R, so its synthesis removed
them, and the new comparison in the drop stage needs all 12. A register that synthesis leaves
unnamed (``_134188_``) bears the name of a gate in the database; the stage counts only a
register of the database as frozen, pairs it with its frozen counterpart ``_136350_``, and
stops on any other such clash.

Placement of the patch
----------------------

The ECO's plan put the copied cones on the spare gates and spare flops beside the drop stage
and new cells only in the drop stage's low-density strip. Routed so (edit of commit cc3481f,
routed with the held routing of commit c5aa81b), the patch broke the sign-off limits badly, as
the flow's own extraction read it. The table gives that build and the two that followed, all
built in the work tree and routed with the held routing of commit c5aa81b. The second used an
earlier version of the edit (cells at the mean place with equal weights, no SLVT swap, a
sizing margin of 20 ps), the third the edit of commit c5aa81b:

.. list-table::
   :header-rows: 1

   * - figure
     - cells in the strip
     - cells at their pins, equal weights
     - cells at their pins, drawn together, SLVT
   * - worst setup, SS (ps)
     - -234.0
     - -29.1 (signoff: -29.05, 2 endpoints)
     - +3.0 (a frozen path; through the patch +169.0)
   * - setup TNS (ns)
     - -4.109
     - -0.057
     - 0
   * - worst slew (ps, limit 320)
     - 904.8
     - 343.2
     - 338.1
   * - worst hold, FF (ps)
     - +2.9
     - +0.8
     - +1.9 (through the patch +26.3)
   * - new cells (of them buffers)
     - 98 (0)
     - 251 (111)
     - 251 (108)
   * - spares taken
     - 51
     - 9
     - 6 (5 flops, 1 NOR2)

The cause is where the changed registers stand. ``lookup_keep[0]`` and ``[1]`` are in the
lookup stage at x = 37 um, the frozen rows bits ``rows[3]`` to ``[11]`` in the ingress at
x = 20 um, the drop stage's registers at x = 135 to 199 um and y = 96 to 109 um, and the
port driver of ``res_tuser[2]`` at (2.8, 139.6) um, while the strip lies at x = 162 to 172 um.
With the cones in the strip, every input and output of the 12-bit comparison of the row with R
crossed 130 to 170 um, on frozen drivers that may not be sized and on spare gates of the
smallest drive. The stage therefore places each new cell at the mean place of the pins on its
nets (the frozen cells fixed, the pins of other new cells weighing ``ECO_CLUSTER_WEIGHT`` = 8
times as much, so that a chain stays together), hands a new cell to a spare of the same
function only where one lies within ``ECO_SPARE_REACH_UM`` = 30 um, puts a buffer at the driver
of each touched net that reaches further than 25 um (BUFx4, BUFx8 beyond 60 um), sizes the new
cells for setup with the frozen layout marked dont_touch, and swaps each new cell to its SLVT
twin. With equal weights the comparison's chain spread evenly over the 130 um between its
ends, every link took a buffer, and the routed chain missed setup by 29 ps. The five new
registers stay on spare flops, which are on the scan chains and the clock tree already.

This departs from the plan: most new cells stand outside the strip, next to the lookup stage
and the ingress, and the patch has more cells than the 132 spare gates that the floorplan
reserved. No cell of the frozen layout moves or changes size; fillers under new cells are
removed, the others return under their names and places.

Routing
-------

Detailed routing on the edited database itself did not keep the frozen routes. Six attempts
(in the edit's session or a fresh one, from the database or the DEF, with the guides of the
untouched nets cleared or kept) ended with 1,112 to 4,050 violations, mostly shorts between
untouched nets at places where one of them has no wire, or with DRT-1231 on an untouched scan
enable pin (net3047, far from the patch).

The committed stage routes in a scratch design read from the edited DEF. Every net that the
patch does not touch is made special, with its wire's segments, vias and patches as special
boxes (the wire path iterator leaves patches out, so eco/scripts/eco_patches.py lists them
from the DEF), and the global and detailed routers route only the touched nets. A run that
ends with violations between a routed net and a held one lists the held nets
(eco/scripts/eco_release.py), and the next run routes them too, three runs at most. The DEF
reader refuses the frozen design's soft partial placement blockages, so the copy that the
scratch design reads has them as plain partial ones, and the fill stage makes them soft again.

In the final build the first run (24 iterations, 12 threads) ended with 42 violations, all
between a routed net and a held one, and released 25 held nets, among them the clock leaf net
``clknet_leaf_56_core_clk_regs``; the second run routed the 427 touched and 25 released nets
with no violation left. The routing stage took 40 minutes and 20 GB. The splice put 452 nets'
new wiring into the edited DEF and needed no new via. Every other net keeps the frozen wires
line for line.

The held wires hide one rule from the router: corner spacing on M2 and M3 is not checked
between a routed wire and a special one. Sign-off's routing check found 149 such corner
spacing misses between rerouted and held nets in the equal-weights build, each between a net
that the patch rerouted and a held one, and none between two held nets. The final build has 141 of them (18 on M2, 122 on M3, 1 on M5), and
the drc deck found 4 on M2 and 58 on M3 in the 107 windows that it ran. They are the routing,
drc and first pending rows of the ECO. Not tried yet: letting the router see the held nets
next to the rerouted ones as ordinary routed nets, with their wires and guides, so that it
checks the rule against them.

Commit 338236c adds a check to the stage instead. After a run that ends with no router
violation, the splice is read afresh, where every net is an ordinary routed one, and the
router's checker (``drt::check_drc``) runs over the die. The held nets in its markers with a
rerouted net are released, and the routing runs again from the edited DEF, four runs at most
(``ECO_ROUTE_RUNS``); after the last run, or when no held net is left to release, the last splice
stands and sign-off judges it. Run bare over the die, the checker also leaves false markers at
the edges of its tiles: on the kit's own small example design (gcd, routed by the flow scripts
of this machine) it left one corner-spacing marker that a second check in a 4 um box around it
did not show, so a marker between a rerouted and a held net may release a net for nothing, and
the count that the stage prints is an upper bound. Released nets add to the nets rerouted.
The stage had not yet run on the design at that commit (see What failed or went unchecked).

``make eco-example`` (from commit 7c46f1d) runs the routing stage as it is, with its release
loop, on the flow's example design gcd, routed by the flow scripts of this machine: the forty
signal nets nearest the die's centre lose their wires and are routed again with every other
net held (eco/scripts/eco_example_prep.tcl), and the router's checker also runs on each
scratch design (``ECO_SCRATCH_CHECK``, off on the design). Its report
(build/eco_example/flow/reports/eco_example.txt, made by eco/scripts/eco_example_report.py; copied to runs/eco_example.txt),
from the run of that commit in the work tree, 4 threads:

- run 1: 15 markers on the spliced design (corner spacing 11, end-of-line keep-out 3, metal
  spacing 1); the checker on the scratch design, where the held nets are special wires, saw 1
  of the 11 corner-spacing markers;
- run 2, with the 10 held nets of those markers released: 10 markers (corner spacing 6), none
  of them seen on the scratch design;
- run 3, with 6 more released: 4 markers, all four on one held net alone and all four on the
  example's own routed layout too; no held net was left to release, and the loop stopped.

So the router does not see most corner spacing against held special wires, while the loop
cleared every new marker on the example in three runs, 16 held nets released. A variant tried
once on the example and not kept (a repair run from the last splice that routes again only the
nets of the markers, rerouted and held, and holds the rest) did not converge: it stayed at 4 to
5 corner-spacing markers over five repair runs. Holding the nets as ordinary routed nets with
their guides cleared did not hold them: the router changed 114 of the 401 held nets.

Timing
------

Sign-off's figures (runs/signoff_eco_run.txt) against the frozen design's clean run:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen design (clean make signoff, 5deac8d)
     - ECO design (work tree, c5aa81b)
   * - setup, worst, SS, both modes (ps)
     - +5.8
     - +3.0
   * - hold, worst (ps)
     - +4.9
     - +1.9
   * - setup through the patch, flow extraction (ps)
     - no path
     - +169.0, drop_data[17] to lookup_keep[0]
   * - hold through the patch, flow extraction, FF (ps)
     - no path
     - +26.3, rows[1] to an accumulator bank's pin_data[26]
   * - slew, worst, SS (ps, limit 320)
     - within
     - 338.1 at _101041_/B, 6 pins over
   * - power (mW)
     - see runs/signoff.csv
     - 81.7
   * - design area (um2, flow report)
     - see runs/signoff_clean_run.txt
     - 24,744

The worst setup and hold paths of the ECO design are frozen paths whose slack moved by a few
picoseconds, since 452 nets were routed again. The six slew misses are one frozen net,
``_004357_``, from ``u_outlier.drop_data[66]`` at x = 138 um to two lookup-stage gates at
x = 41 um: it gained the input of the patch buffer ``eco_buffer_27``, which the sizing step made
a BUFx10, and was routed again. A buffer on a frozen driver's net should keep the smallest
size. From commit 338236c the edit taps a frozen driver's net at its frozen pin (the driver or
one of its loads) nearest the mean place of the patch's loads, where the frozen wire already
runs: loads within 25 um of such a pin are connected with no buffer, others through a buffer
placed there, which keeps its size (BUFx4, BUFx8 beyond 60 um) and its RVT cell through the
sizing step. That net's patch load lies beside its frozen loads in the lookup stage, so it is
now connected there directly. This edit had not yet run on the design at that commit.

Sign-off
--------

``signoff run signoff/yucay_gemv_eco.toml -j 14 --record`` on that build gave SIGNOFF FAIL,
26 checks passed, failed: routing, drc, electrical and goals (runs/signoff_eco_run.txt, and the
ECO's rows in runs/signoff.csv). Passed among them: slack, equiv (every output and 14,469
register next states proved equal to the synthesised ECO netlist), frozen (pins, pin order,
outline, placement, M8 and M9 unchanged; cells moved 0, resized 0, removed 12), lvs, gatesim,
rtl, bench, coverage, mutants, faults, ir, power, clocks, sdc and structure. The goals on the
size of the change missed: cells added 256 against 132, nets rerouted 459 against 300. The
failed items stand in signoff/pending with their figures and causes, so a run with that list
ends SIGNOFF OPEN, not PASS.

Metal-only
----------

The ECO is not metal-only. The copied cones use functions that the spare groups do not hold
(AND3 to AND5, OR3 to OR5, AO21, OA21, OA211, OAI21, AOI21, MAJ and XNOR2), most of the cones
lie far from the spares, and the long nets need buffers.

What failed or went unchecked
-----------------------------

- corner spacing between rerouted and held nets (routing check, drc deck), see Routing;
- the slew limit on one frozen net, 338.1 ps against 320, see Timing;
- the goals on the size of the change, which came from the plan to build the patch in the
  strip: cells added 256 against 132, nets rerouted 459 against 300;
- the plan itself: new cells outside the strip (see Placement of the patch);
- the ECO design was not built by one ``make signoff`` from a clean checkout; its build was
  made stage by stage in the work tree on the signed-off frozen database (the edit in a folder
  of its own, then moved into build/eco/flow), with the scripts of commit c5aa81b;
- own checks on that build (``make own-checks OWN_FLOW=build/eco/flow OWN_TREE=build/eco/tree``
  steps, run one by one): scan shift through every chain, SLVT share (14.1%), clock check (flop
  skew 51.1 ps at SS) and four-state simulation passed; the floorplan check failed, reading
  signals routed up to level -1, since the DEF round trip of the routing stage drops the
  block's routing layer range. Commit a5c3610 sets the range again in the fill stage; the
  fill stage was rerun on that build with the fix (its final DEF came out byte for byte the
  same), but the floorplan check was not run again before that build was lost with its
  machine;
- the scripts of commit 338236c (checker loop, taps on frozen drivers' nets) ran on the design
  once, in the make signoff of that commit: the edit added 203 cells (60 buffers, 28 on frozen
  drivers' nets) and listed 379 nets to route, 7 cells removed; the routing's first run left 38
  router violations and released 25 held nets; the second run ended with no router violation
  and was spliced, and the router's checker over the whole die (eco/scripts/eco_check_route.tcl)
  was killed by the kernel at 49 GB of memory, so there is no checker figure, no finished ECO
  layout and no sign-off of it. The checker has to run in windows on the design
  (runs/signoff_338236c_run.txt);
- the drc deck ran on 107 of 532 windows, as it does for the frozen design.

The picture (runs/eco_cells.png, made by ``make eco-image`` from eco/scripts/eco_image.tcl)
shows the whole die with the spares taken in the first highlight colour and the new cells in
the second.

.. image:: eco_cells.png
   :alt: the ECO's cells on the die
