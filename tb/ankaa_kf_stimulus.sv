// Stimulus for the kink finder bench: random source, tracks, event schedules
package kf_stimulus;

  import kf_pkg::*;
  import kf_model::*;

  // xorshift64*, so every simulator draws the same sequence
  class Random;
    bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [271:0] wide();
      bit [271:0] value;
      for (int w = 0; w < 9; w++)
        value[32 * w +: 32] = next();
      return value;
    endfunction
  endclass

  // One clk cycle at the stub pins
  typedef struct {
    bit    inner_valid;
    stub_t inner;
    bit    outer_valid;
    stub_t outer;
    bit    last;
    bit    drop_inner;
    bit    drop_outer;
    bit    drop_last;
  } beat_t;

  localparam int LAYER_RADIUS [LAYERS] = '{250, 330, 420, 600, 760, 940};

  function automatic longint floor_div(longint numerator, longint denominator);
    longint quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0)))
      quotient--;
    return quotient;
  endfunction

  function automatic longint ceil_div(longint numerator, longint denominator);
    return -floor_div(-numerator, denominator);
  endfunction

  function automatic beat_t idle_beat();
    beat_t beat;
    beat.inner_valid = 0;
    beat.inner = '0;
    beat.outer_valid = 0;
    beat.outer = '0;
    beat.last = 0;
    beat.drop_inner = 0;
    beat.drop_outer = 0;
    beat.drop_last = 0;
    return beat;
  endfunction

  // Stubs of one event, before scheduling
  class EventBuilder;
    Config cfg;
    Random random;
    stub_t inner [$];
    stub_t outer [$];

    function new(Config cfg, Random random);
      this.cfg = cfg;
      this.random = random;
    endfunction

    // A stub of this layer whose d(c) lies in the bin, or 0 when phi leaves the sector
    function bit place(int column, int bin, int layer, longint fraction, output stub_t stub);
      longint width = longint'(1) << (9 + cfg.bin_shift);
      longint curvature;
      longint low;
      longint high;
      longint phi;
      int radius = LAYER_RADIUS[layer - 1] + random.range(-12, 12);
      stub = '0;
      curvature = longint'(centred_column(column)) * longint'(cfg.q_step) * longint'(radius);
      low = ceil_div(longint'(bin) * width + curvature, 512);
      high = floor_div(longint'(bin) * width + width - 1 + curvature, 512);
      phi = ceil_div(longint'(bin) * width + fraction + curvature, 512);
      if (phi > high)
        phi = high;
      if (phi < low)
        phi = low;
      phi = phi + longint'(cfg.bin_origin);
      if (phi < 0 || phi > 4095)
        return 0;
      stub.radius = 10'(radius);
      stub.phi = 12'(phi);
      stub.z = 10'(random.next());
      stub.bend = 4'(random.next());
      stub.layer = 3'(layer);
      return 1;
    endfunction

    function bit add_track(int column, int bin, bit outer_stream, bit [2:0] layers);
      stub_t stubs [$];
      longint width = longint'(1) << (9 + cfg.bin_shift);
      longint fraction = longint'(random.next()) % (width - 511);
      for (int j = 0; j < STREAM_LAYERS; j++) begin
        stub_t stub;
        if (!layers[j])
          continue;
        if (!place(column, bin, outer_stream ? j + 4 : j + 1, fraction, stub))
          return 0;
        stubs.push_back(stub);
      end
      foreach (stubs[s]) begin
        if (outer_stream)
          outer.push_back(stubs[s]);
        else
          inner.push_back(stubs[s]);
      end
      return 1;
    endfunction

    // Outer bin where an inner peak's projection meets the outer one at radius j
    function int kink_outer_bin(int inner_column, int inner_bin, int outer_column, int radius_index);
      longint target = longint'(inner_bin) * 256
                      + longint'(centred_column(inner_column)) * longint'(cfg.radius[radius_index])
                      - longint'(centred_column(outer_column)) * longint'(cfg.radius[radius_index]);
      return int'(floor_div(target + 128, 256));
    endfunction

    // Inner and outer track that agree at one kink radius
    function bit add_kink(int inner_low, int inner_high, int outer_low, int outer_high,
                          int columns [$] = {}, int tries = 60);
      for (int t = 0; t < tries; t++) begin
        int inner_column = columns.size() != 0 ? columns[random.range(0, columns.size() - 1)] : random.range(0, ALL_COLUMNS - 1);
        int outer_column = columns.size() != 0 ? columns[random.range(0, columns.size() - 1)] : random.range(0, ALL_COLUMNS - 1);
        int inner_bin = random.range(inner_low, inner_high);
        int radius_index = random.range(0, RADII - 1);
        int distance = inner_column > outer_column ? inner_column - outer_column : outer_column - inner_column;
        if (distance < int'(cfg.min_dcurv))
          continue;
        if (try_kink(inner_column, inner_bin, outer_column, radius_index, outer_low, outer_high))
          return 1;
      end
      return 0;
    endfunction

    // Kink between two given columns, at any bins and radius
    function bit add_kink_between(int inner_column, int outer_column, int tries = 60);
      for (int t = 0; t < tries; t++) begin
        int inner_bin = random.range(0, BINS - 1);
        int radius_index = random.range(0, RADII - 1);
        if (try_kink(inner_column, inner_bin, outer_column, radius_index, 0, BINS - 1))
          return 1;
      end
      return 0;
    endfunction

    function bit try_kink(int inner_column, int inner_bin, int outer_column, int radius_index,
                          int outer_low, int outer_high);
      int outer_bin = kink_outer_bin(inner_column, inner_bin, outer_column, radius_index);
      if (outer_bin < outer_low || outer_bin > outer_high || outer_bin < 0 || outer_bin >= BINS)
        return 0;
      if (!add_track(inner_column, inner_bin, 0, 3'b111))
        return 0;
      if (!add_track(outer_column, outer_bin, 1, 3'b111)) begin
        repeat (3) void'(inner.pop_back());
        return 0;
      end
      return 1;
    endfunction

    function stub_t noise_stub(bit outer_stream, int phi_low, int phi_high);
      stub_t stub;
      int layer = outer_stream ? random.range(4, 6) : random.range(1, 3);
      stub.radius = 10'(LAYER_RADIUS[layer - 1] + random.range(-12, 12));
      stub.phi = 12'(random.range(phi_low, phi_high));
      stub.z = 10'(random.next());
      stub.bend = 4'(random.next());
      stub.layer = 3'(layer);
      stub.id = 0;
      return stub;
    endfunction

    function void add_noise(int inner_count, int outer_count, int phi_low = 0, int phi_high = 4095);
      repeat (inner_count)
        inner.push_back(noise_stub(0, phi_low, phi_high));
      repeat (outer_count)
        outer.push_back(noise_stub(1, phi_low, phi_high));
    endfunction

    function void shuffle();
      for (int i = inner.size() - 1; i > 0; i--) begin
        int j = random.range(0, i);
        stub_t swap = inner[i];
        inner[i] = inner[j];
        inner[j] = swap;
      end
      for (int i = outer.size() - 1; i > 0; i--) begin
        int j = random.range(0, i);
        stub_t swap = outer[i];
        outer[i] = outer[j];
        outer[j] = swap;
      end
    endfunction

    // Random cycles of the slot for one stream, the last one at the end when there are stubs
    function void positions(int count, int cycles, bit dense, ref bit used [$]);
      int free [$];
      used.delete();
      for (int i = 0; i < cycles; i++)
        used.push_back(0);
      if (count == 0)
        return;
      if (dense) begin
        for (int i = cycles - count; i < cycles; i++)
          used[i] = 1;
        return;
      end
      used[cycles - 1] = 1;
      for (int i = 0; i < cycles - 1; i++)
        free.push_back(i);
      for (int n = 1; n < count; n++) begin
        int pick = random.range(0, free.size() - 1);
        used[free[pick]] = 1;
        free.delete(pick);
      end
    endfunction

    // Beats of the event over a slot, with IDs in arrival order
    function void schedule(ref beat_t beats [$], input int cycles, input bit dense = 0);
      bit inner_used [$];
      bit outer_used [$];
      int inner_next = 0;
      int outer_next = 0;
      if (cycles < inner.size())
        cycles = inner.size();
      if (cycles < outer.size())
        cycles = outer.size();
      if (cycles < 1)
        cycles = 1;
      positions(inner.size(), cycles, dense, inner_used);
      positions(outer.size(), cycles, dense, outer_used);
      for (int i = 0; i < cycles; i++) begin
        beat_t beat = idle_beat();
        if (inner_used[i]) begin
          beat.inner_valid = 1;
          beat.inner = inner[inner_next];
          beat.inner.id = 9'(inner_next);
          inner_next++;
        end
        if (outer_used[i]) begin
          beat.outer_valid = 1;
          beat.outer = outer[outer_next];
          beat.outer.id = 9'(outer_next);
          outer_next++;
        end
        beat.last = i == cycles - 1;
        beats.push_back(beat);
      end
    endfunction
  endclass

  function automatic void random_config(Config cfg, Random random);
    cfg.clear();
    cfg.thresh_inner = 2'(random.range(1, 3));
    cfg.thresh_outer = 2'(random.range(1, 3));
    cfg.bin_shift = 3'(random.range(3, 6));
    cfg.bin_origin = 12'(random.range(0, 4095 - (64 << cfg.bin_shift) / 2));
    cfg.q_step = 8'(random.range(2, 40));
    for (int j = 0; j < RADII; j++)
      cfg.radius[j] = 12'(random.range(8, 300));
    cfg.tolerance = 5'(random.range(0, 4));
    cfg.min_dcurv = 5'(random.range(0, 3));
  endfunction

  // Candidates expected for one event, in any order
  class Expected;
    bit [5:0]    tag;
    bit [95:0]   candidates [$];
    bit          seen [$];
    int unsigned last_cycle;
    bit          measure_latency;
    bit          got_first;
    int          truncated;
    bit          reported;

    function new(EventResult result, int unsigned last_cycle);
      tag = result.tag;
      candidates = result.candidates;
      foreach (candidates[i])
        seen.push_back(0);
      this.last_cycle = last_cycle;
      truncated = result.truncated;
      measure_latency = 0;
      got_first = 0;
      reported = 0;
    endfunction

    function int find(bit [95:0] data);
      foreach (candidates[i])
        if (!seen[i] && candidates[i] == data)
          return i;
      return -1;
    endfunction

    function int missing();
      int count = 0;
      foreach (seen[i])
        if (!seen[i])
          count++;
      return count;
    endfunction
  endclass

endpackage
