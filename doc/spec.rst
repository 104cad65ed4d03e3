.. ===========================================================================
.. spec.rst
.. Alderamin-NSU block specification
.. ===========================================================================

===========================================
Alderamin-NSU Normalization Statistics Unit
===========================================

1 Design
========

The normalization statistics unit (NSU) is a hard macro that sits beside a
matrix engine of a transformer inference NPU. It fuses layer normalization and
softmax into two passes over the data.

Pass 1 taps the engine's result stream on its way to scratchpad. It reduces
every 16-column row segment to a partial record, folds the partial records of
a row into a running record, and finalizes the row after its last segment.
Pass 2 sits on the next engine's operand read path. It takes 16 BF16 elements
a beat from scratchpad, applies the finalized statistics of the beat's row and
the per-column gamma and beta, and returns 16 FP8 E4M3 operands after exactly
14 cycles.

The block is one flat level named ``nsu`` on ASAP7, with one clock ``clk`` at
909 ps (1.1 GHz) and six SRAM macros. The planned size is 200,000 cells.
The first plan estimated about 50,000; the first synthesis of the full RTL
at eight apply lanes gave about 175,000 logic cells (about 200,000 placed),
since the FP32 reduction at four elements a cycle and the eight BF16 apply
lanes cost more than planned, and the plan was corrected to that size. Four
lanes would leave the pass-2 arithmetic six edges of the 14-cycle latency
instead of eight, and the sixteen-lane option was removed in review. The
apply lane count ``LANES`` is 8. Pass 1 accepts four elements every cycle
(4.4 G elements/s) and pass 2 one beat every two cycles (8.8 G elements/s).

The units are listed below in data-flow order. Each is one module in its own
file.

=========================  ======================  ==================================================
Unit                       Module                  Work
=========================  ======================  ==================================================
Ingress and packet decode  ``nsu_ingress``         input capture, skid buffer, configuration
                                                   registers, gamma/beta write merging and queue
Segment reduction          ``nsu_segment_reduce``  one partial record for each 16-column segment
Statistics merge           ``nsu_merge``           read, combine and write back the running record
Finalize                   ``nsu_finalize``        mean and 1/sqrt(var + eps), or max and 1/sum
Apply                      ``nsu_apply``,          pass 2: statistics and gamma/beta read, eight
                           ``nsu_apply_lane``      lanes, FP8 output
Wrappers                   ``nsu_sram_256x128``,   SRAM and register-file macros, ICG cells
                           ``nsu_rf_128x64``,
                           ``nsu_clock_gate``
=========================  ======================  ==================================================

2 Ports
=======

Every data input is captured in a flip-flop next to its pin, and every output
is driven straight from a flip-flop. The ports are listed below. Budgets are
delays outside the block, counted from the mean clock arrival at the port
registers.

==============  ====  =====  =====  =======================================
Port            Dir   Width  Edge   Budget
==============  ====  =====  =====  =======================================
``clk``         in    1      south  909 ps in ``func``, 10 ns in ``shift``
``rst_n``       in    1      south  input 455 ps
``res_valid``   in    1      west   input 410 ps
``res_kind``    in    3      west   input 410 ps
``res_row``     in    7      west   input 410 ps
``res_col``     in    12     west   input 410 ps
``res_data``    in    64     west   input 410 ps
``res_ready``   out   1      west   output 410 ps
``spd_valid``   in    1      north  input 455 ps
``spd_row``     in    7      north  input 455 ps
``spd_col``     in    12     north  input 455 ps
``spd_data``    in    256    north  input 455 ps
``spd_ready``   out   1      north  output 455 ps
``opd_valid``   out   1      east   output 365 ps
``opd_row``     out   7      east   output 365 ps
``opd_col``     out   12     east   output 365 ps
``opd_data``    out   128    east   output 365 ps
``scan_en``     in    1      south  455 ps in ``func``, 4 ns in ``shift``
``scan_in``     in    16     south  455 ps in ``func``, 4 ns in ``shift``
``scan_out``    out   16     south  455 ps in ``func``, 4 ns in ``shift``
==============  ====  =====  =====  =======================================

The result stream (``res_``) and the scratchpad read (``spd_``) are
valid/ready interfaces. A transfer takes place at a rising edge of ``clk`` at
which both valid and ready are high. The operand output (``opd_``) has no
ready, because the next engine's operand sequencer reserves the slot when it
issues the read.

2.1 Result stream beats
-----------------------

``res_kind`` selects the meaning of a beat. Configuration packets ignore
``res_row`` and ``res_col``, and gamma and beta beats ignore ``res_row``.
Kinds 6 and 7 are reserved and are accepted and ignored.

=====  ===============  ================================================================
Kind   Beat             Payload
=====  ===============  ================================================================
0      data             four BF16 values, ``res_data[16*j+15:16*j]`` is column
                        ``res_col + j``; ``res_col[1:0]`` is ignored
1      mode             ``res_data[0]``: 0 layer norm, 1 softmax
2      row length       ``res_data[12:0]``, 1 to 4096; other values are ignored
3      epsilon          ``res_data[31:0]``, FP32
4      gamma            four BF16 values for columns ``res_col`` to ``res_col + 3``
5      beta             four BF16 values for columns ``res_col`` to ``res_col + 3``
=====  ===============  ================================================================

After reset the mode is layer norm, the row length is 4096 and epsilon is
0x3727C5AC (1.0e-5).

2.2 Scratchpad and operand beats
--------------------------------

A scratchpad beat holds 16 BF16 values, ``spd_data[16*j+15:16*j]`` being
column ``spd_col + j``. ``spd_col[3:0]`` is ignored for addressing and
returned unchanged in ``opd_col``. The operand beat carries the row and
column tags of its read beat and 16 FP8 E4M3 values, ``opd_data[8*j+7:8*j]``
for element ``j``. While ``opd_valid`` is low, ``opd_row``, ``opd_col`` and
``opd_data`` hold the values of the last operand beat, and are undefined
before the first operand beat after power-up.

The sequencer presents at most one read beat every two cycles. ``spd_ready``
is low in the cycle after each acceptance and while the block is in reset, and
high otherwise, so a beat that keeps this rate is accepted in the cycle in
which it arrives. A beat that follows an acceptance directly waits one cycle.

3 Pass 1
========

3.1 Segments
------------

A segment is four data beats of one row, consecutive among the data beats,
with ``res_col[3:2]`` equal to 0, 1, 2 and 3, and equal ``res_row`` and
``res_col[11:4]``. Configuration packets and gamma/beta beats between them do
not break the segment. The
segment starts at column ``s = 16 * res_col[11:4]``. A data beat with
``res_col[3:2] = 0`` starts a new segment and abandons any incomplete one. A
data beat that does not continue the current segment is discarded, together
with the incomplete segment. After reset, data beats are discarded until one
with ``res_col[3:2] = 0`` arrives.

Mode, row length ``L`` and epsilon are taken from the configuration in force
when the segment's first beat is accepted, and travel with the segment through
reduction, merge and finalize. A configuration packet therefore applies to
every segment that starts after it in stream order. A packet between two beats
of a segment takes effect from the next segment.

Element ``j`` of a beat is valid when its column is below ``L``. The segment
holds ``nb = min(16, L - s)`` valid elements. A segment with ``s >= L`` is
discarded. The segment with ``s = 0`` opens its row, and the segment with
``s <= L - 1 < s + 16`` closes it. A segment that is both first and last opens
and closes the row.

3.2 Partial records
-------------------

For layer norm the partial record is (``nb``, mean, M2), built over the 16
columns in column order by a binary tree of Welford combinations (section
7.5). For softmax it is the segment maximum ``m`` and ``sum(exp(x - m))``
(section 7.6).

3.3 Merge
---------

Each segment record is folded into the running record of its row in
``u_running``. A segment that opens a row replaces the running record without
reading it. A segment that does not open its row is discarded when the row has
not been opened since reset, or was closed since it was opened. A segment
whose row is still in the merge pipeline is held at the merge input until the
earlier write-back has taken effect, so a row is never merged from a stale
record. Segments behind a held segment queue, and ``res_ready`` falls when the
queue cannot take another segment.

3.4 Finalize
------------

The segment that closes a row sends its merged record to finalize, which
writes the finalized record to ``u_final`` and sets the row's valid flag in
the same edge. The finalized record is (mean, 1/sqrt(var + eps)) for layer
norm and (max, 1/sum) for softmax, as section 7.7 defines.

3.5 Completion bound
--------------------

In traffic without merge holds, a pass-2 beat of row ``r`` that is accepted 96
or more cycles after the acceptance of the last beat of the segment that
closes row ``r`` reads the new finalized record. A pass-2 beat accepted before
that last beat reads the previous record. Between the two the outcome is
either record. Every merge hold that comes before the closing segment in
the stream, of any row, adds its own length, at most 20 cycles, to the
bound. The integration notes give the sequencer's rule.

4 Pass 2
========

A read beat accepted at edge 0 addresses ``u_final`` with its row and the four
gamma/beta SRAMs with ``spd_col[11:4]`` at edge 1. The statistics, the row's
mode and valid flag, gamma and beta are registered at edge 2 and copied so
that no register drives more than 24 sinks. Lane ``i`` computes element ``i``
of the beat's first half (columns 0 to 7) and then element ``8 + i`` of its
second half one cycle later. The operand register at the east edge loads the
whole beat at edge 13, so the next engine samples ``opd_valid`` high for it at
edge 14. The latency is exactly 14 cycles in both modes, and the softmax path
is padded to the layer-norm path.

For layer norm each element is computed as

.. code-block:: text

   a = bf16_sub(x, bf16(mean))
   b = bf16_mul(a, bf16(rstd))
   c = bf16_mul(b, gamma[col])
   d = bf16_add(c, beta[col])
   operand = fp8(d)

and for softmax as

.. code-block:: text

   a = bf16_sub(x, bf16(max))
   e = bf16(exp32(fp32(a)))
   c = bf16_mul(e, bf16(rinv))
   operand = fp8(c)

where ``bf16()`` is the FP32 to BF16 conversion and ``fp32()`` the exact BF16
to FP32 conversion of section 7. A beat whose row has no valid finalized
record returns 16 zero operands (0x00).

5 Memories
==========

The six macros are listed below. All are clocked by ``clk`` through a wrapper.
Figures that rest on their typical-only Liberty are estimates.

=============  ==================  =====================================================
Instance       Macro               Contents
=============  ==================  =====================================================
``u_running``  fakeregfile_128x64  running record of each row: bits 31:0 mean or max,
                                   bits 63:32 M2 or sum
``u_final``    fakeregfile_128x64  finalized record: bits 31:0 mean or max, bits 62:32
                                   the scale, bit 63 the mode (1 softmax)
``u_gamma0``   fakeram_256x128     gamma of columns 0 to 7 of each segment, address
                                   ``col[11:4]``, element ``k`` at bits ``16k+15:16k``
``u_gamma1``   fakeram_256x128     gamma of columns 8 to 15
``u_beta0``    fakeram_256x128     beta of columns 0 to 7
``u_beta1``    fakeram_256x128     beta of columns 8 to 15
=============  ==================  =====================================================

The scale is positive or the canonical NaN, so bit 63 is otherwise never set.
The register files read and write in the same edge, and a read of the row
being written returns the old record. The 128 row valid flags are registers
beside ``u_final``. They are set by the finalize write and cleared by reset.

5.1 Gamma and beta loads
------------------------

A gamma or beta beat holds half an SRAM word: column ``c`` goes to the SRAM
selected by kind and ``c[3]``, at address ``c[11:4]``, in the half ``c[2]``.
The SRAMs have no write mask, so ingress keeps, for each of the four SRAMs, the
last word written and its address. A beat whose address equals the kept
address is written merged with the kept word. A beat for another address is
written with the other half zero. Every beat is written, whatever comes
between two beats, so gamma and beta loads may interleave with each other,
with data beats and with other packets. Loading the columns of one SRAM word
in any order with no other address of the same SRAM in between leaves both
halves stored.

Words wait in a write queue of two words for each SRAM and take an SRAM edge
at which the SRAM has no pass-2 read. Pass 2 reads each SRAM at most every
second edge, so a write waits at most one cycle and ``spd_ready`` never falls
for it. When a queue is full the next table beat for that SRAM waits in the
ingress skid buffer, and ``res_ready`` falls when two beats are waiting there.
A gamma or beta beat may leave the skid buffer ahead of waiting data beats and
configuration packets, while table beats keep their order among themselves and
configuration packets keep theirs against data beats.
A word reaches its SRAM two edges after its beat's acceptance at the earliest,
and four at most in column-order loads against full-rate reads, and eight at
most in any other order.

6 Clocks, Reset, Scan and Clock Gating
======================================

There is one clock domain and no crossing. ``rst_n`` is synchronous and
active low, and is registered once at the pin. It must be held low for at
least 16 cycles.

Reset has the following effects.

* ``res_ready`` and ``spd_ready`` are low from the first edge at which
  ``rst_n`` is sampled low, because each ready register loads the ``rst_n``
  pin ANDed with its next value. They may rise at the first edge at which
  ``rst_n`` is sampled high, and the logic behind them is out of reset from
  that edge.
* Every row in progress in pass 1 is cancelled, including a row whose
  closing segment is accepted but not yet finalized. A result beat accepted
  at the edge at which ``rst_n`` is first sampled low is discarded with them.
* Configuration returns to its defaults, and all row valid and row open flags
  are cleared.
* Pass 2 is not flushed. Every read beat accepted before reset leaves as an
  operand 14 cycles after its acceptance, read from the records as they stood
  before reset. The 16-cycle minimum reset empties the apply pipeline at
  power-up.
* The memories keep their contents. Every gamma/beta beat accepted before
  the edge at which ``rst_n`` is first sampled low is still written. The kept
  words, queues and skid buffer are cleared once reset has lasted 10 cycles,
  which also clears their unknown state at power-up.

All flip-flops are scan flip-flops in 16 chains of about equal length, stitched
after placement. In shift mode ``scan_en`` is 1 and the SE pin of every clock
gate follows it.

Clock gating has two levels. One gate for each unit (reduction, merge,
finalize, and each pair of apply lanes) closes when its unit has no work.
Ingress, which captures the result stream, is not gated. A unit gate's enable
is the unit's work ORed with the internal reset, so a synchronous reset
reaches every flop behind a closed gate. Stage gates inferred in synthesis
sit below them, on sets of at least 8 flops.

6.1 Clock Tree
--------------

The tree is built once, after placement, and is not edited on the routed
layout except by flavour swaps of its cells and the clock delay of the
clock gates named at the end of this section. Its figures are taken at SS
with the extracted or estimated wires, from the ``clk`` pin to each
register's clock pin. The targets are listed below. The port registers are
the registers that capture an input port or drive an output port
(``res_``, ``spd_``, ``opd_``, ``scan_in``, ``scan_out`` and ``rst_n``,
about 590).

=====================================  =========================================
Figure                                 Target
=====================================  =========================================
Port registers, every corner           within 45.45 ps (5% of the period) of
                                       the mean arrival at all registers
Port registers after the tree stage    within 25 ps of the mean, so that
                                       routing and repair keep 20 ps in hand
Mean insertion delay, SS               at most 540 ps after the tree stage
Clock-pin slew, TT                     at most 60 ps
Macro clock pins                       about 90 ps ahead of the registers
                                       within 30 um of the macro
Hold buffers from the tree stage       fewer than the 9,312 of run 25
=====================================  =========================================

The tree is built as follows.

* A BUFx16f beside the ``clk`` pin drives the tree, so that the port's driver
  (a BUFx2 in the constraints) sees one small input instead of the tree's
  25 fF.
* Each unit gate stands at the centre of the registers that it gates, so its
  subtree starts among them. Its enable path is then a local path, and the
  trunk above it toggles while the unit is idle. The idle power stays far
  below the 15% limit, since the trunks are a few percent of the tree.
* The tree builder balances each gated subtree against the others with delay
  buffers. The stage gates over the port registers have short subtrees and
  come out 30 to 80 ps late. After the tree is built, each group of port
  registers (the registers of one stage gate, or the port registers of one
  leaf) is hung on the tree net of its own gating domain that brings the
  group's mean arrival nearest to the mean of all registers, through a buffer
  of its own where that is nearer. A move that leaves a group further from
  the mean is taken back, and the group moves again only if the moves of
  others leave it more than 25 ps from the mean. No register leaves its
  gating domain.
* A leaf net whose driver and registers span more than 60 um (half
  perimeter) is split in two along its longer side before the alignment,
  and the half farther from the driver gets a BUFx12 at its centre, fed
  from the driver's input net, so that clock-pin slew stays within its
  target at the far registers.
* Each macro's clock pins get a buffer of their own, fed from the ungated
  tree net that brings them about 90 ps ahead of the registers around the
  macro, since the macros' inputs need 50 ps of hold.
* No other register is moved for useful skew. After routing, only a clock
  gate whose enable misses its gating check may get clock delay, as long as
  its registers stay within 25 ps after the mean and none of them is a port
  register.
* Each scan chain keeps its first and last flop and is stitched again leaf by
  leaf, so that most links join two flops of one leaf and need no hold
  buffer.

7 Number Formats
================

7.1 Common rules
----------------

Statistics are FP32 and apply arithmetic is BF16. Every operation is computed
exactly and then rounded to nearest, ties to even, with an unbounded exponent.

* A subnormal input is read as zero of its sign.
* A rounded result whose magnitude is below 2^-126 is returned as zero of the
  exact result's sign.
* A rounded result of magnitude 2^128 or more is returned as infinity.
* An exact zero sum is +0, except that (-0) + (-0) is -0.
* The sign of a product, zero included, is the exclusive OR of the operands'
  signs.
* A NaN input, inf - inf, 0 * inf, 0 / 0 and inf / inf give the canonical NaN
  (0x7FC00000 in FP32, 0x7FC0 in BF16).

``fp32(x)`` widens a BF16 value exactly, with subnormals read as zero.
``bf16(x)`` rounds an FP32 value to BF16 by the rules above. Integers up to
4096 convert to FP32 exactly. ``div`` is the correctly rounded FP32 division,
with x / 0 giving infinity of the sign of x for non-zero x.

``max(a, b)`` is the canonical NaN if either operand is a NaN, ``b`` if
``b > a`` numerically, and ``a`` otherwise (so ``max(-0, +0)`` is -0).

7.2 FP8 E4M3
------------

The operand format has a sign, a 4-bit exponent with bias 7 and a 3-bit
mantissa. Exponent field 0 holds subnormals (``m / 8 * 2^-6``). The largest
value is 448 (0x7E) and 0x7F is the NaN. A BF16 value is rounded to nearest,
ties to even, on the E4M3 grid including its subnormals. A rounded magnitude
above 448, and infinity, saturate to 448 of the value's sign. A NaN gives
0x7F. A value that rounds to zero gives zero of its sign.

7.3 Exponential
---------------

``exp32(d)`` takes an FP32 argument and returns FP32 by a table of
2^(j/64) with linear interpolation. Constants are integers.

* A NaN gives the canonical NaN, -inf gives +0 and +inf gives +inf.
* For ``|d| >= 128`` the result is +0 for negative ``d`` and +inf for
  positive ``d``.
* Otherwise let ``|d| = M * 2^(E-23)`` with the 24-bit significand ``M``
  (hidden bit included, 0 for zero). ``D = floor(|d| * 2^20)``, taken by
  shifting ``M`` and dropping the bits shifted out.
* ``K = 1512775`` (log2(e) * 2^20, rounded) and ``Y = (D * K) >> 20``.
* For ``d >= 0``: ``k = Y >> 20`` and ``f = Y mod 2^20``. For ``d < 0``:
  ``k = -(Y >> 20)`` and ``f = 0`` if ``Y mod 2^20`` is 0, otherwise
  ``k = -(Y >> 20) - 1`` and ``f = 2^20 - (Y mod 2^20)``.
* ``i = f >> 14`` and ``r = f mod 2^14``. ``T[j] = round(2^(j/64) * 2^23)``
  for ``j`` from 0 to 64, so ``T[0] = 2^23`` and ``T[64] = 2^24``.
* ``p = T[i] + (((T[i+1] - T[i]) * r) >> 14)``, which lies in
  ``[2^23, 2^24)``.
* The result is +0 when ``k + 127 <= 0``, +inf when ``k + 127 >= 255``, and
  otherwise the FP32 value with sign 0, biased exponent ``k + 127`` and
  mantissa ``p mod 2^23``.

``exp32(0)`` is exactly 1.0. The relative error measured by the model's
self-test over 200,000 random arguments is at most 2^-14.68 (at d near -87),
and at most 2^-15.37 for ``|d| <= 32``. It grows with ``|d|`` because ``K`` is
rounded.

7.4 Reciprocal square root
--------------------------

``rsqrt32(v)`` takes an FP32 argument and returns FP32 by two tables with
linear interpolation.

* A NaN or a negative non-zero value gives the canonical NaN, a zero gives
  +inf and +inf gives +0.
* Otherwise let ``v = M * 2^(E-23)``, ``i = (M >> 17) mod 64`` and
  ``r = (M >> 5) mod 4096``.
* For even ``E``: ``R = RA`` with ``RA[j] = round(2^24 / sqrt(1 + j/64))``,
  and ``h = E / 2``. For odd ``E``: ``R = RB`` with
  ``RB[j] = round(2^24 / sqrt(2 + j/32))``, and ``h = (E - 1) / 2``. Both
  tables have entries for ``j`` from 0 to 64.
* ``p = R[i] - (((R[i] - R[i+1]) * r) >> 12)``, which lies in
  ``[2^23, 2^24]``.
* For ``p = 2^24`` the result is ``2^-h``. Otherwise it is the FP32 value with
  sign 0, biased exponent ``126 - h`` and mantissa ``p mod 2^23``.

The relative error over every table position of both exponent parities is at
most 2^-15.32, as measured by the model's self-test.

7.5 Welford combination
-----------------------

A layer-norm record is (``n``, mean, M2). A leaf holds one valid element as
(1, ``fp32(x)``, +0). An invalid element gives the empty record. The
combination ``C(A, B)`` returns ``A`` when ``B`` is empty and ``B`` when ``A``
is empty, and otherwise

.. code-block:: text

   n     = nA + nB
   w     = div(nB, n)
   c     = fp32_mul(nA, w)
   delta = fp32_sub(meanB, meanA)
   mean  = fp32_add(meanA, fp32_mul(delta, w))
   M2    = fp32_add(fp32_add(M2A, M2B), fp32_mul(fp32_mul(delta, delta), c))

The segment tree over the beats ``b0`` to ``b3`` of a segment, each with the
leaves ``x0`` to ``x3``, is

.. code-block:: text

   beat(b)  = C(C(x0, x1), C(x2, x3))
   segment  = C(C(beat(b0), beat(b1)), C(beat(b2), beat(b3)))

The merge computes ``C(running, segment)`` with ``nA = s`` (every column
before the segment is valid) and ``nB = nb``.

7.6 Softmax records
-------------------

A softmax record is (max, sum). Invalid elements count as -inf in the maximum
and as +0 in the sum.

.. code-block:: text

   mbeat(b) = max(max(x0, x1), max(x2, x3))
   m        = max(max(mbeat(b0), mbeat(b1)), max(mbeat(b2), mbeat(b3)))
   e_j      = exp32(fp32_sub(x_j, m))
   sbeat(b) = fp32_add(fp32_add(e0, e1), fp32_add(e2, e3))
   s        = fp32_add(fp32_add(sbeat(b0), sbeat(b1)), fp32_add(sbeat(b2), sbeat(b3)))

A segment whose maximum is -inf has the sum +0, so masked attention scores
give no NaN. The merge of the running record (MA, SA) with the segment
record (MB, SB) is

.. code-block:: text

   M = max(MA, MB)
   S = fp32_add(fp32_mul(SA, exp32(fp32_sub(MA, M))), fp32_mul(SB, exp32(fp32_sub(MB, M))))

except that two records whose maxima are both -inf give (-inf, +0).

7.7 Finalized records
---------------------

For layer norm with row length ``L``, the finalized record is the mean and
``rstd = rsqrt32(fp32_add(div(M2, L), eps))``. For softmax it is the maximum
and ``rinv = div(1.0, S)``. A softmax row whose maximum is -inf is fully
masked and is finalized as (+0, +0), so all its operands are zero for masked
inputs.

8 Floorplan
===========

Pass 1 lies in the west part of the core and pass 2 in the east part, so that
each input reaches its own logic across the shortest distance. Every macro
stands upright in an orientation of R0, MX, MY or R180, because ASAP7 fixes
the direction of fins and gates. Their pins lie on one long edge on M4, facing
west in R0 and MX and east in MY and R180.

The four 256x128 SRAMs stand in a row along the south edge of the pass-2
half, as two back-to-back pairs with a lane channel between them, each pair
with one SRAM facing west and one facing east. The lanes fill the band above
the SRAMs and the channel. The scratchpad capture registers lie under the
north edge and the operand registers along the east edge. ``u_running``
stands between merge and finalize facing the merge, and ``u_final`` at the
boundary of the two passes facing pass 2. Macros are placed flush with the
core edge or at least 14 um from it and from each other, so that no short row
loses its taps.

Signals route on M1 to M7. M8 and M9 carry the supply straps and the block's
supply pins.

8.1 Outline and RTL Freeze
--------------------------

The RTL is frozen at commit 288c95d. After freeze an RTL change needs a
reason from a report, a review or a failing test. The only change after the
first freeze at commit f5d1159 gives gamma and beta beats a skid buffer of
their own in the ingress, for the failing bench case
``gamma_beta_merge_hold``.

The outline was derived from the synthesis of the RTL of commit f5d1159 at
54% starting utilization and an aspect ratio of about 1.6:1. Utilization was measured in
the floorplan stage as the standard-cell area of the mapped netlist, with
every flop counted as its scan twin (SDFH), plus the macro area, over the
core area. The die adds four rows (1.08 um) on every side for pin access.
The frozen figures are listed below.

==========================  ==================  ==============
Figure                      Value               Note
==========================  ==================  ==============
core width x height         293.112 x 183.060   um
core area                   53,657 um2          aspect 1.601
die width x height          295.272 x 185.220   um
die area                    54,690 um2
standard-cell area          22,812 um2          scan twins
macro area                  6,180 um2           six macros
starting utilization        54.0%
==========================  ==================  ==============

The flow takes the core size from ``NSU_OUTLINE`` in the Makefile, so that
the outline no longer follows the synthesis.

8.2 Levels
----------

The block is one flat level, timed flat by sign-off, so no flat-timing
script across a hierarchy is needed.
