// One inner peak port with a two-beat buffer in front of the arbiter.
// The port opens only while the outer list of the event being checked is
// complete, and closes when it has taken the event's done beat. It opens
// again after the end-of-event token has left for the pipeline.
module kf_pair_inner_port
  import kf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic peak_valid,
  output logic peak_ready,
  input  logic peak_done,
  input  logic [PEAK_W-1:0] peak_data,

  input  logic list_complete_next,
  input  logic event_end,
  input  logic pop,

  output logic head_valid,
  output logic head_done,
  output logic [PEAK_W-1:0] head_data,
  output logic closed,
  output logic empty
);

  logic push;
  logic write_pointer;
  logic read_pointer;
  logic [1:0] count;
  logic [1:0] count_next;
  logic closed_next;
  logic [PEAK_W:0] slot [2];

  assign push = peak_valid & peak_ready;

  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 1'b1;
    else if (pop && !push)
      count_next = count - 1'b1;

    closed_next = closed | (push & peak_done);
    if (event_end)
      closed_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      closed <= 1'b0;
      peak_ready <= 1'b0;
    end else begin
      count <= count_next;
      closed <= closed_next;
      peak_ready <= list_complete_next & ~closed_next & (count_next != 2'd2);
      if (push)
        write_pointer <= ~write_pointer;
      if (pop)
        read_pointer <= ~read_pointer;
    end
  end

  // Buffer slots
  for (genvar s = 0; s < 2; s++) begin : g_slot
    kf_pair_gated_register #(
      .WIDTH(PEAK_W + 1)
    ) u_slot (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .enable(push && write_pointer == s[0]),
      .d({peak_done, peak_data}),
      .q(slot[s])
    );
  end

  assign head_valid = count != '0;
  assign {head_done, head_data} = slot[read_pointer];
  assign empty = count == '0;

endmodule
