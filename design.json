{
  "top": "ezhou_hist",
  "files": [
    "rtl/ezhou_pkg.sv",
    "rtl/addresser.sv",
    "rtl/async_fifo.sv",
    "rtl/bank.sv",
    "rtl/bank_queue.sv",
    "rtl/clock_ctrl.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/dispatcher.sv",
    "rtl/ev_frontend.sv",
    "rtl/ezhou_hist.sv",
    "rtl/frame_ctrl.sv",
    "rtl/hist_core.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist.sv",
    "rtl/mbist_request.sv",
    "rtl/readout.sv",
    "rtl/regs.sv",
    "rtl/reset_sync.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_2048x64.sv",
    "rtl/sync2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "ev_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ezhou_hist_tb",
    "files": [
      "tb/ezhou_hist_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_rate",
      "+test=single_bank",
      "+test=spi",
      "+test=readout",
      "+test=frame_tail",
      "+test=reset_rst_n",
      "+test=reset_ev",
      "+test=bist",
      "+test=jtag +sram_fault_banks=3FD +sram_transition_banks=002",
      "+test=vectors",
      "+test=saturation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ezhou_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_rate_mevents",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
