{
  "top": "pv_tile",
  "files": [
    "rtl/pv_arith_pkg.sv",
    "rtl/pv_lane_pkg.sv",
    "rtl/pv_tile.sv",
    "rtl/pv_tile_seq.sv",
    "rtl/pv_tile_cfg.sv",
    "rtl/pv_rf_tile.sv",
    "rtl/pv_clock_gate.sv",
    "rtl/pv_lane.sv",
    "rtl/pv_string_unit.sv",
    "rtl/pv_string_sum.sv",
    "rtl/pv_string_tree.sv",
    "rtl/pv_delay.sv",
    "rtl/pv_fadd.sv",
    "rtl/pv_fmul.sv",
    "rtl/pv_exp2.sv",
    "rtl/pv_exp2_table.sv",
    "rtl/pv_recip.sv",
    "rtl/pv_recip_table.sv",
    "rtl/pv_start_ceiling.sv",
    "rtl/pv_start_ceiling_table.sv",
    "rtl/pv_f24_narrow.sv",
    "rtl/pv_narrow_to_f24.sv",
    "rtl/pv_op_to_f24.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pv_engine_tb",
    "files": [
      "rtl/pv_feeder_pkg.sv",
      "rtl/pv_band_bus.sv",
      "rtl/pv_bcast.sv",
      "rtl/pv_cfg.sv",
      "rtl/pv_engine.sv",
      "rtl/pv_f24_to_op.sv",
      "rtl/pv_feeder.sv",
      "rtl/pv_frame_store.sv",
      "rtl/pv_frame_to_f24.sv",
      "rtl/pv_link.sv",
      "rtl/pv_norton.sv",
      "rtl/pv_result_band.sv",
      "rtl/pv_ring.sv",
      "rtl/pv_sram_frame.sv",
      "rtl/pv_sync.sv",
      "models/fakeram_256x64.sv",
      "models/fakeregfile_128x64.sv",
      "tb/pv_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=full_load",
      "+test=two_input",
      "+test=idle",
      "+test=frames +fs_gaps",
      "+test=ring",
      "+test=link_stall +link_stall",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=limits",
      "+test=sweep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pv_tile.mk",
    "sdc": [
      "constraints/pv_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 580
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
