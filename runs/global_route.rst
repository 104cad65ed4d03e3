.. ===========================================================================
.. global_route.rst
.. Global routing of run 15 and the setup repair at that stage
.. ===========================================================================

==============
Global route
==============

1 Runs
======

Runs 16 to 18 routed the database of run 15 with ``flow/global_route.tcl``
on M2 to M7 (clock on M4 to M7) at the flow's layer adjustment of 0.25,
then repaired it on global-route parasitics. Timing is at the slow corner
with propagated clocks and the constraints read after the tree.

2 Congestion
============

Run 15's database routed without overflow on the first pass. Run 12, with
its hold buffers packed at the SRAM pin edges, had not (``clock_tree.rst``).
Most wires sit on M2 and M3.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1207137        539227           44.67%             0 /  0 /  0
  M3             1670186        506252           30.31%             0 /  0 /  0
  M4             1287926        227489           17.66%             0 /  0 /  0
  M5             1298646         58328            4.49%             0 /  0 /  0
  M6              890279         66636            7.48%             0 /  0 /  0
  M7              932385          2374            0.25%             0 /  0 /  0
  Total          7286559       1400306           19.22%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1102476 um

3 Setup repair
==============

On global-route parasitics the worst setup slack read -50.45 ps, against
-3.31 ps on placement parasitics after the tree, with 2,777 failing
endpoints in the reduction and apply adders. Run 16 repaired setup there and
was stopped after 40 minutes at -30.6 ps. Run 17 capped the repair with
``-max_iterations 600``, which did not end it, and was stopped at
iteration 1,061 with -44.7 ps. Run 18 leaves setup to the routed database
and repairs only hold at this stage.

::

  [INFO RSZ-0046] Found 362 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 355 hold buffers.
  [INFO ANT-0002] Found 0 net violations.
  Design area 31828 um^2 59% utilization.
  worst slack max -53.41
  tns max -72343.81
  worst slack min 10.00

The figures of the three runs are listed below.

=====  ===========================  =========  =========  ==========  =========
Run    Setup repair at this stage   WNS (ps)   TNS (ns)   Hold (ps)   Result
=====  ===========================  =========  =========  ==========  =========
16     full                         -30.6                             stopped
17     ``-max_iterations 600``      -44.7                             stopped
18     none, hold only              -53.41     -72.3      +10.00      routed on
=====  ===========================  =========  =========  ==========  =========

Setup in run 18 is an estimate from global-route parasitics. It has still
to be timed on the extracted routed database.

4 Picture
=========

``global_route.png`` shows the database of run 18, drawn by
``scripts/layout_png.py`` from its DEF: the four SRAMs in two pairs on the
south edge of the pass-2 half, ``u_running`` in the south of pass 1 and
``u_final`` under the north edge between the passes.
