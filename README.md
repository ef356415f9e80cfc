# Yucay-GEMV

Yucay-GEMV is a dense-plus-sparse quantized GEMV engine for one decode slot of an LLM
inference accelerator. It multiplies an FP16 activation vector by a tile of INT4 weights with
FP16 group scales, adds a sparse set of FP16 outlier weights, and streams the FP16 result
vector out. It is one flat ASAP7 block, `yucay_gemv`, clocked by `core_clk` at 800 MHz, with
16 `fakeram_256x64` macros (8 activation banks, 8 accumulator banks) on an L-shaped outline
whose notch at the top right holds the weight-fetch block.

![placed layout of the closure build](runs/3_2_detail_place.png)

The design was routed to GDS and taken through the whole sign-off run once on the first
outline (build of commit 84a81d2, runs/first_full_pass.rst). That run ended SIGNOFF FAIL with
23 checks passed, drc, lvs and routing among them. The design is not signed off.

The closure build starts from the floorplan on the outline that the requirements fix (die box
277.83 x 185.22 um at 3:2, notch 111.13 x 83.43 um; runs/outline.rst), with the drain's adder
rows fenced beside the accumulator banks, register buffer chains rebuilt as trees, the clock
tree's leaves balanced with delay cells, the test enables of the clock gates buffered by
location and the incremental route opened before repair. Its build of commit 27a6175 reached
global route with no overflow and -16.5 ps setup, but its detailed routing did not converge
(377 to 1,027 violations from iteration 14 on, all in one corner of the drain's fence packed to
100%; runs/detailed_route.rst). Commit 4587a2c caps the fence's density bin by bin and makes the
leaf balancing converge on the new placement (runs/clock_tree.rst). Its build (flow of commit
25cdc8a, bump sources of b2fe506, 8 threads, routing on 12) gave setup -15.0 ps and flop skew
63.9 ps at SS at the clock tree stage, no overflow and -0.03 ps at global route, and no router
violation after 27 iterations of detailed routing. The repair round on extracted wires then
routed the whole design again (no violation after 17 iterations). The whole sign-off run on
the build of commit b341c14 (runs/signoff_closure_run.txt, runs/signoff.csv) ended SIGNOFF FAIL
with 17 checks passed, drc, lvs, routing, grid, bench, coverage and mutants among them. Its
misses: setup -17.0 ps on 8 endpoints, hold -3.1 ps at FF on 4, 19 pins over the slew limit
at SS (worst 338 ps), clock-pin slew 65.4 ps at TT on 4 pins, and the own clock check (flop skew
67.9 ps at SS). gatesim, equiv, rtl, structure, crossings, power, ir and parasitics passed every
item and failed only on pending rows, written from the run before, that no longer fail; those
rows are now gone (the run before, on b2fe506, had the clock trim's nets named like their
cells, which broke the netlist). The design is not signed off. The table below gives the
closure build where a row names it and the first full pass elsewhere.

## Targets and measured results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV, 40 ps setup uncertainty | 800 MHz (1.25 ns) | missed: setup -17.0 ps, 8 of 30,865 endpoints, TNS -46.5 ps, from u_drain.high_pending to the drain's row 3 adder | whole sign-off run of the closure build, slack | b341c14 |
| hold at SS, TT and FF, 8 ps uncertainty | no miss | missed: -3.1 ps at FF in both modes, 4 endpoints, on activation bank 0's write data | whole sign-off run of the closure build, slack | b341c14 |
| slew, capacitance, fanout | Liberty and the SDC | missed: 19 pins over the 320 ps slew limit at SS, worst 338 ps; TT and FF pass | whole sign-off run of the closure build, electrical | b341c14 |
| clock-pin slew at TT | at most 60 ps | missed: 65.4 ps on 4 flops of u_act_buffer.response_word | whole sign-off run of the closure build, clocks | b341c14 |
| port registers near the mean clock arrival | within 5% of the period | passed in both modes | whole sign-off run, clocks | 84a81d2 |
| modes, port budgets, drivers, loads, derates | func and shift; 500 ps notch edges, 625 ps left and bottom | passed: sdc, constrained, exceptions, corners, crossings | whole sign-off run | 84a81d2 |
| static IR drop | at most 2% a rail | passed: 0.94% (6.6 mV) worst on VDD at the bump-grid sources | whole sign-off run of the closure build, ir | b341c14 |
| supply pins on their nets | every pin | passed | whole sign-off run of the closure build, grid | b341c14 |
| DRC, LVS, routing, antennas | clean | passed: drc, lvs and routing (no router violation, no open or short); ASAP7 has no antenna rules | whole sign-off run | 84a81d2 |
| signals on M1 to M7, M8 and M9 power only | as stated | passed (routing check, top layer M7) | whole sign-off run, routing | 84a81d2 |
| final netlist equal to the synthesised one and to the RTL | proved | passed: equiv, rtl, structure, gatesim (the bench on both netlists) | whole sign-off run | 84a81d2 |
| tile time, 1024 x 1024, G = 128, scaled to 8 columns | at most 17,100 cycles | 16,404 (32,808 cycles at LANE_COLUMNS = 4) | whole sign-off run, goals | 84a81d2 |
| outlier records on random rows with the dense sweep running | at least 1.8 a cycle | 1.966 | bench run test=burst | 84a81d2 |
| results bit-exact to the reference model | every bench run | 15 of 15 bench items pass | whole sign-off run, bench | 84a81d2 |
| coverage of lines and branches | at least 90% | 100% lines, 99.8% branches | whole sign-off run, coverage | 84a81d2 |
| mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 17 of 20 | whole sign-off run, mutants | 84a81d2 |
| cells | about 50,000 (ceiling 100,000) | 78,556 after synthesis, 89,849 standard cells in the final layout without taps and fill | whole sign-off run, size; make slvt-share | 84a81d2 |
| starting utilization | 53%, fixing the outline at RTL freeze | 53% of the synthesis area over a 40,237 um2 core L; 49% after the clock tree and routing repair by the flow's count | runs/outline.rst | 84a81d2 |
| clock skew and insertion, own check | SRAM clock pins within 5% of the period of the flops' mean; flop skew at most 5% (62.5 ps) | missed: flop skew 67.9 ps at SS (46.2 ps at FF); SRAMs within 26.2 ps spread | make check-clock in the sign-off run's fault entry | b341c14 |
| SLVT share, own check | at most 35% of cells | 14.5% (13,014 of 89,849 standard cells) | make slvt-share on the final database | 84a81d2 |
| scan chains, own check | every flop on a chain, 8 of about equal length | passed: 14,470 flops on 8 chains of 1,807 to 1,809, a pattern flushed through each in the final netlist | make scan-shift | 84a81d2 |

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
run and was caught in the second). The clock skew and insertion check fails on the design
itself.

Open (signoff/pending has a row for each sign-off miss of the first full pass):
- the closure build's detailed routing, repair round on extracted wires, GDS and whole sign-off
  run, which will replace the first full pass's figures and pending rows;
- the closure build's clock tree: flop skew 63.9 ps at SS at the clock tree stage of commit
  4587a2c and 67.9 ps on the extracted final database of b341c14, against the specification's
  62.5 ps; at the tree stage one leaf is late of itself and has no delay cell to lose
  (runs/clock_tree.rst);
- the repair round on extracted wires gains nothing once the whole design is routed again
  (setup +0.35 ps after its repair, -17.0 ps after the new routing); a repair on the new
  extraction, or an incremental route that works, is next;
- the wire estimates: setup read -9.3 ps at the clock tree stage and -106.7 ps on the global
  routes before repair in the build of commit 27a6175, more than the 30 ps aimed at; the gap
  comes from repeater nets that detour between the macro columns (runs/wire_estimates.rst);
- the outlier rate on small and sparse tiles: 1.548 records a cycle at R = 16, 1.797 at R = 32,
  1.730 at R = 128 and 1.365 at R = 64 at 0.5% density, against 1.8 (signoff/pending
  outlier_rate, runs/mutants.rst); the bench's bursts pass (1.966 and 1.893);
- the ECO's layout on the signed-off database; its function is done and signed off at design,
  bench and coverage (signoff/yucay_gemv_eco.toml, eco/), and its layout stage (make
  eco-layout) was tried on the first full pass's database only (runs/eco.rst);
- the hand-off views and pin-order files of the closure build (make views, make pin-order);
  the pin-order files are already regenerated from its placement;
- five surviving mutants, within the bars (28 of 30 and 17 of 20 caught after the 64-row
  burst of test=burst caught mutant 31, the dense scale unit's last-group flag), that no check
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
(`make pin-order-check`), and ends with a line `ci: N passed, M failed`. A clean run took 16 to 24 minutes on 15 cores. Routing and the whole
sign-off run take about three hours and run outside CI (`make signoff`).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`
(global and detailed routing), `make 5_3_eco` (the repair round on extracted wires), `make gds` (fill,
final views and the GDS), `make signoff` (the flow to GDS, the bump sources from the final
grid, the whole `signoff run signoff/yucay_gemv.toml --record` and `make own-checks`, then the
ECO on the frozen final database, `make eco-layout`, signed off with
signoff/yucay_gemv_eco.toml), `make views` (GDS, LEF abstract, Liberty at SS, TT and FF,
netlists, SPEF and mode SDCs in build/views), `make pin-order` and `make pin-order-check` (the
pin lists of doc/pins), `make eco-bench` (the ECO design's testbench), `make unit-cells` (the
cell count by unit), `make check-clock` (skew
and insertion delay over the flops and SRAM clock pins of the extracted final database), `make
scan-shift` (the scan shift simulation through every chain of the final netlist, 4 minutes),
`make power-sources`, `make image` (the layout picture), `make model` (the Murphi models,
outside CI), and `python3 tests/gen_cases.py` (regenerates the bench cases in `tests/cases/`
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
