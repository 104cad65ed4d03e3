.. ===========================================================================
.. signoff.rst
.. Sign-off runs on the routed GDS of runs 22 to 27 and 32
.. ===========================================================================

=========
Sign-off
=========

1 Runs
======

Run 32: ``make signoff NUM_CORES=12 SIGNOFF_CORES=11 SIDE_CORES=2`` at
commit 9dcc032, over the build folder of run 32 (``README.rst``, section
2), rebuilt nothing, since no stage's inputs had changed, and ran
``signoff run signoff/nsu.toml -j 11 --record --out build/signoff/full``
on the final database and GDS of the RTL of commit 288c95d. The hand-off
views with their read-back (``views.rst``, section 6) and the own checks
ran beside it on two threads each. The run took 6,175 s and ended with
``SIGNOFF OPEN nsu (not signed off): 27 passed; open: mutants``. Every
check passed except ``mutants``, which stands open on its pending row, and
no pending row went stale. Its ``--record`` wrote the 19 figures that
``runs/signoff.csv`` now holds (setup +9.122 ps, hold +2.643 ps, 158.0 mW).
An earlier start of the same command on the same database, in the session
that built it, passed every check that it reached and ended with the
session before the ``routing`` check did; its ``clocks`` check failed only
on the pending row ``clocks``, which matched no miss and was removed
(commit dedd621).

===========  =======  ==========  =============================================
Check        Verdict  Time (s)    Run 32 gave
===========  =======  ==========  =============================================
size         PASS     45          174,974 logic cells against 300,000
bench        PASS     69          15 of 15
structure    PASS     93          7 of 7
design       PASS     115         14 of 14
coverage     PASS     159         98.2% of lines, 98.5% of branches
equiv        PASS     275         6 of 6
gatesim      PASS     510         24 of 24
lvs          PASS     642         7 of 7
mutants      OPEN     890         25 of 30 over all modules (2 others proved
                                  equivalent), the same five survivors;
                                  control logic 15 of 20, passed
drc          PASS     1,151       3 of 3, on 114 of the 570 windows; 52,932
                                  markers in 17 rules that stock blocks break
                                  too, not judged
power        PASS     1,257       3 of 3: 158.0 mW
grid         PASS     1,349       7 of 7
rtl          PASS     1,642       7 of 7; 4 of 68,986 compare points rest on
                                  20,000 random cycles
crossings    PASS     1,743       4 of 4
parasitics   PASS     2,906       3 of 3
electrical   PASS     2,906       13 of 13
slack        PASS     2,914       36 of 36
placement    PASS     2,915       4 of 4: 203,978 cells, 60.2%
corners      PASS     2,915       11 of 11
exceptions   PASS     5,181       3 of 3
constrained  PASS     5,182       19 of 19: 115,039 timed endpoints
clocks       PASS     5,182       10 of 10 (below)
sdc          PASS     5,182       20 of 20
macros       PASS     5,314       11 of 11
ir           PASS     5,550       2 of 2: VDD 2.66%, VSS 1.81%
routing      PASS     6,147       6 of 6: 847,773 um of wire, no router
                                  violation
goals        PASS     0           3 of 3
lock         PASS     0           2 of 2
frozen       N/A                  the configuration freezes nothing
rebuilt      N/A                  no view is listed
antenna      N/A                  the kit has no antenna rules
levels       N/A                  no hardened block
faults       N/A                  no fault is listed
record       N/A                  19 figures written, not compared
===========  =======  ==========  =============================================

The worst slacks in run 32's reports (``timing/MODE/CORNER``), in ps. In
the shift mode the worst setup path starts at ``scan_en``.

======  ======  ========  ======
Mode    Corner  Setup     Hold
======  ======  ========  ======
func    SS      +9.1      +16.3
func    TT      +123.3    +8.9
func    FF      +170.0    +2.6
shift   SS      +5,030.0  +16.3
shift   TT      +5,296.6  +8.9
shift   FF      +5,431.9  +2.6
======  ======  ========  ======

The ``clocks`` items on run 32, with the mean clock arrival at the port
registers and the port register farthest from it (588 port registers in
``func``; every register counts as a port register in ``shift``):

=============  ======  ========  ==========  =========================================
Mode, corner   Mean    Worst     Limit       Register
=============  ======  ========  ==========  =========================================
func, SS       447.3   +43.9     45.45       ``u_apply.capture_data[163]``, 491.1 ps
func, TT       342.8   +31.8     45.45       ``u_apply.capture_data[163]``
func, FF       283.1   +25.2     45.45       ``u_apply.capture_data[163]``
shift, SS      447.3   +65.0     500         ``u_ingress.g_queue[1].older_word[3]``
shift, TT      342.8   +51.4     500         ``u_apply.g_lane[0].u_lane.divisor_operand[15]``
shift, FF      283.1   +52.3     500         ``u_apply.g_lane[0].u_lane.divisor_operand[15]``
=============  ======  ========  ==========  =========================================

The clock slew at TT is 57.6 ps at most against 60 ps, at
``u_apply.g_lane[0].u_lane.scale_element[1]``, with no pin over; the tree
reaches 22,591 clock pins. Sign-off's skew figure over every register is
119.2 ps. The functional port skew at SS is 1.6 ps inside its limit.

``make checks NUM_CORES=2`` beside it passed every own check:

::

  CHECK latency rtl layer_norm 14 on 8/8 beats, rtl softmax 14 on 8/8 beats, 6_final layer_norm 14 on 8/8 beats, 6_final softmax 14 on 8/8 beats required 14 PASS
  CHECK fanout max 24 limit 24 at_limit 190 reset_set_aside 1 PASS
  CHECK power_ratio idle 3.2744 mW load 106.6457 mW ratio 3.1% limit 15% PASS
  CHECK utilization 60.2% aspect 1.601 limit 1.5..1.7 slvt 4.9% limit 35% PASS
  check_floorplan: all passed
  CHECK routing_layers nets above M7 0 PASS
  CHECK fourstate unknown cycles rtl 0/72, 6_final 0/72 limit 0 PASS
  CHECK scan_flush chains 16/16 lengths 1411..1412 flops 22585/22585 PASS

Run 26: ``make signoff NUM_CORES=10`` on a copy of run 25's clone at commit
8355603 rebuilt the third ECO round, finish, GDS and views
(``detailed_route.rst``, section 10.1) and ran ``signoff run
signoff/nsu.toml -j 10 --record --out build/signoff/full`` on them.
The run took 12,965 s and ended with ``SIGNOFF FAIL``: 22 checks passed;
``electrical`` and ``clocks`` failed on misses that had no pending row,
and ``slack`` only on its stale row, since every one of its items passed;
``mutants`` and ``size`` stood open on their rows. Its ``--record`` wrote
the 19 figures that ``runs/signoff.csv`` now holds (setup +5.716 ps, hold
+2.126 ps, 158.3 mW). The clone lies outside the project's working folder,
so ``lock`` compared nothing (N/A); ``signoff run signoff/nsu.toml --only
lock --out build/signoff/lock`` in the project's folder passed it, 2 of 2.

===========  =======  ==========  =============================================
Check        Verdict  Time (s)    Run 26 gave
===========  =======  ==========  =============================================
design       PASS     72          14 of 14
size         OPEN     91          174,430 logic cells against 150,000
bench        PASS     98          15 of 15
structure    PASS     152         7 of 7
coverage     PASS     202         3 of 3
equiv        PASS     404         6 of 6
crossings    PASS     619         2 of 2
gatesim      PASS     981         24 of 24
mutants      OPEN     1,441       25 of 30 over all modules, the same five
                                  survivors
rtl          PASS     1,696       6 of 6, with no pending row
drc          PASS     2,576       3 of 3, on 114 of the 570 windows; 53,928
                                  markers in 15 rules that stock blocks break
                                  too, not judged
placement    PASS     3,619       4 of 4
lvs          PASS     4,389       7 of 7
grid         PASS     4,936       7 of 7
power        PASS     5,873       3 of 3
electrical   FAIL     6,466       11 of 13: three pins of ``net40808``, a
                                  branch of the ``scan_en`` fanout tree, over
                                  Liberty's 320 ps slew limit at SS in both
                                  modes, worst ``fanout40459/A`` at 323.5 ps
parasitics   PASS     6,484       3 of 3
slack        FAIL     6,496       36 of 37: every setup, hold, gating and
                                  pulse-width item passes in both modes at SS,
                                  TT and FF; the pending row ``slack`` failed
                                  as stale and is removed
corners      PASS     6,500       11 of 11
macros       PASS     9,209       11 of 11
exceptions   PASS     11,668      3 of 3
constrained  PASS     11,669      19 of 19
clocks       FAIL     11,669      7 of 10: port skew at SS, TT and FF; at SS
                                  ``u_apply.capture_enable[14]`` is clocked
                                  at 597.9 ps against the mean arrival of
                                  471.6 ps (126.3 ps, at most 45.45), and 298
                                  of 589 port registers are over; 107.0 ps
                                  at TT, 96.0 ps at FF
sdc          PASS     11,670      20 of 20
ir           PASS     12,291      2 of 2: VDD 2.96%, VSS 1.99%
routing      PASS     12,928      6 of 6
goals        PASS     0           2 of 2
lock         N/A                  no lock folder beside the clone
frozen       N/A                  the configuration freezes nothing
rebuilt      N/A                  no view is listed
antenna      N/A                  the kit has no antenna rules
levels       N/A                  no hardened block
faults       N/A                  no fault is listed
record       N/A                  19 figures written, not compared
===========  =======  ==========  =============================================

The worst slacks in run 26's reports (``timing/MODE/CORNER``), in ps:

======  ======  ========  ======
Mode    Corner  Setup     Hold
======  ======  ========  ======
func    SS      +5.7      +13.1
func    TT      +129.9    +7.8
func    FF      +189.1    +2.1
shift   SS      +5,531.8  +13.1
shift   TT      +5,670.4  +7.8
shift   FF      +5,735.1  +2.1
======  ======  ========  ======

``make checks NUM_CORES=4`` ran beside the sign-off run on run 26's final
database, netlist, SPEF and DEF (log kept outside the repository), and
every own check passed:

::

  CHECK latency rtl layer_norm 14, rtl softmax 14, 6_final layer_norm 14, 6_final softmax 14 required 14 PASS
  CHECK fanout max 24 limit 24 PASS
  CHECK power_ratio idle 3.0271 mW load 107.3046 mW ratio 2.8% limit 15% PASS
  CHECK utilization 60.4% aspect 1.601 limit 1.5..1.7 slvt 4.1% limit 35% PASS
  check_floorplan: all passed
  CHECK routing_layers nets above M7 0 PASS
  CHECK fourstate unknown cycles rtl 0/72, 6_final 0/72 limit 0 PASS
  CHECK scan_flush chains 16/16 lengths 1390..1391 flops 22252/22252 PASS

The ``make signoff`` of run 26 runs the same checks again after its
sign-off run; that second pass had not ended when this record was
landed.

Run 27: ``make gds NUM_CORES=4`` on another copy at commit f1ee9dc, whose
third ECO round also swaps the driver of a net over its slew limit
(``detailed_route.rst``, section 10.2), then ``signoff run signoff/nsu.toml
--only electrical,slack -j 6 --out build/signoff/partial``, a partial run
and so no sign-off, in 3,791 s:

==========  =======  ==========  =============================================
Check       Verdict  Time (s)    Run 27 gave
==========  =======  ==========  =============================================
electrical  PASS     3,787       13 of 13
slack       FAIL     3,791       36 of 37: every real item passes, setup
                                 +5.716 ps at SS and hold +2.126 ps; the
                                 pending row ``slack`` failed as stale
==========  =======  ==========  =============================================

Run 25, remaining checks: ``signoff run signoff/nsu.toml --only
crossings,macros,grid,routing,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals,levels
-j 8 --out build/signoff/rest`` in run 25's clone, on the same layout as
the run below, judged the checks that its first run had not reached, in
12,929 s:

===========  =======  ==========  ============================================
Check        Verdict  Time (s)    Run 25 gave
===========  =======  ==========  ============================================
grid         PASS     2,850       7 of 7
lvs          PASS     3,024       7 of 7
power        PASS     3,351       3 of 3
crossings    PASS     4,199       2 of 2
macros       PASS     5,159       11 of 11
electrical   FAIL     5,893       11 of 13: the three slew misses of run 26
parasitics   PASS     5,901       3 of 3
slack        OPEN     5,909       33 of 36: setup -0.47 ps at SS on
                                  ``_326068_/ENA``; hold -2.53 ps at FF on
                                  ``spd_col[7]`` in both modes, 11 endpoints
corners      PASS     5,910       11 of 11
ir           PASS     9,124       2 of 2
exceptions   PASS     11,630      3 of 3
constrained  PASS     11,632      19 of 19
clocks       FAIL     11,633      7 of 10: port skew at SS, TT and FF;
                                  at SS ``u_apply.spd_ready`` is clocked at
                                  601.3 ps against the mean clock arrival
                                  of 471.6 ps (129.7 ps, at most 45.45), and
                                  298 of 589 port registers are over
sdc          PASS     11,634      20 of 20
routing      PASS     12,929      6 of 6
levels       N/A                  no hardened block
goals        ERROR    0           the goals are bench figures, and the bench
                                  was not among the checks run
===========  =======  ==========  ============================================

Run 25: ``make signoff NUM_CORES=10`` in the rebuild's own clone (commit
56116b8, whose flow files are those of 172a075) ran ``signoff run
signoff/nsu.toml -j 10 --record --out build/signoff/full`` on the GDS and
final database of run 25 (``README.rst``, section 4), after the hand-off
views for the slow and the fast corner. The run had not ended when this
record was landed; the verdicts below are those in its log by then, and
it recorded nothing yet. The clone lies outside the project's working
folder, so ``lock`` found no lock folder beside it and compared nothing
(N/A), where runs 22 and 23 passed it.

==========  =======  ==========  =============================================
Check       Verdict  Time (s)    Run 25 gave
==========  =======  ==========  =============================================
design      PASS     103         14 of 14
bench       PASS     134         15 of 15
size        OPEN     142         174,430 logic cells against 150,000
coverage    PASS     178         3 of 3
structure   PASS     229         7 of 7
equiv       PASS     722         6 of 6
gatesim     PASS     1,223       24 of 24, on this layout's final netlist
mutants     OPEN     1,430       25 of 30 over all modules, the same five
                                 survivors
rtl         FAIL     2,034       6 of 7: every register and macro input
                                 matches on the random runs, so the pending
                                 row ``rtl`` failed as stale and is removed
drc         PASS     2,780       3 of 3, on 114 of the 570 windows; 53,928
                                 markers in 15 rules that stock blocks break
                                 too, not judged
==========  =======  ==========  =============================================

The ``rtl`` check compared with ``scan_en`` at 0 and left the 16 scan
outputs out, as in earlier runs. Its pass is the first on a routed layout,
and comes from the synthesis that keeps the RTL register names and the
register copies named after their register (commit c2faffd).

Before its verdict, the run's timing report for ``func`` at FF
(``timing/func/FF`` of the run's folder) had 11 hold misses, all on
scratchpad inputs into the apply unit's capture registers: ``spd_col[7]``
to ``u_apply.capture_col[7]`` at -2.5 ps, ``spd_col[8]``, ``[11]``,
``[5]`` and ``[6]`` at -2.5 to -1.3 ps, and ``spd_valid`` into six
``u_apply.capture_enable`` registers at -1.7 to -0.8 ps. Setup at FF
passed with 189 ps. The flow's own timing, with both corners in one
session, had put the worst hold at +0.76 ps, so the third ECO round saw
none of these. The input delays count from a register's clock pin (266 ps
into the tree at FF on the worst path). The cause, found later on the
same database (``detailed_route.rst``, section 10.1), was the round's
reading of the constraints before the parasitics: the register nearest
the mean arrival was then picked on unextracted wires. The SS and TT
reports had not been written by the landing.

``make checks`` ran beside the sign-off run on the same final database,
netlist, SPEF and DEF (log kept outside the repository):

::

  CHECK latency rtl layer_norm 14, rtl softmax 14, 6_final layer_norm 14, 6_final softmax 14 required 14 PASS
  CHECK fanout max 24 limit 24 PASS
  CHECK power_ratio idle 3.0189 mW load 107.2923 mW ratio 2.8% limit 15% PASS
  CHECK utilization 60.4% aspect 1.601 limit 1.5..1.7 slvt 4.1% limit 35% PASS
  check_floorplan: all passed
  CHECK routing_layers nets above M7 0 PASS
  CHECK fourstate unknown cycles rtl 0/72, 6_final 0/72 limit 0 PASS
  CHECK scan_flush chains 16/16 lengths 1390..1391 flops 22252/22252 PASS

Every own check passed; ``make checks`` took 3,956 s on 4 threads.

Run 23: ``signoff run signoff/nsu.toml -D flow=build/flow_r23 -j 10
--record --out build/signoff/run23full`` ran on copies of run 23's final
database and GDS (``detailed_route.rst``, section 8: the ECO stage with
clock-tree and grid edits, the whole design routed again from its guides)
in 9,101 s and ended with ``SIGNOFF OPEN``: 24 checks passed, and
``mutants``, ``size``, ``rtl`` and ``slack`` stood open on their pending
rows. Its ``--record`` wrote the 19 figures that ``runs/signoff.csv`` now
holds. Beforehand the pending rows ``clocks`` and ``ir`` had been removed,
on the own estimates of section 8.4 of ``detailed_route.rst`` and of
section 4 below, and the ``slack`` row had been given the own timing
figures. An earlier run on the same layout (``--out build/signoff/run23``)
was stopped at a landing after 28 checks; its verdicts agree with this
run's.

Run 24: ``signoff run signoff/nsu.toml -j 10 --record --out
build/signoff/run24`` started on run 24's final database and GDS (run 23's
routed database with 4,710 threshold-flavour swaps, ``detailed_route.rst``,
section 9) and was stopped by the end of its session before its verdict, so
it recorded nothing and its report was not kept. The verdicts read from
its log before then: ``lock`` to ``drc``, ``placement``, ``parasitics``
and ``corners`` passed, ``mutants`` and ``rtl`` stood open on their rows,
and ``slack`` passed 32 of its 36 items. Setup passed at SS in both modes;
the four misses were hold in ``func`` and ``shift``, -0.9 ps at TT and
-3.6 ps at FF, the worst at the lane-3 scan input of section 9.2
of ``detailed_route.rst``. The other checks had not ended.

Run 22: ``signoff run signoff/nsu.toml -D flow=build/flow_r22 -j 6 --record
--out build/signoff/run22`` ran on run 22's final database and GDS, without
an ECO, in 9,161 s and ended with ``SIGNOFF FAIL``: 20 checks passed, ``ir``
and ``clocks`` failed, ``drc`` and ``lvs`` failed only on stale pending
rows, and ``mutants``, ``size``, ``rtl`` and ``slack`` stood open. Its
``--record`` wrote the 19 figures that ``runs/signoff.csv`` holds.

The lines below are the runs' own, from their logs
(``build/run23full_signoff.log``, ``build/run22_signoff.log``).

2 Checks
========

Every check of the configuration is listed with its verdict in run 23 and
in run 22; run 26's verdicts are in section 1. OPEN marks a failure that stands in ``signoff/pending``.

=============  ==========  ==========  ========================================
Check          Run 23      Run 22      Run 23 gave
=============  ==========  ==========  ========================================
lock           PASS        PASS        2 of 2
frozen         N/A         N/A         the configuration freezes nothing
rebuilt        N/A         N/A         no view is listed under ``[[rebuilt]]``
size           OPEN        OPEN        171,640 logic cells against 150,000
design         PASS        PASS        14 of 14
bench          PASS        PASS        15 of 15
antenna        N/A         N/A         the kit has no antenna rules
structure      PASS        PASS        7 of 7, two listed unread inputs
coverage       PASS        PASS        3 of 3
crossings      PASS        PASS        2 of 2
equiv          PASS        PASS        6 of 6, with ``scan_en`` = 0
gatesim        PASS        PASS        24 of 24
grid           PASS        PASS        7 of 7, with the new straps
mutants        OPEN        OPEN        25 of 30 over all modules
drc            PASS        FAIL (a)    3 of 3, on 114 of the 570 windows
lvs            PASS        FAIL (a)    7 of 7, metal and vias traced
rtl            OPEN        OPEN        4 of 6: 11,681 of 21,206 registers'
                                       next states and 610 of 848 macro
                                       inputs differ on random runs
electrical     PASS        PASS        13 of 13
parasitics     PASS        PASS        3 of 3
slack          OPEN        OPEN        31 of 36, section 3
corners        PASS        PASS        11 of 11
power          PASS        PASS        3 of 3
placement      PASS        PASS        4 of 4
macros         PASS        PASS        11 of 11
clocks         PASS        FAIL        10 of 10, section 3
sdc            PASS        PASS        20 of 20
constrained    PASS        PASS        19 of 19
exceptions     PASS        PASS        3 of 3
ir             PASS        FAIL        VDD 2.63%, VSS 1.81%, section 4
routing        PASS        PASS        6 of 6, no open, short or rule
                                       violation
levels         N/A         N/A         no macro is a hardened block
goals          PASS        PASS        2 of 2
faults         N/A         N/A         no fault is listed
record         N/A         N/A         figures written, not compared
=============  ==========  ==========  ========================================

(a) Run 22's layout was clean in both; each failed on a stale pending row
of run 21, since removed.

3 Timing
========

Slow (SS), typical (TT) and fast (FF) corners, clocks propagated,
extracted parasitics, the committed SDC. The hold misses are the same in
both modes.

======  ======  ===============  ==========  ================================
Mode    Corner  Worst slack      Endpoints   Path
                                 missing
======  ======  ===============  ==========  ================================
func    SS      setup -14.3 ps   79          ``u_reduce.u_segment.``
                (0.27 ns in                  ``issue_q[1]`` copy 7 to
                all)                         ``u_reduce.u_segment.u_first.``
                                             ``total_q[22]``
func    TT      hold -0.9 ps     1           ``u_apply.g_lane[0].u_lane.``
                                             ``result[4]`` to a scan input
                                             in lane 3
func    FF      hold -3.6 ps     2           the same path
shift   TT, FF  hold as func
======  ======  ===============  ==========  ================================

Run 22, without the ECO, had missed setup by 27.2 ps at 452 endpoints
(2.43 ns in all) and hold by 11.3 ps at FF (31 endpoints) and by 5.2 and
4.6 ps at SS and TT (``rst_n`` into its first synchronizer stage). The
ECO's repair had reached +5.0 ps on both before the design was routed
again; the worst setup paths are now carry chains of the FP32 adders in
the reduction and merge units (own timing, ``detailed_route.rst``,
section 8.4, which gave the same -14.32 ps).

The ``clocks`` check wants every register on a port path within 5% of the
period (45.5 ps) of the mean clock arrival, and a clock-pin slew of 60 ps
at most at TT. In run 22 the tree put 235 of the 587 port registers beyond
that at SS, the latest ``u_apply.opd_valid`` 79.6 ps after the mean, 67 at
TT (63.0 ps) and 1 at FF (54.1 ps), and one clock pin saw 62.3 ps of slew
at TT. In run 23 the check passed all 10 items: in both modes, every port
register within 45.5 ps of the mean arrival at SS, TT and FF, and no clock
pin above 60 ps of slew at TT. Its figures give a port skew of 34.6 ps
and a clock latency of 489 ps; the own estimate of section 8.4 of
``detailed_route.rst`` had put the registers on port paths between -16.4
and +34.0 ps of the mean at SS and between -15.0 and +25.7 ps at FF.

4 Power and IR drop
===================

Sign-off's power is taken on the sustained workload's full-load window
(1,109 to 3,862 ns of the bench run, mode ``func``, typical corner, every
pin annotated). Run 22 gave 155.2 mW: clock network 25.2, registers 31.7,
logic 47.6, macros 50.7 (from the limits), leakage 1.0. Run 23 gave
155.2 mW with the same split to within 0.1 mW.

The static drop, with the macros' power from the specification's limits,
was 3.41% on VDD (23.9 mV) and 3.08% on VSS (21.6 mV) in run 22, both
worst at the register file ``u_final.u_macro`` near the north edge, which
the core's M5 straps crossed with one strap of each supply. With the ECO
stage's straps over both register files (``power_grid.rst``, section 4),
run 23 passed: 2.63% (18.4 mV) on VDD, worst at the clock buffer
``macro_clock_buffer_4`` beside ``u_final.u_macro`` (181.5, 182.3 um), and
1.81% (12.7 mV) on VSS, worst at ``u_final.u_macro`` (175.0, 167.1 um).
In the VDD half's log the register files read 15.0 mV
(``u_final.u_macro``, 2.15%) and 12.5 mV (``u_running.u_macro``, 1.78%).

Before the run, an own analysis (``analyze_power_grid`` from the top
straps at the slow corner, 0.63 V, a uniform activity of 0.2 and the
limits' macro powers; not sign-off's check) of run 22's routed database
with and without the new straps had given 26.1 and 18.5 mV of worst VDD
drop, and 23.9 and 14.0 mV on VSS.

5 Own checks
============

``make checks`` ran on run 23's final database, netlist, SPEF and DEF
beside the sign-off run (``build/flow/logs/checks.log``):

::

  CHECK latency rtl layer_norm 14, rtl softmax 14, 6_final layer_norm 14, 6_final softmax 14 required 14 PASS
  CHECK fanout max 24 limit 24 PASS
  CHECK power_ratio idle 2.9733 mW load 104.2203 mW ratio 2.9% limit 15% PASS
  CHECK utilization 59.3% aspect 1.601 limit 1.5..1.7 slvt 2.1% limit 35% PASS
  check_floorplan: all passed
  CHECK routing_layers nets above M7 0 PASS
  CHECK fourstate unknown cycles rtl 0/72, 6_final 0/72 limit 0 PASS
  CHECK scan_flush chains 16/16 lengths 1352..1353 flops 21646/21646 PASS

The hand-off views (``make views``) were written for run 22's database
(``build/flow_r22/views``), one corner a session; they were not written
again for run 23.

6 Not run
=========

``make signoff`` from a clean checkout (run 25) took over nine hours
of the flow's stages before its sign-off run, with the ECO's routing from
the guides alone at 3 h 35 min, and its sign-off run did not end inside
the session that started it. The remaining sign-off checks (among them
``slack``, ``clocks``, ``lvs``, ``ir``, ``power`` and ``routing``) had
given no verdict on run 25 when this record was landed, and the run
recorded no figures.
