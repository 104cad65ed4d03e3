.. ===========================================================================
.. power_grid.rst
.. Pitch of the upper power straps from the IR-drop limit
.. ===========================================================================

==========================
Power grid strap pitch
==========================

1 Grid
======

The grid of ``flow/pdn.tcl`` has M1 and M2 rails on every row, M5 and M6
straps at the kit's 5.4 um pitch, and M7, M8 and M9 straps at a common pitch
``P``. M7 only carries M6 up to M8, and the M9 straps are the block's supply
pins. The SRAM and register-file macros have their supply pins as M4 strips,
which the M5 straps cross and join with vias.

2 Budget
========

The limit is a static drop of 3% of the 0.70 V typical supply on each net,
which is 21 mV. The densest load is an SRAM, at the 5 mW that the
specification's limits count for each 256x128 macro over its 16.72 x 84.0 um
(3.6 uW/um2, or 5.1 uA/um2 at 0.70 V). The standard cells are taken at the
same density, which bounds them while they stay below it.

The resistances are those of the platform's RC settings, per um of a strap of
the width used (M8 and M9 at 0.4 ohm a square). Each strap is fed at both ends
by the layer above, so its worst drop is ``r i L^2 / 8`` for a resistance
``r`` per um, a current ``i`` per um and a span ``L``.

The drop of each part of the grid at current density ``j`` = 5.1 uA/um2 is
listed below.

===================  ==============  ===========  ===========  ==============
Part                 r (ohm/um)      band (um)    span (um)    drop (mV)
===================  ==============  ===========  ===========  ==============
M1 and M2 rails      27.9            0.54         5.4          0.28
M2 to M5 vias        46 a stack      0.54 x 5.4                0.68
M5 straps, 0.12 um   3.86            5.4          5.4          0.39
M5 to M6 vias        5.9 an array    5.4 x 5.4                 0.88
M6 straps, 0.288 um  1.32            5.4          P            4.5e-3 P^2
M6 to M7 vias        1.0 an array    P x 5.4                   0.03 P
M7 straps, 0.544 um  0.735           P            P            4.7e-4 P^3
M8 straps, 1.6 um    0.25            P            P            1.6e-4 P^3
===================  ==============  ===========  ===========  ==============

The vias from M7 up to M9 carry less than 0.2 mV at any pitch considered.

3 Pitch
=======

Without the terms in ``P`` the drop is 2.2 mV, so the 21 mV limit allows
``P`` up to about 28 um. The block sits under the NPU's own grid, whose drop
adds to it, so the block takes only a third of the limit. At ``P`` = 16.2 um
(three M5 and M6 pitches) the sum is 6.7 mV, or 1.0% of the supply, and
the parts are listed below.

=====================  =========
Part                   mV
=====================  =========
below M6               2.2
M6 straps and vias     1.7
M7 straps              2.0
M8 straps and above    0.8
=====================  =========

The sum is an upper bound, because the worst points of the straps do not
coincide. The figure rests on the typical-only SRAM view and on an assumed
cell density, so it is an estimate. The sign-off IR check on the routed
database, with the workload's power, is the measurement, and has not been run
at this stage.

4 Register files
================

The estimate above spread the cells' current evenly and left the macros'
own feed out. Run 22's sign-off IR check, with the limits' macro powers
(3.0 mW a register file, 5.0 mW an SRAM), read 3.41% on VDD and 3.08% on
VSS, both worst at the register file ``u_final.u_macro``, and 2.7% at the
standard cells beside it; the SRAMs read 0.8%. A register file is 8.36 um
wide, so the core's M5 straps, 5.4 um apart, cross it with one strap of
each supply, and its 44 M4 supply strips reach M6 through that strap alone.
The ECO stage's ``flow/macro_grid.tcl`` adds M5 straps over each register
file 1.08 um apart, with their vias to the M4 strips and to the M6 straps
(``detailed_route.rst``, section 8). The sign-off figures of the routed
database with these straps are in ``signoff.rst``.
