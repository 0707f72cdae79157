{
  "top": "ingot_ips",
  "files": [
    "rtl/ips_pkg.sv",
    "rtl/ips_sync.sv",
    "rtl/ips_reset_sync.sv",
    "rtl/ips_clock_gate.sv",
    "rtl/ips_sram_64x256.sv",
    "rtl/ips_sram_256x64.sv",
    "rtl/ips_ring_node.sv",
    "rtl/ips_config_sync.sv",
    "rtl/ips_pixel_in.sv",
    "rtl/ips_orig_store.sv",
    "rtl/ips_cost_store.sv",
    "rtl/ips_line_store.sv",
    "rtl/ips_satd4x4.sv",
    "rtl/ips_engine_satd_half.sv",
    "rtl/ips_engine_reference.sv",
    "rtl/ips_engine_predict.sv",
    "rtl/ips_engine_cost.sv",
    "rtl/ips_depth_engine.sv",
    "rtl/ips_search_store.sv",
    "rtl/ips_search_engines.sv",
    "rtl/ips_compare_tree.sv",
    "rtl/ips_ctu_control.sv",
    "rtl/ips_repair_walk.sv",
    "rtl/ips_repair_block.sv",
    "rtl/ips_repair_gather.sv",
    "rtl/ips_repair_candidate.sv",
    "rtl/ips_repair_rate.sv",
    "rtl/ips_repair.sv",
    "rtl/ips_recon_in.sv",
    "rtl/ips_decision_out.sv",
    "rtl/ingot_ips.sv"
  ],
  "inc": [],
  "defines": ["IPS_FINAL"],
  "clocks": [
    {"port": "clk", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ingot_ips_tb",
    "files": ["tb/ingot_ips_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+case=workload +revision=final",
      "+case=stalls +revision=final",
      "+case=edges +revision=final",
      "+case=edges_wide +revision=final",
      "+case=ring +revision=final",
      "+case=core_reset +revision=final",
      "+case=ring_reset +revision=final",
      "+case=narrow +revision=final",
      "+case=corner +revision=final",
      "+case=flat_detailed +revision=final",
      "+case=repair_modes +revision=final",
      "+case=mixed +revision=final"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ips_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/ingot_ips_final.tcl", "sdc": ["constraints/ingot_ips_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
