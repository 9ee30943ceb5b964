{
  "top": "skikda_mee",
  "files": [
    "rtl/mee_sync.v",
    "rtl/mee_reset_sync.v",
    "rtl/mee_clock_gate.v",
    "rtl/mee_test_ctrl.v",
    "rtl/mee_sram_64x256.v",
    "rtl/mee_sram_32x46.v",
    "rtl/mee_bank.v",
    "rtl/mee_root.v",
    "rtl/mee_xbar.v",
    "rtl/mee_gf_mul.v",
    "rtl/mee_lane.v",
    "rtl/mee_csr.v",
    "rtl/mee_md.v",
    "rtl/mee_front_macbuf.v",
    "rtl/mee_front_lanes.v",
    "rtl/mee_front.v",
    "rtl/mee_walk_slot.v",
    "rtl/mee_walk.v",
    "rtl/mee_wb.v",
    "rtl/skikda_mee.v"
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
      "model/mee_ref.sv",
      "tb/mee_bench_pkg.sv",
      "tb/mee_sched_model.sv",
      "tb/mee_aes_model.sv",
      "tb/mee_dram_model.sv",
      "tb/mee_ahb_master.sv",
      "tb/skikda_mee_tb.sv"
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
  "model": "model/mee_ref.sv",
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