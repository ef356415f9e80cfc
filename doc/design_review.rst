Yucay-GEMV design review
========================

The table keeps the faults found when the plan was reviewed (DR1 to DR10), those found in a
second review of the plan (SR1 to SR5), and the changes of the architecture made since, which
were reviewed the same way (CH1). Each row gives the failing case, its severity, the fix now
in Yucay-GEMV specification and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The platform's model of ``fakeram_256x64`` ORs each write into the old word. Outlier
       products 1.0 and then 2.0 on one row store a NaN, and the sweeps clear nothing.
     - high
     - The project keeps its own macro model, whose write replaces the word, and names it in
       every simulation.
     - ``test=overwrite``, and every bench run
   * - DR2
     - Streams opened on a cycle count. Weights taken before the configuration used reset
       values of R, C and G, records gathered columns not yet loaded, and a second tile
       overwrote the activations of the first.
     - high
     - Streams open on conditions. Weight and outlier beats wait for the configuration, all C
       columns and the end of the clear or drain sweep, and the drain copies R.
     - ``test=sequence``, ``test=reset``, ``make model`` (``models/stream_protocol.m``)
   * - DR3
     - The next scale beat arrives while the dense scale unit still needs the scales of the
       group before. Overwriting them gives wrong scales, and holding the beat costs about
       8 cycles a scale beat.
     - high
     - Each row lane copies its row's scale when a group starts, and the copy travels with the
       group sum.
     - ``test=workload`` (a different scale for every row and group), and the goals check
   * - DR4
     - A ``LANE_COLUMNS`` of 5, 6 or 7 does not divide a beat of 16 columns, a word of 4 or a
       group of 64. At 6 a beat takes three uneven cycles and reads banks outside the fixed
       pairs.
     - high
     - ``LANE_COLUMNS`` is 8 or 4, chosen by the first synthesis count.
     - The trial synthesis record in runs/, written at the first synthesis, and
       ``test=workload`` at the chosen value
   * - DR5
     - Strict in-order issue of outlier updates sustains about 1.4 records a cycle on random
       rows, because one refused update holds every younger one.
     - medium
     - A queue for each accumulator bank after the product, with up to two heads granted a
       cycle.
     - ``make model`` (``models/rmw_pipeline.m``), ``test=outlier_rate`` (at least 1.8 records
       a cycle in its bursts, each size of its table at the lowest rate that the sweeps
       measured there, and a listed stream of R = 336 and C = 128 at 1.73), ``make outlier-rate``
   * - DR6
     - R = 8 needs half a result beat, so no beat and no ``res_tlast`` is sent. C = 16 with
       G = 64 never ends a group.
     - high
     - R is a multiple of 16 and C a multiple of G. Any other configuration sets error bit 3
       and rejects the tile.
     - ``test=dimensions``, ``test=errors``
   * - DR7
     - With only 11 row bits in use, synthesis removes the upper row bits, and a record for
       row 2048 lands on row 0. The ECO would need new flops from the notch edge.
     - high
     - A row at or beyond 2048 is dropped with error bit 1, so all 16 row bits reach the drop
       stage. Density is kept low and spare cells are placed beside it.
     - ``test=errors`` (rows 2048 and 65535), and the ECO run of runs/eco.rst (the 7ebc9fc
       build: no new flop at the notch edge, the two new registers on spare flops beside the
       drop stage; SIGNOFF PASS)
   * - DR8
     - The clear sweep and the drain sweep had two lengths, 256 and 512 cycles, and the test
       of the first cycle after reset needs one.
     - medium
     - The clear sweep is write-only and takes exactly 256 cycles. The drain reads only the
       addresses below R/8 (384 cycles at R = 1024).
     - ``test=reset``, ``make model`` (``models/stream_protocol.m``)
   * - DR9
     - Over the macro groups (about 1.9 W/mm2) each rail has one bump per 3,200 um2, and the
       static drop is near or above 2% (an estimate).
     - medium
     - M8 and M9 straps of each rail at 8 um pitch, 1.6 um wide, so that every 16 um pad of
       the 40 um bump grid stands over two straps of its net, with four source points on each
       (flow/scripts/power_sources.py).
     - The ir check of the whole sign-off run (runs/first_full_pass.rst). It stopped on the
       spare cells' unconnected supply pins, and on a copy with them connected it gave 1.39%.
   * - DR10
     - The plan gave port paths on the left and bottom edges 700 ps, but 1250 ps less 625 ps
       outside and 40 ps of uncertainty leaves 585 ps, too little for ``res_tready`` to pass
       through further logic.
     - medium
     - The budget is 585 ps. ``res_tready`` reaches only the next-state logic of the output
       buffer (SR4).
     - The slack and sdc checks, in both modes
   * - SR1
     - The next configuration can be taken two cycles after a tile's last activation read,
       while its last group is still in the lanes. After a tile of R = 1024, a tile of R = 16
       sets R before the drain copies it, and one result beat leaves instead of 64. With
       C = G the new activations also replace the group exponent of that last group.
     - high
     - ``act_tready`` stays low from a tile's last activation beat until its drain has started
       and copied R. The next configuration beat waits at the port.
     - ``test=sequence`` (R = 1024 followed by R = 16), ``make model``
       (``models/stream_protocol.m``)
   * - SR2
     - Records sorted by column need one activation word for about 20 records in a row. The
       dense sweep holds that bank one cycle in four, so the pipes take at most 1.5 records a
       cycle against 1.8.
     - medium
     - The outlier unit keeps the last gathered word and its address and serves later records
       of that word without a bank read. The cache is cleared at each tile start.
     - ``test=outlier_rate`` (at least 1.8 records a cycle in its bursts), ``test=hazards``
       (records sharing words)
   * - SR3
     - A dense sum is lost while its write-back is refused. With C = G = 64 and R = 2048 a row
       block ends every 10 cycles, and 655 records on rows 0, 8, 16 and so on keep bank 0
       busy for about 1,310 cycles, so row 8's sum replaces row 0's.
     - high
     - A dense holding register for each bank, ahead of the outlier queue head in its bank and
       still under the row check. The dense scale unit stops the lanes rather than replace a
       sum not yet taken.
     - ``test=hazards`` (this case), ``make model`` (``models/rmw_pipeline.m``)
   * - SR4
     - With ``res_tready`` registered at the port the engine sees the sink one cycle late, so
       a beat is sent twice or a beat not taken is withdrawn.
     - high
     - ``res_tready`` is not registered. It feeds the next-state logic of the output
       registers within the 585 ps budget, and the two-entry output buffer isolates the drain
       from it.
     - ``test=sequence`` (random ``res_tready`` and a long stall), and the slack and sdc
       checks
   * - SR5
     - After an illegal configuration the weight and outlier senders, which cannot see the
       rejection, still send that tile's streams, and the next tile takes them as its own.
     - high
     - The engine takes and discards the rejected tile's weight and outlier streams through
       their ``tlast`` before it opens them for another tile. Senders supply both streams of
       every tile.
     - ``test=errors`` (an illegal configuration followed by a legal tile), ``make model``
       (``models/stream_protocol.m``)
   * - CH1
     - The outlier product was formed ahead of the bank queues, so a queue entry had to be
       reserved two cycles before the record reached it. With four entries a bank the path
       sustained 1.84 records a cycle, close to the minimum of 1.8.
     - medium
     - The product is formed in the adder lane after the queue head is granted, while the bank
       is read. A queue entry holds the value, the activation and the row address. Record
       order per row is unchanged, since the queue is still in record order.
     - ``test=outlier_rate`` (1.966 records a cycle in its first burst), ``test=hazards``,
       ``make model``
       (``models/rmw_pipeline.m``, which models the gather and product as one pipe register)
