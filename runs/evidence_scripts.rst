.. ===========================================================================
.. evidence_scripts.rst
.. Latency, fanout and power evidence scripts, tested
.. ===========================================================================

=========================
Evidence scripts
=========================

1 Runs
======

The latency, fanout and power scripts now give the evidence that the
hand-off needs, and each was run on its faulty input in ``tests/cases/``.
The synthesized netlist used below is ``build/flow/synth/1_2_yosys.v`` of
the build of commit b1a5b5a. Nothing below was run on a routed netlist or
on the final database, so this record holds no hand-off figure.

2 Latency
=========

``scripts/latency_tb.sv`` loads rows of 128 columns and then reads each
row as one burst of eight beats, layer norm first, with ``spd_valid`` held
high from the first beat to the last. The block accepts a beat every
second cycle, so up to seven earlier beats are still in the pipeline when
one is accepted. ``scripts/latency.py`` requires exactly 14 cycles on every
beat, the beat's row and column on its operand, and a known operand other
than zero. For each mode it prints the first beat, the last beat and the
first beat accepted before the previous one's ``opd_valid``.

The synthesized netlist passed in 56 s with Icarus (1.9 GB resident), with
the lines below. The RTL gave the same edges.

.. code-block:: text

  1_2_yosys: beats of each read burst, edges counted from the start of the simulation
    mode        beat  role                        row  col accepted opd_valid latency previous opd_valid in flight
    layer_norm     0  first of burst                0    0      413       427      14                  -         0
    layer_norm     1  previous beat in the lanes    0   16      415       429      14                427         1
    layer_norm     7  last of burst                 0  112      427       441      14                439         7
    softmax        0  first of burst                1    0      461       475      14                  -         0
    softmax        1  previous beat in the lanes    1   16      463       477      14                475         1
    softmax        7  last of burst                 1  112      475       489      14                487         7
  CHECK latency 1_2_yosys layer_norm 14 on 8/8 beats, 1_2_yosys softmax 14 on 8/8 beats required 14 PASS

The layer-norm operands were ``38`` and ``b8`` (1.0 and -1.0 in FP8 E4M3)
for the inputs 1.0 and 3.0, as their mean of 2.0 and variance of 1.0
give. The thirteen-stage design of ``tests/cases/latency_bad.sv`` fails on
every beat. It also returns wrong tags, since it holds the tags of the
last accepted beat only.

.. code-block:: text

  latency_bad: layer_norm beat 0 (row 0 col 0) latency 13
  latency_bad: layer_norm beat 0 operand tags row 0 col 96, expected row 0 col 0
  ...
  CHECK latency latency_bad layer_norm 13 on 8/8 beats, latency_bad softmax 13 on 8/8 beats required 14 FAIL

3 Fanout
========

``scripts/fanout.tcl`` counts the final sinks of every register output
through buffers and inverters, scan inputs included. It now lists every
register output at exactly the limit of 24 sinks by name, and states how
reset is set aside. A register whose data input is the ``rst_n`` pin
through buffers and inverters alone drives the internal reset, and its
output nets are not judged. Registers that take ``rst_n`` through other
logic, such as the ready registers, are counted like any other, and so is
every register that the internal reset reaches. The CHECK line gives the
number at the limit and the number set aside.

The placed database ``build/flow/3_2_place.odb`` of the build of commit
b1a5b5a was checked in one session of 60 s (1.0 GB resident). The clock
tree of that build stopped with an error, so no global-route database was
made, and the placed one, which holds the scan flops and the register
copies, was taken instead. Its figures are not the routed netlist's.

.. code-block:: text

  Reset set aside: registers that load the rst_n pin through buffers and inverters alone
  (1 below) drive the internal reset, and their output nets are not judged.
  Every other register output is counted, the ready registers' included.
    reset register output                                        cell                     sinks
    rst_n_q$_DFF_P_/QN                                           SDFHx1_ASAP7_75t_L         362

  22891 register outputs counted, 182 at the limit of 24 sinks:
    register output                                              cell                     sinks
    u_final.u_macro/rdata_out[63]                                fakeregfile_128x64          24
    u_finalize.epsilon_entry[2]_copy0$_SDFFE_PN0P_/QN            SDFHx1_ASAP7_75t_L          24
    ...
  CHECK fanout max 24 limit 24 at_limit 182 reset_set_aside 1 PASS

The 182 outputs at the limit fall into the groups below, counted over
their copies and bits.

==============================================  ======
Register                                        At 24
==============================================  ======
``u_merge.read_pointer``                        35
``u_reduce.u_beat.softmax_q``                   31
``u_merge.stage_slot[10]``                      12
``u_ingress.g_queue[0..3].older_pending``       44
``u_merge.stage_slot[17]``                      10
``u_ingress.buffer_read_pointer``               8
other registers of reduction, merge, finalize   41
``u_final.u_macro`` read data bit 63            1
==============================================  ======

The register of ``tests/cases/fanout_bad.v``, with 25 sinks, still fails.

.. code-block:: text

  Reset set aside: registers that load the rst_n pin through buffers and inverters alone
  (1 below) drive the internal reset, and their output nets are not judged.
  ...
  26 register outputs counted, 0 at the limit of 24 sinks:
  ...
  Worst ten register outputs:
    u_broadcast/QN                                               SDFHx1_ASAP7_75t_R          25
  ...
  CHECK fanout max 25 limit 24 at_limit 0 reset_set_aside 1 FAIL

4 Power
=======

``scripts/power_window.tcl`` prints the Liberty files that it read and
every group of OpenSTA's ``design_power`` (total, sequential,
combinational, clock, macro and pad, each with internal, switching, leakage
and total power), beside the unchanged ``POWER stdcell`` line.
``scripts/power_ratio.py --report DIR`` writes ``full_load.rpt`` and
``idle.rpt`` into ``DIR``. Each names the window, the bench run, the
netlist, the SPEF, the constraints and the corner of the Liberty files, and
gives the split into clock network, registers, logic, pads, standard cells,
macros and total, with the leakage summed. The macro row and the total are
marked as estimates. The full-load report states how its figure relates to
sign-off's power figure, from the sign-off configuration's ``[power]``
table. ``make power-report`` runs it on ``build/flow/6_final.v`` and
``build/flow/6_final.spef`` into ``build/flow/reports/power``, and ``make
checks`` writes the same reports.

The free-running flops of ``tests/cases/power_bad.v`` still fail, and both
reports were written.

.. code-block:: text

  load: clock network 0.0000 mW, registers 0.0185 mW, logic 0.0000 mW, macros 0.0000 mW (estimate), leakage 0.0000 mW
  idle: clock network 0.0000 mW, registers 0.0185 mW, logic 0.0000 mW, macros 0.0000 mW (estimate), leakage 0.0000 mW
  CHECK power_ratio idle 0.0185 mW load 0.0185 mW without parasitics ratio 100.0% limit 15% FAIL

``power_ratio.py`` was not run on a netlist of the whole design, because
its Verilator build of the synthesized netlist had passed 5.7 GB resident
when it was stopped. ``power_window.tcl`` alone was run on the synthesized
netlist, without parasitics, with an Icarus trace of 400 to 500 ns of the
latency testbench (the layer-norm burst, pass 1 idle), to see its lines on
the whole design. It annotated all 581,804 pins in 62 s with 1.1 GB
resident. These figures come from that short trace and not from the
workload, so they are no power result of the block.

.. code-block:: text

  POWER group total internal 2.762795e-02 switching 1.485002e-03 leakage 9.834708e-04 total 3.009643e-02
  POWER group sequential internal 3.030714e-03 switching 9.887549e-05 leakage 5.000697e-05 total 3.179596e-03
  POWER group combinational internal 8.633752e-04 switching 8.858660e-04 leakage 1.594699e-04 total 1.908711e-03
  POWER group clock internal 3.981773e-05 switching 5.003171e-04 leakage 3.694912e-07 total 5.405043e-04
  POWER group macro internal 2.369430e-02 switching 0.000000e+00 leakage 7.734000e-04 total 2.446770e-02
  POWER group pad internal 0.000000e+00 switching 0.000000e+00 leakage 0.000000e+00 total 0.000000e+00
  POWER stdcell 5.628729e-03 macro 2.446770e-02 total 3.009643e-02
