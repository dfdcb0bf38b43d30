{
  "top": "fmr",
  "files": [
    "rtl/fmr_pkg.sv",
    "rtl/fmr.sv",
    "rtl/fmr_ack_route.sv",
    "rtl/fmr_clock_gate.sv",
    "rtl/fmr_clock_mux.sv",
    "rtl/fmr_config.sv",
    "rtl/fmr_egress_xbar.sv",
    "rtl/fmr_fifo.sv",
    "rtl/fmr_gated_register.sv",
    "rtl/fmr_ingress.sv",
    "rtl/fmr_order_queue.sv",
    "rtl/fmr_placement.sv",
    "rtl/fmr_range_match.sv",
    "rtl/fmr_range_table.sv",
    "rtl/fmr_replica_steer.sv",
    "rtl/fmr_reset_sync.sv",
    "rtl/fmr_rf_128x64.sv",
    "rtl/fmr_sram_256x32.sv",
    "rtl/fmr_sram_32x46.sv",
    "rtl/fmr_sync2.sv",
    "rtl/fmr_test_clocks.sv",
    "rtl/fmr_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "test_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "test_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fmr_tb",
    "files": [
      "tb/fmr_tb_pkg.sv",
      "tb/fmr_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "data": [
      "tests/cases/spread.hex",
      "tests/cases/random.hex",
      "tests/cases/config.hex",
      "tests/cases/timeout.hex",
      "tests/cases/errors.hex",
      "tests/cases/ordering.hex",
      "tests/cases/latency.hex"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=read_throughput",
      "+test=write_workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=config",
      "+test=timeout,reissue_starve",
      "+test=errors",
      "+test=ordering,completion_order",
      "+test=reset,stale_ack +verilator+rand+reset+2",
      "+test=test_reset",
      "+test=slots"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fmr_model.py",
  "macros": [
    "fakeram_32x46",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/fmr_func.sdc"
    ]
  },
  "goal": {
    "figure": "requests_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Power-constrained test scheduling using power profile manipulation"
    ]
  }
}
