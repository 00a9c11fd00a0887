Power of release 2.0 before clock gating
========================================

Release 2.0 of ``zeravshan_rx`` (commit a90b30a) draws 40.91 mW on the bench's ``workload`` run at the typical corner.
This record gives the figures that choose the clock gating of the next release: where the power goes, which registers load
under one enable and how often that enable is high, and how often each memory port is accessed. Nothing in the RTL changes
here.

Two sources give the figures. The power figures and the per-instance power come from sign-off run 16, a clean checkout of
a90b30a (run 17, with the release bars, has the same power figures). The duty figures come from ``make enable-duty`` on
a90b30a's RTL with the ``workload`` run, as described under Enable groups.

Breakdown
---------

You get these figures with ``make power-breakdown REPORT=<run>/report.json INSTANCES=<run>/power/instances.tsv``.

.. list-table::
   :header-rows: 1

   * - Figure of run 16
     - Power (mW)
     - Share of total (%)
   * - Internal
     - 28.291
     - 69.2
   * - Switching
     - 7.314
     - 17.9
   * - Leakage
     - 0.706
     - 1.7
   * - Clock
     - 4.191
     - 10.2
   * - Sequential
     - 10.752
     - 26.3
   * - Combinational
     - 6.192
     - 15.1
   * - Macro
     - 19.776
     - 48.3
   * - Total (``power_mw``)
     - 40.911
     - 100.0
   * - Standard cells (total minus macro)
     - 21.135
     - 51.7

The instance list adds up to 21.135 mW over the standard cells, exactly the figure above. Its five macro instances add up to
15.176 mW, 4.600 mW less than ``macro_power_mw``. That part is the fixed power that ``[power] macro_mw`` in the limits gives
each macro for the IR-drop analysis (1.2 mW for each 256 x 64 bank, 0.8 mW for each 256 x 32 bank and 0.6 mW for the FIFO,
4.6 mW in all), which the power check adds to the macro figure and not to the instances.

Units
-----

Flops and macros keep their hierarchical names in the routed netlist, so they are counted under their unit (the loop path one
level further down). Most combinational cells, the repair and hold buffers and the port buffers have flat names. They are
listed as their own rows, as is the clock tree (the cells named ``clkbuf``, ``clkload`` and ``memory_clock_buffer`` by the
clock tree step). The register columns count flops by the kind synthesis gave them: ``$_DFF_`` loads in every cycle or has a
synchronous reset only, ``$_DFFE_`` has an enable, ``$_SDFF_`` has a synchronous reset kept as such.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Power (mW)
     - Share (%)
     - Macro (mW)
     - Flops (mW)
     - Other (mW)
     - ``$_DFF_``
     - ``$_DFFE_``
     - ``$_SDFF_``
     - ICG
   * - ``u_decoder``
     - 2771
     - 9.007
     - 24.8
     - 5.643
     - 3.363
     - 0.000
     - 96
     - 2670
     - 3
     - 0
   * - clock tree
     - 401
     - 4.166
     - 11.5
     - 0.000
     - 0.000
     - 4.166
     - 0
     - 0
     - 0
     - 0
   * - unattributed logic
     - 38898
     - 4.129
     - 11.4
     - 0.000
     - 0.000
     - 4.129
     - 0
     - 0
     - 0
     - 0
   * - ``u_out_fifo``
     - 149
     - 3.962
     - 10.9
     - 3.895
     - 0.067
     - 0.000
     - 78
     - 7
     - 0
     - 0
   * - ``u_chest_bank0``
     - 9
     - 2.819
     - 7.8
     - 2.819
     - 0.000
     - 0.000
     - 0
     - 0
     - 0
     - 0
   * - ``u_chest_bank1``
     - 9
     - 2.819
     - 7.8
     - 2.819
     - 0.000
     - 0.000
     - 0
     - 0
     - 0
     - 0
   * - ``u_loop_path.g_finger[*]``
     - 1834
     - 2.621
     - 7.2
     - 0.000
     - 2.621
     - 0.000
     - 1414
     - 420
     - 0
     - 0
   * - repair buffers
     - 4164
     - 1.501
     - 4.1
     - 0.000
     - 0.000
     - 1.501
     - 0
     - 0
     - 0
     - 0
   * - ``u_finger_alloc``
     - 749
     - 0.880
     - 2.4
     - 0.000
     - 0.880
     - 0.000
     - 238
     - 511
     - 0
     - 0
   * - ``u_feedthrough``
     - 384
     - 0.861
     - 2.4
     - 0.000
     - 0.861
     - 0.000
     - 384
     - 0
     - 0
     - 0
   * - ``u_loop_path.u_farrow``
     - 450
     - 0.799
     - 2.2
     - 0.000
     - 0.799
     - 0.000
     - 386
     - 60
     - 4
     - 0
   * - ``u_config_cdc``
     - 390
     - 0.378
     - 1.0
     - 0.000
     - 0.378
     - 0.000
     - 8
     - 382
     - 0
     - 0
   * - ``u_loop_path.u_combiner``
     - 202
     - 0.355
     - 1.0
     - 0.000
     - 0.355
     - 0.000
     - 170
     - 32
     - 0
     - 0
   * - port buffers
     - 572
     - 0.291
     - 0.8
     - 0.000
     - 0.000
     - 0.291
     - 0
     - 0
     - 0
     - 0
   * - hold buffers
     - 2555
     - 0.269
     - 0.7
     - 0.000
     - 0.000
     - 0.269
     - 0
     - 0
     - 0
     - 0
   * - ``u_loop_path.u_delay_line``
     - 1383
     - 0.265
     - 0.7
     - 0.000
     - 0.240
     - 0.025
     - 1303
     - 15
     - 0
     - 65
   * - ``u_phase_ref``
     - 120
     - 0.168
     - 0.5
     - 0.000
     - 0.168
     - 0.000
     - 48
     - 72
     - 0
     - 0
   * - ``u_loop_path.u_derotator``
     - 96
     - 0.156
     - 0.4
     - 0.000
     - 0.156
     - 0.000
     - 92
     - 0
     - 4
     - 0
   * - ``u_loop_path.u_carrier_nco``
     - 92
     - 0.130
     - 0.4
     - 0.000
     - 0.130
     - 0.000
     - 24
     - 68
     - 0
     - 0
   * - ``u_chest_if``
     - 107
     - 0.129
     - 0.4
     - 0.000
     - 0.129
     - 0.000
     - 10
     - 97
     - 0
     - 0
   * - ``u_config_regs``
     - 255
     - 0.123
     - 0.3
     - 0.000
     - 0.123
     - 0.000
     - 0
     - 253
     - 2
     - 0
   * - ``u_loop_path.u_carrier_filter``
     - 78
     - 0.108
     - 0.3
     - 0.000
     - 0.108
     - 0.000
     - 1
     - 77
     - 0
     - 0
   * - ``u_loop_path.u_timing_filter``
     - 63
     - 0.083
     - 0.2
     - 0.000
     - 0.083
     - 0.000
     - 1
     - 62
     - 0
     - 0
   * - ``u_loop_path.u_timing_detector``
     - 57
     - 0.083
     - 0.2
     - 0.000
     - 0.083
     - 0.000
     - 39
     - 18
     - 0
     - 0
   * - ``u_loop_path.u_phase_detector``
     - 36
     - 0.062
     - 0.2
     - 0.000
     - 0.062
     - 0.000
     - 36
     - 0
     - 0
     - 0
   * - ``u_loop_path.u_timing_nco``
     - 41
     - 0.059
     - 0.2
     - 0.000
     - 0.059
     - 0.000
     - 16
     - 25
     - 0
     - 0
   * - ``u_fabric_if``
     - 77
     - 0.037
     - 0.1
     - 0.000
     - 0.037
     - 0.000
     - 2
     - 74
     - 1
     - 0
   * - ``u_loop_path.u_sample_in``
     - 18
     - 0.032
     - 0.1
     - 0.000
     - 0.032
     - 0.000
     - 16
     - 0
     - 2
     - 0
   * - ``u_reset_ctrl``
     - 19
     - 0.016
     - 0.0
     - 0.000
     - 0.016
     - 0.000
     - 16
     - 3
     - 0
     - 0
   * - scan buffers
     - 17
     - 0.002
     - 0.0
     - 0.000
     - 0.000
     - 0.002
     - 0
     - 0
     - 0
     - 0

The flops draw 10.75 mW and the clock tree 4.17 mW, together about 71% of the standard cells. The 4.1 mW of logic with flat
names cannot be given to a unit from names alone. A later figure per unit needs the netlist's connections.

Enable groups
-------------

``make enable-duty`` (``POWER_COMMIT`` sets the commit, a90b30a by default) exports the RTL, testbench and cases of the commit
into ``build/power/``, reads the RTL with yosys (``read_slang``, the macros and the clock gate cell as black boxes),
flattens it, maps the register arrays to flops and runs ``opt_dff`` and ``opt``. Every register bit is then a ``$dff``,
``$dffe``, ``$sdff``, ``$sdffe`` or ``$sdffce`` cell. The registers are grouped by unit, clock and load condition, where the
condition is the enable for ``$dffe`` and ``$sdffce``, the enable OR the synchronous reset for ``$sdffe``, and none for
``$dff`` and ``$sdff``, which load in every cycle. One output per group carries its condition. The flattened netlist, with
these outputs, takes the RTL's place in the locked testbench, and the probe in ``scripts/power/enable_probe.sv`` counts the
cycles of the group's clock in which the condition is high. The ``workload`` run on this netlist ends with ``BENCH PASS``
(29,285 ``core_clk`` and 11,714 ``fabric_clk`` cycles, from time 0, resets included).

The duty is the share of the clock's cycles in which the group loads. The saving is the mean power of the group's flops in run
16, matched by name, times the width, times one minus the duty, less 0.4 uW for the gate. A group is a candidate with 8 bits
or more and a duty of at most 0.5. 9,215 of the 9,239 register bits were matched to a flop of run 16. The other 24 take
the mean of their unit's flops.

The table holds every group of 8 bits or more, largest saving first. ``scripts/power/groups_table.py`` wrote it from
``build/power/enable_groups.tsv``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clock
     - Bits
     - Duty
     - Saving (uW)
     - State
   * - ``u_decoder.u_viterbi_traceback``
     - buffer
     - core
     - 256
     - 0.0870
     - 289.0
     - candidate
   * - ``u_finger_alloc``
     - set_delay, set_tap_i, set_tap_q
     - core
     - 210
     - 0.0017
     - 243.8
     - candidate
   * - ``u_config_cdc``
     - active_settings
     - core
     - 125
     - 0.0018
     - 153.5
     - candidate
   * - ``u_config_cdc``
     - received_settings, toggle_known, toggle_last
     - core
     - 127
     - 0.0018
     - 152.5
     - candidate
   * - ``u_chest_if``
     - beat_count, fill_bank, filling, tap_even, tap_odd, write_beat
     - core
     - 64
     - 0.0147
     - 75.8
     - candidate
   * - ``u_decoder.u_psdu_out``
     - data_q
     - core
     - 64
     - 0.0058
     - 73.7
     - candidate
   * - ``u_decoder.u_viterbi_traceback``
     - word
     - core
     - 64
     - 0.0985
     - 70.1
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric[0..63]
     - core
     - 64
     - 0.0792
     - 69.3
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - decision_word
     - core
     - 64
     - 0.0789
     - 69.2
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric[0..63]
     - core
     - 64
     - 0.0792
     - 69.2
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric[0..63]
     - core
     - 64
     - 0.0792
     - 69.2
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric[0..63]
     - core
     - 64
     - 0.0792
     - 69.2
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric[0..63]
     - core
     - 64
     - 0.0792
     - 69.2
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric[0..63]
     - core
     - 64
     - 0.0792
     - 69.1
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric[0..63]
     - core
     - 64
     - 0.0792
     - 68.2
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric[0..63]
     - core
     - 64
     - 0.0792
     - 66.8
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric[0..63]
     - core
     - 64
     - 0.0792
     - 66.2
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric[0..63]
     - core
     - 64
     - 0.0792
     - 65.8
     - candidate
   * - ``u_config_cdc``
     - send_settings, send_toggle
     - fabric
     - 126
     - 0.0018
     - 60.3
     - candidate
   * - ``u_loop_path.u_carrier_filter``
     - acc, proportional
     - core
     - 49
     - 0.3105
     - 45.3
     - candidate
   * - ``u_decoder.u_psdu_out``
     - word_data, word_is_phr, word_octets
     - core
     - 36
     - 0.0040
     - 40.2
     - candidate
   * - ``u_decoder.u_rx_ctrl``
     - no_set_status
     - core
     - 32
     - 0.0016
     - 38.2
     - candidate
   * - ``u_decoder.u_psdu_out``
     - no_set_word
     - core
     - 32
     - 0.0016
     - 38.2
     - candidate
   * - ``u_loop_path.u_timing_filter``
     - acc, proportional
     - core
     - 42
     - 0.3072
     - 38.0
     - candidate
   * - ``u_decoder.u_psdu_out``
     - closing_status
     - core
     - 32
     - 0.0017
     - 37.9
     - candidate
   * - ``u_decoder.u_rx_ctrl``
     - close_status
     - core
     - 32
     - 0.0017
     - 37.9
     - candidate
   * - ``u_finger_alloc``
     - best_index, best_magnitude
     - core
     - 32
     - 0.0018
     - 37.1
     - candidate
   * - ``u_loop_path.g_finger[6].u_finger``
     - staged_delay, staged_tap_i, staged_tap_q
     - core
     - 30
     - 0.0017
     - 35.7
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - candidate0[0..15], candidate1[0..15]
     - core
     - 32
     - 0.3104
     - 34.9
     - candidate
   * - ``u_loop_path.g_finger[3].u_finger``
     - staged_delay, staged_tap_i, staged_tap_q
     - core
     - 30
     - 0.0017
     - 34.5
     - candidate
   * - ``u_loop_path.g_finger[0].u_finger``
     - staged_delay, staged_tap_i, staged_tap_q
     - core
     - 30
     - 0.0017
     - 34.5
     - candidate
   * - ``u_loop_path.g_finger[1].u_finger``
     - staged_delay, staged_tap_i, staged_tap_q
     - core
     - 30
     - 0.0017
     - 34.3
     - candidate
   * - ``u_loop_path.g_finger[2].u_finger``
     - staged_delay, staged_tap_i, staged_tap_q
     - core
     - 30
     - 0.0017
     - 34.1
     - candidate
   * - ``u_loop_path.g_finger[5].u_finger``
     - staged_delay, staged_tap_i, staged_tap_q
     - core
     - 30
     - 0.0017
     - 34.0
     - candidate
   * - ``u_loop_path.g_finger[4].u_finger``
     - staged_delay, staged_tap_i, staged_tap_q
     - core
     - 30
     - 0.0017
     - 33.8
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - candidate0[0..15], candidate1[0..15]
     - core
     - 32
     - 0.3104
     - 31.1
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - candidate0[0..15], candidate1[0..15]
     - core
     - 32
     - 0.3104
     - 30.8
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - candidate0[0..15], candidate1[0..15]
     - core
     - 32
     - 0.3104
     - 30.7
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - candidate0[0..15], candidate1[0..15]
     - core
     - 32
     - 0.3104
     - 30.7
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - candidate0[0..15], candidate1[0..15]
     - core
     - 32
     - 0.3104
     - 30.7
     - candidate
   * - ``u_config_regs``
     - core_resets, drop_words
     - fabric
     - 64
     - 0.0015
     - 30.5
     - candidate
   * - ``u_loop_path.g_finger[6].u_finger``
     - tap_i, tap_q
     - core
     - 24
     - 0.0017
     - 29.4
     - candidate
   * - ``u_loop_path.g_finger[0].u_finger``
     - tap_i, tap_q
     - core
     - 24
     - 0.0017
     - 29.1
     - candidate
   * - ``u_loop_path.u_carrier_nco``
     - packet_freq
     - core
     - 24
     - 0.0017
     - 28.8
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - candidate0[0..15], candidate1[0..15]
     - core
     - 32
     - 0.3104
     - 28.5
     - candidate
   * - ``u_loop_path.g_finger[3].u_finger``
     - tap_i, tap_q
     - core
     - 24
     - 0.0017
     - 27.9
     - candidate
   * - ``u_loop_path.g_finger[1].u_finger``
     - tap_i, tap_q
     - core
     - 24
     - 0.0017
     - 27.9
     - candidate
   * - ``u_loop_path.g_finger[2].u_finger``
     - tap_i, tap_q
     - core
     - 24
     - 0.0017
     - 27.7
     - candidate
   * - ``u_loop_path.g_finger[5].u_finger``
     - tap_i, tap_q
     - core
     - 24
     - 0.0017
     - 27.3
     - candidate
   * - ``u_loop_path.g_finger[4].u_finger``
     - tap_i, tap_q
     - core
     - 24
     - 0.0017
     - 27.3
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - candidate0[0..15], candidate1[0..15]
     - core
     - 32
     - 0.3104
     - 26.4
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - candidate0[0..15], candidate1[0..15]
     - core
     - 32
     - 0.3104
     - 25.3
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - candidate0[0..15], candidate1[0..15]
     - core
     - 32
     - 0.3104
     - 24.8
     - candidate
   * - ``u_decoder.u_despreader``
     - total, total_second
     - core
     - 23
     - 0.1562
     - 24.6
     - candidate
   * - ``u_decoder.u_despreader``
     - biased, biased_second
     - core
     - 23
     - 0.1562
     - 23.9
     - candidate
   * - ``u_loop_path.u_carrier_filter``
     - out
     - core
     - 24
     - 0.3105
     - 23.0
     - candidate
   * - ``u_decoder.u_despreader``
     - accumulator
     - core
     - 22
     - 0.3106
     - 19.9
     - candidate
   * - ``u_finger_alloc``
     - read_count, scan_address, scan_read
     - core
     - 17
     - 0.0355
     - 19.5
     - candidate
   * - ``u_decoder.u_viterbi_traceback``
     - read_address, reads_left
     - core
     - 18
     - 0.0990
     - 19.2
     - candidate
   * - ``u_phase_ref``
     - staged_cfo
     - core
     - 16
     - 0.0017
     - 19.1
     - candidate
   * - ``u_phase_ref``
     - cfo[16..31]
     - core
     - 16
     - 0.0016
     - 18.9
     - candidate
   * - ``u_chest_if``
     - side_ref
     - core
     - 16
     - 0.0017
     - 18.9
     - candidate
   * - ``u_phase_ref``
     - cfo[0..15]
     - core
     - 16
     - 0.0017
     - 18.8
     - candidate
   * - ``u_chest_if``
     - side_cfo
     - core
     - 16
     - 0.0017
     - 18.7
     - candidate
   * - ``u_decoder.u_rx_ctrl``
     - corrected_seen, psdu_last_step, psdu_last_valid
     - core
     - 16
     - 0.0019
     - 17.9
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - decision_low[16..31]
     - core
     - 16
     - 0.0789
     - 17.0
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[0..15]
     - core
     - 16
     - 0.0789
     - 17.0
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[32..47]
     - core
     - 16
     - 0.0789
     - 17.0
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - decision_low[0..15]
     - core
     - 16
     - 0.0789
     - 17.0
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[32..47]
     - core
     - 16
     - 0.0789
     - 17.0
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[16..31]
     - core
     - 16
     - 0.0789
     - 17.0
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[16..31]
     - core
     - 16
     - 0.0789
     - 17.0
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[32..47]
     - core
     - 16
     - 0.0789
     - 17.0
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[32..47]
     - core
     - 16
     - 0.0789
     - 17.0
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[0..15]
     - core
     - 16
     - 0.0789
     - 17.0
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[32..47]
     - core
     - 16
     - 0.0789
     - 17.0
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - decision_low[32..47]
     - core
     - 16
     - 0.0789
     - 17.0
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[16..31]
     - core
     - 16
     - 0.0789
     - 17.0
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[0..15]
     - core
     - 16
     - 0.0789
     - 17.0
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[16..31]
     - core
     - 16
     - 0.0789
     - 17.0
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[0..15]
     - core
     - 16
     - 0.0789
     - 17.0
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[16..31]
     - core
     - 16
     - 0.0789
     - 17.0
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[0..15]
     - core
     - 16
     - 0.0789
     - 17.0
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[32..47]
     - core
     - 16
     - 0.0789
     - 17.0
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[16..31]
     - core
     - 16
     - 0.0789
     - 17.0
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[0..15]
     - core
     - 16
     - 0.0789
     - 17.0
     - candidate
   * - ``u_decoder.u_phr_check``
     - corrected, error, header
     - core
     - 15
     - 0.0019
     - 17.0
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[16..31]
     - core
     - 16
     - 0.0789
     - 16.8
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[32..47]
     - core
     - 16
     - 0.0789
     - 16.8
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[0..15]
     - core
     - 16
     - 0.0789
     - 16.7
     - candidate
   * - ``u_decoder.u_viterbi_traceback``
     - emit_left, state
     - core
     - 15
     - 0.0990
     - 16.5
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[0..15]
     - core
     - 16
     - 0.0789
     - 16.4
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[16..31]
     - core
     - 16
     - 0.0789
     - 16.4
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[32..47]
     - core
     - 16
     - 0.0789
     - 16.4
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[16..31]
     - core
     - 16
     - 0.0789
     - 16.2
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[32..47]
     - core
     - 16
     - 0.0789
     - 16.2
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[0..15]
     - core
     - 16
     - 0.0789
     - 16.2
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[16..31]
     - core
     - 16
     - 0.0789
     - 16.1
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[32..47]
     - core
     - 16
     - 0.0789
     - 16.1
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - metric_next[0..15]
     - core
     - 16
     - 0.0789
     - 16.1
     - candidate
   * - ``u_decoder.u_viterbi_traceback``
     - periodic_step
     - core
     - 14
     - 0.0021
     - 16.1
     - candidate
   * - ``u_config_regs``
     - rx_errors
     - fabric
     - 32
     - 0.0014
     - 15.1
     - candidate
   * - ``u_config_regs``
     - drop_packets
     - fabric
     - 32
     - 0.0014
     - 15.1
     - candidate
   * - ``u_finger_alloc``
     - kept, newest
     - core
     - 13
     - 0.0018
     - 15.0
     - candidate
   * - ``u_decoder.u_viterbi_traceback``
     - write_step
     - core
     - 14
     - 0.0789
     - 14.7
     - candidate
   * - ``u_decoder.u_rx_ctrl``
     - step
     - core
     - 14
     - 0.0790
     - 14.6
     - candidate
   * - ``u_decoder.u_psdu_out``
     - phr_held
     - core
     - 13
     - 0.0017
     - 14.5
     - candidate
   * - ``u_loop_path.u_timing_filter``
     - out
     - core
     - 16
     - 0.3072
     - 14.1
     - candidate
   * - ``u_decoder.u_despreader``
     - scrambler
     - core
     - 15
     - 0.3104
     - 13.9
     - candidate
   * - ``u_decoder.u_psdu_out``
     - owner_octets
     - core
     - 11
     - 0.0041
     - 12.5
     - candidate
   * - ``u_loop_path.u_timing_detector``
     - mid_value
     - core
     - 16
     - 0.4626
     - 11.3
     - candidate
   * - ``u_config_regs``
     - carrier_freq
     - fabric
     - 24
     - 0.0015
     - 11.2
     - candidate
   * - ``u_decoder.u_viterbi_acs``
     - pending_soft0, pending_soft1
     - core
     - 10
     - 0.0790
     - 10.7
     - candidate
   * - ``u_decoder.u_despreader``
     - step_soft0, step_soft1
     - core
     - 10
     - 0.0790
     - 10.5
     - candidate
   * - ``u_finger_alloc``
     - schedule
     - core
     - 9
     - 0.0424
     - 10.1
     - candidate
   * - ``u_decoder.u_rx_ctrl``
     - replaced_count
     - core
     - 8
     - 0.0017
     - 9.3
     - candidate
   * - ``u_finger_alloc``
     - window
     - core
     - 8
     - 0.0018
     - 9.1
     - candidate
   * - ``u_config_regs``
     - carrier_ki, carrier_kp, timing_ki, timing_kp
     - fabric
     - 20
     - 0.0015
     - 9.1
     - candidate
   * - ``u_decoder.u_viterbi_traceback``
     - job_kind, job_octets
     - core
     - 8
     - 0.0023
     - 8.9
     - candidate
   * - ``u_config_regs``
     - burst_length, combine_shift, finger_count, soft_shift
     - fabric
     - 17
     - 0.0015
     - 7.8
     - candidate
   * - ``u_config_regs``
     - mu_init
     - fabric
     - 16
     - 0.0015
     - 7.3
     - candidate
   * - ``u_config_regs``
     - capture_trigger
     - fabric
     - 16
     - 0.0015
     - 7.3
     - candidate
   * - ``u_config_regs``
     - timing_freq
     - fabric
     - 16
     - 0.0015
     - 7.3
     - candidate
   * - ``u_config_regs``
     - scrambler_seed
     - fabric
     - 15
     - 0.0015
     - 6.9
     - candidate
   * - ``u_fabric_if``
     - response_address, response_count
     - fabric
     - 13
     - 0.0014
     - 5.9
     - candidate
   * - ``u_fabric_if``
     - next_address, remaining
     - fabric
     - 13
     - 0.0029
     - 5.9
     - candidate
   * - ``u_loop_path.u_carrier_nco``
     - carrier_phase, phasor_cos, phasor_sin
     - core
     - 44
     - 0.9236
     - 4.6
     - busy
   * - ``u_loop_path.u_combiner``
     - comb_i, comb_q
     - core
     - 32
     - 0.9236
     - 4.2
     - busy
   * - ``u_loop_path.u_farrow.g_lane[0]``
     - a, b, c
     - core
     - 30
     - 0.9236
     - 3.5
     - busy
   * - ``u_loop_path.u_farrow.g_lane[1]``
     - a, b, c
     - core
     - 30
     - 0.9236
     - 3.5
     - busy
   * - ``u_phase_ref``
     - staged_phase
     - core
     - 24
     - 0.9236
     - 2.5
     - busy
   * - ``u_loop_path.u_timing_nco``
     - timing_fraction, wrap_pending, wrap_pending_forward
     - core
     - 18
     - 0.9236
     - 1.7
     - busy
   * - ``u_decoder.u_rx_ctrl``
     - sample_index
     - core
     - 16
     - 0.9236
     - 1.3
     - busy
   * - ``u_loop_path.u_delay_line``
     - mark_valid, write_pointer
     - core
     - 8
     - 0.9236
     - 0.8
     - busy
   * - ``u_chest_if``
     - bank_state, chest_frame_error, discarding, estimate_done, ready, +2 more
     - core
     - 10
     - 1.0000
     - -
     - loads every cycle
   * - ``u_decoder.u_despreader``
     - biased_valid, first_q, last_q, polarity_q, second_q, soft_valid, +4 more
     - core
     - 25
     - 1.0000
     - -
     - loads every cycle
   * - ``u_decoder.u_phr_check``
     - check_header, check_overall, check_syndrome, check_valid, result_valid
     - core
     - 21
     - 1.0000
     - -
     - loads every cycle
   * - ``u_decoder.u_psdu_out``
     - lost_count, no_set_held, pack_data, queue_count, stamp, write_q
     - core
     - 39
     - 1.0000
     - -
     - loads every cycle
   * - ``u_decoder.u_rx_ctrl``
     - burst_end, capture_armed, close_valid, decoder_clear, +6 more
     - core
     - 14
     - 1.0000
     - -
     - loads every cycle
   * - ``u_decoder.u_viterbi_traceback``
     - decode_done, final_octets, final_reads, phr_valid, read_bank, +2 more
     - core
     - 20
     - 1.0000
     - -
     - loads every cycle
   * - ``u_feedthrough``
     - stage1, stage2
     - core
     - 384
     - 1.0000
     - -
     - loads every cycle
   * - ``u_finger_alloc``
     - entry_value, finish_go, free_now, magnitude, part_cross_i, +12 more
     - core
     - 341
     - 1.0000
     - -
     - loads every cycle
   * - ``u_loop_path.g_finger[0].u_finger``
     - partial_i_high, partial_i_low, partial_q_high, partial_q_low, +5 more
     - core
     - 204
     - 1.0000
     - -
     - loads every cycle
   * - ``u_loop_path.g_finger[1].u_finger``
     - partial_i_high, partial_i_low, partial_q_high, partial_q_low, +4 more
     - core
     - 203
     - 1.0000
     - -
     - loads every cycle
   * - ``u_loop_path.g_finger[2].u_finger``
     - partial_i_high, partial_i_low, partial_q_high, partial_q_low, +4 more
     - core
     - 203
     - 1.0000
     - -
     - loads every cycle
   * - ``u_loop_path.g_finger[3].u_finger``
     - partial_i_high, partial_i_low, partial_q_high, partial_q_low, +4 more
     - core
     - 203
     - 1.0000
     - -
     - loads every cycle
   * - ``u_loop_path.g_finger[4].u_finger``
     - partial_i_high, partial_i_low, partial_q_high, partial_q_low, +4 more
     - core
     - 203
     - 1.0000
     - -
     - loads every cycle
   * - ``u_loop_path.g_finger[5].u_finger``
     - partial_i_high, partial_i_low, partial_q_high, partial_q_low, +4 more
     - core
     - 203
     - 1.0000
     - -
     - loads every cycle
   * - ``u_loop_path.g_finger[6].u_finger``
     - partial_i_high, partial_i_low, partial_q_high, partial_q_low, +4 more
     - core
     - 203
     - 1.0000
     - -
     - loads every cycle
   * - ``u_loop_path.u_carrier_nco``
     - carrier_ctrl
     - core
     - 24
     - 1.0000
     - -
     - loads every cycle
   * - ``u_loop_path.u_combiner``
     - comb_on_time, comb_sop, comb_valid, row_flags, sum_i, sum_q, +2 more
     - core
     - 170
     - 1.0000
     - -
     - loads every cycle
   * - ``u_loop_path.u_derotator``
     - derot_i, derot_q, derot_sop, derot_valid, product_ic, product_is, +4 more
     - core
     - 96
     - 1.0000
     - -
     - loads every cycle
   * - ``u_loop_path.u_farrow``
     - lane_out, mu2, mu3, mu, row_flags
     - core
     - 70
     - 1.0000
     - -
     - loads every cycle
   * - ``u_loop_path.u_farrow.g_lane[0]``
     - base1, base2, base3, d1, d2, d3, d3_late, term1, term2, term_sum
     - core
     - 160
     - 1.0000
     - -
     - loads every cycle
   * - ``u_loop_path.u_farrow.g_lane[1]``
     - base1, base2, base3, d1, d2, d3, d3_late, term1, term2, term_sum
     - core
     - 160
     - 1.0000
     - -
     - loads every cycle
   * - ``u_loop_path.u_phase_detector``
     - phase_error, phase_error_valid, pulse_apply, pulse_negative, pulse_q
     - core
     - 36
     - 1.0000
     - -
     - loads every cycle
   * - ``u_loop_path.u_sample_in``
     - in_i, in_q, in_valid
     - core
     - 17
     - 1.0000
     - -
     - loads every cycle
   * - ``u_loop_path.u_timing_detector``
     - pulse_apply, pulse_mid, pulse_negate, pulse_zero, timing_error, +1 more
     - core
     - 38
     - 1.0000
     - -
     - loads every cycle
   * - ``u_loop_path.u_timing_nco``
     - timing_ctrl
     - core
     - 16
     - 1.0000
     - -
     - loads every cycle
   * - ``u_out_fifo``
     - fifo_level, read_pointer_seen, write_gray, write_pointer
     - core
     - 28
     - 1.0000
     - -
     - loads every cycle
   * - ``u_out_fifo``
     - read_gray, read_pointer, read_valid, write_pointer_seen
     - fabric
     - 22
     - 1.0000
     - -
     - loads every cycle
   * - ``u_out_fifo.u_read_pointer_sync``
     - meta, q
     - core
     - 14
     - 1.0000
     - -
     - loads every cycle
   * - ``u_out_fifo.u_write_pointer_sync``
     - meta, q
     - fabric
     - 14
     - 1.0000
     - -
     - loads every cycle
   * - ``u_phase_ref``
     - phase
     - core
     - 48
     - 1.0000
     - -
     - loads every cycle
   * - ``u_fabric_if``
     - fab_out_data, fab_out_last, out_valid
     - fabric
     - 34
     - 1.0000
     - -0.4
     - busy
   * - ``u_finger_alloc``
     - tag_last[0], tag_valid[0]
     - core
     - 10
     - 1.0000
     - -0.4
     - busy
   * - ``u_loop_path.u_delay_line``
     - 65 rows of ``row_data``
     - own gate
     - 1300
     - 0.0158 (mean)
     - -
     - already gated
   * - (rest)
     - 278 groups under 8 bits
     - core, fabric
     - 517
     - -
     - 378.0
     - under 8 bits

Note that one enable of the RTL can appear as several groups. The path metrics of ``zrx_viterbi_acs`` (``metric``, 640
bits) show as ten groups of 64 bits, one for each bit of the word, and ``metric_next`` and ``decision_low`` as groups of 16
bits. They carry the same duty, 0.079, so they load at one trellis step, but yosys keeps a separate enable net for each
because the reset values differ. The duty figures are exact for each group, and a gate may serve all groups of equal
condition once their equality is shown.

Finger pipelines and combiner
-----------------------------

The finger pipelines (``u_loop_path.g_finger[*]``, 1,422 bits that load in every cycle) and the combiner tree
(``u_loop_path.u_combiner``, 170 bits) have no enable. Their idle condition is taken from three signals: ``tracking`` of
``zrx_rx_ctrl`` (a packet is tracked from its SOP until loop tracking ends for it), and ``capture_wait`` and
``capture_running`` of ``zrx_psdu_out`` (the capture window, from the trigger until the last record). The probe counts the
``core_clk`` cycles in which none of the three is high. Since a gate must open some cycles before the first read, each idle
run is also shortened by a margin.

.. list-table::
   :header-rows: 1

   * - Margin before the next busy cycle (cycles)
     - Idle cycles
     - Share of the workload run
   * - 0
     - 11,163
     - 0.381
   * - 8
     - 11,131
     - 0.380
   * - 16
     - 11,099
     - 0.379
   * - 24
     - 11,067
     - 0.378
   * - 32
     - 11,035
     - 0.377

The fingers' flops draw 2.14 mW and the combiner's 0.30 mW in run 16, so gating both when idle with a 24-cycle margin would save
about 0.81 and 0.11 mW of flop power. The run spends most of its time in packets, so the idle share is small.

Macro ports
-----------

.. list-table::
   :header-rows: 1

   * - Macro port
     - Enable
     - Clock
     - Cycles enabled
     - Duty
   * - ``u_chest_bank0``
     - ``ce_in``
     - ``core_clk``
     - 1,749
     - 0.0597
   * - ``u_chest_bank1``
     - ``ce_in``
     - ``core_clk``
     - 0
     - 0.0000
   * - ``u_decoder.u_tb_bank0``
     - ``ce_in``
     - ``core_clk``
     - 2,747
     - 0.0938
   * - ``u_decoder.u_tb_bank1``
     - ``ce_in``
     - ``core_clk``
     - 2,343
     - 0.0800
   * - ``u_out_fifo`` register file, write
     - ``wen_in``
     - ``core_clk``
     - 122
     - 0.0042
   * - ``u_out_fifo`` register file, read
     - ``ren_in``
     - ``fabric_clk``
     - 122
     - 0.0104

Every macro port is enabled in less than 10% of its cycles, and the second estimate bank is never accessed in ``workload``.

Groups to gate
--------------

126 groups meet the guide (8 bits or more, duty at most 0.5). They hold 3,987 bits and would save about 4.09 mW of flop power
at 0.4 uW a gate, about 19% of the standard cells' 21.1 mW. By unit, largest saving first:

.. list-table::
   :header-rows: 1

   * - Unit
     - Saving (mW)
     - Largest groups
   * - ``u_decoder.u_viterbi_acs``
     - 1.61
     - ``metric``, ``metric_next``, ``decision_word``, ``candidate0`` and ``candidate1``
   * - ``u_decoder.u_viterbi_traceback``
     - 0.43
     - ``buffer`` (256 bits, duty 0.087), ``word``
   * - ``u_config_cdc``
     - 0.37
     - ``active_settings``, ``received_settings``, ``send_settings``
   * - ``u_finger_alloc``
     - 0.33
     - ``set_delay``, ``set_tap_i``, ``set_tap_q`` (210 bits, duty 0.0017)
   * - ``u_loop_path.g_finger[*]``
     - 0.44
     - ``tap_i``, ``tap_q`` and their staged copies
   * - ``u_decoder.u_psdu_out``
     - 0.22
     - ``data_q``, ``word_data``, the status words
   * - ``u_decoder.u_rx_ctrl``
     - 0.12
     - ``close_status``, ``no_set_status``, ``step``
   * - ``u_config_regs``
     - 0.12
     - the counters and settings
   * - ``u_chest_if``
     - 0.11
     - ``tap_even``, ``tap_odd``, ``side_ref``, ``side_cfo``
   * - loop filters, despreader, phase reference, NCOs, PHR check, fabric interface
     - 0.34
     - accumulators and settings

These stay ungated:

* 278 groups under 8 bits (517 bits), worth at most 0.38 mW together before their gates' cost.
* 10 groups with a duty above 0.5 (246 bits): they load with ``in_valid`` in 92% of the cycles (carrier NCO, combiner
  outputs, Farrow lanes, phase reference, timing NCO, sample index, delay-line pointer) or at 0.46 (``mid_value`` of the
  timing detector, 16 bits).
* The registers that load in every cycle (3,226 bits), among them the feedthrough stages, the derotator and Farrow stages and
  the sample input. Of these, only the finger pipelines and the combiner tree may be gated, under the idle condition above.
* The 65 delay-line rows, which have their own gates (mean duty 0.0158 of ``core_clk``).

What was not measured
---------------------

* The savings are flop power from run 16 times the idle share of each flop's clock. They leave out the enable multiplexers
  that gating removes, the clock tree below the gates and the gates' own clock power beyond 0.4 uW.
* The macros' saving under port gating is not estimated here. The instance list carries 15.18 mW for the macros and the
  check's macro figure 19.78 mW, and the split of either between clock pin and access is not read from the Liberty views.
* The 4.1 mW of combinational logic with flat names is not given to units.
* The duty figures cover the ``workload`` run only, as the power check does.
