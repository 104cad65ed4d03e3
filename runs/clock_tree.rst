.. ===========================================================================
.. clock_tree.rst
.. Clock tree, macro clocks and scan order against hold
.. ===========================================================================

=====================================
Clock tree, macro clocks and hold
=====================================

1 Runs
======

Runs 12 to 15 took the frozen RTL (commit f5d1159) from the placed database
of run 12 through ``flow/cts.tcl`` and ``flow/cts_repair.tcl``. Each run
changed how the macro clock pins join the tree and how the scan chains are
ordered. The unit clock gates stand beside the clock pin in every run, and
the tree is built from BUFx12 with a BUFx24 root.

2 Run 12: macros on the nearest leaf
=====================================

The tree put flops at 505 to 627 ps at the slow corner (no derates), with
unit averages from 514 ps (apply lanes 6 and 7) to 583 ps (ingress). The
macros hung on the nearest leaf of the ungated tree, whose latency had been
balanced up to the gated branches, and reached 597 to 631 ps, after the
flops that write them. Every macro input then needed about 130 ps of delay
for its 50 ps hold time, and the placed chains, which cross between units,
needed delay on most of their links.

::

  [INFO RSZ-0046] Found 9553 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 20319 hold buffers.
  worst slack min -68.16

The hold buffers piled up at the SRAM pin edges. In 10 um bins the lane
channel between the SRAM pairs (x = 230 to 240 um) and the strip east of
``u_beta1`` held 90 to 93% cell area with 320 to 404 hold buffers a bin.
Global routing at the flow's layer adjustment of 0.25 was still removing
overflow at extra iteration 30 of 50 after 40 minutes, and a side run at 0.15
was also in overflow iterations. Both were stopped.

3 Run 13: macros on any tree net
=================================

Each chain was stitched again leaf by leaf (first and last flop kept), and
each macro clock pin joined the tree net whose arrival came nearest 30 ps
ahead of the registers around it. Three SRAMs chose one mid-level net with
about 150 um of new wire, which slowed the 4,000 registers below it to
785 ps. Worst hold fell to -245 ps. The run was stopped.

4 Run 14: one macro a leaf
===========================

With the macros on leaves only, one macro a leaf, every leaf near an SRAM
was 575 to 614 ps, so the macros stayed 50 to 60 ps behind their
registers. The chains stitched by leaf halved the hold endpoints.

::

  [INFO RSZ-0046] Found 4095 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 16507 hold buffers.
  [ERROR DPL-0036] Detailed placement failed.

Hold was met, but the hold buffers at the SRAM pin edges could not be
legalized.

5 Run 15: a clock buffer for each macro
========================================

Each macro now gets its own BUFx4 beside its clock pin, fed from the
ungated tree net whose arrival, plus 20 ps for the buffer and 1 ps for each
5 um of wire, comes nearest 90 ps ahead of the registers within 30 um. The
new wire loads no leaf, and the flops' latencies stayed as in run 12. The
SRAMs reached 504 to 514 ps and the register files 546 to 552 ps, against
flops at 515 to 583 ps around them.

The registers then met the macros' hold without delay at the pin edges.

::

  [INFO RSZ-0046] Found 3946 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 7787 hold buffers.
  Design area 31802 um^2 59% utilization.
  worst slack max -3.31
  tns max -4.84
  worst slack min -1.34

The busiest 10 um bin now holds 78% cell area. The figures of the four runs
are compared below (slow corner, placement parasitics, after the repair
stage).

=====  ===============================  =========  ==========  =============  ======================
Run    Macro clocks and chains          WNS (ps)   Hold (ps)   Hold buffers   Result
=====  ===============================  =========  ==========  =============  ======================
12     nearest leaf, placed chains      -7.88      -68.16      20,319         global route overflow
13     any tree net, chains by leaf                -245 (a)                   stopped
14     one macro a leaf, by leaf                   met         16,507         legalization failed
15     own buffer 90 ps ahead, by leaf  -3.31      -1.34       7,787          routed on
=====  ===============================  =========  ==========  =============  ======================

Figure (a) is the start of the repair stage.

The unit gates beside the clock pin receive the clock at 241 to 332 ps,
about 300 ps ahead of the flops that drive their enables, so that an
enable path has that much less time. Stage gates lose about 170 ps the same
way. The worst setup paths of the tree stage ended on stage-gate enables
(-203 ps before repair), which repair brought to within a few picoseconds.
