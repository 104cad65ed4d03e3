.. ===========================================================================
.. abc_script.rst
.. Choice of the ABC mapping script
.. ===========================================================================

=====================
ABC mapping script
=====================

1 Runs
======

The same RTL was synthesised twice with ``make synth``, once with the flow's
default ABC script and once with ``ABC_AREA = 1``. Everything else was as in
``flow/config.mk`` (LVT, slow corner, ``-noabc``, no adder map, 909 ps). Each
netlist was then timed in the functional mode with no placement, so wires
carry no load.

2 Result
========

The two netlists compare as listed below.

==========================  ===============  ===============
Figure                      Default script   Area script
==========================  ===============  ===============
cells                       177,715          199,361
flip-flops                  22,852           22,852
standard-cell area          22,260 um2       23,591 um2
ABC time                    769 s            307 s
synthesis time              1,196 s          730 s
worst slack, no wires       -417.2 ps        +57.6 ps
total negative slack        -484.0 ns        0
==========================  ===============  ===============

The default script's worst paths ended in ``u_reduce.u_beat.u_scaled_square``
(1,280 ps of arrival). The area script's worst path ended in an apply lane's
``u_center`` adder with 57.6 ps to spare.

3 Decision
==========

``flow/config.mk`` sets ``ABC_AREA = 1``. The script maps for delay with
``map -B 0.9`` and then buffers and sizes against the clock period, which the
default script's sizing did not make up for. It costs 6% more cell area and
takes 40% of the ABC time.
