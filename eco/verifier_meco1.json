{
  "top": "verifier",
  "files": [
    "build/meco1/rtl/rwv_pkg.sv",
    "build/meco1/rtl/gf_pkg.sv",
    "build/meco1/rtl/ahb_slave.sv",
    "build/meco1/rtl/bm_lane.sv",
    "build/meco1/rtl/chien_lane.sv",
    "build/meco1/rtl/clock_gate.sv",
    "build/meco1/rtl/clock_monitor.sv",
    "build/meco1/rtl/core_reset.sv",
    "build/meco1/rtl/count_log.sv",
    "build/meco1/rtl/decoder.sv",
    "build/meco1/rtl/decoder_queue.sv",
    "build/meco1/rtl/head_group.sv",
    "build/meco1/rtl/register_file.sv",
    "build/meco1/rtl/replay_arbiter.sv",
    "build/meco1/rtl/replay_reader.sv",
    "build/meco1/rtl/reset_sync.sv",
    "build/meco1/rtl/skid_buffer.sv",
    "build/meco1/rtl/slot_manager.sv",
    "build/meco1/rtl/sram_256x32.sv",
    "build/meco1/rtl/sram_512x64.sv",
    "build/meco1/rtl/sram_controller.sv",
    "build/meco1/rtl/stream_fifo.sv",
    "build/meco1/rtl/sync_cell.sv",
    "build/meco1/rtl/track_unit.sv",
    "build/meco1/rtl/verdict_arbiter.sv",
    "build/meco1/rtl/verdict_former.sv",
    "build/meco1/rtl/verifier.sv",
    "build/meco1/rtl/verifier_reset.sv",
    "build/meco1/rtl/write_gather.sv"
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
      "build/meco1/tb/verifier_tb.sv"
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
  "model": "build/meco1/model/grade.py",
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
