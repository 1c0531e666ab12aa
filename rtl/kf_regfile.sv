// Register file and the clk end of the APB handshake. A request is decided in
// one place, on the cycle it is first seen: refused, performed on a local
// register, or forwarded to the partitions over cfg_*. The outcome is held
// with the acknowledge until the request drops. The handshake runs on the
// APB reset brought into clk, so it keeps answering while the core is in
// reset, and the registers themselves run on the core reset.
module kf_regfile (
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          partition_reset,
  input  logic                          apb_reset,
  input  logic                          scan_en,

  input  logic                          request,
  input  logic                          request_write,
  input  logic [11:0]                   request_addr,
  input  logic [31:0]                   request_wdata,
  output logic                          acknowledge,
  output logic                          response_error,
  output logic [31:0]                   response_data,

  output logic                          cfg_valid,
  output logic                          cfg_write,
  output logic [11:0]                   cfg_addr,
  output logic [31:0]                   cfg_wdata,
  input  logic [31:0]                   cfg_rdata [kf_pkg::PARTS],

  output logic [kf_pkg::RADII*kf_pkg::RADIUS_W-1:0] cfg_radius,
  output logic [kf_pkg::TOL_W-1:0]      cfg_tolerance,
  output logic [kf_pkg::TOL_W-1:0]      cfg_min_dcurv,

  output logic                          enable,
  input  logic                          accepting,
  input  logic                          pipeline_busy,
  input  logic [kf_pkg::PARTS-1:0]      accum_empty,
  input  logic                          pairing_empty,

  input  logic                          drop_inner,
  input  logic                          drop_outer,
  input  logic                          drop_event,
  input  logic                          event_end,
  input  logic [8:0]                    truncated [2*kf_pkg::PARTS]
);

  localparam int SLICES = 2 * kf_pkg::PARTS;
  localparam int SUM_W = 9 + $clog2(SLICES);
  localparam int LOW_W = SUM_W;

  // Register addresses
  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_EVENTS = 10'h002;
  localparam logic [9:0] WORD_DROP_INNER = 10'h003;
  localparam logic [9:0] WORD_DROP_OUTER = 10'h004;
  localparam logic [9:0] WORD_DROP_EVENTS = 10'h005;
  localparam logic [9:0] WORD_TRUNCATED = 10'h006;
  localparam logic [9:0] WORD_THRESH = 10'h010;
  localparam logic [9:0] WORD_Q_STEP = 10'h013;
  localparam logic [9:0] WORD_RADIUS0 = 10'h014;
  localparam logic [9:0] WORD_RADIUS3 = 10'h017;
  localparam logic [9:0] WORD_TOLERANCE = 10'h018;
  localparam logic [9:0] WORD_MIN_DCURV = 10'h019;

  logic                             request_seen;
  logic                             read_pending;
  logic [1:0]                       read_wait;
  logic                             start;
  logic [9:0]                       word;
  logic                             aligned;
  logic                             is_ctrl;
  logic                             is_status;
  logic                             is_counter;
  logic                             is_forward;
  logic                             is_window;
  logic                             is_parameter;
  logic                             mapped;
  logic                             read_only;
  logic                             configuration;
  logic                             refuse;
  logic                             perform;
  logic                             forward;
  logic                             local_write;
  logic [31:0]                      local_data;
  logic [31:0]                      forward_data;

  logic                             idle;
  logic [kf_pkg::PARTS-1:0]         accum_empty_seen;
  logic                             pairing_empty_seen;
  logic [kf_pkg::RADIUS_W-1:0]      radius [kf_pkg::RADII];
  logic                             parameter_clk;
  logic [31:0]                      events;
  logic [31:0]                      dropped_inner;
  logic [31:0]                      dropped_outer;
  logic [31:0]                      dropped_events;
  logic [31:0]                      truncated_peaks;
  logic [SUM_W-1:0]                 truncated_sum;
  logic                             pairs_pending;
  logic [SUM_W-1:0]                 truncated_total;

  kf_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  // Address decode
  assign word = request_addr[11:2];
  assign aligned = request_addr[1:0] == 2'b00;
  assign is_ctrl = word == WORD_CTRL;
  assign is_status = word == WORD_STATUS;
  assign is_counter = (word >= WORD_EVENTS) & (word <= WORD_TRUNCATED);
  assign is_forward = (word >= WORD_THRESH) & (word <= WORD_Q_STEP);
  assign is_parameter = (word >= WORD_RADIUS0) & (word <= WORD_MIN_DCURV);

  // Bend windows: 0x400 + 0x200 * partition + 0x20 * column + 4 * (layer - 1)
  if (kf_pkg::BEND_WINDOWS) begin : gen_windows
    assign is_window = (request_addr[11:9] >= 3'd2) & (request_addr[11:9] <= 3'd5)
                     & (request_addr[8:5] < 4'(kf_pkg::COLUMNS))
                     & (request_addr[4:2] < 3'd6);
  end else begin : gen_no_windows
    assign is_window = 1'b0;
  end

  assign mapped = aligned & (is_ctrl | is_status | is_counter | is_forward | is_parameter | is_window);
  assign read_only = is_status | is_counter;
  assign configuration = is_forward | is_parameter | is_window;

  // Decision
  // The partitions leave reset one cycle after the top, so both resets refuse.
  assign start = request_seen & ~acknowledge & ~read_pending;
  assign refuse = core_reset | partition_reset | ~mapped
                | (request_write & read_only)
                | (request_write & configuration & ~idle);
  assign perform = start & ~refuse;
  assign forward = perform & (is_forward | is_window);
  assign local_write = perform & request_write & ~is_forward & ~is_window;

  // Handshake
  always_ff @(posedge clk) begin
    if (apb_reset) begin
      acknowledge <= 1'b0;
      read_pending <= 1'b0;
      read_wait <= '0;
    end else begin
      if (start & (refuse | ~forward | request_write))
        acknowledge <= 1'b1;
      else if (read_pending & (read_wait == 2'd2))
        acknowledge <= 1'b1;
      else if (~request_seen)
        acknowledge <= 1'b0;

      if (forward & ~request_write)
        read_pending <= 1'b1;
      else if (read_wait == 2'd2)
        read_pending <= 1'b0;

      if (read_pending)
        read_wait <= read_wait + 1'b1;
      else
        read_wait <= '0;
    end
  end

  // Outcome
  always_comb begin
    forward_data = '0;
    for (int p = 0; p < kf_pkg::PARTS; p++)
      forward_data = forward_data | cfg_rdata[p];
  end

  always_ff @(posedge clk) begin
    if (start) begin
      response_error <= refuse;
      if (refuse | request_write)
        response_data <= '0;
      else
        response_data <= local_data;
    end else if (read_pending & (read_wait == 2'd2)) begin
      response_data <= forward_data;
    end
  end

  // Configuration bus
  always_ff @(posedge clk) begin
    if (apb_reset)
      cfg_valid <= 1'b0;
    else
      cfg_valid <= forward;
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      cfg_write <= request_write;
      cfg_addr <= request_addr;
      cfg_wdata <= request_wdata;
    end
  end

  // Local read data
  always_comb begin
    local_data = '0;
    case (word)
      WORD_CTRL: local_data[0] = enable;
      WORD_STATUS: local_data[1:0] = {accepting, idle};
      WORD_EVENTS: local_data = events;
      WORD_DROP_INNER: local_data = dropped_inner;
      WORD_DROP_OUTER: local_data = dropped_outer;
      WORD_DROP_EVENTS: local_data = dropped_events;
      WORD_TRUNCATED: local_data = truncated_peaks;
      WORD_TOLERANCE: local_data[kf_pkg::TOL_W-1:0] = cfg_tolerance;
      WORD_MIN_DCURV: local_data[kf_pkg::TOL_W-1:0] = cfg_min_dcurv;
      default: begin
        if (is_parameter)
          local_data[kf_pkg::RADIUS_W-1:0] = radius[word[1:0]];
      end
    endcase
  end

  // Control
  always_ff @(posedge clk) begin
    if (core_reset)
      enable <= 1'b0;
    else if (local_write & is_ctrl)
      enable <= request_wdata[0];
  end

  // Status
  always_ff @(posedge clk) begin
    if (core_reset) begin
      accum_empty_seen <= '0;
      pairing_empty_seen <= 1'b0;
      idle <= 1'b0;
    end else begin
      accum_empty_seen <= accum_empty;
      pairing_empty_seen <= pairing_empty;
      idle <= ~accepting & ~enable & ~pipeline_busy & (truncated_sum == '0) & ~pairs_pending
            & (&accum_empty_seen) & pairing_empty_seen;
    end
  end

  // Pairing parameters
  kf_clock_gate u_parameter_gate (
    .clk(clk),
    .enable(local_write & is_parameter),
    .reset(core_reset),
    .test_enable(scan_en),
    .gclk(parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    if (core_reset) begin
      for (int j = 0; j < kf_pkg::RADII; j++)
        radius[j] <= '0;
      cfg_tolerance <= '0;
      cfg_min_dcurv <= '0;
    end else if (local_write) begin
      if ((word >= WORD_RADIUS0) & (word <= WORD_RADIUS3))
        radius[word[1:0]] <= request_wdata[kf_pkg::RADIUS_W-1:0];
      if (word == WORD_TOLERANCE)
        cfg_tolerance <= request_wdata[kf_pkg::TOL_W-1:0];
      if (word == WORD_MIN_DCURV)
        cfg_min_dcurv <= request_wdata[kf_pkg::TOL_W-1:0];
    end
  end

  for (genvar j = 0; j < kf_pkg::RADII; j++) begin : gen_radius
    assign cfg_radius[j*kf_pkg::RADIUS_W +: kf_pkg::RADIUS_W] = radius[j];
  end

  // Truncation sum, two cycles behind the slices: pairs of slices first,
  // then the four pair sums
  logic [9:0] truncated_pair [SLICES/2];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int i = 0; i < SLICES / 2; i++)
        truncated_pair[i] <= '0;
    end else begin
      for (int i = 0; i < SLICES / 2; i++)
        truncated_pair[i] <= 10'(truncated[2*i]) + 10'(truncated[2*i+1]);
    end
  end

  always_comb begin
    pairs_pending = 1'b0;
    for (int i = 0; i < SLICES / 2; i++)
      pairs_pending = pairs_pending | (truncated_pair[i] != '0);
  end

  always_comb begin
    truncated_total = '0;
    for (int i = 0; i < SLICES / 2; i++)
      truncated_total = truncated_total + SUM_W'(truncated_pair[i]);
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      truncated_sum <= '0;
    else
      truncated_sum <= truncated_total;
  end

  // Counters
  always_ff @(posedge clk) begin
    if (core_reset) begin
      events <= '0;
      dropped_inner <= '0;
      dropped_outer <= '0;
      dropped_events <= '0;
    end else begin
      events <= events + 32'(event_end);
      dropped_inner <= dropped_inner + 32'(drop_inner);
      dropped_outer <= dropped_outer + 32'(drop_outer);
      dropped_events <= dropped_events + 32'(drop_event);
    end
  end

  // TRUNCATED in two halves: the low bits take the sum and hand their carry to
  // the high bits a cycle later, so that no adder spans the whole word. A
  // read adds the carry still in flight.
  logic [LOW_W-1:0]    truncated_low;
  logic [31-LOW_W:0]   truncated_high;
  logic                truncated_carry;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      truncated_low <= '0;
      truncated_carry <= 1'b0;
      truncated_high <= '0;
    end else begin
      {truncated_carry, truncated_low} <= {1'b0, truncated_low} + (LOW_W + 1)'(truncated_sum);
      truncated_high <= truncated_high + (32 - LOW_W)'(truncated_carry);
    end
  end

  assign truncated_peaks = {truncated_high + (32 - LOW_W)'(truncated_carry), truncated_low};

endmodule
