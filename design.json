{
  "top": "dptx",
  "files": [
    "rtl/dptx_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/fifo_ram_128x64.sv",
    "rtl/fifo_ram_64x64.sv",
    "rtl/stream_fifo.sv",
    "rtl/packet_fifo.sv",
    "rtl/stream_reader.sv",
    "rtl/packet_reader.sv",
    "rtl/slot_allocator.sv",
    "rtl/byte_crossbar.sv",
    "rtl/rs_encoder.sv",
    "rtl/lane_scrambler.sv",
    "rtl/lane_framer.sv",
    "rtl/lane_gearbox.sv",
    "rtl/advance_control.sv",
    "rtl/csr_port.sv",
    "rtl/csr_regs.sv",
    "rtl/dptx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ls_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "disp_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "ls_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "disp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dptx_tb",
    "files": [
      "tb/dptx_model.sv",
      "tb/dptx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lanes",
      "+test=ls_reset",
      "+test=disp_reset",
      "+test=reg_reset",
      "+test=commits",
      "+test=fifo",
      "+test=packets",
      "+test=registers",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=mixed +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/dptx_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dptx_func.sdc",
      "constraints/dptx_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coded_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
