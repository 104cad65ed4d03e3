.. ===========================================================================
.. signoff.rst
.. Full sign-off run on the routed GDS of run 22
.. ===========================================================================

=========
Sign-off
=========

1 Run
=====

``signoff run signoff/nsu.toml -D flow=build/flow_r22 -j 6 --record
--out build/signoff/run22`` ran on run 22's final database and GDS
(``detailed_route.rst``, sections 6 and 7): the frozen RTL of commit
f5d1159, detailed routing ended with no violation, no timing ECO. The
final database was written from ``5_2_route.odb`` into the build folder
``build/flow_r22``, which the configuration's ``flow`` variable selects.
The run started at 22:14 and ran beside the ECO attempts and the own
checks. It ended at 00:47 after 9,161 s with ``SIGNOFF FAIL``: 20 checks
passed, ``ir``, ``drc``, ``lvs`` and ``clocks`` failed, and ``mutants``,
``size``, ``rtl`` and ``slack`` stood open. ``--record`` wrote 19 figures
to ``runs/signoff.csv``.

The lines below are the run's own, from its log
(``build/run22_signoff.log``). Run 21's partial run, on a database that
the router had left after one iteration, had failed ``drc`` and ``lvs``;
both are clean here.

2 Checks
========

Every check of the configuration is listed with its verdict. OPEN marks a
failure that stands in ``signoff/pending``.

=============  ========  ==================================================
Check          Verdict   What it gave
=============  ========  ==================================================
lock           PASS      2 of 2
frozen         N/A       the configuration freezes nothing
rebuilt        N/A       no view is listed under ``[[rebuilt]]``
size           OPEN      1 of 2: 171,640 logic cells against 150,000
design         PASS      14 of 14
bench          PASS      15 of 15 (92 s)
antenna        N/A       the kit has no antenna rules
structure      PASS      7 of 7, with the two listed unread inputs
coverage       PASS      3 of 3
placement      PASS      4 of 4
crossings      PASS      2 of 2
equiv          PASS      6 of 6: final netlist equal to the synthesized
                         one, with ``scan_en`` = 0
gatesim        PASS      24 of 24
lvs            FAIL      7 of 8: the traced GDS is clean; the one failure
                         is the stale pending row of run 21, since removed
grid           PASS      7 of 7
rtl            OPEN      4 of 6: 11,681 of 21,204 registers' next states
                         and 610 of 848 macro inputs differ on random runs,
                         from 1,018 RTL and 1,080 netlist registers without
                         a partner
drc            FAIL      3 of 4: clean on the 114 of 570 windows that the
                         deck ran on; the one failure is the stale pending
                         row of run 21, since removed
mutants        OPEN      1 of 2: 25 of 30 caught over all modules
macros         PASS      11 of 11
electrical     PASS      13 of 13
parasitics     PASS      3 of 3
slack          OPEN      29 of 36: setup and hold, section 3
corners        PASS      11 of 11
power          PASS      3 of 3
clocks         FAIL      5 of 10: port registers' clock arrival and one
                         clock pin's slew, section 3
sdc            PASS      20 of 20
constrained    PASS      19 of 19
exceptions     PASS      3 of 3
ir             FAIL      0 of 2: static drop 3.41% on VDD and 3.08% on VSS
                         against 3%, section 4
routing        PASS      6 of 6: no open, short or rule violation, no net
                         above M7; 820,965 um of wire, 1,832,746 vias
levels         N/A       no macro is a hardened block
goals          PASS      2 of 2: 4.4004 and 8.8009 G elements/s
faults         N/A       no fault is listed
record         N/A       19 figures written to ``runs/signoff.csv``
=============  ========  ==================================================

``clocks`` and ``ir`` were first reached in this run, so no pending row
named them when it started; they are listed now, as are the new figures
of ``rtl`` and ``slack``.

3 Timing
========

Slow (SS), typical (TT) and fast (FF) corners, clocks propagated,
extracted parasitics, the committed SDC. The hold misses are the same in
both modes.

======  ======  ===============  ==========  ================================
Mode    Corner  Worst slack      Endpoints   Path
                                 missing
======  ======  ===============  ==========  ================================
func    SS      setup -27.2 ps   452         ``u_ingress.beat_data[39]`` to
                (2.43 ns in                  ``u_reduce.beat_max_q[9]``
                all)
func    SS      hold -5.2 ps     1           ``rst_n`` to ``rst_n_q``
func    TT      hold -4.6 ps     3           ``rst_n`` to ``rst_n_q``
func    FF      hold -11.3 ps    31          ``u_ingress.g_queue[3].``
                                             ``kept_address[1]`` to a scan
                                             input of a register copy
shift   SS      setup +5,554 ps  0
shift   SS, TT  hold as func
        and FF
======  ======  ===============  ==========  ================================

The ECO stage's repair took the same database to +5.02 ps of setup and
+5.07 ps of hold on its own parasitics, but its router was stopped for
lack of memory each time (``detailed_route.rst``, section 7).

The ``clocks`` check wants every register on a port path within 5% of the
period (45.5 ps) of the mean clock arrival. The tree puts 235 of the 587
port registers beyond that at SS, the latest ``u_apply.opd_valid`` at
570 ps against a mean of 491 ps (79.6 ps), 67 at TT (63.0 ps) and 1 at FF
(54.1 ps). The tree was built with no latency target for these registers.
One clock pin (``u_apply.g_lane[0].u_lane.output_load``) sees 62.3 ps of
slew at TT against 60 ps.

4 Power and IR drop
===================

Sign-off's power on the sustained workload's full-load window (1,109 to
3,862 ns of the bench run, mode ``func``, typical corner, every pin
annotated) is listed below.

==========================  ========
Group                       mW
==========================  ========
clock network               25.2
registers                   31.7
logic                       47.6
macros                      50.7
total                       155.2
==========================  ========

Leakage is 1.0 mW of the total. The own check of idle against full-load
standard-cell power (section 5) stays at 2.9%.

The static drop, with the macros' power from the specification's limits,
was 3.41% on VDD (23.9 mV) and 3.08% on VSS (21.6 mV), both worst at the
register file ``u_final.u_macro`` near the top edge (175.0, 167.5 um),
against 3%. The grid over that macro has not been examined yet.

5 Own checks
============

``make checks BUILD=build/flow_r22`` ran on the same final database,
netlist, SPEF and DEF beside the sign-off run
(``build/flow_r22/logs/checks.log``):

::

  CHECK latency rtl layer_norm 14, rtl softmax 14, 6_final layer_norm 14, 6_final softmax 14 required 14 PASS
  CHECK fanout max 24 limit 24 PASS
  CHECK power_ratio idle 3.0421 mW load 104.2226 mW ratio 2.9% limit 15% PASS
  CHECK utilization 59.3% aspect 1.601 limit 1.5..1.7 slvt 1.9% limit 35% PASS
  check_floorplan: all passed
  CHECK routing_layers nets above M7 0 PASS
  CHECK fourstate unknown cycles rtl 0/72, 6_final 0/72 limit 0 PASS
  CHECK scan_flush chains 16/16 lengths 1352..1353 flops 21646/21646 PASS

``make views BUILD=build/flow_r22`` wrote the hand-off views of the same
database, one corner a session: GDS, LEF abstract, netlist, SPEF, SDC, and
Liberty for the slow and the fast corner (``build/flow_r22/views``).

6 Not run
=========

``make signoff`` has not been run from a clean checkout: the flow from
synthesis to a converged route takes about five hours on this machine,
and sign-off about two more, which did not fit beside this run. The ECO
stage has not yet written a database.
