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
   then runs on the spliced design (eco/scripts/eco_check_route.tcl, window by window from
   commit 2bfa29f), and the held nets in its markers with a rerouted net are routed in the next
   run (from commit 338236c), five runs at most.
4. ``eco-tapped`` (from commit 751b410) routes the tapped frozen nets again on the loop's
   design, every other net held, in guides built from their frozen wire
   (eco/scripts/eco_tapped_frozen.tcl, eco/scripts/eco_tapped_guides.tcl); later, a tapped net
   that only gained pins keeps its frozen wire and gains a branch to them
   (eco/scripts/eco_tapped_keep.py, eco/scripts/eco_tapped_merge.py), and from commit 0ec18d6
   guard bands keep the guided nets off the track next to a held wire
   (eco/scripts/eco_tapped_guard.tcl), which is where the design's stage starts.
5. ``eco-fix`` (eco/scripts/eco_corner_fix.py, from commit 27fe5bb) lengthens the rerouted net's
   line end at each corner-spacing marker of the checker past the held net's end (from commit
   0c89059 only where the new end keeps its end-of-line clearances, and else the held net's end),
   and keeps the patched design only when the checker leaves fewer markers on it. From commit
   e05b8d8 ``eco-tapped-fix`` runs eco-tapped and eco-fix in rounds (three at most): a held net in a
   marker that the fix could not patch beside a rerouted net is routed with the tapped nets in
   the next one (eco/scripts/eco_tapped_release.py).
6. ``eco-finish`` fills (eco/scripts/eco_fill.tcl), extracts and reports
   (eco/scripts/eco_extract.tcl) and streams the GDS.

Every figure below names its run. The builds up to commit c5aa81b were made in the work tree
on the signed-off frozen database (the closure build's final database, whose layout equals that
of the clean ``make signoff`` of commit 5deac8d). The 9b583a8 build stands on the frozen final
database of the ``make signoff`` of commit 338236c, whose stages hashed as those of the
signed-off build: its edit and first two routing runs are that make signoff's, and the work tree
took the routing up after its second run with the scripts of commit 9b583a8 (``make eco-route
ECO_ROUTE_RESUME=1``, then ``eco-fix`` and ``eco-finish``). The 0c89059 build takes the 9b583a8
build's loop design (its fifth run's splice) through ``make eco-tapped`` of commit 751b410 and
``make eco-fix eco-finish`` of commit 0c89059, in the work tree. The last build, the a7e30a7
build, takes the same loop design through eco-tapped with guard bands (commit 0ec18d6) and
eco-fix, then two more rounds of eco-tapped and eco-fix with held nets routed with the tapped
nets (commit e05b8d8, started by hand with the steps of ``eco-tapped-fix``), and ``make
eco-finish``, in the work tree; it is signed off at commit a7e30a7.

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
differences are taken as restructuring by synthesis alone. A register that synthesis leaves
unnamed (``_134188_``) bears the name of a gate in the database; the stage counts only a
register of the database as frozen, pairs it with its frozen counterpart ``_136350_``, and stops
on any other such clash. In the builds below, up to the a7e30a7 build, five registers of the ECO
netlist were not in the database: ``u_outlier.row_error``, which the frozen design lacks,
``u_drain.res_tuser[2]``, which its synthesis held at zero, and ``u_ingress.rows[0]`` to
``rows[2]``. The frozen design never reads the three low bits of R, so its synthesis removed
them, and the patch's comparison then read all 12 bits of R. A legal R is a multiple of 16
wherever a record meets it, so the patch now compares bits 15 to 4 of the row with bits 11 to 4
of R, with the same outcome for every row and every legal R (all 65,536 rows against R = 16 to
2048 compared in a script). The proof still lists the same three register bits. ``make
eco-registers`` (eco/scripts/eco_registers.py) now compares the ECO netlist's registers with the
frozen synthesis netlist, or with a database, and fails on any new register outside
eco/new_registers.txt. On the ECO netlist of the old patch it failed (file names as the default
build folders give them)::

    eco-registers: 14667 registers in build/flow/1_synth.v, 14672 in build/eco/flow/1_synth.v
    eco-registers: unnamed register _134188_ taken as _136350_
    eco-registers: new register u_drain.res_tuser[2]$_SDFFE_PN0P_
    eco-registers: new register u_ingress.rows[0]$_DFFE_PP_ is not in eco/new_registers.txt
    eco-registers: new register u_ingress.rows[1]$_DFFE_PP_ is not in eco/new_registers.txt
    eco-registers: new register u_ingress.rows[2]$_DFFE_PP_ is not in eco/new_registers.txt
    eco-registers: new register u_outlier.row_error$_SDFFE_PN0P_
    eco-registers: 3 new registers are not needed

and on that of the new patch it passed with ``u_drain.res_tuser[2]`` and ``u_outlier.row_error``
alone (14,669 registers). Read from the frozen design's database after global placement (14,679
names, the frozen synthesis's 14,667 and 12 spare flops), it gave the same results. The layout
stage checks the same list, but that guard has not run, since no frozen database was at hand.
The ECO has not been laid out with the new patch.

The edit alone (``make eco-edit``) ran with the new patch at commit 8f5aea8 on the frozen
design's database after the clock tree, the latest stage of a clean build then at hand, as a
forecast. It took both new registers onto spare flops, added 93 cells (28 of them buffers, 67
swapped to SLVT), reused three spares, removed seven cells and listed 191 nets to route, against
203 cells and 379 nets of the old patch's edit on the final database. The patch's endpoints read
+146 ps of setup on placement estimates.

In the clean build of commit 7ebc9fc, ``make eco-layout`` then ran on the signed-off final
database. ``make eco-registers`` passed with the two needed registers, and the edit's own guard
on the same list passed. The edit took both new registers onto spare flops, added 94 cells (29
of them buffers, 68 swapped to SLVT), reused three spares, removed the seven cells that the
[frozen] table lists and listed 192 nets to route. The patch's endpoints read +115.9 ps of setup
on placement estimates (``u_drain.res_tuser[2]``). Its routing was stopped with the session, so
the goals, which sign-off judges on the routed layout, have not been measured for this patch.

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

The release loop and the corner fix on the design (9b583a8 build)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checker over the whole die passed 49 GB and was killed in the make signoff of commit
338236c. It keeps the workers of every tile of its box until the box is done, so from commit
2bfa29f it runs in 15 windows of 16 by 16 of its tiles (a tile is seven global-routing cells, about
4 um), one after the other in one session, each checked in a box one tile wider and the reports
merged. On the design it took 10 to 12 minutes and 21 GB a check. On the example design it
gives the same markers as the whole-die check (15, 10 and 4 in the three runs). The wider box is
needed: a tile's worker can report a marker outside its own tile, and the checker keeps only the
markers inside its box, so windows of one tile without the margin lost all four of the
example's remaining markers.

Most of the checker's markers on the design are false ones at the edges of its tiles: 1,300 of
the 1,415 on the splice of the second run and 1,301 of the 1,395 on that of the fifth lay within
50 nm of a tile edge (most of them 12 or 30 nm away), most between two held nets, whose wires are the frozen
design's, which sign-off's routing check passed. The ones farther away were corner-spacing
markers, each with a rerouted net: 114 after run 2 (104 with a rerouted net), 95 after run 3 and 94
after run 5 (these counts were taken from the reports with the same 50 nm rule). The release loop
(runs/eco_route_runs.txt):

- run 1 (the make signoff of 338236c): 38 router violations, 25 held nets released;
- run 2 (the same make signoff): no router violation, spliced; the checker in windows (work tree)
  left 1,415 markers, and 120 held nets were released;
- run 3: no router violation; 1,382 markers; 99 held nets released;
- run 4: 4 router violations (metal spacing and end-of-line keep-out on M2 between a rerouted
  and a held net); 1 held net released;
- run 5: no router violation; 1,395 markers; the last run, so nothing was released.

The loop does not converge on the design: each released net is routed again beside other held
nets, and the corner-spacing misses move outward with it (94 of them left after five runs). It
also raised the nets rerouted from 379 to 624.

``eco-fix`` therefore closes them where they are. Each corner-spacing marker is two line ends on
neighbouring tracks, 18 nm apart across the tracks on M2 and M3 and staggered by 0 to 14 nm along
them, against a corner spacing of 20 nm. eco/scripts/eco_corner_fix.py finds the rerouted net's
shape whose corner lies at the marker, and lengthens that end along its track past the held
net's end by 10 nm, with a patch of the shape's own width, so the two ends run side by side at the
tracks' own spacing. No held net changes. On the splice of run 5 it patched 99 of the 189
corner-spacing markers on 81 rerouted nets, every one that had a rerouted net; the 90 left were
between two held nets, all within 50 nm of a tile edge. The checker then left 1,299 markers,
all within 50 nm of a tile edge, so the patched design stood. Sign-off's routing check and the
drc deck found no miss on it (Sign-off below). On the example design, after one routing run,
the fix patched 11 of 11 corner-spacing markers and the checker went from 15 markers to 5: the
four of the example's own layout and one corner-spacing marker 12 nm from a tile edge
(``make eco-route eco-fix ECO_FLOW=build/eco_example/fix ECO_ROUTE_RUNS=1`` on a copy of the
example's edit, work tree).

Fixing the markers by patches was the third way tried against this miss, after the release of
held nets on the router's violations (c5aa81b) and on the checker's markers (338236c), which left
141 and 94 of them.

The tapped frozen nets and the corner fix's clearances (0c89059 build)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frozen net that the patch taps (a touched net that the frozen design also has: 175 of the
379) loses its wire in the edit and is routed in the loop as a new net, on layers of the
router's choice. That moved the 95 um trunk of ``_004357_`` from M6 to M4 and broke the slew
limit (Timing). From commit 751b410 the stage ``eco-tapped`` runs between the loop and the
corner fix: eco/scripts/eco_tapped_frozen.tcl writes each tapped net's frozen pins and wire
shapes from the frozen final database, and eco/scripts/eco_route_held.tcl, with
``ECO_TAPPED_FROZEN``, destroys those nets' wires on the loop's routed design, holds every
other net, and routes them again in guides rebuilt from the frozen wire
(eco/scripts/eco_tapped_guides.tcl): each frozen shape on its own layer over the global-routing
cells that it spans and one cell round them, and a branch on M2 and M3 from each new pin to the
nearest frozen shape on M1 to M3. The new wiring is spliced into the loop's design, which stays
as eco_routed_untapped.def. On the design (work tree, the build that follows the 9b583a8 one):
8,319 guides and 185 branches for the 175 nets, no router violation left after six iterations (780 in the first), 16 min
and 16 GB. Wire of the 175 nets by layer, in um (reports/eco_tapped.txt, and the same measure on
the 9b583a8 build's final DEF):

.. list-table::
   :header-rows: 1

   * - layer
     - frozen design
     - the loop (9b583a8 build)
     - eco-tapped
   * - M2
     - 253
     - 848
     - 622
   * - M3
     - 835
     - 1,278
     - 1,399
   * - M4
     - 1,889
     - 1,840
     - 1,864
   * - M5
     - 178
     - 278
     - 267
   * - M6
     - 1,063
     - 968
     - 1,210
   * - M7
     - 32
     - 12
     - 39

``_004357_`` came back to M6: 92.9 um of 103.3 um (95.3 of 104.0 in the frozen design, 1.0 of
106.8 after the loop). The nets are longer than the frozen ones by the branches to the patch's
pins, which lie up to 25 um from the frozen wire.

The checker on the splice left 1,439 markers, 131 of them farther than 50 nm from a tile edge,
all corner spacing between a rerouted and a held net. The corner fix of commit 27fe5bb patched
144 of them, but one patch ran a line end of the tapped net ``_000110_`` on M2 26 nm short of
the end of the held net ``_041868_`` on the same track, against the end-to-end spacing of 31 nm:
the checker then left 4 end-of-line markers there. From commit 0c89059 the fix tests each
lengthened end against every other net's wiring, on the patch and ahead of the new end within
the layer's end-to-end spacing or end-of-line keep-out and the keep-out's side extension
(LEF58_SPACING and LEF58_EOLKEEPOUT of the technology LEF, read by the script; nets of a
non-default rule grow by their extra spacing), and where the rerouted net's end can't be
lengthened clear it lengthens the held net's end instead, with the same test. On the splice it
patched 144 of the 234 corner-spacing markers, one of them on the held net ``_000519_`` in place
of ``_000110_``; the 90 left are between two held nets at tile edges. The checker then left
1,298 markers, all within 50 nm of a tile edge (runs/eco_route_runs.txt).

Kept tapped nets: the frozen wire and a branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Guides keep a tapped net's layers and global-routing cells but not its tracks, and in the
0c89059 build one tapped net moved next to a held net's trunk (Timing). From the commit that adds
eco/scripts/eco_tapped_keep.py, ``eco-tapped`` keeps the frozen wire of every tapped net that
still has all its frozen pins and gained new ones. The script puts that net's frozen routing,
from the frozen final DEF, back into a copy of the loop's design; the scratch design holds it
like any other net, and the new pins move to a branch net of their own whose other pin is drawn
on the frozen segment nearest to them (on any routing layer, 120 nm along the track,
``ECO_BRANCH_PIN_NM``). The held wire is cut there and 100 nm beyond each end of the pin
(``ECO_BRANCH_GAP_NM``), so that the branch's via can land anywhere on the pin, and the cut keeps
40 nm from the net's own vias, patches and other segments (``ECO_BRANCH_CLEAR_NM``); a segment
without such room, or a frozen wire over a cell of the patch, sends the net back to the guides.
The router leaves violations between a branch and its own kept net, which become one net, so the
stage counts those apart and fails on any other. eco/scripts/eco_tapped_merge.py then appends
each branch's routing to its kept net's frozen routing in the spliced design.

``make eco-tapped-example`` runs the stage on the flow's example design gcd: eight routed nets
gain an inverter in a decap's place near one of their loads (eco/scripts/eco_tapped_example_prep.tcl),
and the stage routes them with gcd's final database as the frozen one. Four kept their frozen
wire and gained a branch, four went to the guides (their segments, under 0.4 um, have no room
for the pin), the router left no violation, and the checker left on the result the same five
markers, line for line, that it leaves on gcd's own layout (runs/eco_tapped_example.txt). The
first versions there failed and were changed: a cut only as long as the pin left a short
between the branch's via and the held wire on six of six nets, and a gap of 60 nm left an
end-of-line violation on one.

On the design (work tree, on the loop's design of the 9b583a8 build, commit f80ee3b), 155 of the
175 tapped nets kept all their frozen pins; 136 kept their frozen wire with a branch and 19 had
no segment with room for the pin, and went to the guides with the other 20. The router ran all
24 iterations (46 minutes, 29.8 GB) and left 15 violations: 12 between a kept net and its own
branch, which the stage counts apart, and 3 shorts between a branch and another net, on M3 and
M4 (the branches of ``net2255``, of ``_000616_`` beside the clock leaf net
``clknet_leaf_15_core_clk_regs``, and of ``_041686_`` beside a net of the patch). The stage then
let the loop's design stand (runs/eco_route_runs.txt). Two first runs on the design had sent too
many nets to the guides, ``net2286`` among them: the pin was allowed only on M2 to M5, and only
at the point nearest the new pins; both were changed before this run. From commit 3ae39dc the
stage runs again with the kept nets whose branch met another net routed in guides, and then
with every tapped net in guides, before it lets the loop's design stand; its second run on the
design, with those three nets given as ``ECO_TAPPED_DEMOTE_FROM`` (133 nets kept), left 11
violations: 7 between a kept net and its own branch and 4 shorts between two other nets
(``_013515_`` and ``act_write_data[91]``, ``_041726_`` and ``net14638``, among them), which no
branch touches, so no net was sent to the guides and the stage went on to its third run, every
tapped net in guides, which routed with no violation in 15 minutes and was spliced. The kept-wire
route did not come through on the design: holding the kept nets' frozen wires leaves the router
too little room for the nets round them. The corner fix, fill and sign-off were not run on that
splice.

Guard bands beside held wires (guard build)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slew miss of the 0c89059 build came from one guided tapped net, ``net2286``, taking the M6
track next to the held trunk of ``_019543_`` for 50 um, where its frozen wire ran four tracks
away (Timing). From commit 0ec18d6 the guided run draws guard bands in its scratch design
(eco/scripts/eco_tapped_guard.tcl): beside each held segment from M4 up
(``ECO_TAPPED_GUARD_LOW``), along its layer's direction, at least 5 um long
(``ECO_TAPPED_GUARD_UM``) and inside a tapped net's guides on its layer, a routing obstruction
covers the next track on each side (from 1 nm off the wire to one pitch less 1 nm, so the track
after it keeps its spacing). A band leaves out each tapped net's frozen wire that lies in it (a
pitch beyond its ends), so the net can take its frozen track again, and each pin of a routed
net. The bands are the scratch design's own; the splice takes only the routed nets' wiring. M2
and M3 get none, since the branches need their pin access there. Each run now reports where a
tapped net's new wire runs beside such a held segment, for at least the same length, and its
frozen wire did not (reports/eco_tapped_adjacent.txt). The design's stage starts at this run
(``ECO_TAPPED_FIRST_RUN`` = 3); the kept-wire runs stay as runs 1 and 2, and the guided run
without bands as run 4.

On gcd (``make eco-tapped-example``, runs/eco_tapped_example.txt; bands from 0.5 um on M2 up,
since gcd's wires are short and low), the kept-wire run with bands routed clean with the
checker's five markers of gcd's own layout. With segments from 50 nm, the guided run without
bands put the tapped nets beside held segments in 10 pairs (3.2 um) where their frozen wires
were not, and with bands in 2 pairs (0.6 um), both beside pins, which the bands leave free.

On the design (work tree, the 0c89059 build's loop design, commit 0ec18d6): 5,715 bands (M4
3,665, M5 601, M6 1,412, M7 37) beside 1,901 held segments of 1,539 nets, with 327 cuts for the
tapped nets' frozen wire. The router went from 1,894 violations after its first iteration to
none, in 20 minutes and 16.3 GB. The report lists 2 pairs, 13.3 um in all: ``net2292`` (7.8 um)
and ``net2312`` (5.6 um) beside the held net ``net2281``. ``net2286`` no longer runs beside
``_019543_``. The nets are longer than in the run without bands, and fewer of them follow
their frozen M4 tracks, since loop nets now hold some of those tracks and the next ones are
banded. Wire of the 175 nets by layer, in um: M2 898, M3 1,571, M4 1,363, M5 369, M6 1,444,
M7 89 (frozen: 253, 835, 1,889, 178, 1,063, 32; reports/eco_tapped.txt).

The checker on the splice left 1,444 markers, 140 of them away from tile edges. The corner fix
patched 150 of 241 corner-spacing markers (2 of them on the held net), and the checker then
left 1,297, all but one within 50 nm of a tile edge. The one left is a corner-spacing marker on
M4 between the via pads of the tapped net ``net6942`` and of the held net ``_042852_``, 3 nm
apart along the track and 24 nm across it, which the fix could not patch with its end-of-line
clearances kept. Sign-off's routing check found it too (``signoff run --only
electrical,routing`` on that round's build: routing failed on that one corner-spacing miss on
M4, electrical passed with no slew miss). From commit e05b8d8 ``eco-tapped-fix`` routes such a
held net with the tapped nets in the next round (eco/scripts/eco_tapped_release.py), three rounds
at most (two at that commit, three from the commit of the guard build's sign-off); on gcd a listed held net was routed and spliced so. The guard build's rounds 2 and 3
were started by hand with the same steps (the release list, then ``make eco-tapped`` and ``make
eco-fix``), since its first round had been run before that target existed
(runs/eco_route_runs.txt):

- round 2, ``_042852_`` routed with the tapped nets: no router violation; 1 pair (6.0 um) beside
  a held segment; the fix patched 146 of 237 corner-spacing markers and left one with a
  rerouted net, on M5 between a minimum-area patch of the tapped net ``_004357_`` and a via pad
  of the held net ``_043075_``, level along the track and 24 nm across it;
- round 3, both held nets routed with the tapped nets: no router violation; 1 pair (7.6 um); the
  fix patched 147 of 237, and left 90, each between two held nets; the checker then left 1,296
  markers, every one within 50 nm of a tile edge.

Timing
------

Sign-off's figures (runs/signoff_eco_run.txt for the c5aa81b build, runs/signoff_eco_9b583a8_run.txt
for the 9b583a8 build, runs/signoff_eco_0c89059_run.txt for the 0c89059 build,
runs/signoff_eco_a7e30a7_run.txt for the a7e30a7 build, the guard build's third round) against the
frozen design's clean run:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen design (clean make signoff, 5deac8d)
     - ECO design (work tree, c5aa81b)
     - ECO design (9b583a8 build)
     - ECO design (0c89059 build)
     - ECO design (a7e30a7 build)
   * - setup, worst, SS, both modes (ps)
     - +5.8
     - +3.0
     - +4.6
     - +3.5
     - +4.7
   * - hold, worst (ps)
     - +4.9
     - +1.9
     - +2.4
     - +1.2
     - +4.0
   * - setup through the patch, flow extraction (ps)
     - no path
     - +169.0, drop_data[17] to lookup_keep[0]
     - +156.3, drop_data[66] to lookup_keep[1]
     - +170.2, res_tready to res_tuser[2]
     - +169.6, the same path
   * - hold through the patch, flow extraction, FF (ps)
     - no path
     - +26.3, rows[1] to an accumulator bank's pin_data[26]
     - +26.3, the same path
     - +26.3, the same path
     - +26.3, the same path
   * - slew, worst, SS (ps, limit 320)
     - 310.7 at _089511_/A (make signoff of 338236c)
     - 338.1 at _101041_/B, 6 pins over
     - 329.5 at eco_buffer_20/A and _134557_/A, 3 pins over
     - 322.4 at u_act_buffer.pin_address[59]/D, 1 pin over
     - 311.2 at _089511_/A, none over
   * - power (mW)
     - see runs/signoff.csv
     - 81.7
     - 81.7
     - 81.7
     - 81.7
   * - design area (um2, flow report)
     - see runs/signoff_clean_run.txt
     - 24,744
     - 24,739
     - 24,739
     - 24,739

The worst setup and hold paths of the ECO design are frozen paths whose slack moved by a few
picoseconds, since 452 nets were routed again. The six slew misses are one frozen net,
``_004357_``, from ``u_outlier.drop_data[66]`` at x = 138 um to two lookup-stage gates at
x = 41 um: it gained the input of the patch buffer ``eco_buffer_27``, which the sizing step made
a BUFx10, and was routed again. A buffer on a frozen driver's net should keep the smallest
size. From commit 338236c the edit taps a frozen driver's net at its frozen pin (the driver or
one of its loads) nearest the mean place of the patch's loads, where the frozen wire already
runs: loads within 25 um of such a pin are connected with no buffer, others through a buffer
placed there, which keeps its size (BUFx4, BUFx8 beyond 60 um) and its RVT cell through the
sizing step.

In the 9b583a8 build the same net misses again, by less: 329.5 ps at the tap buffer
``eco_buffer_20`` (a BUFx4 beside the frozen loads in the lookup stage) and at the frozen gate
``_134557_``, three pins in each mode. The cause is the route, not the load: the frozen design
ran the net's trunk on M6 (95.3 um of its 104.0 um), and the scratch design's router, which sees
the net as a new one, put it on M4 (95.6 um of 106.8 um), where the wire is narrower and its
resistance higher (wire lengths by layer read from both final databases). A tapped frozen net
should keep its frozen wire and gain only a branch to the new pin, or be routed in guides from its
frozen path.

The 0c89059 build routes the tapped nets in guides from their frozen path (``eco-tapped``, Routing
above). ``_004357_`` is back on M6 and no longer misses, but one held net does: 322.4 ps at the D
pin of ``u_act_buffer.pin_address[59]``, one pin in each mode. Its net ``_019543_`` is an AO21x1
driving an 80 um wire whose M6 trunk runs at y = 97.104 um; its wire is the frozen one, line for
line. The tapped net ``net2286`` ran on M6 at y = 97.360 um in the frozen design and now runs at
y = 97.168 um, the next track, beside that trunk for 50 um: its guides allow any track of the
frozen cells and the one round them. OpenROAD's timer on the flow's extraction at SS (a script of
the work tree, not committed) reads the net's wire capacitance as 16.01 fF in the frozen design and
19.60 fF in the ECO design, and the driver's output slew as 260.3 and 317.6 ps; the driver's input
slews are unchanged. Guides keep a net's layers and cells but not its track. Two ways against it
were built: keeping each tapped net's frozen wire with a branch to the new pins, whose runs on the
design left shorts (Kept tapped nets), and guard bands beside the held wires (Guard bands), which
the a7e30a7 build used. There ``net2286`` no longer runs beside ``_019543_``, no pin misses the
slew limit, and the worst slew, 311.2 ps at ``_089511_/A``, is the frozen design's worst pin
(310.7 ps there).

Sign-off
--------

``signoff run signoff/yucay_gemv_eco.toml -j 14 --record`` at commit a7e30a7 on the a7e30a7 build
gave SIGNOFF OPEN, 29 checks passed, open: goals (runs/signoff_eco_a7e30a7_run.txt, and the ECO's
rows in runs/signoff.csv). Passed: electrical (no slew, capacitance or fanout miss; worst slew
311.2 ps at SS), routing and drc (in the 107 of 532 windows that the deck ran), slack (setup
+4.7 ps, hold +4.0 ps), equiv, frozen, lvs, gatesim, rtl (11 of 45,118 compare points on random
cycles, as the tool notes), bench, coverage, mutants, faults, ir, power, clocks, sdc,
constrained, exceptions, corners, crossings, structure, placement, size, grid, macros,
parasitics and lock. Open, each with its pending row: the goals cells added (208 against 132)
and nets rerouted (623 against 300: three more than the 0c89059 build, the two held nets that
eco-tapped-fix routed with the tapped nets and a second held net whose line end the corner fix
lengthened). The ECO design is not signed off. The run took 38 minutes.

The same command on the 0c89059 build gave SIGNOFF OPEN,
28 checks passed, open: electrical and goals (runs/signoff_eco_0c89059_run.txt, and the ECO's rows
in runs/signoff.csv). Passed: routing and drc (in the windows that the deck ran), slack (setup
+3.5 ps, hold +1.2 ps), equiv, frozen, lvs, gatesim, rtl, bench, coverage, mutants, faults, ir,
power, clocks, sdc, constrained, exceptions, corners, crossings, structure, placement, size,
grid, macros, parasitics and lock. Open, each with its pending row: the slew limit at one pin of
the held net ``_019543_`` (322.4 ps, Timing) and the goals cells added (208 against 132) and nets
rerouted (620 against 300; one more than before, the held net whose line end the corner fix
lengthened). The ECO design is not signed off.

The same command on the 9b583a8 build gave SIGNOFF
OPEN, 28 checks passed, open: electrical and goals (runs/signoff_eco_9b583a8_run.txt, and the
ECO's rows in runs/signoff.csv). Passed among them: routing (no router violation, no open or
short) and drc (in the 107 of 532 windows that the deck ran, as for the frozen design), slack
(setup +4.6 ps, hold +2.4 ps), equiv, frozen (pins, pin order, outline, placement, M8 and M9
unchanged; no cell moved or resized), lvs, gatesim, rtl, bench, coverage, mutants, faults, ir,
power, clocks, sdc and structure. Open, each with its pending row: the slew limit on the
tapped frozen net (329.5 ps, three pins in each mode) and the goals cells added (208 against
132) and nets rerouted (619 against 300). The first run on the same build, with the pending list
of the c5aa81b build, ended SIGNOFF FAIL with 26 passed, only because the three corner-spacing
rows of routing and drc had nothing left to fail under them; they were removed.

The c5aa81b build, with the same command, gave SIGNOFF FAIL, 26 checks passed, failed: routing,
drc, electrical and goals (runs/signoff_eco_run.txt): 141 corner-spacing misses, the slew limit
at 338.1 ps, cells added 256 and nets rerouted 459.

Metal-only
----------

The ECO is not metal-only. The copied cones use functions that the spare groups do not hold
(AND3 to AND5, OR3 to OR5, AO21, OA21, OA211, OAI21, AOI21, MAJ and XNOR2), most of the cones
lie far from the spares, and the long nets need buffers.

What failed or went unchecked
-----------------------------

In the a7e30a7 build, the last one:

- the goals on the size of the change, which came from the plan to build the patch in the
  strip: cells added 208 against 132 (256 in the c5aa81b build), nets rerouted 623 against 300
  (459 in the c5aa81b build; the release loop added held nets);
- eco-tapped with guard bands and the rounds of eco-tapped-fix ran once on the design, in the
  work tree, on the loop's design of the 9b583a8 build; rounds 2 and 3 were started by hand with
  the target's steps, and the target itself ran only on gcd, where its first round left nothing
  to release; the make signoff of commit 338236c had none of it;
- the guarded run still put tapped nets beside held segments where their frozen wire was not,
  in 1 pair (7.6 um) in round 3, beside pins where the bands are cut; bands cover M4 and up
  only, and held segments from 5 um;
- the slew limit was missed in the earlier builds: 322.4 ps at one pin in the 0c89059 build, on a
  held net beside a tapped net that eco-tapped moved to the next track (Timing); 329.5 ps in the
  9b583a8 build and 338.1 ps in the c5aa81b build, on the tapped net ``_004357_`` itself;
- the plan itself: new cells outside the strip (see Placement of the patch);
- the ECO design was not built by one ``make signoff`` from a clean checkout: its edit and
  first two routing runs are those of the make signoff of commit 338236c on its own frozen
  build, and the rest was made in the work tree with the scripts of commit 9b583a8, on that
  frozen build;
- the release loop did not converge on the design (114, 95 and 94 corner-spacing markers away
  from tile edges after runs 2, 3 and 5); the corner fix closed the 99 that had a rerouted net;
- the checker's markers within 50 nm of its tile edges (1,296 after the fix in the a7e30a7
  build, 1,298 in the 0c89059 build, 1,299 in the 9b583a8 build) were not read one by one;
  sign-off's routing check passed;
- a tile's worker can report a marker more than one tile outside its window, and the windowed
  checker would then lose it; sign-off's routing check reads the whole design;
- own checks on the a7e30a7 build (``make own-checks OWN_FLOW=build/eco/flow OWN_TREE=build/eco/tree``)
  all passed: floorplan (61.5% placed over the L), scan shift (14,470 flops on 8 chains), SLVT
  share 14.1% (13,819 of 98,320 standard cells), clock (flop skew 47.6 ps at SS and 45.1 ps at
  FF) and four-state simulation; on the 0c89059 build they all passed too, with a flop skew
  of 51.4 ps at SS and 44.8 ps at FF (48.7 and 45.1 ps in the 9b583a8 build);
- the scripts of commit 338236c ran on the design once, in the make signoff of that commit: the
  edit added 203 cells (60 buffers, 28 on frozen drivers' nets), listed 379 nets to route and
  removed 7 cells; the router's checker over the whole die was killed at 49 GB
  (runs/signoff_338236c_run.txt), which the windows mend;
- the drc deck ran on 107 of 532 windows, as it does for the frozen design.

The picture (runs/eco_cells.png, made by ``make eco-image`` from eco/scripts/eco_image.tcl)
shows the whole die with the spares taken in the first highlight colour and the new cells in
the second.

.. image:: eco_cells.png
   :alt: the ECO's cells on the die
