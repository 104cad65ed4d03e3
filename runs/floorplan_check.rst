.. ===========================================================================
.. floorplan_check.rst
.. The flow's guards and the floorplan check on faulty input
.. ===========================================================================

==================================
Flow guards and floorplan check
==================================

1 Floorplan and scan check
==========================

``scripts/check_floorplan.tcl`` holds a placed database to the outline,
utilization, macro positions and orientations, keep-outs, pin sides and
layers, the power straps and the scan chains. On the global placement of the
committed RTL (run 11 of the table) it passed, and on its detailed placement
too:

.. code-block:: text

   Core 305.80 x 191.16 um, aspect 1.600, utilization 54.6%
   Scan chains: 1469 1470 1470 1470 1469 1470 1470 1470 1469 1470 1470 1470
                1469 1470 1470 1470, 23516 scan flops
   check_floorplan: all passed

``tests/cases/floorplan_bad.tcl`` wrote a copy of the global placement of
run 7 with three faults: ``u_running`` turned to R90, the ``opd_valid`` pin moved to the west
edge, and chain 3 cut after its first flop. The check then failed with exit
status 1:

.. code-block:: text

   FAIL  u_running: orientation R90 is not upright
   FAIL  u_running: 39 rows run within 2 um of it
   FAIL  opd_valid: pin on M4 at (0.04, 96.67) um is off its side
   FAIL  chain 3 ends at {} after 1 flops
   FAIL  1428 scan flops are on no chain
   FAIL  chain lengths differ: 1428 1428 1428 1 1428 1428 1428 1429 ...
   check_floorplan: 6 failed

The check also follows each chain through buffers and inverters and counts
the inversions, since SDFH shifts through QN. On the global placement of
run 9, which was stitched before chains of odd length got an inverter at
their end, it failed on the four chains of 1,429 flops:

.. code-block:: text

   FAIL  chain 3 inverts its data
   FAIL  chain 7 inverts its data
   FAIL  chain 11 inverts its data
   FAIL  chain 15 inverts its data
   check_floorplan: 4 failed

2 Flow guards
=============

Each stage of the flow stops on the faults below. Each was planted in a copy
of a script or a constraint file outside the repository, and the stage
stopped as listed.

=================================  ======================================================
Fault                              Stop
=================================  ======================================================
a port pattern that matches        ``constraints: STA-366 port 'spd_rows*' not found``
nothing (``spd_rows*``)            while the constraints are read
no output delay on the operand     ``There are 148 unconstrained endpoints``, then
outputs                            ``the timing setup is incomplete``
``u_running`` placed in R90        ``floorplan: u_running.u_macro is turned to R90``
VSS of ``u_final`` left open       ``pdn: u_final.u_macro/VSS is not connected``
=================================  ======================================================

A grid that falls apart is left to ``check_power_grid``, which the power grid
and placement stages run on both nets. No fault was planted for it.
