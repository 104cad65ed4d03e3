.. ===========================================================================
.. design_review.rst
.. Faults found in the plan, with fixes and tests
.. ===========================================================================

===========================
Alderamin-NSU Design Review
===========================

1 Results
=========

The plan was reviewed against the statement of work before design work began,
by working concrete cases through it. A second reading of the plan later added
the cases S1 to S6. Each fault below was shown by a failing case and fixed in
the specification. The table gives the case, its severity, the fix, and the
bench run or script that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A softmax mode packet and a row-length packet right after a layer-norm
       layer's last beat reach the merge before that row's last partial
       record, which is then rescaled as softmax and never closes.
     - high
     - Mode, row length and epsilon are captured at each segment's first beat
       and travel with the segment through merge and finalize.
     - bench run ``config``
   * - R2
     - Counting the planned registers from the accepting edge puts
       ``opd_valid`` at edge 15 with 8 lanes and 17 with 4.
     - high
     - Latency counts from acceptance to the first edge at which
       ``opd_valid`` is sampled high. Macro addresses come straight from the
       capture registers and the second half rounds straight into the output
       register. Only 8 lanes are built (see S3).
     - bench latency monitor on every beat; latency script on the netlist
   * - R3
     - A row length of 17 ends a gamma load on a lone lower half that the next
       load overwrites, and a write that takes a read slot delays accepted
       read beats past 14 cycles.
     - high
     - Every gamma/beta beat is written at once, merged with the SRAM's kept
       word (S1). Writes wait for an edge without a read, which with 8 lanes
       is at most one cycle away.
     - bench run ``gamma_beta``
   * - R4
     - A reset after traffic finds the unit clock gates closed, so the row
       valid flags stay set, and Yosys's clock gates tie SE low, so a chain
       through a closed gate does not shift.
     - high
     - Each unit gate's enable is the unit's work ORed with the internal
       reset, and SE of every gate follows ``scan_en``.
     - bench run ``reset_idle``; scan flush script
   * - R5
     - With a registered reset both readies are still high in the cycle after
       ``rst_n`` falls, and flushing pass 2 drops operands whose slots the
       next engine has reserved.
     - medium
     - Each ready register loads the ``rst_n`` pin ANDed with its next value.
       Pass 2 is not flushed, and reset lasts at least 16 cycles.
     - bench run ``reset_traffic``
   * - R6
     - The half select drives about 384 mux select pins, and synthesis merges
       equal copies of the broadcast registers into one.
     - medium
     - The apply unit's broadcast registers are copied in the RTL for at most
       24 sinks, scan input included, and kept through synthesis. A flow
       stage copies every other register that drives more than 23 sinks.
     - fanout script on the synthesized and routed netlists
   * - R7
     - A reciprocal by table errs by about 30 FP32 ulps near 1.0, which flips
       the BF16 rounding of 1/sum for about 0.1% of softmax rows.
     - medium
     - 1/sum, the Welford weight and M2/n are correctly rounded FP32
       divisions.
     - bench runs ``numerics`` and ``sweep``
   * - S1
     - Gamma 0-3, beta 0-3, gamma 4-7, beta 4-7 in that order erase the
       first half of each word, and a last lone half stays unwritten while the
       stream is quiet.
     - high
     - Each SRAM keeps its last written word and address. Every beat is
       written at once, merged with the kept word when the address matches.
     - bench run ``gamma_beta``
   * - S2
     - Placing the 256x128 SRAMs flat needs a 90-degree rotation, which a
       FinFET process does not allow.
     - high
     - Every macro stands upright (R0, MX, MY or R180), with the lanes
       arranged around the SRAM pairs, and the floorplan check rejects any
       other orientation.
     - floorplan check in CI
   * - S3
     - A read beat that arrives while the registered ``spd_ready`` is low is
       accepted a cycle late, so its operand misses the reserved slot. With 16
       lanes a waiting gamma write delays a beat by design.
     - high
     - ``spd_ready`` falls only in the cycle after an acceptance, so a beat
       that keeps the rate of one every second cycle is accepted on arrival.
       The 16-lane option is removed, since the single-port SRAMs would have
       no edge free for writes.
     - bench latency monitor and ready checks
   * - S4
     - Nothing tells the sequencer when a finished row's new statistics can
       be read, so a read soon after the row's last beat may use the previous
       layer's record.
     - medium
     - A completion bound of 96 cycles from the last beat of the closing
       segment is specified, and the integration notes state the rule.
     - bench run ``lengths``, which reads a row at exactly the bound
   * - S5
     - A softmax segment of all -inf (masked attention) gives -inf - (-inf),
       so the sum and every operand of the row become NaN.
     - medium
     - A segment whose maximum is -inf has the sum +0, two -inf records merge
       to (-inf, +0), and a fully masked row is finalized as (+0, +0).
     - bench run ``numerics``
   * - S6
     - A reset in the middle of a row's first segment lets the remaining beats
       of that segment open the row with a partial record.
     - medium
     - After reset, data beats are discarded until a segment start, and a
       beat that does not continue its segment discards the segment.
     - bench run ``reset_segment``
