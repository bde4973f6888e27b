{
  "top": "cube_gather",
  "files": [
    "rtl/cg_bank.sv",
    "rtl/cg_block_address.sv",
    "rtl/cg_cache.sv",
    "rtl/cg_clock_gate.sv",
    "rtl/cg_control.sv",
    "rtl/cg_corner_average.sv",
    "rtl/cg_data_ram.sv",
    "rtl/cg_depth_compare.sv",
    "rtl/cg_descriptor_table.sv",
    "rtl/cg_face_select.sv",
    "rtl/cg_fill_list.sv",
    "rtl/cg_fill_ports.sv",
    "rtl/cg_fp32_add.sv",
    "rtl/cg_fp32_mul_third.sv",
    "rtl/cg_fp32_round.sv",
    "rtl/cg_front_end.sv",
    "rtl/cg_issue.sv",
    "rtl/cg_miss_decision.sv",
    "rtl/cg_output_path.sv",
    "rtl/cg_output_stage.sv",
    "rtl/cg_parked_queue.sv",
    "rtl/cg_projection.sv",
    "rtl/cg_quad_former.sv",
    "rtl/cg_reciprocal.sv",
    "rtl/cg_reciprocal_seed.sv",
    "rtl/cg_reg_port.sv",
    "rtl/cg_reg_target.sv",
    "rtl/cg_reset_sync.sv",
    "rtl/cg_result_buffer.sv",
    "rtl/cg_seam_remap.sv",
    "rtl/cg_skid_buffer.sv",
    "rtl/cg_slot_pipe.sv",
    "rtl/cg_stage_register.sv",
    "rtl/cg_sync.sv",
    "rtl/cg_tag_clear.sv",
    "rtl/cg_tag_ram.sv",
    "rtl/cg_texel_output.sv",
    "rtl/cg_texel_select.sv",
    "rtl/cg_unorm_to_float.sv",
    "rtl/cube_gather.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tex_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "tex_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cube_gather_tb",
    "files": [
      "sim/fakeram7_256x32.sv",
      "sim/fakeram_256x64.sv",
      "sim/ICGx1_ASAP7_75t_R.sv",
      "tb/cube_gather_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=corners",
      "+test=split",
      "+test=replace",
      "+test=parked",
      "+test=rewrite",
      "+test=reset_transfer",
      "+test=reset_traffic",
      "+test=reset_min",
      "+test=backpressure",
      "+test=corner_park",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cube_gather.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cube_gather_func.sdc"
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
