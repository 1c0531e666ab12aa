// Behavioural model of the kit's clock gate, for simulation outside sign-off
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_latched;

  always_latch begin
    if (!CLK)
      open_latched = ENA | SE;
  end

  assign GCLK = CLK & open_latched;

endmodule
