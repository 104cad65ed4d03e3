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
the cases S1 to S6. Each fault below was shown by a failing case, and R1 to S6
are fixed in the specification. The table gives the case, its severity, the
fix, and the bench run or script that covers it.

The clock plan of the specification's section 6.1 was read in the same way,
against the statement of work and sign-off's ``clocks`` check, before its
first whole run. Its cases are C1 to C11, and their fixes are proposed for
section 6.1 or the flow. Their figures come from the tree of run 25, the
sign-off of runs 22 and 26, and a tree-stage trial of the plan's first steps
(root buffer, unit gates among their registers, port groups moved once), all
at SS with late arrivals unless stated.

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
   * - C1
     - The ECO stage still sources ``flow/clock_skew.tcl``, which shortens
       delay chains and moves clock pins by up to 30 ps on the routed
       layout (run 26's 36 pin moves). Section 6.1 allows only flavour
       swaps there, yet the third ECO round picks clock-cell swaps as useful
       skew for hold and gating setup (8 in run 26), with no bound.
     - high
     - Drop ``flow/clock_skew.tcl`` from the ECO edits. Section 6.1 names
       the clock swaps as useful skew, keeps them off every clock cell above
       a port register and bounds the shift they may give any other.
     - ECO log with no ``clock skew:`` line and its swap list; sign-off
       ``clocks`` in the whole run
   * - C2
     - ``delay_gate_clocks`` delays any gate whose latest register is at or
       before the mean by one BUFx4 (about 24 ps) and never asks whether a
       port register lies below it. A scratchpad capture gate left at -2 ps
       by the tree goes to about +22 ps, which spends the 20 ps kept for
       routing.
     - medium
     - ``flow/gate_skew.tcl`` skips every gate with a port register below
       it, found by the port walk of ``flow/clock_align.tcl``, as section
       6.1 states.
     - ``gate skew:`` log lines against the port registers of
       ``scripts/clock_tree.tcl``; sign-off ``clocks``
   * - C3
     - The split of 25 ps at the tree stage and 20 ps for routing and repair
       has no measured basis. Run 25's tree (placement wires) put the worst
       port register 84 ps after a mean of 574.8 ps. Sign-off on the routed
       run 26 put one 126.3 ps after a mean of 471.6 ps. No database has
       been measured by both ``scripts/clock_tree.tcl`` and sign-off.
     - high
     - Run ``scripts/clock_tree.tcl`` on run 26 with its SPEF and compare
       with sign-off's mean and its 597.9 ps at
       ``u_apply.capture_enable[14]``. Measure the new tree again at global
       route, and route it in detail only when every port register is
       inside 45.45 ps less the drift found.
     - ``scripts/clock_tree.tcl`` with ``NSU_SPEF`` on run 26, then on the
       new run's global-route database
   * - C4
     - The tree-stage target is judged at SS only, and
       ``scripts/clock_tree.tcl`` reports the slow corner only. Cell delay
       scales with the corner but wire delay does not (the kit has one RC
       set), so a group brought to the mean at SS through about 66 ps of new
       wire (a 200 um move) comes out roughly 15 to 25 ps late at FF
       (estimate).
     - medium
     - ``scripts/clock_tree.tcl`` gives the port spread at SS, TT and FF,
       one corner to a session, and the 25 ps target holds at each. The
       alignment prefers taps that need little new wire.
     - ``scripts/clock_tree.tcl`` at the three corners on the tree stage's
       database
   * - C5
     - A far move (``align_far_reach`` of 200 um) lets a BUFx12 drive up to
       200 um of unbuffered wire to a stage gate's CLK pin. At the flow's M5
       figures (19.3 ohm and 0.172 fF per um) the wire alone gives about
       120 ps of slew (0.9 RC) at every corner, twice the 60 ps allowed at
       TT. Only ``repair_design`` follows, which works to Liberty's slew
       limit, and no script reports clock-pin slew before the ECO.
     - medium
     - One clock wire stays under about 100 um (about 30 ps of slew) or
       gets a repeater. A move whose pin slew at SS exceeds 60 ps is taken
       back, and ``scripts/clock_tree.tcl`` prints the worst clock-pin slew.
     - slew line of ``scripts/clock_tree.tcl`` on the tree stage's
       database; sign-off ``clocks`` slew at TT
   * - C6
     - ``flow/clock_align.tcl`` judges a group by its mean (done within
       18 ps, a move taken only for 4 ps of gain), while the target is for
       each register. A group spread 10 ps either side of its mean ends up
       to 28 ps out. Groups still out after round 7 only print "stays", and
       the stage does not fail. The trial left ``res_`` registers at up to
       +51 ps and ``spd_`` at down to -46 ps.
     - medium
     - Judge each group by its worst register against 25 ps, split a group
       whose own spread exceeds about 14 ps, and stop the tree stage with
       an error when a port register is still beyond 25 ps after the last
       round, so that no such tree is routed.
     - the tree stage's verdict, seen to fail once on the trial tree with a
       tightened limit; ``scripts/clock_tree.tcl``
   * - C7
     - Section 6.1 bounds the mean insertion delay (540 ps, 8.4 ps above the
       trial) but sets no skew target for all registers (trial 460.8 to
       619.7 ps) and no bound on the tree builder's balancing chains. Run 25
       had 13 delay buffers above the ungated root and 10
       (``delaybuf_32`` to ``delaybuf_41``) above the apply capture
       registers, the first causes of its port skew.
     - medium
     - Add targets for all registers at SS (earliest and latest against the
       mean) and a bound on delay buffers in series above any port register,
       each figure with its reason.
     - all-register and delay-buffer lines of ``scripts/clock_tree.tcl`` on
       the tree stage's database
   * - C8
     - Each chain's leaves are stitched in the order of their first placed
       flop, not by arrival, so about half the links between leaves run from
       an earlier leaf to a later one. A link from a 470 ps leaf to a 610 ps
       leaf (trial) needs on the order of 100 ps of delay at FF in shift,
       and a chain of about 1,470 flops crosses dozens of leaves.
     - medium
     - Order each chain's leaves from the latest to the earliest arrival,
       first and last flop kept, so that only the two end links can need
       delay. Count the hold buffers on scan links apart from the others.
     - hold buffers on scan links after the tree stage's repair; shift hold
       at FF in sign-off ``slack``; scan flush simulation
   * - C9
     - "About 90 ps ahead" of the registers within 30 um has no tolerance,
       no corner and no report, and ``flow/cts.tcl`` averages registers
       within 30 um across and 60 um along. Run 15, built by the same rule,
       clocked the SRAMs at 504 to 514 ps against registers at 515 to
       583 ps, a lead of 1 to 79 ps. The macro clock nets are also taps of
       the alignment, so a port group near ``u_beta0`` can load one.
     - low
     - State the lead as a range at SS, with hold at the macro inputs at FF
       as the target. ``scripts/clock_tree.tcl`` prints each macro's lead
       over the window of ``flow/cts.tcl``, and the alignment leaves the
       macro clock nets out of its taps.
     - macro lines of ``scripts/clock_tree.tcl``; hold at FF on macro pins
       in sign-off ``slack``
   * - C10
     - With the unit gates among their units, the ungated trunk runs from
       the clock pin to seven unit gates and carries the builder's balancing
       buffers, and the statement of work counts it in the idle figure.
       Section 6.1 gives no idle figure ("far below the 15% limit") and no
       measurement before routing.
     - low
     - State the estimate against the 15% limit (run 26 gave 2.8% with the
       gates beside the clock pin) and measure it on the tree stage's
       database before routing.
     - ``scripts/power_ratio.py --database`` on the tree stage's database;
       own checks of the whole run
   * - C11
     - The two port-register walks differ. ``scripts/clock_tree.tcl`` walks
       on through a clock gate's output to the registers below it, while
       ``flow/clock_align.tcl`` stops at any net that is not a signal net.
       A register reached from two ports (``u_apply.spd_ready`` from
       ``spd_valid`` and ``rst_n``) is reported under the last port walked.
     - low
     - One port walk serves both scripts. Each register is reported under
       every port that reaches it, and the count is compared with sign-off's
       589.
     - ``scripts/clock_tree.tcl`` count against sign-off's port-register
       count in the whole run

The clock plan was also checked without a fault in the following points.
The 45.45 ps window is sign-off's (5% of 909 ps, above its 30 ps floor), and
the plan's 590 port registers agree with sign-off's 589. Alignment and the
ECO's pin moves both keep every register in its gating domain, since their
taps come from the pin's own domain. A scratchpad capture gate, whose
enable is ``spd_valid`` ANDed with a capture copy, keeps about 424 ps less
its own delay to its registers and its setup for the path from the north
pin once it is brought to the mean, which is an estimate that sign-off's
gating items check. A unit gate's enable is launched after the gate's own
clock, so its hold is met, and the root buffer takes the tree's 25 fF off
the port's BUFx2.
