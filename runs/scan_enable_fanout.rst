.. ===========================================================================
.. scan_enable_fanout.rst
.. Repeater chain on scan_en in the first global placement
.. ===========================================================================

==============================
Repeater chain on scan_en
==============================

1 Run
=====

The first global placement of the full netlist (``make gplace`` on the first
synthesis, 20,325 scan flops) ended at a worst slack of -1,733 ps and a total
of -14,085 ns in the functional mode. The worst path started at the
``scan_en`` port:

.. code-block:: text

   455.0  455.0 v input external delay
    45.5  500.5 v scan_en (in)
    44.3  544.8 v load_slew4293/Y (BUFx12f_ASAP7_75t_L)
    33.9  578.7 v load_slew3543/Y (BUFx12f_ASAP7_75t_L)
   ...                                     (59 repeaters in series)
    36.5 2557.5 v wire3189/Y (BUFx12f_ASAP7_75t_L)
     3.0 2560.5 v u_reduce.u_beat.u_second_power.partial_q[15]$_DFF_P_/SE
              -1733.1   slack (VIOLATED)

2 Cause
=======

``scan_en`` drives the SE pin of every scan flop and clock gate. With no
fanout limit, the placer's timing repair fixed the net's slew by repeaters
along its Steiner tree, which strung them in series across the core. The
reset and the wide enables are built the same way.

3 Fix
=====

The flow sets a fanout limit of 16 after it reads the constraints
(``flow/load.tcl``), so repair builds a buffer tree for every wide net. The
limit is the flow's own and is not in the committed SDC, which sign-off reads.
A repair of the same placement with the limit gave a tree nine levels deep,
which setup repair then sizes. The global placement that followed is compared
below.

=====================  ==============  ==============
Figure                 Before          After
=====================  ==============  ==============
worst slack            -1,733 ps       -434 ps
total negative slack   -14,085 ns      -927 ns
worst path start       ``scan_en``     a register
=====================  ==============  ==============

Both runs used the first netlist, before any setup repair.
