{
  "top": "cabac_lane",
  "files": [
    "rtl/lib/clock_gate.v",
    "rtl/lib/regfile_128x64.v",
    "rtl/lib/sram_256x64.v",
    "rtl/lane/cabac_lane.v",
    "rtl/lane/lane_bin_channel.v",
    "rtl/lane/lane_bit_resolver.v",
    "rtl/lane/lane_context_stage.v",
    "rtl/lane/lane_context_update.v",
    "rtl/lane/lane_control.v",
    "rtl/lane/lane_low_stage.v",
    "rtl/lane/lane_lps_candidates.v",
    "rtl/lane/lane_packer.v",
    "rtl/lane/lane_range_stage.v",
    "rtl/lane/lane_return_queue.v",
    "rtl/lane/lane_snapshot.v",
    "rtl/lane/lane_stream_buffer.v",
    "rtl/lane/lane_unpacker.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cabac_lane_tb",
    "files": [
      "tb/cabac_ref_pkg.sv",
      "tb/cabac_lane_stimulus_pkg.sv",
      "tb/handshake_check.sv",
      "tb/cabac_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=encode",
      "+test=decode",
      "+test=hazards",
      "+test=dropped",
      "+test=ring",
      "+test=full",
      "+test=reset",
      "+test=outstanding",
      "+test=init",
      "+test=workload"
    ]
  },
  "spec": "doc/partition.rst",
  "model": "model/cabac_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cabac_lane/config.mk",
    "sdc": [
      "constraints/cabac_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
