{
  "top": "saft",
  "files": [
    "rtl/saft_pkg.sv",
    "rtl/saft_clock_gate.sv",
    "rtl/saft_sync.sv",
    "rtl/saft_reset_sync.sv",
    "rtl/saft_ram_image.sv",
    "rtl/saft_ram_record.sv",
    "rtl/saft_ram_table.sv",
    "rtl/saft_capture.sv",
    "rtl/saft_warp.sv",
    "rtl/saft_store.sv",
    "rtl/saft_sequencer.sv",
    "rtl/saft_range.sv",
    "rtl/saft_pixel_loop.sv",
    "rtl/saft_lane.sv",
    "rtl/saft_drain.sv",
    "rtl/saft_ring.sv",
    "rtl/saft_registers.sv",
    "rtl/saft.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "saft_tb",
    "files": [
      "tb/saft_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=loop",
      "+test=resets_core +verilator+rand+reset+2",
      "+test=resets_sweep",
      "+test=resets_ring +verilator+rand+reset+2",
      "+test=backpressure",
      "+test=stalls",
      "+test=order",
      "+test=edge",
      "+test=apply",
      "+test=review",
      "+test=framing"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/saft_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_record_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
