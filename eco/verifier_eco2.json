{
  "top": "verifier",
  "files": [
    "build/eco2/rtl/rwv_pkg.sv",
    "build/eco2/rtl/gf_pkg.sv",
    "build/eco2/rtl/ahb_slave.sv",
    "build/eco2/rtl/bm_lane.sv",
    "build/eco2/rtl/chien_lane.sv",
    "build/eco2/rtl/clock_gate.sv",
    "build/eco2/rtl/clock_monitor.sv",
    "build/eco2/rtl/core_reset.sv",
    "build/eco2/rtl/count_log.sv",
    "build/eco2/rtl/decoder.sv",
    "build/eco2/rtl/decoder_queue.sv",
    "build/eco2/rtl/head_group.sv",
    "build/eco2/rtl/register_file.sv",
    "build/eco2/rtl/replay_arbiter.sv",
    "build/eco2/rtl/replay_reader.sv",
    "build/eco2/rtl/reset_sync.sv",
    "build/eco2/rtl/skid_buffer.sv",
    "build/eco2/rtl/slot_manager.sv",
    "build/eco2/rtl/sram_256x32.sv",
    "build/eco2/rtl/sram_512x64.sv",
    "build/eco2/rtl/sram_controller.sv",
    "build/eco2/rtl/stream_fifo.sv",
    "build/eco2/rtl/sync_cell.sv",
    "build/eco2/rtl/track_unit.sv",
    "build/eco2/rtl/verdict_arbiter.sv",
    "build/eco2/rtl/verdict_former.sv",
    "build/eco2/rtl/verifier.sv",
    "build/eco2/rtl/verifier_reset.sv",
    "build/eco2/rtl/write_gather.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "rd_clk0",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "rd_clk1",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "rd_clk2",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "rd_clk3",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "wr_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rd_rst_n0",
      "active": "low",
      "sync": true
    },
    {
      "port": "rd_rst_n1",
      "active": "low",
      "sync": true
    },
    {
      "port": "rd_rst_n2",
      "active": "low",
      "sync": true
    },
    {
      "port": "rd_rst_n3",
      "active": "low",
      "sync": true
    },
    {
      "port": "wr_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "verifier_tb",
    "files": [
      "build/eco2/tb/verifier_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
  "model": "build/eco2/model/grade.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "head_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/verifier/config.mk",
    "sdc": [
      "constraints/verifier_func.sdc"
    ]
  },
  "goal": {
    "figure": "verdict_latency_excess_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
