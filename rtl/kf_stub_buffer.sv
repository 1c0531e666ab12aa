// Stub buffer of one stream: a shifting queue behind a two-entry head stage.
// The broadcast pops only the head stage. The queue moves its oldest entry
// into the head stage whenever that stage held at most one entry at the start
// of the cycle, so the queue's shift never waits on this cycle's pop and its
// wide enables start from flops. An entry of the queue only ever takes its
// neighbour or the input, and an empty buffer passes an entry in one cycle.
// direct_data carries the same entry as push_data from copied registers.
module kf_stub_buffer #(
  parameter int WIDTH = 56,
  parameter int DEPTH = 80
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             offer,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic [WIDTH-1:0] direct_data,
  input  logic             pop,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             stub_room,
  output logic             end_room
);

  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [COUNT_W-1:0] STUB_LIMIT = COUNT_W'(DEPTH - 2);
  localparam logic [COUNT_W-1:0] END_LIMIT = COUNT_W'(DEPTH - 1);

  // The head stage holds at least one entry whenever the queue holds any,
  // so the queue never holds more than DEPTH - 1.
  localparam int QUEUE = DEPTH - 1;

  logic [1:0]                  stage_valid;
  logic [1:0][WIDTH-1:0]       stage;
  logic [QUEUE-1:0]            valid;
  logic [QUEUE-1:0][WIDTH-1:0] entry;
  logic [QUEUE:0]              first_free;
  logic [QUEUE-1:0]            target;
  logic                        move;
  logic                        queue_empty;
  logic                        direct;
  logic                        enqueue;
  logic [COUNT_W-1:0]          count;
  logic                        grow;
  logic                        shrink;

  // Transfers
  // move: the queue's oldest entry goes to the head stage, decided from flops
  // direct: a push into an empty queue goes straight to the head stage when
  // the stage will have room after this cycle's pop
  assign queue_empty = ~valid[0];
  assign move = valid[0] & ~stage_valid[1];
  assign direct = queue_empty & ~(stage_valid[1] & ~pop);
  assign enqueue = push & ~direct;

  // Queue: first free entry, before and after a move
  assign first_free[0] = ~valid[0];
  for (genvar i = 1; i < QUEUE; i++) begin : gen_free
    assign first_free[i] = ~valid[i] & valid[i-1];
  end
  assign first_free[QUEUE] = valid[QUEUE-1];

  for (genvar i = 0; i < QUEUE; i++) begin : gen_target
    assign target[i] = move ? first_free[i+1] : first_free[i];
  end

  // Queue entries
  // The target entry is written on every offer, taken or not, so that its
  // gate opens from the input registers; an entry written without an enqueue
  // stays invalid and its data is never read.
  for (genvar i = 0; i < QUEUE; i++) begin : gen_entry
    logic             entry_clk;
    logic             write;
    logic             shift;
    logic [WIDTH-1:0] behind;

    assign write = offer & target[i];
    if (i == QUEUE - 1) begin : gen_last
      assign shift = 1'b0;
      assign behind = '0;
    end else begin : gen_inner
      assign shift = move & valid[i+1];
      assign behind = entry[i+1];
    end

    kf_clock_gate u_gate (
      .clk(clk),
      .enable(write | shift),
      .reset(1'b0),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write)
        entry[i] <= push_data;
      else
        entry[i] <= behind;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      valid <= '0;
    else if (move)
      valid <= ({1'b0, valid[QUEUE-1:1]}) | (target & {QUEUE{enqueue}});
    else
      valid <= valid | (target & {QUEUE{enqueue}});
  end

  // Head stage
  // After the pop, the remaining stage entries come first, then the queue's
  // moved entry, then a direct push. At most one of the last two happens.
  logic             fill;
  logic [WIDTH-1:0] fill_data;
  logic [1:0]       kept_valid;
  logic [WIDTH-1:0] kept_first;

  assign fill = move | (push & direct);
  assign fill_data = move ? entry[0] : direct_data;
  assign kept_valid = pop ? {1'b0, stage_valid[1]} : stage_valid;
  assign kept_first = pop ? stage[1] : stage[0];

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= '0;
    else if (kept_valid[0])
      stage_valid <= {kept_valid[1] | fill, 1'b1};
    else
      stage_valid <= {1'b0, fill};
  end

  always_ff @(posedge clk) begin
    if (kept_valid[0])
      stage[0] <= kept_first;
    else
      stage[0] <= fill_data;
    if (kept_valid[0] && !kept_valid[1])
      stage[1] <= fill_data;
  end

  assign head_valid = stage_valid[0];
  assign head_data = stage[0];

  // Room flags
  // The flags are registered from the count and this cycle's push and pop,
  // so the acceptance rules start from flops.
  assign grow = push & ~pop;
  assign shrink = pop & ~push;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      stub_room <= 1'b1;
      end_room <= 1'b1;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      if (grow) begin
        stub_room <= count < STUB_LIMIT;
        end_room <= count < END_LIMIT;
      end else if (shrink) begin
        stub_room <= count <= END_LIMIT;
        end_room <= 1'b1;
      end else begin
        stub_room <= count <= STUB_LIMIT;
        end_room <= count <= END_LIMIT;
      end
    end
  end

endmodule
