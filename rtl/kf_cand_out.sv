// Candidate output registers beside the east pins
module kf_cand_out (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      in_valid,
  input  logic [kf_pkg::CAND_W-1:0] in_data,
  input  logic                      in_last,
  output logic                      cand_valid,
  output logic [kf_pkg::CAND_W-1:0] cand_data,
  output logic                      cand_last,
  output logic                      counted_last,
  output logic                      busy
);

  // The counter and the idle logic read copies of the port flops, so that
  // the flops at the pins drive only their pins
  logic counted_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      cand_valid <= 1'b0;
      cand_last <= 1'b0;
      counted_valid <= 1'b0;
      counted_last <= 1'b0;
    end else begin
      cand_valid <= in_valid;
      cand_last <= in_last;
      counted_valid <= in_valid;
      counted_last <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    cand_data <= in_data;
  end

  assign busy = counted_valid | counted_last;

endmodule
