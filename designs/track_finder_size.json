{
  "top": "track_finder",
  "files": [
    "build/eco/size_rtl/rtl/track_finder_pkg.sv",
    "build/eco/size_rtl/rtl/clock_gate.sv",
    "build/eco/size_rtl/rtl/reset_sync.sv",
    "build/eco/size_rtl/rtl/sync_2ff.sv",
    "build/eco/size_rtl/rtl/sram_256x32.sv",
    "build/eco/size_rtl/rtl/sram_256x64.sv",
    "build/eco/size_rtl/rtl/sram_128x64.sv",
    "build/eco/size_rtl/rtl/hit_ingest.sv",
    "build/eco/size_rtl/rtl/ingest_sector.sv",
    "build/eco/size_rtl/rtl/sector_image.sv",
    "build/eco/size_rtl/rtl/edge_features.sv",
    "build/eco/size_rtl/rtl/edge_queue.sv",
    "build/eco/size_rtl/rtl/edge_engine.sv",
    "build/eco/size_rtl/rtl/edge_builder.sv",
    "build/eco/size_rtl/rtl/mac_lane.sv",
    "build/eco/size_rtl/rtl/requantize.sv",
    "build/eco/size_rtl/rtl/tile_score.sv",
    "build/eco/size_rtl/rtl/classifier_tile.sv",
    "build/eco/size_rtl/rtl/cc_fifo.sv",
    "build/eco/size_rtl/rtl/union_find.sv",
    "build/eco/size_rtl/rtl/track_output.sv",
    "build/eco/size_rtl/rtl/connected_components.sv",
    "build/eco/size_rtl/rtl/weight_sequencer.sv",
    "build/eco/size_rtl/rtl/weight_column.sv",
    "build/eco/size_rtl/rtl/config_ring.sv",
    "build/eco/size_rtl/rtl/config_regs.sv",
    "build/eco/size_rtl/rtl/track_finder.sv"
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
