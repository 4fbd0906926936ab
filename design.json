{
  "top": "mysid",
  "files": [
    "rtl/mysid_pkg.sv",
    "rtl/network_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/collector.sv",
    "rtl/core_settings.sv",
    "rtl/feed_slice.sv",
    "rtl/feeder.sv",
    "rtl/input_buffer_arbiter.sv",
    "rtl/input_packer.sv",
    "rtl/mac_tile.sv",
    "rtl/map_ports.sv",
    "rtl/output_blend.sv",
    "rtl/output_edge.sv",
    "rtl/output_scaler.sv",
    "rtl/output_stage.sv",
    "rtl/reset_sync.sv",
    "rtl/residual_arbiter.sv",
    "rtl/result_slice.sv",
    "rtl/ring_node.sv",
    "rtl/row_engine.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_cell.sv",
    "rtl/tile_accumulators.sv",
    "rtl/tile_drain.sv",
    "rtl/tile_lane.sv",
    "rtl/tile_layer_registers.sv",
    "rtl/tile_weight_queue.sv",
    "rtl/tile_window.sv",
    "rtl/mysid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mysid_tb",
    "files": [
      "tb/axis_sink.sv",
      "tb/axis_source.sv",
      "tb/ring_master.sv",
      "tb/mysid_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=3",
      "+test=settings",
      "+test=reload",
      "+test=run_clear",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=min_reset",
      "+test=random_start +resets=alone +verilator+rand+reset+2 +verilator+seed+1",
      "+test=random_start +resets=together +verilator+rand+reset+2 +verilator+seed+2",
      "+test=malformed",
      "+test=saturation"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/mysid_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "mac_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mysid/config.mk",
    "sdc": [
      "constraints/mysid_func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles_at_16_macs",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
