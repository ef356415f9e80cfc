Trial synthesis and the choice of LANE_COLUMNS
==============================================

The first synthesis of the full RTL was run at both supported values of LANE_COLUMNS, with the
flow's synthesis settings of that commit (flow/config.mk: CORNER = WC, ASAP7_USE_VT = LVT RVT
SLVT, no adder map, DFFHQx4 not used). The RTL was commit cff9e25, with LANE_COLUMNS given to
the top by VERILOG_TOP_PARAMS for the second run. Counts are Yosys's ``stat`` of the mapped
netlist and include the 16 macros.

.. list-table::
   :header-rows: 1

   * - LANE_COLUMNS
     - cells
     - flops
     - clock gates
     - buffers and ties
     - SLVT cells
     - area (um2, macros included)
   * - 8
     - 87,250
     - 14,858
     - 209
     - 6,182
     - 14,172 (16.2%)
     - 22,392
   * - 4
     - 78,583
     - 14,458
     - 209
     - 5,511
     - 13,301 (16.9%)
     - 21,342

The plan's rule takes the value whose count is nearer 50,000 cells, so LANE_COLUMNS is 4. Both
counts are well above the plan's estimate of 50,000, and the difference between them is only
the 32 multiply columns and their trees, 8,700 cells. The rest is register-heavy: 14,458 flops,
mostly in the two 512-bit weight skid entries and beat register, the outlier wait queue and
bank queues, the drain's buffers and the dense scale unit's row registers. The standard-cell
area at LANE_COLUMNS = 4 is about 10,100 um2 (21,342 less 11,236 of macros), against the
plan's estimate of 9,000 um2.

At LANE_COLUMNS = 4 the bench's workload takes 32,808 cycles from the first weight beat to the
first result beat, which is 16,404 when scaled to 8 columns, within the goal of 17,100 (bench
run test=workload, build of commit cff9e25 with the parameter set to 4). At 8 it took 16,932.

Not yet measured here: timing after placement, and the cell growth from scan, the clock tree
and repair.
