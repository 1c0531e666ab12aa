// One bank of one curvature column. Each cycle it takes one operation, a vote
// from the stream or a scan or clear step from the sequencer, reads the word
// for its bin, and writes the merged word (or zero) back on the next edge. The
// merged word is kept for one cycle and replaces the read data when the next
// operation hits the same bin, because that read sees the SRAM before the
// write. Scan steps also test the old word against the threshold.
module kf_vote_bank #(
  parameter int COLUMN = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               clock_on,
  input  logic               vote_valid,
  input  logic [2:0]         vote_field,
  input  logic [8:0]         vote_id,
  input  logic signed [25:0] vote_offset,
  input  logic [17:0]        vote_step,
  input  logic [2:0]         bin_shift,
  input  logic               op_valid,
  input  logic               op_scan,
  input  logic [5:0]         op_bin,
  input  logic [1:0]         threshold,
  output logic               peak,
  output logic [2:0]         peak_mask,
  output logic [26:0]        peak_ids
);

  // The column step 2k * M is built from at most two shifted copies of M,
  // taking k as the nearest power of two plus a signed power of two. That
  // holds for every local column up to 10, which covers the sizing range.
  function automatic int nearest_power(int value);
    int power;
    power = 1;
    while (2 * power <= value)
      power = 2 * power;
    if (value - power > 2 * power - value)
      power = 2 * power;
    return power;
  endfunction

  localparam int UPPER = (COLUMN == 0) ? 0 : nearest_power(COLUMN);
  localparam int LOWER = COLUMN - UPPER;
  localparam int LOWER_SIZE = (LOWER < 0) ? -LOWER : LOWER;
  localparam int UPPER_SHIFT = $clog2(UPPER) + 1;
  localparam int LOWER_SHIFT = $clog2(LOWER_SIZE) + 1;

  if ((LOWER_SIZE & (LOWER_SIZE - 1)) != 0) begin : g_column_check
    $error("local column %0d needs more than two shifted terms", COLUMN);
  end

  // Column offset d = A - 2k * M. Its low nine bits only carry into the bin.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [25:0] step;
  logic signed [25:0] offset;
  /* verilator lint_on UNUSEDSIGNAL */

  assign step = $signed({8'b0, vote_step});

  if (COLUMN == 0) begin : g_offset
    assign offset = vote_offset;
  end else if (LOWER == 0) begin : g_offset
    assign offset = vote_offset - (step <<< UPPER_SHIFT);
  end else if (LOWER > 0) begin : g_offset
    assign offset = vote_offset - (step <<< UPPER_SHIFT) - (step <<< LOWER_SHIFT);
  end else begin : g_offset
    assign offset = vote_offset - (step <<< UPPER_SHIFT) + (step <<< LOWER_SHIFT);
  end

  // Bin and range check. The range test masks the offset rather than
  // shifting it, so the shifter stays off the path to the valid bit.
  logic [16:0] coarse;
  logic [16:0] outside;
  logic        in_range;
  logic [5:0]  bin;

  assign coarse = offset[25:9];
  assign outside = 17'h1FFC0 << bin_shift;
  assign in_range = !offset[25] && (coarse & outside) == '0;
  assign bin = 6'(coarse >> bin_shift);

  // Pipeline clock
  logic gclk;

  kf_clock_gate u_gate (
    .clk(clk),
    .enable(clock_on),
    .reset(rst),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // Address stage
  logic       read_valid;
  logic       read_vote;
  logic       read_scan;
  logic [5:0] read_address;
  logic [2:0] read_field;
  logic [8:0] read_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_vote <= 1'b0;
      read_scan <= 1'b0;
    end else begin
      read_valid <= op_valid | (vote_valid & in_range);
      read_vote <= !op_valid & vote_valid & in_range;
      read_scan <= op_valid & op_scan;
    end
  end

  always_ff @(posedge gclk) begin
    read_address <= op_valid ? op_bin : bin;
    read_field <= vote_field;
    read_id <= vote_id;
  end

  // Merge stage
  logic        write_valid;
  logic        write_vote;
  logic        write_scan;
  logic        forward;
  logic [5:0]  write_address;
  logic [2:0]  write_field;
  logic [8:0]  write_id;
  logic [63:0] read_data;
  logic [63:0] merged;
  logic [59:0] forward_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_vote <= 1'b0;
      write_scan <= 1'b0;
      forward <= 1'b0;
    end else begin
      write_valid <= read_valid;
      write_vote <= read_vote;
      write_scan <= read_scan;
      forward <= read_valid & write_valid & (read_address == write_address);
    end
  end

  always_ff @(posedge gclk) begin
    write_address <= read_address;
    write_field <= read_field;
    write_id <= read_id;
  end

  kf_bank_ram u_ram (
    .clk(clk),
    .scan_en(scan_en),
    .rd_en(read_valid),
    .rd_addr(read_address),
    .rd_data(read_data),
    .wr_en(write_valid),
    .wr_addr(write_address),
    .wr_data(merged)
  );

  // Vote merge, or zero for scan and clear steps
  logic [59:0] word;
  logic [2:0]  hit;
  logic [26:0] first_ids;

  assign word = forward ? forward_word : read_data[59:0];

  always_comb begin
    merged = '0;
    for (int j = 0; j < 3; j++) begin
      logic [1:0] count;
      logic [8:0] id0;
      logic [8:0] id1;
      logic       add;

      count = word[20 * j + 18 +: 2];
      id0 = word[20 * j + 9 +: 9];
      id1 = word[20 * j +: 9];
      add = write_field[j];
      hit[j] = count != 2'd0;
      first_ids[9 * j +: 9] = id0;

      merged[20 * j + 19] = write_vote & (count[1] | (add & count[0]));
      merged[20 * j + 18] = write_vote & (add ? (count[1] | !count[0]) : count[0]);
      merged[20 * j + 9 +: 9] = {9{write_vote}} & ((add && count == 2'd0) ? write_id : id0);
      merged[20 * j +: 9] = {9{write_vote}} & ((add && count == 2'd1) ? write_id : id1);
    end
  end

  always_ff @(posedge gclk)
    forward_word <= merged[59:0];

  // Peak test on the old word
  logic [1:0] layers;
  logic       is_peak;

  assign layers = 2'(hit[0]) + 2'(hit[1]) + 2'(hit[2]);
  assign is_peak = write_scan & (|hit) & (layers >= threshold);

  always_ff @(posedge clk) begin
    if (rst)
      peak <= 1'b0;
    else
      peak <= is_peak;
  end

  always_ff @(posedge gclk) begin
    peak_mask <= hit;
    peak_ids <= first_ids;
  end

  // Bits 63:60 of a word are always written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_read;
  assign unused_read = ^read_data[63:60];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
