.. ===========================================================================
.. views.rst
.. Hand-off views of runs 27 and 32, written and read back
.. ===========================================================================

=================
Hand-off views
=================

Sections 1 to 5 record the views of run 27, the layout of the first frozen
RTL. Section 6 records those of run 32, the layout of the RTL of commit
288c95d, which ``doc/integration.rst`` quotes.

1 Run
=====

The views were written from run 27's routed database, the third ECO round
of commit f1ee9dc on run 25's second-round database (``detailed_route.rst``,
section 10.2). Its ``6_final.odb``, ``.def``, ``.gds``, ``.v`` and ``.spef``
were copied with their times into a clone of this commit, and the two
targets were run there:

::

  make views NUM_CORES=4 -o build/flow/6_final.odb -o build/flow/6_final.gds
  make views-check NUM_CORES=4

The ``-o`` options keep make from building the database again from the
stages that the clone lacks. The sessions took the times below.

=================  ========  ================================================
Step               Time (s)  Writes or reads
=================  ========  ================================================
views, slow        357       extraction, SPEF, Liberty at SS, LEF, netlist
views, fast        222       Liberty at FF on the slow session's SPEF
views, func        146       SDC of the functional mode
views, shift       109       SDC of the shift mode
views-check        277       every view, with OpenROAD, KLayout and OpenSTA
=================  ========  ================================================

2 Changes
=========

``flow/views.tcl`` wrote the functional SDC only, and with the Liberty
session's settings, so the hand-off SDC lacked the input driver of the
block's constraints. It also held ``scan_en`` at 0 while it wrote the
Liberty views, so ``scan_en`` had no arc in either corner, and each corner
extracted the wires again. The script now runs in four sessions. The slow
one extracts and writes the SPEF, which the other three read. The two
Liberty sessions free ``scan_en`` after reading the constraints, and one
session for each mode writes that mode's SDC with the constraints read as
sign-off reads them. Every session reads the constraints after the
parasitics. ``make views`` runs the four sessions and copies the GDS, and
``make views-check`` runs ``scripts/check_views.py``.

Run 26's views, written before the wires were read back (``build/flow/views``
of run 26's clone), and run 27's are compared below at the slow corner.

===================================  =============  =============
Figure                               Run 26 views   Run 27 views
===================================  =============  =============
``opd_valid`` clock to output, 4 fF  485.7 ps       637.6 ps
``opd_valid``, FF, latest             285.7 ps       395.6 ps
``clk`` clock tree path, max         409.5 ps       546.6 ps
``scan_en`` setup and hold           no arc         483.7, 298.9 ps
SDC                                  ``func`` only  ``func``, ``shift``
===================================  =============  =============

3 Read Back
===========

``scripts/check_views.py`` reads the final DEF in Python as the reference,
and each view with the tool that would take it. The views and what was
read back are listed below.

============  =========================  ============================================
View          Tool                       Read back, and found
============  =========================  ============================================
LEF           OpenROAD, ``read_lef``     macro ``nsu``, class BLOCK, 295.272 x
              after the kit's tech LEF   185.22 um as the DEF's die; 550 pins with
                                         the DEF's directions, uses, layers and
                                         rectangles; M4 180, M5 191, M6 56, M7 121
                                         signal pins; VDD and VSS 18 M9 straps each
GDS           KLayout's Python module    one top cell ``nsu`` at (0, 0), 295.272 x
                                         185.22 um as the LEF; 550 of 550 pins
                                         labelled on their layer inside the DEF's
                                         pin rectangle and over a pin shape, by the
                                         kit's layer map; the SRAM and register-file
                                         cells are empty (4 and 2 instances)
netlist       OpenSTA, ``read_verilog``  548 ports with the DEF's directions;
              and ``link_design`` on     931,255 instances, each a DEF component of
              the SS Liberty             the same cell (fillers and taps included)
SPEF          OpenSTA, ``read_spef`` on  2,905 drivers unannotated, all driving no
              the netlist                load; none partially
SDC           OpenSTA, ``read_sdc`` on   ``func``: clock 909 ps, setup +5.72 ps,
              the netlist and SPEF, a    hold +13.08 ps at SS; ``shift``: clock
              warning stops it           10,000 ps, setup +5,501.10 ps, hold
                                         +39.95 ps at SS
Liberty       OpenSTA, ``read_liberty``  550 pins with the DEF's names and
              and a wrapper netlist      directions; every output has a clock-to-
              with a propagated clock    output arc from ``clk`` and every input
                                         a setup and a hold check, except
                                         ``res_col[0]`` and ``[1]``, which have
                                         no load in the netlist; at SS and FF
============  =========================  ============================================

The functional SDC's figures agree with sign-off's on run 27 (setup
+5.716 ps) and on run 26 (hold +13.1 ps at SS). The shift SDC's do not:
run 26's sign-off gave +5,531.8 ps of setup and +13.1 ps of hold at SS in
the ``shift`` mode. The views session picks the register nearest the mean
clock arrival at SS alone, and in the shift mode that is another register
than in the functional mode (``u_ingress.g_queue[2].older_pending_copy5``
against ``u_reduce.u_beat.u_scaled_square.sum_q[45]``), so the budgets
count from another clock pin than sign-off's. The cause of the difference
was not pursued further.

The Liberty figures that integration uses are listed below, in ps from the
clock edge at the ``clk`` pin, with the 4 fF load: the largest setup and
hold over the bits, and the latest clock to output at SS and the earliest
at FF. ``doc/integration.rst`` gives them for every port.

============================================  ========  ========
Figure                                        SS        FF
============================================  ========  ========
``clk`` clock tree path, min and max          355.8,    229.8,
                                              546.6     365.2
``opd_valid`` clock to output                 637.6     395.2
``opd_data`` clock to output                  517.0 to  314.9 to
                                              547.8     328.6
``spd_ready`` clock to output                 670.8     429.2
``spd_data`` setup, hold                      -106.9,   -91.4,
                                              299.9     216.1
``res_data`` setup, hold                      -69.3,    -92.8,
                                              220.8     172.6
``scan_en`` setup, hold                       483.7,    234.0,
                                              298.9     199.4
============================================  ========  ========

4 Not Checked
=============

* The Liberty arcs were not compared with a flat timing of the netlist at
  the NPU's level, and no chip-level timing was run with them.
* ``VDD`` and ``VSS`` are plain input pins in both Liberty views, without
  a ``pg_pin`` group.
* The LEF's obstructions cover M1 to M9 whole; they were listed, not
  compared with the layout.
* The GDS holds no layout for the six macros, since the kit gives none, and
  the GDS was not run through DRC or LVS here (sign-off's ``drc`` and
  ``lvs`` passed on run 26's GDS, whose wires run 27 keeps).
* The SPEF's values were not compared with another extraction, and the
  SDC's budgets not with the specification, which sign-off's ``sdc`` check
  does.
* Run 27 has had only a partial sign-off run (``signoff.rst``).

5 Faulty Input
==============

``tests/cases/views_bad.def`` is a small outline with three pins and
``VDD``. ``views_bad.lef`` is its abstract with ``opd_valid`` removed, and
``views_bad.lib`` its timing model with ``opd_valid`` left without an arc.
The check fails on both:

::

  $ python3 scripts/check_views.py --def tests/cases/views_bad.def \
      --lef tests/cases/views_bad.lef --liberty bad=tests/cases/views_bad.lib \
      --only lef,liberty
  FAIL lef: 1 DEF pins missing, first opd_valid
  FAIL liberty bad: output opd_valid has no clock-to-output arc from clk
  CHECK views lef,liberty failures 2 FAIL

It exits with 1. The same two files with the pin and the arc restored
pass.

6 Run 32
========

Run 32's views were written from its final database (``README.rst``,
section 2) by the ``make signoff NUM_CORES=12 SIGNOFF_CORES=11
SIDE_CORES=2`` of commit 9dcc032, which runs ``make views NUM_CORES=2`` and
``make views-check`` beside the sign-off run. The sessions took the times
below.

=================  ========
Step               Time (s)
=================  ========
views, slow        242
views, fast        138
views, func        102
views, shift       107
views-check        225
=================  ========

``make views-check`` read back every view without a failure (``CHECK
views lef,gds,netlist,liberty failures 0 PASS``):

============  ===============================================================
View          Read back, and found
============  ===============================================================
LEF           macro ``nsu``, class BLOCK, 295.272 x 185.22 um as the DEF's
              die; 550 pins with the DEF's directions, uses, layers and
              rectangles; M4 147, M5 174, M6 89, M7 138 signal pins; VDD and
              VSS 18 M9 straps each
GDS           top cell ``nsu`` at (0, 0), 295.272 x 185.22 um; 550 of 550
              pins labelled over their pin shapes; the SRAM and register-file
              cells are empty (4 and 2 instances)
netlist       548 ports; 932,595 instances, each a DEF component of the same
              cell
SPEF          2,977 drivers unannotated, all driving no load; none partially
SDC           ``func``: clock 909 ps, setup +9.12 ps, hold +16.25 ps at SS;
              ``shift``: clock 10,000 ps, setup +5,030.03 ps, hold +16.25 ps
              at SS
Liberty       550 pins with the DEF's names and directions; every output has
              a clock-to-output arc from ``clk`` and every input a setup and
              a hold check, except ``res_col[0]`` and ``[1]``, which have no
              load in the netlist; at SS and FF
============  ===============================================================

Both SDC figures agree with sign-off's on the same database (``signoff.rst``,
section 1): setup +9.1 ps and hold +16.3 ps at SS in the functional mode,
and setup +5,030 ps in the shift mode, whose worst path now starts at
``scan_en``. The difference that section 3 records for run 27's shift SDC
does not appear here.

The Liberty figures that integration uses are listed below, in ps, as in
section 3. ``doc/integration.rst`` gives them for every port.

============================================  ========  ========
Figure                                        SS        FF
============================================  ========  ========
``clk`` clock tree path, min and max          346.0,    223.8,
                                              510.1     336.7
``opd_valid`` clock to output                 591.9     352.1
``opd_data`` clock to output                  559.0 to  337.7 to
                                              595.9     360.1
``spd_ready`` clock to output                 609.8     367.1
``spd_data`` setup, hold                      -164.4,   -139.6,
                                              342.3     229.2
``res_data`` setup, hold                      -222.9,   -164.2,
                                              323.4     223.7
``scan_en`` setup, hold                       428.3,    216.9,
                                              314.7     214.5
============================================  ========  ========

Against run 27's views the clock tree path is shorter by 36.5 ps at its
maximum at SS, the clock-to-output arcs lie closer together (the operand
outputs within 36.9 ps at SS, against 120.6 ps), and the worst setup and
hold of most inputs lie later, by up to 153.6 ps (``res_data``'s setup at
SS). ``rst_n``'s setup and ``res_valid``'s hold lie earlier, by 29.3 and
10.3 ps. The cause of each shift was not traced. The points of section 4 that were
not checked hold for run 32's views as well, except the last: run 32 has a
whole sign-off run.
