// Accumulator partition. Both stub streams are registered at the north edge,
// turned into one bin per curvature column and voted by read-merge-write into
// an inner and an outer bank per column. The end of an event sends 64 scan
// steps through the same bank pipelines, which test and clear every word, and
// the peaks found leave in scan order on the two peak ports at the south edge.
module kf_accum #(
  parameter int COLUMNS = kf_pkg::COLUMNS
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic [1:0]                 part_id,
  input  logic                       scan_en,
  input  logic [15:0]                scan_in,
  output logic [15:0]                scan_out,
  input  logic                       bc_inner_valid,
  input  logic [kf_pkg::STUB_W-1:0]  bc_inner_data,
  input  logic                       bc_outer_valid,
  input  logic [kf_pkg::STUB_W-1:0]  bc_outer_data,
  input  logic                       bc_last,
  input  logic [kf_pkg::EVENT_W-1:0] bc_event,
  output logic                       accum_busy,
  output logic                       accum_empty,
  input  logic                       cfg_valid,
  input  logic                       cfg_write,
  input  logic [11:0]                cfg_addr,
  input  logic [31:0]                cfg_wdata,
  output logic [31:0]                cfg_rdata,
  output logic                       peak_outer_valid,
  input  logic                       peak_outer_ready,
  output logic                       peak_outer_done,
  output logic [kf_pkg::PEAK_W-1:0]  peak_outer_data,
  output logic                       peak_inner_valid,
  input  logic                       peak_inner_ready,
  output logic                       peak_inner_done,
  output logic [kf_pkg::PEAK_W-1:0]  peak_inner_data
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = ^scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // Input register
  logic        inner_valid;
  logic        outer_valid;
  logic        event_last;
  logic [47:0] inner_data;
  logic [47:0] outer_data;
  logic [5:0]  event_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      inner_valid <= 1'b0;
      outer_valid <= 1'b0;
      event_last <= 1'b0;
    end else begin
      inner_valid <= bc_inner_valid;
      outer_valid <= bc_outer_valid;
      event_last <= bc_last;
    end
  end

  always_ff @(posedge clk) begin
    inner_data <= bc_inner_data;
    outer_data <= bc_outer_data;
    event_tag <= bc_event;
  end

  // Configuration
  logic [1:0]         thresh_inner;
  logic [1:0]         thresh_outer;
  logic [11:0]        bin_origin;
  logic [2:0]         bin_shift;
  logic [7:0]         q_step;
  logic signed [15:0] base_step;

  kf_accum_config #(
    .COLUMNS(COLUMNS)
  ) u_config (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .part_id(part_id),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .thresh_inner(thresh_inner),
    .thresh_outer(thresh_outer),
    .bin_origin(bin_origin),
    .bin_shift(bin_shift),
    .q_step(q_step),
    .base_step(base_step)
  );

  // Stream fronts
  logic               inner_active;
  logic               inner_vote;
  logic [2:0]         inner_field;
  logic [8:0]         inner_id;
  logic signed [25:0] inner_offset;
  logic [17:0]        inner_step;
  logic               outer_active;
  logic               outer_vote;
  logic [2:0]         outer_field;
  logic [8:0]         outer_id;
  logic signed [25:0] outer_offset;
  logic [17:0]        outer_step;

  kf_vote_front #(
    .INNER(1'b1)
  ) u_inner_front (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stub_valid(inner_valid),
    .stub_data(inner_data),
    .q_step(q_step),
    .base_step(base_step),
    .bin_origin(bin_origin),
    .active(inner_active),
    .vote_valid(inner_vote),
    .vote_field(inner_field),
    .vote_id(inner_id),
    .vote_offset(inner_offset),
    .vote_step(inner_step)
  );

  kf_vote_front #(
    .INNER(1'b0)
  ) u_outer_front (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stub_valid(outer_valid),
    .stub_data(outer_data),
    .q_step(q_step),
    .base_step(base_step),
    .bin_origin(bin_origin),
    .active(outer_active),
    .vote_valid(outer_vote),
    .vote_field(outer_field),
    .vote_id(outer_id),
    .vote_offset(outer_offset),
    .vote_step(outer_step)
  );

  // Scan and clear sequencer
  logic       op_valid;
  logic       op_scan;
  logic [5:0] op_bin;
  logic       sequencer_active;
  logic       clearing;
  logic       result_valid;
  logic       result_first;
  logic       result_last;
  logic [5:0] result_bin;
  logic [5:0] result_tag;

  kf_accum_sequencer u_sequencer (
    .clk(clk),
    .rst(rst),
    .event_last(event_last),
    .event_tag(event_tag),
    .op_valid(op_valid),
    .op_scan(op_scan),
    .op_bin(op_bin),
    .active(sequencer_active),
    .clearing(clearing),
    .result_valid(result_valid),
    .result_first(result_first),
    .result_last(result_last),
    .result_bin(result_bin),
    .result_tag(result_tag)
  );

  // Bank clocks run while an operation can be in a bank pipeline. An
  // operation is loaded at most two edges after it leaves the front or the
  // sequencer, so the enable holds one cycle past their activity.
  logic inner_now;
  logic outer_now;
  logic inner_recent;
  logic outer_recent;
  logic inner_clock_on;
  logic outer_clock_on;

  assign inner_now = inner_valid | inner_active | event_last | sequencer_active;
  assign outer_now = outer_valid | outer_active | event_last | sequencer_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      inner_recent <= 1'b1;
      outer_recent <= 1'b1;
      inner_clock_on <= 1'b1;
      outer_clock_on <= 1'b1;
    end else begin
      inner_recent <= inner_now;
      outer_recent <= outer_now;
      inner_clock_on <= inner_now | inner_recent;
      outer_clock_on <= outer_now | outer_recent;
    end
  end

  // Banks, two a column
  logic [COLUMNS-1:0]       inner_peak;
  logic [COLUMNS-1:0][2:0]  inner_mask;
  logic [COLUMNS-1:0][26:0] inner_ids;
  logic [COLUMNS-1:0]       outer_peak;
  logic [COLUMNS-1:0][2:0]  outer_mask;
  logic [COLUMNS-1:0][26:0] outer_ids;

  for (genvar k = 0; k < COLUMNS; k++) begin : g_column
    kf_vote_bank #(
      .COLUMN(k)
    ) u_inner_bank (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .clock_on(inner_clock_on),
      .vote_valid(inner_vote),
      .vote_field(inner_field),
      .vote_id(inner_id),
      .vote_offset(inner_offset),
      .vote_step(inner_step),
      .bin_shift(bin_shift),
      .op_valid(op_valid),
      .op_scan(op_scan),
      .op_bin(op_bin),
      .threshold(thresh_inner),
      .peak(inner_peak[k]),
      .peak_mask(inner_mask[k]),
      .peak_ids(inner_ids[k])
    );

    kf_vote_bank #(
      .COLUMN(k)
    ) u_outer_bank (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .clock_on(outer_clock_on),
      .vote_valid(outer_vote),
      .vote_field(outer_field),
      .vote_id(outer_id),
      .vote_offset(outer_offset),
      .vote_step(outer_step),
      .bin_shift(bin_shift),
      .op_valid(op_valid),
      .op_scan(op_scan),
      .op_bin(op_bin),
      .threshold(thresh_outer),
      .peak(outer_peak[k]),
      .peak_mask(outer_mask[k]),
      .peak_ids(outer_ids[k])
    );
  end

  // Peak stores and ports
  logic inner_full;
  logic inner_holding;
  logic outer_full;
  logic outer_holding;

  kf_peak_store #(
    .COLUMNS(COLUMNS),
    .CAP(kf_pkg::INNER_CAP)
  ) u_inner_store (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result_first(result_first),
    .result_last(result_last),
    .result_bin(result_bin),
    .result_tag(result_tag),
    .peak(inner_peak),
    .peak_mask(inner_mask),
    .peak_ids(inner_ids),
    .port_valid(peak_inner_valid),
    .port_ready(peak_inner_ready),
    .port_done(peak_inner_done),
    .port_data(peak_inner_data),
    .full(inner_full),
    .holding(inner_holding)
  );

  kf_peak_store #(
    .COLUMNS(COLUMNS),
    .CAP(kf_pkg::OUTER_CAP)
  ) u_outer_store (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result_first(result_first),
    .result_last(result_last),
    .result_bin(result_bin),
    .result_tag(result_tag),
    .peak(outer_peak),
    .peak_mask(outer_mask),
    .peak_ids(outer_ids),
    .port_valid(peak_outer_valid),
    .port_ready(peak_outer_ready),
    .port_done(peak_outer_done),
    .port_data(peak_outer_data),
    .full(outer_full),
    .holding(outer_holding)
  );

  // An event is open from its first stub until its end enters the
  // sequencer, and its votes sit in the banks during that time.
  logic event_open;

  always_ff @(posedge clk) begin
    if (rst)
      event_open <= 1'b0;
    else if (event_last)
      event_open <= 1'b0;
    else if (inner_valid || outer_valid)
      event_open <= 1'b1;
  end

  // Status outputs
  logic arriving;
  logic occupied;

  assign arriving = bc_inner_valid | bc_outer_valid | bc_last;
  assign occupied = inner_valid | outer_valid | event_last | event_open
                | inner_active | outer_active | inner_recent | outer_recent
                | inner_clock_on | outer_clock_on | sequencer_active
                | result_valid | inner_holding | outer_holding;

  // The clear pass after reset holds no event, so the partition reads as
  // empty during it and for the few cycles its last writes take to leave
  // the bank pipelines. Configuration can then be written right after reset.
  logic [3:0] clear_tail;

  always_ff @(posedge clk) begin
    if (rst)
      clear_tail <= 4'b1111;
    else
      clear_tail <= {clear_tail[2:0], clearing};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accum_busy <= 1'b1;
      accum_empty <= 1'b0;
    end else begin
      accum_busy <= clearing | inner_full | outer_full;
      accum_empty <= !arriving & (!occupied | (|clear_tail));
    end
  end

endmodule
