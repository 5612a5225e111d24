{
  "top": "truckee",
  "files": [
    "rtl/truckee_pkg.sv",
    "rtl/link_pkg.sv",
    "rtl/cell_sync.sv",
    "rtl/cell_reset_sync.sv",
    "rtl/cell_clock_gate.sv",
    "rtl/cell_clock_mux.sv",
    "rtl/cell_clock_or.sv",
    "rtl/ram_req.sv",
    "rtl/ram_rob.sv",
    "rtl/ram_retry.sv",
    "rtl/reset_ctrl.sv",
    "rtl/clock_ctrl.sv",
    "rtl/reg_channel.sv",
    "rtl/reg_domain.sv",
    "rtl/reg_port.sv",
    "rtl/link_pass_fifo.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/req_gray_sync.sv",
    "rtl/req_side_reset.sv",
    "rtl/req_buffer.sv",
    "rtl/rsp_return.sv",
    "rtl/xbar_arbiter.sv",
    "rtl/xbar_output_queue.sv",
    "rtl/xbar_request_switch.sv",
    "rtl/xbar_response_switch.sv",
    "rtl/xbar.sv",
    "rtl/truckee.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "cclk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "rclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "sclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "lrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "crst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_truckee",
    "files": [
      "tb/tb_pkg.sv",
      "tb/ref_model.sv",
      "tb/scoreboard.sv",
      "tb/link_partner.sv",
      "tb/quad_model.sv",
      "tb/reg_host.sv",
      "tb/tb_truckee.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=read16",
      "+test=write64",
      "+test=crc_errors",
      "+test=token_withhold",
      "+test=valid_drop",
      "+test=reset_link",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=tag_wrap",
      "+test=passthrough",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rsp_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}