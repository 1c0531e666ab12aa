// Curvature product and base offset of one stub stream. The first stage forms
// M = Q_STEP * r and f * M from the configured base step f * Q_STEP, where f
// is the partition's base factor, as two products on the low and high five
// bits of r. The second stage adds them into the base offset
// (phi - BIN_ORIGIN) * 512 - f * M, and the banks then add 2k * M for their
// column.
module kf_vote_front #(
  parameter bit INNER = 1'b1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               stub_valid,
  input  logic [47:0]        stub_data,
  input  logic [7:0]         q_step,
  input  logic signed [15:0] base_step,
  input  logic [11:0]        bin_origin,
  output logic               active,
  output logic               vote_valid,
  output logic [2:0]         vote_field,
  output logic [8:0]         vote_id,
  output logic signed [25:0] vote_offset,
  output logic [17:0]        vote_step
);

  // Stub fields
  logic [9:0]  radius;
  logic [11:0] phi;
  logic [2:0]  layer;
  logic [8:0]  id;

  assign radius = stub_data[47:38];
  assign phi = stub_data[37:26];
  assign layer = stub_data[11:9];
  assign id = stub_data[8:0];

  // Layer field of the stream
  logic [2:0] field;

  always_comb begin
    field = '0;
    if (INNER) begin
      field[0] = layer == 3'd1;
      field[1] = layer == 3'd2;
      field[2] = layer == 3'd3;
    end else begin
      field[0] = layer == 3'd4;
      field[1] = layer == 3'd5;
      field[2] = layer == 3'd6;
    end
  end

  // Product stage
  logic               product_valid;
  logic [2:0]         product_field;
  logic [8:0]         product_id;
  logic signed [12:0] product_phi;
  logic [17:0]        product_step;
  logic signed [21:0] product_base_low;
  logic signed [21:0] product_base_high;
  logic               product_gclk;

  kf_clock_gate u_product_gate (
    .clk(clk),
    .enable(stub_valid),
    .reset(rst),
    .test_enable(scan_en),
    .gclk(product_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      product_valid <= 1'b0;
    else
      product_valid <= stub_valid & (|field);
  end

  always_ff @(posedge product_gclk) begin
    product_field <= field;
    product_id <= id;
    product_phi <= $signed({1'b0, phi}) - $signed({1'b0, bin_origin});
    product_step <= q_step * radius;
    product_base_low <= base_step * $signed({1'b0, radius[4:0]});
    product_base_high <= base_step * $signed({1'b0, radius[9:5]});
  end

  // Base stage
  logic signed [25:0] phi_term;
  logic               base_gclk;

  assign phi_term = {{4{product_phi[12]}}, product_phi, 9'b0};

  kf_clock_gate u_base_gate (
    .clk(clk),
    .enable(product_valid),
    .reset(rst),
    .test_enable(scan_en),
    .gclk(base_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      vote_valid <= 1'b0;
    else
      vote_valid <= product_valid;
  end

  always_ff @(posedge base_gclk) begin
    vote_field <= product_field;
    vote_id <= product_id;
    vote_offset <= phi_term - product_base_low - (26'(product_base_high) <<< 5);
    vote_step <= product_step;
  end

  assign active = product_valid | vote_valid;

  // Only radius, phi, layer and id vote
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_fields;
  assign unused_fields = ^stub_data[25:12];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
