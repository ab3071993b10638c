// Count log, the last 512 verdicts in two SRAMs with entry bit 0 selecting the SRAM. A log write takes its
// SRAM first. An AHB read of the same SRAM waits one cycle, and since consecutive writes alternate SRAMs,
// it always goes in the next cycle. Read data comes back two cycles after the read goes to the SRAM. An entry not
// yet written since the reset reads as 0, judged on the pointer of the cycle in which the read goes to the SRAM.
module count_log
  import rwv_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // verdict writes
  input  logic                        write_valid,
  input  logic [TOP_VERDICT_BITS-1:0] write_verdict,

  // register reads
  input  logic                        read_request,
  input  logic [8:0]                  read_entry,
  output logic                        read_valid,
  output logic [31:0]                 read_data,

  output logic [8:0]                  pointer,
  output logic [7:0]                  wrap_count
);

  localparam int BANKS = 2;

  logic [8:0]  pointer_q;
  logic [7:0]  wrap_count_q;
  logic        read_pending_q;
  logic        read_issued_q;
  logic        read_valid_q;
  logic        read_bank_q;
  logic        read_waiting;
  logic        read_conflict;
  logic        read_go;
  logic        wrapped_q;
  logic        unwritten_q;
  logic        read_unwritten;
  logic [31:0] entry_data;
  logic [31:0] bank_data [BANKS];

  assign entry_data = {wrap_count_q, write_verdict};

  // read arbitration
  assign read_waiting = read_request || read_pending_q;
  assign read_conflict = write_valid && (pointer_q[0] == read_entry[0]);
  assign read_go = read_waiting && !read_conflict;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      read_issued_q <= 1'b0;
      read_valid_q <= 1'b0;
      read_bank_q <= 1'b0;
    end else begin
      read_pending_q <= read_waiting && read_conflict;
      read_issued_q <= read_go;
      read_valid_q <= read_issued_q;
      if (read_go) begin
        read_bank_q <= read_entry[0];
      end
    end
  end

  // write pointer and wrap count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_q <= '0;
      wrap_count_q <= '0;
    end else if (write_valid) begin
      pointer_q <= pointer_q + 9'd1;
      if (pointer_q == 9'd511) begin
        wrap_count_q <= wrap_count_q + 8'd1;
      end
    end
  end

  // entries not yet written
  // The compare is taken when the read goes to the SRAM, after any write that it waited for, and held until the data
  // is taken, so that a write in the cycle after the read does not count for it.
  assign read_unwritten = !wrapped_q && (read_entry >= pointer_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrapped_q <= 1'b0;
      unwritten_q <= 1'b0;
    end else begin
      if (write_valid && pointer_q == 9'd511) begin
        wrapped_q <= 1'b1;
      end
      if (read_go) begin
        unwritten_q <= read_unwritten;
      end
    end
  end

  // log SRAMs
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = write_valid && (pointer_q[0] == 1'(b));
    assign bank_read = read_go && (read_entry[0] == 1'(b));

    sram_256x32 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (bank_write || bank_read),
      .write     (bank_write),
      .address   (bank_write ? pointer_q[8:1] : read_entry[8:1]),
      .write_data(entry_data),
      .read_data (bank_data[b])
    );
  end

  assign read_data = unwritten_q ? 32'd0 : bank_data[read_bank_q];
  assign read_valid = read_valid_q;
  assign pointer = pointer_q;
  assign wrap_count = wrap_count_q;

endmodule
