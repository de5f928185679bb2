{
  "top": "xp",
  "files": [
    "rtl/common/pf_clock_gate.sv",
    "rtl/common/pf_sync.sv",
    "rtl/common/pf_sram_64x256.sv",
    "rtl/xp/xp_route.sv",
    "rtl/xp/xp_narrow_fifo.sv",
    "rtl/xp/xp_narrow_input.sv",
    "rtl/xp/xp_credit_counter.sv",
    "rtl/xp/xp_credit_return.sv",
    "rtl/xp/xp_sram_collar.sv",
    "rtl/xp/xp_input_port.sv",
    "rtl/xp/xp_alloc.sv",
    "rtl/xp/xp_crossbar.sv",
    "rtl/xp/xp_output_port.sv",
    "rtl/xp/xp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mesh_tb",
    "files": [
      "rtl/mesh/mesh_reset_sync.sv",
      "rtl/mesh/mesh_reset.sv",
      "rtl/mesh/mesh_relay_fifo.sv",
      "rtl/mesh/mesh_relay.sv",
      "rtl/mesh/mesh_edge_stage.sv",
      "rtl/mesh/mesh_error_flags.sv",
      "rtl/mesh/mesh_apb_regs.sv",
      "rtl/mesh/mesh_mbist_ctrl.sv",
      "rtl/mesh/mesh.sv",
      "model/mesh_ref_pkg.sv",
      "tb/mesh_tb_pkg.sv",
      "tb/mesh_scoreboard_pkg.sv",
      "tb/mesh_apb_master.sv",
      "tb/mesh_link_model.sv",
      "tb/mesh_link_checker.sv",
      "tb/mesh_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_xp6",
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=latency",
      "+test=resets",
      "+test=partner_reset",
      "+test=midline",
      "+test=two_heads",
      "+test=bist_apb",
      "+test=bist_pin +sram_fault_node=5 +sram_fault_port=v",
      "+test=apb",
      "+test=credit_max",
      "+test=route_errors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mesh_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xp/config.mk",
    "sdc": [
      "flow/xp/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
