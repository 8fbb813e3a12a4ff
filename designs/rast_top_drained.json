{
  "top": "rast_top",
  "files": [
    "build/eco/drained/rtl/common/rast_pkg.sv",
    "build/eco/drained/rtl/common/rast_clock_gate.sv",
    "build/eco/drained/rtl/common/rast_reset_sync.sv",
    "build/eco/drained/rtl/common/rast_sram_128x64.sv",
    "build/eco/drained/rtl/common/rast_sram_64x64.sv",
    "build/eco/drained/rtl/common/rast_sync.sv",
    "build/eco/drained/rtl/tile/rast_tile.sv",
    "build/eco/drained/rtl/tile/rast_tile_bin_search.sv",
    "build/eco/drained/rtl/tile/rast_tile_block_offset.sv",
    "build/eco/drained/rtl/tile/rast_tile_booth_encode.sv",
    "build/eco/drained/rtl/tile/rast_tile_booth_rows.sv",
    "build/eco/drained/rtl/tile/rast_tile_config.sv",
    "build/eco/drained/rtl/tile/rast_tile_csa_tree.sv",
    "build/eco/drained/rtl/tile/rast_tile_entry_control.sv",
    "build/eco/drained/rtl/tile/rast_tile_evaluator.sv",
    "build/eco/drained/rtl/tile/rast_tile_ingress.sv",
    "build/eco/drained/rtl/tile/rast_tile_rejecter.sv",
    "build/eco/drained/rtl/tile/rast_tile_rf_read.sv",
    "build/eco/drained/rtl/tile/rast_tile_rf_storage.sv",
    "build/eco/drained/rtl/tile/rast_tile_stamp_cover.sv",
    "build/eco/drained/rtl/tile/rast_tile_stamp_output.sv",
    "build/eco/drained/rtl/tile/rast_tile_step_unpack.sv",
    "build/eco/drained/rtl/tile/rast_tile_view_adjust.sv",
    "build/eco/drained/rtl/tile/rast_tile_view_axis.sv",
    "build/eco/drained/rtl/tile/rast_tile_walker.sv",
    "build/eco/drained/rtl/top/rast_commit.sv",
    "build/eco/drained/rtl/top/rast_config_slave.sv",
    "build/eco/drained/rtl/top/rast_dispatch.sv",
    "build/eco/drained/rtl/top/rast_edge_constant.sv",
    "build/eco/drained/rtl/top/rast_link_input.sv",
    "build/eco/drained/rtl/top/rast_setup.sv",
    "build/eco/drained/rtl/top/rast_stamp_queue.sv",
    "build/eco/drained/rtl/top/rast_stream_output.sv",
    "build/eco/drained/rtl/top/rast_top.sv",
    "build/eco/drained/rtl/top/rast_triangle_buffer.sv",
    "build/eco/drained/rtl/top/rast_view_box.sv"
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
      "build/eco/drained/tb/models/fakeregfile_64x64.v",
      "build/eco/drained/tb/models/fakeregfile_128x64.v",
      "build/eco/drained/tb/rast_ahb_master.sv",
      "build/eco/drained/tb/rast_top_tb.sv"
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
  "model": "build/eco/drained/model/rast_model.py",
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
