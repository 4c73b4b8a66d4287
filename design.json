{
  "top": "euanthe_xbar",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/gray_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_controller.sv",
    "rtl/map_bank.sv",
    "rtl/ring_node.sv",
    "rtl/ingress_xbar.sv",
    "rtl/bank_ram.sv",
    "rtl/bank_pair.sv",
    "rtl/frame_scheduler.sv",
    "rtl/egress_xbar.sv",
    "rtl/euanthe_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "in_clk",   "period_ns": 0.666, "target_ns": 0.666},
    {"port": "out_clk",  "period_ns": 0.640, "target_ns": 0.640},
    {"port": "ring_clk", "period_ns": 10.0,  "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0,  "target_ns": 10.0}
  ],
  "reset": {"port": "in_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "out_rst_n",  "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "euanthe_xbar_tb",
    "files": ["tb/euanthe_xbar_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=egress_s16",
      "+test=egress_s32",
      "+test=ingress_s32",
      "+test=ingress_s17",
      "+test=reset_in",
      "+test=reset_out",
      "+test=reset_ring",
      "+test=reconfig",
      "+test=overflow",
      "+test=illegal_map",
      "+test=capture"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/euanthe_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/grade1/func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle_per_channel", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
