// Reference model of the kink finder, one event at a time
package kf_model;

  import kf_pkg::*;

  localparam int STREAM_LAYERS = 3;
  localparam int LAYERS = 6;
  localparam int STUBS_PER_EVENT = 512;
  localparam int BUFFER_STUB_LIMIT = 78;

  // Register map
  localparam bit [11:0] ADDR_CTRL        = 12'h000;
  localparam bit [11:0] ADDR_STATUS      = 12'h004;
  localparam bit [11:0] ADDR_EVENTS      = 12'h008;
  localparam bit [11:0] ADDR_DROP_INNER  = 12'h00C;
  localparam bit [11:0] ADDR_DROP_OUTER  = 12'h010;
  localparam bit [11:0] ADDR_DROP_EVENTS = 12'h014;
  localparam bit [11:0] ADDR_TRUNCATED   = 12'h018;
  localparam bit [11:0] ADDR_THRESH      = 12'h040;
  localparam bit [11:0] ADDR_BIN_ORIGIN  = 12'h044;
  localparam bit [11:0] ADDR_BIN_SHIFT   = 12'h048;
  localparam bit [11:0] ADDR_Q_STEP      = 12'h04C;
  localparam bit [11:0] ADDR_RADIUS0     = 12'h050;
  localparam bit [11:0] ADDR_TOLERANCE   = 12'h060;
  localparam bit [11:0] ADDR_MIN_DCURV   = 12'h064;
  localparam bit [11:0] ADDR_WINDOWS     = 12'h400;
  localparam bit [11:0] ADDR_WINDOWS_END = 12'hBFC;

  typedef enum {
    REG_UNMAPPED,
    REG_CONTROL,
    REG_READ_ONLY,
    REG_CONFIG
  } register_kind_t;

  typedef struct packed {
    bit [9:0]  radius;
    bit [11:0] phi;
    bit [9:0]  z;
    bit [3:0]  bend;
    bit [2:0]  layer;
    bit [8:0]  id;
  } stub_t;

  typedef struct {
    int        column;
    int        bin;
    bit [2:0]  mask;
    bit [8:0]  id0 [STREAM_LAYERS];
  } peak_t;

  function automatic int centred_column(int column);
    return 2 * column - (ALL_COLUMNS - 1);
  endfunction

  function automatic bit [11:0] window_address(int column, int layer);
    int part = column / COLUMNS;
    int local_column = column % COLUMNS;
    return 12'(32'h400 + 32'h200 * part + 32'h20 * local_column + 4 * (layer - 1));
  endfunction

  // Configuration as held by the register file and the partitions
  class Config;
    bit [1:0]  thresh_inner;
    bit [1:0]  thresh_outer;
    bit [11:0] bin_origin;
    bit [2:0]  bin_shift;
    bit [7:0]  q_step;
    bit [11:0] radius [RADII];
    bit [4:0]  tolerance;
    bit [4:0]  min_dcurv;
    bit [3:0]  window_low [ALL_COLUMNS][LAYERS];
    bit [3:0]  window_high [ALL_COLUMNS][LAYERS];

    function new();
      clear();
    endfunction

    function void clear();
      thresh_inner = 0;
      thresh_outer = 0;
      bin_origin = 0;
      bin_shift = 0;
      q_step = 0;
      foreach (radius[j])
        radius[j] = 0;
      tolerance = 0;
      min_dcurv = 0;
      foreach (window_low[c, l]) begin
        window_low[c][l] = 4'h0;
        window_high[c][l] = 4'hF;
      end
    endfunction

    function Config copy();
      Config other = new();
      other.thresh_inner = thresh_inner;
      other.thresh_outer = thresh_outer;
      other.bin_origin = bin_origin;
      other.bin_shift = bin_shift;
      other.q_step = q_step;
      other.radius = radius;
      other.tolerance = tolerance;
      other.min_dcurv = min_dcurv;
      other.window_low = window_low;
      other.window_high = window_high;
      return other;
    endfunction

    // Returns -1 for an address that holds no window
    static function int window_index(bit [11:0] address, output int column, output int layer);
      int offset;
      int part;
      int local_column;
      column = 0;
      layer = 0;
      if (!BEND_WINDOWS || address < ADDR_WINDOWS || address > ADDR_WINDOWS_END || address[1:0] != 0)
        return -1;
      offset = int'(address) - int'(ADDR_WINDOWS);
      part = offset / 'h200;
      local_column = (offset % 'h200) / 'h20;
      layer = (offset % 'h20) / 4 + 1;
      if (part >= PARTS || local_column >= COLUMNS || layer > LAYERS)
        return -1;
      column = COLUMNS * part + local_column;
      return column * LAYERS + layer - 1;
    endfunction

    static function register_kind_t kind(bit [11:0] address);
      int column;
      int layer;
      if (address[1:0] != 0)
        return REG_UNMAPPED;
      if (address == ADDR_CTRL)
        return REG_CONTROL;
      if (address >= ADDR_STATUS && address <= ADDR_TRUNCATED)
        return REG_READ_ONLY;
      if (address >= ADDR_THRESH && address <= ADDR_MIN_DCURV)
        return REG_CONFIG;
      if (window_index(address, column, layer) >= 0)
        return REG_CONFIG;
      return REG_UNMAPPED;
    endfunction

    function bit [31:0] read(bit [11:0] address);
      int column;
      int layer;
      case (address)
        ADDR_THRESH:     return {22'b0, thresh_outer, 6'b0, thresh_inner};
        ADDR_BIN_ORIGIN: return {20'b0, bin_origin};
        ADDR_BIN_SHIFT:  return {29'b0, bin_shift};
        ADDR_Q_STEP:     return {24'b0, q_step};
        ADDR_TOLERANCE:  return {27'b0, tolerance};
        ADDR_MIN_DCURV:  return {27'b0, min_dcurv};
        default: ;
      endcase
      if (address >= ADDR_RADIUS0 && address < ADDR_TOLERANCE)
        return {20'b0, radius[(address - ADDR_RADIUS0) / 4]};
      if (window_index(address, column, layer) >= 0)
        return {20'b0, window_high[column][layer - 1], 4'b0, window_low[column][layer - 1]};
      return 0;
    endfunction

    function void write(bit [11:0] address, bit [31:0] data);
      int column;
      int layer;
      case (address)
        ADDR_THRESH: begin
          thresh_inner = data[1:0];
          thresh_outer = data[9:8];
        end
        ADDR_BIN_ORIGIN: bin_origin = data[11:0];
        ADDR_BIN_SHIFT:  bin_shift = data[2:0];
        ADDR_Q_STEP:     q_step = data[7:0];
        ADDR_TOLERANCE:  tolerance = data[4:0];
        ADDR_MIN_DCURV:  min_dcurv = data[4:0];
        default: ;
      endcase
      if (address >= ADDR_RADIUS0 && address < ADDR_TOLERANCE)
        radius[(address - ADDR_RADIUS0) / 4] = data[11:0];
      if (window_index(address, column, layer) >= 0) begin
        window_low[column][layer - 1] = data[3:0];
        window_high[column][layer - 1] = data[11:8];
      end
    endfunction

    function string describe();
      return $sformatf("THRESH %0d/%0d BIN_ORIGIN %0d BIN_SHIFT %0d Q_STEP %0d RADIUS %0d %0d %0d %0d TOLERANCE %0d MIN_DCURV %0d",
                       thresh_inner, thresh_outer, bin_origin, bin_shift, q_step,
                       radius[0], radius[1], radius[2], radius[3], tolerance, min_dcurv);
    endfunction
  endclass

  // Column offset d(c) from the bin origin, in 1/512 phi units
  function automatic longint column_offset(Config cfg, stub_t stub, int column);
    longint phi_term = (longint'(stub.phi) - longint'(cfg.bin_origin)) * 512;
    longint curvature_term = longint'(centred_column(column)) * longint'(cfg.q_step) * longint'(stub.radius);
    return phi_term - curvature_term;
  endfunction

  // Bin of a stub in one column, or -1 when it does not vote there
  function automatic int vote_bin(Config cfg, stub_t stub, int column, bit outer);
    longint offset;
    longint limit;
    int field;
    field = outer ? int'(stub.layer) - 4 : int'(stub.layer) - 1;
    if (field < 0 || field >= STREAM_LAYERS)
      return -1;
    if (BEND_WINDOWS) begin
      if (stub.bend < cfg.window_low[column][stub.layer - 1] || stub.bend > cfg.window_high[column][stub.layer - 1])
        return -1;
    end
    offset = column_offset(cfg, stub, column);
    limit = longint'(BINS) << (9 + cfg.bin_shift);
    if (offset < 0 || offset >= limit)
      return -1;
    return int'(offset >> (9 + cfg.bin_shift));
  endfunction

  // Projection of a peak to one kink radius, in 1/256 bin
  function automatic int projection(int column, int bin, bit [11:0] radius);
    return bin * 256 + centred_column(column) * int'(radius);
  endfunction

  function automatic int residual(int inner_column, int inner_bin, int outer_column, int outer_bin, bit [11:0] radius);
    return (projection(inner_column, inner_bin, radius) - projection(outer_column, outer_bin, radius)) >>> 8;
  endfunction

  function automatic bit [63:0] merge_vote(bit [63:0] word, int field, bit [8:0] id);
    bit [1:0] count = word[20 * field + 18 +: 2];
    if (count == 0)
      word[20 * field + 9 +: 9] = id;
    else if (count == 1)
      word[20 * field +: 9] = id;
    if (count != 3)
      word[20 * field + 18 +: 2] = count + 1;
    return word;
  endfunction

  function automatic bit [95:0] pack_candidate(bit [5:0] tag, peak_t inner, peak_t outer, int radius_index, int res);
    bit [95:0] data = 0;
    data[95:90] = tag;
    data[89:85] = 5'(inner.column);
    data[84:79] = 6'(inner.bin);
    data[78:74] = 5'(outer.column);
    data[73:68] = 6'(outer.bin);
    data[67:66] = 2'(radius_index);
    data[65:60] = 6'(res);
    data[56:54] = inner.mask;
    data[59:57] = outer.mask;
    for (int j = 0; j < STREAM_LAYERS; j++) begin
      if (inner.mask[j])
        data[9 * j +: 9] = inner.id0[j];
      if (outer.mask[j])
        data[9 * (j + 3) +: 9] = outer.id0[j];
    end
    return data;
  endfunction

  function automatic string describe_candidate(bit [95:0] data);
    return $sformatf("tag %0d inner c%0d b%0d outer c%0d b%0d radius %0d residual %0d mask %b ids %h",
                     data[95:90], data[89:85], data[84:79], data[78:74], data[73:68],
                     data[67:66], $signed(data[65:60]), data[59:54], data[53:0]);
  endfunction

  // Accepted stubs of one event
  class EventInput;
    bit [5:0] tag;
    stub_t    inner [$];
    stub_t    outer [$];
  endclass

  class EventResult;
    bit [5:0]  tag;
    peak_t     inner_peaks [$];
    peak_t     outer_list [PARTS * OUTER_CAP];
    bit        outer_valid [PARTS * OUTER_CAP];
    int        inner_count [PARTS];
    int        outer_count [PARTS];
    int        truncated;
    bit [95:0] candidates [$];
  endclass

  class Model;
    bit [63:0] bank [2][ALL_COLUMNS][BINS];

    function void vote_stream(Config cfg, stub_t stubs [$], bit outer);
      foreach (stubs[s]) begin
        int field = outer ? int'(stubs[s].layer) - 4 : int'(stubs[s].layer) - 1;
        for (int c = 0; c < ALL_COLUMNS; c++) begin
          int bin = vote_bin(cfg, stubs[s], c, outer);
          if (bin >= 0)
            bank[outer][c][bin] = merge_vote(bank[outer][c][bin], field, stubs[s].id);
        end
      end
    endfunction

    function peak_t cell_peak(bit outer, int column, int bin);
      peak_t peak;
      bit [63:0] word = bank[outer][column][bin];
      peak.column = column;
      peak.bin = bin;
      for (int j = 0; j < STREAM_LAYERS; j++) begin
        peak.mask[j] = word[20 * j + 18 +: 2] != 0;
        peak.id0[j] = word[20 * j + 9 +: 9];
      end
      return peak;
    endfunction

    function EventResult run(Config cfg, EventInput event_input);
      EventResult result = new();
      result.tag = event_input.tag;
      result.truncated = 0;
      foreach (bank[s, c, b])
        bank[s][c][b] = 0;
      foreach (result.outer_valid[e])
        result.outer_valid[e] = 0;

      vote_stream(cfg, event_input.inner, 0);
      vote_stream(cfg, event_input.outer, 1);

      // Scan in bin order, then local column
      for (int p = 0; p < PARTS; p++) begin
        result.inner_count[p] = 0;
        result.outer_count[p] = 0;
        for (int b = 0; b < BINS; b++) begin
          for (int k = 0; k < COLUMNS; k++) begin
            int c = COLUMNS * p + k;
            for (int s = 0; s < 2; s++) begin
              peak_t peak = cell_peak(s[0], c, b);
              int threshold = s != 0 ? int'(cfg.thresh_outer) : int'(cfg.thresh_inner);
              if (peak.mask == 0 || $countones(peak.mask) < threshold)
                continue;
              if (s == 0) begin
                if (result.inner_count[p] < INNER_CAP)
                  result.inner_peaks.push_back(peak);
                else
                  result.truncated++;
                result.inner_count[p]++;
              end
              else begin
                if (result.outer_count[p] < OUTER_CAP) begin
                  result.outer_list[OUTER_CAP * p + result.outer_count[p]] = peak;
                  result.outer_valid[OUTER_CAP * p + result.outer_count[p]] = 1;
                end
                else
                  result.truncated++;
                result.outer_count[p]++;
              end
            end
          end
        end
      end

      // Best match of every inner peak
      foreach (result.inner_peaks[i]) begin
        peak_t inner = result.inner_peaks[i];
        int best_entry = -1;
        int best_radius = 0;
        int best_residual = 0;
        for (int j = 0; j < RADII; j++) begin
          for (int e = 0; e < PARTS * OUTER_CAP; e++) begin
            peak_t outer;
            int res;
            int distance;
            if (!result.outer_valid[e])
              continue;
            outer = result.outer_list[e];
            distance = inner.column > outer.column ? inner.column - outer.column : outer.column - inner.column;
            if (distance < int'(cfg.min_dcurv))
              continue;
            res = residual(inner.column, inner.bin, outer.column, outer.bin, cfg.radius[j]);
            if (res < -int'(cfg.tolerance) || res > int'(cfg.tolerance))
              continue;
            if (best_entry < 0 || (res < 0 ? -res : res) < (best_residual < 0 ? -best_residual : best_residual)) begin
              best_entry = e;
              best_radius = j;
              best_residual = res;
            end
          end
        end
        if (best_entry >= 0)
          result.candidates.push_back(pack_candidate(event_input.tag, inner, result.outer_list[best_entry], best_radius, best_residual));
      end
      return result;
    endfunction
  endclass

  // Hand-worked cases from the interface specification, giving the first disagreement
  function automatic string self_check();
    Config cfg = new();
    stub_t stub;
    peak_t inner;
    peak_t outer;
    bit [95:0] data;
    bit [63:0] word;
    int bin;

    if (COLUMN_W != 5)
      return $sformatf("candidate format holds 5-bit columns, COLUMNS = %0d gives %0d", COLUMNS, COLUMN_W);

    cfg.q_step = 16;
    cfg.bin_origin = 0;
    cfg.bin_shift = 6;
    stub = '0;
    stub.radius = 100;
    stub.phi = 2048;
    stub.layer = 1;
    if (column_offset(cfg, stub, 0) != 1098176)
      return $sformatf("d(0) is %0d, not 1098176", column_offset(cfg, stub, 0));
    bin = vote_bin(cfg, stub, 0, 0);
    if (bin != 33)
      return $sformatf("column 0 votes at bin %0d, not 33", bin);
    if (column_offset(cfg, stub, 31) != 998976)
      return $sformatf("d(31) is %0d, not 998976", column_offset(cfg, stub, 31));
    bin = vote_bin(cfg, stub, 31, 0);
    if (bin != 30)
      return $sformatf("column 31 votes at bin %0d, not 30", bin);
    if (vote_bin(cfg, stub, 0, 1) != -1)
      return "layer 1 votes in an outer bank";

    // Phi below the origin, and the top of the bin range
    cfg.bin_origin = 2100;
    if (vote_bin(cfg, stub, 15, 0) != -1)
      return "negative d(15) votes";
    cfg.bin_origin = 0;
    cfg.bin_shift = 0;
    stub.phi = 63;
    stub.radius = 0;
    if (vote_bin(cfg, stub, 5, 0) != 63)
      return "phi 63 with bin width 1 is not bin 63";
    stub.phi = 64;
    if (vote_bin(cfg, stub, 5, 0) != -1)
      return "phi 64 with bin width 1 votes";

    // Saturating count, id0 then id1
    word = 0;
    word = merge_vote(word, 1, 9'd17);
    word = merge_vote(word, 1, 9'd18);
    word = merge_vote(word, 1, 9'd19);
    word = merge_vote(word, 1, 9'd20);
    if (word != {24'b0, 2'd3, 9'd17, 9'd18, 20'b0})
      return $sformatf("four votes on field 1 give %h", word);

    // Residual rounds toward minus infinity
    if (residual(10, 20, 14, 18, 12'd64) != 0)
      return "kink at radius factor 64 does not give residual 0";
    if (residual(16, 5, 15, 5, 12'd1) != 0)
      return "residual of +2/256 bin is not 0";
    if (residual(15, 5, 16, 5, 12'd1) != -1)
      return "residual of -2/256 bin is not -1";

    // Candidate fields
    inner.column = 10;
    inner.bin = 20;
    inner.mask = 3'b101;
    inner.id0[0] = 9'h1A1;
    inner.id0[1] = 9'h0FF;
    inner.id0[2] = 9'h003;
    outer.column = 14;
    outer.bin = 18;
    outer.mask = 3'b010;
    outer.id0[0] = 9'h055;
    outer.id0[1] = 9'h100;
    outer.id0[2] = 9'h077;
    data = pack_candidate(6'd42, inner, outer, 1, -3);
    if (data[95:90] != 42 || data[89:85] != 10 || data[84:79] != 20 || data[78:74] != 14 || data[73:68] != 18)
      return "candidate peak fields misplaced";
    if (data[67:66] != 1 || data[65:60] != 6'b111101 || data[59:54] != 6'b010101)
      return "candidate radius, residual or mask misplaced";
    if (data[8:0] != 9'h1A1 || data[17:9] != 0 || data[26:18] != 9'h003 || data[35:27] != 0 || data[44:36] != 9'h100 || data[53:45] != 0)
      return "candidate stub IDs misplaced";
    return "";
  endfunction

endpackage
