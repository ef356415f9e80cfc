Runs
====

Each row is one run that decided something. WNS and TNS are setup at the slow corner (SS,
0.63 V, 100 C) in the functional mode, hold is the worst hold slack at the fast corner, and
area is the standard-cell area without the macros unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis, LANE_COLUMNS = 8
     - cff9e25
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 11,156
     - trial_synthesis.rst
   * - trial synthesis, LANE_COLUMNS = 4
     - cff9e25
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 10,107
     - trial_synthesis.rst
   * - placement, electrical repair only
     - 0cdb9d3
     - detailed placement
     - -0.473
     - -196.0
     - -0.012
     - not routed
     - not run
     - 11,956
     - placement_trial.rst
   * - placement with timing repair
     - e7a4568
     - detailed placement
     - -0.007
     - -0.037
     - -0.012
     - not routed
     - not run
     - 11,686
     - placement_trial.rst
   * - clean CI build, placement
     - 10df709
     - detailed placement
     - -0.005
     - -0.054
     - -0.012
     - not routed
     - not run
     - 11,913
     - placement_trial.rst
   * - clock tree, first pass
     - e7a4568 (placed database), stage scripts of this commit
     - 4_1_cts
     - -0.042
     - -3.33
     - -0.036
     - not routed
     - not run
     - 13,353
     - clock_tree_first_pass.rst
   * - placement, frozen outline, synthesis buffers kept
     - 18d4490
     - detailed placement
     - -0.053
     - -1.10
     - -0.012
     - not routed
     - not run
     - 11,895
     - clock_gate_cloning.rst
   * - placement, frozen outline, all synthesis buffers removed
     - 18d4490 with the removal (not kept)
     - detailed placement
     - -0.392
     - -487.3
     - -0.012
     - not routed
     - not run
     - 11,712
     - clock_gate_cloning.rst
   * - clock tree, cloned gates, trial placement
     - 18d4490 (stage script), e7a4568 placement
     - 4_1_cts
     - -0.021
     - -0.022
     - -0.001
     - not routed
     - not run
     - 12,653
     - clock_gate_cloning.rst
   * - clock tree, cloned gates, frozen outline
     - 18d4490
     - 4_1_cts
     - +0.000
     - 0.0
     - +0.003
     - not routed
     - not run
     - 12,637
     - clock_gate_cloning.rst
   * - global route with repair
     - 84a81d2
     - 5_1_global_route
     - -0.149
     - -13.2
     - -0.058
     - none
     - not run
     - 12,743
     - first_full_pass.rst
   * - detailed route, fill, extracted final
     - 84a81d2
     - final, GDS
     - -0.155
     - -12.5
     - -0.040
     - none
     - 0 router violations
     - 12,743
     - first_full_pass.rst
   * - whole sign-off run, --record
     - 84a81d2
     - sign-off
     - -0.155
     - -12.5
     - -0.040
     - none
     - drc and lvs passed
     - 12,530 (sign-off's count)
     - first_full_pass.rst, signoff_first_run.txt
   * - placement, die box 3:2, drain fence, register chains kept
     - 0da64b2 without its chain step
     - detailed placement
     - -0.068
     - -0.49
     - -0.011
     - not routed
     - not run
     - 12,046
     - placement_closure.rst
   * - placement, drain fence, register chains rebuilt as trees
     - 0da64b2
     - detailed placement
     - -0.018
     - -0.072
     - -0.011
     - not routed
     - not run
     - 12,046
     - placement_closure.rst
   * - clock tree, leaf balancing with delay cells
     - 791ee4b
     - clock tree
     - -0.009
     - -0.096
     - -0.015
     - not routed
     - not run
     - 13,512
     - clock_tree.rst
   * - global route, test enables split, round opened before repair
     - 7a97099
     - global route
     - -0.011
     - -0.022
     - -0.013
     - none
     - not run
     - 13,632
     - wire_estimates.rst, clock_tree.rst
   * - clock tree, HB4xp67 and BUFx2 balancing, rounded down
     - 27a6175
     - clock tree
     - -0.018
     - -0.038
     - -0.000
     - not routed
     - not run
     - 13,539
     - clock_tree.rst
   * - global route of the same build, rebuilt on a new machine
     - 27a6175
     - global route
     - -0.017
     - -0.057
     - +0.002
     - none
     - not run
     - 13,670
     - wire_estimates.rst
   * - detailed placement, fence capped at 55% per 5 um bin
     - 4587a2c
     - detailed placement
     - -0.063
     - -4.107
     - -0.012
     - not routed
     - not run
     - 12,030
     - detailed_route.rst
   * - clock tree, balancing toward a fixed target
     - 4587a2c
     - clock tree
     - -0.015
     - -0.076
     - -0.002
     - not routed
     - not run
     - 13,197
     - clock_tree.rst
   * - global route of the same build
     - 4587a2c
     - global route
     - -0.000
     - -0.000
     - -0.006
     - none
     - not run
     - 13,317
     - wire_estimates.rst
   * - detailed routing of the same build
     - 4587a2c
     - detailed routing
     - -0.000
     - -0.000
     - -0.006
     - none
     - none (router)
     - 13,317
     - detailed_route.rst
   * - whole sign-off run, first repair round only
     - b341c14
     - GDS
     - -0.017
     - -0.046
     - -0.003
     - none
     - none (drc)
     - not read
     - signoff_closure_run.txt as committed in 4562bcf, eco_final.rst
   * - second repair round, first version
     - b98f15d
     - GDS
     - -0.027
     - -0.586
     - -0.004
     - none
     - none (router)
     - not read
     - eco_final.rst
   * - second repair round, second version
     - 61e1309
     - GDS
     - -0.012
     - -0.200
     - +0.006
     - none
     - none (router)
     - not read
     - eco_final.rst
   * - second repair round, third version; whole sign-off run
     - 042b419
     - GDS
     - +0.006
     - 0.000
     - +0.005
     - none
     - none (drc)
     - 13,268
     - eco_final.rst, signoff_closure_run.txt
   * - placement with chains behind inverters rebuilt
     - 3154006
     - global route
     - -0.001
     - -0.001
     - -0.007
     - none
     - not run
     - not read
     - placement_closure.rst
   * - clean make signoff, whole sign-off run and own checks
     - 5deac8d
     - GDS
     - +0.006
     - 0.000
     - +0.005
     - none
     - none (drc)
     - 13,268
     - signoff_clean_run.txt
   * - ECO routing on the signed-off database, six attempts
     - 5deac8d and after
     - ECO detailed route
     - not timed
     - not timed
     - not timed
     - none
     - 1,112 to 4,050 (router)
     - not read
     - eco.rst
   * - ECO, cells in the strip, held routing (flow extraction)
     - cc3481f (edit), c5aa81b (routing)
     - ECO GDS
     - -0.234
     - -4.109
     - +0.003
     - none
     - 0 (router)
     - not read
     - eco.rst
   * - ECO, cells at their pins, equal weights; sign-off stopped by hand after its routing check
     - c5aa81b
     - ECO GDS
     - -0.029
     - -0.057
     - +0.001
     - none
     - 0 (router); 149 corner spacing (routing check)
     - not read
     - eco.rst
   * - ECO, cells at their pins drawn together, SLVT; whole sign-off run
     - c5aa81b
     - ECO GDS
     - +0.003
     - 0.000
     - +0.002
     - none
     - 0 (router); 141 corner spacing (routing), 62 in the drc windows
     - 13,295
     - eco.rst, signoff_eco_run.txt
   * - make signoff of 338236c from an empty build/, frozen design; faults failed for want of Rumur, and passed alone once it was installed
     - 338236c
     - GDS, whole sign-off run
     - +0.006
     - 0.000
     - +0.005
     - none
     - 0 (router), routing and drc clean
     - 13,268
     - signoff_338236c_run.txt, faults_338236c_run.txt
   * - ECO of the make signoff of 338236c (edit, two routing runs; the whole-die checker killed at 49 GB)
     - 338236c
     - ECO routing, second run spliced
     - not read
     - not read
     - not read
     - none
     - 38 then 0 (router)
     - not read
     - signoff_338236c_run.txt, eco.rst
   * - ECO, that build taken up: windowed checker, routing runs 3 to 5, corner-spacing patches; whole sign-off run
     - 9b583a8
     - ECO GDS
     - +0.005
     - 0.000
     - +0.002
     - none
     - 0 (router); routing check and drc windows clean; slew 329.5 ps on one frozen net
     - 13,289
     - eco.rst, eco_route_runs.txt, signoff_eco_9b583a8_run.txt
   * - frozen design of the make signoff of 338236c, whole sign-off run again once Rumur was installed: SIGNOFF PASS, 29 checks
     - 338236c
     - whole sign-off run
     - +0.006
     - 0.000
     - +0.005
     - none
     - 0 (router), routing and drc clean
     - 13,268
     - signoff_338236c_frozen_run.txt
   * - ECO, the 9b583a8 build's loop taken up: tapped frozen nets routed in guides from their frozen wire, corner fix with end-of-line clearances; whole sign-off run, SIGNOFF OPEN
     - 0c89059
     - ECO GDS
     - +0.003
     - 0.000
     - +0.001
     - none
     - 0 (router); routing check and drc windows clean; slew 322.4 ps at one pin of a held net
     - 13,289
     - eco.rst, eco_route_runs.txt, signoff_eco_0c89059_run.txt
   * - ECO, the 9b583a8 build's loop taken up: tapped frozen nets routed in guides with guard bands beside held wires, three rounds of eco-tapped-fix (two held nets routed with the tapped nets), corner fix; whole sign-off run, SIGNOFF OPEN (goals only)
     - a7e30a7
     - ECO GDS
     - +0.005
     - 0.000
     - +0.004
     - none
     - 0 (router); routing check and drc windows clean; no slew miss (311.2 ps worst)
     - 13,289
     - eco.rst, eco_route_runs.txt, signoff_eco_a7e30a7_run.txt
   * - outlier rate at the interface's conditions, make outlier-rate: 64 streams at R = 16 to 2048 and C = 128 to 8192, 512 from R = 160 on, both lane widths, and the ECO RTL on 16 sizes (RTL, Verilator); at LANE_COLUMNS = 4 no stream of 512 fell below 1.8 from R = 208 at C of 512 and more and from 384 at every C, which was then read as a bound; R = 160 misses at every C below 8192 (lowest 1.569), 0.953 lowest at R = 16
     - 6613888
     - RTL bench
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not applicable
     - outlier_rate.rst
   * - frozen design, one make signoff from an empty build/ (clone at 7ebc9fc); SIGNOFF PASS, 28 checks, own checks passed
     - 7ebc9fc
     - GDS, sign-off
     - +0.006
     - 0.000
     - +0.005
     - none
     - 0 (router); drc and lvs passed
     - 13,268
     - signoff_7ebc9fc_frozen_run.txt
   * - ECO of the present patch (bits 15 to 4 of the row against bits 11 to 4 of R) on the 7ebc9fc build's final database: its edit, then routing until a run ends without a router violation, tapped nets in guides with guard bands and a second try with the net of their short released, one round of the corner fix, fill, extraction and GDS; whole sign-off run, SIGNOFF PASS, 29 checks, own checks passed; 96 cells added, 212 nets rerouted
     - a39cdca
     - ECO GDS, sign-off
     - +0.006
     - 0.000
     - +0.004
     - none
     - 0 (router); routing check and drc windows clean; no slew miss (310.7 ps worst)
     - 13,278
     - eco.rst, eco_route_runs_7ebc9fc.txt, signoff_eco_7ebc9fc_run.txt
   * - make signoff in the build folder of the 7ebc9fc clean run (frozen stages up to date): frozen sign-off, own checks, make eco-layout whole, ECO sign-off and own checks; SIGNOFF PASS at both designs, the ECO's figures as in the row above
     - 7b23b0a
     - sign-off of both designs
     - +0.006
     - 0.000
     - +0.004
     - none
     - 0 (router); drc, lvs and routing passed at both designs
     - 13,278 (ECO)
     - signoff_7b23b0a_run.txt
   * - both designs, one make signoff with the outlier-rate boundary streams in the bench run (build folder of the 7ebc9fc clean run, frozen stages up to date, make eco-layout whole); SIGNOFF PASS, 28 and 29 checks, own checks passed, figures as at 7b23b0a
     - 6613888
     - sign-off of both designs
     - +0.006
     - 0.000
     - +0.004
     - none
     - 0 (router); drc, lvs and routing passed at both designs
     - 13,278 (ECO)
     - signoff_6613888_run.txt
   * - outlier rate, the sample that the interface states: 4,096 streams a size at R = 160 to 2048 (with 336) and C = 128 to 8192, both lane widths, rate only (each stream to its last outlier beat), every stream also in the 64- and 512-stream sweeps equal in records and cycles (107,136 streams); some streams below 1.8 at 32 of 99 sizes at LANE_COLUMNS = 4 (lowest 1.548) and 39 at 8 (1.478), at and above the earlier least R at 4 of 7 C at LANE_COLUMNS = 4; a listed stream of R = 336 and C = 128 at 1.734 in the bench
     - bef8aaf
     - RTL bench
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not applicable
     - outlier_rate.rst, outlier_rate_4096.csv
   * - both designs, one make signoff with the listed outlier-rate stream of R = 336 and C = 128 in the bench run and its floors from the 4,096-stream sample (build folder of the 7ebc9fc clean run, frozen stages up to date, make eco-layout whole); SIGNOFF PASS, 28 and 29 checks, own checks passed, figures as at 6613888 plus the listed stream's 1.734
     - bef8aaf
     - sign-off of both designs
     - +0.006
     - 0.000
     - +0.004
     - none
     - 0 (router); drc, lvs and routing passed at both designs
     - 13,278 (ECO)
     - signoff_bef8aaf_run.txt
