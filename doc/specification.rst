Yucay-GEMV specification
========================

Design
------

Yucay-GEMV multiplies an FP16 activation vector by a tile of INT4 weights with FP16 group
scales, adds the products of a sparse set of FP16 outlier weights, and returns the FP16 result
vector. A tile has R rows, C columns and a group size G. The arithmetic and everything seen at
the ports are given in Yucay-GEMV interface, and this document gives the design that produces
them.

The design is one flat block, ``yucay_gemv``, in ASAP7. It has one clock, ``core_clk``, at 800
MHz, and a synchronous active-low reset, ``core_rst_n``. It contains 16 ``fakeram_256x64``
macros and about 78,600 standard cells at ``LANE_COLUMNS`` = 4 (see Size below). There are two
modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk`` period
     - ``scan_en``
     - Use
   * - ``func``
     - 1.25 ns
     - held 0
     - normal operation
   * - ``shift``
     - 10 ns
     - held 1
     - scan shift through 8 chains

A tile is processed in three phases. Its activations are first loaded into the activation
buffer. The weight stream then drives the dense lanes, which read the activations in column
order, while the outlier records gather their activations from the same buffer. Both paths add
into one accumulator word for each row. Finally the drain adds the two sums of each row, rounds
them to FP16 and sends the result beats, while it clears the accumulators for the next tile.

The size parameter ``LANE_COLUMNS`` is the number of multiply columns in each row lane. It is 8
as planned or 4, and the choice is made from the first synthesis count (see LANE_COLUMNS below).
The text assumes 8 unless it says otherwise.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - ingress and configuration decoder
     - ``yucay_ingress``
     - port registers and skid buffers of the three input streams, configuration register,
       activation writes, group exponent table, scale register, stream checks
   * - activation buffer
     - ``yucay_act_buffer``
     - 8 banks, bank arbiter, dense read pair, outlier gathers, alignment of the dense operands
   * - dense lanes
     - ``yucay_dense_lane`` (8 copies)
     - products of INT4 weights and aligned mantissas, integer group sum of one row
   * - dense scale unit
     - ``yucay_dense_scale``
     - FP16 scale and group exponent applied to each group sum, FP32 dense sums of 8 rows
   * - outlier unit
     - ``yucay_outlier``
     - two record pipes, drop stage, gathers and word cache, FP16 products, bank queues, two
       FP32 adders
   * - accumulator banks
     - ``yucay_acc_banks``
     - 8 banks, a port scheduler with the row check for each bank, dense holding registers,
       clear sweep
   * - drain
     - ``yucay_drain``
     - dense plus outlier sum, FP16 rounding, result pipeline, output buffer, error register
   * - wrappers
     - ``yucay_sram_256x64``, ``yucay_clock_gate``
     - ``fakeram_256x64``, and ``ICGx1_ASAP7_75t_L`` with a test enable

Dense path
----------

The ingress writes each activation beat into four banks of the activation buffer in one cycle.
While the activations load, it keeps the largest effective exponent of each group in the group
exponent table, and marks a group that holds an infinity or a NaN. The table has 128 entries,
one for each group of the widest tile at G = 64.

The weight stream opens once the tile's activations are loaded. The weight beat register holds a
beat for two cycles, and the lanes take 8 of its 16 columns in each cycle. In each cycle the
activation buffer reads one bank pair, {0,1}, {2,3}, {4,5} and {6,7} in turn, which gives the 8
activations of those columns. Beside the banks each activation is aligned to its group exponent
into a 12-bit signed mantissa, and the 8 mantissas are broadcast to all eight row lanes.

Each row lane serves one row of the row block. Its first stage forms the ``LANE_COLUMNS``
products of INT4 weight and mantissa and reduces them in a carry-save tree. Its second stage
does the carry-propagate add and adds the result into the row's integer group sum.

A scale beat loads the scale register with 32 FP16 scales, 8 rows by 4 groups. When a group
starts, each row lane copies its row's scale for that group, and the copy travels with the group
sum. The next scale beat can therefore load straight after the group's last weight beat, and the
weight stream does not wait for the dense scale unit.

At the end of a group the 8 group sums, their scales and the group exponent pass to the dense
scale unit, which takes one row a cycle. It multiplies the group sum by the scale's significand,
applies the exponent, rounds once to FP32 and adds the result into the row's FP32 dense sum in
two add stages. A group lasts at least 8 cycles (G = 64), so the unit has finished the 8 rows of
one group before the next group's sums arrive, and two adds into one row's sum are at least 8
cycles apart.

At the end of a row block the 8 dense sums leave for the accumulator banks, one to each bank.
Each bank has a dense holding register that keeps the sum until its write is granted. The dense
scale unit passes a row's sum on only when that bank's holding register is empty. Otherwise it
keeps the sum and stops the lanes, and ``wgt_tready`` falls, until the register has been
emptied. This keeps a dense sum from being replaced while its write waits in a busy bank. The
dense sum of a row is written once a tile.

Outlier path
------------

Records enter through the outlier skid buffer. Record 0 of a beat goes to pipe 0 and record 1 to
pipe 1, and the two pipes advance together. Each pipe has four steps.

1. The drop stage compares the column with C and all 16 bits of the row with 2048. A record
   that is not valid passes as a bubble, and a record at or beyond either limit is dropped and
   sets error bit 1.
2. The gather stage obtains the activation word that holds the record's column.
3. The record's value, its activation and the row's address enter the queue of bank r mod 8.
4. When the queue head is granted, its adder lane forms the FP16 product of value and
   activation, which is exact in FP32, while the bank is read.

The product is formed after the queue rather than before it, so that a queue entry is claimed
only when the record reaches the queue. With the product ahead of the queue, an entry had to be
reserved two cycles early and the queues of four entries sustained 1.84 records a cycle in the
unit's own simulation; with the product behind it they sustain 1.96 in the first burst of bench
run test=outlier_rate.

The outlier unit keeps the last activation word that it gathered, together with its word
address. A record whose column lies in that word takes the word from this cache without a bank
read. Two records of one beat that need one word share one read. A read of a bank that the dense
sweep holds in that cycle waits one cycle. The cache is cleared when a tile's configuration is
taken, because the next tile's activations are written into the banks during the drain.

Each bank queue holds four records in record order, so that the short runs of records on one
bank that random rows give do not stop the pipes. A record whose queue is full stops both pipes,
and ``olr_tready`` falls when the skid buffer fills. All updates of one row go through the queue
of its bank, so updates to that row keep record order, while queues of other banks go on past a
stalled one.

Accumulator update ordering
---------------------------

An update of an accumulator word is a read-modify-write, because the macros have no write mask.
Only the clear sweep and the drain write whole words without merging them. The outlier updates,
the dense write-back, the clear sweep and the drain all go through the port scheduler of the
bank. An update granted in cycle t uses the pipeline below.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - t
     - grant, address and enable driven to the macro, read at the end of the cycle
   * - t+1
     - read word at the macro's output, registered at the end of the cycle
   * - t+2
     - first FP32 add stage (exponent compare and alignment)
   * - t+3
     - second FP32 add stage (add, normalization and rounding)
   * - t+4
     - write of the whole word at the end of the cycle

A bank grants at most one update a cycle. A grant in cycle t is refused in two cases:

* the port is reserved in cycle t for the write of the update granted in t-4,
* the row matches an update of any source that was granted in t-4 to t-1.

The row check keeps an update from reading a word whose write is still in flight, which would
bring back a stale copy of the other half. A refused request stays at the head of its queue, and
the other banks go on. Two updates of one row are therefore at least 5 cycles apart, within the
6 cycles that the requirements allow.

The two FP32 adders are shared by all banks, so at most two outlier queue heads are granted in a
cycle, taken in turn among the banks that can be granted. An outlier update adds its product
into the low half of the word and writes the high half back unchanged. The dense write-back
takes the same five cycles without an adder. It replaces the high half and writes the low half
back unchanged. In its bank it goes ahead of the outlier queue head, and it still obeys the row
check.

Drain
-----

The drain starts when both streams of the tile have ended and all updates have been written,
which means that the pipes, the queues and the holding registers are empty and no grant is in
flight. It copies R when it starts. It then reads all eight banks at one address a, which gives
rows 8a to 8a+7, and writes zero to the address in the next cycle. Four FP32 adders add the
dense and outlier sums and four rounders round them to FP16, so that two addresses make one
result beat of 16 rows in 4 cycles. Addresses from R/8 to 255 are only written with zero, one a
cycle. The sweep covers all 256 addresses, so rows at or beyond R that outlier records reached
are cleared as well.

Result beats pass two pipeline registers on their way from the accumulator banks to the left
edge and then enter the two-entry output buffer, whose first entry drives the ``res_*`` outputs.
The drain reads an address only when the stages behind it have room for its rows, so the sweep
pauses while ``res_tready`` is low and resumes without loss.

``res_tready`` is not registered at the port. It feeds the next-state logic of the output
buffer directly and reaches no other logic, and the drain sees only whether the buffer has
room. A registered copy would be one cycle late, and the engine would then send a beat twice or
withdraw one that was not taken.

Tile control
------------

The streams open on conditions, as given in Yucay-GEMV interface, section Tile sequence. The
ingress holds the configuration register, which the whole engine reads during a tile. The
drain's copy of R is the only part of a tile's configuration that outlives it.

After the last activation beat of a tile is taken, ``act_tready`` stays low until the drain of
that tile has started and copied R. The next tile's configuration beat waits at the port. R, C
and G, the group exponent table and the activation banks therefore stay unchanged while the
lanes, the dense scale unit or the outlier pipes still need them. The next tile's configuration
and activations load during the drain, when the activation banks are idle. The next tile's
weight and outlier streams open at the end of the drain sweep.

Errors and rejected tiles
-------------------------

The ingress checks the weight and activation streams, and the outlier drop stage checks the
records. The error bits, their causes and what the engine does after each are given in
Yucay-GEMV interface, section Errors. The error register is kept in the drain, which copies it
into each result beat.

An illegal configuration rejects its tile. The ingress sets error bit 3 and discards activation
beats until the next configuration beat. The rejected configuration stays in the configuration
register, and the tile's weight and outlier streams open on the same conditions as those of a
legal tile, except that no activations are loaded. Each stream is taken and discarded through
its ``tlast``. The next configuration beat waits in the activation skid buffer until both
discards have ended, so that no stream opens for another tile while beats of the rejected tile
may still come. A rejected tile writes nothing and sends no result beat. Senders supply both
streams of each tile, rejected tiles included, because they cannot see the rejection.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Contents
     - Loaded
     - Cleared
   * - configuration register
     - ``yucay_ingress``
     - R, C and G of the current tile
     - by a legal configuration beat
     - by reset
   * - group exponent table
     - ``yucay_ingress``
     - 128 entries, the largest exponent of each group and a flag for an infinity or a NaN
     - while activations load
     - not cleared, since only loaded entries are read
   * - scale register
     - ``yucay_ingress``
     - the 32 FP16 scales of one scale beat
     - by a scale beat
     - not cleared
   * - group scales
     - ``yucay_dense_lane``
     - the scale of the lane's row for the group in progress
     - when a group starts
     - not cleared
   * - dense sums
     - ``yucay_dense_scale``
     - 8 FP32 dense sums of the row block in progress
     - by each group's scaled sums
     - to +0 when a row block starts
   * - dense holding registers
     - ``yucay_acc_banks``
     - for each bank, one FP32 dense sum and its address
     - when a row block ends
     - when the write is granted
   * - word cache
     - ``yucay_outlier``
     - the last gathered activation word (64 bits) and its word address (11 bits)
     - by each bank gather
     - when a configuration is taken
   * - bank queues
     - ``yucay_outlier``
     - for each bank, four FP32 products with their addresses
     - by the product stage
     - as each head is granted
   * - drain row count
     - ``yucay_drain``
     - the copy of R
     - when the drain starts
     - not cleared
   * - error register
     - ``yucay_drain``
     - the 4 sticky error bits
     - by each error event
     - by reset only

Memories
--------

All 16 macros are the platform's ``fakeram_256x64``, a single-port SRAM of 256 words of 64 bits
without a write mask. A macro is 16.72 by 42 um and has its signal pins on the left edge on M4.
Each macro is instantiated through ``yucay_sram_256x64``.

.. list-table::
   :header-rows: 1

   * - Memory
     - Banks
     - Word
     - Mapping
   * - activation buffer
     - 8
     - four FP16 activations
     - column c is in bank (c / 4) mod 8, address c / 32, slot c mod 4
   * - accumulator banks
     - 8
     - dense FP32 sum in [63:32], outlier FP32 sum in [31:0]
     - row r is in bank r mod 8, address r / 8

The activation banks are written while activations load and read by the dense sweep and the
gathers, which do not happen in the same cycle. They are not cleared, since only loaded columns
are read. The accumulator banks are cleared after reset by a write-only sweep of 256 cycles and
after each tile by the drain sweep.

The platform's Verilog model of the macro ORs each write into the old word, which its Liberty
view does not describe. The project therefore keeps a separate model,
``tb/models/fakeram_256x64.v``, whose write replaces the word, and names it as the macro's model
in all simulations. ``test=overwrite`` checks that a word can be overwritten with fewer set bits
and cleared.

The macro's Liberty view is characterized at the typical corner only. Timing sign-off therefore
derates the macro's delays by 10% instead of 5%, and the figures below that rest on it are
estimates.

Model checking
--------------

The stream protocol and the accumulator pipeline are checked in Murphi before their RTL is
written, at the smallest size at which requests collide (two banks, three rows, four records and
queues of two). ``models/stream_protocol.m`` holds the messages between the streams, the
ingress, the two paths and the drain, and treats a message that a state does not expect as an
error. ``models/rmw_pipeline.m`` steps the bank schedulers cycle by cycle with the queues, the
dense holding register and its priority, the row check, the write reservation and the drain
sweep, and with no stall or bypass other than those given above.

The models check that no update is lost and each word ends with both its halves, that updates to
one row keep record order, that a new tile's updates do not meet the drain sweep, that no
configuration replaces R before the drain has copied it, that a rejected tile's beats do not
reach another tile, and that the engine cannot deadlock. ``make model`` runs them, outside CI,
and each counterexample becomes a case of the testbench.

Clock, reset and scan
---------------------

``core_clk`` is the only clock. It is timed at 1.25 ns in ``func`` and at 10 ns in ``shift``,
with the setup checked at SS, 0.63 V and 100 C and the hold checked at FF as well. The setup
uncertainty is 40 ps, the hold uncertainty is 8 ps, and the on-chip variation is 5%. Port delays
count from the mean clock arrival at the registers, so the clock tree must bring the port
registers' clock close to that mean.

``core_rst_n`` is registered at the port, and this register is the synchronous reset of all
control registers. The registers that drive the three ``tready`` outputs and ``res_tvalid`` also
take the pin itself as a reset. Those outputs are then low in the cycle after any edge that
samples ``core_rst_n`` low, and ``act_tready`` can be high in the first cycle after reset. Data
registers have no reset, and none is read after reset before it has been written. After reset
the clear sweep runs and the engine starts the tile sequence from its first step.

All flops are scan flops, on 8 chains of about equal length, which the flow stitches between
``scan_in`` and ``scan_out``. In the RTL ``scan_out`` is tied low. The scan flop
``SDFHx1_ASAP7_75t_L`` has only a QN output, so the chains invert from stage to stage, and the
shift test allows for that. The clock gates are ``ICGx1_ASAP7_75t_L`` with SE tied to
``scan_en``. They stop the clock of the weight beat register, the scale register, the lane
pipelines, the outlier pipes and the drain while those are idle.

Floorplan
---------

The outline is the die, an L in a 3:2 bounding box of 277.83 by 185.22 um. Its top-right corner
of 0.4 W by 0.45 H, 111.13 by 83.43 um, is a notch left free for the weight-fetch block beside
the HBM PHY. The core is the die L inset by a margin of 2.16 um, so it has the same notch and
covers 40,206 um2. The outline was fixed at RTL freeze from the measured synthesis area (see
Area and outline below).

.. list-table::
   :header-rows: 1

   * - Region
     - Place (first estimate)
     - Contents
   * - upper arm
     - x from 30 um to 0.6 W, y above 0.55 H
     - weight ingress at the right edge, scale register, the 8 row lanes, dense scale unit at
       the lower middle
   * - left strip
     - x below 30 um
     - activation ingress in the lower half, result pipeline end and output buffer in the
       upper half
   * - activation banks
     - two rows of four, flush with the bottom edge, x from about 30 to 117 um
     - bank arbiter in the middle of the group, alignment and broadcast to the lanes above
   * - outlier unit
     - lower band between the macro groups, x from about 117 to 177 um
     - record pipes, drop stage with its spare cells, word cache, products, bank queues
   * - accumulator banks
     - two rows of four, flush with the bottom and right edges
     - port schedulers and dense holding registers in the channels, drain adders beside the
       group

Each macro group takes about 87 by 84 um. The macros stand upright, and the two columns of each
pair are mirrored (R0 and MY) so that their pins face a shared channel of about 10 um. Signals
cross the macros on M5 to M7, since their obstructions reach up to M4. The weight bus crosses
the upper arm from the notch's edge to all eight lanes. The outlier gather crosses from the
activation banks to the outlier unit and the dense write-back from the dense scale unit to the
accumulator banks, and both are registered at each end. The result bus runs from the accumulator
banks to the left edge and is pipelined twice.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge
     - Time inside the block
   * - weights
     - ``wgt_*``
     - 516
     - vertical edge of the notch
     - 710 ps
   * - outlier records
     - ``olr_*``
     - 133
     - horizontal edge of the notch
     - 710 ps
   * - activations and configuration
     - ``act_*``
     - 260
     - left edge, lower half
     - 585 ps
   * - results
     - ``res_*``
     - 263
     - left edge, upper half
     - 585 ps
   * - clock, reset and test
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 19
     - bottom edge
     - 585 ps

Pins on the vertical edges alternate between M4 and M6. Pins on the horizontal edges are on M5
only, since their rows leave at least 0.78 um a pin.
The weight pins are the densest, 516 on about 79 um, one per 0.153 um, which is about three M4
tracks a pin. Each port is driven by ``BUFx2_ASAP7_75t_L`` and loaded with 10 fF in the
constraints.

Signals route on M2 to M7. M1 carries the cell rails, and M8 and M9 carry power only.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails, straps on M5, M6 and M7, and a mesh on M8 and M9 under the bump
sites. The bumps lie on a 40 um grid, with VDD and VSS alternating, so each rail has one bump
for each 3,200 um2. Each rail has M8 and M9 straps at a pitch of 20 um or less, about 2 um wide,
so that straps of each rail pass under each bump site of that rail. Along a row of sites the
bumps of one rail are 80 um apart, and a single strap per row would meet its rail's bumps only
that often. The macros' M4 supply pins are reached by M5 straps across them.

Static IR drop is analysed with 1.5 mW for each macro and with several source points on the
straps under each bump's pad, which a script of the project writes from the bump grid. The drop
must stay within 2% of the supply on each rail, 14 mV at 0.7 V. Each macro group holds 12 mW of
macro power in about 7,300 um2, and with the cells among the macros it draws about
1.9 W/mm2 (an estimate), so the drop peaks there. A bump over a macro group then feeds about
6 mW of its rail, 8.7 mA at 0.7 V (an estimate).

Sizes and margins
-----------------

Tile time
~~~~~~~~~

A 1024 by 1024 tile at G = 128 has 128 row blocks, and each row block has 64 weight beats and 2
scale beats. At one beat in two cycles the stream takes 2 x 128 x 66 = 16,896 cycles. The goal
is 17,100 cycles from the first weight beat to the first result beat, which leaves 204 cycles.
They must cover the lanes and dense scale unit of the last group, the write-back of the last row
block, any outlier updates still queued, the start of the drain, its first two addresses with
their adds and rounding, the result pipeline and the output buffer, and any cycle in which the
weight stream waits. The pipeline stages named above add up to a few tens of cycles, and the
rest is margin.

The tile's 5,243 outlier records need at most 2,913 cycles at 1.8 records a cycle, so they end
long before the dense sweep when they are offered from the start.

Bank bandwidth
~~~~~~~~~~~~~~

The dense sweep reads 8 columns a cycle, which are two words in one bank pair, so each
activation bank is held one cycle in four and six banks are free for gathers in each cycle. At
``LANE_COLUMNS`` = 4 the sweep reads one bank a cycle and seven are free.

Each accumulator update uses two port cycles of its bank, the read at t and the write at t+4, so
a bank sustains at most one update in two cycles. At 1.8 updates a cycle over 8 banks each bank
is busy 2 x 1.8 / 8 = 45% of the time. The dense write-back adds one update per bank and row
block, 2 of 132 cycles at C = 1024 and G = 128, and at most 2 of 10 cycles at C = G = 64.

The drain uses two port cycles for each address below R/8 and one for each other address, so the
sweep takes 2 x R/8 + (256 - R/8) = 256 + R/8 cycles. That is 384 cycles at R = 1024, 258 at R =
16 and 512 at R = 2048. Two addresses make one result beat, so one beat leaves in 4 cycles, and
the 64 beats of R = 1024 take 256 of the 384 cycles.

Outlier rate
~~~~~~~~~~~~

The requirements ask for two records a cycle. The target is 1.8 sustained on random rows with
the dense sweep running, which leaves 10% for bank conflicts. Over the 16,896 cycles of the
sweep this absorbs about 30,400 records, 2.9% of the tile's weights against the nominal 0.5%.

Records are sorted by column. At R = 1024 and 0.5% a column has about 5 records, so about 20
consecutive records need the same activation word in one bank. The dense sweep holds that bank
one cycle in four, and without the word cache the two pipes could take at most 2 x 3/4 = 1.5
records a cycle. With the cache each word is read once, and the rate is set by the accumulator
queues on random rows. On tiles of few rows, records close together often share a row, the row
check of Accumulator update ordering holds them 5 cycles apart, and the rate falls below 1.8 for
some record streams, most often on tiles of few rows. Yucay-GEMV interface, section
Throughput, gives by R and C how many of 4,096 streams fell below 1.8 and the lowest rate.

Timing budgets
~~~~~~~~~~~~~~

A cycle at the slow corner is 1250 ps. The setup uncertainty takes 40 ps, the 5% late derate
about 60 ps, and the scan flop's clock-to-output time and setup about 100 ps, which leaves about
1050 ps of logic and wire for a register-to-register path.

A port path has the cycle less the delay outside and the uncertainty. That is 1250 - 500 - 40 =
710 ps on the notch edges and 1250 - 625 - 40 = 585 ps on the left and bottom edges, which must
hold the wire to the pin and the port register's clock-to-output or setup time. The data inputs
are registered at the port and the outputs come from a register. The ports with logic ahead of
their register are the tight ones: each stream's ``tvalid`` and ``tlast`` and ``act_tuser``,
which feed the next-state logic of their stream's ``tready`` register, ``res_tready``, which
feeds that of the output buffer, and ``core_rst_n``. The requirements give no budget for the
bottom edge, and the left edge's is used there.

A macro read takes 218 ps in the typical Liberty view, about 240 ps with its 10% derate (an
estimate). Macro outputs are registered before any other logic, so that this estimate bounds no
logic path. The bank grant, the macro select and the wire to the farthest activation bank must
fit in one cycle, so the arbiter sits in the middle of its group and drives the enable and
address pins directly from its registers. The farthest pin is then about 85 um away, half the
width plus half the height of the group.

Each FP32 add has two stages, as given in Accumulator update ordering. A lane has two stages,
the products with the carry-save tree and then the carry-propagate add with the group sum.

Clock tree
~~~~~~~~~~

Every clock gate is cloned by location so that each clone drives at most 20 flops within 40 um
(half-perimeter), beside them, and every gate and clone takes the ``ICGx4_ASAP7_75t_L`` cell. The tree on ``core_clk`` is built to the clones' clock pins and to
clusters of at most 20 ungated flops, each behind a leaf buffer. A gated flop therefore stands
one gate below the tree, where an ungated flop stands one leaf buffer below it. Each leaf whose
flops come early against the latest leaf then gets delay cells ahead of its driver, as many as
its lag is worth in cells, so that every leaf ends within half a cell's delay of the latest. The
SRAM clock pins each get a buffer of their own, hung on the register tree at the level that
brings them nearest the flops' mean.

The bars follow from the budgets. Skew across the flops is held to 5% of the period (62.5 ps)
at SS and at FF, because the 40 ps setup uncertainty and the hold margin leave no more for
skew. Each SRAM clock pin must be within the same 5% of the flops' mean, the window that
sign-off allows registers on port paths. The mean insertion delay is held to 50% of the period
(625 ps), so that the 5% derate on two branches that share no part of the tree stays within
the skew bar. The clock pins' slew is held to 60 ps at TT by the sign-off limits. The flow
checks these bars on the extracted layout (``make check-clock``).

Arithmetic widths
~~~~~~~~~~~~~~~~~

An aligned mantissa has at most 11 bits of magnitude (at most 2047), and an INT4 weight is at
least -8, so a product is at most 8 x 2047 = 16,376 in magnitude. A group of up to 256 columns
sums to at most 256 x 16,376 = 4,192,256, which is below 2^22, so the group sum is a 23-bit
integer. Its product with an 11-bit scale significand is at most 4,192,256 x 2047, below 2^33,
so the scale product is a 34-bit signed integer, rounded once to FP32.

The scaled group sum is this product times 2^(Eg + Es - 50), where both exponents lie between 1
and 30. A nonzero value therefore lies between 2^-48 and 2^43. An outlier product of two FP16
values has a 22-bit significand and lies between 2^-48 and 2^32. Both kinds of value are
multiples of 2^-48, and rounding keeps each sum of them a multiple of 2^-48. The sums stay below
2^56 for any tile with fewer than 2^24 records a row. No FP32 value in the engine can be
subnormal or overflow, so the adders need no subnormal path and no overflow detection.
Infinities and NaNs arrive only from the inputs and pass as flags.

Area and outline
~~~~~~~~~~~~~~~~

The outline is the die, an L whose bounding box is 3:2, less a notch at the top right of 40% of
the box's width by 45% of its height. The synthesis netlist at RTL freeze has 21,334.56 um2 of
cell area, of which the macros take 16 x 16.72 x 42 = 11,235.84 um2 and the standard cells
10,098.72 um2. At 53% starting utilization that is 40,254 um2. The core height is set as if
that area filled an L of 0.82 of a 3:2 box, 1.23 h^2 = 40,254 um2, so h = 180.91 um, which
rounds to 180.90 um on pairs of rows (0.54 um). The die is 2.16 um higher on each side, so
H = 185.22 um, and W = 1.5 H = 277.83 um, a whole number of sites (0.054 um). The notch is
0.4 W = 111.13 um wide and 0.45 H = 83.35 um high, which rounds to 83.43 um on rows (0.27 um).
The die box covers 51,460 um2 at a ratio of 1.500.

The core is the die L inset by the 2.16 um margin, so its notch is as large as the die's and the
core L covers 273.51 x 180.90 - 111.13 x 83.43 = 40,206 um2. The frozen cell area fills it to
53.06%. The lower band of the core is 99.63 um high and holds two rows of upright macros (84 um).
The first estimate before synthesis was 9,000 um2 of standard cells, which gave a box of about
264 by 176 um.

The flow keeps the standard-cell area of the freeze as a fixed setting (``CELL_AREA_UM2`` in
flow/config.mk), so that a later change keeps the outline. The scan swap, the clock tree and
repair add to the area after synthesis, so the utilization of the placed design is above 53%.
The figures of each run are in runs/.

LANE_COLUMNS
~~~~~~~~~~~~

The first synthesis counts the cells at both values, and the value whose count comes nearer
50,000 cells is kept. The trial synthesis gave 87,250 cells at 8 and 78,583 at 4, so
``LANE_COLUMNS`` is 4 (runs/trial_synthesis.rst). Values from 5 to 7 are not supported, because
a beat of 16 columns, a word of 4 and a group of 64 do not divide into them.

Size
~~~~

The requirements estimated about 50,000 standard cells. The frozen RTL synthesizes flat to
78,556 standard cells with 14,458 flops at ``LANE_COLUMNS`` = 4, so the estimate was about 36%
low. Most of the difference is in the outlier unit, whose two record pipes carry FP16 products,
FP32 adders and the bank queues, and in the drain, whose four FP32 adders and result buffers hold
about 2,000 flops. The count by unit comes from a synthesis that keeps each unit apart
(runs/cell_count.rst, 2% above the flat count).

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Logic cells
   * - ingress
     - 3,466
     - 7,370
   * - activation buffer
     - 1,507
     - 5,415
   * - 8 dense lanes
     - 1,160
     - 10,396
   * - dense scale unit
     - 1,140
     - 5,140
   * - outlier unit
     - 3,271
     - 20,725
   * - accumulator banks
     - 2,029
     - 5,491
   * - drain
     - 1,959
     - 11,085
   * - total
     - 14,533
     - 65,624

Logic cells include the 209 clock gates. The totals include the top level's one flop and two cells.

At 4 a weight beat takes 4 cycles of the lanes. The pseudo-channel delivers a beat every two
cycles, faster than the lanes take weight beats, so a scale beat is taken from the skid buffer
in one cycle while the lanes still work on the previous weight beat. The 1024 by 1024 tile then
takes 4 x 8,192 = 32,768 cycles of stream plus the tail. The goal is scaled to 8 columns (the
tile time times ``LANE_COLUMNS`` / 8), so the limit at 4 is 34,200 cycles. The bench measures
32,808 cycles (bench run test=workload).

Room for the ECO
----------------

The ECO will drop outlier records whose row is at or beyond R and set error bit 2. In the frozen
design such a record, if its row is below 2048, updates a word that the drain does not read and
the drain sweep clears. All 16 row bits reach the drop stage, because a row at or beyond 2048 is
dropped there already. The change then needs one comparison against R in each pipe, a drop term
and one sticky flop. Placement density is kept at 40% in a strip 15 um wide beside the drop
stage, left of the accumulator banks, and 12 groups of spare cells stand in that strip. Each
group has 11 gates (NAND2, NOR2, two inverters, a buffer, AND2, OR2, XOR2, AOI22, OAI22 and
AO22) with their inputs tied low, and one scan flop with D tied low that is stitched into a
chain like any other flop. The flow configuration lists them with this reason (flow/config.mk,
placement settings).

ECO design
----------

The ECO design is a variant of the design above, made after the frozen design has signed off.
It drops every outlier record whose row is at or beyond the tile's row count R, so that no
record can reach an accumulator word that the drain does not read, and it reports such a record
in error bit 2 of ``res_tuser``. Ports, stream formats, the tile sequence, the arithmetic, the
outline, the pins, the macros and the power grid are those of the frozen design, and the same
limits hold. What the ECO design shows at the ports is given in Yucay-GEMV interface, section
Errors.

The change is confined to the drop stage of the outlier unit. Each of the two pipes compares
bits 15 to 4 of its record's row with bits 11 to 4 of R from the configuration register, beside
the comparisons with C and 2048 that the frozen design already makes. A legal R is a multiple of
16, and records reach the drop stage only after a legal configuration has been taken, so bits 3
to 0 of R are 0 there and the comparison gives the outcome of row >= R for every record. The
frozen synthesis removed the configuration register's bits 2 to 0, which nothing reads, and the
ECO does not bring them back. A valid record whose row is at or beyond R loses its keep flag and
passes the rest of the pipe as a bubble, like a record that is not valid. It requests no gather,
enters no bank queue and updates no accumulator word. The drop stage does not reorder the
records it keeps, so the records that follow a dropped one keep their record order, on its row
and on every other.

A valid record whose row is at or beyond R sets a one-bit sticky register in the drop stage at
the end of the cycle in which it leaves that stage. Only reset clears the register. The drain
copies it into bit 2 of the ``res_tuser`` register under the same load condition as the other
bits, so bit 2 follows the same rules of timing and stability on the port as bits 0, 1 and 3.

A row at or beyond 2048 is at or beyond every legal R, so such a record sets bit 2 as well. The
comparison with 2048 still drops it and sets bit 1, exactly as in the frozen design. The error
term of bit 2 is therefore the comparison with R alone, with no exception for rows at or beyond
2048.

The change adds one comparator of 12 bits against 8 for each pipe, a few gates for the drop and
error terms, the sticky register and the bit 2 flop of ``res_tuser``, which the frozen design
holds at zero. These two are the only registers that the ECO adds (eco/new_registers.txt), and
``make eco-registers`` fails when the ECO's synthesis holds another register that the frozen
design lacks. Bits 11 to 4 of R and the sticky register's output are new connections between
units. No port of ``yucay_gemv`` is added. The spare cells and the low placement density beside
the drop stage (Room for the ECO) are there for this logic. The ECO's layout takes the two new
registers and one gate from the spare cells, and places the other cells of the copied logic at
their pins, between the configuration register, the lookup stage and the drop stage, with
buffers on the long nets, so the ECO is not metal-only.

The frozen design's RTL, testbench and scripts stay unchanged, so that its database can always
be rebuilt. The ECO's changes to the RTL and to the testbench are kept as patches that are
applied to a copy of the tree, and the ECO design has its own sign-off configuration with the
same limits and a list of what must stay as in the frozen layout.

Implementation status
---------------------

The RTL is frozen at the revision whose synthesis gave the outline above. The layout is built
from it through routing, fill and GDS, and the figures of each run are recorded in runs/. From
RTL freeze on, an RTL change needs a reason from a report, a review finding or a failing test.
