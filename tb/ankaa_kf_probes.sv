// Assertions on internal signals, bound into the RTL. Netlists do not keep
// these names, so only make probes compiles this file with the bench.

// Bank clock gate and RAM in reset
module kf_bank_probe (
  input logic clk,
  input logic rst,
  input logic clock_on,
  input logic gate_open,
  input logic op_valid,
  input logic vote_valid,
  input logic read_valid,
  input logic write_valid
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      started <= 1'b1;

    if (started) begin
      if ((op_valid || vote_valid || read_valid || write_valid) && !gate_open)
        $error("PROBE FAIL %m: bank registers must load but the clock gate is closed");
      if (gate_open != (clock_on || rst))
        $error("PROBE FAIL %m: gate enable %0d with clock_on %0d and reset %0d", gate_open, clock_on, rst);
    end
  end

  // The RAM is idle in every cycle that follows a reset edge, because its
  // address registers hold whatever they had before the reset
  logic reset_before = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_before && (read_valid || write_valid))
      $error("PROBE FAIL %m: bank RAM read %0d, write %0d in the cycle after a reset edge", read_valid, write_valid);
    reset_before <= rst;
  end

endmodule

// Accumulator partition: bank clock enables and the empty flag
module kf_accum_probe (
  input logic clk,
  input logic rst,
  input logic inner_valid,
  input logic outer_valid,
  input logic inner_active,
  input logic outer_active,
  input logic event_last,
  input logic sequencer_active,
  input logic inner_clock_on,
  input logic outer_clock_on,
  input logic clearing,
  input logic event_open,
  input logic result_valid,
  input logic inner_holding,
  input logic outer_holding,
  input logic bc_inner_valid,
  input logic bc_outer_valid,
  input logic bc_last,
  input logic accum_empty
);

  logic       started = 1'b0;
  logic [1:0] inner_history = '0;
  logic [1:0] outer_history = '0;
  logic [1:0] reset_history = '0;
  logic [4:0] clear_history = '0;
  logic       busy_before = 1'b0;

  // The bank clocks run in the two cycles after any activity of the stream
  // or the sequencer, and in the two after reset. The same rule closes them
  // in every other cycle.
  always_ff @(posedge clk) begin
    if (rst)
      started <= 1'b1;

    if (started && (reset_history == '0)) begin
      if (inner_clock_on != (|inner_history))
        $error("PROBE FAIL %m: inner bank clocks %0d after inner activity %b", inner_clock_on, inner_history);
      if (outer_clock_on != (|outer_history))
        $error("PROBE FAIL %m: outer bank clocks %0d after outer activity %b", outer_clock_on, outer_history);
    end

    inner_history <= {inner_history[0], inner_valid | inner_active | event_last | sequencer_active};
    outer_history <= {outer_history[0], outer_valid | outer_active | event_last | sequencer_active};
    reset_history <= {reset_history[0], rst};
  end

  // A partition that holds an open event, scans or still holds peaks is not
  // empty. The clear pass after reset and the four cycles after it are
  // exempt, because the partition reads as empty there by design.
  always_ff @(posedge clk) begin
    if (started && !rst && (clear_history == '0) && busy_before && accum_empty)
      $error("PROBE FAIL %m: accum_empty high in the cycle after the partition held an event");

    busy_before <= event_open | sequencer_active | result_valid | inner_holding | outer_holding;
    clear_history <= {clear_history[3:0], clearing | rst};
  end

  // A stub or event end at the partition's inputs clears the empty flag in
  // the next cycle, also during the clear pass after reset
  logic arrived_before = 1'b0;

  always_ff @(posedge clk) begin
    if (started && arrived_before && accum_empty)
      $error("PROBE FAIL %m: accum_empty high in the cycle after a broadcast beat arrived");
    arrived_before <= bc_inner_valid | bc_outer_valid | bc_last;
  end

endmodule

// Top: outer peak slices, pairing arbiter and configuration
module ankaa_kf_probe (
  input logic clk,
  input logic core_reset,
  input logic idle
);

  import kf_pkg::*;

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset)
      started <= 1'b1;
  end

  // Outer peak slices never fill their skid register. The pairing drops
  // ready on an outer port only while both list banks are taken, and by
  // then the next outer peaks are still in the partitions' stores.
  for (genvar p = 0; p < PARTS; p++) begin : g_outer
    logic [PEAK_W:0] local_skid;
    logic [PEAK_W:0] pairing_skid;
    logic [PEAK_W:0] local_skid_before;
    logic [PEAK_W:0] pairing_skid_before;

    assign local_skid = {gen_slice[p].u_outer_local.skid_done, gen_slice[p].u_outer_local.skid_data};
    assign pairing_skid = {gen_slice[p].u_outer.skid_done, gen_slice[p].u_outer.skid_data};

    always_ff @(posedge clk) begin
      if (started) begin
        if (gen_slice[p].u_outer_local.skid_valid)
          $error("PROBE FAIL %m: skid register of the outer slice beside partition %0d holds a beat", p);
        if (gen_slice[p].u_outer.skid_valid)
          $error("PROBE FAIL %m: skid register of the outer slice beside the pairing, port %0d, holds a beat", p);
        if (local_skid != local_skid_before)
          $error("PROBE FAIL %m: skid data of the outer slice beside partition %0d loaded", p);
        if (pairing_skid != pairing_skid_before)
          $error("PROBE FAIL %m: skid data of the outer slice beside the pairing, port %0d, loaded", p);
      end
      local_skid_before <= local_skid;
      pairing_skid_before <= pairing_skid;
    end
  end

  // Base step of every partition: the register file writes it only while
  // STATUS.IDLE is set, and the vote path takes it as static. A forwarded
  // write lands three cycles after the register file accepts it.
  logic [15:0] base_step [PARTS];
  logic [15:0] base_step_before [PARTS];
  logic [3:0]  idle_history = '0;
  logic [1:0]  reset_history = '0;

  assign base_step[0] = u_accum0.u_config.base_step;
  assign base_step[1] = u_accum1.u_config.base_step;
  assign base_step[2] = u_accum2.u_config.base_step;
  assign base_step[3] = u_accum3.u_config.base_step;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (started && (idle_history == '0) && (reset_history == '0) && base_step[p] != base_step_before[p])
        $error("PROBE FAIL %m: base step of partition %0d changed from %0d to %0d while the block was busy",
               p, $signed(base_step_before[p]), $signed(base_step[p]));
      base_step_before[p] <= base_step[p];
    end
    idle_history <= {idle_history[2:0], idle};
    reset_history <= {reset_history[0], core_reset};
  end

endmodule

// Pairing arbiter: done beats after every peak, and the end token only on
// the done beat of the last port
module kf_pairing_probe (
  input logic                     clk,
  input logic                     rst,
  input logic [kf_pkg::PARTS-1:0] head_valid,
  input logic [kf_pkg::PARTS-1:0] head_done,
  input logic [kf_pkg::PARTS-1:0] inner_closed,
  input logic [kf_pkg::PARTS-1:0] inner_empty,
  input logic [kf_pkg::PARTS-1:0] pop,
  input logic                     others_ended,
  input logic                     event_end
);

  logic started = 1'b0;
  logic [kf_pkg::PARTS-1:0] popped_done;
  logic [kf_pkg::PARTS-1:0] ended;

  assign popped_done = pop & head_valid & head_done;
  assign ended = inner_closed & inner_empty;

  always_ff @(posedge clk) begin
    if (rst)
      started <= 1'b1;

    if (started && !rst) begin
      if ((|popped_done) && (|(head_valid & ~head_done)))
        $error("PROBE FAIL %m: done beat taken while a port shows a peak");
      if (event_end && !(|popped_done))
        $error("PROBE FAIL %m: end token without a done beat");
      if (event_end && ((ended | popped_done) != '1))
        $error("PROBE FAIL %m: end token while a port has not ended (ended %b, done taken %b)", ended, popped_done);

      // No port finishes ahead of the one being picked
      if (others_ended && !(|popped_done))
        $error("PROBE FAIL %m: every other port has ended while the picked port still has peaks");
    end
  end

endmodule

bind kf_vote_bank kf_bank_probe u_probe (
  .clk(clk),
  .rst(rst),
  .clock_on(clock_on),
  .gate_open(u_gate.open),
  .op_valid(op_valid),
  .vote_valid(vote_valid),
  .read_valid(read_valid),
  .write_valid(write_valid)
);

bind kf_accum kf_accum_probe u_probe (
  .clk(clk),
  .rst(rst),
  .inner_valid(inner_valid),
  .outer_valid(outer_valid),
  .inner_active(inner_active),
  .outer_active(outer_active),
  .event_last(event_last),
  .sequencer_active(sequencer_active),
  .inner_clock_on(inner_clock_on),
  .outer_clock_on(outer_clock_on),
  .clearing(clearing),
  .event_open(event_open),
  .result_valid(result_valid),
  .inner_holding(inner_holding),
  .outer_holding(outer_holding),
  .bc_inner_valid(bc_inner_valid),
  .bc_outer_valid(bc_outer_valid),
  .bc_last(bc_last),
  .accum_empty(accum_empty)
);

bind ankaa_kf ankaa_kf_probe u_probe (
  .clk(clk),
  .core_reset(core_reset),
  .idle(u_regfile.idle)
);

bind kf_pairing kf_pairing_probe u_probe (
  .clk(clk),
  .rst(rst),
  .head_valid(head_valid),
  .head_done(head_done),
  .inner_closed(inner_closed),
  .inner_empty(inner_empty),
  .pop(pop),
  .others_ended(others_ended),
  .event_end(event_end)
);
