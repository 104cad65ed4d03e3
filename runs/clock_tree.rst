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

6 Run 28: the planned tree
==========================

Run 28 built the tree of the specification's section 6.1 (commit e459622)
from a clean build folder: a BUFx16f beside the ``clk`` pin, the unit gates
at the centre of their registers, the macro clock buffers aimed at their
lead, and the port-register groups moved onto the taps nearest the mean
(``flow/clock_align.tcl``). The alignment converged in the tree stage:

.. code-block:: text

  clock align: round 1, mean 534.7 ps, worst port group 121.9 ps from it, 48 groups moved
  clock align: round 2, mean 534.2 ps, worst port group 32.9 ps from it, 27 groups moved
  clock align: round 3, mean 534.5 ps, worst port group 21.8 ps from it, 12 groups moved
  clock align: mean 534.6 ps, worst port register u_ingress.capture_row\[1\]$_DFFE_PP_ at -19.7 ps, 0 beyond 25 ps

``make clock-report CLOCK_INPUT=build/flow/5_1_global_route.odb`` then gave
the arrivals at SS on the global-route estimates of the wires:

.. code-block:: text

  CLOCK all registers: 22256, mean 553.3 ps, min 443.8, max 626.8, spread 183.1 ps
  CLOCK ports opd_        148 registers, mean  552.7, from  -17.1 to   +8.2 ps of the mean
  CLOCK ports res_         86 registers, mean  526.9, from  -27.3 to  -24.3 ps of the mean
  CLOCK ports rst_n        20 registers, mean  543.4, from  -30.9 to   +2.9 ps of the mean
  CLOCK ports scan_        32 registers, mean  558.5, from  -12.9 to  +15.8 ps of the mean
  CLOCK ports spd_        322 registers, mean  545.3, from  -22.8 to  +19.6 ps of the mean
  CLOCK port registers: 589, worst 30.9 ps from the mean against 45.45, 0 beyond

The report stopped after the first two macros, because the register file
``u_final.u_macro`` has ``rclk`` and ``wclk`` and no ``clk`` pin. The script
now takes the later of the two. The fix was not run in this session, and
the TT and FF reports of run 28 were stopped to free memory for the router.

The figures of run 25's tree and of run 28's are compared below (SS).

=================================  =============  ===============
Figure                             Run 25         Run 28
=================================  =============  ===============
Mean insertion, tree stage         574.8 ps       534.6 ps
Worst port register, tree stage    84.4 ps        19.7 ps
Worst port register, global route  not taken      30.9 ps
Hold endpoints at the tree repair  3,914          4,380
Hold buffers at the tree repair    9,312          7,188
Hold buffers at global route       not recorded   335
Cell area after the tree repair    32,367 um2     32,191 um2
=================================  =============  ===============

The port registers keep 14.5 ps of the 45.45 ps window at global route, and
the mean stays within the 540 ps target at the tree stage. Hold buffers fell
by 23%, less than the plan hoped, since most hold endpoints are scan inputs
in the shift mode and the scan chains were not reordered by arrival (design
review case C8). Setup at global route was -94.0 ps (TNS -74.1 ns), against
-69.3 ps in run 25, before any repair on extracted wires. The sign-off
``clocks`` check has not been run on this tree: the routed database does not
exist yet (see the run table's note on run 28).

7 Run 29: the alignment's far moves
===================================

Run 29 built the same flow from a clean build folder at commit b1a5b5a with
12 threads. Its global placement came out different from run 28's
(-166.7 ps against -97.4 ps at the same synthesis area of 27,672 um2), and
the tree stage then stopped on its own limit:

.. code-block:: text

  clock align: round 6, _326148_ from -26.0 ps to about -4.6 ps, buffer beside delaynet_87_clk at 150 um
  clock align: round 7, mean 511.5 ps, worst port group 25.4 ps from it, 0 groups moved
  clock align: mean 511.5 ps, worst port register u_ingress.capture_data\[55\]$_DFFE_PP_ at -25.8 ps, 75 beyond 25 ps
  Error: cts.tcl, 203 clock align: 75 port registers beyond 25.0 ps of the mean

The gate ``_326148_`` was given a chain of buffers from a far tap in each
of rounds 2 to 6, each time predicted at about -5 ps and each time found
near -27 ps again. The wire model of a far move counts 3 ps for every
micrometre and 28 ps for each BUFx12 of the chain, which overstates a
buffered 150 um run by about 22 ps, and the prediction of a far move,
unlike that of a near one, did not count from the group's present arrival.
Each new chain also left the previous one in place without loads.

``flow/clock_align.tcl`` now corrects a group's next far move by what its
last one missed, and takes out a chain of port buffers that is left without
loads. On the same placement the stage then converged:

.. code-block:: text

  clock align: round 1, mean 511.4 ps, worst port group 75.1 ps from it, 61 groups moved
  clock align: round 2, mean 511.1 ps, worst port group 28.3 ps from it, 23 groups moved
  clock align: round 3, mean 511.4 ps, worst port group 24.4 ps from it, 5 groups moved
  clock align: round 6, mean 511.3 ps, worst port group 24.4 ps from it, 0 groups moved
  clock align: mean 511.3 ps, worst port register u_apply.g_lane\[3\].u_lane.operand\[0\]$_DFFE_PP_ at -18.6 ps, 0 beyond 25 ps

``make clock-report CLOCK_INPUT=build/flow/5_1_global_route.odb
CLOCK_CORNER=SS`` gave the arrivals at SS on the global-route estimates,
now with the register file ``u_final.u_macro`` read at its later clock pin:

.. code-block:: text

  CLOCK all registers: 22258, mean 530.1 ps, min 424.2, max 600.4, spread 176.2 ps
  CLOCK ports opd_        148 registers, mean  530.1, from  -19.8 to  +16.5 ps of the mean
  CLOCK ports res_         86 registers, mean  523.9, from   -7.6 to   -5.3 ps of the mean
  CLOCK ports rst_n        20 registers, mean  531.8, from  -19.1 to  +13.8 ps of the mean
  CLOCK ports scan_        32 registers, mean  526.8, from  -22.7 to  +12.5 ps of the mean
  CLOCK ports spd_        322 registers, mean  525.8, from  -19.1 to  +13.9 ps of the mean
  CLOCK port registers: 589, worst 22.7 ps from the mean against 45.45, 0 beyond
  CLOCK macro u_final.u_macro   443.8 ps,  82.1 ps ahead of 1945 registers around it
  CLOCK tree buffers 4794, delay buffers 100, hold buffers 8323

The six macros are clocked 72.5 to 102.7 ps ahead of the registers around
them. The TT and FF reports were not run, and no routed database of this
tree exists yet, so the sign-off ``clocks`` check has not been run on it.

The table below adds run 29 to the comparison (SS).

=================================  =============  ===============  ===============
Figure                             Run 25         Run 28           Run 29
=================================  =============  ===============  ===============
Mean insertion, tree stage         574.8 ps       534.6 ps         511.3 ps
Worst port register, tree stage    84.4 ps        19.7 ps          18.6 ps
Worst port register, global route  not taken      30.9 ps          22.7 ps
Hold endpoints at the tree repair  3,914          4,380            4,479
Hold buffers at the tree repair    9,312          7,188            7,885
Hold buffers at global route       not recorded   335              438
=================================  =============  ===============  ===============

8 Run 30: the routed tree
=========================

Run 30 routed run 29's global route to the end (``runs/README.rst``,
section 3). ``make clock-report CLOCK_INPUT=build/flow/5_2_route.odb
CLOCK_SPEF=build/flow/5_3_eco_before.spef`` with ``CLOCK_CORNER`` set to
SS, TT and FF read the arrivals of the routed tree on the ECO stage's
extraction of those wires, before any ECO edit:

.. code-block:: text

  SS: CLOCK all registers: 22258, mean 477.1 ps, min 391.3, max 562.5, spread 171.2 ps
  SS: CLOCK ports opd_        148 registers, mean  480.3, from  -12.0 to  +21.4 ps of the mean
  SS: CLOCK ports res_         86 registers, mean  482.4, from   -2.7 to   +6.6 ps of the mean
  SS: CLOCK ports rst_n        20 registers, mean  489.2, from   -7.3 to  +25.6 ps of the mean
  SS: CLOCK ports scan_        32 registers, mean  474.8, from  -17.2 to  +11.1 ps of the mean
  SS: CLOCK ports spd_        322 registers, mean  484.1, from   -7.3 to  +26.5 ps of the mean
  SS: CLOCK port registers: 589, worst 26.5 ps from the mean against 45.45, 0 beyond
  TT: CLOCK all registers: 22258, mean 364.7 ps, min 305.1, max 439.9, spread 134.8 ps
  TT: CLOCK port registers: 589, worst 24.5 ps from the mean against 45.45, 0 beyond
  FF: CLOCK all registers: 22258, mean 300.5 ps, min 253.6, max 370.9, spread 117.4 ps
  FF: CLOCK port registers: 589, worst 23.5 ps from the mean against 45.45, 0 beyond
  SS: CLOCK worst clock-pin slew 103.7 ps at u_apply.g_lane[2].u_lane.gamma_saved[10]$_DFF_P_/CLK
  SS: CLOCK tree buffers 4794, delay buffers 100, hold buffers 8323

The extracted wires put the mean insertion delay at SS 53 ps below the
global route's estimate (477.1 ps against 530.1 ps), and the worst port
register 3.8 ps further out (26.5 ps against 22.7 ps), still with 19 ps to
spare at SS, 21 ps at TT and 22 ps at FF. The worst port registers are
``spd_`` and reset registers clocked late. The six macros are clocked
59.5 to 89.5 ps ahead of the registers around them at SS, 43.7 to 68.4 ps
at TT and 35.3 to 56.9 ps at FF.

These are the project's own reports, not sign-off's ``clocks`` check, which
reads the final database after the ECO rounds. The ECO's repair adds clock
delay only on clock gates whose registers stay within 25 ps after the mean
(``flow/gate_skew.tcl``).

=================================  ====================  ====================
Figure                             Run 29, global route  Run 30, routed
=================================  ====================  ====================
Mean insertion at SS               530.1 ps              477.1 ps
Worst port register at SS          22.7 ps               26.5 ps
Worst port register at TT          not taken             24.5 ps
Worst port register at FF          not taken             23.5 ps
Tree and hold buffers, delay       4,794, 8,323, 100     4,794, 8,323, 100
buffers in the clock report
=================================  ====================  ====================

9 Run 31: sign-off's clocks check on the routed tree
=====================================================

Sign-off's own ``clocks`` check was run on run 30's routed database before
any ECO round (``signoff run signoff/nsu.toml --only clocks -D
flow=FOLDER -j 3``, with ``6_final.odb`` in that folder a link to
``5_2_route.odb``; 5,790 s beside the ECO's routing). It extracts its own
parasitics. Eight of its ten items passed:

=========================  ==========  =============================================
Item                       Figure      Worst pin
=========================  ==========  =============================================
port skew, func, SS        29.4 ps     ``u_apply.gb_read_en_copy2``, 473.0 ps against
                                       a mean of 443.6 ps; 0 of 589 over 45.45 ps
port skew, func, TT        25.4 ps     ``u_apply.stat_read_en``; 0 of 589 over
port skew, func, FF        23.7 ps     ``u_apply.stat_read_en``; 0 of 589 over
port skew, shift, SS       29.4 ps     as in func, against 500 ps
clock tree, both modes     pass        22,258 clock pins
clock slew, func and       97.7 ps     ``u_apply.g_lane[2].u_lane.gamma_saved[10]``
shift, TT (fail)                       pin CLK, against 60 ps; 1 of 22,252 pins over
=========================  ==========  =============================================

The port skew that failed run 26 now passes at every corner. The one miss
is a leaf net of the tree, ``clknet_4_5_0_u_apply.g_gate[1].u_gate.gated_clk_regs``:
its BUFx12 at (232.0, 81.0) um drives 8 registers spread over 50 by 69 um,
down to (231.5, 13.0) um beside the SRAM columns, through 150 um of routed
wire (31 segments, read from the routed database). The ECO rounds do not
edit the tree (specification section 6.1), so the final database would
carry the same net; the fix is a buffer for the far registers of that net,
which needs the ECO's routing again. It was not made in this session.

The project's own timing of the same database with the ECO stage's SPEF
(slow corner, ``get_property slew_max`` on all 22,382 clock pins, a script
outside the flow) gives that pin 103.7 ps at SS; the next are 51.8 ps
(``u_apply.g_lane[1].u_lane.mode_element[0]``) and 46.5 ps, so the miss is
this one net's far register, not the tree at large.
