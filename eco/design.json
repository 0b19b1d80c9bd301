{
  "top": "ezhou_hist",
  "files": [
    "build/eco/src/rtl/ezhou_pkg.sv",
    "build/eco/src/rtl/addresser.sv",
    "build/eco/src/rtl/async_fifo.sv",
    "build/eco/src/rtl/bank.sv",
    "build/eco/src/rtl/bank_queue.sv",
    "build/eco/src/rtl/clock_ctrl.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/dispatcher.sv",
    "build/eco/src/rtl/ev_frontend.sv",
    "build/eco/src/rtl/ezhou_hist.sv",
    "build/eco/src/rtl/frame_ctrl.sv",
    "build/eco/src/rtl/hist_core.sv",
    "build/eco/src/rtl/jtag_tap.sv",
    "build/eco/src/rtl/mbist.sv",
    "build/eco/src/rtl/mbist_request.sv",
    "build/eco/src/rtl/readout.sv",
    "build/eco/src/rtl/regs.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/spi_slave.sv",
    "build/eco/src/rtl/sram_2048x64.sv",
    "build/eco/src/rtl/sync2.sv"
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
      "build/eco/src/tb/ezhou_hist_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
      "+test=jtag +sram_fault_banks=321",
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
