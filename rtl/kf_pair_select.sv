// Smallest of COUNT keys, ties to the lower index
module kf_pair_select #(
  parameter int COUNT = 4,
  parameter int KEY_W = 6,
  parameter int DATA_W = 1
) (
  input  logic [COUNT*KEY_W-1:0] keys,
  input  logic [COUNT*DATA_W-1:0] data,
  output logic [KEY_W-1:0] best_key,
  output logic [DATA_W-1:0] best_data,
  output logic [$clog2(COUNT)-1:0] best_index
);

  localparam int INDEX_W = $clog2(COUNT);

  // Every pair is compared at once and the winner is picked by a one-hot
  // AND-OR, which is shallower than a tree of two-way stages. A key wins when
  // it is below every key to its left and not above any key to its right.
  logic [COUNT-1:0] below [COUNT];
  logic [COUNT-1:0] wins;

  always_comb begin
    for (int k = 0; k < COUNT; k++) begin
      for (int i = 0; i < COUNT; i++)
        below[k][i] = 1'b1;
    end

    for (int k = 1; k < COUNT; k++) begin
      for (int i = 0; i < k; i++) begin
        below[k][i] = keys[k*KEY_W +: KEY_W] < keys[i*KEY_W +: KEY_W];
        below[i][k] = ~below[k][i];
      end
    end

    for (int k = 0; k < COUNT; k++)
      wins[k] = &below[k];
  end

  always_comb begin
    best_key = '0;
    best_data = '0;
    best_index = '0;
    for (int k = 0; k < COUNT; k++) begin
      best_key = best_key | (keys[k*KEY_W +: KEY_W] & {KEY_W{wins[k]}});
      best_data = best_data | (data[k*DATA_W +: DATA_W] & {DATA_W{wins[k]}});
      best_index = best_index | (INDEX_W'(k) & {INDEX_W{wins[k]}});
    end
  end

endmodule
