// Four-state check of the verifier's outputs from reset through a short burst of traffic
`timescale 1ns/1ps
module xprop_tb;

  localparam int GROUPS = 4;
  localparam int PAIR_BYTES = 480;
  localparam int CHAINS = 14;
  localparam int REPORT_LIMIT = 20;

  // clocks at their functional periods
  logic core_clk = 1'b0;
  logic wr_clk = 1'b0;
  logic hclk = 1'b0;
  logic [GROUPS-1:0] rd_clk = '0;

  always #4.1665 core_clk = ~core_clk;
  always #25 wr_clk = ~wr_clk;
  always #10 hclk = ~hclk;

  for (genvar g = 0; g < GROUPS; g++) begin : g_rd_clk
    initial begin
      #(3.0 + 7.0 * g);
      forever #25 rd_clk[g] = ~rd_clk[g];
    end
  end

  // resets, all asserted from time zero
  logic core_rst_n = 1'b0;
  logic wr_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [GROUPS-1:0] rd_rst_n = '0;

  // stimulus
  // Icarus takes a variable index only as a part-select, so each group has a slice of a flat vector
  logic [GROUPS*64-1:0] rd_data = '0;
  logic [GROUPS*8-1:0] rd_valid = '0;
  logic [GROUPS*8-1:0] rd_start = '0;
  logic [GROUPS*64-1:0] wr_data = '0;
  logic [GROUPS-1:0] wr_valid = '0;
  logic [GROUPS*8-1:0] wr_start = '0;
  logic verdict_ready = 1'b1;
  logic replay_ready = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;

  // outputs
  wire verdict_valid;
  wire [23:0] verdict_data;
  wire replay_valid;
  wire replay_last;
  wire [63:0] replay_data;
  wire [12:0] replay_id;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire [CHAINS-1:0] scan_out;
  wire hready = hreadyout;

  verifier dut (
    .rd_clk0(rd_clk[0]), .rd_rst_n0(rd_rst_n[0]), .rd_data0(rd_data[0 +: 64]), .rd_valid0(rd_valid[0 +: 8]), .rd_start0(rd_start[0 +: 8]),
    .rd_clk1(rd_clk[1]), .rd_rst_n1(rd_rst_n[1]), .rd_data1(rd_data[64 +: 64]), .rd_valid1(rd_valid[8 +: 8]), .rd_start1(rd_start[8 +: 8]),
    .rd_clk2(rd_clk[2]), .rd_rst_n2(rd_rst_n[2]), .rd_data2(rd_data[128 +: 64]), .rd_valid2(rd_valid[16 +: 8]), .rd_start2(rd_start[16 +: 8]),
    .rd_clk3(rd_clk[3]), .rd_rst_n3(rd_rst_n[3]), .rd_data3(rd_data[192 +: 64]), .rd_valid3(rd_valid[24 +: 8]), .rd_start3(rd_start[24 +: 8]),
    .wr_clk(wr_clk), .wr_rst_n(wr_rst_n),
    .wr_data0(wr_data[0 +: 64]), .wr_valid0(wr_valid[0]), .wr_start0(wr_start[0 +: 8]),
    .wr_data1(wr_data[64 +: 64]), .wr_valid1(wr_valid[1]), .wr_start1(wr_start[8 +: 8]),
    .wr_data2(wr_data[128 +: 64]), .wr_valid2(wr_valid[2]), .wr_start2(wr_start[16 +: 8]),
    .wr_data3(wr_data[192 +: 64]), .wr_valid3(wr_valid[3]), .wr_start3(wr_start[24 +: 8]),
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .verdict_valid(verdict_valid), .verdict_ready(verdict_ready), .verdict_data(verdict_data),
    .replay_valid(replay_valid), .replay_ready(replay_ready), .replay_last(replay_last),
    .replay_data(replay_data), .replay_id(replay_id),
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hsize(hsize), .hwdata(hwdata), .hready(hready), .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // violation log
  int errors = 0;
  int checks = 0;
  int verdicts = 0;
  int replay_words = 0;
  int replay_pairs = 0;
  int reads = 0;
  logic reset_acted = 1'b0;

  task automatic unknown(input string name, input logic [63:0] value);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("XPROP ERROR %0t %s = %h", $realtime, name, value);
    end
  endtask

  // control outputs on every edge once reset has acted, data outputs while their valid is high
  always @(negedge core_clk) begin
    if (reset_acted) begin
      checks++;
      if ($isunknown(verdict_valid)) unknown("verdict_valid", 64'(verdict_valid));
      if ($isunknown(replay_valid)) unknown("replay_valid", 64'(replay_valid));
      if ($isunknown(replay_last)) unknown("replay_last", 64'(replay_last));
      if ($isunknown(scan_out)) unknown("scan_out", 64'(scan_out));
      if (verdict_valid === 1'b1 && $isunknown(verdict_data)) unknown("verdict_data", 64'(verdict_data));
      if (replay_valid === 1'b1 && $isunknown(replay_data)) unknown("replay_data", replay_data);
      if (replay_valid === 1'b1 && $isunknown(replay_id)) unknown("replay_id", 64'(replay_id));
    end
  end

  always @(negedge hclk) begin
    if (reset_acted) begin
      checks++;
      if ($isunknown(hreadyout)) unknown("hreadyout", 64'(hreadyout));
      if ($isunknown(hresp)) unknown("hresp", 64'(hresp));
    end
  end

  // east traffic
  always @(posedge core_clk) begin
    if (verdict_valid === 1'b1 && verdict_ready) begin
      verdicts++;
      $display("XPROP VERDICT %0t %h", $realtime, verdict_data);
    end
    if (replay_valid === 1'b1 && replay_ready) begin
      replay_words++;
      if (replay_last === 1'b1) begin
        replay_pairs++;
        $display("XPROP REPLAY %0t id %h", $realtime, replay_id);
      end
    end
  end

  // AHB-Lite master, one 32-bit transfer at a time
  task automatic ahb(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'd2;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'h0;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    if ($isunknown(hresp)) unknown("hresp", 64'(hresp));
    if (!write) begin
      reads++;
      checks++;
      if ($isunknown(hrdata)) unknown($sformatf("hrdata at 0x%03h", address), 64'(hrdata));
      $display("XPROP READ 0x%03h = %h", address, hrdata);
    end
  endtask

  // one pair on every track of a group, all-zero codewords with one correctable error in the readback of track 0
  function automatic logic [7:0] tag_of(input int group, input int track);
    return 8'(16 * group + track + 1);
  endfunction

  task automatic write_pairs(input int group);
    @(negedge wr_clk);
    wr_valid[group] = 1'b1;
    wr_start[8*group +: 8] = 8'hFF;
    for (int t = 0; t < 8; t++) wr_data[64*group + 8*t +: 8] = tag_of(group, t);
    for (int b = 0; b < PAIR_BYTES; b++) begin
      @(negedge wr_clk);
      wr_start[8*group +: 8] = 8'h00;
      wr_data[64*group +: 64] = '0;
    end
    @(negedge wr_clk);
    wr_valid[group] = 1'b0;
  endtask

  task automatic rd_negedge(input int group);
    case (group)
      0: @(negedge rd_clk[0]);
      1: @(negedge rd_clk[1]);
      2: @(negedge rd_clk[2]);
      default: @(negedge rd_clk[3]);
    endcase
  endtask

  task automatic read_pairs(input int group);
    rd_negedge(group);
    rd_valid[8*group +: 8] = 8'hFF;
    rd_start[8*group +: 8] = 8'hFF;
    for (int t = 0; t < 8; t++) rd_data[64*group + 8*t +: 8] = tag_of(group, t);
    for (int b = 0; b < PAIR_BYTES; b++) begin
      rd_negedge(group);
      rd_start[8*group +: 8] = 8'h00;
      rd_data[64*group +: 64] = '0;
      if (b == 10) rd_data[64*group +: 8] = 8'h10;
    end
    rd_negedge(group);
    rd_valid[8*group +: 8] = 8'h00;
  endtask

  // sequence
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #200;
    reset_acted = 1'b1;

    // release each reset just after a rising edge of its own clock
    #800;
    core_rst_n = 1'b1;
    @(posedge wr_clk);
    #1 wr_rst_n = 1'b1;
    @(posedge hclk);
    #1 hresetn = 1'b1;
    @(posedge rd_clk[0]);
    #1 rd_rst_n[0] = 1'b1;
    @(posedge rd_clk[1]);
    #1 rd_rst_n[1] = 1'b1;
    @(posedge rd_clk[2]);
    #1 rd_rst_n[2] = 1'b1;
    @(posedge rd_clk[3]);
    #1 rd_rst_n[3] = 1'b1;
    repeat (20) @(posedge hclk);

    // count log entries 0, 1 and 511 before any verdict is logged, whose read data must be known
    ahb(1'b0, 12'h800, 32'h0);
    ahb(1'b0, 12'h804, 32'h0);
    ahb(1'b0, 12'hFFC, 32'h0);

    // registers: identification, then threshold 0 on tracks 0 and 1 of group 0 so that they replay
    ahb(1'b0, 12'h000, 32'h0);
    ahb(1'b1, 12'h200, 32'h0);
    ahb(1'b1, 12'h204, 32'h0);
    ahb(1'b0, 12'h200, 32'h0);

    // groups 0 and 1: written copies, then their readback
    fork
      write_pairs(0);
      write_pairs(1);
    join
    repeat (4) @(posedge wr_clk);
    fork
      read_pairs(0);
      read_pairs(1);
    join

    // verdicts and replays drain
    wait (verdicts >= 16 && replay_pairs >= 2);
    repeat (200) @(posedge core_clk);

    ahb(1'b0, 12'h008, 32'h0);
    ahb(1'b0, 12'h100, 32'h0);
    ahb(1'b0, 12'h104, 32'h0);

    // count log after the 16 verdicts: entry 15 is written, entry 16 is not
    ahb(1'b0, 12'h83C, 32'h0);
    ahb(1'b0, 12'h840, 32'h0);
    finish_run();
  end

  // A stuck handshake or a missing verdict ends the run as a failure.
  initial begin
    #150000;
    $display("XPROP ERROR %0t timed out with %0d verdicts and %0d replays", $realtime, verdicts, replay_pairs);
    errors++;
    finish_run();
  end

  task automatic finish_run();
    $display("XPROP SUMMARY errors %0d checks %0d verdicts %0d replay_words %0d replays %0d reads %0d",
             errors, checks, verdicts, replay_words, replay_pairs, reads);
    $finish;
  endtask

endmodule
