// Asynchronous active-low reset to a registered, synchronous active-high reset
module kf_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic reset_n_sync;

  kf_sync u_sync (
    .clk(clk),
    .d(reset_n),
    .q(reset_n_sync)
  );

  always_ff @(posedge clk) begin
    reset <= ~reset_n_sync;
  end

endmodule
