// Register group behind its own clock gate
module kf_pair_gated_register #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gate_reset;
  logic gated_clk;

  assign gate_reset = RESET & rst;

  kf_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .reset(gate_reset),
    .test_enable(scan_en),
    .gclk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (gate_reset)
      q <= '0;
    else
      q <= d;
  end

endmodule
