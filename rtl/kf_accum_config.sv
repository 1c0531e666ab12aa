// Partition copy of the voting registers on the configuration bus
module kf_accum_config #(
  parameter int COLUMNS = kf_pkg::COLUMNS
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [1:0]         part_id,
  input  logic               cfg_valid,
  input  logic               cfg_write,
  input  logic [11:0]        cfg_addr,
  input  logic [31:0]        cfg_wdata,
  output logic [31:0]        cfg_rdata,
  output logic [1:0]         thresh_inner,
  output logic [1:0]         thresh_outer,
  output logic [11:0]        bin_origin,
  output logic [2:0]         bin_shift,
  output logic [7:0]         q_step,
  output logic signed [15:0] base_step
);

  localparam logic [11:0] THRESH_ADDR = 12'h040;
  localparam logic [11:0] BIN_ORIGIN_ADDR = 12'h044;
  localparam logic [11:0] BIN_SHIFT_ADDR = 12'h048;
  localparam logic [11:0] Q_STEP_ADDR = 12'h04C;

  // Request register
  logic        request_valid_q;
  logic        request_write_q;
  logic [11:0] request_addr_q;
  logic [31:0] request_wdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid_q <= 1'b0;
      request_write_q <= 1'b0;
    end else begin
      request_valid_q <= cfg_valid;
      request_write_q <= cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    request_addr_q <= cfg_addr;
    request_wdata_q <= cfg_wdata;
  end

  // Address decode
  logic hit_thresh;
  logic hit_bin_origin;
  logic hit_bin_shift;
  logic hit_q_step;
  logic owned;
  logic write;

  assign hit_thresh = request_addr_q == THRESH_ADDR;
  assign hit_bin_origin = request_addr_q == BIN_ORIGIN_ADDR;
  assign hit_bin_shift = request_addr_q == BIN_SHIFT_ADDR;
  assign hit_q_step = request_addr_q == Q_STEP_ADDR;
  assign owned = hit_thresh | hit_bin_origin | hit_bin_shift | hit_q_step;
  assign write = request_valid_q & request_write_q & owned;

  // Registers
  logic gclk;

  kf_clock_gate u_gate (
    .clk(clk),
    .enable(write),
    .reset(rst),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      thresh_inner <= '0;
      thresh_outer <= '0;
      bin_origin <= '0;
      bin_shift <= '0;
      q_step <= '0;
    end else if (write) begin
      if (hit_thresh) begin
        thresh_inner <= request_wdata_q[1:0];
        thresh_outer <= request_wdata_q[9:8];
      end
      if (hit_bin_origin)
        bin_origin <= request_wdata_q[11:0];
      if (hit_bin_shift)
        bin_shift <= request_wdata_q[2:0];
      if (hit_q_step)
        q_step <= request_wdata_q[7:0];
    end
  end

  // Read data
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (hit_thresh)
      read_word = {22'b0, thresh_outer, 6'b0, thresh_inner};
    if (hit_bin_origin)
      read_word = {20'b0, bin_origin};
    if (hit_bin_shift)
      read_word = {29'b0, bin_shift};
    if (hit_q_step)
      read_word = {24'b0, q_step};
  end

  always_ff @(posedge clk) begin
    if (rst)
      cfg_rdata <= '0;
    else if (request_valid_q && !request_write_q)
      cfg_rdata <= read_word;
    else
      cfg_rdata <= '0;
  end

  // Base step f * Q_STEP, with the partition's base factor
  // f = 2 * COLUMNS * part_id - (4 * COLUMNS - 1). It is loaded with Q_STEP,
  // which the register file writes only while the block is idle, so the vote
  // path multiplies by a stable register and carries no part_id arithmetic.
  logic signed [6:0] base_factor;

  assign base_factor = 7'(2 * COLUMNS * int'(part_id) - (4 * COLUMNS - 1));

  always_ff @(posedge gclk) begin
    if (rst)
      base_step <= '0;
    else if (write && hit_q_step)
      base_step <= base_factor * $signed({1'b0, request_wdata_q[7:0]});
  end

  // Upper data bits have no register behind them
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_wdata;
  assign unused_wdata = ^request_wdata_q[31:12];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
