{
  "top": "vpf_top",
  "files": [
    "rtl/vpf_pkg.sv",
    "rtl/vpf_sram.sv",
    "rtl/vpf_clock_gate.sv",
    "rtl/vpf_sync.sv",
    "rtl/vpf_reset_sync.sv",
    "rtl/lane_in_buf.sv",
    "rtl/lane_fetch.sv",
    "rtl/lane_window.sv",
    "rtl/lane_sad.sv",
    "rtl/lane_select.sv",
    "rtl/lane_blend.sv",
    "rtl/lane_out_buf.sv",
    "rtl/lane_bank.sv",
    "rtl/lane_ring.sv",
    "rtl/vpf_lane.sv",
    "rtl/top_fifo.sv",
    "rtl/top_in.sv",
    "rtl/top_xbar.sv",
    "rtl/top_xbar_stage.sv",
    "rtl/top_out.sv",
    "rtl/top_dma.sv",
    "rtl/top_slab.sv",
    "rtl/top_ring.sv",
    "rtl/top_clocks.sv",
    "rtl/vpf_top.sv"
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
    "top": "vpf_tb",
    "files": [
      "tb/vpf_tb_stream_check.sv",
      "tb/vpf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate8",
      "+test=rate16",
      "+test=stalls +seed=1",
      "+test=geometry",
      "+test=oneslab",
      "+test=weights",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_ring +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_handshake",
      "+test=reset_both +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vpf_model.py",
  "macros": [
    "fakeram_256x64",
    "vpf_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/top.mk",
    "sdc": [
      "constraints/vpf_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_brick_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}