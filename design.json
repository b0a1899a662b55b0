{
  "top": "zws_top",
  "files": [
    "rtl/zws_sram_256x128.sv",
    "rtl/zws_sram_256x64.sv",
    "rtl/zws_sram_128x64.sv",
    "rtl/zws_sram_256x34.sv",
    "rtl/zws_sram_256x32.sv",
    "rtl/zws_clock_gate.sv",
    "rtl/zws_sync.sv",
    "rtl/zws_reset_sync.sv",
    "rtl/zws_secded_encode.sv",
    "rtl/zws_secded_decode.sv",
    "rtl/zws_assigner.sv",
    "rtl/zws_desc_cache.sv",
    "rtl/zws_ingress.sv",
    "rtl/zws_staging.sv",
    "rtl/zws_drain.sv",
    "rtl/zws_spill_first.sv",
    "rtl/zws_spill.sv",
    "rtl/zws_axi_master_skid.sv",
    "rtl/zws_axi_master.sv",
    "rtl/zws_regs.sv",
    "rtl/zws_rrb_pipe.sv",
    "rtl/zws_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_rrb",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rrb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zws_tb",
    "files": [
      "tb/zws_tb_pkg.sv",
      "tb/zws_tb_model.sv",
      "tb/zws_tb_dram.sv",
      "tb/zws_tb_flash.sv",
      "tb/zws_tb_host.sv",
      "tb/zws_tb_regs.sv",
      "tb/zws_tb_cases.sv",
      "tb/zws_tb_resets.sv",
      "tb/zws_tb_tests.sv",
      "tb/zws_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=descriptor",
      "+test=ecc",
      "+test=capacity,capacity_carry",
      "+test=spill",
      "+test=pool,pool_retire",
      "+test=early_release",
      "+test=spill_names,spill_reset",
      "+test=rrb",
      "+test=reset_beats",
      "+test=resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/zws_tb_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x34",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/zws_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_4k",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
