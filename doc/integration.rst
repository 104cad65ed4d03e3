.. ===========================================================================
.. integration.rst
.. Integration notes for the NPU floorplan
.. ===========================================================================

===============================
Alderamin-NSU Integration Notes
===============================

1 Block
=======

The ``nsu`` is a hard macro of 295.272 x 185.220 um with one clock, ``clk``,
at 909 ps (1.1 GHz). The NPU carries eight copies, one beside each matrix
engine. The result stream enters on the west edge from the engine, the
scratchpad read enters on the north edge, and the operands leave on the east
edge toward the next engine's operand buffer. Clock, reset and scan pins
lie on the south edge. Signals use M1 to M7, and the supply pins are straps
on M9. The block is not signed off: its whole sign-off run ended open on
the mutant count of the testbench alone, which ``signoff/pending`` lists
with its figures.

Every figure below names the run that gave it. Run 32 is the layout of
the frozen RTL of commit 288c95d, built from an empty build folder by the
committed flow (``runs/README.rst``, section 2). Its hand-off views were
written by ``make views`` and read back by ``make views-check``
(``runs/views.rst``, section 6), beside its whole ``signoff`` run
(``runs/signoff.rst``, section 1).

The hand-off views are listed below. They are build results under
``build/flow/views`` and are not kept in the repository.

=================  ==========================================================
File               Contents
=================  ==========================================================
``nsu.gds``        layout, with empty cells for the six memory macros
``nsu.lef``        abstract: outline, pins, M9 supply straps, obstructions
``nsu_slow.lib``   timing model at SS (0.63 V, 100 C), extracted wires
``nsu_fast.lib``   timing model at FF, extracted wires
``nsu.v``          final netlist, fillers and taps included
``nsu.spef``       extracted parasitics of every routed net
``nsu_func.sdc``   functional mode, 909 ps
``nsu_shift.sdc``  scan shift mode, 10 ns
=================  ==========================================================

2 Outline and Pins
==================

The outline has its origin at (0, 0). The core is inset by 1.080 um (four
rows) on every side, so the outermost ring holds pins and no cells. The
block must stay upright (R0, MX, MY or R180), because ASAP7 fixes the
direction of fins and gates. The pins are 24 nm wide and 84 nm deep,
touching the outline, on M4 and M6 across the west and east edges and on M5
and M7 across the north and south edges.

The pin map of run 32's LEF is listed below. Positions run along the edge,
in um from the outline's south-west corner (y on the west and east edges,
x on the north and south edges).

=============  ====  =====  =======  ================
Port           Bits  Edge   Layers   Position (um)
=============  ====  =====  =======  ================
``res_valid``  1     west   M6       88.064
``res_kind``   3     west   M6       86.784 to 87.456
``res_row``    7     west   M4, M6   83.904 to 87.200
``res_col``    12    west   M4       79.200 to 184.440
``res_data``   64    west   M4, M6   69.888 to 92.832
``res_ready``  1     west   M6       88.448
``spd_valid``  1     north  M5       220.512
``spd_row``    7     north  M5       219.360 to 221.880
``spd_col``    12    north  M5, M7   227.520 to 231.840
``spd_data``   256   north  M5, M7   181.248 to 281.632
``spd_ready``  1     north  M5       212.544
``opd_valid``  1     east   M4       110.784
``opd_row``    7     east   M6       125.184 to 127.008
``opd_col``    12    east   M4, M6   105.088 to 125.856
``opd_data``   128   east   M4, M6   87.168 to 157.944
``clk``        1     south  M5       141.696
``rst_n``      1     south  M5       141.792
``scan_en``    1     south  M5       141.888
``scan_in``    16    south  M5       141.984 to 143.448
``scan_out``   16    south  M5       143.520 to 144.984
=============  ====  =====  =======  ================

``res_col[0]`` and ``res_col[1]`` are not read, since a beat always starts
at a column that is a multiple of four. They lie apart from the rest of
the stream, at 184.320 and 184.416 um on the west edge, have no load and no
timing arc, and may be tied or left open. The other ten ``res_col`` pins lie
between 79.200 and 84.984 um.

3 Halo and Keep-outs
====================

The LEF abstract obstructs every layer from M1 to M9, and the implant
layers, over the whole outline, so no NPU cell or wire may cross the block.
The pins are reached from outside the outline on their own layers. A
placement halo of 2 um around the outline is recommended, as the block
keeps around its own macros, so that the NPU's router can reach the pins
with its vias. Inside the block, the macros keep 2 um of halo to the cell
rows, and no keep-out extends past the outline.

4 Supply and IR Drop
====================

``VDD`` and ``VSS`` are 18 straps each on M9, 1.6 um wide, running the
full height from y = 1.071 to 184.149 um at a pitch of 16.2 um. ``VDD``
straps start at x = 5.480 um and ``VSS`` straps at x = 2.280 um. The rest
of M9 over the block is obstructed, so the NPU's grid connects to the
straps where they lie, through V9 from above or by M9 straps laid over
them.

Sign-off's static IR check on run 32, with ideal supplies at the 18 M9 pin
shapes of each net and the workload's power, gave the drops below. The
specification's limit is 3% per rail of the 0.70 V typical supply.

======  =====  =======  =============================================
Net     Drop   mV       Worst point
======  =====  =======  =============================================
VDD     2.66%  18.6     ``hold46087``, (181.737, 181.710) um
VSS     1.81%  12.7     ``macro_clock_buffer_4``, (181.764, 181.980) um
======  =====  =======  =============================================

In a hierarchy the drops of the levels add, so the NPU grid's own drop to
these pins counts against the same limit. Within 3%, the block leaves
0.34% (2.4 mV) on VDD and 1.19% (8.3 mV) on VSS to the NPU. Both figures
rest on the SRAM powers that the specification's limits count (5 mW for
each 256x128 SRAM, 3 mW for each register file), so they are estimates.

5 Clock
=======

``clk`` has one source and no divided clock. Setup uncertainty is 30 ps
and hold uncertainty 8 ps. The tree inside the block is built and
propagated, and both Liberty views carry its insertion delay on the
``clk`` pin as clock-tree-path arcs. The NPU's tree must treat the ``clk``
pin as a sink with this insertion delay, so that the NPU's registers at the
far end of each port are clocked together with the block's port registers.

The insertion delay that run 32's Liberty views state for a rising edge is
listed below in ps.

======  ========  ========
Corner  Minimum   Maximum
======  ========  ========
SS      346.0     510.1
FF      223.8     336.7
======  ========  ========

The port budgets of section 6 count from the mean clock arrival at the
registers on port paths. Sign-off's ``clocks`` check on run 32 put that
mean at 447.3 ps at SS, 342.8 ps at TT and 283.1 ps at FF, and found every
one of the 588 port registers within 45.45 ps (5% of the period) of it:
the farthest, ``u_apply.capture_data[163]``, lies 43.9 ps after it at SS,
31.8 ps at TT and 25.2 ps at FF. Sign-off's skew figure over every
register is 119.2 ps, and the worst clock slew at a register is 57.6 ps
at TT against 60 ps.

The clock-to-output arcs of section 6 show the same spread at the outputs.
At SS the operand outputs leave from 559.0 to 595.9 ps after the edge at
the ``clk`` pin, ``opd_data`` at both ends.

6 Port Timing
=============

6.1 Budgets
-----------

The budgets are delays outside the block, counted from the mean clock
arrival at the port registers. They are listed below with the outside
load and driver that the block's constraints assume.

===================================  ======  ========================
Ports                                Budget  Outside
===================================  ======  ========================
``res_*`` inputs                     410 ps  driver BUFx2_ASAP7_75t_L
``res_ready``                        410 ps  load 4 fF
``spd_*`` inputs                     455 ps  driver BUFx2_ASAP7_75t_L
``spd_ready``                        455 ps  load 4 fF
``opd_*``                            365 ps  load 4 fF
``rst_n``, ``scan_en``, ``scan_in``  455 ps  driver BUFx2_ASAP7_75t_L
``scan_out``                         455 ps  load 4 fF
===================================  ======  ========================

These are the ``func`` budgets. In the ``shift`` mode every port has a
budget of 4 ns. The minimum delay outside is 0 ps for every port. Every
data input is captured in a flip-flop next to its pin, and every output is
driven from a flip-flop (through one inverter on the scan outputs of the
chains of odd length), so no port has a combinational path to another
port and no port path passes through a macro.

6.2 Liberty views
-----------------

The arcs of run 32's Liberty views are listed below, as OpenSTA reads them
on a wrapper with a propagated clock at the ``clk`` pin and the 4 fF load.
Setup and hold are the worst over the bits of each port, in ps from the
clock edge at the ``clk`` pin. A negative setup lets data arrive after that
edge, because the block's internal clock is later.

=============  ====  ========  =======  ========  =======
Input          Bits  SS setup  SS hold  FF setup  FF hold
=============  ====  ========  =======  ========  =======
``res_valid``  1     -166.3    272.6    -126.5    200.0
``res_kind``   3     -245.8    308.2    -177.8    214.7
``res_row``    7     -221.6    302.0    -163.5    212.6
``res_col``    10    -227.8    301.2    -168.2    212.0
``res_data``   64    -222.9    323.4    -164.2    223.7
``spd_valid``  1     -91.1     320.7    -90.0     217.1
``spd_row``    7     -177.3    343.3    -133.5    229.6
``spd_col``    12    -229.1    314.5    -172.5    220.8
``spd_data``   256   -164.4    342.3    -139.6    229.2
``rst_n``      1     -130.3    329.6    -75.0     207.8
``scan_en``    1     428.3     314.7    216.9     214.5
``scan_in``    16    -243.9    338.2    -163.0    226.7
=============  ====  ========  =======  ========  =======

The clock-to-output arcs are listed below, in ps from the clock edge at the
``clk`` pin, as the range over the bits of each port.

=============  ====  ==============  ==============
Output         Bits  SS, latest      FF, earliest
=============  ====  ==============  ==============
``res_ready``  1     623.0           369.0
``spd_ready``  1     609.8           367.1
``opd_valid``  1     591.9           352.1
``opd_row``    7     578.0 to 582.0  350.8 to 352.5
``opd_col``    12    577.1 to 595.3  350.0 to 358.9
``opd_data``   128   559.0 to 595.9  337.7 to 360.1
``scan_out``   16    589.8 to 745.4  358.0 to 445.2
=============  ====  ==============  ==============

The Liberty views were written with ``scan_en`` free, so that its checks
at the scan flops and clock gates are present. Its SS setup of 428.3 ps
leaves the input 480.7 ps after the edge in a 909 ps cycle, while its
455 ps budget, counted from the mean clock arrival of 447.3 ps, lets it
come 902.3 ps after the edge, so the NPU's functional timing must hold
``scan_en`` at 0 by case analysis, as the block's own functional
constraints do. ``VDD`` and ``VSS`` appear in both
views as plain input pins without arcs.

7 Pass-2 Latency and the Operand Sequencer
==========================================

An operand beat leaves exactly 14 cycles after its read beat is accepted,
in both modes. A read beat accepted at edge ``t`` is seen by the next
engine with ``opd_valid`` high at edge ``t + 14``. There is no ready on the
operand port, so the sequencer reserves the slot when it issues the read.

The specification's section 3.5 bounds the time from a row's completion in
pass 1 to its use in pass 2. In traffic without merge holds, a read of row
``r`` accepted 96 or more cycles after the acceptance of the last beat of
the segment that closes row ``r`` returns the new finalized record. A read
accepted before that beat returns the previous record, and between the two
either record may be returned.

The next engine's operand sequencer must keep the following rules.

* Present a read beat at most every second cycle. Such a beat is accepted
  in the cycle in which it arrives. A beat that follows an acceptance
  directly waits one cycle, and its latency counts from its acceptance.
* Read a row's new statistics no earlier than 96 cycles after the last beat
  of the segment that closes the row has been accepted on the result
  stream. Merge holds occur only when a segment arrives within 20 cycles
  of its row's previous segment, counted between the acceptances of their
  last beats, or while segments still queue behind an earlier hold. Every
  merge hold that comes before the closing segment in the stream, of any
  row, lengthens the bound by its own length, at most 20 cycles. At full
  rate, five or more rows interleaved segment by segment never cause a
  hold.
* Read only rows that have been finalized since the last reset, or expect
  zero operands.

8 Result Stream Rules
=====================

The engine may send a beat every cycle. Segments are four beats of one row
with ``res_col[3:2]`` counting 0 to 3, and the rows of a row-major tile of
16 x 16 come one segment after another, so that consecutive segments of one
row are 64 cycles apart. Configuration packets may come at any time and
apply from the next segment that starts. Gamma and beta may be loaded in
any order as long as the two halves of each SRAM word follow each other
without a beat for another address of the same SRAM between them.
Outside reset, ``res_ready`` falls only when the queue behind a held
segment cannot take another segment, or when two beats are waiting in the
ingress, its skid buffers for table beats and for other beats counted
together.

9 Reset
=======

``rst_n`` is synchronous to ``clk``, active low and registered once at the
pin. It must be held low for at least 16 cycles, and its timing is that of
section 6. Edge ``r`` below is the first edge at which ``rst_n`` is sampled
low. The ports behave during and after reset as listed below.

==================  ===========================================================
Port                During and after reset
==================  ===========================================================
``res_ready``,      Low after edge ``r`` until the first edge at which ``rst_n``
``spd_ready``       is sampled high, then high. A transfer can complete at edge
                    ``r`` itself, and none at a later edge with ``rst_n`` low.
``res_*`` inputs    Ignored while ``res_ready`` is low. The beat accepted at
                    edge ``r`` is discarded with every row in progress. After
                    reset, data beats are discarded until one with
                    ``res_col[3:2] = 0`` starts a segment.
``spd_*`` inputs    Ignored while ``spd_ready`` is low. A beat presented in
                    the first cycle after reset is accepted.
``opd_*``           Every read beat accepted up to edge ``r`` still leaves 14
                    cycles after its acceptance, from the records as they
                    stood before reset. After reset every row reads as zero
                    operands until it is finalized again.
``scan_out``        Follows the last flop of each chain, with no function.
==================  ===========================================================

Configuration returns to layer norm, row length 4096 and epsilon
0x3727C5AC. Records, gamma and beta keep their contents, and gamma and beta
beats accepted before edge ``r`` are still written.

The apply pipeline has no reset. During the first reset after power-up
``opd_valid`` can pulse from the pipeline's random state, and the 16-cycle
minimum reset empties it. The next engine must ignore the operand port until
``rst_n`` has been high for one cycle.

10 Scan
=======

Every flip-flop is a scan flip-flop, in 16 chains. Chain ``k`` runs from
``scan_in[k]`` to ``scan_out[k]`` and passes its input to its output
unchanged, since a chain of odd length ends in an inverter. The chains
are listed below as run 32's scan shift simulation of the final netlist
(``scripts/scan_flush.py``) found them.

===================================  ==============
Chains                               Length (flops)
===================================  ==============
0, 2, 4, 6, 9, 11, 13                1,411
1, 3, 5, 7, 8, 10, 12, 14, 15        1,412
all 16                               22,585
===================================  ==============

Shift runs at 100 MHz (10 ns) with ``scan_en`` held at 1, which also opens
every clock gate. Capture runs at the same clock. The ``shift`` mode of the
block's constraints leaves ``scan_en`` free, so sign-off times its paths
to the SE pins of every scan flop and clock gate in that mode, and with
them its change ahead of the capturing edge. In the ``shift`` mode every
scan port has a budget of 4 ns, and ``scan_en`` must settle at least
428.3 ps before the capturing edge at the ``clk`` pin and stay 314.7 ps
after it (SS view, section 6.2). Sign-off timed the shift mode on run 32
with +5,030.0 ps of setup at SS, on a path from ``scan_en``, and +2.6 ps
of hold at FF. ``scan_en`` must be held at 0 in functional operation.

11 Power
========

Sign-off's power check on run 32 took the sustained workload's full-load
window (1,109 to 3,862 ns of the bench run, both passes streaming, mode
``func``, typical corner, every pin annotated) and gave the figures below.

=====================  ========
Group                  mW
=====================  ========
clock network          26.0
registers              33.2
logic                  48.1
macros                 50.7
total                  158.0
of which leakage       1.1
=====================  ========

The own idle check (``scripts/power_ratio.py`` on run 32's final netlist and
SPEF, typical corner) gave 3.27 mW of standard-cell power with the clock
running and no traffic, against 106.6 mW at full load (3.1%, limit 15%).
The macro figure rests on the typical-only SRAM Liberty and the limits'
macro powers, so it is an estimate, and so is the total.

12 Estimates
============

The SRAM and register-file macros have a typical Liberty view only and no
layout in the kit. The following figures rest on them and are estimates:

* The macros' power and the total power of section 11.
* The IR drops of section 4, which count the macros at the limits' powers.
* The timing of paths into and out of the macros, which the constraints
  derate by 10% either way at every corner.

No port path passes through a macro, so the Liberty views' port arcs do not
rest on them. The GDS holds the six macros as empty cells, so the NPU's
GDS must bring their layouts.
