{
  "top": "frejus_ftx",
  "files": [
    "rtl/ftx_pkg.sv",
    "rtl/ftx_sync.sv",
    "rtl/ftx_clock_gate.sv",
    "rtl/ftx_ram_clock_gate.sv",
    "rtl/ftx_reset_sync.sv",
    "rtl/ftx_clock_test_mux.sv",
    "rtl/ftx_clock_rate_mux.sv",
    "rtl/ftx_reset_ctrl.sv",
    "rtl/ftx_queue_ram.sv",
    "rtl/ftx_ingress.sv",
    "rtl/ftx_window.sv",
    "rtl/ftx_slot_arbiter.sv",
    "rtl/ftx_packer.sv",
    "rtl/ftx_crc64.sv",
    "rtl/ftx_fec.sv",
    "rtl/ftx_return_capture.sv",
    "rtl/ftx_replay_ram.sv",
    "rtl/ftx_replay.sv",
    "rtl/ftx_tx_out.sv",
    "rtl/ftx_ring_node.sv",
    "rtl/ftx_config.sv",
    "rtl/frejus_ftx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_link_full", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "clk_link_half", "period_ns": 1.4814, "target_ns": 1.4814},
    {"port": "clk_fabric",    "period_ns": 0.8,    "target_ns": 0.8},
    {"port": "clk_ring",      "period_ns": 10.0,   "target_ns": 10.0},
    {"port": "clk_scan",      "period_ns": 10.0,   "target_ns": 10.0}
  ],
  "reset": {"port": "link_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fab_rst_n",  "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_frejus_ftx",
    "files": ["tb/ftx_reference_model.sv", "tb/tb_frejus_ftx.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=rate",
      "+test=replay",
      "+test=stall",
      "+test=single",
      "+test=ring",
      "+test=reset_each",
      "+test=reset_cross +verilator+rand+reset+2 +verilator+seed+4 +seed=4",
      "+test=reset_cross +verilator+rand+reset+2 +verilator+seed+5 +seed=5",
      "+test=reset_cross +verilator+rand+reset+2 +verilator+seed+7 +seed=7",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+1 +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ftx_reference_model.sv",
  "macros": ["fakeregfile_128x64", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/frejus_ftx_func_full.sdc"]},
  "goal": {"figure": "bench_ready_fill_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
