{
  "top": "tex_l15",
  "files": [
    "build/meco/src/rtl/tex_l15_pkg.sv",
    "build/meco/src/rtl/tex_l15_sync.sv",
    "build/meco/src/rtl/tex_l15_rst_sync.sv",
    "build/meco/src/rtl/tex_l15_icg.sv",
    "build/meco/src/rtl/tex_l15_ram_icg.sv",
    "build/meco/src/rtl/tex_l15_hash.sv",
    "build/meco/src/rtl/tex_l15_ram_data.sv",
    "build/meco/src/rtl/tex_l15_ram_tag.sv",
    "build/meco/src/rtl/tex_l15_ram_filter.sv",
    "build/meco/src/rtl/tex_l15_miss_entry.sv",
    "build/meco/src/rtl/tex_l15_miss_table.sv",
    "build/meco/src/rtl/tex_l15_bank.sv",
    "build/meco/src/rtl/tex_l15_port_slice.sv",
    "build/meco/src/rtl/tex_l15_req_xbar.sv",
    "build/meco/src/rtl/tex_l15_ret_xbar.sv",
    "build/meco/src/rtl/tex_l15_l2_if.sv",
    "build/meco/src/rtl/tex_l15_post_engine.sv",
    "build/meco/src/rtl/tex_l15_regs.sv",
    "build/meco/src/rtl/tex_l15_bridge_core.sv",
    "build/meco/src/rtl/tex_l15_ahb_slave.sv",
    "build/meco/src/rtl/tex_l15.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tex_l15_tb",
    "files": [
      "build/meco/src/tb/tex_l15_ref_pkg.sv",
      "build/meco/src/tb/tex_l15_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=review",
      "+test=cases",
      "+test=murphi,mode",
      "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=resets +seed=195 +verilator+rand+reset+2 +verilator+seed+195",
      "+test=reset_cycles",
      "+test=ahb"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/meco/src/tb/tex_l15_ref_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_64x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tex_l15_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
