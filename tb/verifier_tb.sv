// Quarterhorse-RWV top-level self-checking testbench

module verifier_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rwv_pkg::*;

  localparam int MAX_PAIRS = 4096;
  localparam int MAX_SEGMENTS = 4096;
  localparam int QUEUE_DEPTH = 16;
  localparam int RECORD_BYTES = 1024;
  localparam int WRITTEN_OFFSET = 16;
  localparam int READBACK_OFFSET = 512;
  localparam int RECORDS = 136;
  localparam int CASE_BYTES = RECORDS * RECORD_BYTES;
  localparam int SATURATION_FIRST = 128;
  localparam int SATURATION_RECORDS = 8;
  localparam int STAGGER = 60;
  localparam int LOG_ENTRIES = 512;
  localparam int LOG_HISTORY = 8192;
  localparam int LATENCY_LIMIT = 20 + CODEWORD_BYTES / CHIEN_POSITIONS;
  localparam int INTERVAL_LIMIT = 10 + CODEWORD_BYTES / CHIEN_POSITIONS;
  localparam int ALIGNED_GAP = 120;
  localparam int STOP_DETECT_CYCLES = 35;
  localparam int FORM_CYCLES = 15 + CODEWORD_BYTES / CHIEN_POSITIONS;
  localparam int LOST_WINDOW_CYCLES = FORM_CYCLES - STOP_DETECT_CYCLES;
  localparam int ISSUE_PASS_CYCLES = 20;
  localparam int RESUME_CYCLES = 64;
  localparam int HIT_WINDOW_CYCLES = 64;
  localparam int ACCESS_LIMIT = 12;
  localparam int VERDICT_PASS_CYCLES = 16;
  localparam int AGED_VERDICT_CYCLES = 600;
  localparam int FLUSHED_VERDICT_CYCLES = 600;
  localparam int READY_SETTLE_CYCLES = 1000;
  localparam int CUT_BYTES = 450;
  localparam int SPLIT_GAP = 60;
  localparam int SPLIT_DELAY = 490;
  localparam int SPLIT_OFFSET = 330;
  localparam int SPLIT_STOP_BYTES = 390;
  localparam int STALL_BYTES = 200;
  localparam int AGEING_BYTES = 360;
  localparam int SLOW_PACE = 2;
  localparam int SLOW_END_DELAY = 778;
  localparam int SLOW_AGED_DELAY = 913;
  localparam int SLOW_END_FIRST = 250;
  localparam int SLOW_END_LAST = 340;
  localparam int EARLY_OFFSET = 45;
  localparam int REPEAT_BYTES = 30;
  localparam int MAX_ERRORS_SHOWN = 40;
  localparam int DUPLICATE_GROUP = 2;
  localparam int MAX_CASES = 40;
  localparam int MAX_TRAINS = 64;
  localparam int MAX_PROBES = 16;
  localparam real PROBE_SETTLE_NS = 300.0;
  localparam int RESET_HOLD_EDGES = 2;
  localparam int SLOW_PAIR_SLOTS = 1220;
  localparam real SLOW_PERIOD = 125.0;
  localparam int REUSE_GROUP = 2;
  localparam int REUSE_TRACK = 4;
  localparam int REUSE_LATE_BYTES = 1058;
  localparam int REUSE_CUT_BYTES = 392;
  localparam int REUSE_SHORT_BYTES = 8;
  localparam int REUSE_FILL_BYTES = 64;
  localparam int HOLD_LIMIT_CYCLES = 2000;

  // pair expectations
  localparam int EXPECT_GRADED = 0;
  localparam int EXPECT_EITHER = 1;
  localparam int EXPECT_LOST = 2;
  localparam int EXPECT_LOST_NO_REPLAY = 3;
  localparam int EXPECT_NONE = 4;

  // readback modes of a pair
  localparam int MODE_NORMAL = 0;
  localparam int MODE_MISSED = 1;
  localparam int MODE_MISREAD = 2;
  localparam int MODE_REPEAT = 3;
  localparam int MODE_EARLY = 4;
  localparam int MODE_CUT_MATCH = 5;
  localparam int MODE_CUT_GARBAGE = 6;
  localparam int MODE_SKIP = 7;
  localparam int MODE_STALL = 8;
  localparam int MODE_PROBE = 9;
  localparam int MODE_SLOW_END = 10;
  localparam int MODE_SLOW_AGED = 11;

  // what a stream presents to the next edge
  localparam int KIND_NONE = 0;
  localparam int KIND_HEADER = 1;
  localparam int KIND_BYTE = 2;
  localparam int KIND_LAST = 3;
  localparam int KIND_PROBE = 4;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_LOG_POINTER = 12'h00C;
  localparam logic [11:0] REG_GROUP = 12'h100;
  localparam logic [11:0] REG_THRESHOLD = 12'h200;
  localparam logic [11:0] REG_LOG = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h5257_0001;
  localparam int COUNTERS = 7;
  localparam int COUNT_GRADED = 0;
  localparam int COUNT_REWRITES = 1;
  localparam int COUNT_FAILURES = 2;
  localparam int COUNT_MISCORRECTIONS = 3;
  localparam int COUNT_LOST = 4;
  localparam int COUNT_STOPS = 5;
  localparam int COUNT_DROPPED = 6;

  // design ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        rd_clk [GROUPS];
  logic        rd_rst_n [GROUPS];
  logic [63:0] rd_data [GROUPS];
  logic [7:0]  rd_valid [GROUPS];
  logic [7:0]  rd_start [GROUPS];
  logic        wr_clk = 1'b0;
  logic        wr_rst_n;
  logic [63:0] wr_data [GROUPS];
  logic        wr_valid [GROUPS];
  logic [7:0]  wr_start [GROUPS];
  logic        verdict_valid;
  logic        verdict_ready;
  logic [23:0] verdict_data;
  logic        replay_valid;
  logic        replay_ready;
  logic        replay_last;
  logic [63:0] replay_data;
  logic [12:0] replay_id;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [13:0] scan_in = '0;
  logic [13:0] scan_out;

  assign hready = hreadyout;

  verifier dut (
    .rd_clk0(rd_clk[0]),
    .rd_clk1(rd_clk[1]),
    .rd_clk2(rd_clk[2]),
    .rd_clk3(rd_clk[3]),
    .rd_rst_n0(rd_rst_n[0]),
    .rd_rst_n1(rd_rst_n[1]),
    .rd_rst_n2(rd_rst_n[2]),
    .rd_rst_n3(rd_rst_n[3]),
    .rd_data0(rd_data[0]),
    .rd_data1(rd_data[1]),
    .rd_data2(rd_data[2]),
    .rd_data3(rd_data[3]),
    .rd_valid0(rd_valid[0]),
    .rd_valid1(rd_valid[1]),
    .rd_valid2(rd_valid[2]),
    .rd_valid3(rd_valid[3]),
    .rd_start0(rd_start[0]),
    .rd_start1(rd_start[1]),
    .rd_start2(rd_start[2]),
    .rd_start3(rd_start[3]),
    .wr_clk(wr_clk),
    .wr_rst_n(wr_rst_n),
    .wr_data0(wr_data[0]),
    .wr_data1(wr_data[1]),
    .wr_data2(wr_data[2]),
    .wr_data3(wr_data[3]),
    .wr_valid0(wr_valid[0]),
    .wr_valid1(wr_valid[1]),
    .wr_valid2(wr_valid[2]),
    .wr_valid3(wr_valid[3]),
    .wr_start0(wr_start[0]),
    .wr_start1(wr_start[1]),
    .wr_start2(wr_start[2]),
    .wr_start3(wr_start[3]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .verdict_valid(verdict_valid),
    .verdict_ready(verdict_ready),
    .verdict_data(verdict_data),
    .replay_valid(replay_valid),
    .replay_ready(replay_ready),
    .replay_last(replay_last),
    .replay_data(replay_data),
    .replay_id(replay_id),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string       test_name;
  string       case_path;
  real         core_period;
  real         hclk_period;
  real         wr_period;
  real         rd_period [GROUPS];
  real         rd_phase [GROUPS];
  real         watchdog_ns;
  int unsigned random_state;
  int          errors;
  int          phase;

  // case file
  logic [7:0]  case_mem [CASE_BYTES];

  // pair table
  int          pair_count;
  int          p_group [MAX_PAIRS];
  int          p_track [MAX_PAIRS];
  int          p_tag [MAX_PAIRS];
  int          p_seq [MAX_PAIRS];
  int          p_record [MAX_PAIRS];
  int          p_mode [MAX_PAIRS];
  int          p_expect [MAX_PAIRS];
  int          p_prev [MAX_PAIRS];
  int          p_primary [MAX_PAIRS];
  bit          p_aligned [MAX_PAIRS];
  bit          p_written [MAX_PAIRS];
  bit          p_complete [MAX_PAIRS];
  bit          p_cut [MAX_PAIRS];
  bit          p_flushed [MAX_PAIRS];
  bit          p_read [MAX_PAIRS];
  bit          p_read_done [MAX_PAIRS];
  real         p_write_time [MAX_PAIRS];
  real         p_read_end_time [MAX_PAIRS];
  int          p_verdicts [MAX_PAIRS];
  logic [23:0] p_verdict [MAX_PAIRS];
  real         p_offer_time [MAX_PAIRS];
  bit          p_replay_expected [MAX_PAIRS];
  bit          p_replay_started [MAX_PAIRS];
  bit          p_replay_done [MAX_PAIRS];
  bit          p_replay_cancelled [MAX_PAIRS];
  real         p_replay_time [MAX_PAIRS];
  real         p_lost_since [MAX_PAIRS];
  real         p_settle_edge [MAX_PAIRS];
  int          p_dup_older [MAX_PAIRS];
  int          p_lost_limit [MAX_PAIRS];
  bit          p_lost_aged [MAX_PAIRS];
  int          p_read_end_byte [MAX_PAIRS];
  bit          p_aged_reading [MAX_PAIRS];
  bit          p_hit [MAX_PAIRS];
  int          tag_pid [GROUPS][TRACKS][256];
  int          track_seq [GROUPS][TRACKS];
  int          last_pid [GROUPS][TRACKS];
  int          bogus_count [GROUPS][TRACKS];

  // readback segments, kept per track in order of their due time
  int          segment_count;
  int          s_pid [MAX_SEGMENTS];
  real         s_due [MAX_SEGMENTS];
  int          s_tag [MAX_SEGMENTS];
  bit          s_start [MAX_SEGMENTS];
  int          s_bytes [MAX_SEGMENTS];
  bit          s_primary [MAX_SEGMENTS];
  bit          s_drop [MAX_SEGMENTS];
  bit          s_header_taken [MAX_SEGMENTS];
  bit          s_broken [MAX_SEGMENTS];
  int          s_pace [MAX_SEGMENTS];
  int          queue_sid [GROUPS][TRACKS][QUEUE_DEPTH];
  int          queue_fill [GROUPS][TRACKS];

  // traffic settings
  bit          wr_on [GROUPS];
  int          pairs_left [GROUPS][TRACKS];
  int          pair_period [GROUPS];
  int          stagger [GROUPS][TRACKS];
  bit          group_aligned [GROUPS];
  real         readback_delay [GROUPS];
  bit          stream_gaps;
  bit          junk_starts;
  bit          skip_lost;
  bit          hold_window;
  int          pairs_late;
  bit          group_enabled [GROUPS];

  // written stream driver
  int          w_slot [GROUPS];
  int          w_pid [GROUPS][TRACKS];
  int          w_index [GROUPS][TRACKS];
  int          w_next_slot [GROUPS][TRACKS];
  int          aligned_order [GROUPS][TRACKS];
  int          burst_left [GROUPS][TRACKS];
  int          burst_slot [GROUPS][TRACKS];
  int          burst_gap;
  int          burst_none_at;
  bit          burst_last_none;
  int          burst_taken;
  bit          wp_valid [GROUPS];
  int          wp_kind [GROUPS][TRACKS];
  int          wp_pid [GROUPS][TRACKS];
  logic [63:0] wn_data [GROUPS];
  logic        wn_valid [GROUPS];
  logic [7:0]  wn_start [GROUPS];
  real         wr_last_rise;
  bit          wr_release_now;
  bit          wr_hold;
  bit          wr_stop_pending;
  bit          wr_restart_pending;
  real         wr_resume_time;
  bit          wr_release_request;
  bit          wr_block;
  int          wr_block_edges;
  bit          wr_header_taken;

  // readback stream driver
  int          r_sid [GROUPS][TRACKS];
  int          r_pos [GROUPS][TRACKS];
  int          r_wait [GROUPS][TRACKS];
  int          rp_kind [GROUPS][TRACKS];
  int          rp_sid [GROUPS][TRACKS];
  logic [63:0] rn_data [GROUPS];
  logic [7:0]  rn_valid [GROUPS];
  logic [7:0]  rn_start [GROUPS];
  bit          rd_release_now [GROUPS];
  bit          rd_hold [GROUPS];
  bit          rd_stop_pending [GROUPS];
  bit          rd_stop_long [GROUPS];
  real         rd_last_rise [GROUPS];
  real         rd_last_done [GROUPS];
  int          rd_rescheduled [GROUPS];
  bit          rd_release_request [GROUPS];
  bit          rd_block [GROUPS];
  int          rd_block_edges [GROUPS];
  real         rd_hit_until [GROUPS];
  int          rd_edges [GROUPS];
  bit          rd_probe_request [GROUPS];
  int          rd_headers_taken [GROUPS];

  // core reset tracking
  bit          core_released;
  bit          core_reset_active;
  real         core_reset_time;
  bit          monitors_on;

  // east links
  bit          ready_random;
  bit          verdict_hold;
  bit          replay_hold;
  bit          verdict_waiting;
  logic [23:0] verdict_waiting_data;
  real         verdict_offer_time;
  bit          replay_waiting;
  logic [77:0] replay_waiting_word;
  real         last_core_edge;
  real         verdict_ready_low_time;
  bit          replay_active;
  int          replay_pid;
  logic [12:0] replay_current_id;
  int          replay_word;
  int          verdict_order [GROUPS][MAX_PAIRS];
  int          verdict_order_head [GROUPS];
  int          verdict_order_tail [GROUPS];
  int          replay_order [GROUPS][MAX_PAIRS];
  int          replay_order_head [GROUPS];
  int          replay_order_tail [GROUPS];
  int          replays_ahead;
  int          replays_ahead_max;
  int          aged_lag_max;
  int          flushed_lag_max;
  int          verdicts_seen;
  int          replays_seen;

  // register model
  int          threshold [32];
  int          threshold_old [32];
  real         threshold_until [32];
  int          counter_model [GROUPS][COUNTERS];
  int          counter_below [GROUPS][COUNTERS];
  int          counter_above [GROUPS][COUNTERS];
  bit          dropped_exact [GROUPS];
  int          log_count;
  logic [23:0] log_verdict [LOG_HISTORY];
  bit          ahb_lock;
  bit          ahb_in_data_phase;
  int          access_cycles_max;

  // measurements
  bit          measure_interval;
  bit          log_reading;
  bit          log_reader_active;
  real         interval_last_time [GROUPS];
  real         last_offer_time [GROUPS];
  bit          interval_clean [GROUPS];
  int          interval_max [GROUPS];
  int          interval_samples [GROUPS];
  int          latency_max;
  int          latency_samples;
  int          last_graded [GROUPS];

  // stop cases and the probes that time the resumed service
  bit          resume_probes;
  int          case_count;
  string       c_clocks [MAX_CASES];
  string       c_phase [MAX_CASES];
  string       c_kind [MAX_CASES];
  string       c_speed [MAX_CASES];
  real         c_hold [MAX_CASES];
  bit          c_stopped [MAX_CASES][GROUPS];
  real         c_last_edge [MAX_CASES];
  real         c_period [MAX_CASES];
  real         c_restart_time [MAX_CASES];
  bit          c_member [MAX_CASES][MAX_PAIRS];
  bit          c_running [MAX_CASES][MAX_PAIRS];
  bit          c_reading [MAX_CASES][MAX_PAIRS];
  int          train_count;
  int          tr_case [MAX_TRAINS];
  int          tr_group [MAX_TRAINS];
  int          tr_size [MAX_TRAINS];
  int          tr_presented [MAX_TRAINS];
  int          tr_taken [MAX_TRAINS];
  bit          tr_release [MAX_TRAINS];
  real         tr_origin [MAX_TRAINS];
  real         tr_time [MAX_TRAINS][MAX_PROBES];
  int          tr_pid [MAX_TRAINS][MAX_PROBES];
  int          tr_counted [MAX_TRAINS];
  int          s_train [MAX_SEGMENTS];
  int          s_train_index [MAX_SEGMENTS];
  int          p_train [MAX_PAIRS];
  int          p_train_index [MAX_PAIRS];
  bit          p_optional [MAX_PAIRS];
  bit          p_ok [MAX_PAIRS];
  int          rd_case [GROUPS];
  bit          rd_case_probe [GROUPS];
  bit          rd_reset_across [GROUPS];
  bit          rd_release_train [GROUPS];
  int          rd_train [GROUPS];
  int          rd_train_track [GROUPS];
  int          rd_last_train [GROUPS];
  bit          rd_defer [GROUPS];
  bit          rd_count_valid [GROUPS];
  logic [31:0] rd_count_before [GROUPS];
  int          rd_model_before [GROUPS];
  int          rd_first_sid [GROUPS];
  int          rd_first_arms [GROUPS];
  int          wr_case;
  bit          wr_case_probe;
  int          wr_train;
  int          wr_train_left [GROUPS];
  int          wr_train_slot [GROUPS];
  int          wr_train_base [GROUPS];
  bit          wr_probe_request;
  int          wr_first_pid;
  int          wr_first_arms;

  // reporting

  function automatic void report_error(string text);
    errors++;
    if (errors <= MAX_ERRORS_SHOWN) begin
      $display("MISMATCH %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int one_in);
    return (next_random() % one_in) == 0;
  endfunction

  function automatic string verdict_text(logic [23:0] v);
    return $sformatf("g%0d t%0d tag %02h c%0d/%0d f%0d%0d m%0d%0d lost %0d rw %0d rp %0d",
                     v[V_GROUP +: 2], v[V_TRACK +: 3], v[V_TAG +: 8], v[V_COUNT0 +: 2], v[V_COUNT1 +: 2],
                     v[V_FAIL0], v[V_FAIL1], v[V_MISCORRECT0], v[V_MISCORRECT1], v[V_LOST], v[V_REWRITE],
                     v[V_REPLAY]);
  endfunction

  function automatic string pair_text(int pid);
    return $sformatf("pair %0d (g%0d t%0d seq %0d tag %02h record %0d mode %0d expect %0d)", pid, p_group[pid],
                     p_track[pid], p_seq[pid], p_tag[pid], p_record[pid], p_mode[pid], p_expect[pid]);
  endfunction

  // tables

  function automatic void clear_tables();
    pair_count = 0;
    segment_count = 0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int t = 0; t < TRACKS; t++) begin
        for (int k = 0; k < 256; k++) begin
          tag_pid[g][t][k] = -1;
        end
        track_seq[g][t] = 0;
        last_pid[g][t] = -1;
        bogus_count[g][t] = 0;
        queue_fill[g][t] = 0;
        pairs_left[g][t] = 0;
        stagger[g][t] = STAGGER * t;
        w_pid[g][t] = -1;
        w_index[g][t] = 0;
        w_next_slot[g][t] = -1;
        aligned_order[g][t] = 0;
        burst_left[g][t] = 0;
        burst_slot[g][t] = 0;
        wp_kind[g][t] = KIND_NONE;
        wp_pid[g][t] = -1;
        r_sid[g][t] = -1;
        r_pos[g][t] = 0;
        r_wait[g][t] = 0;
        rp_kind[g][t] = KIND_NONE;
        rp_sid[g][t] = -1;
      end
      wr_on[g] = 1'b0;
      pair_period[g] = PAIR_BYTES + 1;
      readback_delay[g] = 26000.0;
      group_aligned[g] = 1'b0;
      group_enabled[g] = 1'b1;
      w_slot[g] = 0;
      wp_valid[g] = 1'b0;
      wn_data[g] = '0;
      wn_valid[g] = 1'b0;
      wn_start[g] = '0;
      rn_data[g] = '0;
      rn_valid[g] = '0;
      rn_start[g] = '0;
      rd_release_now[g] = 1'b0;
      rd_hold[g] = 1'b0;
      rd_stop_pending[g] = 1'b0;
      rd_stop_long[g] = 1'b0;
      rd_last_rise[g] = 0.0;
      rd_last_done[g] = -1.0;
      rd_rescheduled[g] = 0;
      rd_release_request[g] = 1'b0;
      rd_block[g] = 1'b0;
      rd_block_edges[g] = 0;
      rd_hit_until[g] = -1.0;
      rd_edges[g] = 0;
      rd_probe_request[g] = 1'b0;
      rd_headers_taken[g] = 0;
      rd_case[g] = -1;
      rd_case_probe[g] = 1'b0;
      rd_reset_across[g] = 1'b0;
      rd_release_train[g] = 1'b0;
      rd_train[g] = -1;
      rd_train_track[g] = -1;
      rd_last_train[g] = -1;
      rd_defer[g] = 1'b0;
      rd_count_valid[g] = 1'b0;
      rd_first_sid[g] = -1;
      rd_first_arms[g] = 0;
      wr_train_left[g] = 0;
      verdict_order_head[g] = 0;
      verdict_order_tail[g] = 0;
      replay_order_head[g] = 0;
      replay_order_tail[g] = 0;
      dropped_exact[g] = 1'b1;
      for (int c = 0; c < COUNTERS; c++) begin
        counter_model[g][c] = 0;
        counter_below[g][c] = 0;
        counter_above[g][c] = 0;
      end
      interval_last_time[g] = -1.0;
      last_offer_time[g] = -1.0e9;
      interval_clean[g] = 1'b0;
      interval_max[g] = 0;
      interval_samples[g] = 0;
      last_graded[g] = -1;
    end
    for (int n = 0; n < 32; n++) begin
      threshold[n] = 3;
      threshold_old[n] = 3;
      threshold_until[n] = 0.0;
    end
    resume_probes = 1'b0;
    case_count = 0;
    train_count = 0;
    wr_case = -1;
    wr_case_probe = 1'b0;
    wr_train = -1;
    wr_probe_request = 1'b0;
    wr_first_pid = -1;
    wr_first_arms = 0;
    burst_gap = 2;
    burst_none_at = -1;
    burst_last_none = 1'b0;
    burst_taken = 0;
    stream_gaps = 1'b0;
    junk_starts = 1'b0;
    skip_lost = 1'b0;
    hold_window = 1'b0;
    pairs_late = -1;
    wr_last_rise = 0.0;
    wr_release_now = 1'b0;
    wr_hold = 1'b0;
    wr_stop_pending = 1'b0;
    wr_restart_pending = 1'b0;
    wr_resume_time = 0.0;
    wr_release_request = 1'b0;
    wr_block = 1'b0;
    wr_block_edges = 0;
    core_released = 1'b0;
    core_reset_active = 1'b0;
    core_reset_time = 0.0;
    monitors_on = 1'b0;
    ready_random = 1'b0;
    verdict_hold = 1'b0;
    replay_hold = 1'b0;
    verdict_waiting = 1'b0;
    verdict_waiting_data = '0;
    verdict_offer_time = 0.0;
    replay_waiting = 1'b0;
    replay_waiting_word = '0;
    last_core_edge = 0.0;
    verdict_ready_low_time = 0.0;
    replay_active = 1'b0;
    replay_pid = -1;
    replay_current_id = '0;
    replay_word = 0;
    replays_ahead = 0;
    replays_ahead_max = 0;
    aged_lag_max = 0;
    flushed_lag_max = 0;
    verdicts_seen = 0;
    replays_seen = 0;
    log_count = 0;
    ahb_lock = 1'b0;
    ahb_in_data_phase = 1'b0;
    access_cycles_max = 0;
    measure_interval = 1'b0;
    log_reading = 1'b0;
    log_reader_active = 1'b0;
    latency_max = 0;
    latency_samples = 0;
    errors = 0;
    phase = 0;
  endfunction

  // case records

  function automatic logic [7:0] written_byte(int pid, int index);
    return case_mem[p_record[pid] * RECORD_BYTES + WRITTEN_OFFSET + index];
  endfunction

  function automatic logic [7:0] readback_byte(int pid, int index);
    return case_mem[p_record[pid] * RECORD_BYTES + READBACK_OFFSET + index];
  endfunction

  function automatic logic [23:0] graded_verdict(int pid, int limit);
    logic [23:0] v;
    int          base;
    int          count0;
    int          count1;
    logic [7:0]  flags;
    bit          rewrite;
    base = p_record[pid] * RECORD_BYTES;
    count0 = int'(case_mem[base + 1]);
    count1 = int'(case_mem[base + 2]);
    flags = case_mem[base + 3];
    rewrite = (flags[3:0] != 4'd0) || (count0 + count1 >= limit);
    v = '0;
    v[V_TAG +: 8] = 8'(p_tag[pid]);
    v[V_TRACK +: 3] = 3'(p_track[pid]);
    v[V_COUNT0 +: 2] = 2'(count0);
    v[V_COUNT1 +: 2] = 2'(count1);
    v[V_FAIL0] = flags[0];
    v[V_FAIL1] = flags[1];
    v[V_MISCORRECT0] = flags[2];
    v[V_MISCORRECT1] = flags[3];
    v[V_REWRITE] = rewrite;
    v[V_REPLAY] = rewrite;
    v[V_GROUP +: 2] = 2'(p_group[pid]);
    return v;
  endfunction

  function automatic logic [23:0] lost_verdict(int pid, bit replay);
    logic [23:0] v;
    v = '0;
    v[V_TAG +: 8] = 8'(p_tag[pid]);
    v[V_TRACK +: 3] = 3'(p_track[pid]);
    v[V_LOST] = 1'b1;
    v[V_REWRITE] = 1'b1;
    v[V_REPLAY] = replay;
    v[V_GROUP +: 2] = 2'(p_group[pid]);
    return v;
  endfunction

  // run policies

  function automatic int pick_record(int g, int t, int seq);
    int lane;
    lane = g * TRACKS + t;
    case (test_name)
      "errors": return 32 + (lane + 32 * seq) % 96;
      "distance": return 80 + (lane + 5 * seq) % 32;
      "slot_reuse": return (lane + seq) % 32;
      "east_hold": return phase == 2 ? (lane + seq) % 32 : (lane + 32 * seq + 64) % 128;
      "workload": begin
        // aligned pairs: codeword 1 alone failing in group 0, and readback that only the saturated count flags
        if (phase == 1 && g == 0 && (t == 1 || t == 3)) begin
          return t == 1 ? 107 : 109;
        end
        if (phase == 1) begin
          return SATURATION_FIRST + (t + g) % SATURATION_RECORDS;
        end
        return (lane + 32 * seq + 17 * phase) % 128;
      end
      default: return (lane + 32 * seq + 17 * phase) % 128;
    endcase
  endfunction

  function automatic int pick_mode(int g, int t, int seq);
    int rotation [8];
    rotation = '{MODE_MISSED, MODE_MISREAD, MODE_REPEAT, MODE_EARLY, MODE_CUT_MATCH, MODE_CUT_GARBAGE, MODE_SKIP,
                 MODE_NORMAL};
    if (test_name == "headers" && seq == 1) begin
      return rotation[(g * TRACKS + t + seq) % 8];
    end
    if (test_name == "slot_reuse" && g == REUSE_GROUP && t == REUSE_TRACK && seq >= 2 && seq <= 4) begin
      return seq == 4 ? MODE_CUT_GARBAGE : MODE_CUT_MATCH;
    end
    // One pair of each track is never read, in a slot that moves with the track and group. In the stall run its
    // next pair is read after one or two later headers, and at the distance run's spacing after three.
    if (test_name == "distance" && g != DUPLICATE_GROUP && seq == (t + g) % 4) begin
      return MODE_SKIP;
    end
    // Tracks 6 and 7 read their first pair late at half rate, so that it ends just before the stalled-readback
    // ageing point on track 6 and just after it on track 7. The next two pairs are never read.
    if (test_name == "stall" && t >= 6) begin
      if (seq == 0) begin
        return t == 6 ? MODE_SLOW_END : MODE_SLOW_AGED;
      end
      return seq <= 2 ? MODE_SKIP : MODE_NORMAL;
    end
    if (test_name == "stall" && t >= 2 && seq == 1 + (t + g) % 3) begin
      return MODE_SKIP;
    end
    if (test_name == "stall") begin
      for (int k = 0; k < GROUPS; k++) begin
        int stall_track;
        int stall_seq;
        stall_track = k % 2;
        stall_seq = 0;
        if (g == k && t == stall_track) begin
          if (seq == stall_seq) begin
            return MODE_STALL;
          end
          if (seq == stall_seq + 1 || seq == stall_seq + 2) begin
            return MODE_SKIP;
          end
        end
        if (g == k && t == 1 - stall_track && seq <= 3) begin
          return MODE_SKIP;
        end
      end
    end
    return MODE_NORMAL;
  endfunction

  function automatic int new_pair(int g, int t, int mode_override);
    int pid;
    int seq;
    pid = pair_count;
    if (pid >= MAX_PAIRS) begin
      report_error("pair table full");
      return 0;
    end
    pair_count++;
    seq = track_seq[g][t];
    track_seq[g][t]++;
    p_group[pid] = g;
    p_track[pid] = t;
    p_seq[pid] = seq;
    p_tag[pid] = (g * 61 + t * 23 + 37 * seq) & 255;
    p_record[pid] = pick_record(g, t, seq);
    p_mode[pid] = (mode_override >= 0) ? mode_override : pick_mode(g, t, seq);
    case (p_mode[pid])
      MODE_NORMAL, MODE_REPEAT, MODE_EARLY, MODE_SLOW_END, MODE_SLOW_AGED: p_expect[pid] = EXPECT_GRADED;
      default: p_expect[pid] = EXPECT_LOST;
    endcase
    p_prev[pid] = last_pid[g][t];
    last_pid[g][t] = pid;
    p_aligned[pid] = group_aligned[g];
    p_primary[pid] = -1;
    p_written[pid] = 1'b0;
    p_complete[pid] = 1'b0;
    p_cut[pid] = 1'b0;
    p_flushed[pid] = 1'b0;
    p_read[pid] = 1'b0;
    p_read_done[pid] = 1'b0;
    p_write_time[pid] = 0.0;
    p_read_end_time[pid] = 0.0;
    p_verdicts[pid] = 0;
    p_verdict[pid] = '0;
    p_offer_time[pid] = 0.0;
    p_replay_expected[pid] = 1'b0;
    p_replay_started[pid] = 1'b0;
    p_replay_done[pid] = 1'b0;
    p_replay_cancelled[pid] = 1'b0;
    p_replay_time[pid] = 0.0;
    p_lost_since[pid] = -1.0;
    p_lost_limit[pid] = 0;
    p_settle_edge[pid] = -1.0;
    p_dup_older[pid] = -1;
    p_read_end_byte[pid] = -1;
    p_aged_reading[pid] = 1'b0;
    p_hit[pid] = 1'b0;
    p_train[pid] = -1;
    p_train_index[pid] = -1;
    p_optional[pid] = 1'b0;
    p_ok[pid] = 1'b0;
    if (dup_tag(g, seq)) begin
      p_tag[pid] = p_tag[p_prev[pid]];
      p_dup_older[pid] = p_prev[pid];
    end
    tag_pid[g][t][p_tag[pid]] = pid;
    return pid;
  endfunction

  // Pair 2 of the reuse track is read late and cut once pair 4 is complete, and pairs 3 and 4 are cut after a few
  // bytes each.
  function automatic int cut_length(int pid);
    if (test_name != "slot_reuse") begin
      return CUT_BYTES;
    end
    return p_seq[pid] == 2 ? REUSE_CUT_BYTES : REUSE_SHORT_BYTES;
  endfunction

  // a probe header belongs to no pair of the run, so it takes no sequence number and no tag of the track
  function automatic int probe_pair(int g, int t);
    int pid;
    pid = pair_count;
    if (pid >= MAX_PAIRS) begin
      report_error("pair table full");
      return 0;
    end
    pair_count++;
    p_group[pid] = g;
    p_track[pid] = t;
    p_seq[pid] = -1;
    p_tag[pid] = bogus_tag(g, t);
    p_record[pid] = 0;
    p_mode[pid] = MODE_PROBE;
    p_expect[pid] = EXPECT_NONE;
    p_prev[pid] = -1;
    p_aligned[pid] = 1'b0;
    p_primary[pid] = -1;
    p_written[pid] = 1'b0;
    p_complete[pid] = 1'b0;
    p_cut[pid] = 1'b0;
    p_flushed[pid] = 1'b0;
    p_read[pid] = 1'b0;
    p_read_done[pid] = 1'b0;
    p_verdicts[pid] = 0;
    p_replay_expected[pid] = 1'b0;
    p_replay_started[pid] = 1'b0;
    p_replay_done[pid] = 1'b0;
    p_replay_cancelled[pid] = 1'b0;
    p_lost_since[pid] = -1.0;
    p_lost_limit[pid] = 0;
    p_settle_edge[pid] = -1.0;
    p_dup_older[pid] = -1;
    p_hit[pid] = 1'b0;
    p_train[pid] = -1;
    p_train_index[pid] = -1;
    p_optional[pid] = 1'b0;
    p_ok[pid] = 1'b0;
    return pid;
  endfunction

  function automatic bit dup_tag(int g, int seq);
    return test_name == "distance" && g == DUPLICATE_GROUP && seq == 3;
  endfunction

  // tags that no pair of the run carries, because sequence numbers stay below 200
  function automatic int bogus_tag(int g, int t);
    int k;
    k = bogus_count[g][t] % 40;
    bogus_count[g][t]++;
    return (g * 61 + t * 23 + 37 * (250 - k)) & 255;
  endfunction

  // expectation changes

  // a lost verdict is due within a bound of the event that loses the pair, unless the verdict link is held
  function automatic void lost_deadline(int pid, int cycles, bit aged);
    if (p_verdicts[pid] == 0 && p_lost_since[pid] < 0.0) begin
      p_lost_since[pid] = $realtime;
      p_lost_limit[pid] = cycles;
      p_lost_aged[pid] = aged;
    end
  endfunction

  function automatic void mark_lost(int pid, bit replay);
    if (p_verdicts[pid] > 0 || p_expect[pid] == EXPECT_NONE) begin
      return;
    end
    if (!replay) begin
      p_expect[pid] = EXPECT_LOST_NO_REPLAY;
    end else if (p_expect[pid] != EXPECT_LOST_NO_REPLAY) begin
      p_expect[pid] = EXPECT_LOST;
    end
  endfunction

  function automatic void mark_either(int pid);
    if (p_verdicts[pid] > 0) begin
      return;
    end
    if (p_expect[pid] == EXPECT_GRADED) begin
      p_expect[pid] = EXPECT_EITHER;
    end
  endfunction

  function automatic bit gradeable(int pid);
    return (p_expect[pid] == EXPECT_GRADED || p_expect[pid] == EXPECT_EITHER) && p_complete[pid] &&
           p_verdicts[pid] == 0;
  endfunction

  // readback of pairs that can no longer be graded is left out, so that every dropped header is predicted
  function automatic void purge_segments(int g);
    int kept;
    int sid;
    for (int t = 0; t < TRACKS; t++) begin
      sid = r_sid[g][t];
      if (sid >= 0 && p_expect[s_pid[sid]] != EXPECT_GRADED) begin
        r_sid[g][t] = -1;
      end
      kept = 0;
      for (int k = 0; k < queue_fill[g][t]; k++) begin
        sid = queue_sid[g][t][k];
        if (p_expect[s_pid[sid]] == EXPECT_GRADED) begin
          queue_sid[g][t][kept] = sid;
          kept++;
        end
      end
      queue_fill[g][t] = kept;
    end
  endfunction

  // A pair read in full may have its verdict formed before the stop is seen, unless its last byte came so late
  // that the stop, seen within STOP_DETECT_CYCLES of the last edge, reaches the slot before the verdict is formed.
  // The pair may also still be graded if its verdict is issued before the stop is seen, and an issued verdict
  // reaches the pins within ISSUE_PASS_CYCLES, so a graded verdict offered later than that is wrong.
  function automatic void settle_read_pair(int pid, real last_edge);
    if (p_read_end_time[pid] > last_edge - LOST_WINDOW_CYCLES * core_period) begin
      mark_lost(pid, 1'b1);
      lost_deadline(pid, FLUSHED_VERDICT_CYCLES, 1'b0);
    end else begin
      mark_either(pid);
      if (p_verdicts[pid] == 0 && p_settle_edge[pid] < 0.0) begin
        p_settle_edge[pid] = last_edge;
      end
    end
  endfunction

  // a stop or reset of one group's readback stream
  function automatic void hit_readback(int g, real when);
    for (int pid = 0; pid < pair_count; pid++) begin
      if (p_group[pid] != g || !p_written[pid]) begin
        continue;
      end
      p_hit[pid] = 1'b1;
      if (p_read_done[pid]) begin
        settle_read_pair(pid, rd_last_rise[g]);
      end else begin
        mark_lost(pid, 1'b1);
        if (p_complete[pid]) begin
          lost_deadline(pid, FLUSHED_VERDICT_CYCLES, 1'b0);
        end else begin
          p_flushed[pid] = 1'b1;
        end
      end
    end
    rd_hit_until[g] = when + HIT_WINDOW_CYCLES * core_period;
    if (skip_lost) begin
      purge_segments(g);
    end
  endfunction

  // a stop or reset of the written stream, shared by every group
  function automatic void hit_written();
    for (int pid = 0; pid < pair_count; pid++) begin
      if (!p_written[pid]) begin
        continue;
      end
      p_hit[pid] = 1'b1;
      if (p_complete[pid]) begin
        if (p_read_done[pid]) begin
          settle_read_pair(pid, wr_last_rise);
        end else begin
          mark_lost(pid, 1'b1);
          lost_deadline(pid, FLUSHED_VERDICT_CYCLES, 1'b0);
        end
      end else if (p_verdicts[pid] == 0) begin
        mark_lost(pid, 1'b0);
        p_cut[pid] = 1'b1;
        lost_deadline(pid, FLUSHED_VERDICT_CYCLES, 1'b0);
      end
    end
    // a cut copy leaves only its written bytes on tape to read back
    for (int g = 0; g < GROUPS; g++) begin
      for (int t = 0; t < TRACKS; t++) begin
        if (w_pid[g][t] >= 0 && p_primary[w_pid[g][t]] >= 0) begin
          s_bytes[p_primary[w_pid[g][t]]] = w_index[g][t];
        end
        w_pid[g][t] = -1;
      end
      if (skip_lost) begin
        purge_segments(g);
      end
    end
  endfunction

  // core reset: pairs in flight vanish, and the model starts over
  function automatic void hit_core();
    for (int pid = 0; pid < pair_count; pid++) begin
      if (p_verdicts[pid] == 0) begin
        p_expect[pid] = EXPECT_NONE;
      end else if (p_replay_expected[pid] && !p_replay_done[pid]) begin
        p_replay_cancelled[pid] = 1'b1;
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int t = 0; t < TRACKS; t++) begin
        queue_fill[g][t] = 0;
        r_sid[g][t] = -1;
        rp_kind[g][t] = KIND_NONE;
        w_pid[g][t] = -1;
        wp_kind[g][t] = KIND_NONE;
        w_next_slot[g][t] = -1;
      end
      wp_valid[g] = 1'b0;
      verdict_order_head[g] = 0;
      verdict_order_tail[g] = 0;
      replay_order_head[g] = 0;
      replay_order_tail[g] = 0;
      for (int c = 0; c < COUNTERS; c++) begin
        counter_model[g][c] = 0;
        counter_below[g][c] = 0;
        counter_above[g][c] = 0;
      end
      rd_block[g] = 1'b1;
      rd_block_edges[g] = 0;
      rd_release_request[g] = 1'b0;
      dropped_exact[g] = 1'b1;
    end
    for (int n = 0; n < 32; n++) begin
      threshold[n] = 3;
      threshold_old[n] = 3;
      threshold_until[n] = 0.0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_enabled[g] = 1'b1;
    end
    wr_block = 1'b1;
    wr_block_edges = 0;
    wr_restart_pending = 1'b0;
    wr_release_request = 1'b0;
    verdict_waiting = 1'b0;
    replay_waiting = 1'b0;
    replay_active = 1'b0;
    replays_ahead = 0;
    log_count = 0;
    core_released = 1'b0;
  endfunction

  // stop cases

  // Pairs that the model would grade when clocks stop are in flight in the stopped groups and running in the others.
  function automatic int open_case(string clocks, string phase, string kind, real hold_ns, bit written, int group,
                                   real last_edge, real period);
    int n;
    n = case_count;
    if (n >= MAX_CASES) begin
      report_error("stop case table full");
      return -1;
    end
    case_count++;
    c_clocks[n] = clocks;
    c_phase[n] = phase;
    c_kind[n] = kind;
    c_speed[n] = $sformatf("%0d", int'(1000.0 / period));
    c_hold[n] = hold_ns;
    c_last_edge[n] = last_edge;
    c_period[n] = period;
    c_restart_time[n] = -1.0;
    for (int g = 0; g < GROUPS; g++) begin
      c_stopped[n][g] = written || g == group;
    end
    for (int pid = 0; pid < pair_count; pid++) begin
      c_member[n][pid] = 1'b0;
      c_running[n][pid] = 1'b0;
      c_reading[n][pid] = 1'b0;
      if (in_flight(pid)) begin
        c_member[n][pid] = c_stopped[n][p_group[pid]];
        c_running[n][pid] = !c_stopped[n][p_group[pid]];
        c_reading[n][pid] = c_member[n][pid] && p_read[pid] && !p_read_done[pid];
      end
    end
    return n;
  endfunction

  function automatic bit in_flight(int pid);
    return p_written[pid] && p_verdicts[pid] == 0 && (p_expect[pid] == EXPECT_GRADED || p_expect[pid] == EXPECT_EITHER);
  endfunction

  function automatic int pairs_started(int g);
    int count;
    count = 0;
    for (int t = 0; t < TRACKS; t++) begin
      count += track_seq[g][t];
    end
    return count;
  endfunction

  function automatic bit group_in_flight(int g);
    for (int pid = 0; pid < pair_count; pid++) begin
      if (p_group[pid] == g && in_flight(pid)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void add_case_members(int n, int g);
    for (int pid = 0; pid < pair_count; pid++) begin
      if (p_group[pid] == g && in_flight(pid)) begin
        c_member[n][pid] = 1'b1;
      end
    end
  endfunction

  function automatic void note_restart(int n, real when);
    if (n >= 0 && c_restart_time[n] < 0.0) begin
      c_restart_time[n] = when;
    end
  endfunction

  function automatic int new_train(int n, int g, int size, real origin, bit at_release);
    int k;
    k = train_count;
    if (k >= MAX_TRAINS) begin
      report_error("probe train table full");
      return -1;
    end
    train_count++;
    tr_case[k] = n;
    tr_group[k] = g;
    tr_size[k] = size > MAX_PROBES ? MAX_PROBES : size;
    tr_presented[k] = 0;
    tr_taken[k] = 0;
    tr_release[k] = at_release;
    tr_origin[k] = origin;
    tr_counted[k] = -1;
    for (int j = 0; j < MAX_PROBES; j++) begin
      tr_time[k][j] = -1.0;
      tr_pid[k][j] = -1;
    end
    return k;
  endfunction

  // edges from the next one up to the first at least RESUME_CYCLES after the origin
  function automatic int probe_edges(real origin, real period);
    return int'($ceil((origin + RESUME_CYCLES * core_period - $realtime) / period - 0.001));
  endfunction

  function automatic void clear_track(int g, int t, real from, real after);
    for (int k = 0; k < queue_fill[g][t]; k++) begin
      if (s_due[queue_sid[g][t][k]] >= from && s_due[queue_sid[g][t][k]] < after) begin
        s_due[queue_sid[g][t][k]] = after + 0.001 * k;
      end
    end
  endfunction

  // The track with the latest readback due among those with no header or last byte presented and no segment going
  // on, unless the stop is long, which ends every segment.
  function automatic int idle_track(int g, bit any_segment);
    int  track;
    real latest;
    track = -1;
    latest = -1.0;
    for (int t = 0; t < TRACKS; t++) begin
      if ((r_sid[g][t] < 0 || any_segment) && rp_kind[g][t] != KIND_HEADER && rp_kind[g][t] != KIND_LAST) begin
        if (queue_fill[g][t] == 0) begin
          track = t;
          latest = 1.0e30;
        end else if (s_due[queue_sid[g][t][0]] > latest) begin
          track = t;
          latest = s_due[queue_sid[g][t][0]];
        end
      end
    end
    return track;
  endfunction

  // The first probe header goes on an idle track while the clock is held, so that the first edge after the stop
  // takes it. Readback due on that track before the last probe moves behind the probes. Readback that fell due
  // during the stop is left to the restart, which keeps one such pair a track.
  function automatic void arm_readback_probe(int g);
    int  track;
    int  pid;
    int  sid;
    real clear_until;
    clear_until = $realtime + (probe_edges($realtime, rd_period[g]) + 4) * rd_period[g];
    track = idle_track(g, rd_stop_long[g]);
    if (track < 0) begin
      report_error($sformatf("bench schedule: no idle track in group %0d for the probe on the first edge", g));
      return;
    end
    clear_track(g, track, $realtime, clear_until);
    r_sid[g][track] = -1;
    pid = probe_pair(g, track);
    sid = add_segment(pid, 0.0, p_tag[pid], 1'b1, 0, 1'b0, 1'b1);
    queue_fill[g][track]--;
    for (int k = 0; k < queue_fill[g][track]; k++) begin
      queue_sid[g][track][k] = queue_sid[g][track][k + 1];
    end
    rp_kind[g][track] = KIND_HEADER;
    rp_sid[g][track] = sid;
    rn_data[g][8 * track +: 8] = 8'(p_tag[pid]);
    rn_valid[g][track] = 1'b1;
    rn_start[g][track] = 1'b1;
    rd_first_sid[g] = sid;
    rd_train_track[g] = track;
    rd_first_arms[g]++;
  endfunction

  // Headers with tags that no pair carries go out on one idle track, one on each edge up to the first edge at least
  // RESUME_CYCLES after the origin. After a stop the first of them is already on the restart edge. A probe is
  // handled normally when it is dropped and counted.
  function automatic void start_readback_train(int g, int n, real origin, bit at_release);
    int  size;
    int  track;
    int  sid;
    int  k;
    real clear_until;
    size = probe_edges(origin, rd_period[g]);
    sid = rd_first_sid[g];
    rd_first_sid[g] = -1;
    if (sid >= 0) begin
      size++;
    end
    clear_until = $realtime + (size + 2) * rd_period[g];
    track = rd_train_track[g];
    if (sid < 0) begin
      track = idle_track(g, 1'b0);
    end
    if (track < 0) begin
      report_error($sformatf("bench schedule: no idle track in group %0d for the probes after the restart", g));
      return;
    end
    clear_track(g, track, 0.0, clear_until);
    k = new_train(n, g, size, origin, at_release);
    if (k < 0) begin
      return;
    end
    rd_train[g] = k;
    rd_train_track[g] = track;
    rd_last_train[g] = k;
    if (sid >= 0) begin
      s_train[sid] = k;
      s_train_index[sid] = 0;
      tr_presented[k] = 1;
    end
  endfunction

  function automatic void note_readback_probe(int g, int t);
    int n;
    int sid;
    n = rd_train[g];
    sid = rp_sid[g][t];
    if (sid < 0 || rp_kind[g][t] != KIND_HEADER || p_mode[s_pid[sid]] != MODE_PROBE) begin
      report_error($sformatf("bench schedule: track %0d of group %0d is busy during the probes after the restart", t,
                             g));
      rd_train[g] = -1;
      return;
    end
    s_train[sid] = n;
    s_train_index[sid] = tr_presented[n];
    tr_presented[n]++;
    if (tr_presented[n] == tr_size[n]) begin
      rd_train[g] = -1;
    end
  endfunction

  // The first wr_start of the probes goes on lane 0 of group 0 while wr_clk is held, for the restart edge.
  function automatic void arm_written_probe();
    int pid;
    pid = new_pair(0, 0, MODE_SKIP);
    p_expect[pid] = EXPECT_LOST_NO_REPLAY;
    w_pid[0][0] = pid;
    w_index[0][0] = 0;
    wp_valid[0] = 1'b1;
    wp_kind[0][0] = KIND_HEADER;
    wp_pid[0][0] = pid;
    wn_valid[0] = 1'b1;
    wn_data[0][7:0] = 8'(p_tag[pid]);
    wn_start[0][0] = 1'b1;
    wr_first_pid = pid;
    wr_first_arms++;
  endfunction

  // Edge k after the origin, the restart edge being edge 0, takes a wr_start on track 0 of group k % GROUPS, up to
  // the first edge at least RESUME_CYCLES after the origin. Each wr_start cuts the one before it on its track and
  // the last of each group starts a pair that is read back, so every wr_start handled normally gets one verdict. The
  // other tracks keep their stagger behind the last wr_start of their group.
  function automatic void start_written_train(int n, real origin);
    int size;
    int count;
    int last;
    int pid;
    size = 1 + probe_edges(origin, wr_period);
    if (size <= GROUPS || wr_first_pid < 0) begin
      report_error("bench schedule: the written probes after the restart do not reach every group twice");
      return;
    end
    wr_train = new_train(n, -1, size, origin, 1'b0);
    if (wr_train < 0) begin
      return;
    end
    for (int g = 0; g < GROUPS; g++) begin
      count = (tr_size[wr_train] - 1 - g) / GROUPS + 1;
      last = g + (count - 1) * GROUPS;
      wr_train_base[g] = w_slot[g] - 1;
      wr_train_left[g] = g == 0 ? count - 1 : count;
      wr_train_slot[g] = wr_train_base[g] + (g == 0 ? GROUPS : g);
      w_next_slot[g][0] = -1;
      for (int t = 1; t < TRACKS; t++) begin
        w_next_slot[g][t] = wr_train_base[g] + last + stagger[g][t] - stagger[g][0];
      end
    end
    pid = wr_first_pid;
    wr_first_pid = -1;
    tr_pid[wr_train][0] = pid;
    p_train[pid] = wr_train;
    p_train_index[pid] = 0;
    p_optional[pid] = 1'b1;
    tr_presented[wr_train] = 1;
  endfunction

  function automatic int train_pair(int g, int current);
    int pid;
    int k;
    bit last;
    if (current >= 0) begin
      p_cut[current] = 1'b1;
      mark_lost(current, 1'b0);
    end
    last = wr_train_left[g] == 1;
    pid = new_pair(g, 0, last ? -1 : MODE_SKIP);
    if (last) begin
      if (pairs_left[g][0] > 0) begin
        pairs_left[g][0]--;
      end
      w_next_slot[g][0] = w_slot[g] + pair_period[g];
    end else begin
      p_expect[pid] = EXPECT_LOST_NO_REPLAY;
    end
    k = w_slot[g] - wr_train_base[g];
    tr_pid[wr_train][k] = pid;
    p_train[pid] = wr_train;
    p_train_index[pid] = k;
    p_optional[pid] = k * wr_period < RESUME_CYCLES * core_period;
    tr_presented[wr_train]++;
    wr_train_left[g]--;
    wr_train_slot[g] = w_slot[g] + GROUPS;
    w_pid[g][0] = pid;
    w_index[g][0] = 0;
    if (tr_presented[wr_train] == tr_size[wr_train]) begin
      wr_train = -1;
    end
    return pid;
  endfunction

  // A probe pair ahead of RESUME_CYCLES may have been ignored, so it is not waited for once its verdict is overdue.
  function automatic bit optional_expired(int pid);
    int g;
    g = p_group[pid];
    return p_optional[pid] && $realtime > p_write_time[pid] + readback_delay[g] + (PAIR_BYTES + 100) * rd_period[g] +
                                          AGED_VERDICT_CYCLES * core_period;
  endfunction

  // readback planning

  function automatic int add_segment(int pid, real due, int tag, bit start, int count, bit primary, bit drop);
    int sid;
    int g;
    int t;
    int k;
    sid = segment_count;
    if (sid >= MAX_SEGMENTS) begin
      report_error("segment table full");
      return -1;
    end
    segment_count++;
    g = p_group[pid];
    t = p_track[pid];
    s_pid[sid] = pid;
    s_due[sid] = due;
    s_tag[sid] = tag;
    s_start[sid] = start;
    s_bytes[sid] = count;
    s_primary[sid] = primary;
    s_drop[sid] = drop;
    s_header_taken[sid] = 1'b0;
    s_broken[sid] = 1'b0;
    s_pace[sid] = 1;
    s_train[sid] = -1;
    s_train_index[sid] = -1;
    if (queue_fill[g][t] >= QUEUE_DEPTH) begin
      report_error("readback queue full");
      return -1;
    end
    k = queue_fill[g][t];
    while (k > 0 && s_due[queue_sid[g][t][k - 1]] > due) begin
      queue_sid[g][t][k] = queue_sid[g][t][k - 1];
      k--;
    end
    queue_sid[g][t][k] = sid;
    queue_fill[g][t]++;
    return sid;
  endfunction

  function automatic void plan_readback(int pid, real header_time, bit disabled);
    int  g;
    int  prev;
    real due;
    real byte_time;
    g = p_group[pid];
    byte_time = rd_period[g];
    due = header_time + readback_delay[g];
    if (test_name == "slot_reuse" && p_seq[pid] == 2) begin
      due = header_time + REUSE_LATE_BYTES * byte_time;
    end
    prev = p_prev[pid];
    if (disabled) begin
      void'(add_segment(pid, due, p_tag[pid], 1'b1, PAIR_BYTES, 1'b0, 1'b0));
      return;
    end
    // a pair read after a mid-pair header of its predecessor follows that cut at once
    if (prev >= 0 && p_mode[prev] == MODE_CUT_MATCH && p_primary[prev] >= 0) begin
      due = s_due[p_primary[prev]] + 0.001;
    end
    case (p_mode[pid])
      MODE_NORMAL: begin
        p_primary[pid] = add_segment(pid, due, p_tag[pid], 1'b1, PAIR_BYTES, 1'b1, 1'b0);
      end
      MODE_MISSED: begin
        p_primary[pid] = add_segment(pid, due, p_tag[pid], 1'b0, PAIR_BYTES, 1'b0, 1'b0);
      end
      MODE_MISREAD: begin
        p_primary[pid] = add_segment(pid, due, bogus_tag(g, p_track[pid]), 1'b1, PAIR_BYTES, 1'b0, 1'b1);
      end
      MODE_REPEAT: begin
        p_primary[pid] = add_segment(pid, due, p_tag[pid], 1'b1, PAIR_BYTES, 1'b1, 1'b0);
        void'(add_segment(pid, due + 0.002, p_tag[pid], 1'b1, REPEAT_BYTES, 1'b0, 1'b1));
      end
      MODE_EARLY: begin
        void'(add_segment(pid, header_time + EARLY_OFFSET * byte_time, p_tag[pid], 1'b1, 20, 1'b0, 1'b1));
        p_primary[pid] = add_segment(pid, due, p_tag[pid], 1'b1, PAIR_BYTES, 1'b1, 1'b0);
      end
      MODE_CUT_MATCH: begin
        p_primary[pid] = add_segment(pid, due, p_tag[pid], 1'b1, cut_length(pid), 1'b1, 1'b0);
      end
      MODE_CUT_GARBAGE: begin
        p_primary[pid] = add_segment(pid, due, p_tag[pid], 1'b1, cut_length(pid), 1'b1, 1'b0);
        void'(add_segment(pid, due + 0.002, bogus_tag(g, p_track[pid]), 1'b1, 10, 1'b0, 1'b1));
      end
      MODE_STALL: begin
        p_primary[pid] = add_segment(pid, due, p_tag[pid], 1'b1, STALL_BYTES, 1'b1, 1'b0);
      end
      MODE_SLOW_END, MODE_SLOW_AGED: begin
        due = header_time + (p_mode[pid] == MODE_SLOW_END ? SLOW_END_DELAY : SLOW_AGED_DELAY) * byte_time;
        p_primary[pid] = add_segment(pid, due, p_tag[pid], 1'b1, PAIR_BYTES, 1'b1, 1'b0);
        s_pace[p_primary[pid]] = SLOW_PACE;
      end
      default: begin
      end
    endcase
  endfunction

  // written stream events

  function automatic void written_header(int pid, bit taken, bit disabled);
    if (!taken) begin
      p_expect[pid] = EXPECT_NONE;
      if (disabled) begin
        plan_readback(pid, $realtime, 1'b1);
      end
      return;
    end
    p_written[pid] = 1'b1;
    p_write_time[pid] = $realtime;
    if ($realtime < rd_hit_until[p_group[pid]]) begin
      mark_either(pid);
    end
    age_track(pid);
    if (skip_lost && p_expect[pid] != EXPECT_GRADED) begin
      return;
    end
    plan_readback(pid, $realtime, 1'b0);
  endfunction

  // a new pair loses every third earlier or older pair of its track whose readback has not started
  function automatic void age_track(int pid);
    int earlier;
    int q;
    earlier = 0;
    q = p_prev[pid];
    while (q >= 0) begin
      if (p_written[q]) begin
        earlier++;
        if (earlier >= 3 && !p_read[q] && p_verdicts[q] == 0 && p_expect[q] != EXPECT_NONE) begin
          if (p_expect[q] == EXPECT_GRADED || p_expect[q] == EXPECT_EITHER) begin
            p_expect[q] = EXPECT_LOST;
          end
          lost_deadline(q, AGED_VERDICT_CYCLES, 1'b1);
        end
      end
      if (earlier >= 6) begin
        break;
      end
      q = p_prev[q];
    end
  endfunction

  // byte 360 of a pair loses every third earlier or older pair of its track that is still being read
  function automatic void age_stalled(int pid);
    int earlier;
    int q;
    earlier = 0;
    q = p_prev[pid];
    while (q >= 0) begin
      if (p_written[q]) begin
        earlier++;
        if (earlier >= 3 && p_read[q] && !p_read_done[q]) begin
          p_aged_reading[q] = 1'b1;
          if (p_verdicts[q] == 0 && p_expect[q] != EXPECT_NONE) begin
            mark_lost(q, 1'b1);
            lost_deadline(q, AGED_VERDICT_CYCLES, 1'b1);
          end
        end
      end
      if (earlier >= 6) begin
        break;
      end
      q = p_prev[q];
    end
  endfunction

  function automatic void written_last(int pid);
    if (p_written[pid] && !p_cut[pid]) begin
      p_complete[pid] = 1'b1;
      if (p_flushed[pid]) begin
        lost_deadline(pid, FLUSHED_VERDICT_CYCLES, 1'b0);
      end
    end
  endfunction

  // readback stream events

  // a matched header loses at once every older pair of the track that is written and was never read
  function automatic void readback_started(int pid);
    int q;
    p_read[pid] = 1'b1;
    if (!p_complete[pid] && p_expect[pid] == EXPECT_GRADED) begin
      report_error($sformatf("bench schedule: readback of %s starts before its written copy is complete",
                             pair_text(pid)));
    end
    if (p_expect[pid] == EXPECT_GRADED) begin
      q = p_prev[pid];
      while (q >= 0) begin
        if (p_written[q] && p_complete[q] && !p_read[q] && p_verdicts[q] == 0 && p_expect[q] == EXPECT_LOST) begin
          lost_deadline(q, AGED_VERDICT_CYCLES, 1'b1);
        end
        q = p_prev[q];
      end
    end
  endfunction

  function automatic void readback_refused(int pid);
    if (p_expect[pid] == EXPECT_GRADED || p_expect[pid] == EXPECT_EITHER) begin
      p_expect[pid] = EXPECT_LOST;
    end
  endfunction

  function automatic void readback_done(int pid);
    int writing;
    writing = w_pid[p_group[pid]][p_track[pid]];
    if (writing >= 0 && p_seq[writing] == p_seq[pid] + 3) begin
      p_read_end_byte[pid] = w_index[p_group[pid]][p_track[pid]];
    end else begin
      p_read_end_byte[pid] = -1;
    end
    p_read_done[pid] = 1'b1;
    p_read_end_time[pid] = $realtime;
    rd_last_done[p_group[pid]] = $realtime;
  endfunction

  // written stream driver

  function automatic void restart_timeline();
    for (int g = 0; g < GROUPS; g++) begin
      for (int t = 0; t < TRACKS; t++) begin
        w_pid[g][t] = -1;
        w_next_slot[g][t] = w_slot[g] + stagger[g][t];
      end
    end
  endfunction

  function automatic void present_written(int g, bit ignored, bit idle, bit probe);
    logic [63:0] data;
    logic [7:0]  start;
    int          pid;
    data = {next_random(), next_random()};
    start = '0;
    wp_valid[g] = 1'b0;
    for (int t = 0; t < TRACKS; t++) begin
      wp_kind[g][t] = KIND_NONE;
      wp_pid[g][t] = -1;
    end
    if (stream_gaps && chance(64)) begin
      wn_valid[g] = 1'b0;
      wn_data[g] = data;
      wn_start[g] = junk_starts ? 8'(next_random() & next_random() & next_random()) : 8'h00;
      return;
    end
    wn_valid[g] = 1'b1;
    wp_valid[g] = 1'b1;
    for (int t = 0; t < TRACKS; t++) begin
      pid = w_pid[g][t];
      if (burst_left[g][t] > 0 && w_slot[g] >= burst_slot[g][t]) begin
        if (pid >= 0) begin
          p_cut[pid] = 1'b1;
          mark_lost(pid, 1'b0);
        end
        pid = new_pair(g, t, MODE_SKIP);
        p_expect[pid] = (burst_taken == burst_none_at || (burst_last_none && burst_left[g][t] == 1)) ? EXPECT_NONE :
                        EXPECT_LOST_NO_REPLAY;
        burst_taken++;
        burst_left[g][t]--;
        burst_slot[g][t] = w_slot[g] + burst_gap;
        w_pid[g][t] = pid;
        w_index[g][t] = 0;
        data[8 * t +: 8] = 8'(p_tag[pid]);
        start[t] = 1'b1;
        wp_kind[g][t] = KIND_HEADER;
        wp_pid[g][t] = pid;
      end else if (wr_train >= 0 && t == 0 && wr_train_left[g] > 0 && w_slot[g] >= wr_train_slot[g]) begin
        pid = train_pair(g, pid);
        data[8 * t +: 8] = 8'(p_tag[pid]);
        start[t] = 1'b1;
        wp_kind[g][t] = KIND_HEADER;
        wp_pid[g][t] = pid;
      end else if (pid >= 0) begin
        data[8 * t +: 8] = written_byte(pid, w_index[g][t]);
        w_index[g][t]++;
        wp_pid[g][t] = pid;
        if (w_index[g][t] == PAIR_BYTES) begin
          wp_kind[g][t] = KIND_LAST;
          w_pid[g][t] = -1;
        end else begin
          wp_kind[g][t] = KIND_BYTE;
        end
      end else if (probe && t == 1) begin
        pid = probe_pair(g, t);
        data[8 * t +: 8] = 8'(p_tag[pid]);
        start[t] = 1'b1;
        wp_kind[g][t] = KIND_PROBE;
        wp_pid[g][t] = pid;
      end else if (!ignored && !idle && wr_on[g] && pairs_left[g][t] > 0 && w_next_slot[g][t] >= 0 &&
                   w_slot[g] >= w_next_slot[g][t] && !(hold_window && $realtime + wr_period < rd_hit_until[g])) begin
        pid = new_pair(g, t, -1);
        pairs_left[g][t]--;
        w_pid[g][t] = pid;
        w_index[g][t] = 0;
        w_next_slot[g][t] = w_slot[g] + pair_period[g];
        data[8 * t +: 8] = 8'(p_tag[pid]);
        start[t] = 1'b1;
        wp_kind[g][t] = KIND_HEADER;
        wp_pid[g][t] = pid;
      end else if (ignored && junk_starts && chance(24)) begin
        start[t] = 1'b1;
      end
    end
    wn_data[g] = data;
    wn_start[g] = start;
    w_slot[g]++;
  endfunction

  function automatic void written_edge();
    real now;
    bit  taken;
    bit  releasing;
    bit  ignored;
    bit  probe;
    now = $realtime;
    releasing = 1'b0;
    if (wr_stop_pending) begin
      wr_stop_pending = 1'b0;
      note_restart(wr_case, now);
      if (wr_case >= 0 && wr_case_probe) begin
        start_written_train(wr_case, now);
      end else begin
        wr_restart_pending = 1'b1;
        wr_resume_time = now + RESUME_CYCLES * core_period;
      end
      wr_case = -1;
    end
    if (wr_block && core_released) begin
      wr_block_edges++;
      if (wr_block_edges >= 3) begin
        wr_block = 1'b0;
      end
    end
    taken = (wr_rst_n === 1'b1) && !wr_block;
    wr_header_taken = 1'b0;

    // what this edge took
    for (int g = 0; g < GROUPS; g++) begin
      if (!wp_valid[g]) begin
        continue;
      end
      for (int t = 0; t < TRACKS; t++) begin
        case (wp_kind[g][t])
          KIND_HEADER: begin
            written_header(wp_pid[g][t], taken && group_enabled[g], taken && !group_enabled[g]);
            wr_header_taken |= taken;
            if (taken && p_train[wp_pid[g][t]] >= 0) begin
              tr_time[p_train[wp_pid[g][t]]][p_train_index[wp_pid[g][t]]] = now;
              tr_taken[p_train[wp_pid[g][t]]]++;
            end
          end
          KIND_BYTE: begin
            if (taken && w_pid[g][t] == wp_pid[g][t] && w_index[g][t] == AGEING_BYTES) begin
              age_stalled(wp_pid[g][t]);
            end
          end
          KIND_LAST: begin
            if (taken) begin
              written_last(wp_pid[g][t]);
            end
          end
          KIND_PROBE: begin
            if (taken) begin
              report_error($sformatf("bench schedule: written probe of group %0d falls on a live edge", g));
            end
          end
          default: begin
          end
        endcase
      end
    end

    // what the next edge takes
    if (wr_release_request && wr_rst_n !== 1'b1) begin
      wr_release_now = 1'b1;
      releasing = 1'b1;
      wr_release_request = 1'b0;
      restart_timeline();
    end
    if (wr_restart_pending && now + wr_period >= wr_resume_time) begin
      wr_restart_pending = 1'b0;
      restart_timeline();
    end
    if (wr_block && core_released && wr_block_edges == 2) begin
      restart_timeline();
    end
    ignored = ((wr_rst_n !== 1'b1) && !releasing) || (wr_block && !(core_released && wr_block_edges == 2));
    probe = (wr_block && core_released && wr_block_edges == 1) || wr_probe_request;
    wr_probe_request = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      present_written(g, ignored, wr_restart_pending, probe);
    end
    wr_last_rise = now;
  endfunction

  always @(posedge wr_clk) begin
    written_edge();
    for (int g = 0; g < GROUPS; g++) begin
      wr_data[g] <= wn_data[g];
      wr_valid[g] <= wn_valid[g];
      wr_start[g] <= wn_start[g];
    end
  end

  // a probe armed while the clock is held
  always @(wr_first_arms) begin
    for (int g = 0; g < GROUPS; g++) begin
      wr_data[g] = wn_data[g];
      wr_valid[g] = wn_valid[g];
      wr_start[g] = wn_start[g];
    end
  end

  // readback stream driver

  function automatic void resume_track(int g, int t, real resume);
    int best;
    int kept;
    int sid;
    best = -1;
    for (int k = 0; k < queue_fill[g][t]; k++) begin
      sid = queue_sid[g][t][k];
      if (s_due[sid] < resume && s_primary[sid] && gradeable(s_pid[sid])) begin
        best = sid;
      end
    end
    kept = 0;
    for (int k = 0; k < queue_fill[g][t]; k++) begin
      sid = queue_sid[g][t][k];
      if (s_due[sid] < resume && sid != best) begin
        if (s_primary[sid] && gradeable(s_pid[sid])) begin
          p_expect[s_pid[sid]] = EXPECT_LOST;
        end
      end else begin
        queue_sid[g][t][kept] = sid;
        kept++;
      end
    end
    queue_fill[g][t] = kept;
    if (best >= 0) begin
      s_due[best] = resume;
      rd_rescheduled[g]++;
    end
  endfunction

  function automatic void present_readback(int g, int t, bit probe);
    int sid;
    int pid;
    int index;
    rp_kind[g][t] = KIND_NONE;
    rp_sid[g][t] = -1;
    rn_valid[g][t] = 1'b0;
    rn_start[g][t] = junk_starts ? 1'(chance(16)) : 1'b0;
    rn_data[g][8 * t +: 8] = 8'(next_random());
    sid = r_sid[g][t];
    if (sid < 0 && probe) begin
      pid = probe_pair(g, t);
      sid = add_segment(pid, 0.0, p_tag[pid], 1'b1, 0, 1'b0, 1'b1);
      queue_fill[g][t]--;
      for (int k = 0; k < queue_fill[g][t]; k++) begin
        queue_sid[g][t][k] = queue_sid[g][t][k + 1];
      end
      r_sid[g][t] = sid;
      r_pos[g][t] = 0;
      r_wait[g][t] = 0;
    end
    if (sid < 0 && queue_fill[g][t] > 0 && s_due[queue_sid[g][t][0]] <= $realtime + rd_period[g] &&
        !(rd_defer[g] && !(s_primary[queue_sid[g][t][0]] && gradeable(s_pid[queue_sid[g][t][0]])))) begin
      sid = queue_sid[g][t][0];
      queue_fill[g][t]--;
      for (int k = 0; k < queue_fill[g][t]; k++) begin
        queue_sid[g][t][k] = queue_sid[g][t][k + 1];
      end
      r_sid[g][t] = sid;
      r_pos[g][t] = 0;
      r_wait[g][t] = 0;
    end
    if (sid < 0) begin
      return;
    end
    if (r_wait[g][t] > 0) begin
      r_wait[g][t]--;
      return;
    end
    r_wait[g][t] = s_pace[sid] - 1;
    if (stream_gaps && r_pos[g][t] > 0 && chance(64)) begin
      return;
    end
    rn_valid[g][t] = 1'b1;
    rp_sid[g][t] = sid;
    if (r_pos[g][t] == 0) begin
      rn_data[g][8 * t +: 8] = 8'(s_tag[sid]);
      rn_start[g][t] = s_start[sid];
      rp_kind[g][t] = s_start[sid] ? KIND_HEADER : KIND_BYTE;
    end else begin
      index = r_pos[g][t] - 1;
      rn_data[g][8 * t +: 8] = readback_byte(s_pid[sid], index);
      rn_start[g][t] = 1'b0;
      rp_kind[g][t] = (s_primary[sid] && s_bytes[sid] == PAIR_BYTES && index == PAIR_BYTES - 1) ? KIND_LAST : KIND_BYTE;
    end
    r_pos[g][t]++;
    if (r_pos[g][t] > s_bytes[sid]) begin
      r_sid[g][t] = -1;
    end
  endfunction

  function automatic void readback_edge(int g);
    real now;
    bit  taken;
    int  sid;
    int  missed;
    real resume;
    bit  probe_ignored;
    bit  probe_taken;
    bit  releasing;
    int  release_track;
    int  train_track;
    now = $realtime;
    rd_edges[g]++;
    if (rd_stop_pending[g]) begin
      rd_stop_pending[g] = 1'b0;
      missed = int'((now - rd_last_rise[g]) / rd_period[g]) - 1;
      resume = now + RESUME_CYCLES * core_period;
      for (int t = 0; t < TRACKS; t++) begin
        sid = r_sid[g][t];
        if (sid >= 0) begin
          if (rd_stop_long[g]) begin
            r_sid[g][t] = -1;
          end else begin
            r_pos[g][t] += missed;
            if (r_pos[g][t] > s_bytes[sid]) begin
              r_sid[g][t] = -1;
            end
          end
        end
        resume_track(g, t, resume);
      end
      note_restart(rd_case[g], now);
      if (rd_case[g] >= 0 && rd_reset_across[g]) begin
        hit_readback(g, now);
        add_case_members(rd_case[g], g);
        rd_hit_until[g] = 1.0e30;
      end else begin
        if (rd_case[g] >= 0 && rd_case_probe[g]) begin
          start_readback_train(g, rd_case[g], now, 1'b0);
        end
        rd_case[g] = -1;
      end
    end
    if (rd_release_train[g]) begin
      rd_release_train[g] = 1'b0;
      start_readback_train(g, rd_case[g], now + rd_period[g], 1'b1);
      rd_case[g] = -1;
    end
    if (rd_block[g] && core_released) begin
      rd_block_edges[g]++;
      if (rd_block_edges[g] >= 3) begin
        rd_block[g] = 1'b0;
      end
    end
    taken = (rd_rst_n[g] === 1'b1) && !rd_block[g];

    // what this edge took
    for (int t = 0; t < TRACKS; t++) begin
      sid = rp_sid[g][t];
      case (rp_kind[g][t])
        KIND_HEADER: begin
          if (taken) begin
            rd_headers_taken[g]++;
            s_header_taken[sid] = 1'b1;
            if (s_train[sid] >= 0) begin
              tr_time[s_train[sid]][s_train_index[sid]] = now;
              tr_taken[s_train[sid]]++;
            end
            if (s_drop[sid]) begin
              counter_model[g][COUNT_DROPPED]++;
            end
            if (s_primary[sid]) begin
              readback_started(s_pid[sid]);
            end
          end else if (s_primary[sid]) begin
            readback_refused(s_pid[sid]);
          end else if (s_train[sid] >= 0) begin
            report_error($sformatf("bench schedule: a probe of group %0d after the restart falls on an edge in reset", g));
          end
        end
        KIND_BYTE: begin
          if (!taken) begin
            s_broken[sid] = 1'b1;
          end
        end
        KIND_LAST: begin
          if (!taken) begin
            s_broken[sid] = 1'b1;
          end else if (s_primary[sid] && s_header_taken[sid] && !s_broken[sid]) begin
            readback_done(s_pid[sid]);
          end
        end
        default: begin
        end
      endcase
    end

    // what the next edge takes
    probe_ignored = rd_block[g] && core_released && rd_block_edges[g] == 1;
    probe_taken = rd_block[g] && core_released && rd_block_edges[g] == 2;

    // rd_rst_n is released with a header on the first edge after it, on a track with nothing due
    release_track = -1;
    releasing = (rd_release_request[g] && rd_rst_n[g] !== 1'b1) || rd_probe_request[g];
    if (releasing) begin
      for (int t = TRACKS - 1; t >= 0; t--) begin
        if (r_sid[g][t] < 0 && (queue_fill[g][t] == 0 || s_due[queue_sid[g][t][0]] > now + 3.0 * rd_period[g])) begin
          release_track = t;
        end
      end
    end
    train_track = rd_train[g] >= 0 ? rd_train_track[g] : -1;
    for (int t = 0; t < TRACKS; t++) begin
      present_readback(g, t, (probe_ignored && t == 1) || (probe_taken && t == 0) || t == release_track ||
                             t == train_track);
    end
    if (train_track >= 0) begin
      note_readback_probe(g, train_track);
    end
    if (release_track >= 0 && rd_probe_request[g]) begin
      rd_probe_request[g] = 1'b0;
    end else if (release_track >= 0) begin
      rd_release_now[g] = 1'b1;
      rd_release_request[g] = 1'b0;
      rd_hit_until[g] = now + HIT_WINDOW_CYCLES * core_period;
    end
    rd_last_rise[g] = now;
  endfunction

  for (genvar gi = 0; gi < GROUPS; gi++) begin : readback_drivers
    logic [63:0] data;
    logic [7:0]  valid;
    logic [7:0]  start;

    always @(posedge rd_clk[gi]) begin
      readback_edge(gi);
      data <= rn_data[gi];
      valid <= rn_valid[gi];
      start <= rn_start[gi];
    end

    // a probe armed while the clock is held
    always @(rd_first_arms[gi]) begin
      data = rn_data[gi];
      valid = rn_valid[gi];
      start = rn_start[gi];
    end

    assign rd_data[gi] = data;
    assign rd_valid[gi] = valid;
    assign rd_start[gi] = start;
  end

  // Event controls on one group's readback clock, each naming its clock by a constant. An event control on
  // rd_clk[g] becomes a trigger of its own in every inlined copy of the task, and the simulator evaluates every
  // trigger in every time step.
  task automatic readback_rise(int g);
    case (g)
      0: @(posedge rd_clk[0]);
      1: @(posedge rd_clk[1]);
      2: @(posedge rd_clk[2]);
      default: @(posedge rd_clk[3]);
    endcase
  endtask

  task automatic readback_fall(int g);
    case (g)
      0: @(negedge rd_clk[0]);
      1: @(negedge rd_clk[1]);
      2: @(negedge rd_clk[2]);
      default: @(negedge rd_clk[3]);
    endcase
  endtask

  task automatic wait_readback_restart(int g);
    case (g)
      0: wait (!rd_stop_pending[0]);
      1: wait (!rd_stop_pending[1]);
      2: wait (!rd_stop_pending[2]);
      default: wait (!rd_stop_pending[3]);
    endcase
  endtask

  // clocks

  task automatic clock_core();
    real next;
    next = 0.0;
    forever begin
      next += core_period / 2.0;
      #(next - $realtime);
      core_clk = ~core_clk;
    end
  endtask

  task automatic clock_hclk();
    real next;
    next = 1.3;
    forever begin
      next += hclk_period / 2.0;
      #(next - $realtime);
      hclk = ~hclk;
    end
  endtask

  task automatic clock_wr();
    real next;
    next = 2.7;
    forever begin
      next += wr_period / 2.0;
      #(next - $realtime);
      if (!wr_hold) begin
        wr_clk = ~wr_clk;
      end
    end
  endtask

  task automatic clock_rd(int g);
    real next;
    next = rd_phase[g];
    forever begin
      next += rd_period[g] / 2.0;
      #(next - $realtime);
      if (!rd_hold[g]) begin
        rd_clk[g] = ~rd_clk[g];
      end
    end
  endtask

  // east links

  always @(posedge core_clk) begin
    if (verdict_hold) begin
      verdict_ready <= 1'b0;
    end else if (ready_random) begin
      verdict_ready <= !chance(6);
    end else begin
      verdict_ready <= 1'b1;
    end
    if (replay_hold) begin
      replay_ready <= 1'b0;
    end else if (ready_random) begin
      replay_ready <= !chance(6);
    end else begin
      replay_ready <= 1'b1;
    end
  end

  function automatic void push_verdict_order(int g, int pid);
    verdict_order[g][verdict_order_tail[g] % MAX_PAIRS] = pid;
    verdict_order_tail[g]++;
  endfunction

  function automatic void push_replay_order(int g, int pid);
    replay_order[g][replay_order_tail[g] % MAX_PAIRS] = pid;
    replay_order_tail[g]++;
  endfunction

  function automatic void match_orders(int g);
    int a;
    int b;
    while (verdict_order_head[g] < verdict_order_tail[g] && replay_order_head[g] < replay_order_tail[g]) begin
      a = verdict_order[g][verdict_order_head[g] % MAX_PAIRS];
      b = replay_order[g][replay_order_head[g] % MAX_PAIRS];
      verdict_order_head[g]++;
      replay_order_head[g]++;
      if (a != b) begin
        report_error($sformatf("group %0d replays leave out of verdict order: replay of %s where %s was due", g,
                               pair_text(b), pair_text(a)));
      end
    end
    replays_ahead = 0;
    for (int k = 0; k < GROUPS; k++) begin
      replays_ahead += replay_order_tail[k] - replay_order_head[k];
    end
    if (replays_ahead > replays_ahead_max) begin
      replays_ahead_max = replays_ahead;
    end
  endfunction

  // pairs of a track that share a tag get their verdicts and replays oldest first
  function automatic int verdict_owner(int pid);
    int owner;
    int q;
    owner = pid;
    q = p_dup_older[pid];
    while (q >= 0) begin
      if (p_verdicts[q] == 0 && p_written[q] && p_expect[q] != EXPECT_NONE) begin
        owner = q;
      end
      q = p_dup_older[q];
    end
    return owner;
  endfunction

  function automatic int replay_owner(int pid);
    int owner;
    int q;
    owner = pid;
    q = p_dup_older[pid];
    while (q >= 0) begin
      if (p_replay_expected[q] && !p_replay_started[q]) begin
        owner = q;
      end
      q = p_dup_older[q];
    end
    return owner;
  endfunction

  function automatic bit threshold_accepts(int pid, logic [23:0] v, real offer);
    int n;
    n = p_group[pid] * TRACKS + p_track[pid];
    if (v == graded_verdict(pid, threshold[n])) begin
      return 1'b1;
    end
    if (offer < threshold_until[n] && v == graded_verdict(pid, threshold_old[n])) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // A verdict of another group just ahead at the top arbiter may delay one of this group, so that sample is left
  // out. Only verdicts of pairs whose tracks end together are timed.
  function automatic void measure_grade_interval(int g, int pid, real offer);
    bit clean;
    bit aligned;
    int gap;
    clean = 1'b1;
    for (int k = 0; k < GROUPS; k++) begin
      if (k != g && offer - last_offer_time[k] <= 3.5 * core_period) begin
        clean = 1'b0;
      end
    end
    aligned = pid >= 0 && p_aligned[pid];
    if (aligned && interval_last_time[g] >= 0.0 && offer - interval_last_time[g] < 1000.0 * core_period && clean &&
        interval_clean[g]) begin
      gap = int'((offer - interval_last_time[g]) / core_period);
      interval_samples[g]++;
      if (gap > interval_max[g]) begin
        interval_max[g] = gap;
      end
    end
    interval_last_time[g] = aligned ? offer : -1.0;
    interval_clean[g] = clean;
    last_offer_time[g] = offer;
  endfunction

  // Pairs of a group whose last bytes come on the same rd_clk edge are graded lower track first.
  function automatic void check_queue_order(int g, int pid, logic [23:0] v);
    int last;
    if (v[V_LOST] || !p_read_done[pid]) begin
      return;
    end
    last = last_graded[g];
    if (last >= 0 && p_read_end_time[last] == p_read_end_time[pid] && p_track[last] > p_track[pid]) begin
      report_error($sformatf("%s is graded after %s, whose last byte came on the same edge", pair_text(pid),
                             pair_text(last)));
    end
    last_graded[g] = pid;
  endfunction

  function automatic void take_verdict(logic [23:0] v, real offer);
    int          g;
    int          t;
    int          pid;
    bit          ok;
    logic [23:0] expected;
    g = int'(v[V_GROUP +: 2]);
    t = int'(v[V_TRACK +: 3]);
    verdicts_seen++;
    log_verdict[log_count % LOG_HISTORY] = v;
    log_count++;
    counter_model[g][COUNT_GRADED]++;
    if (v[V_REWRITE]) begin
      counter_model[g][COUNT_REWRITES]++;
    end
    if (v[V_FAIL0] || v[V_FAIL1]) begin
      counter_model[g][COUNT_FAILURES]++;
    end
    if (v[V_MISCORRECT0] || v[V_MISCORRECT1]) begin
      counter_model[g][COUNT_MISCORRECTIONS]++;
    end
    if (v[V_LOST]) begin
      counter_model[g][COUNT_LOST]++;
    end
    pid = tag_pid[g][t][int'(v[V_TAG +: 8])];
    if (pid >= 0) begin
      pid = verdict_owner(pid);
    end
    if (measure_interval) begin
      measure_grade_interval(g, pid, offer);
    end
    if (pid < 0 || !p_written[pid]) begin
      report_error($sformatf("verdict for no written pair: %s", verdict_text(v)));
      return;
    end
    if (p_verdicts[pid] > 0) begin
      report_error($sformatf("second verdict for %s: %s (first %s)", pair_text(pid), verdict_text(v),
                             verdict_text(p_verdict[pid])));
      return;
    end
    p_verdicts[pid] = 1;
    p_verdict[pid] = v;
    p_offer_time[pid] = offer;
    if (p_lost_since[pid] >= 0.0 && v[V_LOST]) begin
      int lag;
      lag = int'((offer - p_lost_since[pid]) / core_period);
      if (verdict_ready_low_time < p_lost_since[pid]) begin
        if (p_lost_aged[pid] && lag > aged_lag_max) begin
          aged_lag_max = lag;
        end
        if (!p_lost_aged[pid] && lag > flushed_lag_max) begin
          flushed_lag_max = lag;
        end
        if (lag > p_lost_limit[pid]) begin
          report_error($sformatf("lost verdict of %s comes %0d cycles after the pair was lost", pair_text(pid), lag));
        end
      end
    end
    ok = 1'b0;
    case (p_expect[pid])
      EXPECT_GRADED: begin
        ok = threshold_accepts(pid, v, offer);
      end
      EXPECT_EITHER: begin
        ok = threshold_accepts(pid, v, offer) || v == lost_verdict(pid, 1'b1);
        if (ok && !v[V_LOST] && p_settle_edge[pid] >= 0.0 && verdict_ready_low_time < p_settle_edge[pid] &&
            offer > p_settle_edge[pid] + (STOP_DETECT_CYCLES + ISSUE_PASS_CYCLES) * core_period) begin
          report_error($sformatf("%s is graded %0.0f ns after the last clock edge before a stop or reset",
                                 pair_text(pid), offer - p_settle_edge[pid]));
        end
      end
      EXPECT_LOST: begin
        ok = v == lost_verdict(pid, 1'b1);
      end
      EXPECT_LOST_NO_REPLAY: begin
        ok = v == lost_verdict(pid, 1'b0);
      end
      default: begin
        ok = 1'b0;
      end
    endcase
    p_ok[pid] = ok;
    check_queue_order(g, pid, v);
    if (!ok) begin
      case (p_expect[pid])
        EXPECT_NONE: expected = '0;
        EXPECT_LOST: expected = lost_verdict(pid, 1'b1);
        EXPECT_LOST_NO_REPLAY: expected = lost_verdict(pid, 1'b0);
        default: expected = graded_verdict(pid, threshold[g * TRACKS + t]);
      endcase
      if (p_expect[pid] == EXPECT_NONE) begin
        report_error($sformatf("verdict for %s, which must get none: %s", pair_text(pid), verdict_text(v)));
      end else begin
        report_error($sformatf("verdict for %s is %s, expected %s%s", pair_text(pid), verdict_text(v),
                               verdict_text(expected), p_expect[pid] == EXPECT_EITHER ? " or lost" : ""));
      end
    end
    // with verdict_ready long high, a verdict that has left its group reaches the pins within a few cycles
    if (p_replay_started[pid] && offer > p_replay_time[pid] + VERDICT_PASS_CYCLES * core_period &&
        verdict_ready_low_time < p_replay_time[pid] - READY_SETTLE_CYCLES * core_period) begin
      report_error($sformatf("replay of %s left %0.0f ns before its verdict", pair_text(pid),
                             offer - p_replay_time[pid]));
    end
    if (p_replay_started[pid] && !v[V_REPLAY]) begin
      report_error($sformatf("replay sent for %s, whose verdict has no replay", pair_text(pid)));
    end
    if (v[V_REPLAY]) begin
      p_replay_expected[pid] = 1'b1;
      push_verdict_order(g, pid);
      match_orders(g);
    end
  endfunction

  function automatic void take_replay_word(logic [63:0] data, logic [12:0] id, logic last);
    int          g;
    int          t;
    int          pid;
    logic [63:0] expected;
    if (!replay_active) begin
      g = int'(id[12:11]);
      t = int'(id[10:8]);
      pid = tag_pid[g][t][int'(id[7:0])];
      if (pid >= 0) begin
        pid = replay_owner(pid);
      end
      replays_seen++;
      replay_active = 1'b1;
      replay_current_id = id;
      replay_word = 0;
      replay_pid = pid;
      if (pid < 0 || !p_written[pid]) begin
        report_error($sformatf("replay of no written pair, id %04h", id));
        replay_pid = -1;
      end else if (p_replay_started[pid]) begin
        report_error($sformatf("second replay of %s", pair_text(pid)));
        replay_pid = -1;
      end else begin
        p_replay_started[pid] = 1'b1;
        if (p_verdicts[pid] > 0 && !p_verdict[pid][V_REPLAY]) begin
          report_error($sformatf("replay of %s, whose verdict has no replay", pair_text(pid)));
        end
        if (p_expect[pid] == EXPECT_LOST_NO_REPLAY || p_expect[pid] == EXPECT_NONE) begin
          report_error($sformatf("replay of %s, which must not be replayed", pair_text(pid)));
        end
        push_replay_order(g, pid);
        match_orders(g);
        p_replay_time[pid] = $realtime;
      end
    end
    if (id !== replay_current_id) begin
      report_error($sformatf("replay_id changed from %04h to %04h within a pair", replay_current_id, id));
    end
    if (replay_pid >= 0) begin
      for (int k = 0; k < 8; k++) begin
        expected[8 * k +: 8] = written_byte(replay_pid, 8 * replay_word + k);
      end
      if (data !== expected) begin
        report_error($sformatf("replay word %0d of %s is %016h, written %016h", replay_word, pair_text(replay_pid),
                               data, expected));
      end
    end
    if (last !== (replay_word == WORDS_PER_PAIR - 1)) begin
      report_error($sformatf("replay_last %0d on word %0d of id %04h", last, replay_word, id));
    end
    replay_word++;
    if (last === 1'b1 || replay_word == WORDS_PER_PAIR) begin
      replay_active = 1'b0;
      if (replay_pid >= 0) begin
        p_replay_done[replay_pid] = 1'b1;
      end
    end
  endfunction

  function automatic void east_edge();
    if (monitors_on) begin
      if (core_reset_active && $realtime > core_reset_time + 2.0 * core_period) begin
        if (verdict_valid !== 1'b0 || replay_valid !== 1'b0) begin
          report_error("east link offers a transfer while the core is in reset");
        end
      end else if (!core_reset_active) begin
        if (verdict_valid === 1'b1) begin
          if (verdict_waiting && verdict_data !== verdict_waiting_data) begin
            report_error("verdict_data changed while waiting for verdict_ready");
          end
          if (!verdict_waiting) begin
            verdict_offer_time = last_core_edge;
          end
          if (verdict_ready) begin
            verdict_waiting = 1'b0;
            take_verdict(verdict_data, verdict_offer_time);
          end else begin
            verdict_waiting = 1'b1;
            verdict_waiting_data = verdict_data;
          end
        end else begin
          if (verdict_waiting) begin
            report_error("verdict withdrawn before it was taken");
          end
          if (verdict_valid !== 1'b0) begin
            report_error("verdict_valid unknown");
          end
          verdict_waiting = 1'b0;
        end
        if (replay_valid === 1'b1) begin
          if (replay_waiting && {replay_data, replay_id, replay_last} !== replay_waiting_word) begin
            report_error("replay word changed while waiting for replay_ready");
          end
          if (replay_ready) begin
            replay_waiting = 1'b0;
            take_replay_word(replay_data, replay_id, replay_last);
          end else begin
            replay_waiting = 1'b1;
            replay_waiting_word = {replay_data, replay_id, replay_last};
          end
        end else begin
          if (replay_waiting) begin
            report_error("replay word withdrawn before it was taken");
          end
          if (replay_valid !== 1'b0) begin
            report_error("replay_valid unknown");
          end
          replay_waiting = 1'b0;
        end
      end
    end
    if (verdict_ready !== 1'b1) begin
      verdict_ready_low_time = $realtime;
    end
    last_core_edge = $realtime;
  endfunction

  always @(posedge core_clk) begin
    east_edge();
  end

  // The AHB slave takes no transfer in its own reset, so it must show hreadyout high and OKAY on every edge
  // after the first one with hresetn low.
  bit hresetn_low_seen;

  always @(posedge hclk) begin
    if (monitors_on && hresetn_low_seen && hresetn === 1'b0 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      report_error("AHB slave not idle (hreadyout high, OKAY) while hresetn is low");
    end
    hresetn_low_seen = hresetn === 1'b0;
  end

  // core reset release: every core flop leaves reset on the fourth core_clk edge
  task automatic watch_core_release();
    forever begin
      @(posedge core_rst_n);
      repeat (4) @(posedge core_clk);
      if (core_rst_n === 1'b1) begin
        core_released = 1'b1;
        core_reset_active = 1'b0;
      end
    end
  endtask

  // AHB-Lite master

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, input bit immediate, output logic [31:0] rdata,
                              output bit error, output int cycles);
    bit first_error;
    bit core_down;
    while (ahb_lock) begin
      @(posedge hclk);
    end
    ahb_lock = 1'b1;
    // pins change 1 ns after an edge, because an initial process has no nonblocking update in Verilator
    if (!immediate) begin
      @(posedge hclk);
      #(1.0);
    end
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    do begin
      @(posedge hclk);
    end while (hreadyout !== 1'b1);
    core_down = core_rst_n !== 1'b1;
    #(1.0);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = write ? wdata : 32'h0;
    ahb_in_data_phase = 1'b1;
    cycles = 0;
    first_error = 1'b0;
    forever begin
      @(posedge hclk);
      cycles++;
      if (hreadyout === 1'b1) begin
        break;
      end
      if (hresp === 1'b1) begin
        first_error = 1'b1;
      end
      if (cycles > 400) begin
        report_error($sformatf("AHB access to %03h never completes", address));
        break;
      end
    end
    ahb_in_data_phase = 1'b0;
    rdata = hrdata;
    error = hresp === 1'b1;
    if (error && !first_error) begin
      report_error($sformatf("ERROR response to %03h without its first cycle (hreadyout low)", address));
    end
    if (!error && first_error) begin
      report_error($sformatf("hresp high with hreadyout low, then OKAY, at %03h", address));
    end

    // no register access is carried out while the core is in reset
    if (core_down && !error) begin
      report_error($sformatf("access to %03h with its address phase in core reset gets OKAY", address));
    end
    ahb_lock = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int cycles;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, 1'b0, data, error, cycles);
    if (error) begin
      report_error($sformatf("read of %03h gets ERROR", address));
    end
    if (cycles > access_cycles_max) begin
      access_cycles_max = cycles;
    end
    if (cycles > ACCESS_LIMIT) begin
      report_error($sformatf("read of %03h takes %0d hclk cycles", address, cycles));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bit          error;
    int          cycles;
    logic [31:0] unused;
    int          n;
    n = -1;
    if (address >= REG_THRESHOLD && address < REG_THRESHOLD + 12'h080) begin
      n = (int'(address) - int'(REG_THRESHOLD)) / 4;
      threshold_old[n] = threshold[n];
      threshold[n] = int'(data[2:0]);
      threshold_until[n] = 1.0e30;
    end
    ahb_transfer(1'b1, address, data, 3'd2, 1'b0, unused, error, cycles);
    if (n >= 0) begin
      threshold_until[n] = $realtime + 12.0 * core_period;
    end
    if (error) begin
      report_error($sformatf("write of %03h gets ERROR", address));
    end
    if (cycles > access_cycles_max) begin
      access_cycles_max = cycles;
    end
    if (cycles > ACCESS_LIMIT) begin
      report_error($sformatf("write of %03h takes %0d hclk cycles", address, cycles));
    end
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      report_error($sformatf("%s at %03h reads %08h, expected %08h (mask %08h)", name, address, data, expected, mask));
    end
  endtask

  function automatic logic [11:0] counter_address(int g, int c);
    return REG_GROUP + 12'(32 * g + 4 * c);
  endfunction

  task automatic set_control(logic [31:0] value);
    reg_write(REG_CONTROL, value);
    for (int g = 0; g < GROUPS; g++) begin
      group_enabled[g] = value[g];
    end
  endtask

  task automatic check_counters();
    logic [31:0] data;
    string       names [COUNTERS];
    names = '{"GRADED", "REWRITES", "DECODE_FAILURES", "MISCORRECTIONS", "LOST", "CLOCK_STOPS", "DROPPED_HEADERS"};
    for (int g = 0; g < GROUPS; g++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        reg_read(counter_address(g, c), data);
        if (c == COUNT_DROPPED && !dropped_exact[g]) begin
          $display("NOTE %s%0d reads %0d (not predicted in this run)", names[c], g, data);
        end else if (int'(data) < counter_model[g][c] - counter_below[g][c] ||
                     int'(data) > counter_model[g][c] + counter_above[g][c]) begin
          if (counter_below[g][c] == 0 && counter_above[g][c] == 0) begin
            report_error($sformatf("%s%0d reads %0d, expected %0d", names[c], g, data, counter_model[g][c]));
          end else begin
            report_error($sformatf("%s%0d reads %0d, expected %0d to %0d", names[c], g, data,
                                   counter_model[g][c] - counter_below[g][c], counter_model[g][c] + counter_above[g][c]));
          end
        end
      end
    end
  endtask

  task automatic clear_counters();
    for (int g = 0; g < GROUPS; g++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        reg_write(counter_address(g, c), 32'hA5A5_0000 + 32'(c));
        counter_model[g][c] = 0;
        counter_below[g][c] = 0;
        counter_above[g][c] = 0;
      end
    end
  endtask

  // a clear during traffic leaves the events after some instant of the access
  task automatic clear_counter_live(int g, int c);
    int count_start;
    int count_end;
    count_start = counter_model[g][c];
    reg_write(counter_address(g, c), 32'h0);
    count_end = counter_model[g][c];
    counter_model[g][c] -= count_start;
    counter_below[g][c] = count_end - count_start + 2;
    counter_above[g][c] = 2;
  endtask

  task automatic check_log(int entries);
    logic [31:0] data;
    int          first;
    int          entry;
    expect_reg(REG_LOG_POINTER, {8'h00, 8'((log_count / LOG_ENTRIES) & 255), 7'h00, 9'(log_count % LOG_ENTRIES)},
               32'h00FF_01FF, "LOG_POINTER");
    first = log_count - entries;
    if (first < 0) begin
      first = 0;
    end
    if (log_count - first > LOG_ENTRIES) begin
      first = log_count - LOG_ENTRIES;
    end
    for (int k = first; k < log_count; k++) begin
      entry = k % LOG_ENTRIES;
      reg_read(REG_LOG + 12'(4 * entry), data);
      if (data !== {8'((k / LOG_ENTRIES) & 255), log_verdict[k % LOG_HISTORY]}) begin
        report_error($sformatf("LOG%0d reads %08h, expected %02h and verdict %s", entry, data,
                               (k / LOG_ENTRIES) & 255, verdict_text(log_verdict[k % LOG_HISTORY])));
      end
    end
  endtask

  // Entries already seen at the east pins are read in random order during traffic, so that reads also meet log
  // writes to their own SRAM and come back different from the previous read there.
  task automatic read_log_live();
    logic [31:0] data;
    int          count_start;
    int          count_end;
    int          written;
    int          oldest;
    int          k;
    int          reads;
    reads = 0;
    while (log_reading) begin
      count_start = log_count;
      reg_read(REG_LOG_POINTER, data);
      count_end = log_count;
      written = 512 * int'(data[23:16]) + int'(data[8:0]);
      if (written < count_start || written > count_end + 4) begin
        report_error($sformatf("LOG_POINTER reads %08h during traffic, %0d to %0d verdicts seen", data, count_start, count_end));
      end
      for (int n = 0; n < 4 && log_count > 0; n++) begin
        oldest = log_count > LOG_ENTRIES - 12 ? log_count - (LOG_ENTRIES - 12) : 0;
        k = n == 0 ? log_count - 1 : oldest + int'(next_random() % 32'(log_count - oldest));
        reg_read(REG_LOG + 12'(4 * (k % LOG_ENTRIES)), data);
        reads++;
        if (data !== {8'((k / LOG_ENTRIES) & 255), log_verdict[k % LOG_HISTORY]}) begin
          report_error($sformatf("LOG%0d reads %08h during traffic, expected %02h and verdict %s", k % LOG_ENTRIES,
                                 data, (k / LOG_ENTRIES) & 255, verdict_text(log_verdict[k % LOG_HISTORY])));
        end
      end
      #(20.0 + 10.0 * (next_random() % 8));
    end
    $display("NOTE %0d count log entries read during traffic", reads);
    log_reader_active = 1'b0;
  endtask

  task automatic start_log_reader();
    log_reading = 1'b1;
    log_reader_active = 1'b1;
    fork
      read_log_live();
    join_none
  endtask

  task automatic stop_log_reader();
    log_reading = 1'b0;
    wait (!log_reader_active);
  endtask

  // traffic control

  function automatic void configure_group(int g, int period_slots, real delay_ns, int offset, bit aligned,
                                          int spacing = STAGGER);
    pair_period[g] = period_slots;
    readback_delay[g] = delay_ns;
    group_aligned[g] = aligned;
    for (int t = 0; t < TRACKS; t++) begin
      stagger[g][t] = offset + (aligned ? aligned_order[g][t] : spacing * t);
    end
  endfunction

  function automatic void start_group(int g, int pairs);
    for (int t = 0; t < TRACKS; t++) begin
      pairs_left[g][t] = pairs;
      if (pairs_late >= 0 && t >= 2) begin
        pairs_left[g][t] = pairs_late;
      end
      w_next_slot[g][t] = w_slot[g] + 2 + stagger[g][t];
    end
    wr_on[g] = 1'b1;
  endfunction

  function automatic void stop_traffic();
    for (int g = 0; g < GROUPS; g++) begin
      wr_on[g] = 1'b0;
    end
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int pid = 0; pid < pair_count; pid++) begin
      if (p_written[pid] && p_expect[pid] != EXPECT_NONE && p_verdicts[pid] == 0 && !optional_expired(pid)) begin
        count++;
      end
      if (p_replay_expected[pid] && !p_replay_done[pid] && !p_replay_cancelled[pid]) begin
        count++;
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int t = 0; t < TRACKS; t++) begin
        if (w_pid[g][t] >= 0 || (wr_on[g] && pairs_left[g][t] > 0)) begin
          count++;
        end
        if (queue_fill[g][t] > 0 || r_sid[g][t] >= 0) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic void dump_open();
    $display("NOTE rd_clk edges %0d %0d %0d %0d, last %0.1f %0.1f %0.1f %0.1f, holds %0d%0d%0d%0d wr %0d", rd_edges[0],
             rd_edges[1], rd_edges[2], rd_edges[3], rd_last_rise[0], rd_last_rise[1], rd_last_rise[2], rd_last_rise[3],
             rd_hold[0], rd_hold[1], rd_hold[2], rd_hold[3], wr_hold);
    for (int g = 0; g < GROUPS; g++) begin
      for (int t = 0; t < TRACKS; t++) begin
        if (w_pid[g][t] >= 0 || (wr_on[g] && pairs_left[g][t] > 0) || queue_fill[g][t] > 0 || r_sid[g][t] >= 0) begin
          $display("NOTE open g%0d t%0d: lane pid %0d, left %0d, current segment %0d at %0d, %0d queued, first due %0.1f",
                   g, t, w_pid[g][t], pairs_left[g][t], r_sid[g][t], r_pos[g][t], queue_fill[g][t],
                   queue_fill[g][t] > 0 ? s_due[queue_sid[g][t][0]] : -1.0);
        end
      end
    end
  endfunction

  task automatic wait_settled(real limit_ns);
    real start;
    start = $realtime;
    while (outstanding() > 0 && $realtime - start < limit_ns) begin
      #(500.0);
    end
    #(500.0);
    if (outstanding() > 0) begin
      report_error($sformatf("%0d pairs, replays or streams still open %0.0f ns after the traffic", outstanding(),
                             limit_ns));
      dump_open();
    end
  endtask

  task automatic wait_verdicts(real limit_ns);
    real start;
    int  open;
    start = $realtime;
    do begin
      #(500.0);
      open = 0;
      for (int pid = 0; pid < pair_count; pid++) begin
        if (p_written[pid] && p_expect[pid] != EXPECT_NONE && p_verdicts[pid] == 0) begin
          open++;
        end
      end
    end while (open > 0 && $realtime - start < limit_ns);
    if (open > 0) begin
      report_error($sformatf("%0d pairs without a verdict %0.0f ns after their headers", open, limit_ns));
    end
  endtask

  task automatic wait_groups_written();
    bit busy;
    do begin
      #(500.0);
      busy = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int t = 0; t < TRACKS; t++) begin
          if (w_pid[g][t] >= 0 || (wr_on[g] && pairs_left[g][t] > 0)) begin
            busy = 1'b1;
          end
        end
      end
    end while (busy);
  endtask

  function automatic bit readback_marker(int g);
    for (int t = 0; t < TRACKS; t++) begin
      if (rp_kind[g][t] == KIND_HEADER || rp_kind[g][t] == KIND_LAST) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit written_marker();
    for (int g = 0; g < GROUPS; g++) begin
      for (int t = 0; t < TRACKS; t++) begin
        if (wp_valid[g] && wp_kind[g][t] != KIND_NONE && wp_kind[g][t] != KIND_BYTE) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // clock stops

  task automatic check_status(logic [4:0] expected);
    expect_reg(REG_STATUS, {27'h0, expected}, 32'h0000_001F, "STATUS");
  endtask

  function automatic string phase_name(bit high);
    string name;
    name = "low";
    if (high) begin
      name = "high";
    end
    return name;
  endfunction

  // The group's DROPPED_HEADERS count ahead of the probes. From here until the count after them is read, only the
  // readback of gradeable pairs may start in the group, so the probes are the only headers that can be dropped.
  task automatic read_dropped_before(int g, bit settle = 1'b1);
    rd_defer[g] = 1'b1;
    if (settle) begin
      #(PROBE_SETTLE_NS);
    end
    rd_model_before[g] = counter_model[g][COUNT_DROPPED];
    reg_read(counter_address(g, COUNT_DROPPED), rd_count_before[g]);
    rd_count_valid[g] = 1'b1;
  endtask

  task automatic count_probes(int g);
    int          n;
    int          edges;
    int          others;
    int          counted;
    logic [31:0] after;
    n = rd_last_train[g];
    edges = 0;
    while (n >= 0 && tr_taken[n] < tr_size[n] && edges < 4 * MAX_PROBES) begin
      readback_rise(g);
      edges++;
    end
    if (n < 0 || !rd_count_valid[g] || tr_taken[n] < tr_size[n]) begin
      report_error($sformatf("bench schedule: the probes of group %0d after the restart did not all go out", g));
      rd_defer[g] = 1'b0;
      rd_count_valid[g] = 1'b0;
      return;
    end
    #(PROBE_SETTLE_NS);
    reg_read(counter_address(g, COUNT_DROPPED), after);
    others = counter_model[g][COUNT_DROPPED] - rd_model_before[g] - tr_taken[n];
    counted = int'(after - rd_count_before[g]) - others;
    rd_defer[g] = 1'b0;
    rd_count_valid[g] = 1'b0;
    rd_last_train[g] = -1;
    if (counted < 0 || counted > tr_size[n]) begin
      report_error($sformatf("DROPPED_HEADERS%0d rises by %0d around %0d probe headers and %0d other predicted drops", g,
                             int'(after - rd_count_before[g]), tr_size[n], others));
      return;
    end
    tr_counted[n] = counted;
    counter_model[g][COUNT_DROPPED] -= tr_size[n] - counted;
    if (counted == 0) begin
      report_error($sformatf("no probe header of group %0d is counted up to %0d cycles after the restart", g,
                             delay_cycles(tr_time[n][tr_size[n] - 1] - tr_origin[n])));
    end else if (tr_release[n] && counted < tr_size[n]) begin
      report_error($sformatf("%0d of the %0d headers from the first edge after rd_rst_n%0d rises are not counted",
                             tr_size[n] - counted, tr_size[n], g));
    end
  endtask

  // With after_last the clock stops right after the edge that takes the last byte of a pair. With across_reset
  // rd_rst_n falls while the clock is stopped and rises after the restart, with RESET_HOLD_EDGES + 2 edges in reset.
  // A stop case also waits for a pair of the group in flight.
  task automatic stop_readback_clock(int g, bit high, real hold_ns, bit status, bit after_last = 1'b0,
                                     bit across_reset = 1'b0, string kind_name = "");
    real   held;
    int    seen;
    int    edges;
    int    n;
    bit    probe;
    bit    need_pair;
    bit    long_stop;
    real   mark;
    string kind;
    probe = resume_probes;
    need_pair = probe;
    long_stop = hold_ns >= 2000.0;
    if (probe && !long_stop && !rd_count_valid[g]) begin
      read_dropped_before(g);
    end
    // At 8 MHz a long stop starts just after a pair has started, so that its readback falls due during the stop.
    if (hold_ns > 20000.0 && rd_period[g] > 60.0) begin
      seen = pairs_started(g);
      while (pairs_started(g) == seen) begin
        @(posedge wr_clk);
      end
      #(1000.0);
    end
    edges = 0;
    forever begin
      bit last_taken;
      readback_rise(g);
      #(0.1);
      last_taken = rd_last_done[g] == rd_last_rise[g];
      if (high) begin
        #(rd_period[g] / 4.0 - 0.1);
      end else begin
        readback_fall(g);
        #(rd_period[g] / 4.0);
      end
      edges++;
      if (after_last && edges > 2000) begin
        report_error($sformatf("bench schedule: no pair of group %0d ends for the stop after its last byte", g));
        after_last = 1'b0;
      end
      if (need_pair && edges > 4000) begin
        report_error($sformatf("bench schedule: no pair of group %0d is in flight for the stop", g));
        need_pair = 1'b0;
      end
      if (!readback_marker(g) && (!after_last || last_taken) && (!need_pair || group_in_flight(g))) begin
        break;
      end
    end
    rd_hold[g] = 1'b1;
    if (after_last) begin
      $display("NOTE rd_clk%0d stops at %0.1f ns right after the last byte of a pair", g, $realtime);
    end
    kind = hold_ns > 8.0 * rd_period[g] ? "long" : "short";
    if (after_last) begin
      kind = "after_last";
    end
    if (across_reset) begin
      kind = "reset_across";
    end
    if (kind_name != "") begin
      kind = kind_name;
    end
    n = -1;
    if (probe) begin
      n = open_case($sformatf("rd_clk%0d", g), phase_name(high), kind, hold_ns, 1'b0, g, rd_last_rise[g], rd_period[g]);
    end
    hit_readback(g, rd_last_rise[g] + rd_period[g]);
    rd_stop_long[g] = hold_ns > 8.0 * rd_period[g];
    counter_model[g][COUNT_STOPS]++;
    dropped_exact[g] = dropped_exact[g] && skip_lost;
    held = 0.0;
    if (status) begin
      #(1500.0);
      held = 1500.0;
      check_status(5'(1 << g));
    end
    if (probe && long_stop && !rd_count_valid[g]) begin
      mark = $realtime;
      read_dropped_before(g);
      held += $realtime - mark;
    end
    if (across_reset) begin
      #(hold_ns / 4.0);
      held += hold_ns / 4.0;
      rd_rst_n[g] = 1'b0;
      rd_reset_across[g] = 1'b1;
    end
    #(hold_ns - held);
    if (probe && !across_reset) begin
      arm_readback_probe(g);
    end
    rd_rescheduled[g] = 0;
    rd_case[g] = n;
    rd_case_probe[g] = probe;
    rd_stop_pending[g] = 1'b1;
    rd_hold[g] = 1'b0;
    wait_readback_restart(g);
    if (across_reset) begin
      repeat (RESET_HOLD_EDGES) readback_rise(g);
      #(1.0);
      rd_release_train[g] = probe;
      readback_rise(g);
      #(1.0);
      rd_rst_n[g] = 1'b1;
      rd_reset_across[g] = 1'b0;
      rd_hit_until[g] = $realtime + HIT_WINDOW_CYCLES * core_period;
      if (!probe) begin
        rd_case[g] = -1;
      end
    end
    if (probe) begin
      count_probes(g);
    end
    if (hold_ns > 20000.0 && rd_rescheduled[g] == 0) begin
      report_error($sformatf("bench schedule: no pair of group %0d is read 64 cycles after rd_clk%0d restarts", g, g));
    end
    if (status) begin
      #(1500.0);
      check_status(5'h00);
    end
  endtask

  // With next_period the clock comes back at that period. Readback then waits as much longer as a written copy takes.
  task automatic stop_written_clock(bit high, real hold_ns, bit status, real next_period = 0.0);
    real   held;
    string speed;
    forever begin
      if (high) begin
        @(posedge wr_clk);
      end else begin
        @(negedge wr_clk);
      end
      #(wr_period / 4.0);
      if (!written_marker()) begin
        break;
      end
    end
    wr_hold = 1'b1;
    wr_case = -1;
    if (resume_probes) begin
      wr_case = open_case("wr_clk", phase_name(high), hold_ns > 8.0 * wr_period ? "long" : "short", hold_ns, 1'b1, -1,
                          wr_last_rise, wr_period);
    end
    if (wr_case >= 0 && next_period > 0.0) begin
      c_speed[wr_case] = $sformatf("%0d>%0d", int'(1000.0 / wr_period), int'(1000.0 / next_period));
    end
    wr_case_probe = resume_probes;
    hit_written();
    for (int g = 0; g < GROUPS; g++) begin
      counter_model[g][COUNT_STOPS]++;
      dropped_exact[g] = dropped_exact[g] && skip_lost;
    end
    held = $realtime;
    if (status) begin
      #(1500.0);
      check_status(5'h10);
      probe_dropped_headers();
    end
    held = $realtime - held;
    if (held > hold_ns) begin
      report_error($sformatf("bench schedule: wr_clk stop of %0.0f ns ends after %0.0f ns", hold_ns, held));
    end else begin
      #(hold_ns - held);
    end
    if (next_period > 0.0) begin
      for (int g = 0; g < GROUPS; g++) begin
        readback_delay[g] += PAIR_BYTES * (next_period - wr_period);
      end
      wr_period = next_period;
    end
    if (resume_probes) begin
      arm_written_probe();
    end
    wr_stop_pending = 1'b1;
    wr_hold = 1'b0;
    wait (!wr_stop_pending);
    if (status) begin
      #(1500.0);
      check_status(5'h00);
    end
  endtask

  // During a wr_clk stop no slot is written, so every readback header is dropped, among them a probe in each group.
  task automatic probe_dropped_headers();
    logic [31:0] dropped_start [GROUPS];
    logic [31:0] dropped_end;
    int          taken [GROUPS];
    int          rise;
    real         start;
    for (int g = 0; g < GROUPS; g++) begin
      taken[g] = rd_headers_taken[g];
      reg_read(counter_address(g, COUNT_DROPPED), dropped_start[g]);
      rd_probe_request[g] = 1'b1;
    end
    start = $realtime;
    while ((rd_probe_request[0] || rd_probe_request[1] || rd_probe_request[2] || rd_probe_request[3]) &&
           $realtime - start < 8000.0) begin
      #(100.0);
    end
    #(3.0 * rd_period[0]);
    for (int g = 0; g < GROUPS; g++) begin
      if (rd_probe_request[g]) begin
        report_error($sformatf("bench schedule: no idle track for a probe header in group %0d", g));
        rd_probe_request[g] = 1'b0;
      end
      reg_read(counter_address(g, COUNT_DROPPED), dropped_end);
      rise = int'(dropped_end - dropped_start[g]);
      if (rise < 1 || rise > rd_headers_taken[g] - taken[g]) begin
        report_error($sformatf("DROPPED_HEADERS%0d rises by %0d during the wr_clk stop, with %0d headers read", g, rise,
                               rd_headers_taken[g] - taken[g]));
      end
    end
  endtask

  task automatic stop_every_clock(real hold_ns);
    bit  marker;
    int  n;
    real held;
    do begin
      #(7.0);
      marker = written_marker();
      for (int g = 0; g < GROUPS; g++) begin
        marker |= readback_marker(g);
      end
    end while (marker);
    wr_hold = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      rd_hold[g] = 1'b1;
    end
    n = -1;
    if (resume_probes) begin
      n = open_case("all", "mixed", hold_ns > 8.0 * wr_period ? "long" : "short", hold_ns, 1'b1, -1, wr_last_rise,
                    wr_period);
    end
    for (int g = 0; g < GROUPS; g++) begin
      hit_readback(g, $realtime + rd_period[g]);
      rd_stop_long[g] = 1'b1;
      counter_model[g][COUNT_STOPS]++;
      counter_above[g][COUNT_STOPS]++;
      dropped_exact[g] = 1'b0;
    end
    hit_written();
    #(1500.0);
    check_status(5'h1F);
    held = $realtime;
    if (resume_probes) begin
      for (int g = 0; g < GROUPS; g++) begin
        read_dropped_before(g, 1'b0);
      end
    end
    held = $realtime - held;
    if (held > hold_ns - 1500.0) begin
      report_error($sformatf("bench schedule: the stop of every clock of %0.0f ns ends late", hold_ns));
    end else begin
      #(hold_ns - 1500.0 - held);
    end
    if (resume_probes) begin
      arm_written_probe();
      for (int g = 0; g < GROUPS; g++) begin
        arm_readback_probe(g);
      end
    end
    wr_case = n;
    wr_case_probe = resume_probes;
    wr_stop_pending = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      rd_rescheduled[g] = 0;
      rd_case[g] = n;
      rd_case_probe[g] = resume_probes;
      rd_stop_pending[g] = 1'b1;
    end
    wr_hold = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      rd_hold[g] = 1'b0;
    end
    wait (!wr_stop_pending && !rd_stop_pending[0] && !rd_stop_pending[1] && !rd_stop_pending[2] &&
          !rd_stop_pending[3]);
    if (resume_probes) begin
      for (int g = 0; g < GROUPS; g++) begin
        count_probes(g);
      end
    end
    #(1500.0);
    check_status(5'h00);
  endtask

  // resets of one domain

  // pairs written while rd_rst_n is low may be lost or graded, since each entry taken in reset acts as a reset
  task automatic readback_reset(int g, real hold_ns);
    real start;
    #(0.37 * rd_period[g]);
    rd_rst_n[g] = 1'b0;
    hit_readback(g, $realtime);
    rd_hit_until[g] = 1.0e30;
    dropped_exact[g] = skip_lost;

    // a header while the reset is low must not be counted
    #(hold_ns / 2.0);
    request_readback_probe(g);
    #(hold_ns / 2.0);
    rd_release_request[g] = 1'b1;
    start = $realtime;
    while (!rd_release_now[g] && $realtime - start < 20000.0) begin
      readback_rise(g);
    end
    if (rd_release_now[g]) begin
      rd_release_now[g] = 1'b0;
      #(1.0);
      rd_rst_n[g] = 1'b1;
    end else begin
      report_error($sformatf("bench schedule: no idle track for the header after rd_rst_n%0d", g));
      rd_release_request[g] = 1'b0;
      readback_rise(g);
      #(1.0);
      rd_rst_n[g] = 1'b1;
    end
  endtask

  task automatic request_readback_probe(int g);
    int edges;
    rd_probe_request[g] = 1'b1;
    edges = 0;
    while (rd_probe_request[g] && edges < 20) begin
      readback_rise(g);
      edges++;
    end
    if (rd_probe_request[g]) begin
      report_error($sformatf("bench schedule: no idle track for a probe header in group %0d", g));
      rd_probe_request[g] = 1'b0;
    end
  endtask

  task automatic written_reset(real hold_ns);
    #(0.41 * wr_period);
    wr_rst_n = 1'b0;
    hit_written();
    for (int g = 0; g < GROUPS; g++) begin
      dropped_exact[g] = dropped_exact[g] && skip_lost;
    end

    // a wr_start on lane 1 of every group while the reset is low must take no slot, so it gets no verdict
    #(hold_ns / 2.0);
    wr_probe_request = 1'b1;
    wait (!wr_probe_request);
    #(hold_ns / 2.0);
    wr_release_request = 1'b1;
    while (!wr_release_now) begin
      @(posedge wr_clk);
    end
    wr_release_now = 1'b0;
    #(1.0);
    wr_rst_n = 1'b1;
  endtask

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_time = $realtime;
    hit_core();
  endtask

  // runs

  task automatic bring_up();
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    wr_rst_n = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      rd_rst_n[g] = 1'b1;
    end
    #(1.0);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    wr_rst_n = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      rd_rst_n[g] = 1'b0;
    end
    core_reset_active = 1'b1;
    core_reset_time = $realtime;
    wr_block = 1'b1;
    wr_block_edges = 0;
    for (int g = 0; g < GROUPS; g++) begin
      rd_block[g] = 1'b1;
      rd_block_edges[g] = 0;
      if (rd_period[g] > 60.0 || wr_period > 60.0) begin
        counter_above[g][COUNT_STOPS] = 1;
      end
    end
    repeat (16) @(posedge core_clk);
    monitors_on = 1'b1;
    #(3.1);
    core_rst_n = 1'b1;
    wait (core_released);
    @(posedge hclk);
    #(1.0);
    hresetn = 1'b1;
    @(posedge wr_clk);
    #(1.0);
    wr_rst_n = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      readback_rise(g);
      #(1.0);
      rd_rst_n[g] = 1'b1;
    end
    #(200.0);
  endtask

  task automatic run_workload();
    int interval_longest;

    // Each group in turn ends the pairs of its eight tracks together, then all stagger theirs. Groups 1 to 3 end
    // their tracks one byte apart in another order each, so that the decoder queue takes them in order of arrival
    // and not of track.
    phase = 1;
    for (int t = 0; t < TRACKS; t++) begin
      aligned_order[1][t] = TRACKS - 1 - t;
      aligned_order[2][t] = (3 * t + 5) % TRACKS;
      aligned_order[3][t] = (5 * t + 2) % TRACKS;
    end
    for (int g = 0; g < GROUPS; g++) begin
      configure_group(g, PAIR_BYTES + 1, 520.0 * rd_period[g], ALIGNED_GAP * g, 1'b1);
      start_group(g, 1);
    end
    measure_interval = 1'b1;
    start_log_reader();
    wait_groups_written();
    phase = 2;
    for (int g = 0; g < GROUPS; g++) begin
      configure_group(g, PAIR_BYTES + 1, 520.0 * rd_period[g], 15 * g, 1'b0);
      start_group(g, 2);
    end
    wait_groups_written();
    wait_settled(80000.0);
    stop_log_reader();
    measure_interval = 1'b0;

    // latency of pairs that met no other pair in the decoder or at the top
    for (int pid = 0; pid < pair_count; pid++) begin
      bit alone;
      int latency;
      if (!p_read_done[pid] || p_verdicts[pid] == 0 || p_verdict[pid][V_LOST]) begin
        continue;
      end
      alone = 1'b1;
      for (int other = 0; other < pair_count; other++) begin
        if (other != pid && p_read_done[other] &&
            p_read_end_time[other] > p_read_end_time[pid] - (INTERVAL_LIMIT + 5) * core_period &&
            p_read_end_time[other] < p_offer_time[pid]) begin
          alone = 1'b0;
        end
      end
      if (!alone) begin
        continue;
      end
      latency = int'($ceil((p_offer_time[pid] - p_read_end_time[pid]) / core_period - 0.001));
      latency_samples++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end
    interval_longest = 0;
    for (int g = 0; g < GROUPS; g++) begin
      if (interval_max[g] > interval_longest) begin
        interval_longest = interval_max[g];
      end
    end
    $display("FIGURE grade_interval_cycles %0d", interval_longest);
    $display("FIGURE verdict_latency_cycles %0d", latency_max);
    $display("FIGURE chien_positions %0d", CHIEN_POSITIONS);
    $display("NOTE latency from %0d pairs that met no other pair", latency_samples);
    for (int g = 0; g < GROUPS; g++) begin
      $display("NOTE group %0d grade interval %0d cycles from %0d verdict pairs", g, interval_max[g], interval_samples[g]);
      if (interval_samples[g] < 4) begin
        report_error($sformatf("only %0d grade intervals measured in group %0d", interval_samples[g], g));
      end
      if (interval_max[g] > INTERVAL_LIMIT) begin
        report_error($sformatf("grade interval %0d cycles in group %0d exceeds 10 + 240/P = %0d", interval_max[g], g,
                               INTERVAL_LIMIT));
      end
    end
    if (latency_samples < 48) begin
      report_error($sformatf("only %0d pairs gave a latency sample", latency_samples));
    end
    if (latency_max > LATENCY_LIMIT) begin
      report_error($sformatf("verdict latency %0d cycles exceeds 20 + 240/P = %0d", latency_max, LATENCY_LIMIT));
    end
  endtask

  task automatic write_thresholds(int multiplier, int offset);
    for (int n = 0; n < 32; n++) begin
      reg_write(REG_THRESHOLD + 12'(4 * n), 32'((n * multiplier + offset) % 8));
    end
  endtask

  task automatic run_errors();
    write_thresholds(1, 0);
    stream_gaps = 1'b1;
    junk_starts = 1'b1;
    ready_random = 1'b1;
    phase = 1;
    for (int g = 0; g < GROUPS; g++) begin
      configure_group(g, PAIR_BYTES + 17, 520.0 * rd_period[g], 15 * g, 1'b0);
      start_group(g, 3);
    end

    // thresholds change while verdicts are formed
    #(1.6 * (PAIR_BYTES + 17) * wr_period);
    write_thresholds(5, 3);
    for (int g = 0; g < GROUPS; g++) begin
      clear_counter_live(g, COUNT_GRADED);
      clear_counter_live(g, COUNT_REWRITES);
    end
    wait_groups_written();
    wait_settled(80000.0);
    for (int n = 0; n < 32; n++) begin
      expect_reg(REG_THRESHOLD + 12'(4 * n), 32'((n * 5 + 3) % 8), 32'h7, "THRESHOLD");
    end
  endtask

  task automatic run_headers();
    junk_starts = 1'b1;
    phase = 1;
    for (int g = 0; g < GROUPS; g++) begin
      configure_group(g, 520, 600.0 * rd_period[g], 15 * g, 1'b0);
      start_group(g, 3);
    end
    wait_groups_written();
    wait_settled(80000.0);
  endtask

  // Four pairs of each track are in flight at this distance. In one group the pairs are spaced so that a fourth
  // pair is written in full before the third is read, and the two share a tag, so the header must start the older.
  // In the others seven pairs a track take the four slots in turn, so pairs 4 to 6 need the slots that the replays
  // of pairs 0 to 2 have just freed.
  task automatic run_distance();
    phase = 1;
    for (int g = 0; g < GROUPS; g++) begin
      if (g == DUPLICATE_GROUP) begin
        configure_group(g, 600, 1150.0 * rd_period[g], 15 * g, 1'b0);
        start_group(g, 4);
      end else begin
        configure_group(g, PAIR_BYTES + 1, 1200.0 * rd_period[g], 15 * g, 1'b0);
        start_group(g, 7);
      end
    end

    // rd_clk3 stops right after the last byte of a pair, with every slot of the group in use
    while (!(r_sid[3][0] >= 0 && p_seq[s_pid[r_sid[3][0]]] == 2 && r_pos[3][0] >= PAIR_BYTES - 8)) begin
      @(posedge core_clk);
    end
    stop_readback_clock(3, 1'b1, rd_period[3], 1'b0, 1'b1);
    wait_groups_written();
    wait_settled(80000.0);
    for (int pid = 0; pid < pair_count; pid++) begin
      if (p_written[pid] && !p_replay_done[pid]) begin
        report_error($sformatf("%s was not replayed", pair_text(pid)));
      end
    end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    bit          error;
    int          cycles;
    real         release_time;
    skip_lost = 1'b1;
    phase = 1;
    for (int g = 0; g < GROUPS; g++) begin
      configure_group(g, PAIR_BYTES + 9, 520.0 * rd_period[g], 15 * g, 1'b0);
      start_group(g, 100);
    end
    #(28000.0);

    // readback resets, one group at a time, each released with a header on the next edge
    for (int g = 0; g < GROUPS; g++) begin
      readback_reset(g, 1500.0 + 500.0 * g);
      #(2500.0);
    end

    for (int g = 0; g < GROUPS; g++) begin
      expect_reg(counter_address(g, COUNT_DROPPED), 32'(counter_model[g][COUNT_DROPPED]), 32'hFFFF_FFFF,
                 "DROPPED_HEADERS after the readback resets");
    end

    // core reset in mid-traffic, with headers on both streams and an access while it is asserted, and an access on
    // the first hclk edge after it
    @(posedge core_clk);
    #(2.9);
    core_reset_assert();
    wr_probe_request = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      rd_probe_request[g] = 1'b1;
    end
    repeat (10) @(posedge core_clk);
    ahb_transfer(1'b0, REG_ID, 32'h0, 3'd2, 1'b0, data, error, cycles);
    if (!error) begin
      report_error("access during core reset gets OKAY");
    end
    repeat (20) @(posedge core_clk);
    if (wr_probe_request || rd_probe_request[0] || rd_probe_request[1] || rd_probe_request[2] || rd_probe_request[3]) begin
      report_error("bench schedule: the probe headers of the core reset are not out before its release");
    end
    #(4.4);
    core_rst_n = 1'b1;
    release_time = $realtime;
    wait (core_released);

    // The AHB side may still see the core in reset here, so ERROR is allowed, but an ERROR write must not land.
    ahb_transfer(1'b1, REG_THRESHOLD, 32'h6, 3'd2, 1'b1, data, error, cycles);
    if (!error) begin
      threshold[0] = 6;
    end
    expect_reg(REG_THRESHOLD, threshold[0], 32'h7, "THRESHOLD0 after the first access after the core reset");

    // from ten hclk cycles after the pin rises every access is carried out
    wait ($realtime >= release_time + 10.0 * hclk_period);
    @(posedge hclk);
    ahb_transfer(1'b1, REG_THRESHOLD, 32'h5, 3'd2, 1'b1, data, error, cycles);
    if (error) begin
      report_error("write ten hclk cycles after the core reset ends gets ERROR");
    end
    threshold[0] = 5;
    expect_reg(REG_THRESHOLD, threshold[0], 32'h7, "THRESHOLD0 after core reset");
    #(3000.0);

    // AHB reset while an access waits, then an access on the first edge after it
    fork
      begin
        ahb_transfer(1'b0, REG_ID, 32'h0, 3'd2, 1'b0, data, error, cycles);
      end
      begin
        wait (ahb_in_data_phase);
        @(posedge hclk);
        #(3.0);
        hresetn = 1'b0;
      end
    join
    repeat (4) @(posedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      report_error("AHB slave does not show OKAY and hreadyout high in reset");
    end

    // a write of THRESHOLD1 driven while hresetn is low must not land
    ahb_lock = 1'b1;
    #(1.0);
    hsel = 1'b1;
    haddr = REG_THRESHOLD + 12'h4;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(posedge hclk);
    #(1.0);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = 32'h7;
    @(posedge hclk);
    #(1.0);
    hwdata = 32'h0;
    ahb_lock = 1'b0;
    @(posedge hclk);
    #(1.0);
    hresetn = 1'b1;
    ahb_transfer(1'b0, REG_ID, 32'h0, 3'd2, 1'b1, data, error, cycles);
    if (error || data !== ID_VALUE) begin
      report_error($sformatf("access on the first hclk edge after hresetn: error %0d, ID %08h", error, data));
    end
    expect_reg(REG_THRESHOLD, threshold[0], 32'h7, "THRESHOLD0 across hresetn");
    expect_reg(REG_THRESHOLD + 12'h4, threshold[1], 32'h7, "THRESHOLD1 after a write while hresetn is low");
    reg_write(REG_THRESHOLD + 12'h4, 32'h6);
    expect_reg(REG_THRESHOLD + 12'h4, 32'h6, 32'h7, "THRESHOLD1 after hresetn");
    #(3000.0);

    // written-stream reset, released with a header on the next edge
    written_reset(1000.0);
    #(4000.0);

    // core reset while wr_clk and rd_clk1 are stopped, wr_clk two edges after a written header
    core_reset_stopped();
    #(6000.0);
    stop_traffic();
    wait_settled(80000.0);
  endtask

  // The FIFOs then hold entries written before the reset, and the core reset must clear both pointers although
  // their writing clocks do not run.
  task automatic core_reset_stopped();
    do begin
      @(posedge wr_clk);
      #(0.1);
    end while (!wr_header_taken);
    repeat (2) @(posedge wr_clk);
    #(wr_period / 4.0);
    wr_hold = 1'b1;
    rd_hold[1] = 1'b1;
    hit_written();
    hit_readback(1, rd_last_rise[1] + rd_period[1]);
    rd_stop_long[1] = 1'b1;
    #(1500.0);
    @(posedge core_clk);
    #(2.3);
    core_reset_assert();
    repeat (12) @(posedge core_clk);
    #(3.7);
    core_rst_n = 1'b1;
    wait (core_released);
    #(2000.0);
    rd_rescheduled[1] = 0;
    wr_stop_pending = 1'b1;
    rd_stop_pending[1] = 1'b1;
    wr_hold = 1'b0;
    rd_hold[1] = 1'b0;
    wait (!wr_stop_pending && !rd_stop_pending[1]);
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    bit          error;
    int          cycles;
    logic [11:0] unmapped [8];
    unmapped = '{12'h010, 12'h0FC, 12'h11C, 12'h17C, 12'h180, 12'h1FC, 12'h280, 12'h7FC};

    // reset values
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_reg(REG_CONTROL, 32'hF, 32'hFFFF_FFFF, "CONTROL");
    expect_reg(REG_STATUS, 32'h0, 32'h0000_001F, "STATUS");
    expect_reg(REG_LOG_POINTER, 32'h0, 32'h00FF_01FF, "LOG_POINTER");
    check_counters();
    for (int n = 0; n < 32; n++) begin
      expect_reg(REG_THRESHOLD + 12'(4 * n), 32'h3, 32'h7, "THRESHOLD reset");
    end

    // writes, and writes to read-only registers
    write_thresholds(3, 1);
    for (int n = 0; n < 32; n++) begin
      expect_reg(REG_THRESHOLD + 12'(4 * n), 32'((n * 3 + 1) % 8), 32'h7, "THRESHOLD");
    end
    set_control(32'hA);
    expect_reg(REG_CONTROL, 32'hA, 32'hF, "CONTROL");
    reg_write(REG_ID, 32'h1234_5678);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_LOG_POINTER, 32'h00FF_01FF);
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    expect_reg(REG_STATUS, 32'h0, 32'h1F, "STATUS after a write");
    expect_reg(REG_LOG_POINTER, 32'h0, 32'h00FF_01FF, "LOG_POINTER after a write");

    // unmapped offsets
    foreach (unmapped[k]) begin
      reg_write(unmapped[k], 32'hFFFF_FFFF);
      expect_reg(unmapped[k], 32'h0, 32'hFFFF_FFFF, "unmapped offset");
    end
    expect_reg(REG_THRESHOLD + 12'h7C, 32'((31 * 3 + 1) % 8), 32'h7, "THRESHOLD31 after unmapped writes");
    expect_reg(REG_CONTROL, 32'hA, 32'hF, "CONTROL after unmapped writes");

    // unsupported sizes: the response is not specified, the port must work after
    for (int size = 0; size < 2; size++) begin
      ahb_transfer(1'b1, REG_THRESHOLD + 12'h8, 32'h7, 3'(size), 1'b0, data, error, cycles);
      $display("NOTE write with hsize %0d gets %s", size, error ? "ERROR" : "OKAY");
      ahb_transfer(1'b0, REG_ID, 32'h0, 3'(size), 1'b0, data, error, cycles);
      $display("NOTE read with hsize %0d gets %s, data %08h", size, error ? "ERROR" : "OKAY", data);
    end
    reg_write(REG_THRESHOLD + 12'h8, 32'h4);
    expect_reg(REG_THRESHOLD + 12'h8, 32'h4, 32'h7, "THRESHOLD2 after unsupported sizes");
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after unsupported sizes");

    // traffic with groups 0 and 1 disabled: their pairs take no slot and their readback is ignored
    set_control(32'hC);
    phase = 1;
    for (int g = 0; g < GROUPS; g++) begin
      if (g != 2) begin
        configure_group(g, PAIR_BYTES + 1, 520.0 * rd_period[g], 15 * g, 1'b0);
        start_group(g, 1);
      end
    end
    hold_aligned_group(2, 5);
    wait_groups_written();
    wait_settled(80000.0);
    set_control(32'hF);
    check_counters();
    check_log(log_count);

    // Every lane writes pairs that the next header cuts, one lost verdict each, which carries the count log past its
    // end. The last pair of each lane is still being written at the core reset below and gets no verdict.
    burst_gap = 6;
    burst_last_none = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      for (int t = 0; t < TRACKS; t++) begin
        burst_slot[g][t] = w_slot[g] + 1;
        burst_left[g][t] = LOG_ENTRIES / (GROUPS * TRACKS) + 1;
      end
    end
    wait (burst_left[0][0] == 0 && burst_left[GROUPS - 1][TRACKS - 1] == 0);
    wait_verdicts(20000.0);
    check_counters();
    check_log(16);
    clear_counters();
    check_counters();

    // core reset: an access in reset, and a reset while an access waits
    @(posedge core_clk);
    #(1.7);
    core_reset_assert();
    repeat (6) @(posedge core_clk);
    ahb_transfer(1'b0, REG_CONTROL, 32'h0, 3'd2, 1'b0, data, error, cycles);
    if (!error) begin
      report_error("access during core reset gets OKAY");
    end
    #(5.3);
    core_rst_n = 1'b1;
    wait (core_released);
    #(1000.0);
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after core reset");
    fork
      begin
        ahb_transfer(1'b0, REG_GROUP, 32'h0, 3'd2, 1'b0, data, error, cycles);
      end
      begin
        wait (ahb_in_data_phase);
        #(1.1);
        if (hreadyout !== 1'b0) begin
          report_error("register read completes on its first data cycle, so no core reset can meet it");
        end
        core_reset_assert();
      end
    join
    if (!error) begin
      report_error("access waiting when the core reset asserts gets OKAY");
    end
    repeat (20) @(posedge core_clk);
    #(2.2);
    core_rst_n = 1'b1;
    wait (core_released);
    #(1000.0);
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a reset during an access");
    expect_reg(REG_CONTROL, 32'hF, 32'hFFFF_FFFF, "CONTROL after core reset");
    expect_reg(REG_LOG_POINTER, 32'h0, 32'h00FF_01FF, "LOG_POINTER after core reset");
    expect_reg(REG_THRESHOLD + 12'h8, 32'h3, 32'h7, "THRESHOLD2 after core reset");

    // count log entries not yet written
    run_log_unwritten();
  endtask

  task automatic run_stop_readback();
    skip_lost = 1'b1;
    resume_probes = 1'b1;

    // A pair written as a stop is seen may be lost or graded, so its readback is left out, and it would wait for the
    // ageing of later pairs. The tracks of a stopped group therefore start no pair until the stop has been seen.
    hold_window = 1'b1;

    // At 8 MHz a track reads one pair in about each pair time, so the tracks start a pair time apart in eighths to
    // keep a pair of the group in flight for every stop.
    for (int g = 0; g < GROUPS; g++) begin
      if (rd_period[g] > 60.0) begin
        configure_group(g, SLOW_PAIR_SLOTS, 26000.0, 15 * (g - 2), 1'b0, SLOW_PAIR_SLOTS / TRACKS);
      end else begin
        configure_group(g, PAIR_BYTES + 9, 520.0 * rd_period[g], 15 * g, 1'b0);
      end
      start_group(g, 100);
    end
    phase = 1;

    // Tracks 0 and 1 of group 1 end their pairs together. The first two pairs are decoded one after the other
    // when rd_clk1 stops, so the first verdict leaves graded and the second lost.
    for (int t = 0; t < TRACKS; t++) begin
      aligned_order[1][t] = t == 0 ? STAGGER : STAGGER * t;
    end
    configure_group(1, PAIR_BYTES + 9, 520.0 * rd_period[1], 15, 1'b1);
    start_group(1, 100);
    stop_after_aligned(1, INTERVAL_LIMIT - 2);
    #(2000.0);

    // long stops: service must resume 64 cycles after the restart, at 20 MHz and at 8 MHz
    stop_readback_clock(0, 1'b1, 30000.0, 1'b1);
    #(2000.0);
    stop_readback_clock(2, 1'b0, 32000.0, 1'b1);
    #(2000.0);

    // one missing edge right after the last byte of a pair, here in groups 0 and 1, below in groups 3 and 2
    stop_readback_clock(1, 1'b0, rd_period[1], 1'b0, 1'b1);
    #(2000.0);
    stop_readback_clock(1, 1'b0, 12000.0, 1'b1);
    #(2000.0);

    // rd_rst_n1 falls while rd_clk1 is stopped and rises after the restart, so the first entries are flagged
    stop_readback_clock(1, 1'b1, 3000.0, 1'b0, 1'b0, 1'b1);
    #(2000.0);
    stop_readback_clock(0, 1'b1, rd_period[0], 1'b0, 1'b1);
    #(2000.0);
    stop_readback_clock(3, 1'b0, rd_period[3], 1'b0, 1'b1);
    #(2000.0);
    stop_readback_clock(2, 1'b1, rd_period[2], 1'b0, 1'b1);
    #(2000.0);

    // one to five missing edges, at 8 MHz and at 20 MHz, in both phases
    for (int n = 1; n <= 5; n++) begin
      stop_readback_clock(n % 2 == 1 ? 2 : 3, n == 2 || n == 3, n * rd_period[2], 1'b0);
      #(3000.0);
    end
    wr_on[2] = 1'b0;
    wr_on[3] = 1'b0;
    for (int n = 1; n <= 5; n++) begin
      stop_readback_clock(n % 2 == 1 ? 0 : 1, n == 2 || n == 3, n * rd_period[0], 1'b0);
      #(3000.0);
    end
    stop_traffic();
    wait_settled(120000.0);
  endtask

  task automatic stop_after_aligned(int g, int cycles);
    if (resume_probes) begin
      read_dropped_before(g);
    end
    wait (rd_last_done[g] > 0.0);
    #(cycles * core_period - ($realtime - rd_last_done[g]));
    stop_readback_clock(g, 1'b1, rd_period[g], 1'b0, 1'b0, 1'b0, "decoding");
  endtask

  task automatic run_stop_written();
    resume_probes = 1'b1;
    start_log_reader();
    for (int g = 0; g < GROUPS; g++) begin
      configure_group(g, PAIR_BYTES + 9, 520.0 * rd_period[g], 15 * g, 1'b0);
      start_group(g, 100);
    end
    phase = 1;
    #(28000.0);
    stop_written_clock(1'b1, 8000.0, 1'b1);
    #(6000.0);
    stop_written_clock(1'b1, wr_period, 1'b0);
    #(3000.0);
    for (int n = 1; n <= 5; n++) begin
      stop_written_clock(n == 2 || n == 3, n * wr_period, 1'b0);
      #(3000.0);
    end

    // wr_clk comes back at 8 MHz after a long stop, misses one to five edges there, and returns to 20 MHz
    stop_written_clock(1'b0, 8000.0, 1'b1, SLOW_PERIOD);
    #(3000.0);
    for (int n = 1; n <= 5; n++) begin
      stop_written_clock(n == 2 || n == 3, n * wr_period, 1'b0);
      #(3000.0);
    end
    stop_written_clock(1'b1, 2000.0, 1'b0, 50.0);
    #(3000.0);
    stop_traffic();
    wait_settled(80000.0);
  endtask

  task automatic run_stop_all();
    resume_probes = 1'b1;
    start_log_reader();
    for (int g = 0; g < GROUPS; g++) begin
      configure_group(g, PAIR_BYTES + 9, 520.0 * rd_period[g], 15 * g, 1'b0);
      start_group(g, 100);
    end
    phase = 1;
    #(25000.0);
    stop_every_clock(5000.0);
    #(3000.0);

    // one readback clock stopped for longer than three pair times while writing goes on
    stop_readback_clock(1, 1'b1, 3.4 * (PAIR_BYTES + 9) * wr_period, 1'b1);
    #(1000.0);
    stop_traffic();
    wait_settled(80000.0);
  endtask

  task automatic run_east_hold();
    int first_seq [GROUPS];
    start_log_reader();
    for (int g = 0; g < GROUPS; g++) begin
      configure_group(g, PAIR_BYTES + 1, 520.0 * rd_period[g], 15 * g, 1'b0);
      start_group(g, 100);
    end
    phase = 1;
    #(28000.0);
    verdict_hold = 1'b1;
    replay_hold = 1'b1;
    repeat (2000) @(posedge core_clk);
    verdict_hold = 1'b0;
    replay_hold = 1'b0;
    #(3000.0);
    verdict_hold = 1'b1;
    repeat (2000) @(posedge core_clk);
    verdict_hold = 1'b0;
    #(3000.0);
    replay_hold = 1'b1;
    stop_traffic();
    repeat (2000) @(posedge core_clk);
    replay_hold = 1'b0;
    wait_settled(80000.0);

    // From empty slots, pair k of track 0 takes slot k % 2 and only the stops make replays.
    phase = 2;
    for (int g = 0; g < GROUPS; g++) begin
      first_seq[g] = track_seq[g][0];
      configure_group(g, PAIR_BYTES + SPLIT_GAP, SPLIT_DELAY * rd_period[g], SPLIT_OFFSET * g, 1'b0);
      start_group(g, 2);
      pairs_left[g][0] = 4;
    end
    for (int g = 0; g < GROUPS; g++) begin
      split_replays(g, first_seq[g]);
    end
    wait_groups_written();
    wait_settled(80000.0);
    stop_log_reader();
    $display("NOTE at most %0d replays left ahead of their verdicts at the east pins", replays_ahead_max);
  endtask

  // Group g ends the pairs of its eight tracks together while the verdict link is held, so the verdicts fill the
  // east link, one waits in the partition behind it and the last pair waits for the decoder. Track t then takes
  // three pairs, each cut by the next header, and two that find no free slot. Only the first of these gets a
  // verdict, because the first one is still held when the second comes.
  task automatic hold_aligned_group(int g, int t);
    int  first_seq;
    int  last;
    real ended;
    real held;
    first_seq = track_seq[g][0];
    configure_group(g, PAIR_BYTES + 1, 520.0 * rd_period[g], 0, 1'b1);
    start_group(g, 1);
    while (!(r_sid[g][0] >= 0 && p_seq[s_pid[r_sid[g][0]]] == first_seq && r_pos[g][0] >= PAIR_BYTES - 6)) begin
      @(posedge core_clk);
    end
    verdict_hold = 1'b1;
    held = $realtime;
    last = s_pid[r_sid[g][0]];
    while (!p_read_done[last]) begin
      @(posedge core_clk);
    end
    ended = p_read_end_time[last];

    // the sixth verdict fills the group's link after five grade intervals, the seventh is then held
    wait ($realtime >= ended + (5 * INTERVAL_LIMIT + 110) * core_period);
    burst_none_at = burst_taken + 4;
    burst_gap = 2;
    burst_slot[g][t] = w_slot[g] + 1;
    burst_left[g][t] = 5;
    wait ($realtime >= ended + (9 * INTERVAL_LIMIT + 10) * core_period);
    verdict_hold = 1'b0;
    if (burst_left[g][t] != 0) begin
      report_error("bench schedule: the headers of the refused pairs come after the verdict link is released");
    end
    $display("NOTE verdict link held for %0d cycles around the aligned pairs of group %0d",
             int'(($realtime - held) / core_period), g);
  endtask

  // Pair A of track 0 is being read and pair B, in the lower slot, written when rd_clk stops. The replay link is
  // held until B's lost verdict has left, and held again from the end of A's replay until the next pair of the
  // track has written 15 words, so a replay that also frees B's slot shows in B's replayed data.
  task automatic split_replays(int g, int first_seq);
    int  a;
    int  b;
    int  next;
    real a_done;
    while (!(w_pid[g][0] >= 0 && p_seq[w_pid[g][0]] == first_seq + 2 && w_index[g][0] >= SPLIT_STOP_BYTES)) begin
      @(posedge core_clk);
    end
    b = w_pid[g][0];
    a = p_prev[b];
    if (!p_read[a] || p_read_done[a]) begin
      report_error($sformatf("bench schedule: %s is not being read when group %0d stops", pair_text(a), g));
    end
    replay_hold = 1'b1;
    stop_readback_clock(g, 1'b1, 5.0 * rd_period[g], 1'b0);
    while (p_verdicts[b] == 0) begin
      @(posedge core_clk);
    end
    replay_hold = 1'b0;
    while (!p_replay_done[a]) begin
      @(posedge core_clk);
    end
    replay_hold = 1'b1;
    a_done = $realtime;
    while (!(last_pid[g][0] != b && w_pid[g][0] == last_pid[g][0] && w_index[g][0] >= 120)) begin
      @(posedge core_clk);
    end
    next = last_pid[g][0];
    replay_hold = 1'b0;
    if (p_write_time[next] < a_done) begin
      report_error($sformatf("bench schedule: %s starts before the replay of %s ends", pair_text(next), pair_text(a)));
    end
  endtask

  // One track writes five pairs back to back. Pairs 0 and 1 are read about one pair time behind and free slots 0
  // and 1 for pairs 3 and 4, while pair 2 sits in slot 2 and is read 2.2 pair times behind. Just after pair 4 is
  // complete, the headers of pairs 3 and 4 and one of no pair follow a few bytes apart, so pairs 2, 3 and 4 are
  // lost with replay in that order. The replay link is held until pair 4's verdict has left, and again from the end
  // of pair 2's replay until a new pair of the track has written 64 bytes. The new pair must take the slot that
  // pair 2 freed and leave pair 4's slot, whose replay is still waiting, alone.
  task automatic run_slot_reuse();
    int  g;
    int  t;
    int  lost [3];
    int  next;
    real held;
    real freed;
    int  span;
    g = REUSE_GROUP;
    t = REUSE_TRACK;
    phase = 1;
    configure_group(g, PAIR_BYTES + 1, 520.0 * rd_period[g], 0, 1'b0);
    start_group(g, 0);
    pairs_left[g][t] = 5;
    w_next_slot[g][t] = w_slot[g] + 2;

    // pairs 2, 3 and 4 lost in turn
    while (!(r_sid[g][t] >= 0 && p_seq[s_pid[r_sid[g][t]]] == 2 && r_pos[g][t] >= REUSE_CUT_BYTES - 16)) begin
      @(posedge core_clk);
    end
    replay_hold = 1'b1;
    held = $realtime;
    lost[0] = s_pid[r_sid[g][t]];
    lost[2] = last_pid[g][t];
    lost[1] = p_prev[lost[2]];
    if (p_seq[lost[2]] != 4 || p_prev[lost[1]] != lost[0]) begin
      report_error("bench schedule: pair 4 of the reuse track is not written when pair 2 is cut");
      replay_hold = 1'b0;
      return;
    end
    while (p_verdicts[lost[2]] == 0) begin
      @(posedge core_clk);
    end

    // new pair while pair 3's replay is held
    replay_hold = 1'b0;
    while (!p_replay_done[lost[0]]) begin
      @(posedge core_clk);
    end
    replay_hold = 1'b1;
    freed = $realtime;
    pairs_left[g][t] = 1;
    w_next_slot[g][t] = w_slot[g];
    while (!(last_pid[g][t] != lost[2] && w_pid[g][t] == last_pid[g][t] && w_index[g][t] >= REUSE_FILL_BYTES)) begin
      @(posedge core_clk);
    end
    next = last_pid[g][t];
    replay_hold = 1'b0;
    span = int'(($realtime - held) / core_period);

    // the case must have come about as planned
    for (int k = 1; k < 3; k++) begin
      if (p_verdicts[lost[k]] == 0 || p_offer_time[lost[k]] <= p_offer_time[lost[k - 1]]) begin
        report_error($sformatf("bench schedule: %s does not get its verdict after %s", pair_text(lost[k]),
                               pair_text(lost[k - 1])));
      end
    end
    if (p_write_time[next] < freed) begin
      report_error($sformatf("bench schedule: %s starts before the replay of %s ends", pair_text(next),
                             pair_text(lost[0])));
    end
    if (span >= HOLD_LIMIT_CYCLES) begin
      report_error($sformatf("bench schedule: the replay link is held over %0d cycles", span));
    end
    $display("NOTE replay link held for %0d cycles in all, with one replay between", span);
    wait_groups_written();
    wait_settled(80000.0);
  endtask

  task automatic run_stall();
    int ended_first;
    int ended_last;
    int aged;
    phase = 1;
    for (int g = 0; g < GROUPS; g++) begin
      configure_group(g, PAIR_BYTES + 1, 520.0 * rd_period[g], 15 * g, 1'b0);
      start_group(g, 5);
    end
    wait_groups_written();
    wait_settled(80000.0);

    // the slow readbacks must have met the ageing point as planned
    ended_first = PAIR_BYTES;
    ended_last = 0;
    aged = 0;
    for (int pid = 0; pid < pair_count; pid++) begin
      if (p_mode[pid] == MODE_SLOW_END) begin
        if (!p_read_done[pid] || p_read_end_byte[pid] < SLOW_END_FIRST || p_read_end_byte[pid] > SLOW_END_LAST) begin
          report_error($sformatf("bench schedule: readback of %s ends at written byte %0d of its third later pair",
                                 pair_text(pid), p_read_end_byte[pid]));
        end
        ended_first = p_read_end_byte[pid] < ended_first ? p_read_end_byte[pid] : ended_first;
        ended_last = p_read_end_byte[pid] > ended_last ? p_read_end_byte[pid] : ended_last;
      end
      if (p_mode[pid] == MODE_SLOW_AGED) begin
        if (!p_aged_reading[pid]) begin
          report_error($sformatf("bench schedule: %s is not being read at byte %0d of its third later pair",
                                 pair_text(pid), AGEING_BYTES));
        end else begin
          aged++;
        end
      end
    end
    $display("NOTE slow readbacks ended at written bytes %0d to %0d of the third later pair, %0d aged while reading",
             ended_first, ended_last, aged);
  endtask

  // Count log against the core reset. The log is first filled, so that every SRAM word holds a verdict that the core
  // reset must hide. Every entry is then read right after the reset, part-way through the first lap and past the
  // first wrap, and reads of LOG_POINTER and of the entry at LOG_POINTER are placed against the log write of that
  // entry.
  localparam int LOG_SWEEP_POINTS = 40;
  localparam int LOG_SWEEP_MOST = 64;
  localparam int LOG_SWEEP_HELD = 2;
  localparam real LOG_SWEEP_FIRST_NS = -40.0;
  localparam real LOG_SWEEP_LEAD_NS = 100.0;
  localparam int LOG_SLOT_FIRST = -4;
  localparam int LOG_SLOT_LAST = 3;
  localparam int LOG_SLOTS = LOG_SLOT_LAST - LOG_SLOT_FIRST + 1;

  // Lanes 0 to verdicts % 32 - 1 take one pair more than the others. Each pair is cut by the next header of its lane,
  // the last of each lane by a written-stream reset, so that each gets a lost verdict without replay.
  task automatic log_burst(int verdicts);
    bit busy;
    burst_gap = 6;
    burst_last_none = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int t = 0; t < TRACKS; t++) begin
        burst_slot[g][t] = w_slot[g] + 1;
        burst_left[g][t] = verdicts / (GROUPS * TRACKS) + ((g * TRACKS + t) < verdicts % (GROUPS * TRACKS) ? 1 : 0);
      end
    end
    do begin
      @(posedge wr_clk);
      busy = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int t = 0; t < TRACKS; t++) begin
          busy |= burst_left[g][t] != 0;
        end
      end
    end while (busy);
    repeat (4) @(posedge wr_clk);
    written_reset(400.0);
  endtask

  task automatic log_core_reset();
    @(posedge core_clk);
    #(1.7);
    core_reset_assert();
    repeat (6) @(posedge core_clk);
    #(5.3);
    core_rst_n = 1'b1;
    wait (core_released);
    #(1000.0);
  endtask

  // every entry against the verdicts seen since the core reset: the latest verdict of the entry, or 0
  task automatic check_log_all(string when);
    logic [31:0] data;
    logic [31:0] expected;
    int          k;
    int          unwritten;
    expect_reg(REG_LOG_POINTER, {8'h00, 8'((log_count / LOG_ENTRIES) & 255), 7'h00, 9'(log_count % LOG_ENTRIES)},
               32'h00FF_01FF, $sformatf("LOG_POINTER %s", when));
    unwritten = 0;
    for (int e = 0; e < LOG_ENTRIES; e++) begin
      k = -1;
      expected = 32'h0;
      if (e < log_count) begin
        k = e + LOG_ENTRIES * ((log_count - 1 - e) / LOG_ENTRIES);
        expected = {8'((k / LOG_ENTRIES) & 255), log_verdict[k % LOG_HISTORY]};
      end else begin
        unwritten++;
      end
      reg_read(REG_LOG + 12'(4 * e), data);
      if (data !== expected) begin
        report_error($sformatf("LOG%0d reads %08h %s (LOG_POINTER %0d, wrap count %0d), expected %08h, %s", e, data,
                               when, log_count % LOG_ENTRIES, log_count / LOG_ENTRIES, expected,
                               k < 0 ? "not written since the core reset" : verdict_text(expected[23:0])));
      end
    end
    $display("NOTE every count log entry read %s: %0d hold verdicts, %0d not written since the core reset", when,
             LOG_ENTRIES - unwritten, unwritten);
  endtask

  // verdicts wait for the reads: the east link's skid buffer fills and logs two, the rest wait in the partitions
  task automatic log_hold(int verdicts, output int base);
    logic [31:0] pointer;
    verdict_hold = 1'b1;
    repeat (4) @(posedge core_clk);
    log_burst(verdicts);
    #(2000.0);
    reg_read(REG_LOG_POINTER, pointer);
    base = 512 * int'(pointer[23:16]) + int'(pointer[8:0]);
    if (base < log_count || base > log_count + 4) begin
      report_error($sformatf("LOG_POINTER reads %08h with the verdict link held, %0d verdicts seen", pointer, log_count));
    end
  endtask

  task automatic log_release(string name, int needed, output bit complete);
    verdict_hold = 1'b0;
    wait_verdicts(20000.0);
    expect_reg(REG_LOG_POINTER, {8'h00, 8'((log_count / LOG_ENTRIES) & 255), 7'h00, 9'(log_count % LOG_ENTRIES)},
               32'h00FF_01FF, $sformatf("LOG_POINTER after sweep %s", name));
    complete = log_count >= needed;
    if (!complete) begin
      report_error($sformatf("bench schedule: sweep %s ends with %0d verdicts seen, %0d needed", name, log_count,
                             needed));
    end
  endtask

  // One register read against the log write of one verdict. verdict_ready is high on one core edge, which releases
  // one verdict at the pins and lets the next in, and so logs it. The offset of the read is the time of the hclk
  // edge that takes its address phase less that of this core edge. That hclk edge is the one of the next five whose
  // offset lies closest to target, since hclk and core_clk edges meet in five phases. c_ref and h_ref are the times
  // of any core_clk and hclk edge.
  task automatic log_point(string name, int k, real c_ref, real h_ref, real target, logic [11:0] address,
                           output bit placed, output real offset, output logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    int          cycles;
    int          seen;
    int          taken;
    real         now;
    real         s;
    real         p;
    real         s_best;
    real         p_best;
    real         miss;
    real         miss_best;
    real         s_act;
    real         p_act;
    offset = 0.0;
    data = 32'h0;

    now = $realtime;
    miss_best = 1.0e9;
    s_best = 0.0;
    p_best = 0.0;
    for (int j = 0; j < 5; j++) begin
      s = h_ref + ($ceil((now + LOG_SWEEP_LEAD_NS - h_ref) / hclk_period) + j) * hclk_period;
      p = c_ref + $floor((s - target - c_ref) / core_period + 0.5) * core_period;
      miss = s - p - target;
      miss = miss < 0.0 ? -miss : miss;
      if (miss < miss_best) begin
        miss_best = miss;
        s_best = s;
        p_best = p;
      end
    end
    placed = p_best - 1.5 * core_period >= now + 1.0 && s_best - hclk_period + 1.0 >= now + 1.0;
    if (!placed) begin
      report_error($sformatf("bench schedule: sweep %s point %0d cannot be placed", name, k));
      return;
    end

    seen = verdicts_seen;
    s_act = 0.0;
    p_act = 0.0;
    read_data = 32'h0;
    error = 1'b0;
    cycles = 0;
    fork
      begin
        #(p_best - 1.5 * core_period - $realtime);
        verdict_hold = 1'b0;
        #(p_best - 0.5 * core_period - $realtime);
        verdict_hold = 1'b1;
        @(posedge core_clk);
        p_act = $realtime;
      end
      begin
        #(s_best - hclk_period + 1.0 - $realtime);
        ahb_transfer(1'b0, address, 32'h0, 3'd2, 1'b1, read_data, error, cycles);
      end
      begin
        #(s_best - hclk_period + 1.0 - $realtime);
        @(posedge hclk);
        s_act = $realtime;
      end
    join
    #(2.0 * core_period);
    taken = verdicts_seen - seen;
    if (taken != 1) begin
      report_error($sformatf("bench schedule: sweep %s point %0d releases %0d verdicts", name, k, taken));
    end
    if (error || cycles > ACCESS_LIMIT) begin
      report_error($sformatf("read of %03h in sweep %s: error %0d, %0d hclk cycles", address, name, error, cycles));
    end
    offset = s_act - p_act;
    data = read_data;
  endtask

  // Reads of the entry at LOG_POINTER, each against the log write of that entry. The cycle in which the read's
  // request reaches the core, less that of the log write, steps up by one as the offset grows by a core period, so
  // offsets a fifth of a core period apart put several reads in each cycle of a window of several cycles. A read
  // must return either the entry's word before the write (0, or the previous lap's after the first wrap) or the new
  // entry, and taken in order of offset the outcome changes once, from the old word to the new entry. The last old
  // and first new reads are less than a core period apart, so their requests came in adjacent cycles. Which cycles
  // these are is left to log_cycle_check. A read of fixed_entry, if the sweep has one, is made at fixed_ns.
  // known_old and known_new, if known_old < known_new, are the last old and first new offsets of an earlier sweep,
  // which this one must agree with.
  task automatic log_sweep(string name, int points, real first_ns, int fixed_entry, real fixed_ns, real known_old,
                           real known_new, output real last_old, output real first_new);
    logic [31:0] new_word;
    logic [31:0] old_word;
    bit          placed;
    bit          complete;
    int          base;
    int          index;
    int          olds;
    int          news;
    int          changes;
    int          previous;
    int          fixed_point;
    real         c_ref;
    real         h_ref;
    real         target;
    real         gap_most;
    real         old_last;
    real         d [LOG_SWEEP_MOST];
    logic [31:0] read [LOG_SWEEP_MOST];
    int          kind [LOG_SWEEP_MOST];
    int          order [LOG_SWEEP_MOST];
    string       outcome;
    last_old = 0.0;
    first_new = 0.0;
    old_last = 0.0;
    fixed_point = -1;

    log_hold(LOG_SWEEP_HELD * GROUPS * TRACKS, base);
    @(posedge core_clk);
    c_ref = $realtime;
    @(posedge hclk);
    h_ref = $realtime;
    for (int k = 0; k < points; k++) begin
      index = base + k;
      target = first_ns + k * core_period / 5.0;
      if (index % LOG_ENTRIES == fixed_entry) begin
        target = fixed_ns;
        fixed_point = k;
      end
      log_point(name, k, c_ref, h_ref, target, REG_LOG + 12'(4 * (index % LOG_ENTRIES)), placed, d[k], read[k]);
      if (!placed) begin
        points = k;
        break;
      end
    end
    log_release(name, base + points, complete);
    if (!complete) begin
      return;
    end
    // each read against the entry before and after its write, then in order of offset
    for (int k = 0; k < points; k++) begin
      index = base + k;
      new_word = {8'((index / LOG_ENTRIES) & 255), log_verdict[index % LOG_HISTORY]};
      old_word = 32'h0;
      if (index >= LOG_ENTRIES) begin
        old_word = {8'(((index - LOG_ENTRIES) / LOG_ENTRIES) & 255), log_verdict[(index - LOG_ENTRIES) % LOG_HISTORY]};
      end
      kind[k] = 2;
      if (read[k] === new_word) begin
        kind[k] = 1;
      end else if (read[k] === old_word) begin
        kind[k] = 0;
      end else begin
        outcome = index >= LOG_ENTRIES ? "previous lap" : "not yet written";
        report_error($sformatf("LOG%0d read at offset %0.3f ns (sweep %s) reads %08h, expected %08h (%s) or the new entry %08h",
                               index % LOG_ENTRIES, d[k], name, read[k], old_word, outcome, new_word));
      end
      if (known_old < known_new && ((d[k] <= known_old && kind[k] != 0) || (d[k] >= known_new && kind[k] != 1))) begin
        report_error($sformatf("LOG%0d read at offset %0.3f ns (sweep %s) reads %08h, but an earlier sweep gave the word before the write up to %0.3f ns and the new entry from %0.3f ns",
                               index % LOG_ENTRIES, d[k], name, read[k], known_old, known_new));
      end
      order[k] = k;
      for (int m = k; m > 0 && d[order[m - 1]] > d[order[m]]; m--) begin
        order[m] = order[m - 1];
        order[m - 1] = k;
      end
    end
    olds = 0;
    news = 0;
    changes = 0;
    previous = -1;
    gap_most = 0.0;
    for (int m = 0; m < points; m++) begin
      int k;
      k = order[m];
      if (m > 0 && d[k] - d[order[m - 1]] > gap_most) begin
        gap_most = d[k] - d[order[m - 1]];
      end
      // the change as later sweeps take it: the last read before the first new entry, whatever it returned
      if (kind[k] != 1 && news == 0) begin
        last_old = d[k];
      end
      if (kind[k] == 2) begin
        continue;
      end
      if (previous >= 0 && kind[k] != previous) begin
        changes++;
      end
      if (kind[k] == 0) begin
        olds++;
        old_last = d[k];
      end else begin
        if (news == 0) begin
          first_new = d[k];
        end
        news++;
      end
      previous = kind[k];
    end
    $display("NOTE sweep %s: %0d reads of LOG%0d to LOG%0d at offsets %0.3f to %0.3f ns, the word before the write up to %0.3f ns (%0d reads), the new entry from %0.3f ns (%0d reads)",
             name, points, base % LOG_ENTRIES, (base + points - 1) % LOG_ENTRIES, d[order[0]], d[order[points - 1]],
             old_last, olds, first_new, news);
    if (olds == 0 || news == 0 || changes != 1 || kind[order[0]] == 1) begin
      report_error($sformatf("sweep %s: %0d reads give the word before the write and %0d the new entry, with %0d changes in order of offset; expected one change, from the old word to the new entry",
                             name, olds, news, changes));
    end else if (first_new - old_last >= core_period) begin
      report_error($sformatf("bench schedule: sweep %s has no reads in adjacent cycles around the change (%0.3f to %0.3f ns)",
                             name, old_last, first_new));
    end
    if (gap_most >= core_period / 2.0 || last_old - d[order[0]] < 2.0 * core_period ||
        d[order[points - 1]] - first_new < 2.0 * core_period) begin
      report_error($sformatf("bench schedule: sweep %s offsets %0.3f to %0.3f ns, largest step %0.3f ns, do not surround the change at %0.3f to %0.3f ns by two cycles",
                             name, d[order[0]], d[order[points - 1]], gap_most, last_old, first_new));
    end
    if (fixed_entry >= 0) begin
      if (fixed_point < 0) begin
        report_error($sformatf("bench schedule: sweep %s does not read LOG%0d", name, fixed_entry));
      end else begin
        outcome = "neither";
        if (kind[fixed_point] != 2) begin
          outcome = kind[fixed_point] == 1 ? "the new entry" : "the word before the write";
        end
        $display("NOTE sweep %s: LOG%0d (index %0d) read at offset %0.3f ns reads %08h, %s", name, fixed_entry,
                 base + fixed_point, d[fixed_point], read[fixed_point], outcome);
      end
    end
  endtask

  // Reads of LOG_POINTER and of the entry at LOG_POINTER against the log write of that entry, one of each in every
  // slot of offsets, where slot j holds the offsets from j - 1 to j core periods and each read is aimed at the middle
  // of its slot. A register request reaches the core in the cycle a fixed number of core edges after its address
  // phase, whatever register it reads, so each slot stands for one cycle of the request, the same for both reads and
  // counted from the cycle of the log write. LOG_POINTER gives the new pointer from the slot whose request comes in
  // the cycle after the write. The entry must give the new entry from exactly one slot earlier: requested in the
  // cycle of the write, the read waits for it and returns the entry, and requested in the cycle before, it goes to the
  // SRAM first and returns the word before the write. This pins the change to the cycle in which the read goes to
  // the SRAM, where log_sweep only finds two adjacent request cycles.
  task automatic log_cycle_check(string name);
    logic [31:0] new_word;
    logic [31:0] old_word;
    logic [31:0] read [2 * LOG_SLOTS];
    bit          placed;
    bit          complete;
    bit          steady [2];
    int          base;
    int          index;
    int          slot;
    int          k;
    int          kind [2 * LOG_SLOTS];
    int          change [2];
    real         c_ref;
    real         h_ref;
    real         d [2 * LOG_SLOTS];
    string       outcomes [2];
    string       register_name [2];
    register_name = '{"LOG_POINTER", "the entry at LOG_POINTER"};

    // point k reads LOG_POINTER if k is even, else the entry, in slot LOG_SLOT_FIRST + k / 2
    log_hold(GROUPS * TRACKS, base);
    @(posedge core_clk);
    c_ref = $realtime;
    @(posedge hclk);
    h_ref = $realtime;
    for (k = 0; k < 2 * LOG_SLOTS; k++) begin
      index = base + k;
      slot = LOG_SLOT_FIRST + k / 2;
      log_point(name, k, c_ref, h_ref, (real'(slot) - 0.5) * core_period,
                k % 2 == 0 ? REG_LOG_POINTER : REG_LOG + 12'(4 * (index % LOG_ENTRIES)), placed, d[k], read[k]);
      if (!placed) begin
        log_release(name, 0, complete);
        return;
      end
      if (d[k] < (real'(slot) - 0.75) * core_period || d[k] > (real'(slot) - 0.25) * core_period) begin
        report_error($sformatf("bench schedule: sweep %s point %0d at offset %0.3f ns is off the middle of slot %0d",
                               name, k, d[k], slot));
      end
    end
    log_release(name, base + 2 * LOG_SLOTS, complete);
    if (!complete) begin
      return;
    end

    // each read against the word before and after the write
    for (k = 0; k < 2 * LOG_SLOTS; k++) begin
      index = base + k;
      if (k % 2 == 0) begin
        old_word = {8'h00, 8'((index / LOG_ENTRIES) & 255), 7'h00, 9'(index % LOG_ENTRIES)};
        new_word = {8'h00, 8'(((index + 1) / LOG_ENTRIES) & 255), 7'h00, 9'((index + 1) % LOG_ENTRIES)};
      end else begin
        new_word = {8'((index / LOG_ENTRIES) & 255), log_verdict[index % LOG_HISTORY]};
        old_word = 32'h0;
        if (index >= LOG_ENTRIES) begin
          old_word = {8'(((index - LOG_ENTRIES) / LOG_ENTRIES) & 255),
                      log_verdict[(index - LOG_ENTRIES) % LOG_HISTORY]};
        end
      end
      kind[k] = read[k] === new_word ? 1 : (read[k] === old_word ? 0 : 2);
      if (kind[k] == 2) begin
        report_error($sformatf("%s (LOG%0d) read in slot %0d at offset %0.3f ns (sweep %s) reads %08h, expected %08h before the write or %08h after it",
                               register_name[k % 2], index % LOG_ENTRIES, LOG_SLOT_FIRST + k / 2, d[k], name,
                               read[k], old_word, new_word));
      end
    end

    // the first slot with the new word, for each register
    for (int r = 0; r < 2; r++) begin
      outcomes[r] = "";
      change[r] = LOG_SLOT_LAST + 1;
      steady[r] = 1'b1;
      for (int j = 0; j < LOG_SLOTS; j++) begin
        k = 2 * j + r;
        outcomes[r] = {outcomes[r], kind[k] == 0 ? "o" : (kind[k] == 1 ? "n" : "x")};
        if (kind[k] == 1 && change[r] > LOG_SLOT_LAST) begin
          change[r] = LOG_SLOT_FIRST + j;
        end
        if (kind[k] == 2 || (kind[k] == 0 && change[r] <= LOG_SLOT_LAST)) begin
          steady[r] = 1'b0;
        end
      end
    end
    $display("NOTE sweep %s: LOG_POINTER and LOG%0d to LOG%0d in slots %0d to %0d (o the word before the write, n after it): LOG_POINTER %s, entry %s",
             name, base % LOG_ENTRIES, (base + 2 * LOG_SLOTS - 1) % LOG_ENTRIES, LOG_SLOT_FIRST, LOG_SLOT_LAST,
             outcomes[0], outcomes[1]);
    if (!steady[0] || change[0] < LOG_SLOT_FIRST + 2 || change[0] > LOG_SLOT_LAST) begin
      report_error($sformatf("bench schedule: sweep %s: LOG_POINTER reads %s in slots %0d to %0d, with no single change from the pointer before the write to the one after it in slots %0d to %0d",
                             name, outcomes[0], LOG_SLOT_FIRST, LOG_SLOT_LAST, LOG_SLOT_FIRST + 2, LOG_SLOT_LAST));
    end else if (!steady[1] || change[1] != change[0] - 1) begin
      report_error($sformatf("sweep %s: the entry at LOG_POINTER reads %s in slots %0d to %0d against LOG_POINTER's %s; a request in the cycle of the log write (slot %0d) must return the new entry and one in the cycle before (slot %0d) the word before the write",
                             name, outcomes[1], LOG_SLOT_FIRST, LOG_SLOT_LAST, outcomes[0], change[0] - 1,
                             change[0] - 2));
    end else begin
      $display("NOTE sweep %s: request in the cycle of the log write in slot %0d, the read before it returns %08h and the read in it %08h",
               name, change[1], read[2 * (change[1] - 1 - LOG_SLOT_FIRST) + 1],
               read[2 * (change[1] - LOG_SLOT_FIRST) + 1]);
    end
  endtask

  task automatic run_log_unwritten();
    real last_old;
    real first_new;
    real unused_old;
    real unused_new;
    real e2_ns;
    real e4_ns;

    // every entry of both SRAMs holds a verdict, then the core reset
    log_burst(LOG_ENTRIES);
    wait_verdicts(20000.0);
    expect_reg(REG_LOG_POINTER, 32'h0001_0000, 32'h00FF_01FF, "LOG_POINTER after 512 verdicts");
    log_core_reset();
    check_log_all("right after the core reset");

    // part of the first lap
    log_burst(6 * GROUPS * TRACKS);
    wait_verdicts(20000.0);
    check_log_all("part-way through the first lap");

    // reads of the entry at LOG_POINTER against its log write
    log_sweep("first_lap", LOG_SWEEP_POINTS, LOG_SWEEP_FIRST_NS, -1, 0.0, 0.0, 0.0, last_old, first_new);

    // the request cycles of the change, against LOG_POINTER
    log_cycle_check("cycles_first_lap");

    // Entry 511 is read once in each first wrap, at an offset between the last word before the write and the first
    // new entry of the sweep above, moved by half a core period. In the first lap its request comes in the cycle
    // of the log write that wraps LOG_POINTER: the read waits for that write and must see the wrap and return the
    // entry. In the lap after a second core reset the request comes one cycle earlier: the read goes to the SRAM
    // before the write and must return 0, not the word of the lap before the reset.
    e4_ns = (first_new + last_old + core_period) / 2.0;
    e2_ns = (first_new + last_old - core_period) / 2.0;
    log_burst(LOG_ENTRIES - 1 - LOG_SWEEP_POINTS / 2 - log_count);
    wait_verdicts(20000.0);
    log_sweep("wrap", LOG_SWEEP_POINTS, LOG_SWEEP_FIRST_NS, LOG_ENTRIES - 1, e4_ns, last_old, first_new, unused_old,
              unused_new);
    check_log_all("past the first wrap");
    log_cycle_check("cycles_second_lap");

    log_core_reset();
    log_burst(LOG_ENTRIES - 1 - LOG_SWEEP_POINTS / 2 - log_count);
    wait_verdicts(20000.0);
    log_sweep("wrap_after_reset", LOG_SWEEP_POINTS, LOG_SWEEP_FIRST_NS, LOG_ENTRIES - 1, e2_ns, last_old, first_new,
              unused_old, unused_new);
  endtask

  // end of run

  // A period of 50 ns is 6.0002 core cycles, so a few hundredths are taken as rounding.
  function automatic int delay_cycles(real delay);
    return int'($ceil(delay / core_period - 0.01));
  endfunction

  // Service has resumed from the first probe on which it and every later probe were handled normally. The figure
  // is that probe's delay from the origin, or one cycle past the last probe when none was. The dropped-header count
  // tells only how many readback probes were handled, and they are taken to be the last ones, because once the stop
  // has flushed the stream only a further stop, which CLOCK_STOPS would show, can drop a header.
  function automatic int train_resume(int n, output int handled);
    int first;
    first = tr_size[n];
    handled = 0;
    if (tr_group[n] >= 0) begin
      if (tr_counted[n] < 0) begin
        return -1;
      end
      handled = tr_counted[n];
      first = tr_size[n] - tr_counted[n];
    end else begin
      for (int k = tr_size[n] - 1; k >= 0; k--) begin
        if (tr_pid[n][k] < 0 || tr_time[n][k] < 0.0 || p_verdicts[tr_pid[n][k]] != 1 || !p_ok[tr_pid[n][k]]) begin
          break;
        end
        first = k;
        handled++;
      end
    end
    if (tr_time[n][tr_size[n] - 1] < 0.0) begin
      return -1;
    end
    if (first >= tr_size[n]) begin
      return delay_cycles(tr_time[n][tr_size[n] - 1] - tr_origin[n]) + 1;
    end
    return delay_cycles(tr_time[n][first] - tr_origin[n]);
  endfunction

  function automatic string train_name(int n);
    string name;
    name = "wr";
    if (tr_group[n] >= 0) begin
      name = $sformatf("rd%0d", tr_group[n]);
    end
    return name;
  endfunction

  function automatic void report_cases();
    int resume_max;
    resume_max = -1;
    for (int n = 0; n < case_count; n++) begin
      int    in_flight;
      int    reading;
      int    flagged;
      int    cut;
      int    early;
      int    silent;
      int    wrong;
      int    running;
      int    graded;
      int    lost;
      int    aged;
      int    running_wrong;
      int    missing;
      int    resume;
      int    handled;
      int    one;
      bit    pass;
      string probes;
      in_flight = 0;
      reading = 0;
      flagged = 0;
      cut = 0;
      early = 0;
      silent = 0;
      wrong = 0;
      running = 0;
      graded = 0;
      lost = 0;
      aged = 0;
      running_wrong = 0;
      for (int pid = 0; pid < pair_count; pid++) begin
        if (c_member[n][pid]) begin
          in_flight++;
          reading += c_reading[n][pid] ? 1 : 0;
          if (p_verdicts[pid] == 0) begin
            silent++;
          end else if (p_verdict[pid][V_LOST]) begin
            flagged += p_verdict[pid][V_REWRITE] ? 1 : 0;
            cut += p_verdict[pid][V_REPLAY] ? 0 : 1;
          end else begin
            early++;
          end
          if (p_verdicts[pid] > 0 && !p_ok[pid]) begin
            wrong++;
          end
        end
        if (c_running[n][pid]) begin
          running++;
          if (p_verdicts[pid] == 0 || !p_ok[pid]) begin
            running_wrong++;
          end else if (p_verdict[pid][V_LOST] && p_hit[pid]) begin
            lost++;
          end else if (p_verdict[pid][V_LOST]) begin
            aged++;
          end else begin
            graded++;
          end
        end
      end
      in_flight -= early;
      missing = c_restart_time[n] < 0.0 ? -1 : int'((c_restart_time[n] - c_last_edge[n]) / c_period[n]) - 1;
      resume = -1;
      probes = "";
      for (int k = 0; k < train_count; k++) begin
        if (tr_case[k] == n) begin
          one = train_resume(k, handled);
          probes = {probes, probes == "" ? "" : ",", $sformatf("%s:%0d/%0d", train_name(k), handled, tr_size[k])};
          if (one < 0) begin
            report_error($sformatf("stop case %0d: the probes after the restart were not all counted or seen", n));
            resume = RESUME_CYCLES + 1;
          end else if (one > resume) begin
            resume = one;
          end
        end
      end
      pass = silent == 0 && wrong == 0 && running_wrong == 0 && flagged == in_flight && in_flight > 0 &&
             resume >= 0 && resume <= RESUME_CYCLES;
      $display("CASE %s %0d clocks=%s mhz=%s phase=%s kind=%s hold_ns=%0d missing_edges=%0d in_flight=%0d reading=%0d flagged=%0d cut=%0d graded_before_seen=%0d running=%0d running_graded=%0d running_lost=%0d running_aged=%0d running_wrong=%0d resume_cycles=%0d bound=%0d probes=%s result=%s",
               test_name, n, c_clocks[n], c_speed[n], c_phase[n], c_kind[n], int'(c_hold[n]), missing,
               in_flight, reading, flagged, cut, early, running, graded, lost, aged, running_wrong, resume, RESUME_CYCLES,
               probes == "" ? "none" : probes, pass ? "pass" : "FAIL");
      if (in_flight == 0) begin
        report_error($sformatf("bench schedule: stop case %0d has no pair in flight", n));
      end
      if (silent > 0) begin
        report_error($sformatf("stop case %0d: %0d pairs in flight got no verdict", n, silent));
      end
      if (flagged != in_flight) begin
        report_error($sformatf("stop case %0d: %0d of %0d pairs in flight are flagged for rewrite", n, flagged,
                               in_flight));
      end
      if (wrong > 0 || running_wrong > 0) begin
        report_error($sformatf("stop case %0d: %0d verdicts in the stopped groups and %0d in the running groups are not the model's",
                               n, wrong, running_wrong));
      end
      if (resume < 0) begin
        report_error($sformatf("stop case %0d: no probes timed the restart", n));
      end else if (resume > RESUME_CYCLES) begin
        report_error($sformatf("stop case %0d: service resumes %0d cycles after the restart, more than %0d", n, resume,
                               RESUME_CYCLES));
      end
      resume_max = resume > resume_max ? resume : resume_max;
    end
    if (resume_max >= 0) begin
      $display("FIGURE resume_cycles_max %0d", resume_max);
    end
  endfunction

  task automatic final_checks();
    int graded;
    int lost;
    int replayed;
    if (log_reader_active) begin
      stop_log_reader();
    end
    for (int pid = 0; pid < pair_count; pid++) begin
      if (p_written[pid] && p_expect[pid] != EXPECT_NONE && p_verdicts[pid] != 1 &&
          !(p_optional[pid] && p_verdicts[pid] == 0)) begin
        report_error($sformatf("%s got %0d verdicts (written %0.1f, complete %0d, read %0d, read end %0.1f)",
                               pair_text(pid), p_verdicts[pid], p_write_time[pid], p_complete[pid], p_read[pid],
                               p_read_end_time[pid]));
      end
      if (p_replay_expected[pid] && !p_replay_done[pid] && !p_replay_cancelled[pid]) begin
        report_error($sformatf("%s has replay set but was not replayed", pair_text(pid)));
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (verdict_order_head[g] != verdict_order_tail[g] || replay_order_head[g] != replay_order_tail[g]) begin
        report_error($sformatf("group %0d: %0d verdicts with replay and %0d replays left unmatched", g,
                               verdict_order_tail[g] - verdict_order_head[g],
                               replay_order_tail[g] - replay_order_head[g]));
      end
    end
    if (replay_active) begin
      report_error("a replay stopped before its last word");
    end
    report_cases();
    check_counters();
    check_log(8);
    graded = 0;
    lost = 0;
    replayed = 0;
    for (int pid = 0; pid < pair_count; pid++) begin
      if (p_verdicts[pid] > 0) begin
        if (p_verdict[pid][V_LOST]) begin
          lost++;
        end else begin
          graded++;
        end
      end
      if (p_replay_done[pid]) begin
        replayed++;
      end
    end
    $display("NOTE %0d pairs offered, %0d graded, %0d lost, %0d replayed, %0d verdicts and %0d replays seen",
             pair_count, graded, lost, replayed, verdicts_seen, replays_seen);
    $display("NOTE longest register access %0d hclk cycles", access_cycles_max);
    $display("NOTE longest wait for a lost verdict: %0d cycles after ageing, %0d after a stop or reset",
             aged_lag_max, flushed_lag_max);
  endtask

  initial begin
    clear_tables();
    test_name = "workload";
    case_path = "tests/cases/pairs.memh";
    core_period = 8.333;
    hclk_period = 20.0;
    wr_period = 50.0;
    random_state = 32'h1F2E_3D4C;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_path));
    void'($value$plusargs("period_ns=%f", core_period));
    begin
      int seed;
      seed = 0;
      if ($value$plusargs("seed=%d", seed)) begin
        random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      rd_period[g] = 50.0;
      rd_phase[g] = 3.9 + 11.3 * g;
      rd_clk[g] = 1'b0;
      rd_rst_n[g] = 1'b1;
      wr_data[g] = '0;
      wr_valid[g] = 1'b0;
      wr_start[g] = '0;
    end
    if (test_name == "stop_rd") begin
      rd_period[2] = 125.0;
      rd_period[3] = 125.0;
    end
    watchdog_ns = 600000.0;

    for (int k = 0; k < CASE_BYTES; k++) begin
      case_mem[k] = 8'hEE;
    end
    $readmemh(case_path, case_mem);
    for (int r = 0; r < RECORDS; r++) begin
      logic [7:0] kind;
      kind = r < 32 ? 8'd0 : r < 80 ? 8'd1 : r < 112 ? 8'd2 : 8'd3;
      if (case_mem[r * RECORD_BYTES + 6] != kind || case_mem[r * RECORD_BYTES + 1023] != 8'h00) begin
        $display("BENCH FAIL case file %s is missing, short or of another layout at record %0d", case_path, r);
        $finish(0);
      end
    end

    fork
      clock_core();
      clock_hclk();
      clock_wr();
      clock_rd(0);
      clock_rd(1);
      clock_rd(2);
      clock_rd(3);
      watch_core_release();
      begin
        #(watchdog_ns);
        $display("MISMATCH watchdog: run %s still going at %0.0f ns", test_name, $realtime);
        $display("BENCH FAIL");
        $finish(0);
      end
    join_none

    $display("NOTE run %s, core_clk %0.3f ns, P = %0d", test_name, core_period, CHIEN_POSITIONS);
    bring_up();
    case (test_name)
      "workload": run_workload();
      "errors": run_errors();
      "headers": run_headers();
      "distance": run_distance();
      "resets": run_resets();
      "ahb": run_ahb();
      "stop_rd": run_stop_readback();
      "stop_wr": run_stop_written();
      "stop_all": run_stop_all();
      "east_hold": run_east_hold();
      "stall": run_stall();
      "slot_reuse": run_slot_reuse();
      default: report_error($sformatf("unknown run %s", test_name));
    endcase
    final_checks();
    $display("NOTE run %s ends at %0.0f ns (%0d core cycles), %0d mismatches", test_name, $realtime,
             int'($realtime / core_period), errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  end

endmodule
