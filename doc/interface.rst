.. ===========================================================================
.. interface.rst
.. What the ports and registers of the unit show
.. ===========================================================================

=========================
Alderamin-NSU Interface
=========================

1 Transfers
===========

The unit has two valid/ready inputs and one output without ready, all
synchronous to the rising edge of ``clk``. A transfer on ``res_`` or ``spd_``
takes place at an edge at which valid and ready are both high. Ready never
depends on valid in the same cycle, because both readies are registers.

The result stream can send a beat every cycle. ``res_ready`` stays high in
normal traffic and falls only in the cases of section 4. The scratchpad read
can send a beat every second cycle. ``spd_ready`` is low in the cycle after
each acceptance and during reset, and high otherwise.

An operand beat leaves exactly 14 cycles after its read beat was accepted.
If the read beat is accepted at edge ``t``, the next engine samples
``opd_valid`` high with the beat's ``opd_row``, ``opd_col`` and ``opd_data``
at edge ``t + 14``. While ``opd_valid`` is low the other operand outputs keep
the values of the last operand beat, and are undefined before the first
operand beat after power-up.

``scan_en`` must be held low in functional operation.

2 Configuration Registers
=========================

Configuration packets on the result stream write the registers below. They
are not readable, and take effect for every segment whose first beat is
accepted after the packet.

==============  =====  ==========  ====================================================
Register        Kind   Reset       Written from
==============  =====  ==========  ====================================================
mode            1      0           ``res_data[0]``, 0 layer norm, 1 softmax
row length      2      4096        ``res_data[12:0]`` when it lies in 1 to 4096
epsilon         3      0x3727C5AC  ``res_data[31:0]``
==============  =====  ==========  ====================================================

Gamma and beta (kinds 4 and 5) are written to the SRAMs as the specification
describes, and keep their values through reset.

3 Row State
===========

Each of the 128 rows has the state below. Reset clears the flags, and never
the records.

==================  ===========================================================
State               Meaning
==================  ===========================================================
open flag           the row was opened by a segment at column 0 and not closed
running record      mean and M2, or max and sum, of the segments merged so far
valid flag          the row has a finalized record since reset
finalized record    mean and 1/sqrt(var + eps), or max and 1/sum, and the mode
==================  ===========================================================

4 Requests That Meet
====================

The cases in which two requests meet on one row, SRAM or port are listed
below with their outcome.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A segment arrives while an earlier segment of the same row is in the
       merge pipeline
     - It is held at the merge input until the earlier write-back has taken
       effect. Later segments queue behind it, and ``res_ready`` falls when
       the queue cannot take the segments still in flight. No beat is lost.
   * - Finalize writes a row at the edge at which a pass-2 read of that row
       reads the register file
     - The read returns the old record and the old valid flag.
   * - A pass-2 read of a row between the last beat of its closing segment
       and 96 cycles later
     - Either the previous or the new record. From 96 cycles on, the new
       record, in traffic without merge holds.
   * - A gamma or beta write and a pass-2 read of the same SRAM at one edge
     - The read is served. The write waits in its queue for the next edge,
       which is always free of reads, so ``spd_ready`` never falls for writes.
   * - Gamma or beta beats of both kinds interleaved, or with data beats or
       other packets between two halves of one word
     - Every beat is stored. A beat whose address equals the last address
       written to its SRAM is merged with that word.
   * - A lone gamma or beta half, upper or lower
     - It is written at once with the other half zero, unless the last word
       written to its SRAM has the same address, in which case that word's
       other half is kept.
   * - Two halves of one word with a beat for another address of the same
       SRAM between them
     - The second half is written with the other half zero, so the first half
       is lost.
   * - A configuration packet between two beats of a segment
     - The segment keeps the configuration of its first beat. The packet
       applies from the next segment.
   * - A configuration packet in mid-row, between two segments
     - The following segments of that row use the new configuration. Their
       records combine with the earlier ones by the new mode, and the row
       closes at the new length.
   * - Configuration packets directly after a layer's last beat
     - They apply to the next layer only. Segments already accepted keep
       their configuration through merge and finalize.
   * - A data beat that does not continue the current segment
     - It is discarded together with the incomplete segment.
   * - A segment whose first column is at or beyond the row length
     - It is discarded.
   * - A segment that is not the first of its row, for a row not opened since
       reset or already closed
     - It is discarded.
   * - A segment at column 0 for a row that is still open
     - It opens the row again, and the old running record is replaced.
   * - A pass-2 read of a row that has no finalized record since reset
     - 16 zero operands (0x00).
   * - A pass-2 read beat presented in the cycle after an acceptance
     - It waits one cycle, since ``spd_ready`` is low, and its latency counts
       from its acceptance.

5 Reset
=======

``rst_n`` is synchronous and active low, and must stay low for at least 16
cycles. The outcome of a reset at edge ``r`` (the first edge at which
``rst_n`` is sampled low) is given below for each port.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port or state
     - Outcome
   * - ``res_ready``, ``spd_ready``
     - Low after edge ``r`` and until the first edge at which ``rst_n`` is
       sampled high. A transfer can still complete at edge ``r`` itself,
       and none completes at a later edge at which ``rst_n`` is low.
   * - Result beat accepted at edge ``r``
     - Discarded, with every segment and row in progress in pass 1.
   * - Read beats accepted up to edge ``r``
     - Each leaves as an operand 14 cycles after its acceptance, computed
       from the records and valid flags as they stood before the reset.
   * - Configuration
     - Back to the reset values of section 2.
   * - Open and valid flags
     - Cleared, so every row reads as zero operands until it is finalized
       again.
   * - Memories
     - Records, gamma and beta keep their contents. Gamma and beta beats
       accepted before edge ``r`` are still written.
   * - First cycle after reset
     - Both readies are high after the first edge at which ``rst_n`` is
       sampled high, and a beat presented in that cycle is accepted and
       processed normally.
   * - Result beats after reset
     - Discarded until a data beat with ``res_col[3:2] = 0`` starts a
       segment, so the rest of a segment cut by reset never opens a row.

6 Number Edge Cases
===================

The outcomes that follow from the number formats of the specification for
inputs that need care are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Outcome
   * - Layer-norm row of equal values (zero variance)
     - rstd is 1/sqrt(eps), and every operand is beta rounded to FP8.
   * - NaN in a row
     - The row's statistics are NaN and every operand of the row is 0x7F.
   * - Infinity in a layer-norm row
     - The statistics are infinite or NaN, and every operand of the row is
       0x7F.
   * - Softmax segment whose elements are all -inf
     - Its record is (-inf, +0) and it adds nothing to the row's sum.
   * - Softmax row whose elements are all -inf
     - Finalized as (+0, +0), so its -inf elements give zero operands.
   * - Result above 448 in magnitude, or infinite
     - Saturates to 448 of its sign (0x7E or 0xFE).
   * - exp of a large negative difference
     - Flushes to +0, and the operand is 0x00.
