.. ===========================================================================
.. macro_pin_access.rst
.. Detailed routing of run 18 and the macros' pins off their tracks
.. ===========================================================================

====================
Macro pin access
====================

1 Run
=====

``make gds`` started detailed routing on the database of run 18 with 14
threads. The first attempt stopped at once because ``detailed_route`` now
refuses ``-top_routing_layer`` (DRT-0510), and the stage sets its layers
with ``set_routing_layers`` since. The second attempt stopped in the first
iteration, at 20%, after three minutes:

::

  Failed to find a path between pin u_running.u_macro/rdata_out[9] and source aps:
  [ERROR DRT-0255] Maze Route cannot find path of net run_read_data\[9\] in worker of routeBox ( 87780 0 ) ( 91770 3990 ).
  [ERROR DRT-0255] Maze Route cannot find path of net u_gamma0.address\[3\] in worker of routeBox ( 191520 79800 ) ( 195510 83790 ).
      Completing 20% with 0 violations.
      elapsed time = 00:02:59, memory = 36515.84 (MB).
  Error: detail_route.tcl, 27 DRT-0255

Every failing pin belonged to a macro. The router's memory had reached
36.5 GB of the machine's 47 GB at that point.

2 Cause
=======

The SRAM and register-file pins are 24 nm squares on M4 at the macro's
edge, and the macros' obstructions leave them reachable only along an M4
track. M4 tracks lie at 12 nm plus a multiple of 48 nm. The floorplan put
the south macros at y = 1.080 um and ``u_final`` at 150.540 um, which set
every pin centre 24 nm (12 nm for ``u_final``) off its track. All
1,480 macro signal pins were off their tracks.

3 Fix
=====

``flow/floorplan.tcl`` now moves each macro by less than one M4 pitch, up
or down at the north edge, until its pin centres lie on the tracks. The
south macros stand at y = 1.104 um and ``u_final`` at 150.528 um, and the
floorplan stage then leaves no pin off its track.

``scripts/check_floorplan.tcl``, which CI runs on the placed database, now
fails on a macro pin off its M4 track, and it treats a gap of less than
one M4 pitch to the core edge as flush. On the placed database of run 18 it
failed as intended:

::

  FAIL  u_gamma0: 266 pins off the M4 tracks
  FAIL  u_beta0: 266 pins off the M4 tracks
  FAIL  u_gamma1: 266 pins off the M4 tracks
  FAIL  u_beta1: 266 pins off the M4 tracks
  FAIL  u_running: 208 pins off the M4 tracks
  FAIL  u_final: 208 pins off the M4 tracks

The check of the SRAMs' place on the south edge allows the same shift. On
the global placement of the fixed floorplan (``make gplace``) the floorplan
check passes, and so does ``signoff run --early``.

The fix changes the floorplan, so every stage from the floorplan on must be
run again. That run had not reached detailed routing when this record was
written, so whether the router now reaches every macro pin, and how much
memory it needs, is still open.

4 Runs after the fix
====================

Run 19 took the frozen RTL's netlist through the fixed floorplan again. It
reached detailed placement at +0.14 ps setup and 56% utilization, and the
clock tree, and was stopped in the tree's repair to give its memory to run
20.

Run 20 took the database of run 15, moved its macros onto their tracks by
the same rule, built the power grid again and ran the committed global and
detailed route stages on it. It is a side run to learn whether the router
now reaches the macro pins and how much memory it needs. Its database does
not come from the committed flow, since its placement predates the fix.
Global routing again had no overflow, at -50.45 ps on global-route
parasitics, with hold met after 405 buffers. In detailed routing the first
iteration passed the point where run 18 stopped with no DRT-0255 error:

::

      Completing 20% with 0 violations.
      elapsed time = 00:03:16, memory = 32210.61 (MB).
      Completing 30% with 7838 violations.
      elapsed time = 00:04:50, memory = 38242.46 (MB).
      Completing 40% with 7838 violations.
      elapsed time = 00:07:31, memory = 38194.84 (MB).
      Completing 60% with 15680 violations.
      elapsed time = 00:12:57, memory = 42266.70 (MB).

The router held 42 GB of the machine's 47 GB with 12 threads at 60% of its
first iteration, so a detailed route at this size leaves no room for a
second flow beside it, and fewer threads may be needed. Run 20 was stopped
there, before the end of its first iteration, so its violation count says
nothing yet about the routed result.

