Placement against the data flow
===============================

The worst path of the first full pass (commit 84a81d2) started at the drain's half select,
``u_drain.high_pending``, which picks the upper half-word for all four adder rows in the first
adder stage. Its extracted slack was -154.8 ps at SS. On that build's placement the drain's
rows lay on both sides of the first column of accumulator banks (x of the row flops' medians in
um, banks of column 0 at x = 176.6 to 193.3)::

    row 0 152.3   row 1 141.6   row 2 142.0   row 3 190.1
    word_high rows 0 and 1 at 159 to 163, rows 2 and 3 at 222 to 225
    high_pending at 158.2; its buffer tree passed x = 223, 160, 165, 221, 157 and 196

Row ``i`` adds the words of banks ``i`` and ``i + 4``, and the accumulator banks' read
registers are the only logic that the rows share with the banks, so nothing holds a row beside
its column.

Fix
---

The drain's adder rows, the upper half-word register, the half select and the tags, with every
combinational cell whose loads are all among them (8,172 cells, 988 um2), are fenced into the
gap between the activation banks and the drop stage's strip (32.8 x 86.0 um, flow/scripts/
fence.tcl). Global placement takes the macros into a region's own density and diverged
(GPL-0307, target density -0.14), so the fence is used by legalization only: the cells are
placed freely, drawn into the fence with their ranks in x and y kept, held there while the rest
is placed again, and then fenced. Repair buffers that land inside the fence join it before each
legalization.

The placed report then showed the real limit on the path: ABC had buffered the half select as a
chain of nine buffers, each driving ten loads and the next buffer (430 ps of the path)::

    u_drain.high_pending$_SDFF_PN0_/QN   122.5
    _072477_ ... _072485_ (9 buffers)    554.6
    u_drain.g_row[3].u_add.stage_small[0]$_DFF_P_/D  1254.4   slack -67.7

Such chains of four or more on register outputs (63 buffers) are now taken out before
electrical repair, which buffers those nets again as trees (flow/scripts/detail_place.tcl).

.. list-table::
   :header-rows: 1

   * - placement, setup at SS on placement estimates
     - WNS (ps)
     - TNS (ns)
   * - fence, register chains kept
     - -67.7
     - -0.49
   * - fence, register chains rebuilt as trees
     - -18.1
     - -0.07

Both rows use the calibrated wire estimates (runs/wire_estimates.rst), under which the first
full pass's placement would read worse than its -53 ps. No RTL change was needed for this class.

Chains behind an inverter
-------------------------

On the closure build of commit b341c14 the worst setup path on extracted wires (-17.0 ps at SS)
again ran through the half select: ``u_drain.high_pending`` drives an inverter (``_072477_``),
and behind it seven buffers of ABC's chain, each driving ten loads and the next buffer, took
about 300 ps of the path (0.600 to 0.911 ns in runs/signoff_closure_run.txt's worst path).
The register-chain search started only at register outputs, so this chain stayed, and the
placement of that build read -59.3 ps.

Three trials on the same global placement (3_1_global_place.odb of b341c14, four threads), each
read from the placement stage's repair log and its closing report (setup at SS):

.. list-table::
   :header-rows: 1

   * - buffers of synthesis taken out before electrical repair
     - buffers out
     - after electrical repair (ps)
     - after timing repair (ps)
     - placed and legalized (ps)
   * - chains of four or more on register outputs (flow of b341c14)
     - 63
     - -299.9
     - -59.3
     - -63.1
   * - every synthesis buffer
     - 5,485
     - -1,162.2
     - stopped
     - not reached
   * - every synthesis buffer in a buffer tree three or more deep
     - 1,787
     - -910.3
     - stopped at -601.2 after 1,800 moves
     - not reached
   * - chains of four or more on register outputs, or behind an inverter on one
     - 75
     - -410.6
     - -3.7
     - -8.9 (TNS -51 ps)

Electrical repair buffers the nets that lose their synthesis buffers again for slew and
fanout, not for timing, and where thousands lose them it builds slower trees than synthesis
had; the two broad trials were stopped. The last row is now the flow
(flow/scripts/detail_place.tcl). Its whole build runs as the second closure build.
