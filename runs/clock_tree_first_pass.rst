Clock tree, first pass
======================

The placed database of the trial placement (runs/placement_trial.rst, with the flow's
multicycle path from scan_en) was taken through the new clock tree stage 4_1_cts. The tree is
built from the core_clk pin on the bottom edge with BUFx12 buffers, clusters of 20 sinks
within 40 um and clock wires estimated on M5. The 16 SRAM clock pins are taken off core_clk
for the build and each is then driven by its own BUFx12, a sibling of the nearest leaf buffer
of the ungated register tree. The constraints are read again on the built tree, then setup and
hold are repaired, the hold repair at both corners with a 10 ps margin. Note that the netlist
predates the reset added to res_tlast.

Tree structure
--------------

The tree builder splits core_clk into a tree for the 209 clock gates, which it handles like
macros, and a register tree for the 3,217 ungated flops, then delays the register tree to
match the gated branches::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 209 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 3217 sinks.
    [INFO CTS-0010]  Clock net "u_outlier.g_lane\[0\].u_add.clock" has 3149 sinks.
    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 76 delay buffers

Straight after the tree (flow/scripts/clock_report.tcl, late arrivals, wires estimated from
placement):

.. list-table::
   :header-rows: 1

   * - corner
     - sinks
     - count
     - min (ps)
     - mean (ps)
     - max (ps)
     - skew (ps)
   * - slow
     - flops
     - 14,458
     - 466.4
     - 528.8
     - 589.7
     - 123.3
   * - slow
     - SRAMs
     - 16
     - 534.1
     - 555.5
     - 567.4
     - 33.3
   * - fast
     - flops
     - 14,458
     - 274.6
     - 311.3
     - 352.8
     - 78.2
   * - fast
     - SRAMs
     - 16
     - 306.2
     - 320.4
     - 331.1
     - 24.9

Every SRAM is clocked between 5 ps and 39 ps after the flops' mean at the slow corner and
within 20 ps of it at the fast corner, well inside the flops' own spread.
The flops themselves are the problem. The worst hold path after the tree runs from a flop
behind the drain's clock gate to the scan input of a flop on the register tree::

    u_drain.u_drain_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)          192.1
    u_drain.g_row[1].u_add.stage_big[20]$_DFF_P_/CLK                254.0
    delaybuf_69_core_clk ... delaybuf_75_core_clk (7 in series)  53.3 ... 150.0
    u_acc_banks.g_bank[1].write_dense$_SDFF_PN0_/CLK                316.6
    u_acc_banks.g_bank[1].write_dense$_SDFF_PN0_/SI                 -45.8 slack (VIOLATED)

The register tree stands behind seven BUFx12 delay buffers in series, followed by six levels
of its own. The balance was struck with the slow corner's delays, and at the fast corner the
cell-heavy register branch and the wire-heavy gated branches no longer agree. The scan chains
are stitched by location without regard to the tree, so a chain passes between gated and
ungated branches and the skew lands on its SI pins.

Repair
------

Setup before repair was -139 ps, at the enable of the drain's clock gate, since a gate is
clocked ahead of the flops behind it. Repair brought it to -46.5 ps::

    0* | ... | -139.036 | -35025.6 | -118189.5 | 1793 | u_drain.u_drain_gate.u_cell/ENA
    final | ... |  -46.467 |   -612.5 |   -4450.7 |  594 | g_lane\[2\].u_lane.stage_carry\[17\]$_DFF_P_/D

Hold repair then found 8,648 endpoints, the worst of them on SI pins, and inserted 16,931 buffers
(5.2% of the area) without closing them::

    [INFO RSZ-0046] Found 8648 endpoints with hold violations.
    0     | 0 |     0 | 0 | +0.0% | -112.496 | -138648.766 | u_acc_banks.g_bank[1].write_dense$_SDFF_PN0_/SI
    final | 0 | 16931 | 0 | +5.2% |  -36.090 |   -2291.033 | u_acc_banks.g_bank[1].write_dense$_SDFF_PN0_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

After legalization the stage reported the figures below, as the worst over both corners. Setup
is -41.7 ps at the slow corner and +297.9 ps at the fast one. Hold is -35.8 ps at the slow
corner and -29.0 ps at the fast one. The clock report then gave a flop skew of 130.2 ps (slow)
and 81.5 ps (fast), with every SRAM between 0 and 56 ps after the flops' mean::

    Design area 24800 um^2 53% utilization.
    worst slack max -41.7
    tns max -3325.0
    worst slack min -35.8

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - standard-cell area (um2)
   * - detailed placement, ideal clocks
     - -7.2
     - -0.037
     - -12.1
     - 11,686
   * - clock tree, before repair
     - -139.0
     - -118.2
     - -112.5
     - not measured
   * - clock tree, after repair and legalization
     - -41.7
     - -3.33
     - -35.8
     - 13,353

Cause and next fix
------------------

The hold buffers are a symptom of the skew between gated and ungated flops, not of the data
paths. Two fixes follow from the paths above. The scan chains can be stitched again after the
tree, in the order of the clock tree's leaves, so that a chain seldom passes between
branches. The 128 clock gates that drive six flops each can
be given to the register tree's leaves instead of the gate tree, so that the register tree no
longer waits behind the seven delay buffers. Neither was tried in this pass.

The standard-cell area leaves out the macros and the taps, as in the placement record. It grew
by 1,667 um2 (14%), most of it in hold buffers. Two earlier runs gave the same figures to
the last digit and then stopped in a report command before the database was written, so the
script now writes the database ahead of its reports. The third run took 1,064 s on 6 threads. Not checked
here: global and detailed routing, extraction, sign-off timing and the clock slew limit at the
typical corner.
