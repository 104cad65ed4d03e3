.. ===========================================================================
.. detailed_route.rst
.. Runs 21 to 24: the committed flow from the clock tree to a routed GDS
.. ===========================================================================

=================
Detailed routing
=================

1 Run
=====

Run 21 is the committed flow on the build folder of run 19 (the fixed
floorplan, detailed placement and the clock tree of frozen commit f5d1159),
from the clock tree's repair on, with 8 threads unless a step says
otherwise. Figures are the stage logs' own: setup at the slow corner in
``func`` with ``scan_en`` held low, hold over both corners with ``scan_en``
free.

===========================  ========  ===============  ========  ==================================
Stage                        Time (s)  Setup WNS / TNS  Hold      Notes
===========================  ========  ===============  ========  ==================================
clock-tree repair            2,047     -30.62 ps /      +7.03 ps  placement parasitics; 7,097 hold
                                       -0.095 ns                  buffers; 31,798 um2, 59%
global route                 1,965     -51.10 ps /      +9.58 ps  global-route parasitics
                                       -70.2 ns                   (estimate); no overflow
detailed route, attempt 1    (killed)                             8 threads; killed by the
                                                                  kernel at 70% of iteration 0
                                                                  (49 GB resident)
detailed route, attempt 2    stopped                              8 threads, 40 GB of swap added;
                                                                  iteration 0 in 38 min with
                                                                  41,238 violations, 47.8 GB peak
detailed route, attempt 3    4,385     (no database)              12 threads, iterations 0 and 1
                                                                  (NSU_ROUTE_END_ITER=1); 11,716
                                                                  violations at 80% of iteration
                                                                  1; failed on its last line
detailed route, attempt 4    1,668                                14 threads, iteration 0 alone
                                                                  (NSU_ROUTE_END_ITER=0); 41,238
                                                                  violations, 47.8 GB peak
===========================  ========  ===============  ========  ==================================

2 Memory
========

The router's memory grows with the share of the first iteration done, not
with its threads: at 60% of iteration 0 it held 42 GB with 12 threads
(run 20) and 41.5 GB with 8 (run 21). The machine has 47 GB. The first
attempt was killed by the kernel's out-of-memory handler at 49 GB. A
40 GB swap file on the build disk, outside the repository, let the second
attempt finish iteration 0 with up to 3.7 GB swapped out.

At iteration 0's pace (38 min) and 41,238 violations, the router would not
have converged before the session's end, and it writes no database until it
stops. The second attempt was stopped 5 minutes into iteration 1.

The third was bounded by ``NSU_ROUTE_END_ITER=1``, which the router reads
as its last iteration's number, so it ran iterations 0 and 1 (27.6 and 36
minutes, up to 20 GB swapped out in the second). The stage's script was
edited while the run went on, to correct that message. OpenROAD reads its
script as it runs, so the run resumed at the old offset inside the last
line and stopped with ``invalid command name "db"`` before ``write_db``:
no database was written. A stage script is not to be edited while it runs.

The fourth ran iteration 0 alone, so that the rest of the flow and
sign-off could run on a routed database in the session. Its violations
stay in the database, the GDS and the sign-off figures.

3 Clock-gate enables
====================

After the tree's repair the four worst setup endpoints were gating checks
of the ingress column clock gates (``_322110_``, ``_322126_``, ``_322100_``,
``_322124_``, -30.6 to -18.1 ps). Their enables come through about twenty
gates from the ingress control registers across the block, with one wire of
about 100 ps, to gates that sit beside the clock pin and get the clock
185 ps before the launching register.

``flow/gate_skew.tcl`` delays such a gate's clock with a BUFx4 on its clock
pin alone, while the registers behind the gate keep the added delay and
the margin in the paths they launch. Tried on run 21's tree-repair
database with placement parasitics (not in a run of the flow): one buffer
added about 24 ps, ``_322110_`` went from -30.6 to -6.5 ps and was then
held back because its registers launched with only 22 ps, and the worst
setup slack of the block went to -6.48 ps with a TNS of -11.3 ps. The new
``eco`` stage (``flow/eco.tcl``) applies it on the routed database before
timing repair. Run 21 did not reach that stage.

4 Violations
============

The router's reports (``build/flow/reports/detail_route_drc.rpt*``) after
iteration 0 (attempt 4, the database that the rest of run 21 used) and
after iteration 1 (attempt 3, whose report was written before its failure),
by kind and by layer. The report lists each marker once per net involved,
and caps a kind at 10,000 entries.

==========================  ===============  ===============
Kind                        After iter. 0    After iter. 1
==========================  ===============  ===============
end-of-line keep-out        10,000 (capped)  1,555
recheck                     10,000 (capped)  998
metal spacing               3,884            940
short                       5,087            349
end-of-line spacing         2,781            318
cut spacing table           483              90
cut short                   168              6
on M2 / M3 / M4             22,067 / 7,512   2,357 / 1,451
                            / 1,570          / 250
==========================  ===============  ===============

The router's own count was 41,238 after iteration 0. Iteration 1 cut the
entries of its report by a factor of about ten, mostly on M2 and M3 beside
the cells' pins, so the router looked on course to converge within a few
more iterations; that was not run.

5 Finish and GDS
================

``flow/finish.tcl`` ran on attempt 4's database (``NSU_INPUT``, since the
ECO stage was not run). Its first run stopped at once: the placer fills
beside each threshold voltage with fillers of that flavour, and only the
LVT fillers were given (``DPL-0050 No fillers found for SLVTN``). With the
SLVT fillers added it placed 738,855 fillers and wrote the final database,
DEF, netlist and SPEF in 330 s. ``make gds`` streamed the 278 MB GDS in
35 s; the macros' cells are empty, as their kit views have no layout.

``detailed_route.png`` is that GDS drawn by ``scripts/routed_png.py``,
with M2 to M7 shown: the M5 and M6 supply straps make the grid, and the
dense patches are the wiring at the SRAM pairs on the south edge and at
the register file.

6 Run 22: routing to the end
============================

Run 22 is the committed detailed-route stage (commit 5a2ff57) on run 21's
global route, with no iteration bound, 14 threads and the 40 GB swap file.
Only a trial of the ECO stage's repair ran beside it for 41 minutes, which
pushed up to 20 GB into swap. The router ended clean after seven
iterations in 1 h 44 min (6,686 s for the stage), with a peak of 46.7 GB.

=========  ========================  ==========  ==========
Iteration  Kind                      Time        Violations
=========  ========================  ==========  ==========
0          first                     30 min 43   41,238
1          optimization              40 min 35   4,256
2          optimization              18 min 44   2,645
3          optimization              8 min 16    55
4          guides tiles              1 min 30    5
5          guides tiles              0 min 20    5
6          stubborn tiles            3 min 43    0
=========  ========================  ==========  ==========

The violations after iteration 2 were spread over the die, 1,392 of the
report's entries on M2 and 905 on M3, mostly end-of-line keep-out and
metal spacing beside the cells' pins. No antenna violation was found, as
the kit has no antenna rules. The finish stage then placed the fillers and
wrote the final database from ``5_2_route.odb`` (``NSU_INPUT``) in 396 s,
in the build folder ``build/flow_r22``, and ``make gds`` streamed the
270 MB GDS in 36 s. ``detailed_route.png`` showed that GDS until run 23
(section 8).

The extraction of the routed database gave a setup slack of -27.25 ps
(TNS -2.42 ns, 896 endpoints) at the slow corner and a hold slack of
-11.28 ps, against -51.1 ps estimated at global route.

7 Run 22: timing ECO
====================

The ECO stage (``make eco``, commit 7debcd9) ran three times on run 22's
routed database. Its repair reads the extracted parasitics of both corners
and ended the same way each time:

=============================  ==============  ==============
Figure                         Before repair   After repair
=============================  ==============  ==============
setup WNS, SS                  -27.25 ps       +5.02 ps
setup endpoints below 0        896             0
hold WNS, both corners         -11.28 ps       +5.07 ps
clock-gate buffers             0               2
cells resized                  0               798 (630 VT swaps)
hold buffers added             0               111
nets to route again            0               984
=============================  ==============  ==============

The slack after repair counts the routed parasitics of the nets that kept
their wires and wire-load estimates for the nets that the repair made, so
it is the repair's own figure, not a routed one. The detailed placer moved
no cell by more than 4.8 um.

Each time, the kernel's out-of-memory handler stopped the stage in the
router's first iteration (at 10% to 20%), before it wrote a database. The
session holds the repair's timing data (about 10 GB resident before the
router started) besides the router's own 40 GB or more, and each attempt
ran beside a part of the sign-off run of ``signoff.rst``: its mutants, then
its timing checks, then its main process with 15 GB in swap. The kernel
logged the stage at 38 to 41 GB resident and a virtual size of 60 to
67 GB when it was stopped. Run 22 therefore has no ECO database, and
sign-off judged the database without the ECO. The stage needs the machine
to itself, or its router in a session of its own.

An earlier trial of the repair alone (a copy of the stage that stopped
before the router) on the iteration-0 database of run 21 had stopped in
``repair_design`` with RSZ-0089, since no wire RC was set. The stage now
loads the kit's wire RC first. It keeps the wires of nets whose cells only
changed threshold flavour, since the flavours share their layout. A router
stop on a pin without access point (DRT-1231) frees the named cell's nets,
and the router runs again.

8 Run 23: ECO with clock-tree and grid edits
=============================================

Run 23 is the committed ECO stage (``make eco``) on run 22's routed
database. The stage now has two sessions. ``flow/eco.tcl`` reads the
routed database and its extracted parasitics, sources the scripts that
``ECO_EDITS`` in the Makefile names, repairs timing, takes the wires off
the nets whose pins changed or moved, and writes ``5_3_eco_repair.odb``
with the incremental global route of those nets. ``flow/eco_route.tcl``
then routes in a session that holds no timing data.

8.1 Edits
---------

``flow/clock_skew.tcl`` looks for chains of delay buffers in the clock
tree (runs of buffers, each the only load of the one before) and shortens
a chain whose registers below reach their clock pins on average more than
20 ps after the mean arrival, by as many buffers as bring that mean
nearest to the mean arrival, while none of them comes more than 30 ps
ahead of it. On run 22's tree, at the slow corner with the derates of the
constraints (mean arrival 526.9 ps), it found 14 chains of three buffers or
more and bypassed 8 buffers in 5 of them:

=============================================  ========  =====================  ================
Chain (buffers)                                Bypassed  Registers below (ps)   Expected after
=============================================  ========  =====================  ================
``delaybuf_94`` to ``clkbuf_0_clk_regs`` (14)  2         319, +29.1 to +86.9    -26.6 to +31.2
``delaybuf_70`` to ``delaybuf_80`` (11)        2         84, +44.3 to +51.0     -10.2 to -3.5
``delaybuf_62`` to ``delaybuf_68`` (7)         1         168, +25.0 to +30.2    -1.5 to +3.6
``delaybuf_41`` to ``delaybuf_47`` (7)         1         251, -2.2 to +51.0     -28.2 to +25.0
``delaybuf_29`` to ``delaybuf_36`` (8)         2         356, +43.1 to +68.3    -10.5 to +14.6
=============================================  ========  =====================  ================

The first holds the operand and result handshake registers, the last the
scratchpad capture registers, which sign-off had found up to 79.6 ps after
the mean arrival at SS in run 22. Three chains whose earliest register
would have come more than 30 ps ahead were left. The clock pin of
``u_apply.g_lane[0].u_lane.output_load``, at 67.7 ps of slew at SS on a
net of the tree's fourth level, moved to the net of the nearest leaf buffer
that shared that net, 4.9 um away. The registers' clock arrivals then
spanned -54.1 to +77.6 ps around the mean, without the wires of the edited
nets.

``flow/macro_grid.tcl`` adds M5 straps of the core's width over each
register file, 1.08 um apart from the core's straps, joined to every M4
supply strip below and every M6 strap above by the via arrays that pdngen
gave the core's straps: 13 straps over ``u_final.u_macro`` and 12 over
``u_running.u_macro``. Twelve signal nets had M5 wire where the straps lie
and lost their wires. In an own static analysis (not sign-off's:
``analyze_power_grid`` from the top straps at the slow corner, 0.63 V, a
uniform activity of 0.2 and the limits' macro powers), the worst VDD drop
fell from 26.1 to 18.5 mV and moved from the register file, where it fell
to 16.3 mV, to the standard cells beside it at (181.5, 182.3); VSS fell
from 23.9 to 14.0 mV.

8.2 Repair
----------

The edits left setup at -39.30 ps and hold at -23.16 ps, with the edited
nets timed without wire parasitics. ``flow/gate_skew.tcl`` now adds clock
delay to a clock gate only while its registers stay within 25 ps after the
mean arrival. A first trial without that bound put one or two buffers on
the clocks of the scratchpad capture gates, whose enables come from
``spd_valid`` and missed the gating check by up to 39 ps once their clock
came earlier, and so put the capture registers back to about 50 ps after
the mean; that trial was stopped after its repair. In run 23 the gates
took 11 buffers, and the repair then fixed the remaining enable paths
itself:

=============================  ==============  ==============
Figure                         Before repair   After repair
=============================  ==============  ==============
setup WNS, SS                  -39.30 ps       +5.02 ps
setup endpoints below 0        893             0
hold WNS, both corners         -23.16 ps       +5.02 ps
hold endpoints below 0         208             0
clock-gate buffers             0               11
cells resized                  0               734 (594 VT swaps)
hold buffers added             0               305
new or resized cells           0               1,037
nets routed again              0               1,252
=============================  ==============  ==============

The detailed placer moved no cell by more than 11.7 um. The slacks after
repair count wire parasitics only on the nets that kept their wires.

8.3 Routing
-----------

The first router session (on 13 threads, then on 8) started on the
repaired database with the wires of every untouched net in place and 2,774
nets to route. Its first iteration grew by about 2 GB of memory every
30 s: 48 GB resident at a fifth of the die, with the machine swapping
(``kswapd`` at full load, the router at half a core), so it was stopped
each time. ``flow/eco_route.tcl`` therefore takes the wires off every
signal net (197,601) and routes the whole design from its guides: those
of the first global route, and the incremental global route's for the
nets that the ECO changed. Every one of the 200,375 nets had a guide. On
14 threads it ran like run 22's routing:

=========  ==========  ==========
Iteration  Time        Violations
=========  ==========  ==========
0          25 min 20   41,130
1          38 min 57   4,448
2          18 min 27   2,580
3          8 min 31    45
4          1 min 8     3
5          0 min 11    2
6          0 min 3     2
7          0 min 27    0
=========  ==========  ==========

The router's part took 1 h 33 min, the stage 6,101 s, with a peak of
47.8 GB (22 GB of it in swap); the antenna check found nothing. The
result has 822,060 um of wire and 1,835,298 vias (run 22: 820,964 um and
1,832,746).

8.4 Finish and own timing
-------------------------

``make gds`` then placed 738,024 fillers and wrote the final database,
DEF, netlist and SPEF in 450 s, and streamed the GDS in 43 s.
``detailed_route.png`` showed this GDS until run 25, whose GDS it now
shows (``README.rst``, section 4); in both the denser M5 straps show over
the register file on the north edge.

An own timing run in OpenSTA on the final netlist and SPEF, one corner a
session with the constraints of the ``func`` mode, gave a setup slack of
-14.32 ps (TNS 0.27 ns) at SS and hold slacks of +4.59 ps at SS and
-3.64 ps at FF. Routing all nets again from the guides thus cost the
repair's margin of 5 ps and about 19 ps more on the worst path; the ECO's
own figures had counted no wire on the nets that it changed. The same runs
put the 554 registers on port paths (found from the ports' fan-in and
fan-out, ``rst_n`` and the scan ports aside) between -16.4 and +34.0 ps
of the mean clock arrival at SS (run 22: up to +79.6 ps in sign-off) and
between -15.0 and +25.7 ps at FF, and the worst register clock-pin slew
at 61.0 ps at SS, on ``u_ingress.g_queue[0].kept_pending``. These are
estimates for the pending list; sign-off's figures are in ``signoff.rst``.

9 Run 24: flavour swaps on the routed database
===============================================

Run 24 is the second ECO round (``make eco2``) on run 23's routed
database. Its setup repair may only swap threshold flavours, whose layouts
are the same, so every pin and wire stays where it was and nothing is
routed again.

9.1 Why the wires stay
----------------------

Run 23's own figures had fallen from +5.0 ps after the repair to -14.3 ps
once every net was routed again from the guides. Between run 22's routing
and run 23's, the extracted capacitance of the nets above the median moved
by -12.3% to +12.5% (10th to 90th percentile, about 100,000 nets), which
on paths of some 35 cells explains a loss of that size on the worst of a
few thousand endpoints near the margin. Three trials of this session went
the other way first and were stopped:

==================================================  ==========================================
Trial                                               Result
==================================================  ==========================================
repair with every move on run 23's routed database  stopped at its first move, RSZ-0074 (no
                                                    tree from the stored global route of
                                                    ``_019858__copy7``)
repair by sizing, flavour and pin swaps, margins    setup +11.29 ps, hold +9.17 ps, with 4,663
20 and 10 ps                                        cells resized (4,512 flavour swaps), 266
                                                    pin swaps and 2 hold buffers; 10,503 nets
                                                    without wires afterwards
routing that keeps every untouched wire             stopped at 22 GB, 4 min into iteration 0,
(5 threads)                                         where the memory grew as fast as in run
                                                    23's routing from guides
routing that keeps the 29,415 nets on paths         stopped at half of iteration 0 with
within 35 ps of setup or 15 ps of hold, and the     336,122 violations (run 23: 7,261 at 30%),
clock nets (10 threads)                             33 GB resident and 12.6 GB in swap
==================================================  ==========================================

With the global router's incremental mode started, as the ECO stage
starts it, a cell that changes loses the wires of its nets, flavour swaps
included: that is where the 10,503 nets came from, against 1,332 that the
repair touched.

9.2 Swaps
---------

``flow/eco_vt.tcl`` extracts the routed wires, reads them at both corners
and runs the setup repair with the single move ``vt_swap`` and a margin of
20 ps. It then checks that every cell kept its footprint, place and
orientation and that no cell was added or removed, and writes the list of
swaps. A swap still marks the cell's nets for the global router, which
stopped the first session with a segmentation fault in ``addDirtyNet``
until its incremental mode was started, and then took the wires off 9,995
nets (the finish stage stopped on them). ``flow/eco_swap.tcl`` therefore
applies the list to the routed database in a session of its own, without
timing or routing data, and checks that every net is still routed. For run
24 the list was taken by comparing the masters of that first session's
database with run 23's, before the stage was split; the split stage writes
the same list.

=============================  ==============  ==============
Figure                         Run 23          Run 24
=============================  ==============  ==============
setup WNS, SS                  -14.32 ps       +11.48 ps
setup TNS, SS                  -0.27 ns        0
endpoints below 20 ps, SS      1,862           697
hold WNS, FF                   -3.64 ps        -3.64 ps
flavour swaps (LVT to SLVT)                    4,710
=============================  ==============  ==============

The figures are the stage's own, on the extracted wires. The repair ended
short of its margin (RSZ-0062) on the carry chains of the reduction unit.
The hold misses of run 23 stay: a lane result register drives a scan input
of lane 3 with no cell between, and a write-data register reaches
``u_final.u_macro`` through a buffer and an inverter, both of the slower
flavour already.

9.3 Finish and own timing
-------------------------

``make gds`` placed the same 738,024 fillers and wrote the final views and
the GDS. The own OpenSTA run on the final netlist and SPEF, one corner a
session in ``func``, gave setup +11.02 ps (TNS 0) and hold +4.59 ps at SS,
and hold -3.64 ps at FF. Sign-off's figures are in ``signoff.rst``.

10 Third ECO round: hold by clock-cell flavour
==============================================

The hold misses that run 24 left sit on paths without a cell to spare: a
flop output wired straight into a scan input, and a write-data path whose
two cells are of the slow flavour already. A hold buffer there would need
new wires. ``flow/eco_hold.tcl`` instead makes the capturing clock
earlier: for each endpoint below 1 ps of hold, it walks the clock nets
from the capturing register and from the launching one up to the clock
port, and swaps the cells that only the capture side passes through to
the faster flavour, from the register upwards and one at a time, while
setup stays 5 ps clear. Like the second round, it writes a list that
``flow/eco_swap.tcl`` applies in a session without timing or routing
data, so every wire stays.

A trial of the script on a copy of run 24's database
(``build/flow_r25``) swapped four clock buffers:

===========================================================  ============
Cell                                                         To
===========================================================  ============
``clkbuf_leaf_148_u_apply.g_gate[1].u_gate.gated_clk_regs``  BUFx12, SLVT
``clkbuf_4_5__f_...``, a fourth-level buffer                 BUFx24, SLVT
``clkbuf_3_2_0_...``, a third-level buffer                   BUFx12, SLVT
``macro_clock_buffer_4``                                     BUFx4, SLVT
===========================================================  ============

Its own figures on run 24's extracted wires: setup +11.48 ps at SS,
unchanged, and hold from -3.64 to +1.20 ps at FF (the lane-3 scan input
+1.20 ps, ``u_final.u_macro`` +4.12 ps), with no endpoint left below the
margin. The trial's list was not finished into a database before that
session ended, and its build folder was not kept; the third round's
first database comes from the rebuild.

10.1 Run 26: one corner a session
---------------------------------

On run 25 the round swapped nothing, yet sign-off's report at FF showed
11 hold misses of up to 2.5 ps on scratchpad inputs (``signoff.rst``).
Two sessions on run 25's database found the cause. A session of sign-off's
own form (its Liberty, its FF SPEF, the constraints read after the
parasitics) gave -2.53 ps on ``spd_col[7]`` to
``u_apply.capture_col[7]`` with the kit's Liberty and with sign-off's
copy alike. The round's own session with the fast corner alone, but with
the constraints read before the extraction, gave +0.83 ps on the same
path. The input and output delays count from the clock pin of the
register nearest the mean clock arrival, which ``at_mean_arrival`` picks
while the constraints are read. Read before the parasitics, it picked
``u_merge.row_open[0]``; read after, it picked sign-off's register
(``u_reduce.u_beat.u_fourth_lookup.digit_negative[3]_copy1``), whose
extracted arrival is later. Via resistance was not the cause: the
extraction rules already give the cuts 17.2 ohms and less, as the SPEF
shows, and setting the cut layers' resistance changed no figure.

Commit 8355603 makes the round three sessions of one corner each, each
reading the constraints after the parasitics:

* hold, at the fast corner: extracts the wires once, and picks clock
  swaps for every endpoint below a 2 ps margin; a port end counts from
  the reference register's clock cells, and a swap that takes another
  endpoint below the margin (or one below it lower by more than 0.5 ps)
  is taken back;
* setup, at the slow corner: keeps each hold swap while setup stays above
  5 ps or no worse than before, then picks swaps for endpoints below 1 ps
  of setup: a clock gate that misses its enable's setup, and the clock
  cells that only the launching register passes;
* check, at the fast corner: keeps each setup swap that harms no hold
  endpoint, and writes the list that ``flow/eco_swap.tcl`` applies.

Run 26 is ``make signoff NUM_CORES=10`` on a copy of run 25's clone at
commit 8355603, so it started from run 25's second-round database
(``make -n gds`` listed only the round, finish and GDS). Its stage logs:

==============  ========  =============================================
Session         Time (s)  Result
==============  ========  =============================================
hold, FF        371       18 endpoints below 2 ps, worst -2.53 ps; 8
                          clock cells to the faster flavour, worst
                          +2.25 ps
setup, SS       161       worst -0.47 ps before, +5.72 ps with the 8
                          swaps; no endpoint below 1 ps, no setup swap
check, FF       185       no endpoint below 2 ps; 8 swaps written
swap            10        8 cells swapped, every wire kept
finish          583
GDS             50
==============  ========  =============================================

The 8 cells: ``clkbuf_2_3__f__166595_``, ``clkbuf_0__166595_`` and the
clock gate ``_326111_`` above the apply unit's capture registers, the
leaf buffers ``clkbuf_leaf_2_clk``, ``clkbuf_leaf_14_clk_regs``,
``clkbuf_leaf_2_clk_regs`` and ``clkbuf_leaf_15_clk_regs``, and
``macro_clock_buffer_4`` on the write data of ``u_final.u_macro``. The
swap of ``clkbuf_leaf_2_clk_regs``, made for the hold of
``u_ingress.capture_valid``, clocks ``u_ingress.buffer_count`` earlier and
so also took the clock-gate enable ``_326068_/ENA`` from -0.47 to
+5.72 ps of setup.

The first and second ECO stages (``flow/eco.tcl``, ``flow/eco_vt.tcl``)
still read the constraints before the extraction, so their port paths
count from another register than sign-off's. They were left so: a change
to ``flow/eco.tcl`` reruns the ECO's routing (3 h 35 min in run 25), and
the third round now times the ports as sign-off does.

10.2 Run 27: the slew of the scan enable's tree
-----------------------------------------------

Run 25's sign-off failed its electrical check on three pins of one net,
``net40808``, whose slew at SS was 323.5, 321.4 and 320.0 ps against
Liberty's limit of 320 ps (``signoff.rst``). The net is a branch of the
``scan_en`` fanout tree: ``fanout40825``, a BUFx2 of the slower flavour,
drives 11 buffer inputs, among them ``fanout40459``, ``fanout40472`` and
``fanout40735``. Run 26's swaps touch none of these cells, so the misses
stand there too. Commit f1ee9dc lets the setup phase give such a net's
driver the faster flavour while setup stays as it was, and the check
phase weigh it against hold with the other swaps.

Run 27 is ``make gds NUM_CORES=4`` on another copy of run 25's clone at
commit f1ee9dc. Its round made run 26's eight swaps and, for the slew,
``fanout40825`` to BUFx2 SLVT, with setup +5.72 ps at SS and hold
+2.25 ps at FF unchanged, and no pin left over the limit in its own
timing:

==============  ========  =============================================
Session         Time (s)  Result
==============  ========  =============================================
hold, FF        462       as in run 26: 8 hold candidates
setup, SS       232       8 kept; 3 pins over the slew limit, mended by
                          one swap
check, FF       200       9 swaps written
swap            16        9 cells swapped, every wire kept
finish          572
GDS             58
==============  ========  =============================================
