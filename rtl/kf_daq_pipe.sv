// Readout bus pass-through, two stages without reset
module kf_daq_pipe #(
  parameter int WIDTH = 272
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] daq_in,
  output logic [WIDTH-1:0] daq_out
);

  // The bus belongs to the readout block and must keep moving while our core
  // is in reset, so neither stage has a reset.
  logic [WIDTH-1:0] west_stage;

  always_ff @(posedge clk) begin
    west_stage <= daq_in;
    daq_out <= west_stage;
  end

endmodule
