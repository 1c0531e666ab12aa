// Peak store and port of one stream. Each scan step brings up to one peak a
// column; we pack them in column order behind the event's earlier peaks and
// only count those past CAP. The store has two event slots, so the next scan
// can fill one while the port still drains the other, and the port ends each
// event with a done beat that frees its slot.
module kf_peak_store #(
  parameter int COLUMNS = kf_pkg::COLUMNS,
  parameter int CAP = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      result_valid,
  input  logic                      result_first,
  input  logic                      result_last,
  input  logic [5:0]                result_bin,
  input  logic [5:0]                result_tag,
  input  logic [COLUMNS-1:0]        peak,
  input  logic [COLUMNS-1:0][2:0]   peak_mask,
  input  logic [COLUMNS-1:0][26:0]  peak_ids,
  output logic                      port_valid,
  input  logic                      port_ready,
  output logic                      port_done,
  output logic [kf_pkg::PEAK_W-1:0] port_data,
  output logic                      full,
  output logic                      holding
);

  localparam int PEAK_W = kf_pkg::PEAK_W;
  localparam int INDEX_W = $clog2(CAP + 1);
  localparam int RANK_W = $clog2(COLUMNS + 1);
  localparam int SUM_W = $clog2(CAP + COLUMNS + 1);

  // Slot state
  logic               write_slot;
  logic [1:0]         taken;
  logic [1:0]         complete;
  logic [INDEX_W-1:0] count [2];
  logic [8:0]         dropped [2];
  logic [5:0]         tag [2];

  // Rank of each peak within the step
  logic [RANK_W-1:0] rank [COLUMNS];
  logic [RANK_W-1:0] found;

  always_comb begin
    found = '0;
    for (int k = 0; k < COLUMNS; k++) begin
      rank[k] = found;
      found = found + RANK_W'(peak[k]);
    end
  end

  // Peaks kept and dropped
  logic [INDEX_W-1:0] fill;
  logic [INDEX_W-1:0] room;
  logic [INDEX_W-1:0] kept;
  logic [8:0]         dropped_before;
  logic [9:0]         dropped_sum;
  logic [8:0]         dropped_next;

  assign fill = result_first ? '0 : count[write_slot];
  assign room = INDEX_W'(CAP) - fill;
  assign kept = (SUM_W'(found) > SUM_W'(room)) ? room : INDEX_W'(found);
  assign dropped_before = result_first ? '0 : dropped[write_slot];
  assign dropped_sum = 10'(dropped_before) + 10'(found) - 10'(kept);
  assign dropped_next = dropped_sum[9] ? 9'd511 : dropped_sum[8:0];

  // Entry writes of this step
  logic [CAP-1:0]    entry_write;
  logic [PEAK_W-1:0] entry_data [CAP];

  always_comb begin
    for (int e = 0; e < CAP; e++) begin
      entry_write[e] = 1'b0;
      entry_data[e] = '0;
      for (int k = 0; k < COLUMNS; k++) begin
        if (peak[k] && SUM_W'(fill) + SUM_W'(rank[k]) == SUM_W'(e)) begin
          entry_write[e] = 1'b1;
          entry_data[e] = entry_data[e] | {4'(k), result_bin, peak_mask[k], peak_ids[k]};
        end
      end
    end
  end

  // Entries, one clock gate a slot
  logic               read_slot;
  logic [INDEX_W-1:0] read_index;
  logic [PEAK_W-1:0]  slot_head [2];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic              gclk;
    logic              open;
    logic [PEAK_W-1:0] entry [CAP];

    assign open = result_valid & (|peak) & (write_slot == 1'(s));

    kf_clock_gate u_gate (
      .clk(clk),
      .enable(open),
      .reset(rst),
      .test_enable(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      for (int e = 0; e < CAP; e++) begin
        if (open && entry_write[e])
          entry[e] <= entry_data[e];
      end
    end

    assign slot_head[s] = entry[read_index[INDEX_W-2:0]];
  end

  // Port register
  logic              advance;
  logic              peak_waiting;
  logic              done_waiting;
  logic              out_slot;
  logic [PEAK_W-1:0] done_beat;

  assign advance = !port_valid || port_ready;
  assign peak_waiting = taken[read_slot] && read_index < count[read_slot];
  assign done_waiting = taken[read_slot] && complete[read_slot] && read_index == count[read_slot];
  assign done_beat = {(PEAK_W - 15)'(0), tag[read_slot], dropped[read_slot]};

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_done <= 1'b0;
      port_data <= '0;
      read_slot <= 1'b0;
      read_index <= '0;
      out_slot <= 1'b0;
    end else if (advance) begin
      port_valid <= peak_waiting | done_waiting;
      port_done <= !peak_waiting & done_waiting;
      if (peak_waiting) begin
        port_data <= slot_head[read_slot];
        read_index <= read_index + 1'b1;
      end else if (done_waiting) begin
        port_data <= done_beat;
        out_slot <= read_slot;
        read_slot <= !read_slot;
        read_index <= '0;
      end
    end
  end

  // Slot bookkeeping
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      taken <= '0;
      complete <= '0;
      for (int s = 0; s < 2; s++) begin
        count[s] <= '0;
        dropped[s] <= '0;
        tag[s] <= '0;
      end
    end else begin
      if (port_valid && port_ready && port_done)
        taken[out_slot] <= 1'b0;
      if (result_valid) begin
        count[write_slot] <= fill + kept;
        dropped[write_slot] <= dropped_next;
        if (result_first) begin
          taken[write_slot] <= 1'b1;
          complete[write_slot] <= 1'b0;
          tag[write_slot] <= result_tag;
        end
        if (result_last) begin
          complete[write_slot] <= 1'b1;
          write_slot <= !write_slot;
        end
      end
    end
  end

  assign full = &taken;
  assign holding = (|taken) | port_valid;

endmodule
