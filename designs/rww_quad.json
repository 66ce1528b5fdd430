{
  "top": "rww_quad",
  "files": [
    "rtl/common/rww_track_ram.sv",
    "rtl/quad/rww_correlator.sv",
    "rtl/quad/rww_best_offset.sv",
    "rtl/quad/rww_lock_tracker.sv",
    "rtl/quad/rww_detector.sv",
    "rtl/quad/rww_read_control.sv",
    "rtl/quad/rww_track_write.sv",
    "rtl/quad/rww_track.sv",
    "rtl/quad/rww_write_packer.sv",
    "rtl/quad/rww_quad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lysithea_rww_tb",
    "files": [
      "rtl/common/rww_sync.sv",
      "rtl/common/rww_cell_or2.sv",
      "rtl/common/rww_reset_sync.sv",
      "rtl/common/rww_clock_nand2.sv",
      "rtl/common/rww_clock_mux2.sv",
      "rtl/common/rww_clock_gate.sv",
      "rtl/common/rww_table_ram.sv",
      "rtl/common/rww_queue_ram.sv",
      "rtl/top/rww_rate_mux.sv",
      "rtl/top/rww_test_mux.sv",
      "rtl/top/rww_channel_reset.sv",
      "rtl/top/rww_ahb_slave.sv",
      "rtl/top/rww_bridge_ahb.sv",
      "rtl/top/rww_bridge_channel.sv",
      "rtl/top/rww_channel_registers.sv",
      "rtl/top/rww_report_register.sv",
      "rtl/top/rww_mapper.sv",
      "rtl/top/rww_rewrite_queue.sv",
      "rtl/top/lysithea_rww.sv",
      "tb/rww_reference_pkg.sv",
      "tb/rww_stimulus_pkg.sv",
      "tb/lysithea_rww_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_quad0",
    "plusargs": [
      "+test=workload",
      "+test=tags",
      "+test=gaps",
      "+test=ready",
      "+test=drift",
      "+test=edges",
      "+test=chan_reset",
      "+test=ahb_reset",
      "+test=both_resets",
      "+test=slow_rate",
      "+test=cases +case=mixed,bounds,two_wraps"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rww_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rww_quad/config.mk",
    "sdc": [
      "constraints/rww_quad.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
