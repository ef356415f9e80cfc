Outlier rate by tile size
=========================

The outlier path's sustained rate was measured on the frozen RTL (``LANE_COLUMNS`` = 4) at the
conditions that Yucay-GEMV interface, section Throughput, names: a configuration beat, C/16
activation beats, then a weight stream offered one beat every two cycles and an outlier stream of
round(0.005 R C) records at G = 128, sorted by column with rows drawn uniformly below R, two valid
records a beat, offered in every cycle from the first cycle in which ``olr_tready`` is high. The
rate is the records divided by the cycles from the first to the last outlier beat taken. Each
case ran after a reset, with eight seeds of the case generator at C = 1024 and at C = 8192.

.. list-table::
   :header-rows: 1

   * - R
     - C = 1024, lowest to highest
     - C = 8192, lowest to highest
   * - 16
     - 0.953 to 1.171
     - 0.989 to 1.034
   * - 32
     - 1.123 to 1.242
     - 1.112 to 1.132
   * - 48
     - 1.188 to 1.261
     - 1.204 to 1.255
   * - 64
     - 1.312 to 1.451
     - 1.324 to 1.356
   * - 80
     - 1.459 to 1.583
     - 1.452 to 1.487
   * - 96
     - 1.552 to 1.673
     - 1.561 to 1.591
   * - 112
     - 1.609 to 1.695
     - 1.627 to 1.673
   * - 128
     - 1.688 to 1.809
     - 1.714 to 1.734
   * - 144
     - 1.758 to 1.851
     - 1.759 to 1.798
   * - 160
     - 1.807 to 1.857
     - 1.823 to 1.845
   * - 176
     - 1.857 to 1.908
     - 1.855 to 1.882
   * - 192
     - 1.879 to 1.938
     - 1.886 to 1.914
   * - 256
     - 1.922 to 1.968
     - 1.937 to 1.968

Every legal R from 16 to 256 was run (208 to 240, left out of the table, give 1.888 and more).
From R = 160 on every seed at both C reaches 1.8, and the
rate keeps rising. Four seeds at C = 1024 gave 1.957 to 1.975 at R = 512, 1.956 to 1.976 at
R = 1024 and 1.958 to 1.971 at R = 2048. Below R = 160 at least one seed misses 1.8, and at
R = 16 every seed gives about one record a cycle. The rate rises with R and hardly changes with
C, which points at the rows rather than the gathers. With few rows, records close together
often share a row, and two updates of one row are at least 5 cycles apart under the row check. The RTL is frozen,
so the miss stands in signoff/pending with these figures.

Earlier figures
---------------

The figures that signoff/pending and the README gave before, 1.548 records a cycle at R = 16,
1.797 at R = 32, 1.730 at R = 128 and 1.365 at R = 64, were called 0.5% figures. The first two
came from the mutant record's case at C = 8192 and 4096, G = 64 and 8,000 records (runs/mutants.rst),
which is 6.1% at R = 16. At 0.5% and G = 128 the design gives 0.953 to 1.171 at R = 16.

Bench run
---------

``test=outlier_rate`` plays the two bursts that ``test=burst`` plays (each still held to 1.8),
then R = 16, 32 and so on to 160 at C = 1024 with seeds 1 to 4 (tests/cases/outlier_rate). It
prints the lowest seed's rate for each R and fails where that falls below the R's floor, the
lowest of the eight seeds at C = 1024 rounded down to two decimals (0.95 at R = 16 to 1.80 at
R = 160). It takes the place of ``test=burst`` in the bench list, because sign-off takes at most
twelve runs. With the old figure of 1.548 as the floor at R = 16 it failed::

    BENCH FAIL test=outlier_rate case outlier_rate/rows_16_seed_4 cycle 1833: outlier path sustained 0.953 records a cycle at R = 16, below its floor of 1.548

With the measured floors it passes. ``signoff run signoff/yucay_gemv.toml --only
design,bench`` gave design 14 of 14 and bench 15 of 15 (2.3 s for this run, 5.4 s for all
twelve), and ``--only coverage,mutants`` gave coverage 3 of 3 (824 of 824 lines, 457 of 458
branches) and mutants 2 of 2 (28 of 30 and 17 of 20 caught, the same five survivors). The run
adds about 167,000 cycles to the bench, so gate-level simulation takes longer by about that
share.
