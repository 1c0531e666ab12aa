// One outer peak port and the load into its group of the outer list.
// A beat is registered at the port, projected to the four kink radii and then
// written into the next slot of the bank that the port is loading. The done
// beat marks that bank finished for this port and turns the port to the other
// bank, and the port is held while that bank still holds an older event.
module kf_pair_outer_port
  import kf_pkg::*;
#(
  parameter int PORT = 0,
  parameter int TRACK_W = COLUMN_W + RADIUS_W + 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic peak_valid,
  output logic peak_ready,
  input  logic peak_done,
  input  logic [PEAK_W-1:0] peak_data,

  input  logic [RADII*RADIUS_W-1:0] radius,
  input  logic [1:0] free,

  output logic [1:0] finished_next,
  output logic busy,

  output logic write_valid,
  output logic write_bank,
  output logic [$clog2(OUTER_CAP)-1:0] write_slot,
  output logic [PEAK_W+RADII*TRACK_W-1:0] write_data,

  output logic tag_valid,
  output logic tag_bank,
  output logic [EVENT_W-1:0] tag
);

  localparam int SLOT_W = $clog2(OUTER_CAP);
  localparam int HELD_W = PEAK_W + SLOT_W + 3;

  logic accept;
  logic [1:0] finished;
  logic load_bank;
  logic load_bank_next;
  logic [SLOT_W:0] count;
  logic room;

  logic held_valid;
  logic held_done;
  logic held_bank;
  logic held_keep;
  logic [SLOT_W-1:0] held_slot;
  logic [PEAK_W-1:0] held_beat;

  assign accept = peak_valid & peak_ready;
  assign room = count < (SLOT_W + 1)'(OUTER_CAP);

  // Load pointer and finished banks
  always_comb begin
    load_bank_next = load_bank;
    if (accept && peak_done)
      load_bank_next = ~load_bank;

    for (int b = 0; b < 2; b++) begin
      finished_next[b] = finished[b] & ~free[b];
      if (accept && peak_done && load_bank == b[0])
        finished_next[b] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_bank <= 1'b0;
      count <= '0;
      finished <= '0;
      peak_ready <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      load_bank <= load_bank_next;
      finished <= finished_next;
      peak_ready <= ~finished_next[load_bank_next];
      held_valid <= accept;
      if (accept && peak_done)
        count <= '0;
      else if (accept && room)
        count <= count + 1'b1;
    end
  end

  assign busy = held_valid | (count != '0) | (finished != '0);

  // Port register
  // Peaks past the cap are dropped, and the partitions never send them.
  kf_pair_gated_register #(
    .WIDTH(HELD_W)
  ) u_held (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(peak_valid),
    .d({peak_done, load_bank, room, count[SLOT_W-1:0], peak_data}),
    .q({held_done, held_bank, held_keep, held_slot, held_beat})
  );

  // Projection and list write
  logic [COLUMN_W-1:0] column;
  logic [RADII*TRACK_W-1:0] track;

  assign column = COLUMN_W'(COLUMNS * PORT) + COLUMN_W'(held_beat[PEAK_W-1 -: LOCAL_W]);

  kf_pair_project #(
    .TRACK_W(TRACK_W)
  ) u_project (
    .column(column),
    .bin(held_beat[35:30]),
    .radius(radius),
    .track(track)
  );

  assign write_valid = held_valid & ~held_done & held_keep;
  assign write_bank = held_bank;
  assign write_slot = held_slot;
  assign write_data = {track, held_beat};

  // Event tag from the done beat
  assign tag_valid = held_valid & held_done;
  assign tag_bank = held_bank;
  assign tag = held_beat[14:9];

endmodule
