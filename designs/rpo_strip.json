{
  "top": "rpo_strip",
  "files": [
    "rtl/rpo_bank_port.v",
    "rtl/rpo_bank_sram.v",
    "rtl/rpo_clock_gate.v",
    "rtl/rpo_down_pass.v",
    "rtl/rpo_path_step.v",
    "rtl/rpo_reset_sync.v",
    "rtl/rpo_slot_counter.v",
    "rtl/rpo_strip.v",
    "rtl/rpo_strip_config.v",
    "rtl/rpo_up_pass.v",
    "rtl/rpo_vote.v",
    "rtl/rpo_window_base.v",
    "rtl/rpo_window_shift.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rpo_tb",
    "files": [
      "rtl/rpo_config.v",
      "rtl/rpo_config_group.v",
      "rtl/rpo_front_end.v",
      "rtl/rpo_lateral.v",
      "rtl/rpo_lateral_step.v",
      "rtl/rpo_output.v",
      "rtl/rpo_reset_pipe.v",
      "rtl/rpo_store.v",
      "rtl/rpo_store_sram.v",
      "rtl/rpo_subbin.v",
      "rtl/rpo_top.v",
      "model/rpo_model.sv",
      "tb/rpo_tb_pkg.sv",
      "tb/rpo_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [],
    "seconds": 10,
    "instance": "dut.u_strip0",
    "plusargs": [
      "+test=workload",
      "+test=slots",
      "+test=framing",
      "+test=stall",
      "+test=planner",
      "+test=config",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=corners",
      "+test=reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rpo_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rpo_strip.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
