{
  "top": "finkel_tile",
  "files": [
    "rtl/finkel_pkg.sv",
    "rtl/finkel_clock_gate.sv",
    "rtl/finkel_pe_product.sv",
    "rtl/finkel_pe_mac.sv",
    "rtl/finkel_pe.sv",
    "rtl/finkel_tile.sv"
  ],
  "inc": [],
  "defines": {
    "FINKEL_CONTEXT_DEPTH": 8
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.017,
      "target_ns": 1.017
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "finkel_top_tb",
    "files": [
      "rtl/finkel_reset_sync.sv",
      "rtl/finkel_clock_mux.sv",
      "rtl/finkel_scan_phase.sv",
      "rtl/finkel_fifo.sv",
      "rtl/finkel_lane_stream.sv",
      "rtl/finkel_spine.sv",
      "rtl/finkel_ctx_sram.sv",
      "rtl/finkel_load_channel.sv",
      "rtl/finkel_bist.sv",
      "rtl/finkel_core_regs.sv",
      "rtl/finkel_axil_slave.sv",
      "rtl/finkel_top.sv",
      "models/fakeram7_256x34.v",
      "model/finkel_model_pkg.sv",
      "tb/finkel_tb_if.sv",
      "tb/finkel_tb_pkg.sv",
      "tb/finkel_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=load",
      "+test=regions",
      "+test=axil",
      "+test=bist",
      "+test=parity",
      "+test=stalls",
      "+test=ii",
      "+test=restart",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=scan_shift"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/finkel_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile.mk",
    "sdc": [
      "constraints/finkel_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
