// Stub buffer of one stream: a shifting queue whose entry 0 is the head.
// A pop moves every occupied entry one place toward the head, and a push
// writes the first free entry after that move, so each entry only ever takes
// its neighbour or the input and no wide read mux exists. An empty buffer
// passes an entry in one cycle. Only entries that move or take the input
// see a clock edge.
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
  input  logic             pop,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             stub_room,
  output logic             end_room
);

  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [COUNT_W-1:0] STUB_LIMIT = COUNT_W'(DEPTH - 2);
  localparam logic [COUNT_W-1:0] END_LIMIT = COUNT_W'(DEPTH - 1);

  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH:0]              first_free;
  logic [DEPTH-1:0]            target;
  logic [COUNT_W-1:0]          count;
  logic                        grow;
  logic                        shrink;

  // First free entry, before and after this cycle's pop
  assign first_free[0] = ~valid[0];
  for (genvar i = 1; i < DEPTH; i++) begin : gen_free
    assign first_free[i] = ~valid[i] & valid[i-1];
  end
  assign first_free[DEPTH] = valid[DEPTH-1];

  for (genvar i = 0; i < DEPTH; i++) begin : gen_target
    assign target[i] = pop ? first_free[i+1] : first_free[i];
  end

  // Entries
  // The target entry is written on every offer, taken or not, so that its
  // gate opens from the input registers; an entry written without a push
  // stays invalid and its data is never read.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             entry_clk;
    logic             write;
    logic             shift;
    logic [WIDTH-1:0] behind;

    assign write = offer & target[i];
    if (i == DEPTH - 1) begin : gen_last
      assign shift = 1'b0;
      assign behind = '0;
    end else begin : gen_inner
      assign shift = pop & valid[i+1];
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

  // Occupancy
  always_ff @(posedge clk) begin
    if (reset)
      valid <= '0;
    else if (pop)
      valid <= ({1'b0, valid[DEPTH-1:1]}) | (target & {DEPTH{push}});
    else
      valid <= valid | (target & {DEPTH{push}});
  end

  assign head_valid = valid[0];
  assign head_data = entry[0];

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
