// Shared sizes and formats
package kf_pkg;

  // Sizing parameter: curvature columns per accumulator partition (5 to 8)
  localparam int COLUMNS = 8;

  // Final revision: bend windows in every bank's vote path
  localparam bit BEND_WINDOWS = 1'b0;

  localparam int PARTS = 4;
  localparam int ALL_COLUMNS = PARTS * COLUMNS;
  localparam int COLUMN_W = $clog2(ALL_COLUMNS);
  localparam int LOCAL_W = 4;

  // Stub fields
  localparam int STUB_W = 48;
  localparam int EVENT_W = 6;
  localparam int ID_W = 9;

  // Bank geometry
  localparam int BINS = 64;
  localparam int BIN_W = 6;
  localparam int WORD_W = 64;
  localparam int FIELD_W = 20;

  // Peak stores and ports
  localparam int OUTER_CAP = 8;
  localparam int INNER_CAP = 16;
  localparam int PEAK_W = 40;

  // Candidate stream
  localparam int CAND_W = 96;
  localparam int RADII = 4;
  localparam int RADIUS_W = 12;
  localparam int TOL_W = 5;

endpackage
