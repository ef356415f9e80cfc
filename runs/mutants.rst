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

Mutant 31 now has a test. ``test=burst`` plays a second burst on a tile of 64 rows at G = 64,
which the unchanged RTL takes at 1.893 records a cycle and mutant 31 at 1.695, below the 1.8 of
the specification (Dense scale unit, last-group flag, below). A rerun of the same command with
that test passed the bench (15 of 15) and coverage (824 of 824 lines, 457 of 458 branches) and
caught 28 of 30 and 17 of 20, with five survivors. The line of mutant 31 became::

    31,all,caught,test=burst,rtl/yucay_dense_scale.v:94: u_dense_scale.entry_last stuck at 1

Mutants 22, 23, 94 and 103 are equivalent in every reachable state at ``LANE_COLUMNS`` = 4.
Mutant 98 changes only the cycles in which the outlier stream is held, in a case whose order the
specification leaves free, and it has no test.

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
result is still exact, and the tile time of ``test=workload`` does not change. The extra
write-back reaches all eight banks at the row block's address once a group. Each bank holds its
outlier queue head until that write is granted, and every update of a row in the block waits on
the row check, so the cost grows as a tile has fewer row blocks.

The outlier target is 1.8 records a cycle on random rows with the dense sweep running
(Yucay-GEMV specification, Outlier rate), with no bound on the tile. The test's tile of 64 rows
and 1.5 records a column lies inside it. The unchanged RTL misses 1.8 in smaller or sparser
tiles, which is an open miss of the design (below, Open). With fewer rows, random records often
meet a row whose update is still in flight. With fewer records than columns, most records need a
gather of their own, and each gather port has only four reads outstanding. Such a tile needs
less than half a record a cycle to keep up with its sweep, which lasts at least 2C cycles at 64
rows, so its records never set the tile time, but the target is stated as a rate.

The earlier argument compared the mutant with the unchanged design at C = G = 64, which writes
back as often and gives 1.83 to 1.85 at R = 128 to 2048. That holds for large tiles only. At 64
and 128 rows the mutant falls below 1.8, while the unchanged design stays above 1.85.

The new case ``burst_64_rows`` comes from the case generator: R = 64, C = 8192, G = 64 and 12,288
records on random rows and columns, 1.5 a column. ``test=burst`` plays it after ``burst``. It
fails when the rate is below 1.8, and also when the records outlast the weight stream, because
the rate would then not be measured with the dense sweep running. That second check was seen to
fail on a scratch case at C = 1024, whose weights ended at cycle 2296 and its records at cycle
6507. The run on mutant 31 gives::

    burst_64_rows: 12288 records in cycles 518 to 7768, weight beats to cycle 16895
    BENCH FAIL test=burst case burst_64_rows cycle 17977: outlier path sustained 1.695 records a cycle, below 1.8

Mutants 31 and 98 were written by hand into copies of the RTL outside the work tree. Each burst
below was made with the case generator's ``ordinary_tile`` and played as ``test=burst``, with
``+cases`` naming its folder, on the unchanged RTL and on each copy. The figures are records a
cycle.

.. list-table::
   :header-rows: 1

   * - Burst
     - unchanged RTL
     - mutant 31
     - mutant 98
   * - ``burst`` (R = 512, C = 1024, G = 128)
     - 1.966
     - 1.909
     - 1.966
   * - ``burst_64_rows``
     - 1.893
     - 1.695
     - 1.893
   * - the same tile with seeds 1 to 8
     - 1.880 to 1.914
     - 1.686 to 1.727
     - as unchanged
   * - the same tile at ``LANE_COLUMNS`` = 8, seeds 1 and 2
     - 1.892 and 1.912
     - 1.452 and 1.449
     - not run
   * - R = 128, G = 64, 1 to 2 records a column, 6 bursts
     - 1.884 to 1.944
     - 1.762 to 1.790
     - as unchanged
   * - R = 256 to 2048, G = 64, 1 to 2 records a column, 24 bursts
     - 1.882 to 2.000
     - 1.804 to 1.896
     - as unchanged
   * - R = 64 to 2048, G = 64 to 256, 1 to 2 records a column, 99 bursts
     - 1.853 to 2.000
     - 1.682 to 1.984
     - as unchanged
   * - R = 16 and 32, C = 8192 and 4096, G = 64, 8,000 records
     - 1.548 and 1.797
     - 1.306 and 1.587
     - not run
   * - R = 64, 256 and 1024, G = 128, 0.6 records a column
     - 1.659, 1.707 and 1.687
     - not run
     - not run

At R = 128 the mutant stays within 0.04 of 1.8, and from R = 256 on it stays above. A test there
would pass or fail with the seed, so the case uses R = 64.

Gather arbiter alternation (98)
-------------------------------

A conflict needs both gather ports to ask one activation bank for different words in the same
cycle. The unchanged arbiter alternates the winner, the mutant always lets port 0 go first. Both
reads are served, one cycle apart, and each record gets the word it asked for, so the results
are the same. Only the timing of later gathers changes, which moves ``olr_tready`` (0.872
against 0.889 records a cycle on the stream of conflicts above). Port 0 cannot starve port 1,
because the head of the wait queue needs both ports' words and port 0 has at most four reads
outstanding. The specification leaves this order free and gives no wait for it.

The rate target does not separate the mutant either. Two words of one bank are 32 columns
apart, and where records average one a column or more, the two records of a beat are almost
never that far apart. A copy of the RTL that counted conflicts found none in the 99 bursts of
the table above, and mutant 98 gave the unchanged figures on every one of them. Conflicts
appeared only with far fewer records than columns, for example 13 at R = 16 with 655 records
over 8,192 columns (1.027 against 1.014 records a cycle), where the specification sets no rate.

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

The outlier rate of the unchanged RTL is below the 1.8 target for some record streams at most
tile sizes run (Yucay-GEMV interface, section Throughput). The figures at the interface's conditions (0.5% outliers, G = 128)
are in runs/outlier_rate.rst, and the miss stands in signoff/pending. The R = 16 and 32 row of the table above is a denser case
(8,000 records, 6.1% at R = 16), not a 0.5% one.

At ``LANE_COLUMNS`` = 8 the unchanged RTL takes a burst at C = G = 64 at 1.776 to 1.797 records a
cycle (R = 1024 and 2048), below 1.8. The design is built at 4, where the same bursts give 1.846
to 1.854, so this was not followed further.

The outlier rate at C = G = 64, 1.842 records a cycle, comes from a case outside the bench and has
no bench run of its own, because the bench already has the twelve runs allowed.
