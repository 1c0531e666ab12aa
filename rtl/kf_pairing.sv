// Pairing partition. Outer peaks load into a double-buffered list of 32
// entries and are projected to the four kink radii as they load. Once an
// event's list is complete, its inner peaks are taken one a cycle, compared
// with every entry at every radius, and the best match leaves as a candidate.
// An end-of-event token follows the event's last inner peak through the same
// pipeline, leaves as cand_last and then frees the event's bank.
module kf_pairing
  import kf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic [PARTS-1:0] peak_outer_valid,
  output logic [PARTS-1:0] peak_outer_ready,
  input  logic [PARTS-1:0] peak_outer_done,
  input  logic [PARTS*PEAK_W-1:0] peak_outer_data,

  input  logic [PARTS-1:0] peak_inner_valid,
  output logic [PARTS-1:0] peak_inner_ready,
  input  logic [PARTS-1:0] peak_inner_done,
  input  logic [PARTS*PEAK_W-1:0] peak_inner_data,

  input  logic [RADII*RADIUS_W-1:0] cfg_radius,
  input  logic [TOL_W-1:0] cfg_tolerance,
  input  logic [TOL_W-1:0] cfg_min_dcurv,

  output logic cand_valid,
  output logic [CAND_W-1:0] cand_data,
  output logic cand_last,
  output logic pairing_empty
);

  localparam int TRACK_W = COLUMN_W + RADIUS_W + 2;
  localparam int ENTRIES = PARTS * OUTER_CAP;
  localparam int SLOT_W = $clog2(OUTER_CAP);
  localparam int PORT_W = $clog2(PARTS);
  localparam int ENTRY_W = PEAK_W + RADII * TRACK_W;
  localparam int INNER_W = COLUMN_W + BIN_W + 3 + 3 * ID_W;
  localparam int KEY_W = TOL_W + 3;
  localparam int LAYOUT_W = EVENT_W + 2 * COLUMN_W + 2 * BIN_W + 2 + 6 + 6 + 6 * ID_W;

  if (LAYOUT_W != CAND_W) begin : g_layout_check
    $error("candidate fields do not fill cand_data at this COLUMNS");
  end

  // Scan chains are stitched into the netlist after placement
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] scan_unused;
  assign scan_unused = scan_in;
  // verilator lint_on UNUSEDSIGNAL

  // Configuration
  // The register file changes these only while the block is idle. They are
  // registered here so that every path from them starts at a local flop.
  logic [RADII*RADIUS_W-1:0] radius;

  always_ff @(posedge clk) begin
    radius <= cfg_radius;
  end

  // Outer ports
  logic [1:0] free;
  logic [1:0] outer_finished_next [PARTS];
  logic [PARTS-1:0] outer_busy;
  logic [PARTS-1:0] write_valid;
  logic [PARTS-1:0] write_bank;
  logic [SLOT_W-1:0] write_slot [PARTS];
  logic [ENTRY_W-1:0] write_data [PARTS];
  // Only port 0 supplies the event tag
  // verilator lint_off UNUSEDSIGNAL
  logic [PARTS-1:0] tag_valid;
  logic [PARTS-1:0] tag_bank;
  logic [EVENT_W-1:0] tag_value [PARTS];
  // verilator lint_on UNUSEDSIGNAL

  for (genvar p = 0; p < PARTS; p++) begin : g_outer
    kf_pair_outer_port #(
      .PORT(p),
      .TRACK_W(TRACK_W)
    ) u_port (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .peak_valid(peak_outer_valid[p]),
      .peak_ready(peak_outer_ready[p]),
      .peak_done(peak_outer_done[p]),
      .peak_data(peak_outer_data[p*PEAK_W +: PEAK_W]),
      .radius(radius),
      .free(free),
      .finished_next(outer_finished_next[p]),
      .busy(outer_busy[p]),
      .write_valid(write_valid[p]),
      .write_bank(write_bank[p]),
      .write_slot(write_slot[p]),
      .write_data(write_data[p]),
      .tag_valid(tag_valid[p]),
      .tag_bank(tag_bank[p]),
      .tag(tag_value[p])
    );
  end

  // Bank state
  logic [1:0] complete_next;

  always_comb begin
    complete_next = 2'b11;
    for (int p = 0; p < PARTS; p++)
      complete_next = complete_next & outer_finished_next[p];
  end

  // Event tag, taken from the done beat of outer port 0
  logic [EVENT_W-1:0] tag [2];

  always_ff @(posedge clk) begin
    if (tag_valid[0])
      tag[tag_bank[0]] <= tag_value[0];
  end

  // Inner ports
  logic inner_bank;
  logic inner_bank_next;
  logic event_end;
  logic [PARTS-1:0] pop;
  logic [PARTS-1:0] head_valid;
  logic [PARTS-1:0] head_done;
  logic [PEAK_W-1:0] head_data [PARTS];
  logic [PARTS-1:0] inner_closed;
  logic [PARTS-1:0] inner_empty;

  assign inner_bank_next = inner_bank ^ event_end;

  for (genvar p = 0; p < PARTS; p++) begin : g_inner
    kf_pair_inner_port u_port (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .peak_valid(peak_inner_valid[p]),
      .peak_ready(peak_inner_ready[p]),
      .peak_done(peak_inner_done[p]),
      .peak_data(peak_inner_data[p*PEAK_W +: PEAK_W]),
      .list_complete_next(complete_next[inner_bank_next]),
      .event_end(event_end),
      .pop(pop[p]),
      .head_valid(head_valid[p]),
      .head_done(head_done[p]),
      .head_data(head_data[p]),
      .closed(inner_closed[p]),
      .empty(inner_empty[p])
    );
  end

  // Arbiter
  // Peaks go ahead of done beats, and the lowest port goes first. A done beat
  // only ends its port's part of the event, so taking it early would leave a
  // bubble in front of a waiting peak.
  logic pick_valid;
  logic pick_done;
  logic [PORT_W-1:0] pick_port;
  logic [INNER_W-1:0] pick_data;
  logic others_ended;
  logic take_peak;

  always_comb begin
    pick_valid = 1'b0;
    pick_port = '0;
    for (int p = PARTS - 1; p >= 0; p--) begin
      if (head_valid[p] && head_done[p]) begin
        pick_valid = 1'b1;
        pick_port = PORT_W'(p);
      end
    end
    for (int p = PARTS - 1; p >= 0; p--) begin
      if (head_valid[p] && !head_done[p]) begin
        pick_valid = 1'b1;
        pick_port = PORT_W'(p);
      end
    end

    others_ended = 1'b1;
    for (int p = 0; p < PARTS; p++) begin
      if (pick_port != PORT_W'(p) && !(inner_closed[p] && inner_empty[p]))
        others_ended = 1'b0;
    end
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_pop
    assign pop[p] = pick_valid && pick_port == PORT_W'(p);
  end

  assign pick_done = head_done[pick_port];
  assign pick_data = {COLUMN_W'(COLUMNS) * COLUMN_W'(pick_port) + COLUMN_W'(head_data[pick_port][PEAK_W-1 -: LOCAL_W]),
                      head_data[pick_port][35:0]};

  // The done beat of the last inner port to finish becomes the token
  assign event_end = pick_valid & pick_done & others_ended;
  assign take_peak = pick_valid & ~pick_done;

  // Pipeline control
  logic taken_peak;
  logic taken_token;
  logic taken_bank;
  logic projected_peak;
  logic projected_token;
  logic projected_bank;
  logic compared_peak;
  logic compared_token;
  logic compared_bank;
  logic ranked_peak;
  logic ranked_token;
  logic ranked_bank;
  logic grouped_peak;
  logic grouped_token;
  logic grouped_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      inner_bank <= 1'b0;
      {taken_peak, taken_token, taken_bank} <= '0;
      {projected_peak, projected_token, projected_bank} <= '0;
      {compared_peak, compared_token, compared_bank} <= '0;
      {ranked_peak, ranked_token, ranked_bank} <= '0;
      {grouped_peak, grouped_token, grouped_bank} <= '0;
    end else begin
      inner_bank <= inner_bank_next;
      {taken_peak, taken_token, taken_bank} <= {take_peak, event_end, inner_bank};
      {projected_peak, projected_token, projected_bank} <= {taken_peak, taken_token, taken_bank};
      {compared_peak, compared_token, compared_bank} <= {projected_peak, projected_token, projected_bank};
      {ranked_peak, ranked_token, ranked_bank} <= {compared_peak, compared_token, compared_bank};
      {grouped_peak, grouped_token, grouped_bank} <= {ranked_peak, ranked_token, ranked_bank};
    end
  end

  assign free[0] = grouped_token & ~grouped_bank;
  assign free[1] = grouped_token & grouped_bank;

  // Taken inner peak
  logic [INNER_W-1:0] taken_data;

  kf_pair_gated_register #(
    .WIDTH(INNER_W)
  ) u_taken (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(take_peak),
    .d(pick_data),
    .q(taken_data)
  );

  // Inner projection
  // Each port group of the list gets its own copy of the projections, which
  // keeps the broadcast to the 128 comparators within the cycle.
  logic [RADII*TRACK_W-1:0] taken_track;
  logic [RADII*TRACK_W-1:0] projected_track [PARTS];
  logic [INNER_W-1:0] projected_data;

  kf_pair_project #(
    .TRACK_W(TRACK_W)
  ) u_project (
    .column(taken_data[INNER_W-1 -: COLUMN_W]),
    .bin(taken_data[35:30]),
    .radius(radius),
    .track(taken_track)
  );

  kf_pair_gated_register #(
    .WIDTH(INNER_W)
  ) u_projected (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(taken_peak),
    .d(taken_data),
    .q(projected_data)
  );

  for (genvar g = 0; g < PARTS; g++) begin : g_track
    kf_pair_gated_register #(
      .WIDTH(RADII * TRACK_W)
    ) u_track (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .enable(taken_peak),
      .d(taken_track),
      .q(projected_track[g])
    );
  end

  // Outer list and comparators
  logic [2*PEAK_W-1:0] slice_beats [ENTRIES];
  logic [ENTRIES*KEY_W-1:0] ranked_keys;
  logic [ENTRIES*6-1:0] ranked_residuals;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_slice
    localparam int PORT = e / OUTER_CAP;
    localparam int SLOT = e % OUTER_CAP;

    logic [1:0] write_enable;

    assign write_enable[0] = write_valid[PORT] & ~write_bank[PORT] & (write_slot[PORT] == SLOT_W'(SLOT));
    assign write_enable[1] = write_valid[PORT] & write_bank[PORT] & (write_slot[PORT] == SLOT_W'(SLOT));

    kf_pair_slice #(
      .ENTRY(e),
      .TRACK_W(TRACK_W)
    ) u_slice (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .write_enable(write_enable),
      .write_data(write_data[PORT]),
      .free(free),
      .beats(slice_beats[e]),
      .taken_bank(taken_bank),
      .projected_peak(projected_peak),
      .projected_column(projected_data[INNER_W-1 -: COLUMN_W]),
      .projected_track(projected_track[PORT]),
      .compared_peak(compared_peak),
      .cfg_tolerance(cfg_tolerance),
      .cfg_min_dcurv(cfg_min_dcurv),
      .ranked_key(ranked_keys[e*KEY_W +: KEY_W]),
      .ranked_residual(ranked_residuals[e*6 +: 6])
    );
  end

  logic [INNER_W-1:0] compared_data;
  logic [INNER_W-1:0] ranked_data;

  kf_pair_gated_register #(
    .WIDTH(INNER_W)
  ) u_compared (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(projected_peak),
    .d(projected_data),
    .q(compared_data)
  );

  kf_pair_gated_register #(
    .WIDTH(INNER_W)
  ) u_ranked (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(compared_peak),
    .d(compared_data),
    .q(ranked_data)
  );

  // Best entry of each port group
  logic [PARTS*KEY_W-1:0] grouped_keys;
  logic [PARTS*(6+SLOT_W)-1:0] grouped_choice;
  logic [INNER_W-1:0] grouped_data;

  for (genvar g = 0; g < PARTS; g++) begin : g_group
    logic [KEY_W-1:0] group_key;
    logic [5:0] group_residual;
    logic [SLOT_W-1:0] group_slot;

    kf_pair_select #(
      .COUNT(OUTER_CAP),
      .KEY_W(KEY_W),
      .DATA_W(6)
    ) u_select (
      .keys(ranked_keys[g*OUTER_CAP*KEY_W +: OUTER_CAP*KEY_W]),
      .data(ranked_residuals[g*OUTER_CAP*6 +: OUTER_CAP*6]),
      .best_key(group_key),
      .best_data(group_residual),
      .best_index(group_slot)
    );

    kf_pair_gated_register #(
      .WIDTH(KEY_W + 6 + SLOT_W)
    ) u_grouped (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .enable(ranked_peak),
      .d({group_key, group_residual, group_slot}),
      .q({grouped_keys[g*KEY_W +: KEY_W], grouped_choice[g*(6+SLOT_W) +: 6+SLOT_W]})
    );
  end

  kf_pair_gated_register #(
    .WIDTH(INNER_W)
  ) u_grouped (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(ranked_peak),
    .d(ranked_data),
    .q(grouped_data)
  );

  // Best entry of the list
  // Each group's entry is read while the groups are compared, and the final
  // choice is a four-way mux, to keep the list read off the select path.
  logic [KEY_W-1:0] best_key;
  logic [5:0] best_residual;
  logic [PARTS*6-1:0] grouped_residuals;
  logic [PORT_W-1:0] best_group;
  logic found;
  logic [35:0] group_beat [PARTS];
  logic [COLUMN_W-1:0] group_column [PARTS];

  for (genvar g = 0; g < PARTS; g++) begin : g_residual
    assign grouped_residuals[g*6 +: 6] = grouped_choice[g*(6+SLOT_W) + SLOT_W +: 6];
  end

  kf_pair_select #(
    .COUNT(PARTS),
    .KEY_W(KEY_W),
    .DATA_W(6)
  ) u_best (
    .keys(grouped_keys),
    .data(grouped_residuals),
    .best_key(best_key),
    .best_data(best_residual),
    .best_index(best_group)
  );

  assign found = ~best_key[KEY_W-1];

  for (genvar g = 0; g < PARTS; g++) begin : g_read
    logic [SLOT_W-1:0] slot;
    logic [2*PEAK_W-1:0] beats;
    logic [PEAK_W-1:0] beat;

    assign slot = grouped_choice[g*(6+SLOT_W) +: SLOT_W];
    assign beats = slice_beats[g*OUTER_CAP + int'(slot)];
    assign beat = beats[grouped_bank*PEAK_W +: PEAK_W];
    assign group_beat[g] = beat[35:0];
    assign group_column[g] = COLUMN_W'(COLUMNS * g) + COLUMN_W'(beat[PEAK_W-1 -: LOCAL_W]);
  end

  // Candidate
  logic [35:0] outer_beat;
  logic [COLUMN_W-1:0] outer_column;
  logic [2:0] inner_mask;
  logic [2:0] outer_mask;
  logic [3*ID_W-1:0] inner_ids;
  logic [3*ID_W-1:0] outer_ids;
  logic [CAND_W-1:0] candidate;
  logic [CAND_W-1:0] cand_next;

  assign outer_beat = group_beat[best_group];
  assign outer_column = group_column[best_group];
  assign inner_mask = grouped_data[29:27];
  assign outer_mask = outer_beat[29:27];

  for (genvar j = 0; j < 3; j++) begin : g_ids
    assign inner_ids[j*ID_W +: ID_W] = grouped_data[j*ID_W +: ID_W] & {ID_W{inner_mask[j]}};
    assign outer_ids[j*ID_W +: ID_W] = outer_beat[j*ID_W +: ID_W] & {ID_W{outer_mask[j]}};
  end

  assign candidate = {tag[grouped_bank],
                      grouped_data[INNER_W-1 -: COLUMN_W],
                      grouped_data[35:30],
                      outer_column,
                      outer_beat[35:30],
                      best_key[1:0],
                      best_residual,
                      outer_mask,
                      inner_mask,
                      outer_ids,
                      inner_ids};

  assign cand_next = grouped_token ? {tag[grouped_bank], {(CAND_W - EVENT_W){1'b0}}} : candidate;

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
      cand_last <= 1'b0;
    end else begin
      cand_valid <= grouped_peak & found;
      cand_last <= grouped_token;
    end
  end

  kf_pair_gated_register #(
    .WIDTH(CAND_W),
    .RESET(1'b1)
  ) u_cand (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable((grouped_peak & found) | grouped_token),
    .d(cand_next),
    .q(cand_data)
  );

  // Empty flag
  // It also counts beats taken in this cycle, so that it never shows empty
  // while a beat is in the port registers.
  logic busy;
  logic arriving;

  assign busy = (|outer_busy) | ~(&inner_empty) | (|inner_closed)
              | taken_peak | taken_token | projected_peak | projected_token
              | compared_peak | compared_token | ranked_peak | ranked_token
              | grouped_peak | grouped_token | cand_valid | cand_last;
  assign arriving = (|(peak_outer_valid & peak_outer_ready)) | (|(peak_inner_valid & peak_inner_ready));

  always_ff @(posedge clk) begin
    if (rst)
      pairing_empty <= 1'b1;
    else
      pairing_empty <= ~(busy | arriving);
  end

endmodule
