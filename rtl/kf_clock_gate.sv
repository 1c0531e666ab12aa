// Clock gate with test enable; the synchronous reset opens the gate so that
// every gated flop sees its reset edge.
module kf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gclk
);

  logic open;

  assign open = enable | reset;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(open),
    .SE(test_enable),
    .GCLK(gclk)
  );

endmodule
