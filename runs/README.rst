.. ===========================================================================
.. README.rst
.. Implementation runs of the nsu block
.. ===========================================================================

======
Runs
======

1 Table
=======

Each run below was made with the Makefile's stage targets at the slow
corner, in the functional mode, with ideal clocks and placement parasitics.
Slack is the worst setup slack and TNS its total, hold is the worst hold
slack at the fast corner, and overflow is the global placer's final density
overflow. Cell area is Yosys's standard-cell area after synthesis, the
placer's placed cell area (taps included) after global placement, and the
standard-cell area without taps after detailed placement.

From run 12 on, clocks are propagated after the tree and the constraints are
read again, hold is the worst over both corners with ``scan_en`` free, the
area after detailed placement and later is the flow's design area (cells,
taps and macros), and the overflow of a global-route row is the router's
total. Runs 16 and 17 were stopped during setup repair, and a figure marked e
was read at that point. The DRC count of run 21 is in
``detailed_route.rst``. (f) Detailed routing of run 18 stopped in its first iteration
on macro pins that it could not reach (DRT-0255). Run 19 is the whole flow
from the fixed floorplan, stopped in its clock-tree repair. Run 20 is a side
run of run 15's database with the macros moved onto their tracks (g:
stopped at 60% of its first detailed-route iteration). Run 21 is the
committed flow from run 19's clock tree to a routed GDS; (h) its router was
stopped after its first iteration, with violations left, and sign-off ran
on that database. Run 22 is the committed detailed-route stage on run 21's
global route, run to the end; its setup and hold are sign-off's on the
extracted layout (hold over SS, TT and FF), and (i) its ECO stage was
stopped for lack of memory in the router each time. Run 23 is the
committed ECO stage on run 22's routed database: edits of the clock tree's
delay chains and of the grid over the register files, timing repair, and
the whole design routed again from its guides; (j) the repair's own
figures, with no wire on the nets that it changed, and (k) the own OpenSTA
timing of the final netlist and SPEF, one corner a session (hold at FF).
Run 24 is the second ECO round on run 23's routed database: setup repair
by threshold-flavour swaps alone, with every wire kept. Run 25 is ``make
signoff`` from a clean checkout (section 4); (l) marks the flavour-swap
stage's own timing on the extracted wires, both corners in one session.
Runs 26 and 27 are the third ECO round of commits 8355603 and f1ee9dc on
run 25's second-round database, then finish and GDS (``detailed_route.rst``,
section 10.1); (m) marks the round's own timing, one corner a session with
the constraints read after the parasitics, setup at SS and hold at FF.
Run 32's sign-off row gives its whole ``signoff`` run's worst setup at SS
and worst hold over every corner and both modes (``signoff.rst``, section
1).

===  ========================  ==============  ==========  ========  =====  ========  ===  ==========  ======================
Run  Netlist                   Stage           WNS (ps)    TNS (ns)  Hold   Overflow  DRC  Cell area   Record
===  ========================  ==============  ==========  ========  =====  ========  ===  ==========  ======================
1    first RTL, default ABC    synthesis                                                   21,132 um2  first_synthesis.rst
2    first RTL, default ABC    global place    -1,733      -14,085          0.0986         26,863 um2  scan_enable_fanout.rst
3    first RTL, default ABC    global place    -434        -927             0.0992         26,814 um2  scan_enable_fanout.rst
4    commit f363173, default   synthesis       -417 (a)    -484                            22,260 um2  abc_script.rst
5    commit f363173, area ABC  synthesis       +58 (a)     0                               23,591 um2  abc_script.rst
6    commit f363173, area ABC  detailed place  -84 (b)     -742 (b)  -10.8  0.0997         25,756 um2  first_placement.rst
7    commit f363173, area ABC  detailed place  -14.2       -0.50     -12.0  0.0995         25,570 um2  first_placement.rst
8    commit f363173, area ABC  detailed place  -14.2       -0.50            0.0995         25,703 um2  first_placement.rst
9    commit f363173, area ABC  detailed place  -14.2       -0.50     -12.0  0.0995         25,710 um2  first_placement.rst
10   commit f363173, area ABC  detailed place  -0.2        -0.0004   -12.0  0.0995         25,713 um2  first_placement.rst
11   commit f363173, area ABC  detailed place  +0.7        0         -13.9  0.0986         25,912 um2  first_placement.rst
12   commit f5d1159, area ABC  synthesis                                                   27,334 um2  clock_tree.rst
12   commit f5d1159, area ABC  global place    -65.8       -22.8            0.0995         25,582 um2  clock_tree.rst
12   commit f5d1159, area ABC  detailed place  +0.51       0                0.0995         30,117 um2  clock_tree.rst
12   commit f5d1159, area ABC  clock tree      -7.88       -0.018    -68.2                             clock_tree.rst
13   commit f5d1159, area ABC  clock tree                            -245                              clock_tree.rst
14   commit f5d1159, area ABC  clock tree                            met                               clock_tree.rst
15   commit f5d1159, area ABC  clock tree      -3.31       -0.005    -1.34                 31,802 um2  clock_tree.rst
16   commit f5d1159, area ABC  global route    -30.6e                       0                          global_route.rst
17   commit f5d1159, area ABC  global route    -44.7e                       0                          global_route.rst
18   commit f5d1159, area ABC  global route    -53.41      -72.3     +10.0  0              31,828 um2  global_route.rst
18   commit f5d1159, area ABC  detailed route  (f)                                                     macro_pin_access.rst
19   commit f5d1159, area ABC  global place    -136.8      -29.9            0.0996                     macro_pin_access.rst
19   commit f5d1159, area ABC  detailed place  +0.14       0                               30,171 um2  macro_pin_access.rst
20   run 15, macros on tracks  global route    -50.45                +10.0  0                          macro_pin_access.rst
20   run 15, macros on tracks  detailed route  (g)                                                     macro_pin_access.rst
21   run 19's clock tree       clock tree      -30.62      -0.095    +7.03                 31,798 um2  detailed_route.rst
21   run 19's clock tree       global route    -51.10      -70.2     +9.58  0              31,818 um2  detailed_route.rst
21   run 19's clock tree       detailed route  (h)                                                     detailed_route.rst
22   run 21's global route     detailed route  -27.2       -2.43     -11.3            0    31,818 um2  detailed_route.rst
22   run 21's global route     timing ECO      (i)                                                     detailed_route.rst
23   run 22's detailed route   timing ECO      +5.02 (j)   0         +5.02                 31,842 um2  detailed_route.rst
23   run 22's detailed route   detailed route  -14.3 (k)   -0.27     -3.6             0    31,842 um2  detailed_route.rst
24   run 23's detailed route   flavour swaps   +11.0 (k)   0         -3.6             0    31,842 um2  detailed_route.rst
25   commit 4d80d82, area ABC  synthesis                                                   27,672 um2  README.rst
25   commit 4d80d82, area ABC  global place    -106.7      -31.3            0.0987         26,042 um2  README.rst
25   commit 4d80d82, area ABC  detailed place  -0.95       -0.001                          30,565 um2  README.rst
25   commit 4d80d82, area ABC  clock tree      -0.76       -0.001    +7.84                 32,367 um2  README.rst
25   commit 4d80d82, area ABC  global route    -69.28      -75.7     +9.66  0              32,395 um2  README.rst
25   commit 4d80d82, area ABC  timing ECO      -14.02 (j)            +5.02                 32,423 um2  README.rst
25   commit 4d80d82, area ABC  detailed route  -26.24 (l)  -0.34     +0.76            0    32,423 um2  README.rst
25   commit 4d80d82, area ABC  flavour swaps   -0.47 (l)   -0.0005   +0.76            0    32,423 um2  README.rst
26   run 25's second round     third round     +5.72 (m)   0         +2.25            0    32,423 um2  detailed_route.rst
27   run 25's second round     third round     +5.72 (m)   0         +2.25            0    32,423 um2  detailed_route.rst
28   commit e459622            synthesis                                                   27,672 um2  clock_tree.rst
28   commit e459622            global place    -97.35      -31.2                                       clock_tree.rst
28   commit e459622            detailed place  -0.61       -0.001                          30,549 um2  clock_tree.rst
28   commit e459622            clock tree      -2.64       -0.009    +2.18                 32,191 um2  clock_tree.rst
28   commit e459622            global route    -94.02      -74.1     +8.10  0              32,215 um2  clock_tree.rst
29   commit 64237d5            synthesis                                                   27,672 um2  clock_tree.rst
29   commit 64237d5            global place    -166.72     -37.4                                       clock_tree.rst
29   commit 64237d5            detailed place  +0.44       0                               30,531 um2  clock_tree.rst
29   commit 64237d5            clock tree      -0.74       -0.005    -1.76                 32,254 um2  clock_tree.rst
29   commit 64237d5            global route    -75.72      -76.2     +9.91  0              32,287 um2  clock_tree.rst
29   commit f8ce9ba            detailed route  (n)                                                     README.rst
30   run 29's global route     detailed route  -48.99 (o)  -2.47     -6.10            0    32,287 um2  README.rst
30   run 29's global route     timing ECO      +4.51 (j)   0         +5.03                 32,293 um2  README.rst
30   run 29's global route     ECO routing     (p)                                                     README.rst
31   run 30's detailed route   timing ECO      +4.51 (j)   0         +5.03                 32,293 um2  README.rst
31   run 30's detailed route   ECO routing     (q)                                                     README.rst
32   commit 288c95d            synthesis                                                   27,821 um2  README.rst
32   commit 288c95d            global place    -126.31     -37.0                                       README.rst
32   commit 288c95d            detailed place  -0.20       -0.0002                         30,699 um2  README.rst
32   commit a31d055            clock tree      -37.56      -0.177    +6.11                 32,265 um2  README.rst
32   commit 28288da            global route    -85.96      -67.2     +9.83  0              32,294 um2  README.rst
32   run 32's global route     detailed route  -55.79 (o)  -3.32     -7.67            0    32,294 um2  README.rst
32   run 32's detailed route   timing ECO      +5.00 (j)   0         +5.09                 32,308 um2  README.rst
32   run 32's detailed route   ECO routing     -18.58 (l)  -0.40     -0.71            0    32,308 um2  README.rst
32   run 32's ECO routing      flavour swaps   +9.12 (l)   0         -0.71            0    32,308 um2  README.rst
32   run 32's second round     third round     +8.19 (m)   0         +2.64            0    32,308 um2  README.rst
32   run 32's final database   sign-off        +9.1        0         +2.6             0                signoff.rst
===  ========================  ==============  ==========  ========  =====  ========  ===  ==========  ======================

(n) Run 29's detailed route on a global grid twice as coarse was still
routing in its third iteration at the end of the session (section 3).

(o) The routed database of runs 30 and 32 as the ECO stage read it: the
extraction of the routed wires, the constraints read after them, both
corners in one session. (p) The ECO's routing of the 3,603 nets without wires was stopped
twice, on the fine grid for its memory and on the coarse grid for its
violations (section 3), so run 30 has no database after the first ECO
round.

(q) Run 31's ECO routing of the changed nets alone, with every other wire
kept, stopped in its third iteration on a pin without an access point; the
stage then routed every net again (section 3).

Figures marked (a) were timed on the netlist with no placement, so wires
carry no load.

Figures marked (b) were taken with ``scan_en`` free in the functional mode,
as the placement was repaired. With it held low, the same placement gave
-69.7 ps, -23.3 ns and the hold figure.

2 Records
=========

A record is kept for each run that decided something, failed ones too:

* ``first_synthesis.rst``: cell count of the first full synthesis.
* ``scan_enable_fanout.rst``: repeater chain on ``scan_en``, and the flow's
  fanout limit.
* ``abc_script.rst``: choice of the ABC mapping script.
* ``first_placement.rst``: placed timing and the worst paths.
* ``power_grid.rst``: pitch of the upper power straps.
* ``floorplan_check.rst``: the floorplan and scan check on faulty input.
* ``clock_tree.rst``: macro clocks and scan order against hold.
* ``global_route.rst``: congestion, and setup repair at global route.
* ``macro_pin_access.rst``: detailed routing stopped on macro pins off
  their M4 tracks, and the floorplan fix.
* ``detailed_route.rst``: runs 21 and 22 from the clock tree to a routed
  GDS, the router's memory and convergence, useful skew for clock-gate
  enables, and the timing ECO.
* ``signoff.rst``: the ``signoff`` runs on the routed GDS of runs 22 to 27
  and 32; run 32's whole run ends ``SIGNOFF OPEN`` on the mutant count
  alone.
* ``layout_run27.png`` and ``routing_density_run27.png``: run 27's final DEF
  drawn by ``make picture PICTURE_LABEL="run 27"`` (``scripts/layout_picture.py``).
* ``layout_run32.png`` and ``routing_density_run32.png``: run 32's final DEF,
  drawn the same way with ``PICTURE_LABEL="run 32"``.
* ``views.rst``: the hand-off views of runs 27 and 32, and how they were read back.
* ``mutants.rst``: three attempts on the five surviving mutants, and the
  bench case ``mixed_rows``.
* ``evidence_scripts.rst``: the latency burst, the fanout table and the
  power reports by group, tested on the synthesized netlist, a placed
  database and the faulty inputs.

Run 28 was built from a clean build folder at commit 270802f with
``make gds NUM_CORES=12``. Its stages took the times below, as the Makefile's
``time:`` lines give them.

==========================  ========
Stage                       Time (s)
==========================  ========
synthesis                   282
floorplan                   17
power grid                  88
scan flops                  10
register copies             22
global placement            373
detailed placement          391
clock tree                  281
clock-tree repair           1,152
global route                911
==========================  ========

From the committed files to global route took 59 minutes, against about
four hours in run 25, mainly because the tree repair added 7,188 hold
buffers instead of 9,312 and global route ran no setup repair. Detailed
route did not finish. The first attempt stopped at once, since this
OpenROAD refuses ``detailed_route -bottom_routing_layer`` (DRT-0509); the
layer range now comes from ``set_routing_layers`` alone. The second, at 12
threads, was stopped by the kernel's out-of-memory killer at 70% of the
first iteration with 49 GB resident. A third, at 8 threads with 40 GB of
swap added on the machine, reached the same 37.7 GB at 30% of that
iteration as the run at 12 threads (38.6 GB), so the router's memory grows
with the area routed, not with its threads. It passed the first iteration
with 12,712 violations at 46.7 GB resident and 19 GB in swap, and was still
routing when it was stopped to free the machine for CI. Bringing the router's peak well below the
machine's 48 GB is open.

Run 29 is the same build from a clean folder (``make groute
NUM_CORES=12``), whose tree stage stopped on the alignment's limit and was
started again at commit 64237d5 with the alignment fix of
``clock_tree.rst`` section 7. Only the tree stage and those after it
reran. This machine ran each single-threaded stage 2.0 to 2.4 times slower
than run 28's (power grid 198 s against 88 s), so the times are not
comparable with run 28's:

==========================  ===========  ===========
Stage                       Run 28 (s)   Run 29 (s)
==========================  ===========  ===========
synthesis                   282          678
floorplan                   17           35
power grid                  88           198
scan flops                  10           28
register copies             22           44
global placement            373          906
detailed placement          391          826
clock tree                  281          614
clock-tree repair           1,152        2,943
global route                911          2,324
==========================  ===========  ===========

The global placement of run 29 differs from run 28's at the same synthesis
and thread count (-166.7 ps against -97.4 ps), so the placer does not
repeat exactly at 12 threads. Global route read -75.7 ps of setup (TNS
-76.2 ns), +9.9 ps of hold and no overflow.

The router's memory was then measured on run 29's global route, in trial
sessions of ``detailed_route -droute_end_iter 0`` with 4 threads, the
access points of the global-route stage kept (``-no_pin_access``) and the
global grid coarsened by a factor before routing. Before the first
iteration the router held 4.1 GB. An earlier trial, on run 29's placed
database routed globally without its tree, showed with ``malloc_stats``
during its first iteration that its 18.7 GB resident were in use (for example
4,007,429,568 of 4,008,960,000 bytes in one worker's arena), so the growth
is the router's data, not a fragmented heap.

=======  ==========  ==============  ==============  ==============
Factor   Grid cell   10% of iter. 0  20% of iter. 0  30% of iter. 0
=======  ==========  ==============  ==============  ==============
1        0.57 um     17.0 GB         30.2 GB         stopped
2        1.14 um     9.9 GB          16.1 GB         18.7 GB
3        1.71 um     8.7 GB          stopped         stopped
=======  ==========  ==============  ==============  ==============

A worker spans 7 x 7 grid cells, so twice the cell gives a quarter of the
workers. The growth fell to less than half with factor 2 and little more
with factor 3, which took 10.8 min for the first tenth against 8.7 min.
The detailed-route stage now routes on the grid of factor 2 (commit
f8ce9ba, ``flow/detail_route.tcl``). The trial with factor 2 had 6,024
violations at 30% of its first iteration and was stopped there.

The committed stage (``make route NUM_CORES=12``) then ran on run 29's
global route, beside the CI run of the next section. No swap was used.

===========  ==========  ==========  =========
Step         Time        Violations  Peak
===========  ==========  ==========  =========
pin access   13 min 49               2.4 GB
iteration 0  44 min 28   38,338      29.4 GB
iteration 1  46 min 16   5,517       31.9 GB
===========  ==========  ==========  =========

On the fine grid run 28's first iteration left 12,712 violations at
46.7 GB resident with 19 GB in swap, and run 22's first two left 41,238
and 4,256. The coarse grid leaves three times run 28's violations after
the first iteration but about as many as run 22 after the second. That
stage died with its session in its third iteration.

Run 30 is the same stage at the same commit's flow files (``make gds
NUM_CORES=12`` over the kept build folder of run 29, whose stamps left
every stage through global route as it was). It started again from run
29's global route and ended clean:

===========================  ==========  ==========  =========
Step                         Time        Violations  Peak
===========================  ==========  ==========  =========
pin access                   11 min 53               2.4 GB
iteration 0                  46 min 13   38,338      29.2 GB
iteration 1                  45 min 26   5,517       32.2 GB
iteration 2                  40 min 36   4,761       32.2 GB
iteration 3                  22 min 54   70          32.2 GB
iterations 4 to 7 (guides)   3 min 0     10          32.2 GB
iteration 8 (stubborn)       18 min 45   0           40.3 GB
whole stage                  3 h 11 min  0           40.3 GB
===========================  ==========  ==========  =========

The first two iterations repeated run 29's counts exactly. The last
iteration, which routes the few tiles left over in larger windows, raised
the peak from 32.2 GB to 40.3 GB for 10 violations; no swap was used, but
a trial of the ECO stage's repair on the global route ran beside the
router at 3 threads with about 8 GB until iteration 3. The peak stays
below the machine's 48 GB but not well below it: the stubborn-tiles step
is the next place to bring it down.

The first ECO round (``flow/eco.tcl``) then ran on the routed database in
1,763 s at 12 threads. The extraction read -48.99 ps of setup (TNS
-2.47 ns) and -6.10 ps of hold, against -75.7 ps and -76.2 ns on the
global route's estimates. The edits of the grid over the two register
files took the wires off 27 nets, and the repair resized 1,372 cells
(1,266 of them to the faster flavour), swapped the pins of 152, cloned 6
and added one buffer and 47 hold buffers, for +4.51 ps of setup and
+5.03 ps of hold on its own figures, with no wire on the changed nets. It
took the wires off 687 nets, and 3,603 nets were left without wires for
the ECO's routing session (``flow/eco_route.tcl``), which did not end:

- On the 0.57 um grid that the incremental global route leaves in the
  database, the router held 28.7 GB at 10% of its first iteration and
  46.8 GB at 20%, with 0 violations so far, and the machine began to
  swap. It was stopped there.
- With the grid coarsened to 1.14 um before routing, as in the first
  route, the router held 31.5 GB at 40%, but counted 1,439,074 violations
  from 30% of its first iteration on, against 0 at 10% and 20%. It was
  stopped, and the change was not kept. Their kinds were not read, since
  the router writes its report at the end of an iteration.
- A trial outside the flow repeated the coarse grid with the guides of
  the 199,576 routed nets cleared, so that only the 3,603 open nets had
  guides (37,759 guides against 1,692,847): it counted 1,439,055
  violations at 30%, with 26.7 GB at 20%. The guides of the untouched
  nets are therefore not their cause.

Run 31 found the cause of those violations. The router's own check
(``drt::check_drc -box``) over 168 to 182 um by 148 to 185 um, around
``u_final.u_macro``, found no violation on run 30's routed database and
8,317 on its ECO database (3,313 shorts between signal nets on M2 to M7,
2,958 rect-only, 1,326 minimum-area and 720 spacing and enclosure
markers), although the nets there had kept their pins. The ECO session
had extracted the routed wires and then written its database, and the
extraction rewrites the wires it reads: in a session that loaded run 30's
routed database and ran ``extract_parasitics`` alone (145 s, 3 threads),
net ``_164820_`` went from 19 shapes to 20 and net ``net42399`` from 17
to 18, with an M2 segment gone, the same change as in the ECO database.

The ECO stage now reads a SPEF written by a session of its own
(``flow/extract.tcl``, commit beac474), which writes no database. Run 31
ran it in a separate build folder over run 30's stages (``make
.../5_3_eco_repair.odb`` with ``BUILD`` set there, 3 threads): the
extraction took 199 s and the repair 2,444 s and repeated run 30's
figures exactly (-48.99 ps and -6.10 ps before, +4.51 ps and +5.03 ps
after, 1,372 cells resized, 47 hold buffers, 3,603 nets without wires).
The router's check over the same box then found no violation, and 27
minor ones around ``u_running.u_macro`` (end-of-line, spacing and corner
markers beside the new straps). The ECO's router (12 threads), which kept
every untouched wire:

===========================  ==========  ==========  =========
Step                         Time        Violations  Peak
===========================  ==========  ==========  =========
pin access                   13 min 36               2.4 GB
iteration 0                  24 min 32   3,295       30.4 GB
iteration 1                  28 min 2    942         31.7 GB
iteration 2                  stopped
===========================  ==========  ==========  =========

At the start of its third iteration it stopped on ``[ERROR DRT-1231] Pin
u_merge.row_open\[20\]$_SDFFE_PN0P_/SI does not have access point``,
about 70 minutes in. The ECO had not touched that cell or its nets, and
the database gives the pin an access point. The stage's retry, which takes
the wires off the named cell's nets and routes again, did not run: the
router's error reaches the script as ``DRT-1231`` alone, without the pin's
name, and the script stopped on that. A retry costs the pin access and
the first two iterations again, about an hour, with no bound on how many
such pins follow, so the stage now routes every signal net again from its
guide on the coarse grid (commit 6c26930), as run 25 did on the fine grid.
Run 31 started it on the kept build folder after copying the separate
folder's ECO database, SPEF and stamp there (``make eco NUM_CORES=12``
then rebuilt the routing stage alone). A first start of the same routing
before the cause was found (at 12 threads beside the separate ECO run)
had left 38,309 violations after its first iteration, against run 30's
38,338, and was stopped in its second.

The routing of every net (``make eco NUM_CORES=12``, started beside
sign-off's ``clocks`` check at 3 threads) left 38,309 violations after its
first iteration, and had 4,896 at 50% of its second 2 h 15 min after its
start, when this record was written; its end is not recorded here.

Run 32 lays out the RTL of commit 288c95d, whose ingress gives gamma and
beta beats a skid buffer of their own, with the constraints of commit
b7e4b02, which time ``scan_en`` in the shift mode. Its build folder was
empty, since the earlier runs' folder was gone. It ran with ``make place
NUM_CORES=14``, ``make groute NUM_CORES=8`` and ``make route
NUM_CORES=12``, and its stages took the times below.

==========================  ===========  ===========
Stage                       Run 29 (s)   Run 32 (s)
==========================  ===========  ===========
synthesis                   678          397
floorplan                   35           22
power grid                  198          124
scan flops                  28           14
register copies             44           26
global placement            906          655
detailed placement          826          559
clock tree                  614          310
clock-tree repair           2,943        1,735
global route                2,324        1,522
==========================  ===========  ===========

Synthesis gave 27,821 um2 of cells against run 29's 27,672 um2, and the
floorplan stage 55.1% utilization in the frozen outline. The tree stage
stopped twice before it passed:

- The alignment of the port registers ended with 16 registers at up to
  +33.5 ps from the mean arrival, against its own limit of 25 ps. A run of
  the same stage with the leaf split below turned off stopped the same way,
  and one with printouts showed the cause: the stage gate over
  ``u_apply.capture_data[80:95]`` was moved in the first round from
  +16.7 ps to -31.9 ps by a far move, taken back in the second, and sat at
  +34.1 ps on its old net once other groups had moved, where a group taken
  back was never moved again. Such a group may now move again when it is
  beyond the limit, and a far move that is taken back corrects the group's
  next far move (commit a31d055). The alignment then ended with the worst
  port register at +24.1 ps after four rounds.
- The new split of long leaf nets, meant for the clock-slew miss of
  run 30, first took every net driven by a buffer whose sinks were all
  registers: it split 138 nets, most of them scan-enable and data nets.
  It now takes only nets whose sinks are register clock pins, and split
  7 clock leaf nets, which left none wider than 55.0 um.

The tree-repair stage ended at -37.56 ps of setup (TNS -0.177 ns) and
+6.11 ps of hold, with 6,391 hold buffers against run 28's 7,188. Its
setup repair stopped at -43.2 ps on the enables of the ingress write
queues' clock gates (``_327164_/ENA`` and six others): those gates stand
beside the gamma and beta SRAMs at x = 192 to 280 um, and their enables
start at the table skid buffer near the west pins. The ECO stage's
useful skew on clock gates is meant for such enables. Global route then
read -85.96 ps of setup (TNS -67.2 ns, 2,712 endpoints failing, the worst
in ``u_merge.u_add_softmax``, the most in the apply lanes' ``u_center``
adders), +9.83 ps of hold after 387 more hold buffers, and no overflow,
against run 29's -75.72 ps and TNS -76.2 ns.

The tree-repair and global-route stages now read the constraints after
the parasitics, as sign-off and the ECO stages do, since the constraints
pick the port budgets' reference register as they are read. On run 32's
tree the two orders gave nearly the same reference (early arrival 461.3
against 456.9 ps at SS), so the port-input hold misses of about 85 ps
before repair do not come from the order. They set the reference
register's early arrival against the capture register's late one, 98 ps
apart with 5% derates on about 500 ps of latency.

On the global route, the project's own OpenSTA timing of the shift mode
(``constraints/shift.sdc``, now without case analysis on ``scan_en``, wires
estimated from the global route) gives the paths from ``scan_en`` +4,953 ps
of setup at SS, to the SE pin of the reduction unit's clock gate, and
+21.2 ps of hold at FF, to an SE pin in apply lane 5. Sign-off has not yet
timed them.

Detailed route ran on the coarse grid at 12 threads and ended with no
violation in 4,534 s, with a peak of 32.2 GB. This machine routed each
iteration in less than half of run 30's time:

===========================  ==========  ==========  =========
Step                         Time        Violations  Peak
===========================  ==========  ==========  =========
pin access                   5 min 9                 5.4 GB
iteration 0                  19 min 50   37,712      28.7 GB
iteration 1                  18 min 46   5,219       32.2 GB
iteration 2                  16 min 57   4,280       32.2 GB
iteration 3                  9 min 20    61          32.2 GB
iterations 4 and 5 (guides)  1 min 5     5           32.2 GB
iteration 6 (stubborn)       3 min 20    0           32.2 GB
whole router                 1 h 9 min   0           32.2 GB
===========================  ==========  ==========  =========

The ECO stage's extraction took 85 s and its repair 655 s at 12 threads.
On the extracted wires the routed database read -55.79 ps of setup (TNS
-3.32 ns) and -7.67 ps of hold, against run 30's -48.99 ps and -6.10 ps.
The clock-gate enables that the tree repair had left at -43 ps no longer
led: the useful-skew step found one gate short, by 3.9 ps, and left it to
the repair. The repair resized 1,207 cells (1,121 to the faster flavour),
swapped the pins of 99, cloned 7 and added two buffers and 142 hold
buffers, for +5.00 ps of setup and +5.09 ps of hold on its own figures,
and left 3,318 nets without wires.

The ECO's routing stage first routed those nets alone, with every other
wire kept, and restarted on each pin without an access point with that
instance's nets unrouted as well (commit aa2a373). Each of its three
attempts stopped on DRT-1231, each time on the SE pin of another scan flop
whose nets and neighbours the ECO had not changed:

=======  ======  ==============================================  ===========================
Attempt  Time    Pin without an access point                     Where
=======  ======  ==============================================  ===========================
1        486 s   ``u_finalize.u_divide.last_quotient[9]/SE``     end of pin access
2        613 s   ``u_merge.queue[11][13]/SE``                    start of iteration 0
3        803 s   ``u_finalize.u_divide.three_divisor[20]/SE``    iteration 0, 1,902 markers
                                                                 at 60%
=======  ======  ==============================================  ===========================

Since each restart found a new pin, the stage now routes every signal net
again from its guide by default (``ECO_ROUTE_SCOPE``, commit f106580), as
the first detailed route did.

That routing (``make eco NUM_CORES=12``) ended with no violation in
5,185 s, the router taking 1 h 20 min with a peak of 42.8 GB in its last
iteration:

===========================  ==========  ==========  =========
Step                         Time        Violations  Peak
===========================  ==========  ==========  =========
iteration 0                  19 min 23   38,147      28.9 GB
iteration 1                  20 min 42   4,935       32.3 GB
iteration 2                  19 min 46   4,319       32.6 GB
iteration 3                  10 min 47   74          32.6 GB
iterations 4 and 5 (guides)  55 s        14          32.6 GB
iteration 6 (stubborn)       8 min 7     0           42.8 GB
===========================  ==========  ==========  =========

On the extracted wires of that routing, with both corners in one session,
the second round read -18.58 ps of setup (TNS -0.40 ns) and -0.71 ps of
hold, and swapped 3,820 cells to the faster flavour for +9.12 ps of setup
(569 s). The third round, one corner a session, first stopped in its setup
phase: the hold phase had swapped
``clkbuf_leaf_114_u_apply.g_gate[0].u_gate.gated_clk_regs`` to the faster
flavour, and its name, read back from the phase's list file, had lost the
escapes of its brackets, so the database did not find the cell. Swaps read
back now try the escaped name too (commit 432763f). The round then kept
that one swap, which took hold at FF from -0.71 to +2.64 ps, with setup at
SS at +8.19 ps and no pin over its slew limit. The final stage took 273 s
and the GDS 29 s. The picture of the final layout counts 203,978 cells
by unit (ingress 6,038, reduction 62,663, merge 27,071, finalize 9,318,
apply 70,913, buffers without a unit 27,847, macro logic 128).

Its whole sign-off run (``signoff.rst``, section 1) ran in the session
after, from ``make signoff NUM_CORES=12 SIGNOFF_CORES=11 SIDE_CORES=2``
at commit 9dcc032 over the same build folder. It rebuilt no stage and took
6,175 s. It ended in ``SIGNOFF OPEN``, with 27 checks passed and
``mutants`` open on its pending row (25 of 30). Timing passed in both
modes at SS, TT and FF: setup +9.1 ps at SS and hold +2.6 ps at FF. In
the shift mode the worst setup path starts at ``scan_en``, with +5,030.0
ps at SS. ``clocks`` passed its ten items: port skew 43.9, 31.8 and
25.2 ps at SS, TT and FF against 45.45 ps, and clock slew 57.6 ps at TT
against 60 ps. The IR drop was 2.66% on VDD and 1.81% on VSS, and
``routing`` passed with no router violation. The own checks and the
hand-off views with their read-back, which ran beside it, passed too.

A first start of the same command, in the session that built the layout,
passed every check that it reached. Its ``clocks`` check failed only on
the pending row ``clocks``, which matched no miss, and that row was
removed (commit dedd621). The session ended before that run's
``routing`` check did.

The stages rerun on a change of their inputs' content. A fresh clone of
commit 270802f over a kept build folder holding run 28's stages through the
register copies rebuilt nothing (``make replicate`` took 0.19 s). A one-line
edit of ``flow/replicate.tcl`` then reran that stage alone:

.. code-block:: text

  stamp: inputs of replicate changed
  time: 2_4_replicate 24 s

3 Continuous integration
========================

``.ci/run`` now runs the sign-off checks and the flow side by side
(``make -j2 ci NUM_CORES=7``). From a fresh clone of commit 1564c84 with an
empty HOME and only PATH set, it passed in 1,032 s, within the aim of 20
minutes. The sign-off step (lock, design, bench, coverage and mutants) took
634 s beside synthesis (344 s) and global placement (423 s). The early
sign-off then took 103 s and the floorplan check 6 s. A fresh clone of
commit f8ce9ba passed the same way in 2,437 s on the slower machine of run
29, beside that run's detailed route at 12 threads. The figures of the
earlier sequential run follow.

``.ci/run`` was run from a fresh copy of the committed RTL with the flow
files, an empty HOME and no other environment than PATH, on 6 cores. It
passed in 2,381 s, against an aim of 20 minutes. The steps took the times
listed below.

==========================================  ========
Step                                        Time (s)
==========================================  ========
sign-off lock, design and bench             30
synthesis                                   637
floorplan                                   31
power grid                                  243
scan flops and clock gates                  23
global placement and scan chains            1,130
early sign-off on the placed database       270
floorplan and scan check                    17
==========================================  ========

The netlist has 199,361 cells, about three times the planned size, and
synthesis and global placement grow with it. The register copies stage
(``make replicate``) joined the flow after this run and took 39 s in run 11.

The mutant check joined the CI step of sign-off afterwards. Run alone on
4 cores (``signoff run signoff/nsu.toml --only lock,design,bench,mutants``),
it took 1,358 s and caught 21 of 30 mutants over all modules, against a bar
of 26, so it stands open in ``signoff/pending``. CI therefore takes about an
hour.

At commit 4d80d82 (the synthesis that keeps the RTL register names, and the
third ECO round), ``.ci/run`` ran from a fresh clone with an empty HOME and
only PATH set, with ``make ci`` on 4 cores in place of 6. It passed in
3,729 s: sign-off's CI checks in 1,110 s (``mutants`` open at 25 of 30 on
its pending row, the others passing), synthesis 723 s, floorplan 36 s,
power grid 226 s, scan 30 s, register copies 56 s, global placement
1,142 s, the early sign-off 388 s (``placement``, ``exceptions``,
``constrained`` and ``sdc`` passing) and the floorplan check 18 s.

The ten mutants that survive the draw of sign-off 1.6d (five over all
modules, five in control logic) were read against the specification and
the RTL, and none could be caught by an input that the specification
allows; the arguments stand in the ``mutants`` row of ``signoff/pending``.
For the flush mutant of the ingress unit, a scratch harness outside the
repository loaded one SRAM with back-to-back gamma beats against full-rate
reads and reset the block at eight offsets: the queues drained within 6
reset cycles and no beat was lost. A confirming ``signoff run --only
lock,design,bench,coverage,mutants -j 4`` on commit 93cf8fe took 1,282 s
and gave the same survivors.

No bench run then covered a reset while a gamma or beta write queue and
the skid buffer are full, so the specification's rule that beats accepted
before reset are still written was untested by the bench. The case
``reset_gamma_beta`` now covers it. It loads gamma and beta for 32
addresses, then in eight episodes drives back-to-back beats against
full-rate reads and resets the block 1 to 6 cycles after the last beat,
with up to five words in flight (one write queue full, two beats in the
skid buffer and one captured). After each reset a layer-norm row reads the
episode's addresses, and a last row reads all 32. Sign-off allows twelve
bench runs and all are taken, so the case is played inside the
``gamma_beta`` run from a power-up reset of its own. On the RTL the bench
passes with it (``signoff run --only lock,design,bench -j 2``, 15 of 15).
On scratch copies of the RTL outside the repository the new case failed
with the write queues cleared at reset, the skid buffer dropped, the kept
words not cleared, and a drain of 2 cycles. Of the other runs only
``reset_idle`` caught one of these, the kept words. Its limits: since the four memories
share their read slots, a gamma and a beta queue are never full together,
so the episodes take turns; the reset offsets were set against this RTL's
ingress, so another RTL may come to the reset with its queues less full.

4 Rebuild from a clean checkout
===============================

Run 25 is ``make signoff`` from a fresh clone of commit 4d80d82, in a build
folder of its own, the first build from the synthesis that keeps the RTL
register names and with the third ECO round. The stages up to global
route ran with 10 threads (``make groute NUM_CORES=10``). The clone then
took commit de6d53e, whose first detailed route stops after iteration 0,
and went on from detailed routing with 14 threads (``make gds
NUM_CORES=14``). The stage logs gave the times and figures below (setup at
SS in ``func``; hold over both corners with ``scan_en`` free).

=========================  ========  ===============  =========  ===================================
Stage                      Time (s)  Setup WNS / TNS  Hold       Notes
=========================  ========  ===============  =========  ===================================
synthesis                  597                                   27,672 um2, 174,430 logic cells
floorplan                  41
power grid                 215
scan                       24
register copies            49                                    251 registers, 607 copies
global placement           972       -106.7 ps /
                                     -31.3 ns
detailed placement         1,042     -0.95 ps                    30,565 um2, 57%
clock tree                 295
clock-tree repair          4,890     -0.76 ps /       +7.84 ps   9,312 hold buffers; 32,367 um2, 60%
                                     -0.001 ns
global route               3,154     -69.28 ps /      +9.66 ps   estimated parasitics; no overflow;
                                     -75.7 ns                    381 hold buffers
detailed route, draft      4,227                                 44,338 violations left; 870,656 um
                                                                 of wire; 47.8 GB peak
ECO, extracted draft                 -57.53 ps        -17.47 ps  before the edits
ECO, after the edits                 -123.22 ps       -34.76 ps  edited nets without wire
                                                                 parasitics; 36 clock pins moved
ECO repair                 1,969     -14.02 ps        +5.02 ps   changed nets without wire
                                                                 parasitics; 1,232 new or resized
                                                                 cells, 345 hold buffers
ECO routing                12,887                                from the guides, all nets; 0
                                                                 violations after 8 iterations;
                                                                 864,944 um of wire; 47.7 GB peak
ECO, routed and extracted            -26.24 ps /      +0.76 ps   1,909 endpoints below the 20 ps
                                     -0.34 ns                    margin
second ECO round           1,403     -0.47 ps /       +0.76 ps   3,867 flavour swaps, wires kept;
                                     -0.0005 ns                  724 endpoints below 20 ps
third ECO round            585       -0.47 ps         +0.76 ps   no swap: the one endpoint below
                                                                 1 ps of hold would have cost
                                                                 setup
finish                     616                                   718,184 fillers; 32,423 um2, 60%
GDS                        58
=========================  ========  ===============  =========  ===================================

Against run 21 (same stages on the frozen RTL with the earlier synthesis),
the clock-tree repair ended 30 ps better in 2.4 times the time, and
the global route's estimate 18 ps worse. Iteration 0 took 54 min on 14
threads against 31 min in run 22, with the router at the machine's memory
for its last third. On the draft wires the ECO stage's extraction read
-57.5 ps of setup and -17.5 ps of hold, against -27.3 and -11.3 ps on run
22's converged routing.

The ECO stage then stopped in ``flow/clock_skew.tcl``: its delay chains
were shortened (7 buffers bypassed in 4 of 14 chains), but the clock pin of
``u_ingress.g_queue[0].kept_pending`` saw 64.2 ps of slew at SS, 81 um from
its leaf buffer, with no other buffer on that net to move to. Commit
172a075 lets such a pin move to the nearest leaf buffer behind the same
clock gate, or on the ungated tree, whose registers see the clock within
30 ps of the pin's own arrival, and the stage was started again on the
same draft route.

On the second start 36 register clock pins at 60.0 to 72.3 ps of slew
moved: 35 to buffers on their own nets, 15.8 to 80.2 um away (14 of the
apply lanes' ``mean_element`` registers, 13 of the merge unit's
``run_write_data`` and 4 of its ``run_write_row``, among others), and
``kept_pending`` by the new rule to a leaf buffer 13.5 um away. Run 23 had moved one. The arrivals
then spread from -60.1 to +130.7 ps around a mean of 506.9 ps (edited
nets without wires). The latest registers lie below a chain of 13 delay
buffers above the ungated root (323 registers at -8.4 to +127.4 ps), which
the rule left whole since its earliest registers would have come more
than 30 ps ahead. The repair ended at -14.02 ps of setup and +5.02 ps of
hold, against +5.02 and +5.02 ps in run 23.

The ECO's routing from the guides died with its session during pin
access, and started again from the same repaired database with 14 threads
in the next (``make gds NUM_CORES=14``). The router ran at the machine's
memory from the middle of iteration 0 on, with up to 22 GB in swap, and
took 3 h 35 min against 1 h 42 min in run 23:

=========  ==========  ==========
Iteration  Time        Violations
=========  ==========  ==========
0          48 min 30   44,232
1          65 min 56   6,028
2          30 min 17   4,125
3          22 min 39   601
4          6 min 11    179
5          3 min 18    37
6          5 min 33    37
7          16 min 35   0
=========  ==========  ==========

On the extracted wires the routed design read -26.24 ps of setup (TNS
-0.34 ns) and +0.76 ps of hold, against -14.32 ps and -3.64 ps in run 23's
own timing. The second round swapped 3,867 cells to the faster flavour and
ended at -0.47 ps on one endpoint (RSZ-0062). Its worst endpoint is the
enable of a clock gate (``_326068_/ENA``). The third round found one
endpoint below its 1 ps hold margin, the write data of ``u_final.u_macro``
at +0.76 ps. The clock cell that it tried there, ``macro_clock_buffer_4``,
was left, since setup stood at -0.47 ps, under the round's 5 ps floor, so
it swapped nothing. These
are the flow's own figures, with both corners in one session;
sign-off's are in ``signoff.rst``. There, the timing report at FF showed
11 hold misses of up to 2.5 ps on scratchpad inputs that these figures
missed, every own check passed, and the sign-off run had not ended when
this record was landed.

The next session judged run 25's remaining checks in a second, partial
sign-off run, found why the third round had missed those hold misses (it
read the constraints before the parasitics), and made the round time one
corner a session. Runs 26 and 27 are that round on run 25's second-round
database (``detailed_route.rst``, sections 10.1 and 10.2); run 26 is the
``make signoff`` of commit 8355603 in a copy of this clone, with a whole
sign-off run whose figures ``signoff.csv`` holds (``signoff.rst``).
