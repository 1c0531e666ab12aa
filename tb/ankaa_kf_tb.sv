// Self-checking top-level testbench of ankaa_kf
`timescale 1ns / 1ps

module ankaa_kf_tb;

  import kf_pkg::*;
  import kf_model::*;
  import kf_stimulus::*;

  localparam int APB_TIMEOUT = 64;
  localparam int QUIET_AFTER_RESET = 16;
  localparam int MESSAGE_LIMIT = 40;
  localparam int EVENT_TIMEOUT = 6000;
  localparam int WINDOW_KINKS = 12;
  localparam int WINDOW_EVENTS = 40;

  // Pins
  logic         clk = 0;
  logic         rst_n = 0;
  logic         stub_inner_valid = 0;
  logic [47:0]  stub_inner_data = 0;
  logic         stub_outer_valid = 0;
  logic [47:0]  stub_outer_data = 0;
  logic         stub_last = 0;
  logic [5:0]   stub_event = 0;
  logic         cand_valid;
  logic [95:0]  cand_data;
  logic         cand_last;
  logic [271:0] daq_in = 0;
  logic [271:0] daq_out;
  logic         pclk = 0;
  logic         presetn = 0;
  logic         psel = 0;
  logic         penable = 0;
  logic         pwrite = 0;
  logic [11:0]  paddr = 0;
  logic [31:0]  pwdata = 0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  ankaa_kf dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .stub_inner_valid (stub_inner_valid),
    .stub_inner_data  (stub_inner_data),
    .stub_outer_valid (stub_outer_valid),
    .stub_outer_data  (stub_outer_data),
    .stub_last        (stub_last),
    .stub_event       (stub_event),
    .cand_valid       (cand_valid),
    .cand_data        (cand_data),
    .cand_last        (cand_last),
    .daq_in           (daq_in),
    .daq_out          (daq_out),
    .pclk             (pclk),
    .presetn          (presetn),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Run settings
  string       test_name = "workload";
  int unsigned seed = 1;
  real         period_ns = 0.693;
  int unsigned watchdog_cycles = 40000;

  Random       random;
  Random       garbage;
  Random       steps;
  Config       cfg;
  Model        model;

  // Stub pins and acceptance at the pins
  beat_t       plan [$];
  EventInput   pending;
  EventResult  last_result;
  EventInput   last_input;
  int          inner_in_event = 0;
  int          outer_in_event = 0;
  bit [5:0]    event_number = 6'd5;
  int          event_step_max = 1;
  bit          enable = 0;
  bit          enable_changing = 0;
  bit          accepting = 0;
  int unsigned accepting_changes = 0;
  bit          latency_on = 0;

  // Scoreboard
  Expected     expected [$];
  bit          monitor_on = 0;
  bit          finished_valid = 0;
  bit [5:0]    finished_tag = 0;
  bit          interval_on = 0;
  bit          have_cand_last = 0;
  int unsigned last_cand_last_cycle = 0;
  int unsigned last_output_cycle = 0;
  int unsigned max_event_cycles = 0;
  int unsigned intervals = 0;
  int unsigned max_latency = 0;
  int unsigned last_latency = 0;
  int unsigned latency_events = 0;

  // Counters as the bench sees them
  int unsigned events_count = 0;
  int unsigned drop_inner = 0;
  int unsigned drop_outer = 0;
  int unsigned drop_events = 0;
  int unsigned truncated = 0;

  // Totals for the summary line
  int unsigned events_sent = 0;
  int unsigned events_done = 0;
  int unsigned events_lost = 0;
  int unsigned candidates_expected = 0;
  int unsigned candidates_seen = 0;
  int unsigned apb_accesses = 0;
  int unsigned errors = 0;

  int unsigned cycle = 0;
  int unsigned negedges = 0;
  int unsigned reset_rise_cycle = 0;
  int unsigned last_reset_low_cycle = 0;
  bit [271:0]  daq_history [2];

  // Failure report
  function automatic void fail(string text);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    else if (errors == MESSAGE_LIMIT + 1)
      $display("BENCH FAIL further failures not shown");
  endfunction

  // Clocks
  initial begin
    int unsigned period_ps;
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d clk cycles", watchdog_cycles));
      finish_run();
    end
  end

  // Event bookkeeping at the pins
  function automatic void start_event();
    pending = new();
    inner_in_event = 0;
    outer_in_event = 0;
  endfunction

  function automatic void finalize_event();
    Expected entry;
    pending.tag = event_number;
    last_input = pending;
    last_result = model.run(cfg, pending);
    entry = new(last_result, cycle);
    entry.measure_latency = latency_on;
    if (latency_on && last_result.candidates.size() == 0)
      fail($sformatf("bench: latency event %0d has no candidate", pending.tag));
    expected.push_back(entry);
    truncated += last_result.truncated;
    events_sent++;
    candidates_expected += last_result.candidates.size();
  endfunction

  function automatic void set_accepting(bit value);
    if (value != accepting)
      accepting_changes++;
    accepting = value;
  endfunction

  function automatic void account_beat(beat_t beat);
    bit any = beat.inner_valid || beat.outer_valid || beat.last;
    if (!rst_n)
      return;
    if (any && cycle - reset_rise_cycle < QUIET_AFTER_RESET)
      fail("bench: stub pins active right after the core reset");
    if (beat.last && enable_changing)
      fail("bench: stub_last while CTRL is being written");

    if (!accepting) begin
      drop_inner += beat.inner_valid;
      drop_outer += beat.outer_valid;
      if (beat.last) begin
        drop_events++;
        set_accepting(enable);
        start_event();
      end
      return;
    end

    if (beat.inner_valid) begin
      inner_in_event++;
      if (inner_in_event > STUBS_PER_EVENT || beat.drop_inner)
        drop_inner++;
      else
        pending.inner.push_back(beat.inner);
    end
    if (beat.outer_valid) begin
      outer_in_event++;
      if (outer_in_event > STUBS_PER_EVENT || beat.drop_outer)
        drop_outer++;
      else
        pending.outer.push_back(beat.outer);
    end
    if (beat.last) begin
      if (beat.drop_last) begin
        // The event's stubs stay and join the next event
        drop_events++;
        inner_in_event = 0;
        outer_in_event = 0;
      end
      else begin
        finalize_event();
        set_accepting(enable);
        start_event();
      end
    end
  endfunction

  function automatic void drive_stubs();
    beat_t beat = plan.size() != 0 ? plan.pop_front() : idle_beat();
    stub_inner_valid = beat.inner_valid;
    stub_inner_data = beat.inner_valid ? 48'(beat.inner) : 48'({garbage.next(), garbage.next()});
    stub_outer_valid = beat.outer_valid;
    stub_outer_data = beat.outer_valid ? 48'(beat.outer) : 48'({garbage.next(), garbage.next()});
    stub_last = beat.last;
    stub_event = beat.last ? event_number : 6'(garbage.next());
    account_beat(beat);
    if (beat.last)
      event_number = event_number + 6'(steps.range(1, event_step_max));
  endfunction

  // Candidate stream
  function automatic void report_expected(Expected entry);
    int shown = 0;
    if (entry.reported)
      return;
    entry.reported = 1;
    $display("  event %0d expects %0d candidates, %0d not yet seen, with %s:",
             entry.tag, entry.candidates.size(), entry.missing(), cfg.describe());
    foreach (entry.candidates[i]) begin
      if (entry.seen[i])
        continue;
      if (shown == 12) begin
        $display("    ...");
        break;
      end
      $display("    expected %s", describe_candidate(entry.candidates[i]));
      shown++;
    end
  endfunction

  function automatic void take_candidate(bit [95:0] data);
    bit [5:0] tag = data[95:90];
    Expected entry;
    int index;
    candidates_seen++;
    last_output_cycle = cycle;
    assert (!(finished_valid && tag == finished_tag && (expected.size() == 0 || expected[0].tag != tag)))
      else fail($sformatf("candidate of event %0d after its cand_last: %s", tag, describe_candidate(data)));
    if (expected.size() == 0) begin
      fail($sformatf("candidate with no event outstanding: %s", describe_candidate(data)));
      return;
    end
    entry = expected[0];
    index = entry.find(data);
    if (index < 0) begin
      fail($sformatf("event %0d: unexpected candidate %s", entry.tag, describe_candidate(data)));
      report_expected(entry);
      return;
    end
    entry.seen[index] = 1;
    if (!entry.got_first) begin
      entry.got_first = 1;
      if (entry.measure_latency) begin
        latency_events++;
        last_latency = cycle - entry.last_cycle;
        if (last_latency > max_latency)
          max_latency = last_latency;
      end
    end
  endfunction

  function automatic void take_last(bit [95:0] data);
    Expected entry;
    last_output_cycle = cycle;
    if (data[89:0] != 0)
      fail($sformatf("cand_last carries data below the tag: %h", data));
    if (expected.size() == 0)
      fail($sformatf("cand_last of event %0d with no event outstanding", data[95:90]));
    else begin
      entry = expected.pop_front();
      if (data[95:90] != entry.tag)
        fail($sformatf("cand_last carries tag %0d, event %0d expected", data[95:90], entry.tag));
      if (entry.missing() != 0) begin
        fail($sformatf("event %0d ended with %0d of %0d candidates missing", entry.tag, entry.missing(), entry.candidates.size()));
        report_expected(entry);
      end
      events_done++;
    end
    events_count++;
    if (interval_on && have_cand_last) begin
      intervals++;
      if (cycle - last_cand_last_cycle > max_event_cycles)
        max_event_cycles = cycle - last_cand_last_cycle;
    end
    have_cand_last = 1;
    last_cand_last_cycle = cycle;
    finished_valid = 1;
    finished_tag = data[95:90];
  endfunction

  function automatic void check_outputs();
    if ($isunknown({cand_valid, cand_last})) begin
      fail("cand_valid or cand_last unknown");
      return;
    end
    assert (!(cand_valid && cand_last))
      else fail("cand_valid and cand_last high together");
    if (cand_valid)
      take_candidate(cand_data);
    else if (cand_last)
      take_last(cand_data);
  endfunction

  // Readout bus: daq_out is daq_in of two cycles before, also in reset
  function automatic void check_daq();
    if (negedges >= 3)
      assert (daq_out === daq_history[1])
        else fail($sformatf("daq_out %h differs from daq_in of two cycles before in bits %h", daq_out, daq_out ^ daq_history[1]));
    daq_history[1] = daq_history[0];
    daq_history[0] = garbage.wide();
    daq_in = daq_history[0];
  endfunction

  always @(negedge clk) begin
    negedges++;
    if (!rst_n)
      last_reset_low_cycle = cycle;
    if (monitor_on)
      check_outputs();
    check_daq();
    drive_stubs();
  end

  // Core reset, with the bench's view of what it clears
  function automatic void on_core_reset();
    events_lost += expected.size();
    expected.delete();
    start_event();
    set_accepting(0);
    enable = 0;
    cfg.clear();
    events_count = 0;
    drop_inner = 0;
    drop_outer = 0;
    drop_events = 0;
    truncated = 0;
    finished_valid = 0;
    have_cand_last = 0;
  endfunction

  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 0;
    last_reset_low_cycle = cycle;
    on_core_reset();
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1;
    reset_rise_cycle = cycle;
  endtask

  task automatic core_reset_pulse(int length);
    core_reset_assert();
    repeat (length - 1)
      @(negedge clk);
    core_reset_release();
  endtask

  // APB master
  function automatic string direction(bit write);
    return write ? "write" : "read";
  endfunction

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output bit error, output bit done,
                              input bit aligned = 0);
    int waited = 0;
    done = 0;
    error = 0;
    read_data = 0;
    if (!aligned)
      @(negedge pclk);
    if (!presetn)
      return;
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : garbage.next();
    @(negedge pclk);
    if (!presetn) begin
      psel = 0;
      return;
    end
    penable = 1;
    forever begin
      if (!presetn) begin
        psel = 0;
        penable = 0;
        return;
      end
      if (pready === 1'b1)
        break;
      if (waited == APB_TIMEOUT) begin
        fail($sformatf("APB %s of 0x%03h: no pready after %0d pclk cycles", direction(write), address, APB_TIMEOUT));
        psel = 0;
        penable = 0;
        return;
      end
      @(negedge pclk);
      waited++;
    end
    error = pslverr;
    read_data = prdata;
    if ($isunknown(pslverr) || (!write && !pslverr && $isunknown(prdata)))
      fail($sformatf("APB access to 0x%03h completes with unknown pslverr or prdata", address));
    if (pslverr === 1'b1 && prdata !== 0)
      fail($sformatf("APB access to 0x%03h refused with prdata %h, not zero", address, prdata));
    @(negedge pclk);
    psel = 0;
    penable = 0;
    apb_accesses++;
    done = 1;
  endtask

  function automatic bit surely_busy();
    return enable || accepting || expected.size() != 0;
  endfunction

  function automatic bit surely_idle();
    return !enable && !accepting && !enable_changing && expected.size() == 0 && rst_n
           && cycle - last_reset_low_cycle > 200 && cycle - last_output_cycle > 16 && plan.size() == 0;
  endfunction

  function automatic bit [31:0] field_mask(bit [11:0] address);
    Config ones = new();
    ones.write(address, 32'hFFFF_FFFF);
    return ones.read(address);
  endfunction

  // One register access, its outcome checked against the register map and the bench's state.
  // expect_error: -2 decides from the state, -1 takes either outcome, 0 or 1 forces it.
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data,
                        output bit [31:0] read_data, output bit error, output bit done,
                        input int expect_error = -2, input bit aligned = 0, input bit compare = 1);
    register_kind_t kind = Config::kind(address);
    bit busy_at_start = surely_busy();
    bit idle_at_start = surely_idle();
    int unsigned start_cycle = cycle;
    int unsigned accepting_at_start = accepting_changes;
    int unsigned events_at_start = events_count;
    bit reset_involved;
    int outcome;

    if (write && kind == REG_CONTROL && data[0] != enable)
      enable_changing = 1;
    apb_transfer(write, address, data, read_data, error, done, aligned);
    enable_changing = 0;
    if (!done)
      return;

    reset_involved = !rst_n || last_reset_low_cycle + 40 >= start_cycle;
    outcome = expect_error;
    if (outcome == -2) begin
      if (kind == REG_UNMAPPED)
        outcome = 1;
      else if (reset_involved)
        outcome = -1;
      else if (write && kind == REG_READ_ONLY)
        outcome = 1;
      else if (write && kind == REG_CONFIG)
        outcome = busy_at_start && surely_busy() ? 1 : idle_at_start && surely_idle() ? 0 : -1;
      else
        outcome = 0;
    end
    if (outcome >= 0 && error != outcome[0])
      fail($sformatf("APB %s of 0x%03h (data %h): pslverr %0d, expected %0d",
                     direction(write), address, data, error, outcome));
    if (error)
      return;

    if (write) begin
      if (kind == REG_CONTROL)
        enable = data[0];
      else if (kind == REG_CONFIG)
        cfg.write(address, data);
      return;
    end
    if (reset_involved || !compare)
      return;
    case (kind)
      REG_CONTROL:
        if (read_data != {31'b0, enable})
          fail($sformatf("CTRL reads %h, expected %h", read_data, {31'b0, enable}));
      REG_CONFIG:
        if (read_data != cfg.read(address))
          fail($sformatf("register 0x%03h reads %h, expected %h", address, read_data, cfg.read(address)));
      default: ;
    endcase
    if (address == ADDR_STATUS) begin
      if (accepting_at_start == accepting_changes && read_data[1] != accepting)
        fail($sformatf("STATUS.ACCEPTING reads %0d, expected %0d", read_data[1], accepting));
      if (busy_at_start && surely_busy() && read_data[0])
        fail("STATUS.IDLE reads 1 while an event is in the block or ENABLE is set");
      if (idle_at_start && surely_idle() && !read_data[0])
        fail("STATUS.IDLE reads 0 with the block empty and disabled");
      if (read_data[31:2] != 0)
        fail($sformatf("STATUS reads %h, unlisted bits set", read_data));
    end
    if (address == ADDR_EVENTS && (read_data < events_at_start || read_data > events_count))
      fail($sformatf("EVENTS reads %0d, expected %0d to %0d", read_data, events_at_start, events_count));
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data, int expect_error = -2);
    bit [31:0] read_data;
    bit error;
    bit done;
    access(1, address, data, read_data, error, done, expect_error);
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data, input int expect_error = -2);
    bit error;
    bit done;
    access(0, address, 0, data, error, done, expect_error);
  endtask

  task automatic check_register(bit [11:0] address);
    bit [31:0] data;
    read_register(address, data);
  endtask

  // Waits
  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_plan();
    while (plan.size() != 0)
      @(negedge clk);
  endtask

  task automatic wait_events(int timeout = EVENT_TIMEOUT);
    int waited = 0;
    wait_plan();
    while (expected.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited == timeout) begin
        fail($sformatf("%0d events outstanding %0d cycles after the last stub, first is event %0d",
                       expected.size(), timeout, expected[0].tag));
        report_expected(expected[0]);
        return;
      end
    end
  endtask

  task automatic wait_idle();
    bit [31:0] status;
    for (int poll = 0; poll < 40; poll++) begin
      read_register(ADDR_STATUS, status);
      if (status[0])
        return;
      wait_cycles(20);
    end
    fail("STATUS.IDLE never rose");
  endtask

  task automatic push_idle(int count);
    repeat (count)
      plan.push_back(idle_beat());
  endtask

  task automatic push_last();
    beat_t beat = idle_beat();
    beat.last = 1;
    plan.push_back(beat);
  endtask

  // Configuration, ENABLE and the discarded first event
  task automatic configure(Config next, bit scramble = 0);
    bit [11:0] addresses [$] = {ADDR_THRESH, ADDR_BIN_ORIGIN, ADDR_BIN_SHIFT, ADDR_Q_STEP,
                                ADDR_RADIUS0, ADDR_RADIUS0 + 12'd4, ADDR_RADIUS0 + 12'd8, ADDR_RADIUS0 + 12'd12,
                                ADDR_TOLERANCE, ADDR_MIN_DCURV};
    if (BEND_WINDOWS) begin
      for (int c = 0; c < ALL_COLUMNS; c++)
        for (int l = 1; l <= LAYERS; l++)
          if (next.read(window_address(c, l)) != cfg.read(window_address(c, l)))
            addresses.push_back(window_address(c, l));
    end
    foreach (addresses[a]) begin
      bit [31:0] data = next.read(addresses[a]);
      if (scramble)
        data = data | (garbage.next() & ~field_mask(addresses[a]));
      write_register(addresses[a], data);
    end
  endtask

  task automatic check_configuration();
    bit [11:0] addresses [$] = {ADDR_THRESH, ADDR_BIN_ORIGIN, ADDR_BIN_SHIFT, ADDR_Q_STEP,
                                ADDR_RADIUS0, ADDR_RADIUS0 + 12'd4, ADDR_RADIUS0 + 12'd8, ADDR_RADIUS0 + 12'd12,
                                ADDR_TOLERANCE, ADDR_MIN_DCURV};
    foreach (addresses[a])
      check_register(addresses[a]);
  endtask

  task automatic enable_block(int stubs = 0);
    beat_t beat;
    write_register(ADDR_CTRL, 1);
    for (int i = 0; i < stubs; i++) begin
      beat = idle_beat();
      beat.inner_valid = garbage.chance(70);
      beat.inner = stub_t'(48'({garbage.next(), garbage.next()}));
      beat.outer_valid = garbage.chance(70);
      beat.outer = stub_t'(48'({garbage.next(), garbage.next()}));
      plan.push_back(beat);
    end
    push_last();
    wait_plan();
  endtask

  // ENABLE is sampled at stub_last, so an empty event ends the current one
  task automatic disable_block();
    wait_plan();
    write_register(ADDR_CTRL, 0);
    if (accepting)
      push_last();
    wait_events();
    wait_idle();
  endtask

  function automatic EventBuilder new_event();
    EventBuilder builder = new(cfg, random);
    return builder;
  endfunction

  task automatic send_event(EventBuilder builder, int cycles, bit dense = 0);
    builder.schedule(plan, cycles, dense);
  endtask

  // A plain event: kinks, noise, spread over the slot
  task automatic send_plain(int kinks, int inner_noise, int outer_noise, int cycles);
    EventBuilder builder = new_event();
    repeat (kinks)
      void'(builder.add_kink(0, BINS - 1, 0, BINS - 1));
    builder.add_noise(inner_noise, outer_noise);
    builder.shuffle();
    send_event(builder, cycles);
  endtask

  function automatic Config base_config();
    Config next = new();
    next.thresh_inner = 2;
    next.thresh_outer = 2;
    next.bin_origin = 512;
    next.bin_shift = 5;
    next.q_step = 12;
    next.radius = '{30, 70, 120, 200};
    next.tolerance = 2;
    next.min_dcurv = 1;
    return next;
  endfunction

  task automatic check_counters();
    bit [31:0] value;
    read_register(ADDR_EVENTS, value);
    if (value != events_count)
      fail($sformatf("EVENTS reads %0d, bench counts %0d", value, events_count));
    read_register(ADDR_DROP_INNER, value);
    if (value != drop_inner)
      fail($sformatf("DROP_INNER reads %0d, bench counts %0d", value, drop_inner));
    read_register(ADDR_DROP_OUTER, value);
    if (value != drop_outer)
      fail($sformatf("DROP_OUTER reads %0d, bench counts %0d", value, drop_outer));
    read_register(ADDR_DROP_EVENTS, value);
    if (value != drop_events)
      fail($sformatf("DROP_EVENTS reads %0d, bench counts %0d", value, drop_events));
    read_register(ADDR_TRUNCATED, value);
    if (value != truncated)
      fail($sformatf("TRUNCATED reads %0d, bench counts %0d", value, truncated));
  endtask

  task automatic start_up();
    rst_n = 0;
    presetn = 0;
    wait_cycles(16);
    monitor_on = 1;
    wait_cycles(48);
    @(negedge pclk);
    presetn = 1;
    core_reset_release();
    wait_cycles(250);
    check_register(ADDR_STATUS);
  endtask

  // Workload: full events at one event every 648 cycles
  task automatic test_workload();
    Config next = new();
    next.thresh_inner = 3;
    next.thresh_outer = 3;
    next.bin_origin = 1024;
    next.bin_shift = 4;
    next.q_step = 16;
    next.radius = '{40, 90, 150, 220};
    next.tolerance = 2;
    next.min_dcurv = 1;
    configure(next);
    enable_block();

    interval_on = 1;
    for (int e = 0; e < 21; e++) begin
      EventBuilder builder = new_event();
      repeat (6)
        void'(builder.add_kink(0, 12, 0, 10));
      builder.add_noise(STUBS_PER_EVENT - builder.inner.size(), STUBS_PER_EVENT - builder.outer.size());
      builder.shuffle();
      send_event(builder, 648);
    end

    // Full caps in every event keep the pairing time, and so the interval, constant
    while (plan.size() != 0) begin
      @(negedge clk);
      if (plan.size() % 648 == 0 && events_sent > 1)
        for (int p = 0; p < PARTS; p++)
          if (last_result.inner_count[p] < INNER_CAP || last_result.outer_count[p] < OUTER_CAP)
            $display("bench: event %0d partition %0d has %0d inner and %0d outer peaks, below the caps",
                     last_result.tag, p, last_result.inner_count[p], last_result.outer_count[p]);
    end
    wait_events();
    if (intervals < 19)
      fail($sformatf("only %0d event intervals measured", intervals));
    $display("FIGURE event_cycles %0d", max_event_cycles);
  endtask

  // Directed latency events: inner peaks without a match ahead of the first
  // matched one in the pairing's check order, the bin of the matched kink,
  // and late outer peaks of the last partition with their bin
  localparam int LATENCY_CASES = 5;
  localparam int CASE_AHEAD [LATENCY_CASES] = '{0, 1, 16, 63, 0};
  localparam int CASE_KINK_BIN [LATENCY_CASES] = '{56, 56, 56, BINS - 1, 56};
  localparam int CASE_LATE_OUTER [LATENCY_CASES] = '{0, 0, 0, OUTER_CAP, OUTER_CAP};
  localparam int CASE_LATE_BIN [LATENCY_CASES] = '{BINS - 1, BINS - 1, BINS - 1, BINS - 1, BINS - 2};

  // Latency of a directed event with no unmatched inner peak ahead and no
  // outer backlog (Ankaa-KF interface, section "Latency")
  localparam int BASE_LATENCY = 87;

  // Latency: isolated events with candidates, then the directed events
  task automatic test_latency();
    Config next = base_config();
    next.tolerance = 31;
    next.min_dcurv = 0;
    configure(next);
    enable_block();

    latency_on = 1;
    for (int e = 0; e < 8; e++) begin
      EventBuilder builder = new_event();
      repeat (2)
        void'(builder.add_kink(2, 60, 0, BINS - 1));
      builder.add_noise(12, 12);
      builder.shuffle();
      send_event(builder, 100);
      wait_events();
      wait_cycles(100);
    end
    $display("bench: isolated events, longest latency %0d cycles", max_latency);

    latency_on = 0;
    disable_block();
    configure(directed_config());
    enable_block();

    latency_on = 1;
    for (int i = 0; i < LATENCY_CASES; i++) begin
      EventBuilder builder;
      int ahead;
      int backlog;
      if (!build_directed(CASE_AHEAD[i], CASE_KINK_BIN[i], CASE_LATE_OUTER[i], CASE_LATE_BIN[i],
                          builder, ahead, backlog)) begin
        fail($sformatf("bench: no event found with %0d unmatched inner peaks ahead of the first match", CASE_AHEAD[i]));
        continue;
      end
      builder.shuffle();
      send_event(builder, 250);
      wait_events();
      $display("bench: %0d unmatched inner peaks ahead of the first match, %0d outer peaks in bin %0d, outer backlog %0d, latency %0d cycles",
               ahead, CASE_LATE_OUTER[i], CASE_LATE_BIN[i], backlog, last_latency);
      if (last_latency != BASE_LATENCY + ahead + backlog)
        fail($sformatf("latency %0d cycles, where %0d + %0d + %0d are due", last_latency, BASE_LATENCY, ahead, backlog));
      wait_cycles(100);
    end
    latency_on = 0;

    if (latency_events != 8 + LATENCY_CASES)
      fail($sformatf("latency measured on %0d of %0d events", latency_events, 8 + LATENCY_CASES));
    $display("FIGURE latency_cycles %0d", max_latency);
  endtask

  // Radii of at most 8 move a projection by less than one bin across all 32
  // columns, so an inner peak five bins or more from every outer peak never
  // matches at tolerance 0.
  localparam int CLEAR_BINS = 5;

  function automatic Config directed_config();
    Config next = base_config();
    next.thresh_inner = 3;
    next.thresh_outer = 3;
    next.bin_origin = 1024;
    next.bin_shift = 3;
    next.q_step = 40;
    next.radius = '{2, 4, 6, 8};
    next.tolerance = 0;
    next.min_dcurv = 1;
    return next;
  endfunction

  // Position of the first matched inner peak in the pairing's check order
  // (partition, bin, column), or -1 without a candidate. Also the outer
  // backlog: the most outer peaks that one partition's port still holds
  // after its last scan step, and the kept outer peaks of a partition in
  // one bin.
  function automatic int matched_position(EventBuilder builder, int part, int bin,
                                          output int backlog, output int kept);
    EventInput trial = new();
    EventResult result;
    trial.inner = builder.inner;
    trial.outer = builder.outer;
    result = model.run(cfg, trial);
    backlog = 0;
    kept = 0;
    for (int p = 0; p < PARTS; p++) begin
      int from_bin [BINS];
      int count = 0;
      for (int b = 0; b < BINS; b++)
        from_bin[b] = 0;
      for (int e = OUTER_CAP * p; e < OUTER_CAP * (p + 1); e++)
        if (result.outer_valid[e]) begin
          for (int b = 0; b <= int'(result.outer_list[e].bin); b++)
            from_bin[b]++;
          if (p == part && result.outer_list[e].bin == bin)
            kept++;
        end
      for (int b = 0; b < BINS; b++)
        if (from_bin[b] - (BINS - 1 - b) > count)
          count = from_bin[b] - (BINS - 1 - b);
      if (count > backlog)
        backlog = count;
    end
    if (result.candidates.size() == 0)
      return -1;
    foreach (result.inner_peaks[i])
      if (result.inner_peaks[i].column == int'(result.candidates[0][89:85])
          && result.inner_peaks[i].bin == int'(result.candidates[0][84:79]))
        return i;
    return -1;
  endfunction

  // The kink sits in the partition that holds the match. Every partition
  // ahead of it gets a full inner store of single inner tracks, and its own
  // partition gets the rest below the kink's bin.
  function automatic bit build_directed(int ahead, int kink_bin, int late_outer, int late_bin,
                                        output EventBuilder builder, output int found, output int backlog);
    int part = ahead / INNER_CAP < PARTS ? ahead / INNER_CAP : PARTS - 1;
    int top_bin = kink_bin - CLEAR_BINS;
    int kept;
    for (int attempt = 0; attempt < 40; attempt++) begin
      int columns [$];
      builder = new_event();
      for (int k = 0; k < COLUMNS; k++)
        columns.push_back(COLUMNS * part + k);
      if (!builder.add_kink(kink_bin, kink_bin, 0, BINS - 1, columns)
          || matched_position(builder, PARTS - 1, late_bin, backlog, kept) != 0)
        continue;

      for (int k = 0; k < COLUMNS && kept < late_outer; k++)
        if (builder.add_track(COLUMNS * (PARTS - 1) + k, late_bin, 1, 3'b111))
          void'(matched_position(builder, PARTS - 1, late_bin, backlog, kept));

      // Two spare tracks fill a store even when two tracks share a cell
      for (int p = 0; p < part; p++) begin
        for (int t = 0; t < INNER_CAP + 2; t++) begin
          int column = COLUMNS * p + random.range(0, COLUMNS - 1);
          int bin = random.range(0, top_bin);
          void'(builder.add_track(column, bin, 0, 3'b111));
        end
      end

      found = matched_position(builder, PARTS - 1, late_bin, backlog, kept);
      for (int t = 0; t < 200 && found >= 0 && found < ahead; t++) begin
        int column = COLUMNS * part + random.range(0, COLUMNS - 1);
        int bin = random.range(0, top_bin);
        if (builder.add_track(column, bin, 0, 3'b111))
          found = matched_position(builder, PARTS - 1, late_bin, backlog, kept);
      end
      if (found == ahead && kept == late_outer)
        return 1;
    end
    return 0;
  endfunction

  // Core reset alone, in mid-traffic
  task automatic after_core_reset(Config next, bit full_check, int events);
    bit [31:0] value;
    check_register(ADDR_CTRL);
    check_register(ADDR_THRESH);
    check_register(ADDR_RADIUS0 + 12'd8);
    read_register(ADDR_EVENTS, value);
    if (value != 0)
      fail($sformatf("EVENTS reads %0d after core reset", value));
    if (full_check) begin
      check_configuration();
      check_counters();
    end

    // Stubs and an event while disabled
    send_plain(0, 20, 20, 40);
    wait_plan();
    wait_idle();
    configure(next);

    // ENABLE set during stubs: the rest of that event is discarded
    begin
      EventBuilder builder = new_event();
      beat_t beats [$];
      void'(builder.add_kink(0, BINS - 1, 0, BINS - 1));
      builder.add_noise(60, 60);
      builder.shuffle();
      builder.schedule(beats, 300);
      repeat (150)
        plan.push_back(beats.pop_front());
      write_register(ADDR_CTRL, 1);
      if (plan.size() == 0)
        fail("bench: discarded event ended before ENABLE was set");
      while (beats.size() != 0)
        plan.push_back(beats.pop_front());
    end
    repeat (events)
      send_plain(3, 120, 120, 300);
    wait_events();
  endtask

  task automatic test_core_reset();
    Config next = base_config();
    bit [31:0] read_data;
    bit error;
    bit done;
    configure(next);
    enable_block(20);
    repeat (2)
      send_plain(3, 150, 150, 300);
    wait_events();

    // Two cycles in mid-event, banks full of votes
    begin
      EventBuilder builder = new_event();
      beat_t beats [$];
      repeat (3)
        void'(builder.add_kink(0, BINS - 1, 0, BINS - 1));
      builder.add_noise(300, 300);
      builder.shuffle();
      builder.schedule(beats, 400);
      repeat (250)
        plan.push_back(beats.pop_front());
      wait_plan();
      core_reset_pulse(2);
      wait_cycles(QUIET_AFTER_RESET);
    end
    next = new();
    random_config(next, random);
    after_core_reset(next, 1, 1);

    // 13 cycles while an event scans
    send_plain(3, 100, 100, 200);
    wait_plan();
    wait_cycles(20);
    core_reset_pulse(13);
    wait_cycles(QUIET_AFTER_RESET);
    next = new();
    random_config(next, random);
    after_core_reset(next, 0, 1);

    // 100 cycles with stubs and a refused access inside, an access in the first pclk cycle after
    send_plain(2, 300, 300, 400);
    wait_cycles(200);
    fork
      begin
        core_reset_assert();
        plan.delete();
        send_plain(0, 40, 40, 60);
        wait_cycles(98 - QUIET_AFTER_RESET);
        plan.delete();
        wait_cycles(QUIET_AFTER_RESET);
        @(posedge pclk);
        core_reset_release();
      end
      begin
        wait_cycles(2);
        access(1, ADDR_CTRL, 1, read_data, error, done, 1);
      end
    join
    // The clear pass holds no event, so a configuration write right after the reset is performed
    access(1, ADDR_THRESH, 32'h0000_0102, read_data, error, done, 0, 0);
    check_register(ADDR_THRESH);
    access(1, ADDR_CTRL, 1, read_data, error, done, 0, 0);
    check_register(ADDR_CTRL);
    write_register(ADDR_CTRL, 0);
    wait_cycles(QUIET_AFTER_RESET);
    next = new();
    random_config(next, random);
    after_core_reset(next, 0, 1);

    // 300 cycles with a write and a read inside
    send_plain(2, 200, 200, 300);
    wait_cycles(150);
    fork
      begin
        core_reset_assert();
        plan.delete();
        wait_cycles(299);
        core_reset_release();
      end
      begin
        wait_cycles(2);
        access(1, ADDR_THRESH, 32'h0000_0303, read_data, error, done, 1);
        access(0, ADDR_RADIUS0, 0, read_data, error, done, 1);
      end
    join
    wait_cycles(QUIET_AFTER_RESET);
    check_register(ADDR_THRESH);
    next = new();
    random_config(next, random);
    after_core_reset(next, 0, 2);
  endtask

  // APB reset alone
  task automatic apb_reset_assert();
    @(negedge pclk);
    presetn = 0;
    psel = 0;
    penable = 0;
  endtask

  // Holds presetn low for the given pclk cycles and releases it on a falling pclk edge
  task automatic apb_reset_release(int cycles);
    for (int i = 1; i <= cycles; i++) begin
      @(negedge pclk);
      if (i >= 3 && pready !== 1'b0)
        fail("pready not low during APB reset");
    end
    presetn = 1;
    fork
      repeat (2) begin
        @(negedge pclk);
        if (pready !== 1'b0)
          fail("pready high in the two pclk cycles after APB reset");
      end
    join_none
  endtask

  task automatic test_apb_reset();
    Config next = base_config();
    bit [31:0] read_data;
    bit [31:0] old_value;
    bit error;
    bit done;
    configure(next);
    enable_block();
    for (int e = 0; e < 8; e++)
      send_plain(3, 180, 180, 420);

    // Reset with no access pending, then a read in the first cycle
    wait_cycles(300);
    apb_reset_assert();
    apb_reset_release(4);
    access(0, ADDR_EVENTS, 0, read_data, error, done, 0, 1);
    if (!done)
      fail("read in the first pclk cycle after APB reset not performed");

    // Reset cutting a read, then another read in the first cycle
    wait_cycles(400);
    fork
      access(0, ADDR_STATUS, 0, read_data, error, done);
      begin
        repeat (3)
          @(negedge pclk);
        apb_reset_assert();
      end
    join
    apb_reset_release(3);
    access(0, ADDR_DROP_INNER, 0, read_data, error, done, 0, 1);
    if (!done || read_data != drop_inner)
      fail($sformatf("DROP_INNER after APB reset reads %0d, expected %0d", read_data, drop_inner));

    // Reset cutting a CTRL write of the value it already has
    wait_cycles(300);
    fork
      access(1, ADDR_CTRL, 1, read_data, error, done);
      begin
        repeat (4)
          @(negedge pclk);
        apb_reset_assert();
      end
    join
    apb_reset_release(5);
    check_register(ADDR_CTRL);
    wait_events();
    disable_block();

    // Pending configuration writes cut at each phase of the handshake
    for (int k = 1; k <= 7; k++) begin
      bit [31:0] value = {22'b0, 2'(k), 6'b0, 2'(k + 1)};
      read_register(ADDR_THRESH, old_value);
      fork
        access(1, ADDR_THRESH, value, read_data, error, done);
        begin
          repeat (k)
            @(negedge pclk);
          apb_reset_assert();
        end
      join
      apb_reset_release(3);
      access(0, ADDR_THRESH, 0, read_data, error, done, 0, 1, 0);
      if (!done)
        fail("read in the first pclk cycle after APB reset not performed");
      else if (read_data != old_value && read_data != value)
        fail($sformatf("THRESH reads %h after a write cut by APB reset, expected %h or %h", read_data, old_value, value));
      cfg.write(ADDR_THRESH, read_data);
      wait_cycles(30);
    end

    // Write in the first cycle after reset
    apb_reset_assert();
    apb_reset_release(3);
    access(1, ADDR_Q_STEP, 23, read_data, error, done, 0, 1);
    if (!done)
      fail("write in the first pclk cycle after APB reset not performed");
    check_register(ADDR_Q_STEP);
    check_configuration();

    enable_block();
    repeat (3)
      send_plain(3, 150, 150, 400);
    wait_events();
  endtask

  // ENABLE cleared and set in mid-event
  task automatic test_enable();
    Config next = base_config();
    EventBuilder builder;
    beat_t beats [$];
    configure(next);
    enable_block();
    repeat (2)
      send_plain(3, 150, 150, 400);
    wait_events();

    // Clear ENABLE while an event streams
    builder = new_event();
    repeat (3)
      void'(builder.add_kink(0, BINS - 1, 0, BINS - 1));
    builder.add_noise(250, 250);
    builder.shuffle();
    builder.schedule(beats, 900);
    repeat (650)
      plan.push_back(beats.pop_front());
    write_register(ADDR_CTRL, 0);
    check_register(ADDR_STATUS);
    write_register(ADDR_THRESH, 32'h0000_0101, 1);
    check_register(ADDR_THRESH);
    if (plan.size() == 0)
      fail("bench: event ended before the busy checks");
    while (beats.size() != 0)
      plan.push_back(beats.pop_front());

    // Events while disabled are dropped
    send_plain(2, 40, 40, 120);
    send_plain(2, 40, 40, 120);
    wait_events();
    wait_idle();
    check_register(ADDR_STATUS);

    next = new();
    random_config(next, random);
    configure(next);
    check_configuration();

    // Set ENABLE while an event streams: its rest is discarded
    builder = new_event();
    repeat (2)
      void'(builder.add_kink(0, BINS - 1, 0, BINS - 1));
    builder.add_noise(150, 150);
    builder.shuffle();
    beats.delete();
    builder.schedule(beats, 400);
    repeat (200)
      plan.push_back(beats.pop_front());
    write_register(ADDR_CTRL, 1);
    if (plan.size() == 0)
      fail("bench: event ended before ENABLE was set");
    while (beats.size() != 0)
      plan.push_back(beats.pop_front());
    wait_plan();
    check_register(ADDR_STATUS);
    repeat (3)
      send_plain(3, 150, 150, 400);
    wait_events();
  endtask

  // Inner peaks over every cap, outer peaks in the last bins
  task automatic test_peak_caps();
    Config next = new();
    next.thresh_inner = 1;
    next.thresh_outer = 1;
    next.bin_origin = 0;
    next.bin_shift = 5;
    next.q_step = 1;
    next.radius = '{16, 32, 48, 64};
    next.tolerance = 31;
    next.min_dcurv = 0;
    configure(next);
    enable_block();

    for (int e = 0; e < 4; e++) begin
      EventBuilder builder = new_event();
      beat_t beats [$];
      int inner_stubs = 5 + e;
      int outer_stubs = 2 + e;
      for (int i = 0; i < inner_stubs; i++) begin
        stub_t stub;
        void'(builder.place(random.range(0, ALL_COLUMNS - 1), 36 + 3 * i, random.range(1, 3), 0, stub));
        builder.inner.push_back(stub);
      end
      for (int o = 0; o < outer_stubs; o++) begin
        stub_t stub;
        void'(builder.place(random.range(0, ALL_COLUMNS - 1), random.range(61, 63), random.range(4, 6), 256, stub));
        builder.outer.push_back(stub);
      end

      // Inner stream ends well before the outer one
      for (int i = 0; i < 40; i++) begin
        beat_t beat = idle_beat();
        if (i < inner_stubs) begin
          beat.inner_valid = 1;
          beat.inner = builder.inner[i];
          beat.inner.id = 9'(i);
        end
        if (i >= 40 - outer_stubs) begin
          beat.outer_valid = 1;
          beat.outer = builder.outer[i - (40 - outer_stubs)];
          beat.outer.id = 9'(i);
        end
        beat.last = i == 39;
        plan.push_back(beat);
      end
      wait_plan();
      for (int p = 0; p < PARTS; p++)
        if (last_result.inner_count[p] <= INNER_CAP)
          fail($sformatf("bench: partition %0d has %0d inner peaks, not over the cap", p, last_result.inner_count[p]));
      if (last_result.candidates.size() == 0)
        fail("bench: peak-cap event without candidates");
      push_idle(200);
    end
    wait_events();

    // Capped events back to back. Pairing one takes longer than the 64-cycle
    // hold between scans, so the peak stores fill and accum_busy holds the
    // broadcast.
    for (int e = 0; e < 10; e++) begin
      EventBuilder builder = new_event();
      beat_t beats [$];
      for (int i = 0; i < 3; i++) begin
        stub_t stub;
        void'(builder.place(random.range(0, ALL_COLUMNS - 1), 8 + 20 * i + random.range(0, 4), random.range(1, 3), 0, stub));
        builder.inner.push_back(stub);
      end
      for (int o = 0; o < 2; o++) begin
        stub_t stub;
        void'(builder.place(random.range(0, ALL_COLUMNS - 1), 2 + 4 * o, random.range(4, 6), 256, stub));
        builder.outer.push_back(stub);
      end
      builder.schedule(beats, 3, 1);
      foreach (beats[b])
        plan.push_back(beats[b]);
    end
    wait_plan();
    for (int p = 0; p < PARTS; p++)
      if (last_result.inner_count[p] <= INNER_CAP)
        fail($sformatf("bench: back-to-back event has %0d inner peaks in partition %0d, not over the cap",
                       last_result.inner_count[p], p));
    wait_events();
  endtask

  // Back-to-back events and empty events
  task automatic send_few(int inner_stubs, int outer_stubs);
    EventBuilder builder = new_event();
    for (int i = 0; i < inner_stubs; i++) begin
      stub_t stub;
      void'(builder.place(random.range(0, ALL_COLUMNS - 1), random.range(4, 60), random.range(1, 3), 0, stub));
      builder.inner.push_back(stub);
    end
    for (int o = 0; o < outer_stubs; o++) begin
      stub_t stub;
      void'(builder.place(random.range(0, ALL_COLUMNS - 1), random.range(4, 60), random.range(4, 6), 0, stub));
      builder.outer.push_back(stub);
    end
    send_event(builder, inner_stubs > outer_stubs ? inner_stubs : outer_stubs, 1);
  endtask

  task automatic test_overlap();
    Config next = base_config();
    next.thresh_inner = 1;
    next.thresh_outer = 1;
    next.q_step = 8;
    next.tolerance = 4;
    next.min_dcurv = 0;
    configure(next);
    enable_block();

    for (int group = 0; group < 3; group++) begin
      if (group == 1) begin
        push_last();
        push_last();
      end
      send_few(6, 3);
      send_few(3, 4);
      push_last();
      send_few(5, 2);
      push_last();
      send_few(0, 2);
      send_few(2, 0);
      push_last();
      wait_events();
      wait_cycles(50);
    end
  endtask

  // Extreme columns, votes on one cell in consecutive cycles, votes at the scan's first and last bins
  function automatic beat_t stub_beat(bit outer_stream, stub_t stub, int id);
    beat_t beat = idle_beat();
    stub.id = 9'(id);
    if (outer_stream) begin
      beat.outer_valid = 1;
      beat.outer = stub;
    end
    else begin
      beat.inner_valid = 1;
      beat.inner = stub;
    end
    return beat;
  endfunction

  task automatic test_extremes();
    Config next = new();
    int columns [$];
    EventBuilder builder;
    beat_t beats [$];
    stub_t inner_track [$];
    stub_t outer_track [$];
    next.thresh_inner = 3;
    next.thresh_outer = 3;
    next.bin_origin = 0;
    next.bin_shift = 6;
    next.q_step = 20;
    next.radius = '{20, 40, 60, 80};
    next.tolerance = 1;
    next.min_dcurv = 0;
    configure(next);
    enable_block();
    for (int p = 0; p < PARTS; p++) begin
      columns.push_back(COLUMNS * p);
      columns.push_back(COLUMNS * p + COLUMNS - 1);
    end

    // Both charges at the first and last column of every partition
    for (int e = 0; e < 6; e++) begin
      builder = new_event();
      repeat (4)
        void'(builder.add_kink(0, BINS - 1, 0, BINS - 1, columns));
      foreach (columns[c]) begin
        void'(builder.add_track(columns[c], random.range(0, BINS - 1), 0, 3'b111));
        void'(builder.add_track(columns[c], random.range(0, BINS - 1), 1, 3'b111));
      end
      builder.add_noise(20, 20);
      builder.shuffle();
      send_event(builder, 200);
    end
    wait_events();

    // One cell voted in consecutive cycles, then at spacings of two and three
    builder = new_event();
    if (!builder.add_kink(0, BINS - 1, 0, BINS - 1))
      fail("bench: no kink for the back-to-back votes");
    for (int s = 0; s < 2; s++) begin
      stub_t track [$] = s != 0 ? builder.outer : builder.inner;
      int id = 40;
      beats.delete();
      repeat (4)
        beats.push_back(stub_beat(s[0], track[0], id++));
      beats.push_back(stub_beat(s[0], track[1], id++));
      beats.push_back(idle_beat());
      beats.push_back(stub_beat(s[0], track[1], id++));
      beats.push_back(stub_beat(s[0], track[2], id++));
      beats.push_back(idle_beat());
      beats.push_back(idle_beat());
      beats.push_back(stub_beat(s[0], track[2], id++));
      foreach (beats[b])
        plan.push_back(beats[b]);
    end
    push_last();
    wait_events();
    if (last_result.candidates.size() == 0)
      fail("bench: back-to-back event without candidates");

    // Last votes at bin 0 as the scan starts, and the next event's first votes at bin 63
    for (int e = 0; e < 3; e++) begin
      builder = new_event();
      if (!builder.add_kink(0, 0, 0, BINS - 1))
        fail("bench: no kink at bin 0");
      if (!builder.add_kink(BINS - 1, BINS - 1, 0, BINS - 1))
        fail("bench: no kink at bin 63");
      inner_track = builder.inner;
      outer_track = builder.outer;
      for (int i = 3; i < 6; i++)
        plan.push_back(stub_beat(0, inner_track[i], i));
      for (int i = 0; i < 6; i++)
        plan.push_back(stub_beat(1, outer_track[i], i));
      plan.push_back(stub_beat(0, inner_track[0], 0));
      plan.push_back(stub_beat(0, inner_track[1], 1));
      plan.push_back(stub_beat(0, inner_track[2], 2));
      plan[plan.size() - 1].last = 1;
    end
    push_idle(300);
    wait_events();
  endtask

  // Core reset pulses during a pending configuration write
  task automatic test_reset_write();
    Config next = base_config();
    int lengths [4] = '{1, 3, 10, 40};
    int offsets [4] = '{-1, 10, 30, 50};
    int trial = 0;
    configure(next);

    foreach (lengths[l]) begin
      foreach (offsets[o]) begin
        bit [31:0] value = {22'b0, 2'(trial % 3 + 1), 6'b0, 2'(trial / 3 % 3 + 1)};
        bit [31:0] read_data;
        bit [31:0] back;
        bit error;
        bit done;
        bit read_error;
        bit read_done;
        trial++;
        if (offsets[o] < 0) begin
          core_reset_pulse(lengths[l]);
          wait_cycles(2);
          access(1, ADDR_THRESH, value, read_data, error, done, -1);
        end
        else begin
          fork
            access(1, ADDR_THRESH, value, read_data, error, done, -1);
            begin
              @(posedge psel);
              wait_cycles(offsets[o]);
              core_reset_pulse(lengths[l]);
            end
          join
        end
        wait_cycles(80);
        access(0, ADDR_THRESH, 0, back, read_error, read_done, 0, 0, 0);
        if (error && back == value)
          fail($sformatf("reset pulse of %0d at %0d: write refused with pslverr but THRESH reads the written %h",
                         lengths[l], offsets[o], back));
        if (!error && back != value && (offsets[o] < 0 || back != 0))
          fail($sformatf("reset pulse of %0d at %0d: write performed but THRESH reads %h, written %h",
                         lengths[l], offsets[o], back, value));
        cfg.write(ADDR_THRESH, back);
      end
    end
    check_register(ADDR_CTRL);

    wait_cycles(200);
    configure(next);
    enable_block();
    repeat (2)
      send_plain(3, 150, 150, 400);
    wait_events();
  endtask

  // Drops: a 513th stub, full buffers, a stub_last that does not fit
  task automatic test_overflow();
    Config next = base_config();
    EventBuilder builder;
    beat_t beat;
    configure(next);
    enable_block();

    // 520 inner and 515 outer stubs in one event
    builder = new_event();
    repeat (3)
      void'(builder.add_kink(0, BINS - 1, 0, BINS - 1));
    builder.add_noise(520 - builder.inner.size(), 515 - builder.outer.size());
    send_event(builder, 520, 1);
    wait_events();
    push_idle(100);

    // Event A, then B with one stub. B's entry leaves after A's 64-cycle hold, and
    // nothing more leaves until B's own hold ends, at least 130 cycles after A.
    // C's burst runs from cycle 30 to 120, so exactly 79 of its stubs fit.
    send_plain(2, 20, 20, 40);
    beat = idle_beat();
    beat.inner_valid = 1;
    beat.inner = builder.noise_stub(0, 0, 4095);
    beat.last = 1;
    plan.push_back(beat);
    push_idle(28);
    builder = new_event();
    repeat (2)
      void'(builder.add_kink(0, BINS - 1, 0, BINS - 1));
    builder.add_noise(91 - builder.inner.size(), 91 - builder.outer.size());
    for (int i = 0; i < 91; i++) begin
      beat = idle_beat();
      beat.inner_valid = 1;
      beat.inner = builder.inner[i];
      beat.inner.id = 9'(i);
      beat.drop_inner = i > BUFFER_STUB_LIMIT;
      beat.outer_valid = 1;
      beat.outer = builder.outer[i];
      beat.outer.id = 9'(i);
      beat.drop_outer = i > BUFFER_STUB_LIMIT;
      plan.push_back(beat);
    end
    push_last();

    // D: its stubs and stub_last find full buffers
    beat = idle_beat();
    beat.inner_valid = 1;
    beat.inner = builder.noise_stub(0, 0, 4095);
    beat.outer_valid = 1;
    beat.outer = builder.noise_stub(1, 0, 4095);
    beat.drop_inner = 1;
    beat.drop_outer = 1;
    beat.last = 1;
    beat.drop_last = 1;
    plan.push_back(beat);
    push_idle(300);

    // E, with the stubs of D
    send_plain(3, 60, 60, 150);
    wait_events();
    repeat (2)
      send_plain(3, 150, 150, 400);
    wait_events();
  endtask

  // Random legal traffic and configurations
  task automatic test_random();
    bit [11:0] probes [$] = {12'h01C, 12'h020, 12'h03C, 12'h068, 12'h0FC, 12'h3FC, 12'hC00, 12'hFFC,
                             12'h041, 12'h046, 12'h003};
    bit [31:0] value;
    event_step_max = 3;
    for (int phase = 0; phase < 3; phase++) begin
      Config next = new();
      int events = random.range(3, 5);
      random_config(next, random);
      configure(next, 1);
      check_configuration();
      enable_block(random.range(0, 30));
      for (int e = 0; e < events; e++) begin
        EventBuilder builder = new_event();
        int inner_noise = random.range(0, 300);
        int outer_noise = random.range(0, 300);
        int kinks = random.range(0, 5);
        int cycles;
        repeat (kinks)
          void'(builder.add_kink(0, BINS - 1, 0, BINS - 1));
        builder.add_noise(inner_noise, outer_noise);
        for (int w = 0; w < 4; w++) begin
          stub_t stub = builder.noise_stub(random.chance(50), 0, 4095);
          stub.layer = 3'(random.range(0, 7));
          if (stub.layer >= 4)
            builder.outer.push_back(stub);
          else
            builder.inner.push_back(stub);
        end
        builder.shuffle();
        cycles = (builder.inner.size() > builder.outer.size() ? builder.inner.size() : builder.outer.size())
                 + random.range(200, 320);
        send_event(builder, cycles, random.chance(20));
      end

      // Accesses while the traffic runs
      for (int a = 0; a < 6; a++) begin
        case (random.range(0, 4))
          0: read_register(ADDR_STATUS, value);
          1: read_register(ADDR_EVENTS, value);
          2: write_register(probes[random.range(0, probes.size() - 1)], garbage.next());
          3: read_register(probes[random.range(0, probes.size() - 1)], value);
          default: write_register(ADDR_DROP_OUTER, garbage.next());
        endcase
        wait_cycles(random.range(50, 300));
      end
      if (plan.size() > 300)
        write_register(ADDR_BIN_SHIFT, garbage.next(), 1);
      disable_block();
    end
  endtask

  // Element by element, because simulators differ on queue equality
  function automatic bit same_candidates(bit [95:0] first [$], bit [95:0] second [$]);
    if (first.size() != second.size())
      return 0;
    foreach (first[i])
      if (first[i] != second[i])
        return 0;
    return 1;
  endfunction

  // One bound of one window, for a stub placed just outside it
  typedef struct {
    int column;
    int layer;
    bit high;
  } window_bound_t;

  function automatic window_bound_t take_bound(ref window_bound_t bounds [$], input int avoid_column = -1);
    window_bound_t bound;
    int index = random.range(0, bounds.size() - 1);
    for (int t = 0; t < 8 && bounds[index].column == avoid_column; t++)
      index = random.range(0, bounds.size() - 1);
    bound = bounds[index];
    bounds.delete(index);
    return bound;
  endfunction

  // Bends of the newest track in a column: inside every window, except the
  // stub of the bound's layer, which lies one step outside that bound
  function automatic void set_track_bends(EventBuilder builder, bit outer_stream, window_bound_t bound);
    for (int j = 0; j < STREAM_LAYERS; j++) begin
      int index = (outer_stream ? builder.outer.size() : builder.inner.size()) - STREAM_LAYERS + j;
      int layer = outer_stream ? j + 4 : j + 1;
      bit [3:0] low = cfg.window_low[bound.column][layer - 1];
      bit [3:0] high = cfg.window_high[bound.column][layer - 1];
      bit [3:0] bend = 4'(random.range(int'(low), int'(high)));
      if (layer == bound.layer)
        bend = bound.high ? high + 4'd1 : low - 4'd1;
      if (outer_stream)
        builder.outer[index].bend = bend;
      else
        builder.inner[index].bend = bend;
    end
  endfunction

  // Events of kinks in which each track has one stub just outside one bound
  // of its column's window. A bound counts once opening it alone changes
  // the event's candidates in the model. Until then it goes back for a later
  // event.
  task automatic send_window_events();
    window_bound_t inner_bounds [$];
    window_bound_t outer_bounds [$];
    int total;
    int decided = 0;
    int events = 0;

    foreach (cfg.window_low[c, l]) begin
      for (int high = 0; high < 2; high++) begin
        window_bound_t bound = '{c, l + 1, high[0]};
        if (l < STREAM_LAYERS)
          inner_bounds.push_back(bound);
        else
          outer_bounds.push_back(bound);
      end
    end
    total = inner_bounds.size() + outer_bounds.size();

    while (inner_bounds.size() + outer_bounds.size() != 0 && events < WINDOW_EVENTS) begin
      EventBuilder builder = new_event();
      window_bound_t tried [$];

      for (int k = 0; k < WINDOW_KINKS && inner_bounds.size() + outer_bounds.size() != 0; k++) begin
        window_bound_t inner;
        window_bound_t outer;
        if (inner_bounds.size() != 0)
          inner = take_bound(inner_bounds);
        else
          inner = '{random.range(0, ALL_COLUMNS - 1), 0, 0};
        if (outer_bounds.size() != 0)
          outer = take_bound(outer_bounds, inner.column);
        else
          outer = '{random.range(0, ALL_COLUMNS - 1), 0, 0};
        if (inner.column != outer.column && builder.add_kink_between(inner.column, outer.column)) begin
          set_track_bends(builder, 0, inner);
          set_track_bends(builder, 1, outer);
        end
        if (inner.layer != 0)
          tried.push_back(inner);
        if (outer.layer != 0)
          tried.push_back(outer);
      end

      builder.shuffle();
      send_event(builder, 2 * WINDOW_KINKS * STREAM_LAYERS);
      wait_events();
      events++;

      foreach (tried[i]) begin
        Config open = cfg.copy();
        EventResult result;
        if (tried[i].high)
          open.window_high[tried[i].column][tried[i].layer - 1] = 4'hF;
        else
          open.window_low[tried[i].column][tried[i].layer - 1] = 4'h0;
        result = model.run(open, last_input);
        if (!same_candidates(result.candidates, last_result.candidates))
          decided++;
        else if (tried[i].layer <= STREAM_LAYERS)
          inner_bounds.push_back(tried[i]);
        else
          outer_bounds.push_back(tried[i]);
      end
    end

    $display("bench: %0d of %0d window bounds decide a candidate, over %0d events", decided, total, events);
    if (decided != total)
      fail($sformatf("bench: %0d window bounds decided no candidate", total - decided));
  endtask

  // A window that differs from its old value and from every other window of
  // its partition in the same layer or local column. Lower bounds lie in 4 to
  // 7 so that a stub one step below one also passes when bit 2 of the bound
  // is lost.
  function automatic void draw_window(Config next, int column, int layer_index);
    int first = column - column % COLUMNS;
    bit [3:0] old_low = next.window_low[column][layer_index];
    bit [3:0] old_high = next.window_high[column][layer_index];
    for (int attempt = 0; attempt < 1000; attempt++) begin
      bit [3:0] low = 4'(random.range(4, 7));
      bit [3:0] high = 4'(random.range(9, 14));
      bit clash = low == old_low && high == old_high;
      for (int c = first; c < first + COLUMNS; c++)
        if (c != column && next.window_low[c][layer_index] == low && next.window_high[c][layer_index] == high)
          clash = 1;
      for (int l = 0; l < LAYERS; l++)
        if (l != layer_index && next.window_low[column][l] == low && next.window_high[column][l] == high)
          clash = 1;
      if (!clash) begin
        next.window_low[column][layer_index] = low;
        next.window_high[column][layer_index] = high;
        return;
      end
    end
    fail($sformatf("bench: no distinct window for column %0d layer %0d", column, layer_index + 1));
  endfunction

  // A write that also lands in another window shows at a read-back only when
  // it comes after that window's own write. The address-ordered pass leaves
  // the last local column and the last layer of each partition without such a
  // write, so new values go into layer 1 and then local column 0 from layer 6
  // down, and those windows are read back with the last column and layer.
  task automatic rewrite_windows();
    Config next = cfg.copy();
    bit [11:0] writes [$];
    bit [11:0] reads [$];
    for (int c = 0; c < ALL_COLUMNS; c++) begin
      int local_column = c % COLUMNS;
      if (local_column != 0)
        writes.push_back(window_address(c, 1));
    end
    for (int c = 0; c < ALL_COLUMNS; c += COLUMNS)
      for (int l = LAYERS; l >= 1; l--)
        writes.push_back(window_address(c, l));
    foreach (writes[w]) begin
      int column;
      int layer;
      void'(Config::window_index(writes[w], column, layer));
      draw_window(next, column, layer - 1);
      write_register(writes[w], next.read(writes[w]));
    end

    for (int c = 0; c < ALL_COLUMNS; c++)
      for (int l = 1; l <= LAYERS; l++)
        if (c % COLUMNS == 0 || c % COLUMNS == COLUMNS - 1 || l == 1 || l == LAYERS)
          reads.push_back(window_address(c, l));
    foreach (reads[r])
      check_register(reads[r]);
  endtask

  // Bend windows, or their addresses refused in the base revision
  task automatic test_bend();
    Config next = base_config();
    bit [31:0] value;
    configure(next);
    if (!BEND_WINDOWS) begin
      bit [11:0] probes [$] = {window_address(0, 1), window_address(ALL_COLUMNS - 1, 6), window_address(13, 4),
                               12'h400, 12'h7E0, 12'hBFC};
      foreach (probes[p]) begin
        read_register(probes[p], value, 1);
        write_register(probes[p], 32'h0000_0305, 1);
      end
      check_configuration();
      enable_block();
      repeat (4)
        send_plain(6, 100, 100, 300);
    end
    else begin
      bit [11:0] probes [$] = {12'h400 + 12'(32 * COLUMNS), 12'h418, 12'h41C, 12'hBFC};
      foreach (probes[p]) begin
        read_register(probes[p], value, 1);
        write_register(probes[p], 32'h0000_0305, 1);
      end
      check_register(window_address(0, 1));
      check_register(window_address(ALL_COLUMNS - 1, 6));

      // Both bounds of every window moved off their reset values. The
      // steeper Q_STEP spreads each track's votes over more bins in the
      // other columns, which keeps chance peaks below the peak caps.
      next = cfg.copy();
      next.q_step = 40;
      foreach (next.window_low[c, l])
        draw_window(next, c, l);
      configure(next);
      foreach (next.window_low[c, l])
        check_register(window_address(c, l + 1));
      rewrite_windows();
      enable_block();
      send_window_events();
    end
    wait_events();
  endtask

  // End of run: drain, counters, verdict
  task automatic finish_run();
    $display("bench: %0d events sent, %0d ended, %0d lost to reset, %0d candidates expected, %0d seen, %0d APB accesses, %0d clk cycles",
             events_sent, events_done, events_lost, candidates_expected, candidates_seen, apb_accesses, cycle);
    $display("bench: since the last core reset EVENTS %0d DROP_INNER %0d DROP_OUTER %0d DROP_EVENTS %0d TRUNCATED %0d",
             events_count, drop_inner, drop_outer, drop_events, truncated);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", errors);
    $finish;
  endtask

  initial begin
    string message;
    int unsigned mixed_seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    mixed_seed = seed;
    for (int i = 0; i < test_name.len(); i++)
      mixed_seed = mixed_seed * 31 + int'(test_name[i]);
    random = new(mixed_seed);
    garbage = new(mixed_seed ^ 32'h6A09_E667);
    steps = new(mixed_seed ^ 32'hBB67_AE85);
    cfg = new();
    model = new();
    start_event();
    daq_history[0] = 0;
    daq_history[1] = 0;

    message = self_check();
    if (message != "")
      fail({"model self-check: ", message});
    else
      $display("bench: model self-check passed (worked example: column 0 bin 33, column 31 bin 30)");

    case (test_name)
      "workload":    watchdog_cycles = 30000;
      "random":      watchdog_cycles = 40000;
      "bend":        watchdog_cycles = 80000;
      default:       watchdog_cycles = 25000;
    endcase

    start_up();
    case (test_name)
      "workload":    test_workload();
      "latency":     test_latency();
      "core_reset":  test_core_reset();
      "apb_reset":   test_apb_reset();
      "enable":      test_enable();
      "peak_caps":   test_peak_caps();
      "overlap":     test_overlap();
      "extremes":    test_extremes();
      "reset_write": test_reset_write();
      "overflow":    test_overflow();
      "random":      test_random();
      "bend":        test_bend();
      default:       fail({"unknown test ", test_name});
    endcase

    wait_events();
    wait_cycles(100);
    if (expected.size() != 0)
      fail($sformatf("%0d events never ended", expected.size()));
    check_counters();
    check_register(ADDR_STATUS);
    finish_run();
  end

endmodule
