{
  "top": "track_finder",
  "files": [
    "rtl/track_finder_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/hit_ingest.sv",
    "rtl/ingest_sector.sv",
    "rtl/sector_image.sv",
    "rtl/edge_features.sv",
    "rtl/edge_queue.sv",
    "rtl/edge_engine.sv",
    "rtl/edge_builder.sv",
    "rtl/mac_lane.sv",
    "rtl/requantize.sv",
    "rtl/tile_score.sv",
    "rtl/classifier_tile.sv",
    "rtl/cc_fifo.sv",
    "rtl/union_find.sv",
    "rtl/track_output.sv",
    "rtl/connected_components.sv",
    "rtl/weight_sequencer.sv",
    "rtl/weight_column.sv",
    "rtl/config_ring.sv",
    "rtl/config_regs.sv",
    "rtl/track_finder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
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
    "top": "track_finder_tb",
    "files": [
      "tb/hit_source.sv",
      "tb/track_sink.sv",
      "tb/ring_master.sv",
      "tb/track_finder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=spread",
      "+test=idle",
      "+test=two_sectors",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets +seed=5",
      "+test=port_reset",
      "+test=refused",
      "+test=backpressure +seed=3",
      "+test=burst",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/track_finder_model.py",
  "macros": [
    "classifier_tile",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/track_finder/config.mk",
    "sdc": [
      "constraints/track_finder.func.sdc"
    ]
  },
  "goal": {
    "figure": "edges_per_kcycle_at_24_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
