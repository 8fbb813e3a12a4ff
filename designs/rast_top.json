{
  "top": "rast_top",
  "files": [
    "rtl/common/rast_pkg.sv",
    "rtl/common/rast_clock_gate.sv",
    "rtl/common/rast_reset_sync.sv",
    "rtl/common/rast_sram_128x64.sv",
    "rtl/common/rast_sram_64x64.sv",
    "rtl/common/rast_sync.sv",
    "rtl/tile/rast_tile.sv",
    "rtl/tile/rast_tile_bin_search.sv",
    "rtl/tile/rast_tile_block_offset.sv",
    "rtl/tile/rast_tile_booth_encode.sv",
    "rtl/tile/rast_tile_booth_rows.sv",
    "rtl/tile/rast_tile_config.sv",
    "rtl/tile/rast_tile_csa_tree.sv",
    "rtl/tile/rast_tile_entry_control.sv",
    "rtl/tile/rast_tile_evaluator.sv",
    "rtl/tile/rast_tile_ingress.sv",
    "rtl/tile/rast_tile_rejecter.sv",
    "rtl/tile/rast_tile_rf_read.sv",
    "rtl/tile/rast_tile_rf_storage.sv",
    "rtl/tile/rast_tile_stamp_cover.sv",
    "rtl/tile/rast_tile_stamp_output.sv",
    "rtl/tile/rast_tile_step_unpack.sv",
    "rtl/tile/rast_tile_view_adjust.sv",
    "rtl/tile/rast_tile_view_axis.sv",
    "rtl/tile/rast_tile_walker.sv",
    "rtl/top/rast_commit.sv",
    "rtl/top/rast_config_slave.sv",
    "rtl/top/rast_dispatch.sv",
    "rtl/top/rast_edge_constant.sv",
    "rtl/top/rast_link_input.sv",
    "rtl/top/rast_setup.sv",
    "rtl/top/rast_stamp_queue.sv",
    "rtl/top/rast_stream_output.sv",
    "rtl/top/rast_top.sv",
    "rtl/top/rast_triangle_buffer.sv",
    "rtl/top/rast_view_box.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rast_top_tb",
    "files": [
      "tb/models/fakeregfile_64x64.v",
      "tb/models/fakeregfile_128x64.v",
      "tb/rast_ahb_master.sv",
      "tb/rast_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=random +seed=1",
      "+test=views",
      "+test=reviewcases",
      "+test=core_reset +seed=2",
      "+test=fabric_reset +seed=3",
      "+test=commit +seed=4",
      "+test=registers",
      "+test=stall +seed=5",
      "+test=directed"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rast_model.py",
  "macros": [
    "rast_tile",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rast_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
