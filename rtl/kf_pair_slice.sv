// One outer list entry in both banks, with its four comparators.
// The entry holds an outer peak and its projections to the four radii. For
// every inner peak it forms the residual at each radius against the bank of
// the peak's event, and then keeps the best radius at which the pair matches.
module kf_pair_slice
  import kf_pkg::*;
#(
  parameter int ENTRY = 0,
  parameter int TRACK_W = COLUMN_W + RADIUS_W + 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [1:0] write_enable,
  input  logic [PEAK_W+RADII*TRACK_W-1:0] write_data,
  input  logic [1:0] free,
  output logic [2*PEAK_W-1:0] beats,

  input  logic taken_bank,
  input  logic projected_peak,
  input  logic [COLUMN_W-1:0] projected_column,
  input  logic [RADII*TRACK_W-1:0] projected_track,
  input  logic compared_peak,
  input  logic [TOL_W-1:0] cfg_tolerance,
  input  logic [TOL_W-1:0] cfg_min_dcurv,

  output logic [TOL_W+2:0] ranked_key,
  output logic [5:0] ranked_residual
);

  localparam int ENTRY_W = PEAK_W + RADII * TRACK_W;
  localparam int PORT = ENTRY / OUTER_CAP;

  logic [ENTRY_W-1:0] stored [2];
  logic [1:0] loaded;
  logic [RADII*TRACK_W-1:0] track [2];

  // Entry in each bank
  for (genvar b = 0; b < 2; b++) begin : g_bank
    kf_pair_gated_register #(
      .WIDTH(ENTRY_W)
    ) u_entry (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .enable(write_enable[b]),
      .d(write_data),
      .q(stored[b])
    );

    assign beats[b*PEAK_W +: PEAK_W] = stored[b][PEAK_W-1:0];
    assign track[b] = stored[b][ENTRY_W-1:PEAK_W];
  end

  always_ff @(posedge clk) begin
    if (rst)
      loaded <= '0;
    else
      loaded <= (loaded & ~free) | write_enable;
  end

  // Bank of the peak under comparison
  // Every radius of every slice keeps its own copy of the bank, because one
  // register could not drive all the bank selects of the list in the cycle.
  logic projected_bank;
  logic [RADII-1:0] radius_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      projected_bank <= 1'b0;
      radius_bank <= '0;
    end else begin
      projected_bank <= taken_bank;
      radius_bank <= {RADII{taken_bank}};
    end
  end

  // Local copies of the tolerances, for the same reason
  logic [TOL_W-1:0] tolerance;
  logic [TOL_W-1:0] min_dcurv;

  always_ff @(posedge clk) begin
    tolerance <= cfg_tolerance;
    min_dcurv <= cfg_min_dcurv;
  end

  // Curvature distance
  logic [LOCAL_W-1:0] local_column;
  logic [COLUMN_W-1:0] column;
  logic [COLUMN_W-1:0] distance;
  logic usable;

  assign local_column = stored[projected_bank][PEAK_W-1 -: LOCAL_W];
  assign column = COLUMN_W'(COLUMNS * PORT) + COLUMN_W'(local_column);
  assign distance = projected_column > column ? projected_column - column : column - projected_column;
  assign usable = loaded[projected_bank] & ({{TOL_W{1'b0}}, distance} >= {{COLUMN_W{1'b0}}, min_dcurv});

  // Residuals at the four radii
  // The residual is the difference with its eight fraction bits dropped,
  // which is the arithmetic shift of the rule.
  localparam int RESIDUAL_W = TRACK_W - 7;

  logic [RADII*RESIDUAL_W-1:0] residual;

  for (genvar j = 0; j < RADII; j++) begin : g_residual
    logic signed [TRACK_W-1:0] inner;
    logic signed [TRACK_W-1:0] outer;
    // verilator lint_off UNUSEDSIGNAL
    logic signed [TRACK_W:0] difference;
    // verilator lint_on UNUSEDSIGNAL

    assign inner = $signed(projected_track[j*TRACK_W +: TRACK_W]);
    assign outer = $signed(track[radius_bank[j]][j*TRACK_W +: TRACK_W]);
    assign difference = inner - outer;
    assign residual[j*RESIDUAL_W +: RESIDUAL_W] = difference[TRACK_W:8];
  end

  logic compared_usable;
  logic [RADII*RESIDUAL_W-1:0] compared_residual;

  kf_pair_gated_register #(
    .WIDTH(1 + RADII * RESIDUAL_W)
  ) u_compared (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(projected_peak),
    .d({usable, residual}),
    .q({compared_usable, compared_residual})
  );

  // Match and best radius
  logic [RADII*(TOL_W+1)-1:0] radius_keys;
  logic [6*RADII-1:0] residual_low;

  for (genvar j = 0; j < RADII; j++) begin : g_match
    logic [RESIDUAL_W-1:0] wide;
    logic fits;
    logic signed [5:0] value;
    // Only the signs of the margins and five bits of the magnitude are used
    // verilator lint_off UNUSEDSIGNAL
    logic signed [6:0] low_margin;
    logic signed [6:0] high_margin;
    logic [5:0] magnitude;
    // verilator lint_on UNUSEDSIGNAL
    logic match;

    // A residual outside six bits can never be within tolerance
    assign wide = compared_residual[j*RESIDUAL_W +: RESIDUAL_W];
    assign fits = (&wide[RESIDUAL_W-1:5]) | ~(|wide[RESIDUAL_W-1:5]);
    assign value = $signed(wide[5:0]);
    assign residual_low[6*j +: 6] = wide[5:0];
    assign low_margin = 7'(value) + $signed({2'b00, tolerance});
    assign high_margin = $signed({2'b00, tolerance}) - 7'(value);
    assign magnitude = value[5] ? 6'(-value) : 6'(value);
    assign match = compared_usable & fits & ~low_margin[6] & ~high_margin[6];
    // A miss takes the all-ones key, so that no stale or unknown residual
    // of an empty entry can take part in the comparisons.
    assign radius_keys[j*(TOL_W+1) +: TOL_W+1] = match ? {1'b0, magnitude[TOL_W-1:0]} : '1;
  end

  logic [TOL_W:0] radius_key;
  logic [5:0] radius_residual;
  logic [1:0] radius_index;

  kf_pair_select #(
    .COUNT(RADII),
    .KEY_W(TOL_W + 1),
    .DATA_W(6)
  ) u_radius (
    .keys(radius_keys),
    .data(residual_low),
    .best_key(radius_key),
    .best_data(radius_residual),
    .best_index(radius_index)
  );

  // Key for the list-wide select: miss flag, magnitude, radius
  kf_pair_gated_register #(
    .WIDTH(TOL_W + 9)
  ) u_ranked (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(compared_peak),
    .d({radius_key, radius_index, radius_residual}),
    .q({ranked_key, ranked_residual})
  );

endmodule
