.. ===========================================================================
.. first_placement.rst
.. Placed timing of the committed RTL and its worst paths
.. ===========================================================================

=================
First placement
=================

1 Runs
======

The committed RTL was synthesised with the area ABC script and taken through
``make place`` and ``make report``. Timing is at the slow corner with ideal
clocks, placement parasitics, 5% derates, 30 ps setup and 8 ps hold
uncertainty, with every scan flop and clock gate in place. Each change on the
way had a run of its own, as listed below.

* Run 6: ``scan_en`` was free in the functional mode. Setup repair ended at
  -84 ps with 16,684 failing endpoints, nearly all of them SE pins behind a
  buffer tree eleven levels deep. 455 ps of input delay leave about 340 ps
  to reach 22,852 SE pins across a 306 x 191 um core.
* Run 7: the functional mode holds ``scan_en`` low by case analysis
  (``constraints/func.sdc``), since it only changes between shift and capture
  at the shift clock. Repair then skipped the held net, which had a slew of
  233 ns at its pins.
* Run 8: the placement stage releases ``scan_en`` while repair builds its
  tree and holds it again for setup repair. The tree took 1,823 buffers.
* Run 9: one tie cell was still driving 21 flop inputs across the core,
  unrepaired as a constant net. Global placement now splits the tie cells
  (21 low, 128 high) next to their loads. No slew, capacitance or fanout
  limit was then broken. Setup repair had reached +0.1 ps, and legalization
  then lost 14 ps (-14.2 ps, -0.50 ns).
* Run 10: the placement stage repairs setup once more after legalization and
  legalizes again. Chains of odd length end in an inverter, so that every
  chain passes its data unchanged. It ended at -0.2 ps and -0.4 ps.
* Run 11: the register copies stage (``flow/replicate.tcl``) runs between the
  scan stage and global placement. It copied 263 registers into 664 more
  flops, and the worst register fanout fell from 1,848 sinks to 23.

2 Result
========

Run 11 is the reference placement. Its figures are listed below.

==============================  ====================
Figure                          Run 11
==============================  ====================
core                            305.80 x 191.16 um
cells, taps aside               203,448
of which buffers                10,646
scan flops                      23,516 in 16 chains
SLVT cells                      282 (0.1%)
cell area, taps aside           25,912 um2
utilization with macros         55%
func setup WNS / TNS            +0.7 ps / 0
func hold WNS, fast corner      -13.9 ps
shift setup WNS / TNS           +5,622 ps / 0
shift hold WNS, fast corner     -9.2 ps
slew, capacitance, fanout       no violation
register fanout                 24 at most
==============================  ====================

The register fanout was counted by ``scripts/fanout.tcl`` through buffers and
inverters, scan inputs included. The worst hold paths run from registers into
the data and address pins of ``u_final`` (``u_finalize.final_write_data``
in run 11, ``u_apply.stat_read_row`` in run 10), whose single typical view
sets their hold time at the fast corner as well. Hold is left for the clock tree stage, and sign-off times it in both
modes.

3 Worst paths
=============

The worst setup paths of the functional mode in run 11 are listed below,
with the number of cells between the two registers.

=======  =====================================================  =====================================================  =====
Slack    Start                                                  End                                                    Cells
=======  =====================================================  =====================================================  =====
0.7      ``u_reduce.u_beat.u_fourth_power.carries_q[16]``       ``u_reduce.u_beat.u_fourth_power.step_q[8]``           30
0.8      ``u_apply.g_lane[2].u_lane.u_exp.remainder_q3[23]``    ``u_apply.g_lane[2].u_lane.u_exp.upper_q[19]``         24
1.7      ``u_apply.g_lane[5].u_lane.u_exp.step_q[11]``          ``u_apply.g_lane[5].u_lane.u_exp.upper_q[21]``         21
1.8      ``u_reduce.u_segment.second_a_q[26]``                  ``u_reduce.u_segment.u_second.total_q[20]``            27
1.9      ``u_reduce.u_beat.second_mean_b_q[25]``                ``u_reduce.u_beat.u_second_mean.total_q[25]``          27
1.9      ``u_apply.g_lane[0].u_lane.u_center.total_q[6]``       ``u_apply.g_lane[0].u_lane.u_center.sum[1]``           27
=======  =====================================================  =====================================================  =====

They are the interpolation steps of the FP32 and BF16 exponentials
(``step_q``, ``upper_q``), the alignment and add stage of an FP32 adder
(``total_q``) and the normalizing stage of a BF16 adder (``sum``), at 21 to
30 cells. Runs 9 and 10 had the same kind of paths at their worst:
``u_merge.softmax_a[25]`` into ``u_merge.u_add_softmax.total_q[21]``
(-14.2 ps, 23 cells) and ``u_merge.u_exp.partial_q[20]`` into
``u_merge.u_exp.step_q[11]`` (-0.2 ps, 26 cells). None of these stages has
more than a few picoseconds to spare, so any growth of them in the RTL shows
here first.

4 Picture
=========

``first_placement.png`` shows run 11 (``make image``): macros in yellow, scan
flops in green, other cells in blue and signal pins in red.
