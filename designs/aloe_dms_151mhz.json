{
  "top": "aloe_dms",
  "files": [
    "rtl/aloe_dms_pkg.sv",
    "rtl/aloe_direction_pkg.sv",
    "rtl/aloe_sram_512x32.sv",
    "rtl/aloe_sram_256x32.sv",
    "rtl/aloe_clock_gate.sv",
    "rtl/aloe_sync.sv",
    "rtl/aloe_reset_sync.sv",
    "rtl/aloe_registers.sv",
    "rtl/aloe_input.sv",
    "rtl/aloe_line_buffer.sv",
    "rtl/aloe_code_queue.sv",
    "rtl/aloe_window.sv",
    "rtl/aloe_gradient.sv",
    "rtl/aloe_stabilizer.sv",
    "rtl/aloe_map_buffer.sv",
    "rtl/aloe_vector_store.sv",
    "rtl/aloe_map_writer.sv",
    "rtl/aloe_green.sv",
    "rtl/aloe_green_buffer.sv",
    "rtl/aloe_color_difference.sv",
    "rtl/aloe_output.sv",
    "rtl/aloe_dms.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pix_clk", "period_ns": 6.613, "target_ns": 6.613},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "pix_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "aloe_dms_tb",
    "files": ["tb/aloe_dms_model.sv", "tb/aloe_dms_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=frames,directions",
      "+test=settings_race",
      "+test=stalls,ready_toggle",
      "+test=flush_stall,map_out_stall",
      "+test=gaps",
      "+test=vectors_edges,vectors_odd",
      "+test=association,late_streams",
      "+test=width_change,framing",
      "+test=reset_mid_frame",
      "+test=resets,test_mode",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/aloe_dms_model.sv",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["flow/constraints/aloe_dms_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
