.. ===========================================================================
.. signoff.rst
.. First full sign-off run, on the routed GDS of run 21
.. ===========================================================================

===============
First sign-off
===============

1 Run
=====

``signoff run signoff/nsu.toml -j 12 --record`` ran on run 21's final
database and GDS (``runs/detailed_route.rst``): the frozen RTL of commit
f5d1159, detailed routing stopped after its first iteration with 41,238
router violations, no timing ECO. It started at 18:35 and was still
running when this record was written; the lines below are the checks that
had ended, as the run printed them (``build/flow/logs/signoff.log``), and
the timing figures are read from its per-mode reports
(``build/signoff/nsu/timing/MODE/CORNER/*.rpt``) before the run judged
them. ``runs/signoff.csv`` is written by ``--record`` at the end of the run
and is committed only if the run ended before the landing.

2 Checks that ended
===================

=============  ========  ==================================================
Check          Verdict   What it gave
=============  ========  ==================================================
lock           PASS      2 of 2
design         PASS      14 of 14
bench          PASS      15 of 15 (82 s)
coverage       PASS      3 of 3
mutants        OPEN      1 of 2: 25 of 30 over all modules (pending)
size           OPEN      1 of 2: logic cells over 1.5 times the plan
                         (pending)
gatesim        PASS      24 of 24: bench on the synthesized and the final
                         netlist, from three random starts and all ones
equiv          PASS      6 of 6: final netlist equal to the synthesized
                         one, with ``scan_en`` = 0
rtl            FAIL      4 of 6: 11,681 of 21,204 registers' next states
                         and 610 of 848 macro inputs differ from the RTL
                         on random runs; 1,018 RTL registers and 1,080
                         netlist registers found no partner
structure      FAIL      5 of 6: ``res_col[0]`` and ``res_col[1]`` unread
crossings      PASS      2 of 2
placement      PASS      4 of 4
grid           PASS      7 of 7
antenna        N/A       the kit has no antenna rules
drc            FAIL      3 of 16 rules clean on 114 of the die's 570
                         windows (M2 to M6 spacing, M4 bends, V3 to V5
                         spacing, a V4 width): 198 markers in the 12
                         rules printed, one more rule in report.json
macros         PASS      11 of 11
lvs            FAIL      6 of 7: 3,300 shorts in the traced GDS, VDD to
                         VSS among them (metal and vias traced to the
                         cells' pins; the kit has no LVS deck)
=============  ========  ==================================================

``structure``: the specification's section 2.1 ignores ``res_col[1:0]``,
since a beat starts at a column that is a multiple of four. The entry
under ``[[allow]]`` in ``signoff/nsu.toml`` was added after this run, and
``signoff run signoff/nsu.toml --only structure`` then passed (7 of 7, two
listed unread inputs).

``rtl``: the final netlist is proved equal to the synthesized one
(``equiv``), and the bench passes on both netlists (``gatesim``), so the
misses come from the comparison with the RTL. The registers without a
partner carry Yosys's anonymous names (``_322195_``), the register copies
of ``flow/replicate.tcl`` (``_copy1`` and on) or ``_inverted``; sign-off's
help names flip-flops that keep their names in synthesis as the remedy.
That has not been tried, and it needs a new synthesis and layout.

``drc``: the markers lie where the router left its violations after one
iteration; the deck ran on a fifth of the windows, so the whole die has
more.

3 Timing, read from the reports
===============================

Slow corner (SS, maximum RC) and fast corner (FF, minimum RC), clocks
propagated, extracted parasitics, the committed SDC:

======  ======  ===============  =============================================
Mode    Corner  Worst slack      Path
======  ======  ===============  =============================================
func    SS      setup -25.4 ps   ``u_ingress.beat_data[40]`` to
                                 ``u_reduce.beat_max_q[9]``
func    SS      hold -4.4 ps
func    FF      hold -9.0 ps     ``u_ingress.g_queue[3].kept_address[1]``
                                 to ``u_ingress.g_queue[1].older_pending``
                                 (a register copy)
shift   SS      setup +5,549 ps
shift   SS      hold -4.4 ps
======  ======  ===============  =============================================

Setup at the slow corner came out 25.7 ps better than the global-route
estimate of -51.1 ps. The worst slew at the slow corner was 277 ps against
a limit of 320 ps. The ECO stage, which repairs setup and hold on extracted
parasitics, did not run on this database.

4 Own checks
============

``make checks`` ran on the same final database, netlist, SPEF and DEF
beside the sign-off run (``build/flow/logs/checks.log``):

::

  CHECK latency rtl layer_norm 14, rtl softmax 14, 6_final layer_norm 14, 6_final softmax 14 required 14 PASS
  CHECK fanout max 24 limit 24 PASS
  CHECK power_ratio idle 3.0427 mW load 104.3635 mW ratio 2.9% limit 15% PASS
  CHECK utilization 59.3% aspect 1.601 limit 1.5..1.7 slvt 1.9% limit 35% PASS
  check_floorplan: all passed
  CHECK routing_layers nets above M7 0 PASS
  CHECK fourstate unknown cycles rtl 0/72, 6_final 0/72 limit 0 PASS
  CHECK scan_flush chains 16/16 lengths 1352..1353 flops 21646/21646 PASS

``make views`` wrote the hand-off views of the same database, one corner a
session: GDS, LEF abstract, netlist, SPEF, SDC, and Liberty for the slow
and the fast corner (``build/flow/views``).
