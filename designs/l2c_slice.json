{
  "top": "l2c_slice",
  "files": [
    "rtl/l2c_pkg.sv",
    "rtl/l2c_clock_gate.sv",
    "rtl/l2c_tag_ram.sv",
    "rtl/l2c_data_ram.sv",
    "rtl/l2c_req_in.sv",
    "rtl/l2c_cfg.sv",
    "rtl/l2c_seg_alloc.sv",
    "rtl/l2c_tag_pipe.sv",
    "rtl/l2c_mshr.sv",
    "rtl/l2c_bank_steer.sv",
    "rtl/l2c_rsp_merge.sv",
    "rtl/l2c_rsp_lane.sv",
    "rtl/l2c_fill_in.sv",
    "rtl/l2c_wb_out.sv",
    "rtl/l2c_init.sv",
    "rtl/l2c_seg_array.sv",
    "rtl/l2c_rotate_select.sv",
    "rtl/l2c_seg_rotate.sv",
    "rtl/l2c_select_copy.sv",
    "rtl/l2c_decomp.sv",
    "rtl/l2c_prefix_add.sv",
    "rtl/l2c_comp.sv",
    "rtl/l2c_merge.sv",
    "rtl/l2c_bank_ctrl.sv",
    "rtl/l2c_bank.sv",
    "rtl/l2c_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l2c_tb",
    "files": [
      "tb/l2c_tb_pkg.sv",
      "tb/l2c_fabric_model.sv",
      "tb/l2c_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random_set +seed=2",
      "+test=encodings",
      "+test=partial",
      "+test=conflict",
      "+test=saturate",
      "+test=waiting_miss",
      "+test=config",
      "+test=backpressure",
      "+test=reset",
      "+test=lines"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/l2c_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "l2c_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l2c_slice/config.mk",
    "sdc": [
      "constraints/l2c_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
