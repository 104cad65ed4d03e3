.. ===========================================================================
.. mutants.rst
.. Three attempts on the five surviving mutants
.. ===========================================================================

=========
Mutants
=========

1 Runs
======

Sign-off's ``mutants`` check catches 25 of the 30 mutants drawn over all
modules, against a bar of 26, and 15 of 20 in control logic, against 14.
Three attempts were made on the five survivors over all modules: a bench
input for the survivor whose argument rests on stored values (section 3),
sign-off's own proof with a larger ``patience`` (section 4), and the unit
benches on each survivor's change (section 5). The draw was not changed
and the RTL was not touched. Both sign-off runs below were made from the
project's root with their own output folder.

==========  =================================================  ========  ==========  ==========
Run         Command and state                                  Time (s)  All         Control
==========  =================================================  ========  ==========  ==========
A           ``signoff run signoff/nsu.toml --only mutants      1,094     25 of 30    15 of 20
            -j 4``, commit ea906fd with ``patience = 60``
B           ``signoff run signoff/nsu.toml --only              1,145     25 of 30    15 of 20
            bench,mutants -j 4``, ``patience = 3`` and the
            case ``mixed_rows`` of section 3
==========  =================================================  ========  ==========  ==========

Both runs proved the same two mutants equivalent (11 and 29) and left the
same five survivors over all modules and the same five in control logic.
Run B's bench passed 15 of 15 in 33 s. Run B's figure is the one that
stands:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1145 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

2 Survivors
===========

The survivors over all modules are listed below with the reason why none
of them changes a port. Numbers are those of ``mutants/mutants.csv``.

===  ==============================================  ===================================================
No.  Change                                          Why no port changes
===  ==============================================  ===================================================
5    ``nsu_scale_mul``: the trailing-zero count 21   Both counts exceed the index msb, which is at most
     of the weight read as 20                        7, so the sticky bit stays 0. No merge weight has
                                                     its lowest set bit at 21 either.
6    ``nsu_fp32_mul`` in the merge: bit 0 of the     The test is used only after a rounding carry with
     exponent inverted in the overflow test after    the top product bit set. Two 24-bit significands
     a rounding carry                                give at most 0xFFFFFE in the kept bits, with the
                                                     guard bit clear, so the carry never happens.
9    ``nsu_fp32_div`` in finalize: the quotient's    The quotient's sign is clear for every row (section
     sign stuck at 0                                 3), and the record drops the softmax scale's sign.
10   ``nsu_bf16_exp`` in lane 3: bit 5 of one        The change moves the sum by 2^12, below the
     interpolation product inverted                  rounding position, and no BF16 result changes over
                                                     all 65,536 inputs.
14   ``nsu_fp32_square`` of the delta: the trailing  Only the top-bit case differs, and there the square
     count 11 read as 15                             of an odd number times 2^11 has its guard bit
                                                     clear (an odd square is 1 mod 8).
===  ==============================================  ===================================================

The results of the three attempts on each of them are listed below.

===  ============================  ============================  ======================================
No.  Bench input (section 3)       Proof (section 4)             Unit benches (section 5)
===  ============================  ============================  ======================================
5    none needed: the argument     undecided in 20 s and 80 s    merge units pass, over all 4,080
     rests on widths alone         of CPU                        merges
6    none needed                   undecided                     reduction units pass
9    none exists; ``mixed_rows``   undecided; the register       merge units fail, on records with a
     reaches the division with     files are cut out of the      negative M2 that pass 1 never makes
     every stored softmax word     proof, so it cannot succeed
10   none needed                   undecided                     apply units pass, all 65,536 inputs
14   none needed                   undecided                     reduction units pass, 2,994 operands
                                                                 in the changed case
===  ============================  ============================  ======================================

3 Bench input for the quotient's sign
=====================================

Survivor 9 is the only one whose argument rests on what the memories and
registers hold. The others depend on their operands alone: each is
reached in a pipeline whose registers load from one operand in every
cycle, so the state of those registers is always the image of an input.

For layer norm the dividend is the row's M2 and the divisor the row length
as FP32 (1 to 4096). M2 comes from the reduction unit or from the merge as
(M2A + M2B) + (delta * delta) * c. The leaves are +0, the square and the
product of a value with itself have a clear sign, c is nA times the weight
and positive, an exact zero sum of two operands with clear signs is +0,
and every NaN is the canonical one (the specification's section 7.1). M2A
is read from ``u_running`` only for a row opened since reset (section
3.3), and that word was written by the merge under the same rules, or,
for a row opened in softmax, holds the softmax sum, which is built from
exp32 results and products of values with clear signs. For softmax the
dividend is 1.0 and the divisor that sum, and the record keeps only bits
30:0 of the scale. No input therefore sets the quotient's sign where a
port can see it. The mutant runs start every memory at all ones, a NaN
with its sign set, but no read reaches a word that was not written.

The nearest an input comes is a row that opens in softmax and closes in
layer norm, where the layer-norm merge reads the stored maximum as the
mean and the stored sum as M2. The bench had no such row (``config``
covers the opposite order). The new case ``mixed_rows`` opens eight rows
in softmax (finite, fully masked, a NaN, +inf, -0 elements, a constant
row, -inf with one finite value, and a narrow spread) and closes them in layer
norm, together with two layer-norm rows of -0 and +0 elements, under
epsilons of 1.0e-5, -1.0, -0 and +0. It is played inside the ``config``
run from a power-up reset of its own, since all twelve runs are taken.

The case passes on the RTL and fails on a copy with one expected operand
bit flipped (``BENCH FAIL cycle 398: operand 0 row 0 col 0``). Replayed
from run B's bench with mutant 9 on (the ``config`` run of
``mutants/runs/9.log.cmd``), it passes, as the argument says it must.

4 Sign-off's proof and patience
===============================

Sign-off replaces a mutant when a proof shows that it changes no output,
and keeps one still undecided as a survivor. Run A set ``patience = 60`` in
``signoff/nsu.toml``, twenty times the former value. The commands beside
the proof logs show that the limits did not move. Every proof ran under the
same CPU limits as in run 26 at ``patience = 3``, as the table below shows.

=====================================================  ===========  ========  ========
Proof step (``mutants/proofs``)                        Runs each    Run 26    Run A
=====================================================  ===========  ========  ========
``dsat`` on the combinational miter                    42           20 s      20 s
``dprove`` on the sequential miter                     10           20 s      20 s
``pdr`` of the set-aside analysis                      14           80 s      80 s
=====================================================  ===========  ========  ========

Reading and preparing the 740,526-cell miter took 231 s in Yosys before
these steps in run A. Each survivor's log stops at its limit. The set-aside search
of survivor 14, for example, ends at frame 21 after 63.9 s. Survivor 9
cannot be proved in any time, since the register files are cut out of the
proof and their read data is free, so a stored M2 with its sign set is
allowed there. The key is back at 3, since the larger value only
lengthens the time-outs of the other tools, and run B gave the same limits
at 3.

5 Unit benches on each change
=============================

Each survivor's change was applied by hand to a scratch copy of the RTL
outside the repository, to every instance of its module, and the unit
bench script of that module was run (``tests/unit/merge_units.sh``,
``reduce_units.sh`` or ``apply_units.sh``). All three scripts pass on the
unchanged RTL. The results are listed below.

=======  ==================  ====================================================================
No.      Script              Result
=======  ==================  ====================================================================
5        ``merge_units``     PASS. The scale vectors are every merge (index 1 to 255, nB 1 to 16),
                             and none of the 4,080 weights has its lowest set bit at 21.
6        ``reduce_units``    PASS. The largest of the 25,088 finite ``fp32_mul`` vectors is
                             0xFFFFFF times 0xFFFFFF, kept bits 0xFFFFFE, guard 0.
9        ``merge_units``     FAIL. ``fp32_div`` fails 12,007 of 25,000 random and 2,599 of
                             11,484 corner vectors. Each merge run fails on one finalized record
                             (in ``merge_1`` row 62, scale 0x3ACC6F1B against the canonical NaN),
                             from a segment record with a negative M2 (0xCBFAE82B) that the
                             reduction unit never produces. Lint also fails, on the unused sign.
10       ``apply_units``     PASS, with ``bf16_exp`` over all 65,536 inputs and 20,000 lane
                             vectors in each mode.
14       ``reduce_units``    PASS. 5,059 of the ``fp32_square`` operands have exactly 11 trailing
                             zeros, and 2,994 of them set the top product bit.
=======  ==================  ====================================================================

Four changes leave their units' outputs unchanged on the inputs that
reach the changed logic. The fifth shows only on a record that pass 1
cannot build, which agrees with section 3.

6 What stands
=============

The check stays open at 25 of 30 over all modules (run B), with control
logic passing at 15 of 20. Every survivor is equivalent for the inputs that
the ports can deliver, so no bench can catch it, and sign-off's proof
cannot decide any of them within its fixed CPU limits on a design of this
size. The ``mutants`` row of ``signoff/pending`` keeps the figure and the
reasons. The five survivors in control logic were not attempted, since
that bar passes. The unit-bench results of section 5 come from scratch
copies and are not repeated by any committed script.
