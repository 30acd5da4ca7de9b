r21-breakdown: power of release 2.2 by group, unit, clock part, SRAM and pad
============================================================================

Sign-off gives the chip's power as one figure and five group totals. This
record breaks the same figure down by unit, clock part, SRAM and pad group,
so that you can see where the core's 39.2 mW goes before the next release.

What was read
-------------

The sign-off run is r20-release (release 2.2, commit 0efbb92, configuration
``sanetsch_eco``), read from ``build/signoff/sanetsch_eco/`` of that run
and never written:

- ``power/instances.tsv``: the power of each of the 106,819 leaf instances
  at the typical corner, with the extracted SPEF and the workload's activity.
- ``activity/activity.tcl``: the toggle rate and duty of 130,733 pins and
  ports in the window 6,588 to 147,503 ns of the bench's workload run on the
  final netlist.
- ``layout/final.odb`` (sha1 474172f91984...), through
  ``scripts/power_netlist.tcl``, which writes every instance's master and
  type, whether it is a flip-flop or latch, and each signal pin's net and
  direction (130,753 pins).
- ``report.json`` for the group totals, and ``power/macro*.lib`` for the
  SRAMs' read and write energies.

The commands were::

   SIGNOFF_DIR=<run>/build/signoff/sanetsch_eco POWER_NETLIST=netlist.tsv \
     openroad -exit -no_splash -threads 1 scripts/power_netlist.tcl
   scripts/power_breakdown.py <run>/build/signoff/sanetsch_eco netlist.tsv \
     --run r20-release --pixel-monitor workload.log -o tables.rst

The dump took 28 s and the breakdown 10 s. Every figure below is from
r20-release unless it says otherwise. Power is in mW.

Group rule
----------

The script reproduces sign-off's five group totals exactly (to 0.0001 mW)
with this rule, applied in this order:

#. macro: the master is a LEF block (the eleven SRAMs).
#. pad: the master is a pad class (I/O and supply pads, corners, pad
   fillers).
#. clock: at least one output pin is in a clock network. The networks are
   traced from the ``core_clk`` and ``rx_clk`` ports through every cell
   except flip-flops, latches and SRAMs, and through a clock gate only from
   its ``CLK`` pin. A cell without an output (antenna diode, bond pad) is
   never a clock cell.
#. sequential: a flip-flop or latch (``all_registers``).
#. combinational: everything else, fill and decap included.

The traced clock cells are the same 3,076 cells that sign-off's own
``clocks.log`` lists outside the pads and SRAMs. Because every clock cell
has one output, "any output" and "all outputs" give the same set here.

Failure on bad input
--------------------

A copy of ``instances.tsv`` without its ``switching_w`` column (under
``/tmp/so_cut/power/``, with the other inputs linked) was given to the
script. It stopped with exit status 1::

   power_breakdown: reading /tmp/so_cut/power/instances.tsv
   power_breakdown: error: /tmp/so_cut/power/instances.tsv has no column switching_w (header: instance cell internal_w leakage_w total_w)

A missing sign-off folder also ends with exit status 1 and names the file.
The script ends with exit status 2 after writing its tables if a group total
differs from sign-off's by more than 0.01 mW.

Attribution
-----------

A cell belongs to a unit by its name when it lies under ``u_core.u_NAME``.
Cells under an SRAM wrapper (``u_coef_bank[i]``, ``u_transpose[i]``,
``u_commit_buffer[i]``, ``u_payload_fifo.u_ram``) are counted with that SRAM,
and ``spare_*`` cells as spares. A clock cell without such a name goes to
the unit that owns every register and SRAM clock pin below it, or to the
shared clock tree when there is more than one. Every other flat cell
(``_12345_``, ``place*``, ``hold*``, ``wire*``, ``rebuffer*``) takes the
majority unit of the cells that its outputs drive, taken in reverse
topological order so that chains of buffers follow their last cell. A cell
that drives nothing attributable (output ports, for example) takes the
majority of its drivers. Of 28,370 flat cells (4.939 mW), 8 cells with
0.000 mW were left without a unit.

Full rate means an output (for a register, the ``CLK`` pin) toggling at 99%
or more of its domain's clock, 236.128 M transitions per second for
``core_clk`` and 200 M for the link clock.

Groups
------

.. list-table:: Power by sign-off's group, r20-release (mW)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Sign-off
     - Difference
   * - macro
     - 11
     - 11.690
     - 0.063
     - 0.002
     - 11.755
     - 11.755
     - +0.0000
   * - pad
     - 204
     - 6.588
     - 21.061
     - 0.000
     - 27.648
     - 27.648
     - +0.0000
   * - clock
     - 3076
     - 10.310
     - 4.634
     - 0.003
     - 14.948
     - 14.948
     - +0.0000
   * - sequential
     - 5166
     - 7.077
     - 0.419
     - 0.004
     - 7.499
     - 7.499
     - +0.0000
   * - combinational
     - 98362
     - 1.459
     - 3.476
     - 0.026
     - 4.961
     - 4.961
     - +0.0000
   * - total
     - 106819
     - 37.123
     - 29.653
     - 0.035
     - 66.811
     - 66.811
     - -0.0000

Units
-----

.. list-table:: Core power by unit, r20-release (mW, pads left out)
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Clock
     - Logic
     - Macro
     - Total
     - % of core
   * - arith_decoder
     - 12101
     - 1.531
     - 1.420
     - 2.284
     - 0.000
     - 5.236
     - 13.4
   * - lossless_builder
     - 2753
     - 0.436
     - 0.479
     - 0.179
     - 0.000
     - 1.094
     - 2.8
   * - refine_unit
     - 6313
     - 1.301
     - 1.285
     - 0.490
     - 0.000
     - 3.077
     - 7.9
   * - transform
     - 5434
     - 1.522
     - 1.696
     - 0.610
     - 0.000
     - 3.829
     - 9.8
   * - color_convert
     - 1723
     - 0.115
     - 0.095
     - 0.250
     - 0.000
     - 0.460
     - 1.2
   * - commit_unit
     - 1280
     - 0.350
     - 0.360
     - 0.086
     - 0.000
     - 0.797
     - 2.0
   * - packet_parser
     - 1369
     - 0.310
     - 0.128
     - 0.020
     - 0.000
     - 0.458
     - 1.2
   * - config_regs
     - 80
     - 0.021
     - 0.004
     - 0.000
     - 0.000
     - 0.025
     - 0.1
   * - payload_fifo
     - 859
     - 0.603
     - 0.606
     - 0.137
     - 0.000
     - 1.346
     - 3.4
   * - pixel_port
     - 622
     - 0.476
     - 0.362
     - 0.177
     - 0.000
     - 1.016
     - 2.6
   * - rx_link
     - 224
     - 0.283
     - 0.233
     - 0.057
     - 0.000
     - 0.572
     - 1.5
   * - mbist_core
     - 955
     - 0.265
     - 0.320
     - 0.119
     - 0.000
     - 0.703
     - 1.8
   * - mbist_link
     - 348
     - 0.158
     - 0.077
     - 0.014
     - 0.000
     - 0.249
     - 0.6
   * - clock_reset
     - 16
     - 0.030
     - 0.043
     - 0.006
     - 0.000
     - 0.079
     - 0.2
   * - spare cells
     - 1060
     - 0.096
     - 0.003
     - 0.000
     - 0.000
     - 0.099
     - 0.3
   * - clock tree shared by units
     - 891
     - 0.000
     - 7.551
     - 0.000
     - 0.000
     - 7.551
     - 19.3
   * - fill, decap and antenna cells
     - 67916
     - 0.000
     - 0.000
     - 0.022
     - 0.000
     - 0.022
     - 0.1
   * - not attributed
     - 8
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - u_coef_bank[0]
     - 214
     - 0.000
     - 0.022
     - 0.070
     - 1.011
     - 1.103
     - 2.8
   * - u_coef_bank[1]
     - 132
     - 0.000
     - 0.054
     - 0.012
     - 1.021
     - 1.087
     - 2.8
   * - u_coef_bank[2]
     - 175
     - 0.000
     - 0.023
     - 0.039
     - 1.020
     - 1.082
     - 2.8
   * - u_coef_bank[3]
     - 132
     - 0.000
     - 0.024
     - 0.032
     - 1.029
     - 1.085
     - 2.8
   * - u_coef_bank[4]
     - 136
     - 0.000
     - 0.021
     - 0.011
     - 1.019
     - 1.052
     - 2.7
   * - u_coef_bank[5]
     - 126
     - 0.000
     - 0.024
     - 0.012
     - 1.027
     - 1.063
     - 2.7
   * - u_commit_buffer[0]
     - 324
     - 0.000
     - 0.000
     - 0.041
     - 1.063
     - 1.105
     - 2.8
   * - u_commit_buffer[1]
     - 254
     - 0.000
     - 0.000
     - 0.027
     - 1.063
     - 1.091
     - 2.8
   * - u_payload_fifo.u_ram
     - 351
     - 0.000
     - 0.067
     - 0.065
     - 1.048
     - 1.181
     - 3.0
   * - u_transpose[0]
     - 433
     - 0.000
     - 0.023
     - 0.072
     - 1.195
     - 1.290
     - 3.3
   * - u_transpose[1]
     - 386
     - 0.000
     - 0.028
     - 0.128
     - 1.257
     - 1.413
     - 3.6
   * - core
     - 106615
     -  
     -  
     -  
     -  
     - 39.163
     - 100.0

Flat cells attributed by connectivity: 28370, 4.939 mW. Not attributed: 8 cells, 0.000 mW (0.00% of the core).

Clock network
-------------

.. list-table:: Clock power by domain and part, r20-release (mW)
   :header-rows: 1

   * - Domain
     - Part
     - Cells
     - Types
     - Internal
     - Switching
     - Total
     - At full rate
   * - core_clk
     - trunk
     - 4
     - buf_16 4
     - 0.069
     - 0.060
     - 0.129
     - 4
   * - core_clk
     - H-tree
     - 15
     - buf_16 15
     - 0.262
     - 0.305
     - 0.567
     - 15
   * - core_clk
     - taps
     - 16
     - buf_16 16
     - 0.274
     - 0.127
     - 0.401
     - 16
   * - core_clk
     - buffers below the taps, ungated
     - 227
     - buf_16 227
     - 3.889
     - 1.661
     - 5.550
     - 227
   * - core_clk
     - buffers below clock gates
     - 589
     - buf_16 589
     - 1.002
     - 0.450
     - 1.453
     - 0
   * - core_clk
     - leaf buffers
     - 845
     - buf_16 845
     - 1.214
     - 0.356
     - 1.571
     - 0
   * - core_clk
     - balancing heads
     - 322
     - buf_8 322
     - 0.980
     - 0.645
     - 1.625
     - 79
   * - core_clk
     - delay cells
     - 150
     - buf_2 81, dlygate4sd2_1 41, dlygate4sd1_1 28
     - 0.367
     - 0.171
     - 0.538
     - 129
   * - core_clk
     - other inserted buffers
     - 397
     - inv_1 357, buf_1 28, buf_16 5, 2 more
     - 0.138
     - 0.000
     - 0.138
     - 36
   * - core_clk
     - clock gates
     - 350
     - slgcp_1 350
     - 0.789
     - 0.080
     - 0.869
     - 0
   * - link clock
     - leaf buffers
     - 68
     - buf_16 57, buf_8 11
     - 0.729
     - 0.273
     - 1.002
     - 50
   * - link clock
     - clock gates
     - 4
     - slgcp_1 4
     - 0.015
     - 0.003
     - 0.019
     - 0
   * - link clock
     - clock mux
     - 1
     - mux2_2 1
     - 0.003
     - 0.023
     - 0.026
     - 1
   * - link clock
     - tree buffers
     - 83
     - buf_16 33, inv_1 17, buf_8 11, 8 more
     - 0.560
     - 0.465
     - 1.025
     - 69
   * - pix_clk branch
     - inverter, delay and driver
     - 5
     - dlygate4sd3_1 3, inv_1 1, buf_8 1
     - 0.020
     - 0.013
     - 0.033
     - 5
   * - all
     -  
     - 3076
     -  
     - 10.310
     - 4.634
     - 14.948
     -  

SRAM clock pins: 28 on 14 nets (14 of them reach SRAM pins only), driven by 14 cells with 0.179 mW of switching power (0.300 mW in all). These drivers are also counted in the parts above.

Flip-flops
----------

.. list-table:: Flip-flops and latches by unit, r20-release
   :header-rows: 1

   * - Unit
     - Count
     - Power (mW)
     - At full rate
     - Mean clock activity
   * - arith_decoder
     - 1597
     - 1.531
     - 40
     - 0.055
   * - lossless_builder
     - 603
     - 0.436
     - 18
     - 0.101
   * - refine_unit
     - 887
     - 1.301
     - 63
     - 0.219
   * - transform
     - 802
     - 1.522
     - 32
     - 0.249
   * - color_convert
     - 59
     - 0.115
     - 1
     - 0.259
   * - commit_unit
     - 322
     - 0.350
     - 29
     - 0.178
   * - packet_parser
     - 222
     - 0.310
     - 29
     - 0.187
   * - config_regs
     - 36
     - 0.021
     - 4
     - 0.111
   * - payload_fifo
     - 264
     - 0.603
     - 66
     - 0.395
   * - pixel_port
     - 108
     - 0.476
     - 107
     - 0.991
   * - rx_link
     - 75
     - 0.283
     - 27
     - 0.602
   * - mbist_core
     - 73
     - 0.265
     - 51
     - 0.699
   * - mbist_link
     - 42
     - 0.158
     - 36
     - 0.857
   * - clock_reset
     - 6
     - 0.030
     - 6
     - 1.000
   * - spare cells
     - 70
     - 0.096
     - 11
     - 0.286
   * - all
     - 5166
     - 7.499
     - 520
     -  

Clock gates
-----------

.. list-table:: Clock gates with their copies, r20-release
   :header-rows: 1

   * - Gate
     - Copies
     - Unit
     - Registers
     - Enable duty
     - Gate and tree (mW)
   * - u_refine_unit.u_work_gate
     - 11
     - refine_unit
     - 197
     - 0.256
     - 0.357
   * - u_refine_unit.u_sum_gate
     - 8
     - refine_unit
     - 207
     - 0.241
     - 0.349
   * - u_arith_decoder.g_context[*].u_context_gate (128 gates)
     - 142
     - arith_decoder
     - 904
     - 0.001 to 0.069
     - 0.319
   * - u_arith_decoder.u_coder_gate
     - 4
     - arith_decoder
     - 71
     - 0.610
     - 0.303
   * - u_transform.g_lane[0].u_high_gate
     - 7
     - transform
     - 100
     - 0.250
     - 0.258
   * - u_transform.g_lane[1].u_high_gate
     - 4
     - transform
     - 99
     - 0.250
     - 0.249
   * - u_transform.g_lane[1].u_even_gate
     - 4
     - transform
     - 96
     - 0.250
     - 0.246
   * - u_transform.u_row_gate
     - 9
     - transform
     - 196
     - 0.123
     - 0.239
   * - u_transform.u_column_gate
     - 5
     - transform
     - 100
     - 0.248
     - 0.203
   * - u_transform.g_lane[0].u_even_gate
     - 5
     - transform
     - 99
     - 0.250
     - 0.191
   * - u_lossless_builder.u_syntax_gate
     - 2
     - lossless_builder
     - 41
     - 0.610
     - 0.180
   * - u_refine_unit.u_dout_gate
     - 8
     - refine_unit
     - 195
     - 0.121
     - 0.177
   * - u_commit_unit.u_write_gate
     - 3
     - commit_unit
     - 57
     - 0.400
     - 0.150
   * - u_transform.g_lane[1].u_odd_gate
     - 3
     - transform
     - 49
     - 0.246
     - 0.122
   * - u_color_convert.u_pixel_gate
     - 4
     - color_convert
     - 59
     - 0.246
     - 0.109
   * - u_refine_unit.g_fill[*].u_fill_gate (6 gates)
     - 12
     - refine_unit
     - 194
     - 0.045 to 0.045
     - 0.098
   * - u_transform.g_lane[0].u_odd_gate
     - 2
     - transform
     - 50
     - 0.246
     - 0.085
   * - u_rx_link.u_data_gate
     - 1
     - rx_link
     - 33
     - 0.379
     - 0.075
   * - u_lossless_builder.g_cache[*].u_entry_gate (16 gates)
     - 19
     - lossless_builder
     - 389
     - 0.004 to 0.079
     - 0.073
   * - u_payload_fifo.u_held_gate
     - 2
     - payload_fifo
     - 33
     - 0.293
     - 0.071
   * - u_payload_fifo.g_queue[0].u_entry_gate
     - 1
     - payload_fifo
     - 32
     - 0.293
     - 0.067
   * - u_arith_decoder.g_buffer[*].u_entry_gate (16 gates)
     - 32
     - arith_decoder
     - 530
     - 0.001 to 0.001
     - 0.064
   * - u_packet_parser.u_refine_gate
     - 1
     - packet_parser
     - 32
     - 0.269
     - 0.061
   * - u_packet_parser.u_words_gate
     - 2
     - packet_parser
     - 11
     - 0.288
     - 0.043
   * - u_payload_fifo.u_write_gate
     - 1
     - payload_fifo
     - 19
     - 0.379
     - 0.043
   * - u_rx_link.u_lower_gate
     - 1
     - rx_link
     - 16
     - 0.379
     - 0.042
   * - u_payload_fifo.u_read_gate
     - 1
     - payload_fifo
     - 19
     - 0.293
     - 0.038
   * - u_lossless_builder.u_pixel_gate
     - 2
     - lossless_builder
     - 32
     - 0.155
     - 0.036
   * - u_payload_fifo.g_queue[1].u_entry_gate
     - 1
     - payload_fifo
     - 32
     - 0.131
     - 0.030
   * - u_refine_unit.u_work_param_gate
     - 4
     - refine_unit
     - 31
     - 0.045
     - 0.025
   * - u_payload_fifo.g_queue[2].u_entry_gate
     - 2
     - payload_fifo
     - 33
     - 0.060
     - 0.019
   * - u_lossless_builder.g_queue[0].u_entry_gate
     - 2
     - lossless_builder
     - 35
     - 0.051
     - 0.015
   * - u_lossless_builder.g_queue[2].u_entry_gate
     - 2
     - lossless_builder
     - 35
     - 0.051
     - 0.015
   * - u_lossless_builder.g_queue[1].u_entry_gate
     - 2
     - lossless_builder
     - 35
     - 0.051
     - 0.015
   * - u_commit_unit.g_entry[1].u_entry_gate
     - 2
     - commit_unit
     - 35
     - 0.038
     - 0.012
   * - u_commit_unit.g_entry[2].u_entry_gate
     - 2
     - commit_unit
     - 35
     - 0.038
     - 0.012
   * - u_commit_unit.g_entry[0].u_entry_gate
     - 2
     - commit_unit
     - 35
     - 0.039
     - 0.012
   * - u_commit_unit.g_entry[3].u_entry_gate
     - 2
     - commit_unit
     - 35
     - 0.038
     - 0.012
   * - u_lossless_builder.u_literal_gate
     - 1
     - lossless_builder
     - 23
     - 0.074
     - 0.011
   * - u_packet_parser.u_lossless_gate
     - 2
     - packet_parser
     - 34
     - 0.015
     - 0.007
   * - u_mbist_core.u_march.u_capture_gate
     - 4
     - mbist_core
     - 22
     - 0.000
     - 0.007
   * - u_refine_unit.u_header_gate
     - 3
     - refine_unit
     - 14
     - 0.004
     - 0.006
   * - u_packet_parser.u_address_gate
     - 3
     - packet_parser
     - 24
     - 0.003
     - 0.006
   * - u_payload_fifo.g_queue[3].u_entry_gate
     - 1
     - payload_fifo
     - 32
     - 0.017
     - 0.006
   * - u_commit_unit.g_address[1].u_address_gate
     - 3
     - commit_unit
     - 25
     - 0.001
     - 0.006
   * - u_commit_unit.g_address[2].u_address_gate
     - 3
     - commit_unit
     - 25
     - 0.001
     - 0.006
   * - u_commit_unit.g_address[3].u_address_gate
     - 3
     - commit_unit
     - 24
     - 0.001
     - 0.006
   * - u_commit_unit.g_address[0].u_address_gate
     - 3
     - commit_unit
     - 24
     - 0.001
     - 0.006
   * - u_arith_decoder.u_second_gate
     - 1
     - arith_decoder
     - 32
     - 0.014
     - 0.005
   * - u_arith_decoder.u_first_gate
     - 1
     - arith_decoder
     - 32
     - 0.014
     - 0.005
   * - u_packet_parser.u_header_gate
     - 2
     - packet_parser
     - 29
     - 0.004
     - 0.004
   * - u_packet_parser.u_config_gate
     - 2
     - packet_parser
     - 34
     - 0.000
     - 0.004
   * - u_packet_parser.u_position_gate
     - 1
     - packet_parser
     - 16
     - 0.004
     - 0.002
   * - u_packet_parser.u_product_gate
     - 1
     - packet_parser
     - 16
     - 0.003
     - 0.002
   * - u_config_regs.u_width_gate
     - 1
     - config_regs
     - 8
     - 0.000
     - 0.002
   * - u_config_regs.u_base_gate
     - 1
     - config_regs
     - 24
     - 0.000
     - 0.002
   * - u_mbist_link.u_march.u_capture_gate
     - 1
     - mbist_link
     - 7
     - 0.000
     - 0.001

.. list-table:: Registers on no clock gate, r20-release
   :header-rows: 1

   * - Unit
     - Registers
   * - pixel_port
     - 107
   * - payload_fifo
     - 66
   * - refine_unit
     - 63
   * - mbist_core
     - 51
   * - arith_decoder
     - 40
   * - mbist_link
     - 36
   * - transform
     - 32
   * - packet_parser
     - 29
   * - commit_unit
     - 29
   * - rx_link
     - 27
   * - lossless_builder
     - 18
   * - spare cells
     - 11
   * - clock_reset
     - 6
   * - config_regs
     - 4
   * - color_convert
     - 1

SRAMs
-----

.. list-table:: SRAM power and port activity, r20-release
   :header-rows: 1

   * - SRAM
     - Power (mW)
     - Port
     - Clock
     - MEN duty
     - REN duty (reads per cycle)
     - WEN duty (writes per cycle)
     - Read weight if independent
     - Write weight if independent
     - Read / write energy (pJ)
     - Access power at the duties (mW)
   * - u_coef_bank[0]
     - 1.011
     - A
     - core
     - 0.485
     - 0.244
     - 0.241
     - 0.090
     - 0.088
     - 36.0 / 42.3
     - 2.241
   * - u_coef_bank[1]
     - 1.021
     - A
     - core
     - 0.485
     - 0.244
     - 0.241
     - 0.090
     - 0.088
     - 36.0 / 42.3
     - 2.241
   * - u_coef_bank[2]
     - 1.020
     - A
     - core
     - 0.485
     - 0.244
     - 0.241
     - 0.090
     - 0.088
     - 36.0 / 42.3
     - 2.241
   * - u_coef_bank[3]
     - 1.029
     - A
     - core
     - 0.485
     - 0.244
     - 0.241
     - 0.090
     - 0.088
     - 36.0 / 42.3
     - 2.241
   * - u_coef_bank[4]
     - 1.019
     - A
     - core
     - 0.485
     - 0.244
     - 0.241
     - 0.090
     - 0.088
     - 36.0 / 42.3
     - 2.241
   * - u_coef_bank[5]
     - 1.027
     - A
     - core
     - 0.485
     - 0.244
     - 0.241
     - 0.090
     - 0.088
     - 36.0 / 42.3
     - 2.241
   * - u_commit_buffer[0]
     - 1.063
     - A
     - core
     - 0.323
     - 0.000
     - 0.323
     - 0.000
     - 0.104
     - 36.0 / 42.3
     - 1.615
   * -  
     -  
     - B
     - link
     - 0.365
     - 0.365
     - 0.000
     - 0.133
     - 0.000
     - 36.0 / 42.3
     - 1.313
   * - u_commit_buffer[1]
     - 1.063
     - A
     - core
     - 0.323
     - 0.000
     - 0.323
     - 0.000
     - 0.104
     - 36.0 / 42.3
     - 1.614
   * -  
     -  
     - B
     - link
     - 0.365
     - 0.365
     - 0.000
     - 0.133
     - 0.000
     - 36.0 / 42.3
     - 1.313
   * - u_payload_fifo.u_ram
     - 1.048
     - A
     - link
     - 0.379
     - 0.000
     - 0.379
     - 0.000
     - 0.143
     - 36.0 / 42.3
     - 1.603
   * -  
     -  
     - B
     - core
     - 0.293
     - 0.293
     - 0.000
     - 0.086
     - 0.000
     - 36.0 / 42.3
     - 1.245
   * - u_transpose[0]
     - 1.195
     - A
     - core
     - 0.492
     - 0.246
     - 0.246
     - 0.091
     - 0.091
     - 37.8 / 48.4
     - 2.507
   * - u_transpose[1]
     - 1.257
     - A
     - core
     - 0.492
     - 0.246
     - 0.246
     - 0.091
     - 0.091
     - 37.8 / 48.4
     - 2.507

All SRAMs: 11.755 mW in sign-off's figure, against 27.164 mW for the reads and writes alone at the REN and WEN duties.

Pads
----

.. list-table:: Pad power by port group, r20-release
   :header-rows: 1

   * - Group
     - Pads
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Mean core-side toggles (M/s)
     - Toggles in the window
   * - pix_data[31:0]
     - 32
     - 4.572
     - 14.656
     - 19.228
     - 16.8
     - 75860
   * - pix_valid, pix_sot, pix_clk
     - 3
     - 1.708
     - 5.476
     - 7.184
     - 67.0
     - 28344
   * - rx_afull
     - 1
     - 0.002
     - 0.006
     - 0.008
     - 0.2
     - 32
   * - status, self-test and scan outputs
     - 5
     - 0.284
     - 0.912
     - 1.196
     - 6.7
     - 4719
   * - input pads
     - 26
     - 0.022
     - 0.011
     - 0.032
     - 0
     - 0
   * - supply pads
     - 20
     - 0.000
     - 0.000
     - 0.000
     - 0
     - 0
   * - corners and pad fillers
     - 117
     - 0.000
     - 0.000
     - 0.000
     - 0
     - 0
   * - all
     - 204
     -  
     -  
     - 27.648
     -  
     -  

.. list-table:: pix_data bit transitions in the workload window, RTL bench run
   :header-rows: 1

   * - pix_valid
     - Cycles
     - pix_data transitions
     - Per cycle
   * - low
     - 3775
     - 450
     - 0.12
   * - high
     - 10317
     - 75411
     - 7.31
   * - both
     - 14092
     - 75861
     -  

Share of pix_data transitions with pix_valid low: 0.6%, about 0.114 mW of the pix_data pads' power if it follows the transitions.

Pixel port monitor
------------------

The pix_data transitions were counted on the RTL, not from sign-off's
output. The locked bench was built with sign-off's own command line for
``bench`` (Verilator 5.046) plus ``tests/pix_idle_monitor.sv``, which binds
a monitor into ``sanetsch_tb`` and compares ``pix_data`` at each rising
edge of ``pix_clk`` with its value at the previous edge, by the value of
``pix_valid`` at that edge, from 6,588 to 147,503 ns. The run
``+test=workload +period_ns=8.47`` passed (``BENCH PASS``, 48 tiles,
10,317 pixel port beats in the window, as in sign-off's run)::

   PIXMON valid_low cycles 3775 toggles 450 changed_cycles 40
   PIXMON valid_high cycles 10317 toggles 75411

The RTL run's 75,861 transitions agree with the 75,860 that the gate-level
activity gives for the 32 pix_data pads over the window.

What stands out
---------------

- The pads take 27.6 of the 66.8 mW. pix_data alone takes 19.2 mW, and
  pix_valid, pix_sot and pix_clk 7.2 mW. pix_data holds its value while
  pix_valid is low (450 of 75,861 transitions, 0.6%, in 40 of 3,775 idle
  cycles), so little is to be gained by holding the bus in idle cycles.
- ``scan_out[1]`` toggles 33 M times per second in functional mode, because
  the flip-flop that ends chain 1 also toggles in functional mode. Its pad takes
  1.19 mW, all of the status and scan group.
- The core's 39.2 mW split into clock 14.9, SRAMs 11.8, flip-flops 7.5 and
  logic 5.0. About 7.6 mW of clock sit above any one unit: the 227 ungated
  buffers between the taps and the clock gates take 5.55 mW alone, because
  they run at the full rate and drive the 354 gate copies. The trunk, H-tree
  and taps take only 1.1 mW.
- Of 5,166 registers, 520 are on no gate and clocked at the full rate.
  ``pixel_port`` has 107 of them, nearly all its registers. The arithmetic
  decoder has the most registers (1,597) and the largest unit total
  (5.2 mW, 2.3 mW of it logic). Its 128 context gates take 0.32 mW with
  enables high 0.1% to 6.9% of the time.
- Every SRAM port raises ``REN`` or ``WEN`` only with ``MEN`` (the MEN duty
  equals the sum of the other two on every port), so the REN and WEN duties
  are the reads and writes per cycle. OpenSTA multiplies the three duties
  as if they were independent, which weights a read of a coefficient bank
  by 0.090 instead of 0.244. At the duties as given, the Liberty's read and
  write energies alone come to 27.2 mW for the eleven SRAMs, against
  sign-off's 11.8 mW for the macros. Sign-off's SRAM figure, and with it the
  chip total, is therefore low by about 15 mW for this workload. This is an
  estimate from the typical Liberty's clock pin energies, not a measured
  figure.

Not checked or approximate
--------------------------

- Every power figure is sign-off's typical-corner figure from a
  zero-delay gate simulation, so glitch power is left out, and the SRAM
  figures rest on the kit's Liberty models.
- The SRAM access power above uses only the clock pin's read and write
  energies. It leaves out the small energy that the Liberty charges with
  ``MEN`` low (0.32 to 1.22 pJ) and the data and address pins' own power.
- Attribution of flat cells by fan-out is a rule, not a fact of the RTL.
  Repeaters between a unit's registers and an SRAM count with the SRAM.
- The pix_data count is from the RTL with zero delays, sampled at
  ``pix_clk``. It was not repeated on the final netlist, although its total
  agrees with the gate-level activity.
- The peak workload of the targets was not run. The figures hold for the
  bench's workload window only.
