Outlier rate by tile size
=========================

The outlier path's sustained rate was measured at the conditions that Yucay-GEMV interface,
section Throughput, names: a configuration beat with G = 128, C/16 activation beats, a weight
stream offered one beat every two cycles, and an outlier stream of round(0.005 R C) records at
distinct positions, sorted by column with rows drawn uniformly below R, two valid records a beat,
offered in every cycle from the first cycle in which ``olr_tready`` is high. The rate is the
records divided by the cycles from the first to the last outlier beat taken. Every stream ran
after a reset, and its results were checked bit-exact against the reference model in the same
run.

``make outlier-rate`` at commit 6613888 made the figures below in about an hour on 13 jobs. It
runs tests/rate_sweep.py three times, which builds the testbench with Verilator at
``LANE_COLUMNS`` = 4, the width the design is built at, and at 8, from a scratch copy of the RTL
whose top has that default, and plays ``+test=rate_sweep`` once for each size:

- 64 streams at R = 16 to 256 in steps of 16 and at 288, 320, 384, 448, 512, 768, 1024, 1536 and
  2048, each at C = 128, 256, 512, 1024, 2048, 4096 and 8192 (runs/outlier_rate_64.csv);
- 512 streams at every R from 160 on, at the same C (runs/outlier_rate_512.csv);
- the ECO design's RTL on 64 streams at R = 160, 176, 192 and 208 and C = 128 to 1024 (runs/outlier_rate_eco.csv).

Tiles whose streams do not fit the testbench's arrays (R C above about 2 million: R = 256 to 448
at C = 8192, 512 and 768 at 4096 and more, 1024 and 1536 at 2048 and more, and 2048 at 1024
and more) were not run. A size whose run does not end in BENCH PASS, or prints fewer stream lines
than streams, stops the sweep; an illegal R of 24 did so in a trial.

Where every stream reaches 1.8
------------------------------

The least R is the smallest R run at which, and at every larger R run at that C, no stream of
512 fell below 1.8.

.. list-table::
   :header-rows: 1

   * - C
     - ``LANE_COLUMNS`` = 4
     - ``LANE_COLUMNS`` = 8
     - largest R run
   * - 128
     - 320
     - 1024
     - 2048
   * - 256
     - 384
     - 448
     - 2048
   * - 512
     - 208
     - 240
     - 2048
   * - 1024
     - 192
     - 208
     - 1536
   * - 2048
     - 176
     - 176
     - 768
   * - 4096
     - 176
     - 176
     - 448
   * - 8192
     - 160
     - 176
     - 240

Misses from R = 160 on
----------------------

Streams of 512 below 1.8 and, in parentheses, the lowest rate, at every R that has a miss.

At ``LANE_COLUMNS`` = 4:

.. list-table::
   :header-rows: 1

   * - R
     - C = 128
     - C = 256
     - C = 512
     - C = 1024
     - C = 2048
     - C = 4096
     - C = 8192
   * - 160
     - 68 (1.569)
     - 115 (1.680)
     - 82 (1.708)
     - 47 (1.746)
     - 12 (1.786)
     - 3 (1.787)
     - none
   * - 176
     - 48 (1.638)
     - 40 (1.718)
     - 7 (1.769)
     - 3 (1.788)
     - none
     - none
     - none
   * - 192
     - 14 (1.685)
     - 8 (1.732)
     - 1 (1.776)
     - none
     - none
     - none
     - none
   * - 208
     - 16 (1.663)
     - 3 (1.773)
     - none
     - none
     - none
     - none
     - none
   * - 224
     - 2 (1.702)
     - none
     - none
     - none
     - none
     - none
     - none
   * - 240
     - 1 (1.770)
     - none
     - none
     - none
     - none
     - none
     - none
   * - 256
     - 1 (1.708)
     - 1 (1.773)
     - none
     - none
     - none
     - none
     - not run
   * - 288
     - 1 (1.769)
     - none
     - none
     - none
     - none
     - none
     - not run
   * - 320
     - none
     - 1 (1.798)
     - none
     - none
     - none
     - none
     - not run

At ``LANE_COLUMNS`` = 8:

.. list-table::
   :header-rows: 1

   * - R
     - C = 128
     - C = 256
     - C = 512
     - C = 1024
     - C = 2048
     - C = 4096
     - C = 8192
   * - 160
     - 102 (1.545)
     - 168 (1.680)
     - 130 (1.701)
     - 112 (1.735)
     - 65 (1.771)
     - 36 (1.777)
     - 9 (1.792)
   * - 176
     - 78 (1.614)
     - 64 (1.705)
     - 24 (1.748)
     - 4 (1.774)
     - none
     - none
     - none
   * - 192
     - 26 (1.685)
     - 13 (1.720)
     - 2 (1.776)
     - 1 (1.797)
     - none
     - none
     - none
   * - 208
     - 31 (1.642)
     - 7 (1.750)
     - 1 (1.773)
     - none
     - none
     - none
     - none
   * - 224
     - 10 (1.682)
     - 3 (1.761)
     - 1 (1.791)
     - none
     - none
     - none
     - none
   * - 240
     - 2 (1.770)
     - 3 (1.764)
     - none
     - none
     - none
     - none
     - none
   * - 256
     - 3 (1.673)
     - 3 (1.735)
     - none
     - none
     - none
     - none
     - not run
   * - 288
     - 5 (1.736)
     - none
     - none
     - none
     - none
     - none
     - not run
   * - 320
     - 2 (1.783)
     - none
     - none
     - none
     - none
     - none
     - not run
   * - 384
     - 2 (1.783)
     - 1 (1.796)
     - none
     - none
     - none
     - none
     - not run
   * - 448
     - 2 (1.739)
     - none
     - none
     - none
     - none
     - none
     - not run
   * - 512
     - 1 (1.792)
     - none
     - none
     - none
     - none
     - not run
     - not run
   * - 768
     - 2 (1.789)
     - none
     - none
     - none
     - none
     - not run
     - not run

Smaller tiles
-------------

Lowest and mean of 448 streams for each R, 64 at each C from 128 to 8192.

.. list-table::
   :header-rows: 1

   * - R
     - lowest, 4
     - mean, 4
     - lowest, 8
     - mean, 8
   * - 16
     - 0.953
     - 1.257
     - 0.943
     - 1.236
   * - 32
     - 1.041
     - 1.215
     - 1.019
     - 1.192
   * - 48
     - 1.130
     - 1.282
     - 1.109
     - 1.261
   * - 64
     - 1.242
     - 1.389
     - 1.206
     - 1.363
   * - 80
     - 1.308
     - 1.497
     - 1.275
     - 1.464
   * - 96
     - 1.419
     - 1.592
     - 1.356
     - 1.556
   * - 112
     - 1.500
     - 1.675
     - 1.490
     - 1.644
   * - 128
     - 1.491
     - 1.745
     - 1.464
     - 1.720
   * - 144
     - 1.673
     - 1.801
     - 1.614
     - 1.783
   * - 160
     - 1.723
     - 1.848
     - 1.708
     - 1.834

Cause
-----

The rate rises with R. With few rows, records close together often share a row, and two
updates of one row are at least 5 cycles apart under the row check. Short streams, at small C,
vary more from one stream to the next, so the least R is larger there: at R = 256 and C = 128 a
tile holds 164 records, and one unlucky run of shared rows costs a large share of its window. At
``LANE_COLUMNS`` = 8 a row block's dense sums reach the accumulator banks twice as often as at 4,
which fits the lower rates and the later boundary, most at C = 128, where a row block lasts 18
cycles at 8. The ECO design's RTL took every one of its 2,048 streams (1,024 at each width) with
the same records and cycles as the frozen RTL.

Earlier statement
-----------------

The interface, signoff/pending and the README had said that every stream reaches 1.8 from
R = 160 on. That came from eight streams at C = 1024 and 8192 at ``LANE_COLUMNS`` = 4, whose
lowest at R = 160 was 1.807, and it named no lane width.

.. list-table::
   :header-rows: 1

   * -
     - before
     - now
   * - streams a size
     - 8 at C = 1024 and 8192
     - 64 at C = 128 to 8192, 512 from R = 160 on
   * - lowest at R = 160, ``LANE_COLUMNS`` = 4
     - 1.807
     - 1.569 (C = 128), 1.708 (C = 512), 1.803 (C = 8192)
   * - every stream at 1.8, ``LANE_COLUMNS`` = 4
     - from R = 160
     - from R = 208 at C of 512 and more, 384 at every C
   * - every stream at 1.8, ``LANE_COLUMNS`` = 8
     - not measured
     - from R = 240 at C of 512 and more, 1024 at every C

Bench run
---------

``test=outlier_rate`` plays the two bursts (each held to 1.8), then R = 16 to 160 at C = 1024
with four streams each, 24 streams at R = 160 and C = 512, and eight streams at each of the
least R of C = 512, 256 and 128 at ``LANE_COLUMNS`` = 4 (208, 384 and 320). The streams are the
first of those that the sweeps played. Each size is held to the lowest rate of its streams in the
sweeps, rounded down to two decimals: 0.95 at R = 16 to 1.74 at R = 160 and C = 1024, 1.70 at
R = 160 and C = 512, and 1.8 at the three boundary sizes. ``signoff run signoff/yucay_gemv.toml
--only design,bench`` at 6613888 gave design 14 of 14 and bench 15 of 15, with these lowest
rates::

    FIGURE outlier_rate_160_rows_1024_columns 1.828
    FIGURE outlier_rate_160_rows_512_columns 1.790
    FIGURE outlier_rate_208_rows_512_columns 1.880
    FIGURE outlier_rate_384_rows_256_columns 1.945
    FIGURE outlier_rate_320_rows_128_columns 1.881

With the earlier statement, R = 160 held to 1.8 at both C, the same run failed::

    BENCH FAIL test=outlier_rate case outlier_rate/rows_160_columns_512_seed_24 cycle 3917: outlier path sustained 1.790 records a cycle at R = 160 and C = 512, below its floor of 1.8

The run took 4.7 s and the bench's twelve runs 8.1 s together, within the 40 s that sign-off allows
them. The bench's cases grew from 11.1 to 15.7 MB.

Not measured
------------

The figures are samples. 512 streams with no miss do not show that no stream misses, and R
between those run (336, say) and the tiles too large for the testbench's arrays were not run.
Only G = 128 and the stimulus above were run. The ECO design's RTL was run on 16 sizes only,
and the gate-level netlists only on the bench's streams, in sign-off's gatesim check.
