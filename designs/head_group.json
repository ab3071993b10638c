{
  "top": "head_group",
  "files": [
    "rtl/rwv_pkg.sv",
    "rtl/gf_pkg.sv",
    "rtl/bm_lane.sv",
    "rtl/chien_lane.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_monitor.sv",
    "rtl/core_reset.sv",
    "rtl/decoder.sv",
    "rtl/decoder_queue.sv",
    "rtl/head_group.sv",
    "rtl/replay_reader.sv",
    "rtl/reset_sync.sv",
    "rtl/skid_buffer.sv",
    "rtl/slot_manager.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_controller.sv",
    "rtl/stream_fifo.sv",
    "rtl/sync_cell.sv",
    "rtl/track_unit.sv",
    "rtl/verdict_former.sv",
    "rtl/write_gather.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "rd_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "wr_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rd_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "wr_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "verifier_tb",
    "files": [
      "rtl/ahb_slave.sv",
      "rtl/count_log.sv",
      "rtl/register_file.sv",
      "rtl/replay_arbiter.sv",
      "rtl/sram_256x32.sv",
      "rtl/verdict_arbiter.sv",
      "rtl/verifier.sv",
      "rtl/verifier_reset.sv",
      "tb/verifier_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=headers",
      "+test=distance",
      "+test=resets",
      "+test=ahb",
      "+test=stop_rd",
      "+test=stop_wr",
      "+test=stop_all",
      "+test=east_hold",
      "+test=stall",
      "+test=slot_reuse"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/grade.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/head_group/config.mk",
    "sdc": [
      "constraints/head_group_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
