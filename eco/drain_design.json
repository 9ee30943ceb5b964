{
  "top": "skikda_mee",
  "files": [
    "build/drain/src/rtl/mee_sync.v",
    "build/drain/src/rtl/mee_reset_sync.v",
    "build/drain/src/rtl/mee_clock_gate.v",
    "build/drain/src/rtl/mee_test_ctrl.v",
    "build/drain/src/rtl/mee_sram_64x256.v",
    "build/drain/src/rtl/mee_sram_32x46.v",
    "build/drain/src/rtl/mee_bank.v",
    "build/drain/src/rtl/mee_root.v",
    "build/drain/src/rtl/mee_xbar.v",
    "build/drain/src/rtl/mee_gf_mul.v",
    "build/drain/src/rtl/mee_lane.v",
    "build/drain/src/rtl/mee_csr.v",
    "build/drain/src/rtl/mee_md.v",
    "build/drain/src/rtl/mee_front_macbuf.v",
    "build/drain/src/rtl/mee_front_lanes.v",
    "build/drain/src/rtl/mee_front.v",
    "build/drain/src/rtl/mee_walk_slot.v",
    "build/drain/src/rtl/mee_walk.v",
    "build/drain/src/rtl/mee_wb.v",
    "build/drain/src/rtl/skikda_mee.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "skikda_mee_tb",
    "files": [
      "build/drain/src/model/mee_ref.sv",
      "build/drain/src/tb/mee_bench_pkg.sv",
      "build/drain/src/tb/mee_sched_model.sv",
      "build/drain/src/tb/mee_aes_model.sv",
      "build/drain/src/tb/mee_dram_model.sv",
      "build/drain/src/tb/mee_ahb_master.sv",
      "build/drain/src/tb/skikda_mee_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=walks",
      "+test=writes",
      "+test=overflow",
      "+test=evictions",
      "+test=evictions +verilator+seed+2",
      "+test=evictions +verilator+seed+3",
      "+test=tamper",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=csr",
      "+test=sweeps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/drain/src/model/mee_ref.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "sdc/skikda_mee_func.sdc"
    ]
  },
  "goal": {
    "figure": "verify_cycles_x_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Cordelia: A Huffmanized Merkle Tree for Secure Memory"
    ]
  }
}
