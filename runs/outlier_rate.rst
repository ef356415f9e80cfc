Outlier rate by tile size
=========================

The outlier path's sustained rate was measured at the conditions that Yucay-GEMV interface,
section Throughput, names: a configuration beat with G = 128, C/16 activation beats, a weight
stream offered one beat every two cycles, and an outlier stream of round(0.005 R C) records at
distinct positions, sorted by column with rows drawn uniformly below R, two valid records a beat,
offered in every cycle from the first cycle in which ``olr_tready`` is high. The rate is the
records divided by the cycles from the first to the last outlier beat taken. Every stream ran
after a reset.

Runs
----

``make outlier-rate`` runs tests/rate_sweep.py four times. Each run builds the testbench with
Verilator at ``LANE_COLUMNS`` = 4, the width the design is built at, and at 8, from a scratch
copy of the RTL whose top has that default, and plays ``+test=rate_sweep`` on each size. Stream
number n of a size is drawn from the seed (R, C, n), so every run plays the same streams, whatever
its job count.

1. 64 streams at R = 16 to 256 in steps of 16 and at 288, 320, 384, 448, 512, 768, 1024, 1536
   and 2048, each at C = 128, 256, 512, 1024, 2048, 4096 and 8192, whole tiles with every result
   checked bit-exact against the reference model (runs/outlier_rate_64.csv, made at commit
   6613888).
2. 512 streams at every R from 160 on, at the same C, also checked bit-exact
   (runs/outlier_rate_512.csv, made at 6613888).
3. 4,096 streams at every R from 160 on and at R = 336, at the same C, rate only
   (runs/outlier_rate_4096.csv, made at commit bef8aaf). This is the sample that the interface
   states.
4. The ECO design's RTL and the frozen RTL on 64 streams at R = 160, 176, 192 and 208 and C = 128
   to 1024 (runs/outlier_rate_eco.csv, made at 6613888): all 2,048 streams (1,024 at each width)
   were taken with the same records and cycles.

Tiles whose streams do not fit the testbench's arrays (R C above about 2 million: R = 256 to 448
at C = 8192, 512 and 768 at 4096 and more, 1024 and 1536 at 2048 and more, and 2048 at 1024
and more) were not run. A part of a size whose run does not end in BENCH PASS, or prints another
number of stream lines than it played, stops the sweep.

Rate-only streams
-----------------

With ``+rate_only`` a case has no result beats and the testbench ends each stream once its last
outlier beat is taken and one weight beat more has been taken after it, or the weight stream has
ended; the next stream's reset ends the tile. ``measure_outlier_rate`` still fails a stream whose
records outlast the dense sweep, and the protocol and stream-order assertions still apply. The
stimulus up to that cycle is the one of a whole-tile run, so the records and the cycles are the
same. The third run held every stream that the first two also ran to the same records and cycles
(``--against``), and none differed::

    # against grid/streams.csv: 11904 streams of 186 builds and sizes in both, 0 with other records or cycles
    # against edge/streams.csv: 95232 streams of 186 builds and sizes in both, 0 with other records or cycles

A rate-only stream costs about a fifth of a whole one: 0.28 s against 1.15 s at R = 160 and
C = 8192, 0.015 s against 0.073 s at R = 320 and C = 128.

The third run's command, ``python3 tests/rate_sweep.py`` with the target's arguments but 7 jobs
and its own work folder, ran at commit bef8aaf in 2 h 24 min, beside a ``make signoff`` run of 8
jobs. Its results of 4,096 streams at R = 160, 208, 320, 336 and 384 and C = 128 to 1024 at
``LANE_COLUMNS`` = 4 equal those of a first run of those 20 sizes alone.

Results
-------

The interface's two tables by R and C and its table of R = 16 to 144 are printed by
tests/rate_tables.py from runs/outlier_rate_4096.csv and runs/outlier_rate_64.csv, and a model
test (``test_interface_rate_tables_match_the_sweeps``) fails when they differ. In short:

.. list-table:: Sizes with a stream below 1.8, of 4,096 streams a size
   :header-rows: 1

   * - C
     - ``LANE_COLUMNS`` = 4: R with a miss (sizes run from R = 160)
     - ``LANE_COLUMNS`` = 8: R with a miss
   * - 128
     - 160 to 512, every size (13 of 17)
     - 160 to 1536, every size (16 of 17)
   * - 256
     - 160 to 320, every size (9 of 17)
     - 160 to 320 and 384 (10 of 17)
   * - 512
     - 160 to 208 (4 of 17)
     - 160 to 240 (6 of 17)
   * - 1024
     - 160 to 192 (3 of 16)
     - 160 to 192 (3 of 16)
   * - 2048
     - 160 (1 of 14)
     - 160 and 176 (2 of 14)
   * - 4096
     - 160 (1 of 12)
     - 160 (1 of 12)
   * - 8192
     - 160 (1 of 6)
     - 160 (1 of 6)

At ``LANE_COLUMNS`` = 4 that is 32 of 99 sizes and 3,738 of 405,504 streams, and at 8 it is 39
sizes and 6,966 streams. The lowest rates are 1.548 (R = 176, C = 128) and 1.478 (R = 160,
C = 128). Above the last R with a miss at each C, none of 4,096 streams fell below 1.8; that is
a sample, not a bound.

The listed stream
-----------------

Bench case ``outlier_rate/rows_336_columns_128_listed`` holds one stream of R = 336 and C = 128,
drawn at the same conditions outside the sweeps' seeds, with its 215 records at the positions
listed in tests/gen_cases.py and values drawn from the case's seed. At ``LANE_COLUMNS`` = 4 it is
taken at 1.734 records a cycle (215 records in cycles 257 to 380; the weight beats run to cycle
1593), and its results are exact. In the sample, 2 of 4,096 streams of that size fall below 1.8,
the lowest at 1.720.

Earlier statements
------------------

The interface first said that every stream reaches 1.8 from R = 160 on, from eight streams at
C = 1024 and 8192 at ``LANE_COLUMNS`` = 4. Commit c1430bf replaced that with a least R by C: the
smallest R run at which no stream of 512, at that R or any larger R run, fell below 1.8. That
least R was 320, 384, 208, 192, 176, 176 and 160 at ``LANE_COLUMNS`` = 4 and 1024, 448, 240, 208,
176, 176 and 176 at 8, for C = 128 to 8192, and it was stated to hold for every R at least that
large. It was a sample of 512 read as a bound. At such sizes one to five streams of 4,096 fall
below 1.8, so 512 streams often hold none, and R between the sizes run (336 at C = 128, the
listed stream) was covered by the sentence without a measurement.

In the sample of 4,096, streams fall below 1.8 at that least R and above it:

.. list-table::
   :header-rows: 1

   * - ``LANE_COLUMNS``
     - C
     - least R stated
     - misses of 4,096 from that R on
   * - 4
     - 128
     - 320
     - 5 at 320, 2 at 336, 1 each at 384, 448 and 512 (lowest 1.719)
   * - 4
     - 512
     - 208
     - 5 at 208 (1.791)
   * - 4
     - 1024
     - 192
     - 1 at 192 (1.771)
   * - 4
     - 8192
     - 160
     - 1 at 160 (1.799)
   * - 8
     - 128
     - 1024
     - 4 at 1024, 1 at 1536 (1.770)
   * - 8
     - 512
     - 240
     - 1 at 240 (1.785)
   * - 8
     - 2048
     - 176
     - 1 at 176 (1.797)

None fell below 1.8 from the stated least R on at C = 256, 2048 and 4096 at 4, nor at C = 256,
1024, 4096 and 8192 at 8. The statement is now the count by size, which claims nothing for a size
not run and calls no size met.

Cause
-----

The rate rises with R. With few rows, records close together often share a row, and two
updates of one row are at least 5 cycles apart under the row check. Short streams, at small C,
vary more from one stream to the next: at R = 512 and C = 128 a tile holds 328 records, and one
run of shared rows costs a large share of its window, so misses reach larger R at C = 128 than
at any other C. At ``LANE_COLUMNS`` = 8 a row block's dense sums reach the accumulator banks twice
as often as at 4, which fits the lower rates and the misses at larger R, most at C = 128, where a
row block lasts 18 cycles at 8.

Bench run
---------

``test=outlier_rate`` plays the two bursts (each held to 1.8), then R = 16 to 160 at C = 1024
with four streams each, 24 streams at R = 160 and C = 512, eight streams at each of R = 208 and
C = 512, R = 384 and C = 256 and R = 320 and C = 128, and the listed stream. The streams of a size
are the first that the sweeps played. Each size is held to the lowest rate that make
outlier-rate measured at it at ``LANE_COLUMNS`` = 4, rounded down to two decimals: of 4,096
streams from R = 160 on (1.73 at R = 160 and C = 1024, 1.68 at R = 160 and C = 512, 1.79 at
R = 208, 1.84 at R = 384, 1.75 at R = 320) and of 64 below (0.95 at R = 16 to 1.73 at R = 144).
The listed stream is held to its own 1.734, rounded down to 1.73. A model test
(``test_bench_rate_floors_are_the_sweeps_lowest_rounded_down``) fails when a floor of the
testbench is not the CSVs' lowest rounded down; with 1.80 at R = 208 it failed ("assert
Decimal('1.80') == Decimal('1.79')"). ``signoff run signoff/yucay_gemv.toml --only
design,bench`` at bef8aaf gave design 14 of 14 and bench 15 of 15, with::

    FIGURE outlier_rate_160_rows_1024_columns 1.828
    FIGURE outlier_rate_160_rows_512_columns 1.790
    FIGURE outlier_rate_208_rows_512_columns 1.880
    FIGURE outlier_rate_384_rows_256_columns 1.945
    FIGURE outlier_rate_320_rows_128_columns 1.881
    FIGURE outlier_rate_336_rows_128_columns_listed 1.734

With the listed stream held to 1.8, as the least-R statement asked of R = 336 at C = 128, the same
test failed::

    BENCH FAIL test=outlier_rate case outlier_rate/rows_336_columns_128_listed cycle 2745: outlier path sustained 1.734 records a cycle on the listed stream of R = 336 and C = 128, below its floor of 1.8

The test's run took 9.3 s on its own.

Not measured
------------

The figures are samples. A size at which none of 4,096 streams fell below 1.8 is not shown to
reach it with every stream. R between the sizes run, the tiles too large for the testbench's
arrays, G other than 128 and other record densities were not run. The rate-only run checked no
results; the results were checked on the first 512 streams of every size from R = 160 on, except
R = 336, and on the first 64 of every size below. The ECO design's RTL was run on 16 sizes only,
and the gate-level netlists only on the bench's streams, in sign-off's gatesim check.
