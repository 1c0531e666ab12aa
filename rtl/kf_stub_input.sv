// Stub input registers at the west pins and the acceptance rules. ENABLE is
// sampled at each stub_last, and a stub or end of event enters the buffers
// only while the block accepts events, the stream has not passed 512 stubs
// in the event, and the buffers keep room for the event's end. Every beat
// turned away is counted.
module kf_stub_input (
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        stub_inner_valid,
  input  logic [kf_pkg::STUB_W-1:0]   stub_inner_data,
  input  logic                        stub_outer_valid,
  input  logic [kf_pkg::STUB_W-1:0]   stub_outer_data,
  input  logic                        stub_last,
  input  logic [kf_pkg::EVENT_W-1:0]  stub_event,

  input  logic                        enable,
  input  logic                        inner_stub_room,
  input  logic                        inner_end_room,
  input  logic                        outer_stub_room,
  input  logic                        outer_end_room,

  output logic                        inner_offer,
  output logic                        outer_offer,
  output logic                        inner_push,
  output logic                        inner_stub,
  output logic                        outer_push,
  output logic                        outer_stub,
  output logic                        push_last,
  output logic [kf_pkg::STUB_W-1:0]   inner_data,
  output logic [kf_pkg::STUB_W-1:0]   outer_data,
  output logic [kf_pkg::STUB_W-1:0]   inner_data_copy,
  output logic [kf_pkg::STUB_W-1:0]   outer_data_copy,
  output logic [kf_pkg::EVENT_W-1:0]  event_tag,

  output logic                        accepting,
  output logic                        drop_inner,
  output logic                        drop_outer,
  output logic                        drop_event
);

  localparam int SEEN_W = $clog2(512 + 1);
  localparam logic [SEEN_W-1:0] STUB_LIMIT = SEEN_W'(512);

  logic              inner_valid;
  logic              outer_valid;
  logic              last;
  logic [SEEN_W-1:0] inner_seen;
  logic [SEEN_W-1:0] outer_seen;
  logic              end_room;

  // Pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      inner_valid <= 1'b0;
      outer_valid <= 1'b0;
      last <= 1'b0;
    end else begin
      inner_valid <= stub_inner_valid;
      outer_valid <= stub_outer_valid;
      last <= stub_last;
    end
  end

  // The copies feed only the buffers' head stages, so that the path into
  // an empty buffer's head doesn't share the queue's fan-out.
  always_ff @(posedge clk) begin
    inner_data <= stub_inner_data;
    outer_data <= stub_outer_data;
    inner_data_copy <= stub_inner_data;
    outer_data_copy <= stub_outer_data;
    event_tag <= stub_event;
  end

  // Room rules
  assign end_room = inner_end_room & outer_end_room;
  assign inner_stub = inner_valid & accepting & (inner_seen < STUB_LIMIT) & inner_stub_room;
  assign outer_stub = outer_valid & accepting & (outer_seen < STUB_LIMIT) & outer_stub_room;
  assign push_last = last & accepting & end_room;

  assign inner_offer = inner_valid | last;
  assign outer_offer = outer_valid | last;

  assign inner_push = inner_stub | push_last;
  assign outer_push = outer_stub | push_last;

  // Stubs per stream in the current event
  always_ff @(posedge clk) begin
    if (reset | last) begin
      inner_seen <= '0;
      outer_seen <= '0;
    end else begin
      if (inner_valid & (inner_seen < STUB_LIMIT))
        inner_seen <= inner_seen + 1'b1;
      if (outer_valid & (outer_seen < STUB_LIMIT))
        outer_seen <= outer_seen + 1'b1;
    end
  end

  // Acceptance
  // A stub_last dropped for lack of room leaves acceptance alone, because its
  // event stays open and ends at the next stub_last that fits.
  always_ff @(posedge clk) begin
    if (reset)
      accepting <= 1'b0;
    else if (last & (push_last | ~accepting))
      accepting <= enable;
  end

  // Drop pulses for the counters
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_inner <= 1'b0;
      drop_outer <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      drop_inner <= inner_valid & ~inner_stub;
      drop_outer <= outer_valid & ~outer_stub;
      drop_event <= last & ~push_last;
    end
  end

endmodule
