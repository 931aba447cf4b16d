{
  "top": "pcl_top",
  "files": [
    "rtl/pcl_pkg.sv",
    "rtl/pcl_sync.sv",
    "rtl/pcl_clock_gate.sv",
    "rtl/pcl_sram_line.sv",
    "rtl/pcl_sram_bank.sv",
    "rtl/pcl_mbist.sv",
    "rtl/pcl_part_canon.sv",
    "rtl/pcl_part_hash.sv",
    "rtl/pcl_part_cache.sv",
    "rtl/pcl_part_keystore.sv",
    "rtl/pcl_part_bank.sv",
    "rtl/pcl_part_rob.sv",
    "rtl/pcl_part_walker.sv",
    "rtl/pcl_part_table.sv",
    "rtl/pcl_part.sv",
    "rtl/pcl_top_raster.sv",
    "rtl/pcl_top_window.sv",
    "rtl/pcl_top_overflow.sv",
    "rtl/pcl_top_collect.sv",
    "rtl/pcl_top_apb.sv",
    "rtl/pcl_top_tap.sv",
    "rtl/pcl_top_bist.sv",
    "rtl/pcl_top_gate.sv",
    "rtl/pcl_top_core.sv",
    "rtl/pcl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcl_top_tb",
    "files": [
      "tb/pcl_tb_pkg.sv",
      "tb/pcl_tb_apb.sv",
      "tb/pcl_tb_tap.sv",
      "tb/pcl_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bist +mem_fault=u_part2.g_bank[1].u_bank.u_bank.u_macro +mem_fault_word=77 +mem_fault_bit=5 +mem_fault_value=1 +fail_macro=9",
      "+test=table",
      "+test=conflicts",
      "+test=frames",
      "+test=idle",
      "+test=resets",
      "+test=bist_faults +mem_fault=u_macro +mem_fault_word=44 +mem_fault_bit=40 +mem_fault_value=0 +fail_mask=1ffffff",
      "+test=bist_faults +mem_fault=u_bank.u_macro +mem_fault_kind=destructive +mem_fault_word=131 +mem_fault_bit=77 +fail_mask=180ffff",
      "+test=handshake",
      "+test=bist_cancel"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pcl_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "pcl_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcl_top/setup.tcl",
    "sdc": [
      "constraints/pcl_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}