.. ===========================================================================
.. detailed_route.rst
.. Runs 21 and 22: the committed flow from the clock tree to a routed GDS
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
270 MB GDS in 36 s. ``detailed_route.png`` is now that GDS.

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
