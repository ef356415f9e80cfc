Yucay-GEMV protocol models
==========================

Two Murphi models check the parts of Yucay-GEMV whose correctness rests on ordering rather than
arithmetic. ``models/stream_protocol.m`` follows the tile sequence as messages between the three
senders, the engine and the result receiver. ``models/rmw_pipeline.m`` steps the accumulator
bank schedulers cycle by cycle. Both are sized at the smallest case in which requests collide,
and both are checked exhaustively by Rumur (Debian package ``rumur``, version 2025.02.02).
``make model`` generates, compiles and runs them, and is not part of CI.

Stream protocol model
---------------------

The model holds the activation, weight and outlier senders, the three input skid buffers, the
engine's tile state and the result receiver. The engine part contains the clear sweep, the
configuration register, the activation loader, the open weight and outlier streams of one tile,
a count of updates not yet written, the drain with its copy of R, and the two-entry result
buffer. A reset can occur in any state. Its rules follow Yucay-GEMV interface, section Tile
sequence, and Yucay-GEMV specification, sections Tile control and Errors and rejected tiles.

Every sender follows the interface. A tile is legal or has an illegal configuration, and its
plan is fixed when its configuration beat is sent. The weight and outlier senders may offer a
tile's beats at any time after that, and beats of the next tile therefore wait at the ports as
early as possible. When the engine takes a beat from a skid buffer, the beat must be one that its state
expects. A weight or outlier beat of another tile, an activation beat where a configuration is
expected (other than the beats after an illegal configuration), a configuration beat among the
activation beats and an ``act_tlast`` on the wrong beat are errors.

The model lets exactly one beat past a ``tlast`` into the skid buffer before the port closes,
unless the sender offers none in that cycle. The engine is stricter. Its ``tready`` is low in the
cycle after a ``tlast`` is taken, so that beat waits at the port.

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
   * - activation beats of a legal tile (C/16)
     - 2
   * - weight beats of a legal tile (L)
     - 2
   * - outlier beats of a legal tile
     - 1 or 2, each with 0 or 1 update
   * - result beats (R/16)
     - 1 or 2
   * - rejected tile
     - 0 or 1 activation beats, 1 or 2 weight beats, 1 outlier beat
   * - updates in flight
     - up to 3 (one dense write-back and the outlier updates)
   * - skid buffers, result buffer
     - 2 entries each
   * - tiles outstanding
     - up to 3
   * - resets
     - one a run, in any state

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - A message that the state does not expect
     - assertion when the engine takes a beat
   * - Weight and outlier beats of a legal tile are taken only after its configuration and all
       its activation beats, and after the clear sweep and the previous drain sweep
     - assertion when the beat is taken, and an invariant that both ports are closed and both
       skid buffers empty during the clear sweep
   * - No configuration is taken before the previous legal tile's drain has copied R
     - assertion when a configuration beat is taken, and an assertion that the drain copies the
       configuration of its own tile
   * - The drain never meets an update
     - invariant that no legal stream is open and no update is in flight while the drain runs
   * - Results arrive in tile order, R/16 beats a tile with ``res_tlast`` on the last, and none
       for a rejected tile
     - assertions in the receiver, and an invariant on the result buffer
   * - No deadlock
     - a liveness property, by which every reachable state can reach a state in which every
       tile sent has finished, with no stream open, no drain and no result beat waiting. Rumur
       also reports any state with no enabled rule.

Cover properties show that the model reaches a next configuration waiting in the activation
skid buffer, a configuration taken during the drain, a next tile's weight beat waiting in its
skid buffer, a rejected tile discarded while the next configuration waits, and a drain paused
by ``res_tready``.

The model leaves out the data and all arithmetic, the cycle timing apart from the one-beat
``tready`` lag, and the placement of updates in banks, which the pipeline model covers. Senders
never make the stream errors of Yucay-GEMV interface, section Errors, other than an illegal
configuration. The activation sender does not start a fourth tile while three are outstanding.

Accumulator pipeline model
--------------------------

The model has two banks, three rows and four outlier records of one tile, one record of the next
tile, and bank queues of two. Row r lives in bank r mod 2 at address r / 2, which puts rows 0 and
2 on the port of bank 0. Each clock rule advances every register by one cycle. The inputs of a cycle
are chosen freely: up to two records with any rows, the dense scale unit handing over a row block,
and ``wgt_tlast``.

Records pass one pipe register, then enter their bank queues a beat at a time. The dense
write-back of row block 0 (rows 0 and 1) and of row block 1 (row 2) waits in one holding register
per bank. A bank grants one request a cycle in this order: the drain, the holding register, the
queue head. A grant in cycle t reads at the end of t, and an update writes at the end of t+4. A
grant is refused when a write is due in that cycle, or when its row matches an update granted in
t-4 to t-1. The drain starts when both streams have ended, the last row block has been handed
over, and the pipe, the queues and the holding registers are empty with no update in flight. It
reads both banks at one address and writes zero there in the next cycle. The next tile's record
arrives only after the last zero write.

Each word holds a flag for the dense sum and one flag for each record that has been added. A lost
or reordered update therefore shows in the word. These flags are the only data in the model.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Record order and no lost update
     - assertion that the word read by an outlier update holds exactly the earlier records of
       its row
   * - Each word ends with its dense sum and every record of its row
     - assertion when the drain reads the word, and a check that the unused word stays zero
   * - The dense sum is written once
     - assertion when the dense write-back reads its word
   * - One access a cycle at each macro port
     - assertion when a write falls in the cycle of a read
   * - The drain never meets an update
     - assertion when the drain is granted, an assertion that the next tile's update reads a
       cleared word, an assertion that the drain sees no record of the next tile, and invariants
       that the drain starts only after all 7 updates are written and the next record only
       after the sweep
   * - No deadlock
     - a liveness property, by which every reachable state can reach the end of the drain and
       the write of the next tile's update

Cover properties show that the row check holds a queue head, that a queue head waits for a dense
write-back of its row and a dense write-back for an outlier update of its row, that a write
reservation holds a request, and that both queues fill.

The model leaves out the two-adder limit, which two banks never reach, and the gather and product
stages, which the single pipe register stands for. The design's queues hold four entries, while
the model's hold two, which is enough to fill them. The clear sweep and reset are left out, and
the model starts after the clear sweep. The drain never pauses for ``res_tready``, because no
update can run during the sweep. The next tile has no dense write-back, since its first one comes
much later than its first record. All rows lie below R.

Decisions
---------

Writing the models required the following rules, which the specification must keep.

* A rejected configuration stays in the configuration register until its tile's weight and
  outlier streams have both been discarded through ``tlast``. The next configuration beat waits
  in the activation skid buffer until then. The rejected tile's streams open on the conditions
  of a legal tile's, without the activation condition.
* A beat past a weight, outlier or activation ``tlast`` belongs to the next tile and must not
  be used before that tile's stream opens. The model lets one such beat into the skid buffer,
  where it waits. The engine's ``tready`` is low in the cycle after a ``tlast`` is taken, so the
  beat waits at the port instead.
* The drain copies R and frees the configuration register when it starts. The next configuration
  can be taken from then on.
* The drain may start only when the dense path has handed over its last row block, in addition
  to the empty pipes, queues and holding registers. An empty outlier path alone proves nothing,
  since the last row block's sums are still in the lanes and the dense scale unit after
  ``wgt_tlast``.
* While a bank's holding register is full, that bank's queue head is not granted, even in a
  cycle in which the dense write-back itself is refused.
* The drain's zero write uses the port in the cycle after its read, and the write reservation
  covers it. The drain needs no row check, because no update is in flight during the sweep.
* A beat of records enters the queues whole, and may use an entry that a grant frees in the same
  cycle.
* Two updates of one row are at least 5 cycles apart. The model shows longer waits when other
  requests hold the bank (a write reservation, a dense write-back, or a queue head of another
  row). The 5 cycles are a minimum and not a bound.

Counterexamples
---------------

.. list-table::
   :header-rows: 1

   * - Model and rule checked
     - Failing case
     - Outcome
   * - Stream model, with the ingress taking the next configuration beat at once after an
       illegal one
     - After reset, an illegal configuration is taken while the clear sweep runs, and its
       streams cannot open yet. The next configuration beat is taken and replaces it. When the
       sweep ends, the streams open for the second tile, and the rejected tile's weight beat is
       taken as the second tile's.
     - The first rule under Decisions. Its bench test sends an illegal configuration and a
       legal tile back to back in the first cycles after reset, followed by both tiles' weight
       and outlier streams. The rejected tile must send no result beat, and the legal tile's
       results must be exact.
   * - Stream model, with ``act_tready`` rising once both streams have ended and the last
       activation reads have issued
     - A tile with R = 16 ends both streams while its dense write-back is still in flight. The
       next configuration beat, waiting in the activation skid buffer, is taken before the drain
       starts, and the drain would copy the next tile's R.
     - ``act_tready`` stays low until the drain has started and copied R (Yucay-GEMV interface,
       section Tile sequence). Its bench test sends a tile with R = 32 whose last outlier beat
       carries two records of one row, together with its last weight beat, and a tile with
       R = 16 straight after. The first tile must send exactly 2 result beats, with
       ``res_tlast`` on the second.
   * - Pipeline model, with the drain starting when both streams have ended and the pipes, the
       queues and the holding registers are empty with no grant in flight
     - Row block 0 is written. Four records on rows 2, 2, 1 and 1 arrive, the last beat in the
       cycle of ``wgt_tlast``, and all are written while row block 1 (row 2) is still in the
       lanes. The drain starts and reads row 2 without its dense sum.
     - The fourth rule under Decisions. Its bench test sends a tile with no outlier records,
       whose last row block must come out exact.

No counterexample was found against the grant rules of Yucay-GEMV specification, section
Accumulator update ordering.

Checks on altered models
------------------------

To show that the properties can fail, copies of the final models were altered one rule at a time
and checked. These copies are not kept.

.. list-table::
   :header-rows: 1

   * - Alteration
     - First error reported
   * - Weight beats taken past ``tlast``
     - weight beat of another tile
   * - Streams opened during the drain sweep
     - invariant that no legal stream is open during the drain
   * - Streams opened during the clear sweep
     - invariant that the ports are closed during the clear sweep
   * - Drain started with updates in flight
     - invariant that no update is in flight during the drain
   * - Drain sweep never ends
     - liveness property violated
   * - Dense write-back without the row check
     - outlier update out of record order or after a lost update
   * - Row check against outlier updates only
     - dense sum lost
   * - Dense write-back replacing the whole word
     - outlier update out of record order or after a lost update
   * - No write reservation
     - macro port used twice in a cycle
   * - Drain start ignoring the pipe register
     - outlier update lost
   * - Next tile's records taken from the start of the drain
     - drain sweep meets an update

Running the models
------------------

``make model`` runs rumur on each model with ``--threads 4`` and ``--deadlock-detection
stuck``, compiles the generated C with ``cc -O2 -mcx16``, and runs each checker for at most 5
minutes. It fails on an error, on an unhit cover property, on a time-out, or on output without
Rumur's result. The logs are kept in ``build/models``.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``stream_protocol.m``
     - 3,022,692
     - 14,944,912
     - 62 s
   * - ``rmw_pipeline.m``
     - 201,818
     - 662,976
     - 35 s
