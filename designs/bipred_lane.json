{
  "top": "bipred_lane",
  "files": [
    "rtl/bipred_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/ring_node.sv",
    "rtl/window_ram.sv",
    "rtl/lane_ctrl.sv",
    "rtl/lane_seq.sv",
    "rtl/pos_step.sv",
    "rtl/row_align.sv",
    "rtl/hfilter.sv",
    "rtl/transpose_buf.sv",
    "rtl/vfilter.sv",
    "rtl/align_queue.sv",
    "rtl/bcw_blend.sv",
    "rtl/lane_out.sv",
    "rtl/bipred_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "bipred_tb",
    "files": [
      "rtl/desc_in.sv",
      "rtl/burst_in.sv",
      "rtl/dispatch.sv",
      "rtl/bcast.sv",
      "rtl/collect.sv",
      "rtl/reorder.sv",
      "rtl/out_port.sv",
      "rtl/bipred.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+case=smoke",
      "+case=workload",
      "+case=scaling",
      "+case=edges",
      "+case=stalls",
      "+case=outhold",
      "+case=core_reset",
      "+case=ring_core_reset",
      "+case=ring_reset",
      "+case=mask",
      "+case=malformed",
      "+case=portbusy"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/*.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/bipred_lane_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
