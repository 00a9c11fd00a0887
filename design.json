{
  "top": "zeravshan_rx",
  "files": [
    "rtl/zrx_sine_table.sv",
    "rtl/zeravshan_rx.sv",
    "rtl/zrx_carrier_nco.sv",
    "rtl/zrx_chest_if.sv",
    "rtl/zrx_clock_gate.sv",
    "rtl/zrx_combiner.sv",
    "rtl/zrx_config_cdc.sv",
    "rtl/zrx_config_regs.sv",
    "rtl/zrx_decoder.sv",
    "rtl/zrx_delay_line.sv",
    "rtl/zrx_derotator.sv",
    "rtl/zrx_despreader.sv",
    "rtl/zrx_fabric_if.sv",
    "rtl/zrx_farrow.sv",
    "rtl/zrx_feedthrough.sv",
    "rtl/zrx_finger.sv",
    "rtl/zrx_finger_alloc.sv",
    "rtl/zrx_loop_filter.sv",
    "rtl/zrx_loop_path.sv",
    "rtl/zrx_out_fifo.sv",
    "rtl/zrx_phase_detector.sv",
    "rtl/zrx_phase_ref.sv",
    "rtl/zrx_phasor.sv",
    "rtl/zrx_phr_check.sv",
    "rtl/zrx_psdu_out.sv",
    "rtl/zrx_ram_256x32.sv",
    "rtl/zrx_ram_256x64.sv",
    "rtl/zrx_ram_64x64.sv",
    "rtl/zrx_reset_ctrl.sv",
    "rtl/zrx_reset_sync.sv",
    "rtl/zrx_rx_ctrl.sv",
    "rtl/zrx_sample_in.sv",
    "rtl/zrx_sync.sv",
    "rtl/zrx_timing_detector.sv",
    "rtl/zrx_timing_nco.sv",
    "rtl/zrx_viterbi_acs.sv",
    "rtl/zrx_viterbi_traceback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "zeravshan_rx_tb",
    "files": [
      "tb/cells/ICGx1_ASAP7_75t_R.sv",
      "tb/zeravshan_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bubbles",
      "+test=lead",
      "+test=pairing",
      "+test=window",
      "+test=wraps",
      "+test=errors",
      "+test=config",
      "+test=capture_stall",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=channel"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/zrx_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/zeravshan_rx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_loop_latency_cycles",
    "claimed": 18
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
