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
uncertainty, with every scan flop and clock gate in place. Three changes were
made on the way, each in a run of its own.

* Run 6: ``scan_en`` was free in the functional mode. Setup repair ended at
  -84 ps with 16,684 failing endpoints, nearly all of them SE pins behind a
  buffer tree eleven levels deep. 455 ps of input delay leave about 340 ps
  to reach 22,852 SE pins across a 306 x 191 um core.
* Run 7: the functional mode holds ``scan_en`` low by case analysis
  (``constraints/func.sdc``), since it only changes between shift and capture
  at the shift clock. Repair then skipped the held net, which had a slew of
  233 ns at its pins.
* Run 8: the placement stage releases ``scan_en`` while repair builds its
  tree and holds it again for setup repair. The tree took 1,823 buffers, and
  no slew, capacitance or fanout limit was broken.
* Run 9: one tie cell was still driving 21 flop inputs across the core,
  unrepaired as a constant net. Global placement now splits the tie cells
  (21 low, 128 high) next to their loads.

2 Result
========

Run 9 is the reference placement. Its figures are listed below.

==============================  ====================
Figure                          Run 9
==============================  ====================
core                            305.80 x 191.16 um
cells, taps aside               203,098
of which buffers                11,565
SLVT cells                      159 (0.1%)
cell area, taps aside           25,710 um2
utilization with macros         55%
func setup WNS / TNS            -14.2 ps / -0.50 ns
func hold WNS, fast corner      -12.0 ps
shift setup WNS / TNS           +5,631 ps / 0
shift hold WNS, fast corner     -9.0 ps
==============================  ====================

Setup repair had reached +0.1 ps before legalization. Detailed placement then
moved cells and lost 14 ps, so the placement stage now repairs once more
after legalization. Hold is left for the clock tree stage, and sign-off times
it in both modes.

3 Worst paths
=============

The worst setup paths of the functional mode are listed below, with the
number of cells between the two registers.

=======  ==================================================  ==================================================  =====
Slack    Start                                               End                                                 Cells
=======  ==================================================  ==================================================  =====
-14.2    ``u_merge.softmax_a[25]``                           ``u_merge.u_add_softmax.total_q[21]``               23
-9.4     ``u_apply.g_lane[2].u_lane.last_delay[0][138]``     ``u_apply.g_lane[2].u_lane.u_shift.total_q[9]``     25
-9.2     ``u_apply.g_lane[7].u_lane.u_shift.total_q[3]``     ``u_apply.g_lane[7].u_lane.u_shift.sum[10]``        27
-7.9     ``u_apply.g_lane[7].u_lane.u_center.sum[7]``        ``u_apply.g_lane[7].u_lane.u_exp.scaled_q[5]``      27
-6.9     ``u_reduce.u_beat.u_weighted.sum_q[5]``             ``u_reduce.u_beat.u_weighted.product[19]``          26
-6.6     ``u_reduce.u_beat.first_a_q[11]``                   ``u_reduce.u_beat.u_first_difference.total_q[26]``  25
-5.9     ``u_apply.g_lane[4].u_lane.mean_element[9]``        ``u_apply.g_lane[4].u_lane.u_center.total_q[9]``    27
-5.8     ``u_reduce.u_pair.first_a_q[28]``                   ``u_reduce.u_pair.u_first.total_q[17]``             27
=======  ==================================================  ==================================================  =====

All are the alignment and add stage of an FP32 adder (``total_q``), the
normalizing stage of a BF16 adder (``sum``), or a partial-product stage, at
23 to 27 cells. None is more than 2% of the period short.

4 Picture
=========

``first_placement.png`` shows run 9 (``make image``): macros in yellow, scan
flops in green, other cells in blue and signal pins in red.
