.. ===========================================================================
.. integration.rst
.. Integration notes for the NPU floorplan
.. ===========================================================================

===============================
Alderamin-NSU Integration Notes
===============================

1 Placement in the NPU
======================

The NPU carries eight copies of the unit, one beside each matrix engine. The
result stream enters on the west edge from the engine, the scratchpad read
enters on the north edge, and the operands leave on the east edge toward the
next engine's operand buffer. Clock, reset and scan pins lie on the south
edge. The block's supply pins are straps on M9, and signals use M1 to M7.

2 Operand Sequencer Rules
=========================

The next engine's operand sequencer must keep the following rules.

* Present a read beat at most every second cycle. Such a beat is accepted in
  the cycle in which it arrives, and its operand beat is sampled 14 cycles
  after acceptance. There is no ready on the operand port.
* Read a row's new statistics no earlier than 96 cycles after the last beat of
  the segment that closes the row has been accepted on the result stream.
  Earlier reads return the previous record. Merge holds, which occur only
  when a segment of a row arrives within 20 cycles of the row's previous
  segment, lengthen the bound by their own length. At full rate, five or more
  rows interleaved segment by segment never cause a hold.
* Read only rows that have been finalized since the last reset, or expect
  zero operands.

3 Result Stream Rules
=====================

The engine may send a beat every cycle. Segments are four beats of one row
with ``res_col[3:2]`` counting 0 to 3, and the rows of a row-major tile of
16 x 16 come one segment after another, so that consecutive segments of one
row are 64 cycles apart. Configuration packets may come at any time and apply
from the next segment that starts. Gamma and beta may be loaded in any order
as long as the two halves of each SRAM word follow each other without a beat
for another address of the same SRAM between them.

4 Reset
=======

``rst_n`` is synchronous to ``clk`` and active low. Hold it low for at least
16 cycles. Neither port accepts a transfer while ``rst_n`` is low, read beats
accepted before reset still produce their operands, and every row reads as
zero operands until it is finalized again.

The apply pipeline has no reset, so during the first reset after power-up
``opd_valid`` can pulse from the pipeline's random state. The next engine must
ignore the operand port until ``rst_n`` has been high for one cycle.
