Yucay-GEMV interface
====================

Yucay-GEMV multiplies an FP16 activation vector by a tile of INT4 weights with FP16 group
scales, adds a sparse set of FP16 outlier weights, and returns the FP16 result vector. This
document gives what is seen at the ports, fully enough to build a testbench and a reference
model from it. The block has one clock, ``core_clk``, and every port is timed to its rising
edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - The only clock. 800 MHz in normal operation, 100 MHz during scan shift.
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset, active low.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in normal operation and high while the chains shift. After
       every change, at least 8 ``core_clk`` cycles must pass before the next rising edge whose
       capture the test relies on, and no change may fall on a rising edge.
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs, one a chain.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs. Low in the RTL, where the chains are not yet stitched.
   * - ``wgt_tdata``
     - in
     - 512
     - Weight beat or scale beat.
   * - ``wgt_tuser``
     - in
     - 1
     - High on a scale beat.
   * - ``wgt_tlast``, ``wgt_tvalid``, ``wgt_tready``
     - in, in, out
     - 1
     - AXI4-Stream handshake of the weight stream.
   * - ``olr_tdata``
     - in
     - 128
     - Two outlier records.
   * - ``olr_tuser``
     - in
     - 2
     - Bit i marks record i of the beat as valid.
   * - ``olr_tlast``, ``olr_tvalid``, ``olr_tready``
     - in, in, out
     - 1
     - AXI4-Stream handshake of the outlier stream.
   * - ``act_tdata``
     - in
     - 256
     - Sixteen FP16 activations, or a configuration beat.
   * - ``act_tuser``
     - in
     - 1
     - High on a configuration beat.
   * - ``act_tlast``, ``act_tvalid``, ``act_tready``
     - in, in, out
     - 1
     - AXI4-Stream handshake of the activation stream.
   * - ``res_tdata``
     - out
     - 256
     - Sixteen FP16 results.
   * - ``res_tuser``
     - out
     - 4
     - Sticky error bits.
   * - ``res_tlast``, ``res_tvalid``, ``res_tready``
     - out, out, in
     - 1
     - AXI4-Stream handshake of the result stream.

A transfer takes place at a rising edge of ``core_clk`` at which both ``tvalid`` and
``tready`` of a stream are high. Every ``tready`` and ``res_tvalid`` is driven straight from a
register. The ``tdata``, ``tuser`` and ``tlast`` inputs of the three input streams are registered
at the port. Their ``tvalid`` and ``tlast``, and ``act_tuser``, also feed the next-state logic of
their stream's ``tready`` register, and ``res_tready`` feeds that of the result registers, so that
a beat leaves exactly once.

The engine follows the AXI4-Stream rules as a receiver and as a sender. Once ``res_tvalid`` is
high it stays high, with ``res_tdata``, ``res_tuser`` and ``res_tlast`` unchanged, until the
beat is taken. The engine never waits for ``tvalid`` to rise before it raises ``tready``, and a
sender may hold ``tvalid`` high as long as it likes.

Stream formats
--------------

Configuration beat
~~~~~~~~~~~~~~~~~~

A beat on the activation stream with ``act_tuser[0]`` high is a configuration beat. It sets the
dimensions of the next tile.

.. list-table::
   :header-rows: 1

   * - Bits of ``act_tdata``
     - Field
     - Legal values
   * - [15:0]
     - row count R
     - 16 to 2048, a multiple of 16
   * - [31:16]
     - column count C
     - G to 8192, a multiple of G
   * - [47:32]
     - group size G
     - 64, 128 or 256
   * - [255:48]
     - unused
     - ignored

``act_tlast`` is ignored on a configuration beat. A configuration with any field outside its
legal values is illegal. Tile sequence and Errors give what happens then.

Activation beats
~~~~~~~~~~~~~~~~

After a legal configuration, C/16 activation beats follow (``act_tuser[0]`` low), with
``act_tlast`` high on the last. Beat b carries columns 16b to 16b+15. Column 16b+j is the FP16
value in ``act_tdata[16j+15:16j]``.

Weight stream
~~~~~~~~~~~~~

The weight stream of a tile is row-block major. A row block is 8 consecutive rows, and the tile
has R/8 of them. Within a row block the C columns are swept in order, 16 columns a beat. Ahead
of every 4 groups of a row block comes one scale beat (``wgt_tuser[0]`` high). A row block
therefore has C/16 weight beats and ceil(C/(4G)) scale beats, and the tile has
L = R/8 x (C/16 + ceil(C/(4G))) beats. ``wgt_tlast`` is high on beat L-1 and on no other.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits of ``wgt_tdata``
     - Content
   * - weight beat
     - [64i+4j+3 : 64i+4j]
     - the INT4 weight (two's complement, -8 to 7) of row 8b+i and column 16k+j, for row block
       b, beat k of the block's columns, i from 0 to 7 and j from 0 to 15
   * - scale beat
     - [64i+16g+15 : 64i+16g]
     - the FP16 scale of row 8b+i for group 4s+g, for scale beat s of row block b and g from 0
       to 3

A scale slot whose group lies beyond the last group of the row is ignored. For example, with
C = G = 64 each row block is one scale beat, in which only slot 0 is used, and four weight
beats.

A 1024 by 1024 tile with G = 128 is 128 row blocks of 2 scale beats and 64 weight beats, 8,448
beats in all.

Outlier records
~~~~~~~~~~~~~~~

Each outlier beat holds two records. Record 0 is ``olr_tdata[63:0]`` and record 1 is
``olr_tdata[127:64]``. ``olr_tuser[i]`` marks record i as valid, and a record that is not valid
is ignored.

.. list-table::
   :header-rows: 1

   * - Bits of a record
     - Field
   * - [15:0]
     - value, FP16
   * - [31:16]
     - column, unsigned
   * - [47:32]
     - row, unsigned
   * - [63:48]
     - zero, ignored

The records of a tile are sorted by column, and ``olr_tlast`` is high on the last beat of the
tile. The engine does not depend on the sort order for its results. A tile with no outliers
sends one beat with both valid bits low and ``olr_tlast`` high. A beat with both valid bits low
is legal anywhere in the stream. Record 0 of a beat comes before record 1 in record order.

A record whose column is at or beyond C, or whose row is at or beyond 2048, is dropped and sets
error bit 1. A record whose row is at or beyond R but below 2048 is applied to its
accumulator word, which the drain does not read and the drain sweep clears. The ECO design
drops such a record instead. In the ECO design every record whose row is at or beyond R sets
error bit 2, rows at or beyond 2048 included (Errors, ECO design).

Result beats
~~~~~~~~~~~~

A tile produces R/16 result beats, in row order, with ``res_tlast`` high on the last. Beat k
carries rows 16k to 16k+15. Row 16k+j is the FP16 value in ``res_tdata[16j+15:16j]``.
``res_tuser`` carries the sticky error register on every beat.

Tile sequence
-------------

Streams open on conditions, never on a count of cycles. Let cycle 0 be the cycle that follows
the first rising edge at which ``core_rst_n`` is sampled high after a reset.

1. From cycle 0 the accumulator banks are cleared by a write-only sweep that takes exactly 256
   cycles, cycles 0 to 255. ``act_tready`` is high in cycle 0, so a beat offered in cycle 0 is
   taken at the end of it.
2. A configuration beat is taken, then C/16 activation beats. ``act_tready`` is low in the
   cycle after a configuration beat is taken. After the last activation beat it stays low
   until the drain of this tile has started and copied R, and the next tile's configuration
   beat waits at the port until then.
3. ``wgt_tready`` and ``olr_tready`` rise only when the configuration has been taken, all C
   columns are loaded, and the clear sweep (or the previous tile's drain sweep) has ended.
   After reset they are low through cycle 255 at least. ``tready`` is low in the cycle after a
   ``tlast`` is taken, so the beat that follows waits at the port until its stream opens for
   the next tile.
4. The drain starts when both streams of the tile have ended and every update has been written.
   It copies R when it starts. Addresses below R/8 are read and then written with zero, and
   one result beat leaves every 4 cycles while ``res_tready`` stays high from the drain's
   start. After a stall the spacing is free. The other addresses are only written with zero.
   For R = 1024 the sweep takes 384 cycles.
5. The next tile's configuration and activations load during the drain, because the
   activation banks are idle then. Its weight and outlier beats wait for the end of the drain
   sweep.

A sender must supply both the weight stream and the outlier stream of every tile, including a
tile whose configuration is rejected. Back-to-back tiles may be sent as early as the sender
likes. The engine holds each stream with ``tready`` low until the stream may open.

The drain stalls while ``res_tready`` is low, and the drain sweep then pauses. It resumes when
``res_tready`` rises again, and no beat is lost or repeated.

Throughput
~~~~~~~~~~

With LANE_COLUMNS = 8 the engine takes one weight beat every two cycles, 64 weights a cycle.
With LANE_COLUMNS = 4 it takes one every four cycles. A scale beat can be taken in one cycle,
but a sender at the pseudo-channel rate delivers one beat of either kind every two cycles. A
scale beat is taken while the lanes still work on the weight beat ahead of it, so it adds no
cycle.

The outlier path takes up to two records a cycle. Its sustained rate is counted from the first
to the last outlier beat taken, in a tile with G = 128 and 0.5% outliers (0.005 R C records,
rounded, at distinct positions), whose weight stream is offered one beat every two cycles. The
records are sorted by column with rows drawn uniformly below R, and the sender offers a beat of
two valid records in every cycle. The rate belongs to the record stream, and streams of one
size differ. The target is at least 1.8 records a cycle while the dense sweep runs. It is missed
at every size at which a stream measured fell below 1.8. Where none of the streams measured fell
below it, the target is not shown to be met either, since a sample does not show that every
stream of that size reaches 1.8.

The next two tables cover R = 160 to 256 in steps of 16 and R = 288, 320, 336, 384, 448, 512,
768, 1024, 1536 and 2048, each at C = 128, 256, 512, 1024, 2048, 4096 and 8192, but not the
tiles of R C above about 2 million, which are marked not run. Each cell gives how many of 4,096
streams of that size fell below 1.8 and, in parentheses, the lowest rate of the 4,096. Nothing is
stated for any other R, nor for G other than 128.

At LANE_COLUMNS = 4, the width of the built design, streams fell below 1.8 at 32 of the 99 sizes
run: at every size of C = 128 up to R = 512, of C = 256 up to 320, of C = 512 up to 208 and of
C = 1024 up to 192, and at R = 160 at every C. At R = 160 they are 1 (C = 8192) to 936 (C = 256)
of 4,096, and the lowest rate is 1.548, at R = 176 and C = 128.

.. rate table lane_columns_4: generated by tests/rate_tables.py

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
     - 650 (1.569)
     - 936 (1.602)
     - 583 (1.687)
     - 326 (1.732)
     - 101 (1.765)
     - 33 (1.776)
     - 1 (1.799)
   * - 176
     - 383 (1.548)
     - 210 (1.667)
     - 77 (1.748)
     - 19 (1.750)
     - none (1.806)
     - none (1.817)
     - none (1.837)
   * - 192
     - 133 (1.685)
     - 65 (1.708)
     - 10 (1.776)
     - 1 (1.771)
     - none (1.827)
     - none (1.852)
     - none (1.870)
   * - 208
     - 99 (1.663)
     - 25 (1.684)
     - 5 (1.791)
     - none (1.827)
     - none (1.867)
     - none (1.869)
     - none (1.888)
   * - 224
     - 40 (1.702)
     - 7 (1.750)
     - none (1.808)
     - none (1.862)
     - none (1.854)
     - none (1.889)
     - none (1.908)
   * - 240
     - 10 (1.674)
     - 1 (1.785)
     - none (1.822)
     - none (1.862)
     - none (1.888)
     - none (1.905)
     - none (1.917)
   * - 256
     - 4 (1.708)
     - 2 (1.773)
     - none (1.830)
     - none (1.873)
     - none (1.899)
     - none (1.919)
     - not run
   * - 288
     - 5 (1.720)
     - 1 (1.791)
     - none (1.856)
     - none (1.893)
     - none (1.906)
     - none (1.925)
     - not run
   * - 320
     - 5 (1.752)
     - 1 (1.798)
     - none (1.861)
     - none (1.898)
     - none (1.915)
     - none (1.930)
     - not run
   * - 336
     - 2 (1.720)
     - none (1.845)
     - none (1.857)
     - none (1.901)
     - none (1.920)
     - none (1.937)
     - not run
   * - 384
     - 1 (1.757)
     - none (1.843)
     - none (1.887)
     - none (1.905)
     - none (1.931)
     - none (1.940)
     - not run
   * - 448
     - 1 (1.719)
     - none (1.866)
     - none (1.899)
     - none (1.902)
     - none (1.931)
     - none (1.941)
     - not run
   * - 512
     - 1 (1.773)
     - none (1.861)
     - none (1.897)
     - none (1.919)
     - none (1.938)
     - not run
     - not run
   * - 768
     - none (1.822)
     - none (1.862)
     - none (1.922)
     - none (1.930)
     - none (1.948)
     - not run
     - not run
   * - 1024
     - none (1.835)
     - none (1.897)
     - none (1.915)
     - none (1.932)
     - not run
     - not run
     - not run
   * - 1536
     - none (1.865)
     - none (1.896)
     - none (1.927)
     - none (1.945)
     - not run
     - not run
     - not run
   * - 2048
     - none (1.860)
     - none (1.903)
     - none (1.929)
     - not run
     - not run
     - not run
     - not run

.. end of rate table lane_columns_4

At LANE_COLUMNS = 8 streams fell below 1.8 at 39 of the 99 sizes run: at every size of C = 128
up to R = 1536, of C = 256 up to 320 and at 384, of C = 512 up to 240, of C = 1024 up to 192 and
of C = 2048 up to 176, and at R = 160 at every C. The lowest rate is 1.478, at R = 160 and
C = 128.

.. rate table lane_columns_8: generated by tests/rate_tables.py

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
     - 894 (1.478)
     - 1330 (1.589)
     - 973 (1.673)
     - 784 (1.706)
     - 458 (1.748)
     - 266 (1.764)
     - 58 (1.789)
   * - 176
     - 567 (1.548)
     - 364 (1.654)
     - 219 (1.721)
     - 54 (1.750)
     - 1 (1.797)
     - none (1.809)
     - none (1.826)
   * - 192
     - 253 (1.597)
     - 123 (1.685)
     - 26 (1.745)
     - 2 (1.787)
     - none (1.824)
     - none (1.853)
     - none (1.867)
   * - 208
     - 187 (1.642)
     - 67 (1.663)
     - 5 (1.756)
     - none (1.824)
     - none (1.859)
     - none (1.868)
     - none (1.885)
   * - 224
     - 80 (1.663)
     - 32 (1.729)
     - 1 (1.791)
     - none (1.850)
     - none (1.856)
     - none (1.887)
     - none (1.907)
   * - 240
     - 50 (1.588)
     - 17 (1.764)
     - 1 (1.785)
     - none (1.851)
     - none (1.882)
     - none (1.898)
     - none (1.915)
   * - 256
     - 33 (1.673)
     - 7 (1.735)
     - none (1.819)
     - none (1.862)
     - none (1.890)
     - none (1.916)
     - not run
   * - 288
     - 23 (1.673)
     - 3 (1.766)
     - none (1.838)
     - none (1.884)
     - none (1.911)
     - none (1.924)
     - not run
   * - 320
     - 26 (1.640)
     - 1 (1.798)
     - none (1.845)
     - none (1.891)
     - none (1.915)
     - none (1.929)
     - not run
   * - 336
     - 13 (1.706)
     - none (1.807)
     - none (1.870)
     - none (1.898)
     - none (1.921)
     - none (1.932)
     - not run
   * - 384
     - 17 (1.745)
     - 1 (1.796)
     - none (1.862)
     - none (1.903)
     - none (1.924)
     - none (1.938)
     - not run
   * - 448
     - 11 (1.678)
     - none (1.825)
     - none (1.877)
     - none (1.912)
     - none (1.932)
     - none (1.936)
     - not run
   * - 512
     - 9 (1.726)
     - none (1.830)
     - none (1.878)
     - none (1.912)
     - none (1.934)
     - not run
     - not run
   * - 768
     - 5 (1.783)
     - none (1.844)
     - none (1.909)
     - none (1.927)
     - none (1.945)
     - not run
     - not run
   * - 1024
     - 4 (1.770)
     - none (1.870)
     - none (1.901)
     - none (1.933)
     - not run
     - not run
     - not run
   * - 1536
     - 1 (1.797)
     - none (1.862)
     - none (1.920)
     - none (1.939)
     - not run
     - not run
     - not run
   * - 2048
     - none (1.806)
     - none (1.884)
     - none (1.920)
     - not run
     - not run
     - not run
     - not run

.. end of rate table lane_columns_8

Smaller tiles spread the records over fewer rows, and two updates of one row are at least 5
cycles apart (Yucay-GEMV specification, section Accumulator update ordering), so they sustain
less. The next table gives, for each R of 16 to 144, how many of 448 streams (64 at each C from
128 to 8192) fell below 1.8, their lowest rate and their mean rate. At both widths streams fell
below 1.8 at every size of R = 32 to 144, and at R = 16 at every C but 128. A tile of R = 16 and
C = 128 holds 10 records, which are taken at two a cycle, so the mean at R = 16 lies above that at
32.

.. rate table small_tiles: generated by tests/rate_tables.py

.. list-table::
   :header-rows: 1

   * - R
     - Below 1.8, LANE_COLUMNS = 4
     - Lowest
     - Mean
     - Below 1.8, LANE_COLUMNS = 8
     - Lowest
     - Mean
   * - 16
     - 382 of 448
     - 0.953
     - 1.257
     - 382 of 448
     - 0.943
     - 1.236
   * - 32
     - 442 of 448
     - 1.041
     - 1.215
     - 442 of 448
     - 1.019
     - 1.192
   * - 48
     - 447 of 448
     - 1.130
     - 1.282
     - 446 of 448
     - 1.109
     - 1.261
   * - 64
     - 446 of 448
     - 1.242
     - 1.389
     - 447 of 448
     - 1.206
     - 1.363
   * - 80
     - 444 of 448
     - 1.308
     - 1.497
     - 446 of 448
     - 1.275
     - 1.464
   * - 96
     - 442 of 448
     - 1.419
     - 1.592
     - 447 of 448
     - 1.356
     - 1.556
   * - 112
     - 420 of 448
     - 1.500
     - 1.675
     - 426 of 448
     - 1.490
     - 1.644
   * - 128
     - 381 of 448
     - 1.491
     - 1.745
     - 406 of 448
     - 1.464
     - 1.720
   * - 144
     - 262 of 448
     - 1.673
     - 1.801
     - 328 of 448
     - 1.614
     - 1.783

.. end of rate table small_tiles

The tile time is counted from the cycle in which the first weight beat is taken to the first
cycle in which ``res_tvalid`` is high, with the weight sender at one beat every two cycles. A
1024 by 1024 tile with G = 128 and about 0.5% outliers then takes at most 17,100 cycles at
LANE_COLUMNS = 8, and at most twice that at LANE_COLUMNS = 4.

Arithmetic
----------

All values are IEEE 754 binary16 (FP16) or binary32 (FP32). For an FP16 value with sign s,
exponent field e and fraction f, the significand is M = f when e = 0 and M = 1024 + f otherwise,
and the effective exponent is E = max(e, 1). A finite value is then (-1)^s x M x 2^(E-25). An
FP16 value with e = 31 is an infinity (f = 0) or a NaN (f not 0).

Every rounding is to nearest, ties to even. A NaN that the engine produces is the canonical
NaN, 0x7FC00000 in FP32 and 0x7E00 in FP16, whatever NaN went in.

Dense part
~~~~~~~~~~

Let X(c) be the FP16 activation of column c and W(r, c) the INT4 weight of row r and column
c. For each group of G columns, the group exponent Eg is the largest E over the group's
activations. Each activation is aligned to it, which gives the signed integer mantissa

    A = (-1)^s x floor(M / 2^(Eg - E))

of at most 11 bits of magnitude. The shift truncates toward zero, and bits shifted out are
lost. For row r and group g the integer group sum is

    I(r, g) = sum over the group's columns c of W(r, c) x A(c)

which is exact (at most 23 bits with its sign). With the row's scale S for that group (sign ss,
significand Ms, effective exponent Es), the scaled group sum is

    P(r, g) = round32( (-1)^ss x I(r, g) x Ms x 2^(Eg + Es - 50) )

rounded once to FP32. P is +0 when I is 0. Every nonzero P is a normal FP32 number, because
its magnitude lies between 2^-48 and 2^44.

Where any activation of the group or the scale is an infinity or a NaN, P(r, g) is the
canonical NaN.

The dense sum of a row is accumulated in group order, starting from +0:

    D(r) = add32( ... add32( add32(+0, P(r, 0)), P(r, 1)) ..., P(r, C/G - 1))

Outlier part
~~~~~~~~~~~~

For an outlier record with value V on row r and column c, the product Q = V x X(c) is formed
from the FP16 activation itself, not from its aligned mantissa. Q is exact in FP32. The
special cases follow IEEE 754: a NaN operand or an infinity times zero gives the canonical NaN,
an infinity times a nonzero finite value gives an infinity, and the sign of a zero or an
infinity is the exclusive-or of the operands' signs.

The outlier sum of a row is accumulated in record order, starting from +0:

    O(r) = add32( ... add32( add32(+0, Q1), Q2) ..., Qn)

over the records of the tile that hit row r and are not dropped.

FP32 addition
~~~~~~~~~~~~~

add32 is IEEE 754 binary32 addition, rounded to nearest even. The sum of two zeros of
opposite sign, and a sum that cancels exactly, is +0; the sum of two negative zeros is -0. An
infinity plus a finite value is that infinity, two infinities of opposite sign give the
canonical NaN, and a NaN operand gives the canonical NaN. All finite values that reach an adder
are multiples of 2^-48, and below 2^56 in magnitude for any tile with fewer than 2^24 records
a row, so no result is subnormal and none overflows.

Result
~~~~~~

The result of row r is

    Y(r) = round16( add32(D(r), O(r)) )

where round16 rounds an FP32 value to FP16 to nearest even, with gradual underflow to FP16
subnormals and zero (keeping the sign), overflow to an infinity of the same sign for
magnitudes at or above 65520, infinities kept, and the canonical NaN for a NaN.

Errors
------

``res_tuser`` holds four sticky error bits, which only reset clears. Each bit is set by the
first event below and stays set. The cycle in which a bit first shows on ``res_tuser`` is free
(bit 2: ECO design). It shows on every result beat of the tile whose configuration, streams or
activation beats hold its cause, and of every later tile. An activation beat where a
configuration beat is expected counts toward the tile whose configuration follows it. A beat
that is already waiting on the port with ``res_tready`` low keeps its ``res_tuser``.

.. list-table::
   :header-rows: 1

   * - Bit
     - Set by
     - What the engine then does
   * - 0
     - a weight stream whose ``wgt_tlast`` comes before beat L-1 (early), that has no
       ``wgt_tlast`` on beat L-1 (late), or a beat whose ``wgt_tuser[0]`` disagrees with its
       position (misplaced scale beat)
     - Early: the weight stream ends at that beat, and the tile goes on to its drain. Late: beats
       after beat L-1 are taken and discarded through the next ``wgt_tlast``, which ends the
       stream. Misplaced: the beat is used in the role that its position gives.
   * - 1
     - an outlier record whose column is at or beyond C, or whose row is at or beyond 2048
     - The record is dropped. The tile goes on.
   * - 2
     - in the frozen design, nothing: the bit is always 0. In the ECO design, an outlier record
       whose row is at or beyond R
     - The record is dropped. The tile goes on.
   * - 3
     - an illegal configuration; an activation beat where a configuration beat is expected; an
       ``act_tlast`` before the last activation beat (early) or missing from it (late); a
       configuration beat among the activation beats
     - Illegal configuration: the tile is rejected and sends no result beats. Its weight and
       outlier streams open once the clear or drain sweep has ended, and are taken and discarded
       through their ``tlast`` and set no error bit. Activation beats are discarded, and the
       next configuration beat waits until both of those streams have ended. Unexpected
       activation beat: it is discarded. Early: the activation load ends at that beat, and the
       tile goes on. Late: the load ends after C/16 beats, and the beats that follow are
       discarded through the next ``act_tlast`` when the activation stream next opens. A
       configuration beat ends that discard and is taken as the next configuration.
       Configuration beat among the activations: it is loaded as an activation beat.

A tile in which bit 0 or bit 3 is set by an early ``tlast``, a misplaced scale beat or a
configuration beat among the activations still sends exactly R/16 result beats, with
``res_tlast`` on the last, but their values are not specified. In every other case the results
are exact: a dropped record contributes nothing, and beats discarded after a late ``tlast`` do
not change the tile. No error leaves the engine waiting for a beat that a sender following
this document does not send, and the next tile is exact.

A late ``act_tlast`` sets bit 3 when beat C/16-1 is taken without it, so the bit shows on that
tile's result beats.

ECO design
~~~~~~~~~~

The ECO design is a variant of the engine that drops the outlier records on rows that the tile
does not use. Everything else at the ports is as given in this document. A valid record is
checked against C, R and 2048 in one step, and the table gives the outcome.

.. list-table::
   :header-rows: 1

   * - Row of the record
     - Column of the record
     - Record
     - Bit 1
     - Bit 2
   * - below R
     - below C
     - added to the row's outlier sum
     - unchanged
     - unchanged
   * - below R
     - at or beyond C
     - dropped
     - set
     - unchanged
   * - R to 2047
     - below C
     - dropped
     - unchanged
     - set
   * - R to 2047
     - at or beyond C
     - dropped
     - set
     - set
   * - 2048 or above
     - any
     - dropped
     - set
     - set

A row at or beyond 2048 is at or beyond every legal R. Such a record sets bit 2, and it sets
bit 1 exactly as in the frozen design. With R = 2048 only rows at or beyond 2048 set bit 2.

A dropped record never reaches an accumulator word, so the results of the tile are those of the
same tile without it. It reads no activation either, so a run of dropped records is taken at
two records a cycle, one beat in every cycle in which the sender offers one. The records that are kept are added in record order, so two records on
one row are added in stream order whether or not dropped records lie between them, in the same
beat or in other beats. A beat whose two records are both dropped is legal, and so is such a
beat with ``olr_tlast`` high.

The drain starts only after every record of the tile has been checked, so bit 2 is on every
result beat of the tile that holds the record, from its first beat, and on every beat of the
tiles after it. While no result beat waits on the port (``res_tvalid`` low, or ``res_tready``
high), ``res_tuser`` follows the error register. Let cycle t be the cycle at whose end the
record's beat is taken. Bit 2 is then high on ``res_tuser`` from cycle t+4 at the earliest. It
rises in cycle t+4 exactly when the beat enters an empty outlier skid buffer while the outlier
pipes hold no record, as the first outlier beat after a reset does.

Reset clears bit 2 together with the other error bits. It is 0 from cycle 0 after any reset,
one of a single cycle included, and a record whose beat was taken before the reset sets nothing
afterwards, because that beat is lost with the tile.

Reset
-----

``core_rst_n`` is sampled at every rising edge of ``core_clk``. While it is sampled low, every
``tready`` and ``res_tvalid`` is low from the cycle after the edge, and no transfer takes place
on any port. A beat in flight inside the engine is lost, and so is the tile in progress: after
reset the engine starts from step 1 of the tile sequence, with the error register clear. Since
there is one clock and one reset, no part of the engine is ever in reset while another runs.

A reset in mid-traffic requires the senders to restart their streams with a configuration beat
and a fresh tile.

Where requests meet
-------------------

The engine resolves every meeting of two requests on one address or resource as below.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two records of one beat on one row
     - Record 0 is added before record 1.
   * - Two records on one row in different beats
     - Added in stream order.
   * - Two records of one beat, or of beats close together, on one activation word
     - The order of the reads is free. Both get the loaded value.
   * - A gather to a bank that the dense sweep reads in that cycle
     - The gather waits. The order is free, since neither changes the bank.
   * - The dense write-back of a row and an outlier update of the same row
     - The order is free. Each writes its own half of the word and keeps the other half, so the
       word ends with both.
   * - The drain of a tile and the next tile's updates
     - The next tile's weight and outlier beats are not taken until the drain sweep has ended,
       so no update meets the drain.
   * - The next tile's configuration and the current tile's drain
     - The configuration is not taken until the drain has copied R.
   * - A scale beat and the group that still needs the previous scales
     - Each group's scales are copied when the group starts, so the next scale beat can be
       taken at once.

Debug visibility
----------------

The engine has no software-visible registers. The configuration register, the group exponent
table and the error register are internal, and only the error register is seen, on
``res_tuser``.
