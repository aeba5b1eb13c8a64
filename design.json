{
  "top": "livenza_cabac",
  "files": [
    "rtl/lib/clock_gate.v",
    "rtl/lib/regfile_128x64.v",
    "rtl/lib/reset_sync.v",
    "rtl/lib/sram_256x32.v",
    "rtl/lib/sram_256x64.v",
    "rtl/lib/sync_2ff.v",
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
    "rtl/lane/lane_unpacker.v",
    "rtl/top/cabac_ahb_regs.v",
    "rtl/top/cabac_core_link.v",
    "rtl/top/cabac_fabric_link.v",
    "rtl/top/cabac_init_context.v",
    "rtl/top/cabac_init_engine.v",
    "rtl/top/cabac_ring_wrap.v",
    "rtl/top/cabac_stall_counter.v",
    "rtl/top/cabac_stream_in.v",
    "rtl/top/cabac_stream_out.v",
    "rtl/top/livenza_cabac.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "livenza_cabac_tb",
    "files": [
      "tb/cabac_ref_pkg.sv",
      "tb/handshake_check.sv",
      "tb/livenza_cabac_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex",
      "tests/cases/cases.txt"
    ],
    "plusargs": [
      "+test=encode",
      "+test=decode",
      "+test=wpp",
      "+test=hazards",
      "+test=init",
      "+test=drain",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=registers",
      "+test=workload",
      "+test=decode_rate",
      "+test=room_after_last"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cabac_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "cabac_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/livenza_cabac/config.mk",
    "sdc": [
      "constraints/livenza_cabac.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_enc_gbins_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
