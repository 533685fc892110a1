{
  "top": "tieq",
  "files": [
    "rtl/tieq_pkg.sv",
    "rtl/tieq_ram_1r1w.sv",
    "rtl/tieq_ram_1rw.sv",
    "rtl/tieq_clock_gate.sv",
    "rtl/tieq_synchronizer.sv",
    "rtl/tieq_reset_synchronizer.sv",
    "rtl/tieq_history.sv",
    "rtl/tieq_front_end.sv",
    "rtl/tieq_product_tree.sv",
    "rtl/tieq_tap_bank.sv",
    "rtl/tieq_fir_lane.sv",
    "rtl/tieq_carrier_table.sv",
    "rtl/tieq_error_mapper.sv",
    "rtl/tieq_update_engine.sv",
    "rtl/tieq_control_crossing.sv",
    "rtl/tieq_register_ring.sv",
    "rtl/tieq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tieq_tb",
    "files": ["model/tieq_model_pkg.sv", "tb/tieq_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=core_reset", "+test=ring_reset", "+test=history_reach",
                 "+test=same_phase", "+test=unfreeze", "+test=fifo_flush", "+test=tap_reads",
                 "+test=preload", "+test=phase_reference", "+test=ring_framing"]
  },
  "spec": "doc/specification.rst",
  "model": "model/tieq_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_32x46", "fakeregfile_64x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/tieq_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
