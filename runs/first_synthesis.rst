.. ===========================================================================
.. first_synthesis.rst
.. Cell count of the first synthesis of the full RTL
.. ===========================================================================

=======================
First full synthesis
=======================

1 Run
=====

``make synth`` mapped the complete RTL for the first time, at the slow corner
with LVT cells, no adder map, ``-noabc`` and the flow's ABC script at 909 ps.
``flow/synth.tcl`` kept the marked register copies and inferred the stage clock
gates. Yosys took 1,091 s, of which ABC took 728 s.

2 Result
========

The netlist is about three times the planned size, as listed below.

===============================  ============  ==============
Figure                           Netlist       Plan
===============================  ============  ==============
cells                            169,787       50,000-60,000
of which buffers and ties        10,929
logic cells                      158,858
flip-flops (DFFHQNx1)            20,325        about 11,200
stage clock gates (ICGx1)        117
unit clock gates (ICGx2)         7
standard-cell area               21,132 um2    about 9,000 um2
macro area                       6,180 um2     6,180 um2
===============================  ============  ==============

The specification plans 100,000 cells, and sign-off's size check allows
1.5 times that in logic cells, so the netlist is 6% over the 150,000 that the
check accepts.

The flip-flops of the mapped netlist are counted by unit below.

==========================  ===========
Unit                        Flip-flops
==========================  ===========
``u_apply``                 7,762
``u_reduce``                5,534
``u_merge``                 4,106
``u_ingress``               1,667
``u_finalize``              1,240
top level                   16
==========================  ===========

A generic synthesis that kept the hierarchy gave the same picture in gates:
segment reduction 83,000 (of which ``u_beat`` 57,000, with eight
``nsu_multiplier_24`` of 3,349 gates each in the reduction), apply 65,000
(each lane's ``nsu_bf16_exp`` 3,299 gates and 264 flip-flop bits), merge
21,000, finalize 8,000 and ingress 3,000.

3 Outline
=========

At 54% starting utilization and 1.6:1 the floorplan stage made a core of
292.73 x 183.06 um from 22,740 um2 of cells (each flop counted as its SDFH
twin) and the macros. The outline is therefore not fixed yet. It follows the
synthesis until the RTL is frozen.
