{
  "top": "l2_slice",
  "files": [
    "rtl/l2_atomic_lane.v",
    "rtl/l2_clock_gate.v",
    "rtl/l2_credit_counter.v",
    "rtl/l2_data_bank.v",
    "rtl/l2_data_sram.v",
    "rtl/l2_event_counter.v",
    "rtl/l2_fill_buffer.v",
    "rtl/l2_inv_port.v",
    "rtl/l2_mem_port.v",
    "rtl/l2_pipe_ctrl.v",
    "rtl/l2_plru.v",
    "rtl/l2_reg_block.v",
    "rtl/l2_req_port.v",
    "rtl/l2_reset_sync.v",
    "rtl/l2_resp_port.v",
    "rtl/l2_ring_node.v",
    "rtl/l2_ring_target.v",
    "rtl/l2_sync2.v",
    "rtl/l2_tag_compare.v",
    "rtl/l2_tag_pipe.v",
    "rtl/l2_tag_sram.v",
    "rtl/l2_tracker.v",
    "rtl/l2_wb_buffer.v",
    "rtl/l2_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l2_slice_tb",
    "files": [
      "tb/l2_tb_pkg.sv",
      "tb/l2_ref_model.sv",
      "tb/l2_xbar_model.sv",
      "tb/l2_memory_model.sv",
      "tb/l2_ring_master.sv",
      "tb/l2_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=atomics",
      "+test=evict",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=review1",
      "+test=review2",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/l2_ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/l2_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
