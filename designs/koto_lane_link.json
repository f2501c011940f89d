{
  "top": "koto_lane",
  "files": [
    "build/koto_crd_link/src/rtl/common/koto_pkg.sv",
    "build/koto_crd_link/src/rtl/common/koto_clock_gate.sv",
    "build/koto_crd_link/src/rtl/common/koto_clock_mux.sv",
    "build/koto_crd_link/src/rtl/common/koto_clock_out.sv",
    "build/koto_crd_link/src/rtl/common/koto_reset_sync.sv",
    "build/koto_crd_link/src/rtl/common/koto_sync_bit.sv",
    "build/koto_crd_link/src/rtl/lane/koto_corner_turn.sv",
    "build/koto_crd_link/src/rtl/lane/koto_credit_rx.sv",
    "build/koto_crd_link/src/rtl/lane/koto_decoder.sv",
    "build/koto_crd_link/src/rtl/lane/koto_fetch.sv",
    "build/koto_crd_link/src/rtl/lane/koto_lane.sv",
    "build/koto_crd_link/src/rtl/lane/koto_lane_control.sv",
    "build/koto_crd_link/src/rtl/lane/koto_restore.sv",
    "build/koto_crd_link/src/rtl/lane/koto_transmit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.70922,
      "target_ns": 0.70922
    },
    {
      "port": "tx_clk",
      "period_ns": 0.70922,
      "target_ns": 0.70922
    },
    {
      "port": "ret_clk",
      "period_ns": 1.41844,
      "target_ns": 1.41844
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ret_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "koto_crd_tb",
    "files": [
      "build/koto_crd_link/src/rtl/top/koto_bank.sv",
      "build/koto_crd_link/src/rtl/top/koto_bank_arbiter.sv",
      "build/koto_crd_link/src/rtl/top/koto_config.sv",
      "build/koto_crd_link/src/rtl/top/koto_crd.sv",
      "build/koto_crd_link/src/rtl/top/koto_crossbar.sv",
      "build/koto_crd_link/src/rtl/top/koto_fill_port.sv",
      "build/koto_crd_link/src/rtl/top/koto_request_queue.sv",
      "build/koto_crd_link/src/rtl/top/koto_reset_control.sv",
      "build/koto_crd_link/src/rtl/top/koto_sram.sv",
      "build/koto_crd_link/src/tb/koto_bench_pkg.sv",
      "build/koto_crd_link/src/tb/koto_lane_receiver.sv",
      "build/koto_crd_link/src/tb/koto_crd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=decode",
      "+test=malformed_error",
      "+test=conflict",
      "+test=refill",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_ret_link",
      "+test=powerup",
      "+test=restart",
      "+test=credits_link",
      "+test=latency",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/koto_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/koto_lane_link/config.mk",
    "sdc": [
      "constraints/koto_lane.func.sdc",
      "constraints/koto_lane_spare.func.sdc",
      "constraints/koto_lane_metal.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
