{
  "top": "finkel_top",
  "files": [
    "rtl/finkel_pkg.sv",
    "rtl/finkel_clock_gate.sv",
    "rtl/finkel_pe_product.sv",
    "rtl/finkel_pe_mac.sv",
    "rtl/finkel_pe.sv",
    "rtl/finkel_tile.sv",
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
    "rtl/finkel_top.sv"
  ],
  "inc": [],
  "defines": {
    "FINKEL_CONTEXT_DEPTH": 8
  },
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.017,
      "target_ns": 1.017
    },
    {
      "port": "scan_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axil_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "finkel_top_tb",
    "files": [
      "model/finkel_model_pkg.sv",
      "tb/finkel_tb_if.sv",
      "tb/finkel_tb_pkg.sv",
      "tb/finkel_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
  "macros": [
    {
      "name": "fakeram7_256x34",
      "model": [
        "models/fakeram7_256x34.v"
      ]
    },
    {
      "name": "finkel_tile"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/finkel_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": 32
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
