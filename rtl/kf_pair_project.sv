// Projection of a peak to the four kink radii, in 1/256 bin
module kf_pair_project
  import kf_pkg::*;
#(
  parameter int TRACK_W = COLUMN_W + RADIUS_W + 2
) (
  input  logic [COLUMN_W-1:0] column,
  input  logic [BIN_W-1:0] bin,
  input  logic [RADII*RADIUS_W-1:0] radius,
  output logic [RADII*TRACK_W-1:0] track
);

  localparam int FACTOR_W = COLUMN_W + 2;
  localparam int PRODUCT_W = FACTOR_W + RADIUS_W + 1;

  logic signed [FACTOR_W-1:0] factor;
  logic signed [TRACK_W-1:0] base;

  // Curvature factor 2c - (4 * COLUMNS - 1), odd and symmetric about zero
  assign factor = $signed({1'b0, column, 1'b0}) - $signed(FACTOR_W'(ALL_COLUMNS - 1));

  assign base = $signed(TRACK_W'({bin, 8'b0}));

  for (genvar j = 0; j < RADII; j++) begin : g_radius
    logic signed [RADIUS_W:0] scale;
    // The product never needs its top bit, since |factor| < 4 * COLUMNS
    // verilator lint_off UNUSEDSIGNAL
    logic signed [PRODUCT_W-1:0] product;
    // verilator lint_on UNUSEDSIGNAL

    assign scale = $signed({1'b0, radius[j*RADIUS_W +: RADIUS_W]});
    assign product = factor * scale;
    assign track[j*TRACK_W +: TRACK_W] = base + TRACK_W'(product);
  end

endmodule
