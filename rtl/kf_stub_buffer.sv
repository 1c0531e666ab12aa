// Stub buffer of one stream: a circular register file behind a registered
// head entry. The head is refilled from the file, or straight from the input
// when the file is empty, so an empty buffer passes an entry in one cycle and
// the file's read mux never drives the broadcast directly. Each file entry
// has its own clock gate, opened when the input stage offers an entry.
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

  // The file has DEPTH entries although at most DEPTH - 1 wait behind the
  // head. The slot under the write pointer is therefore always free, and it
  // is written on every offer, taken or not, so that the gate enables come
  // straight from the input registers. The pointer moves only on a store.
  logic [DEPTH-1:0]            write_slot;
  logic [DEPTH-1:0]            read_slot;
  logic [COUNT_W-1:0]          stored;
  logic [COUNT_W-1:0]          count;
  logic [DEPTH-1:0][WIDTH-1:0] selected;
  logic [WIDTH-1:0]            file_head;
  logic                        head_free;
  logic                        refill;
  logic                        bypass;
  logic                        store;
  logic                        grow;
  logic                        shrink;

  assign head_free = ~head_valid | pop;
  assign refill = head_free & (stored != '0);
  assign bypass = head_free & (stored == '0) & push;
  assign store = push & ~bypass;

  // File entries
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    kf_clock_gate u_gate (
      .clk(clk),
      .enable(offer & write_slot[i]),
      .reset(1'b0),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign selected[i] = {WIDTH{read_slot[i]}} & entry;
  end

  // Read mux on the one-hot read pointer
  always_comb begin
    file_head = '0;
    for (int i = 0; i < DEPTH; i++)
      file_head = file_head | selected[i];
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      stored <= '0;
    end else begin
      if (store)
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      if (refill)
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      stored <= stored + COUNT_W'(store) - COUNT_W'(refill);
    end
  end

  // Occupancy and room flags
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

  // Head entry
  always_ff @(posedge clk) begin
    if (reset)
      head_valid <= 1'b0;
    else if (head_free)
      head_valid <= refill | bypass;
  end

  always_ff @(posedge clk) begin
    if (refill)
      head_data <= file_head;
    else if (bypass)
      head_data <= push_data;
  end

endmodule
