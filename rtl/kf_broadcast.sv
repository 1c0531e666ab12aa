// Drains the two stub buffers into the partitions. Each stream pops one entry
// a cycle until both heads hold an event's end, then both ends leave together
// as bc_last. Nothing is sent for 64 cycles after each bc_last, while the
// banks scan, nor while any partition reports accum_busy. A first register
// stage stands beside the buffers; the second is kept once per partition so
// that each copy can sit at its partition's north edge, and only wire lies
// between the two.
module kf_broadcast (
  input  logic                       clk,
  input  logic                       reset,

  input  logic                       inner_head_valid,
  input  logic                       inner_head_last,
  input  logic                       inner_head_stub,
  input  logic [kf_pkg::STUB_W-1:0]  inner_head_data,
  input  logic [kf_pkg::EVENT_W-1:0] inner_head_tag,
  input  logic                       outer_head_valid,
  input  logic                       outer_head_last,
  input  logic                       outer_head_stub,
  input  logic [kf_pkg::STUB_W-1:0]  outer_head_data,
  output logic                       inner_pop,
  output logic                       outer_pop,

  input  logic [kf_pkg::PARTS-1:0]   accum_busy,

  output logic [kf_pkg::PARTS-1:0]   bc_inner_valid,
  output logic [kf_pkg::STUB_W-1:0]  bc_inner_data [kf_pkg::PARTS],
  output logic [kf_pkg::PARTS-1:0]   bc_outer_valid,
  output logic [kf_pkg::STUB_W-1:0]  bc_outer_data [kf_pkg::PARTS],
  output logic [kf_pkg::PARTS-1:0]   bc_last,
  output logic [kf_pkg::EVENT_W-1:0] bc_event [kf_pkg::PARTS],

  output logic                       busy
);

  localparam int SCAN_CYCLES = kf_pkg::BINS;
  localparam int HOLD_W = $clog2(SCAN_CYCLES + 1);

  logic                              hold;
  logic [HOLD_W-1:0]                 hold_count;
  logic                              both_last;
  logic                              send_last;

  // Hold rules
  // The hold flag is registered from the next count and from accum_busy, so
  // the pops start from a flop.
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count <= '0;
      hold <= 1'b0;
    end else begin
      if (send_last)
        hold_count <= HOLD_W'(SCAN_CYCLES);
      else if (hold_count != '0)
        hold_count <= hold_count - 1'b1;
      hold <= send_last | (hold_count > HOLD_W'(1)) | (|accum_busy);
    end
  end

  // Pops
  assign both_last = inner_head_valid & inner_head_last & outer_head_valid & outer_head_last;
  assign inner_pop = ~hold & inner_head_valid & (~inner_head_last | both_last);
  assign outer_pop = ~hold & outer_head_valid & (~outer_head_last | both_last);
  assign send_last = ~hold & both_last;

  // First stage, beside the buffers
  logic                       west_inner_valid;
  logic                       west_outer_valid;
  logic                       west_last;
  logic [kf_pkg::STUB_W-1:0]  west_inner_data;
  logic [kf_pkg::STUB_W-1:0]  west_outer_data;
  logic [kf_pkg::EVENT_W-1:0] west_event;

  always_ff @(posedge clk) begin
    if (reset) begin
      west_inner_valid <= 1'b0;
      west_outer_valid <= 1'b0;
      west_last <= 1'b0;
    end else begin
      west_inner_valid <= inner_pop & inner_head_stub;
      west_outer_valid <= outer_pop & outer_head_stub;
      west_last <= send_last;
    end
  end

  always_ff @(posedge clk) begin
    west_inner_data <= inner_head_data;
    west_outer_data <= outer_head_data;
    west_event <= inner_head_tag;
  end

  // Partition copies
  for (genvar p = 0; p < kf_pkg::PARTS; p++) begin : gen_copy
    always_ff @(posedge clk) begin
      if (reset) begin
        bc_inner_valid[p] <= 1'b0;
        bc_outer_valid[p] <= 1'b0;
        bc_last[p] <= 1'b0;
      end else begin
        bc_inner_valid[p] <= west_inner_valid;
        bc_outer_valid[p] <= west_outer_valid;
        bc_last[p] <= west_last;
      end
    end

    always_ff @(posedge clk) begin
      bc_inner_data[p] <= west_inner_data;
      bc_outer_data[p] <= west_outer_data;
      bc_event[p] <= west_event;
    end
  end

  assign busy = west_inner_valid | west_outer_valid | west_last
              | bc_inner_valid[0] | bc_outer_valid[0] | bc_last[0] | (hold_count != '0);

endmodule
