# Yucay-GEMV

Yucay-GEMV is a dense-plus-sparse quantized GEMV engine for one decode slot of an LLM
inference accelerator. It multiplies an FP16 activation vector by a tile of INT4 weights with
FP16 group scales, adds a sparse set of FP16 outlier weights, and streams the FP16 result
vector out. It is one flat ASAP7 block, `yucay_gemv`, clocked by `core_clk` at 800 MHz, with
16 `fakeram_256x64` macros (8 activation banks, 8 accumulator banks) on an L-shaped outline
whose notch at the top right holds the weight-fetch block.

![placed layout of the closure build](runs/3_2_detail_place.png)

The design is on the outline that the requirements fix (die box 277.83 x 185.22 um at 3:2,
notch 111.13 x 83.43 um; runs/outline.rst), with the drain's adder rows fenced beside the
accumulator banks, register buffer chains rebuilt as trees, the clock tree's leaves balanced
with delay cells, and two repair rounds on extracted wires after detailed routing, each followed
by a new routing of the whole design: 5_3_eco, and 5_4_eco, which also trims the clock tree on
the final routing (runs/eco_final.rst).

**The frozen design is signed off.** One `make signoff SIGNOFF_JOBS=14` from an empty build/ of
a clone at commit 7ebc9fc (cloned at 0b561ba, which has the same frozen flow inputs, and updated
during detailed routing) rebuilt it from synthesis to GDS in 4 h 20 min and gave SIGNOFF PASS at
yucay_gemv, 28 checks passed (runs/signoff_7ebc9fc_frozen_run.txt, runs/signoff.csv): setup
+5.8 ps at SS in both modes, hold +4.9 ps, no slew or clock-pin slew miss, drc, lvs, routing, ir,
faults, gatesim with the bench run test=outlier_rate, mutants and goals among them. The lock
check was not applicable in that clone, which had no lock folder beside it; `signoff run --only
lock` passes on the same commit. The own checks passed on its final database (`make
own-checks`: floorplan, scan shift through 14,470 flops on 8 chains, SLVT share 13.9%, clock
check with a flop skew of 47.9 ps at SS and 45.2 ps at FF, four-state simulation). Its figures
equal those of the clean run of commit 5deac8d (runs/signoff_clean_run.txt), the first to sign
the design off. signoff/pending keeps one row of the frozen design, the outlier rate, which some
record streams miss at most tile sizes measured and which sign-off does not judge.

**The ECO design passes sign-off on its layout.** Its patch drops every outlier record whose row
is at or beyond R and reports it in bit 2 of `res_tuser`, and it compares bits 15 to 4 of the row
with bits 11 to 4 of R, so that it adds only the two registers it needs (`make eco-registers`
fails on any other new register). The ECO is made on the frozen final database by `make
eco-layout` (runs/eco.rst): the changed registers' cones copied from the new synthesis, placed at
their pins and buffered (94 new cells, 29 of them buffers, and 3 spares reused), only the touched
nets routed, in a scratch design that holds every other net as special wires, until a run ends
without a router violation (`eco-route`), the 97 tapped frozen nets routed again in guides from
their frozen wire, with guard bands that keep them off the track next to a held wire
(`eco-tapped`), and the corner-spacing misses that the router can't see against held wires closed
by patches on line ends (`eco-fix`, in rounds with `eco-tapped-fix`), then fill, extraction and
GDS (`eco-finish`). On the final database of the clean make signoff of 7ebc9fc (the edit of that
run, then `make eco-route` of commit 812d39b and `make eco-tapped-fix eco-finish` of commit
9a17d79 in the same build folder after a session stop), `signoff run signoff/yucay_gemv_eco.toml
-j 14 --record` at commit a39cdca gave SIGNOFF PASS, 29 checks passed
(runs/signoff_eco_7ebc9fc_run.txt): setup +5.7 ps, hold +4.0 ps, worst slew 310.7 ps at the
frozen design's own worst pin, routing and drc clean, no frozen cell moved or resized, 96 cells
added against 132 and 212 nets rerouted against 300. Its own checks passed (`make own-checks
OWN_FLOW=build/eco/flow OWN_TREE=build/eco/tree`: floorplan, scan shift through 14,470 flops on 8
chains, SLVT share 14.0%, clock with a flop skew of 48.7 ps at SS and 45.2 ps at FF, four-state).

**Both designs pass in one `make signoff`.** `make signoff SIGNOFF_JOBS=8` at commit bef8aaf,
whose bench run test=outlier_rate plays the outlier-rate streams of its table and a listed stream
of R = 336 and C = 128, run in the build folder of the clean make signoff of 7ebc9fc, where every
frozen flow stage was up to date by its input hashes, gave SIGNOFF PASS at yucay_gemv (28 checks)
and at yucay_gemv_eco (29 checks), and both designs' own checks passed
(runs/signoff_bef8aaf_run.txt). Its `make eco-layout` ran whole, from the ECO's synthesis to its
GDS, and gave the figures above line for line. The run took 2 h 25 min; the same run at 6613888
and 7b23b0a had given the same figures but the listed stream's. Release 1.0 is not declared: the
outlier rate misses its target at most tile sizes measured and is shown at none (signoff/pending),
and a run of the whole flow from an empty build folder to both sign-offs without a stop has not
been made (about six and a half hours here).

The ECO stages keep options that the present layout does not use, each with the commits at which
it ran on the design (runs/eco.rst): `ECO_CHECK_RELEASE=1`, the router's checker on each splice
with the release of the held nets in its markers (commits 338236c and 9b583a8, and the first
start on the 7ebc9fc build at c2a07d4; `make eco-example` runs it on the flow's example design),
with `ECO_ROUTE_RESUME=1` to take such a loop up (9b583a8); and `ECO_TAPPED_FIRST_RUN=1`, the
kept-wire route of eco-tapped, where each tapped net that only gained pins keeps its frozen wire
and gains a branch (commits f80ee3b and 3ae39dc, which left shorts on the design; `make
eco-tapped-example` runs it clean on the example design).

The frozen design's make signoff of commit 338236c (started from an empty build/ and resumed in
the same build folder after a session stop, every stage's input hash equal to those of the
signed-off build) gave SIGNOFF FAIL with 27 checks passed and one failed: faults, whose Murphi
pipeline model entry could not build because Rumur was not installed on that machine (make exit
127). With Rumur installed, the whole `signoff run signoff/yucay_gemv.toml -j 14 --record` on
that same build gave SIGNOFF PASS, 29 checks passed, faults 8 of 8, with the same figures as the
clean run of 5deac8d (runs/signoff_338236c_frozen_run.txt).

## Targets and measured results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV, 40 ps setup uncertainty | 800 MHz (1.25 ns) | passed: setup +5.8 ps in both modes | clean make signoff, slack | 7ebc9fc |
| hold at SS, TT and FF, 8 ps uncertainty | no miss | passed: +4.9 ps worst | clean make signoff, slack | 7ebc9fc |
| slew, capacitance, fanout | Liberty and the SDC | passed at SS, TT and FF | clean make signoff, electrical | 7ebc9fc |
| clock-pin slew at TT | at most 60 ps | passed | clean make signoff, clocks | 7ebc9fc |
| port registers near the mean clock arrival | within 5% of the period | passed in both modes | clean make signoff, clocks | 7ebc9fc |
| modes, port budgets, drivers, loads, derates | func and shift; 500 ps notch edges, 625 ps left and bottom | passed: sdc, constrained, exceptions, corners, crossings | clean make signoff | 7ebc9fc |
| static IR drop | at most 2% a rail | passed | clean make signoff, ir | 7ebc9fc |
| supply pins on their nets | every pin | passed | clean make signoff, grid | 7ebc9fc |
| DRC, LVS, routing, antennas | clean | passed: drc, lvs and routing (no router violation, no open or short); ASAP7 has no antenna rules | clean make signoff | 7ebc9fc |
| signals on M1 to M7, M8 and M9 power only | as stated | passed (routing check, top layer M7) | clean make signoff, routing | 7ebc9fc |
| final netlist equal to the synthesised one and to the RTL | proved | passed: equiv, rtl, structure, gatesim (the bench on both netlists) | clean make signoff | 7ebc9fc |
| tile time, 1024 x 1024, G = 128, scaled to 8 columns | at most 17,100 cycles | 16,404 (32,808 cycles at LANE_COLUMNS = 4) | clean make signoff, goals | 7ebc9fc |
| outlier records on random rows with the dense sweep running | at least 1.8 a cycle | **missed** at LANE_COLUMNS = 4 by some of 4,096 streams at 32 of the 99 sizes run from R = 160 on: every size of C = 128 up to R = 512, of C = 256 up to 320, of C = 512 up to 208 and of C = 1024 up to 192, and R = 160 at every C (up to 936 of 4,096, lowest 1.548); by some of 64 streams at every size below R = 160 but R = 16 at C = 128 (lowest 0.953); at LANE_COLUMNS = 8 at 39 of the 99 sizes, up to R = 1536 at C = 128 (lowest 1.478). **Not shown** at the other sizes run, where none of 4,096 fell below 1.8, since a sample does not show every stream; other R are not covered (Yucay-GEMV interface, section Throughput; signoff/pending; runs/outlier_rate.rst) | make outlier-rate, bench test=outlier_rate, RTL | bef8aaf (4,096 streams a size), 6613888 (64) |
| results bit-exact to the reference model | every bench run | 15 of 15 bench items pass | clean make signoff, bench | 7ebc9fc |
| coverage of lines and branches | at least 90% | 100% lines, 99.8% branches | clean make signoff, coverage | 7ebc9fc |
| mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | clean make signoff, mutants | 7ebc9fc |
| cells | about 50,000 (ceiling 100,000) | 78,556 after synthesis (73,070 without buffers and ties); 98,124 standard cells in the final layout without taps, fill and decaps | clean make signoff, size; make slvt-share in its own checks | 7ebc9fc |
| starting utilization | 53%, fixing the outline at RTL freeze | 53% of the synthesis area over a 40,237 um2 core L; 49% after the clock tree and routing repair by the flow's count | runs/outline.rst | 84a81d2 |
| clock skew and insertion, own check | SRAM clock pins within 5% of the period of the flops' mean; flop skew at most 5% (62.5 ps) | passed: flop skew 47.9 ps at SS and 45.2 ps at FF; SRAM clock pins -14.3 to +12.1 ps from the flops' mean at SS | make check-clock (make own-checks), and the sign-off run's fault entry | 7ebc9fc |
| SLVT share, own check | at most 35% of cells | 13.9% (13,655 of 98,124 standard cells) | make slvt-share (make own-checks) on the final database | 7ebc9fc |
| scan chains, own check | every flop on a chain, 8 of about equal length | passed: 14,470 flops on 8 chains of 1,807 to 1,809, a pattern flushed through each in the final netlist | make scan-shift (make own-checks) | 7ebc9fc |

The ECO design beside it (signoff/yucay_gemv_eco.toml; the 7ebc9fc build of the present patch,
runs/signoff_eco_7ebc9fc_run.txt, sign-off at commit a39cdca; the a7e30a7 build of the earlier
patch in runs/eco.rst):

| target | specification | ECO design | frozen design |
|---|---|---|---|
| core_clk at SS, 800 MHz | no setup miss | passed: +5.7 ps | +5.8 ps |
| hold | no miss | passed: +4.0 ps | +4.9 ps |
| slew | at most 320 ps | passed: 310.7 ps worst at SS, the frozen design's worst pin | passed |
| DRC, routing | clean | passed: no router violation, no open or short; drc in the windows that the deck ran | passed |
| LVS, equiv, rtl, gatesim, bench | pass | passed | passed |
| frozen: pins, pin order, outline, placement, M8, M9 | unchanged | passed: 0 cells moved or resized | not applicable |
| cells added, nets rerouted (the ECO's own goals) | at most 132 and 300 | passed: 96 and 212 (208 and 623 with the earlier patch) | not applicable |
| IR drop, power | at most 2% | passed: 0.97%; 81.7 mW | passed |
| own checks: clock skew, SLVT share, scan, floorplan, four-state | as for the frozen design | passed: flop skew 48.7 ps at SS, SLVT 14.0%, 14,470 flops on 8 chains | passed |

## Status

RTL freeze is declared at commit 03e042f, the last change of rtl/. The outline is derived
from that netlist's synthesis area (21,334.56 um2 at 53%): die box 277.83 x 185.22 um at 3:2
with a notch of 40% by 45% of it, core L 40,206 um2 (doc/specification.rst, Area and outline).
From now on an RTL change needs a reason from a report, a review finding or a failing test.

Closed: the specification (doc/), the bit-exact reference model and its generated cases, the
Murphi models of the stream protocol and of the accumulator pipeline, the full-size RTL at
LANE_COLUMNS = 4, the self-checking testbench (12 runs, mutants and coverage in CI), the
constraints of both modes, and the flow from synthesis to GDS: L floorplan, macro and pin
placement by query, M1 to M9 power grid with an 8 um M8/M9 mesh, taps, scan swap and 8 chains,
spare cells and low density beside the drop stage, clock gates cloned down to their flops, the
clock tree with the SRAM clock pins on the register tree and the chains restitched in tree
order, global and detailed routing (no overflow, no router violation), fill, the final views
(DEF, netlist, SPEF) and the GDS, which passes drc and lvs. The bump sources of the ir check come from
flow/scripts/power_sources.py. Own checks, each with a [[fault]] entry that the whole run saw
caught: model tests, Murphi pipeline model, floorplan and utilization, four-state simulation,
and scan shift through every chain of the final netlist (an open chain, and the scan_en
settling assertion), and SLVT share (its fault build stopped on a dont_touch spare in the first
run and was caught in the second). The clock skew and insertion check passes on the final database (flop skew 47.9 ps at SS).
The ECO: the patch and its checks (eco-registers, the ECO's function checks), the layout stages
from the edit to the GDS, and the ECO design's sign-off (SIGNOFF PASS on the 7ebc9fc build, with
its goals on the size of the change) and own checks.

Open (signoff/pending keeps only what still fails):
- one `make signoff` of both designs from an empty build folder without a stop: the runs of
  7b23b0a, 6613888 and bef8aaf passed both designs in the build folder of the clean run of 7ebc9fc,
  whose frozen stages they did not redo (runs/signoff_bef8aaf_run.txt). The whole run takes about six and a
  half hours here;
- the ECO routing checker's markers at the edges of its tiles (1,285 on the 7ebc9fc build, 4 of
  them with a rerouted net) were not read one by one, and 7 of the 212 nets that sign-off counts
  as rerouted are in none of the stage's lists; sign-off's routing and drc checks passed;
- routing only the nets that a repair round changes: both rounds route the whole design again
  (about 40 minutes each on 12 threads). Extraction in a session of its own let the second
  round route only its changed nets without a violation, but the flop skew rose to 86.4 ps and
  setup to -19.0 ps (runs/eco_final.rst), and the cause has not been read;
- the placement of commit 3154006 (buffer chains behind an inverter rebuilt, setup at
  placement -8.9 ps against -63.1 ps) reached global route only; commit 5deac8d went back to the
  placement that was routed and signed off;
- the wire estimates: setup read -9.3 ps at the clock tree stage and -106.7 ps on the global
  routes before repair in the build of commit 27a6175, more than the 30 ps aimed at; the gap
  comes from repeater nets that detour between the macro columns (runs/wire_estimates.rst);
- the outlier rate against 1.8 records a cycle at 0.5% outliers and G = 128: missed at the
  sizes that the targets table names, and shown at none, since a sample of streams does not show
  that every stream reaches it (signoff/pending outlier_rate; runs/outlier_rate.rst). Bench run
  test=outlier_rate holds its sizes to the lowest rates that make outlier-rate measured there,
  and a listed stream of R = 336 and C = 128 to its own 1.734;
- five surviving mutants, within the bars (28 of 30 and 17 of 20 caught in the clean run, after the 64-row
  burst, now in test=outlier_rate, caught mutant 31, the dense scale unit's last-group flag), that no check
  from the specification catches (runs/mutants.rst): four are equivalent in every reachable
  state at LANE_COLUMNS = 4 (the hidden-bit term of outlier adder 0, the zero-sign register of
  outlier adder 1, the dense scale unit's block count, and one term of the ingress weight-valid
  logic), and one changes only the cycles in which a stream is held, which the specification
  leaves free (the gather arbiter's alternation).

Figures come from the commits named in the table. Only a SIGNOFF PASS of `signoff run` counts
as signed off.

## Documents

- `doc/specification.rst`: the plan, with units, memories, clocking, floorplan and the derived
  sizes and margins.
- `doc/interface.rst`: what is seen at every port, the exact arithmetic, errors and reset.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/models.rst`: the Murphi models of the stream protocol and the accumulator pipeline.
- `runs/`: the table of runs and a record of each run that decided something.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the reference model's tests, the four-state simulation of the RTL (`make
fourstate`), the sign-off function checks on the RTL (`signoff run signoff/yucay_gemv.toml
--only lock,design,bench,coverage,mutants`), the flow through global and detailed placement,
`signoff run --early` on the placed database, the floorplan and scan checks on the placed
design (`make check-floorplan`), the SLVT share (`make slvt-share`) and the pin-order files
(`make pin-order-check`), and ends with a line `ci: N passed, M failed`. A clean run took 16 to 24 minutes on 15 cores. The frozen flow to GDS
takes about four and a half hours, its sign-off run 35 minutes and its own checks 8, and the
ECO's layout about an hour more with its sign-off (20 minutes) and own checks; all run outside
CI (`make signoff`).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`
(global and detailed routing), `make 5_3_eco` and `make 5_4_eco` (the two repair rounds on extracted wires), `make gds` (fill,
final views and the GDS), `make signoff` (the flow to GDS, the bump sources from the final
grid, the whole `signoff run signoff/yucay_gemv.toml --record` and `make own-checks`, then the
ECO on the frozen final database, `make eco-layout` (edit, routing until a run ends without a
router violation, `eco-tapped-fix`: `eco-tapped` with guard bands and `eco-fix` in up to three rounds, then fill, extraction and GDS), signed off with
signoff/yucay_gemv_eco.toml), `make views` (GDS, LEF abstract, Liberty at SS, TT and FF,
netlists, SPEF and mode SDCs of both designs, in build/views/frozen and build/views/eco), `make pin-order` and `make pin-order-check` (the
pin lists of doc/pins), `make eco-bench` (the ECO design's testbench), `make eco-registers` (the
registers that the ECO's synthesis adds to the frozen design's, against eco/new_registers.txt), `make eco-example` and `make eco-tapped-example` (the
ECO's routing stages on the flow's example design gcd), `make unit-cells` (the
cell count by unit), `make check-clock` (skew
and insertion delay over the flops and SRAM clock pins of the extracted final database), `make
scan-shift` (the scan shift simulation through every chain of the final netlist, 4 minutes),
`make power-sources`, `make image` (the layout picture), `make model` (the Murphi models,
outside CI), `make outlier-rate` (the outlier rate by tile size at both lane widths, about
three and a half hours, runs/outlier_rate.rst; `python3 tests/rate_tables.py --write doc/interface.rst`
then prints its tables into the interface), and `python3 tests/gen_cases.py` (regenerates the bench cases in `tests/cases/`
from the reference model). Each flow stage saves its database under `build/flow/` and is redone
when its inputs' content, its settings or the thread count (`NUM_CORES`, 8 by default) change.
`build/` may be a link to a cache folder; it is never committed.

## Tools

- `signoff`, the installed sign-off command, which judges the design. Only its SIGNOFF PASS
  counts as signed off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, for synthesis; OpenROAD for the
  project's own stages; Yosys, Verilator and KLayout (through `$PYTHON_EXE`).
- Python 3 with numpy and pytest, for the reference model and its tests.
- Rumur (Debian package `rumur`) and a C compiler, for `make model`.
