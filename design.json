{
  "top": "boleite_rtu",
  "files": [
    "rtl/rtu_pkg.sv",
    "rtl/boleite_rtu.sv",
    "rtl/rtu_cache_bank.sv",
    "rtl/rtu_clock_control.sv",
    "rtl/rtu_clock_gate.sv",
    "rtl/rtu_clock_mux.sv",
    "rtl/rtu_config.sv",
    "rtl/rtu_fabric.sv",
    "rtl/rtu_fabric_fifo.sv",
    "rtl/rtu_intake.sv",
    "rtl/rtu_miss_table.sv",
    "rtl/rtu_output.sv",
    "rtl/rtu_pending.sv",
    "rtl/rtu_regfile_32x46.sv",
    "rtl/rtu_replay.sv",
    "rtl/rtu_reset_link.sv",
    "rtl/rtu_reset_sync.sv",
    "rtl/rtu_shootdown.sv",
    "rtl/rtu_sram_256x128.sv",
    "rtl/rtu_sram_256x32.sv",
    "rtl/rtu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.64,
      "target_ns": 0.64
    },
    {
      "port": "clk_fab",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "scan_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "boleite_rtu_tb",
    "files": [
      "tests/tb/bench_pkg.sv",
      "tests/tb/boleite_rtu_tb.sv",
      "tests/tb/rtu_ahb_master.sv",
      "tests/tb/rtu_fabric_agent.sv",
      "tests/tb/rtu_request_driver.sv",
      "tests/tb/rtu_scoreboard.sv",
      "tests/tb/rtu_translated_sink.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/latency.hex",
      "tests/cases/messages.hex",
      "tests/cases/page_table.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=missrate",
      "+test=idle",
      "+test=merge",
      "+test=backpressure",
      "+test=shootdown",
      "+test=retry",
      "+test=reset_core +tx_parity_context=7E",
      "+test=reset_fab +tx_parity_context=7E",
      "+test=config +tx_parity_context=7E",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rtu_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}