Surviving mutants
=================

The mutants check of the whole sign-off run (build of commit 84a81d2) drew 30 mutants over all
modules and 20 in control logic, and caught 27 and 17 of them, above the bars of 26 and 14.
Six survived. A rerun of ``signoff run signoff/yucay_gemv.toml --only bench,coverage,mutants``
at commit 9b267d4, with the same RTL and testbench, passed the bench (15 of 15) and coverage and
left the same six, again with 27 of 30 and 17 of 20 caught.

The six lines of mutants.csv::

    22,all,survived,,"rtl/yucay_fp32_add.v:15: u_outlier.g_lane[0].u_add.b[27] stuck at 1 in 'b_exponent != 8'd0', in the logic of u_outlier.g_lane[0].u_add.b_significand (Yosys's $reduce_bool, pin A, bit 4 of 8)"
    23,all,survived,,"rtl/yucay_dense_scale.v:78: u_dense_scale.block_done inverted in 'blocks_in_flight + {1'b0, block_start} - {1'b0, block_done}', in the logic of u_dense_scale.blocks_in_flight"
    31,all,survived,,rtl/yucay_dense_scale.v:94: u_dense_scale.entry_last stuck at 1
    94,control,survived,,"rtl/yucay_fp32_add.v:62: u_outlier.g_lane[1].u_add.enable stuck at 0 as the condition of 'if (enable) begin', in the logic of u_outlier.g_lane[1].u_add.stage_zero_sign"
    98,control,survived,,"rtl/yucay_act_buffer.v:89: the value after 'prefer_second <= ~prefer_second;' stuck at 0, in the logic of u_act_buffer.prefer_second"
    103,control,survived,,"rtl/yucay_ingress.v:499: u_ingress.config_take stuck at 0 in 'config_take | wgt_early', in the logic of u_ingress.weight_valid"

None of them has a better test. Mutant 23 turned out to be equivalent in every reachable state at
``LANE_COLUMNS`` = 4, like 22, 94 and 103. Mutants 31 and 98 do change what is seen at the ports,
but only the cycles in which a stream is held, and the specification fixes no such cycle.
A check written from the cycles that the RTL happens to give would not be a check of the
specification, so none was added.

Method
------

Mutants 23, 31 and 98 were each written by hand into a copy of the RTL in the build folder, and
the twelve bench runs were repeated on each copy and on the unchanged RTL, with a copy of the
testbench that prints every handshake signal in every cycle. Three more cases were made with the
reference model's case generator in the build folder and were not committed: a burst as
``test=burst`` but at G = 64, a burst at C = G = 64 and R = 2048, which has the densest dense
write-back, and a stream in which both records of every beat need different words of one
activation bank. A copy of the testbench also counted, on the unchanged RTL, the cycles in which
the dense scale unit's holding register was full while the accumulator banks refused it, and
the gather conflicts in the bank arbiter.

.. list-table::
   :header-rows: 1

   * - Run
     - unchanged RTL
     - mutant 23
     - mutant 31
     - mutant 98
   * - twelve bench runs, cycles that differ at the ports
     - (reference)
     - none
     - in 6 runs, first ``olr_tready`` or ``act_tready``
     - none
   * - ``test=workload``, tile time (cycles)
     - 32,808
     - 32,808
     - 32,808
     - 32,808
   * - ``test=burst``, records a cycle
     - 1.966
     - 1.966
     - 1.909
     - 1.966
   * - burst at G = 64, records a cycle
     - 1.960
     - 1.960
     - 1.835
     - 1.960
   * - burst at C = G = 64, records a cycle
     - 1.842
     - 1.842
     - 1.842
     - 1.842
   * - both records of every beat on one bank, records a cycle
     - 0.889
     - 0.889
     - 0.889
     - 0.872

Over the twelve runs and the three extra cases the holding register was never full while refused,
the shortest time between two dense write-backs was 16 cycles, and the accumulator banks' ready
was low for at most 9 cycles in a row. The bench's own streams gave at most 6 gather conflicts in
a run.

Dense scale unit, block count (23)
----------------------------------

``blocks_in_flight`` is read only by the start condition of a group, where it matters only while
the holding register is full and the accumulator banks do not take it. After the banks take a
row block's sums, their ready is low for at most 9 cycles: a bank's dense write is granted within
5 cycles, because no outlier update is granted once the write is pending, and its write ends 4
cycles later. Two row blocks end at least one group apart, and a group lasts G / ``LANE_COLUMNS``
cycles, at least 16 at ``LANE_COLUMNS`` = 4. The holding register is therefore always empty or
taken in the cycle it is read, and the mutant changes no state that reaches an output. At
``LANE_COLUMNS`` = 8 a group of 64 columns lasts 8 cycles and the start condition is needed, but
the bench may not set parameters.

Dense scale unit, last-group flag (31)
--------------------------------------

With the flag stuck at 1 every group ends a row block, so each group's partial dense sums are
written back, and the row block's last group writes the full sums over them. The dense write-back
replaces the high half of the word and keeps the low half, and it obeys the row check, so every
result is still exact. The extra writes take two port cycles of every bank once a group, and a
pending dense write holds back the outlier queue head of its bank. At the ports ``olr_tready``
then falls in other cycles, or, when the records end before the weights, the last update is
written a few cycles later and the drain, ``act_tready`` and the result beats follow later. The
weight stream does not change, and neither does the tile time of ``test=workload``.

The specification fixes the outlier rate only from below, at 1.8 records a cycle on random rows
while the dense sweep runs, and budgets the dense write-back at up to 2 port cycles in 10
(Yucay-GEMV specification, Bank bandwidth). At ``LANE_COLUMNS`` = 4 the mutant writes back at
most once in 16 cycles, the same rate as the unchanged design at C = G = 64, and both stay above
1.8 (1.835 and 1.842). No port-level check from the specification separates them.

Gather arbiter alternation (98)
-------------------------------

A conflict needs both gather ports to ask one activation bank for different words in the same
cycle. The unchanged arbiter alternates the winner, the mutant always lets port 0 go first. Both
reads are served, one cycle apart, and each record gets the word it asked for, so the results
are the same. Only the timing of later gathers changes, which moves ``olr_tready`` (0.872
against 0.889 records a cycle on the stream of conflicts above). Port 0 cannot starve port 1,
because the head of the wait queue needs both ports' words and port 0 has at most four reads
outstanding. The specification leaves this order free and gives no cycle count for the outlier
path.

Outlier adders (22 and 94)
--------------------------

In the outlier adders operand b is the FP16 product, which is exact in FP32 and is zero or at
least 2^-48 in magnitude, and operand a is the outlier sum read from the bank. Mutant 22 gives a
zero product a hidden bit, so that it counts as 2^-127. Added to a sum of at least 2^-48 in
magnitude, the false operand lies far below the guard bit and the sum is unchanged. Added to +0,
it gives +0 for a +0 product and 1.5 x 2^-126 for a -0 product. Further zero products keep the
sum at +0 or a positive value far below 2^-48, because a step of 2^-127 is rounded away once the
sum reaches 2^-102, and the next nonzero product replaces such a sum exactly. At the drain the
dense sum is +0, at least 2^-48 in magnitude, an infinity or a NaN. It is never -0, because it
starts at +0 and a zero sum of FP32 adds is +0 unless both operands are -0. A tiny positive
outlier sum therefore disappears in the drain's add or in the rounding to FP16, which gives +0 as
the unchanged design does.

Mutant 94 keeps the zero sign of adder 1 at its starting value. The adder's zero sign is 1 only
when both operands are negative zeros, and the outlier sum is never -0, so the unchanged register
always loads 0. From any starting value the mutant can only turn a +0 outlier sum into -0, and
the drain's add of the dense sum, which is never -0, gives the same result for either zero.

Ingress weight-valid term (103)
-------------------------------

A configuration beat is taken only after the drain of the previous tile has started, and the
drain starts only when the lanes are empty and the weight stream has ended, so ``weight_valid``
is already 0 whenever ``config_take`` is high. An early ``wgt_tlast`` clears it through the
other term. Rejected tiles and beats after a late ``wgt_tlast`` are discarded without being
loaded.

Open
----

The interface's table of requests that meet (Yucay-GEMV interface, Where requests meet) has no
row for two gathers of different words in one activation bank, which is the case of mutant 98.
The order is free there, as for the other gather cases, but the table does not say so.

The outlier rate at C = G = 64, 1.842 records a cycle, comes from a case outside the bench and has
no bench run of its own, because the bench already has the twelve runs allowed.
