{
  "top": "anatase_bcd",
  "files": [
    "rtl/bcd_bc6h_endpoint.sv",
    "rtl/bcd_bc6h_parse.sv",
    "rtl/bcd_bc6h_unquantize.sv",
    "rtl/bcd_bc7_parse.sv",
    "rtl/bcd_clock_gate.sv",
    "rtl/bcd_dec_index.sv",
    "rtl/bcd_dec_partition.sv",
    "rtl/bcd_decoder.sv",
    "rtl/bcd_fill_buffer.sv",
    "rtl/bcd_install.sv",
    "rtl/bcd_interp_lane.sv",
    "rtl/bcd_miss_table.sv",
    "rtl/bcd_slice.sv",
    "rtl/bcd_sram_data.sv",
    "rtl/bcd_sram_tag.sv",
    "rtl/bcd_tag_pipe.sv",
    "rtl/bcd_texel_select.sv",
    "rtl/anatase_bcd.sv",
    "rtl/bcd_ahb_counter_bridge.sv",
    "rtl/bcd_ahb_slave.sv",
    "rtl/bcd_counters.sv",
    "rtl/bcd_east_port.sv",
    "rtl/bcd_enable_bridge.sv",
    "rtl/bcd_fill_router.sv",
    "rtl/bcd_invalidate_bridge.sv",
    "rtl/bcd_miss_arbiter.sv",
    "rtl/bcd_reset_sync.sv",
    "rtl/bcd_reset_tree.sv",
    "rtl/bcd_response_merge.sv",
    "rtl/bcd_slice_arbiter.sv",
    "rtl/bcd_spine_request.sv",
    "rtl/bcd_sync2.sv",
    "rtl/bcd_west_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_tex",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_tex_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "anatase_bcd_tb",
    "files": [
      "tb/sram/fakeram7_128x64.sv",
      "tb/sram/fakeram7_64x28.sv",
      "tb/bcd_tb_pkg.sv",
      "tb/bcd_tb_memory.sv",
      "tb/bcd_tb_ahb.sv",
      "tb/anatase_bcd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=fills",
      "+test=fill_pressure",
      "+test=conflicts",
      "+test=pairs",
      "+test=one_set",
      "+test=registers",
      "+test=reset_tex",
      "+test=reset_fab",
      "+test=formats",
      "+test=all_locked"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bc_reference.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x28",
    "bcd_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/anatase_bcd.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_latency_cycles",
    "claimed": 8
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "BC6H Format, Direct3D 11 documentation",
      "BC7 Format, Direct3D 11 documentation"
    ]
  }
}