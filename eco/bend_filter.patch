--- a/rtl/kf_accum.sv
+++ b/rtl/kf_accum.sv
@@ -77,6 +77,10 @@
   logic [7:0]         q_step;
   logic signed [15:0] base_step;
 
+  // Bend windows of the local columns, six layers each
+  logic [COLUMNS-1:0][5:0][3:0] window_low;
+  logic [COLUMNS-1:0][5:0][3:0] window_high;
+
   kf_accum_config #(
     .COLUMNS(COLUMNS)
   ) u_config (
@@ -94,7 +98,9 @@
     .bin_origin(bin_origin),
     .bin_shift(bin_shift),
     .q_step(q_step),
-    .base_step(base_step)
+    .base_step(base_step),
+    .window_low(window_low),
+    .window_high(window_high)
   );
 
   // Stream fronts
@@ -104,15 +110,18 @@
   logic [8:0]         inner_id;
   logic signed [25:0] inner_offset;
   logic [17:0]        inner_step;
+  logic [COLUMNS-1:0] inner_pass;
   logic               outer_active;
   logic               outer_vote;
   logic [2:0]         outer_field;
   logic [8:0]         outer_id;
   logic signed [25:0] outer_offset;
   logic [17:0]        outer_step;
+  logic [COLUMNS-1:0] outer_pass;
 
   kf_vote_front #(
-    .INNER(1'b1)
+    .INNER(1'b1),
+    .COLUMNS(COLUMNS)
   ) u_inner_front (
     .clk(clk),
     .rst(rst),
@@ -122,16 +131,20 @@
     .q_step(q_step),
     .base_step(base_step),
     .bin_origin(bin_origin),
+    .window_low(window_low),
+    .window_high(window_high),
     .active(inner_active),
     .vote_valid(inner_vote),
     .vote_field(inner_field),
     .vote_id(inner_id),
     .vote_offset(inner_offset),
-    .vote_step(inner_step)
+    .vote_step(inner_step),
+    .vote_pass(inner_pass)
   );
 
   kf_vote_front #(
-    .INNER(1'b0)
+    .INNER(1'b0),
+    .COLUMNS(COLUMNS)
   ) u_outer_front (
     .clk(clk),
     .rst(rst),
@@ -141,12 +154,15 @@
     .q_step(q_step),
     .base_step(base_step),
     .bin_origin(bin_origin),
+    .window_low(window_low),
+    .window_high(window_high),
     .active(outer_active),
     .vote_valid(outer_vote),
     .vote_field(outer_field),
     .vote_id(outer_id),
     .vote_offset(outer_offset),
-    .vote_step(outer_step)
+    .vote_step(outer_step),
+    .vote_pass(outer_pass)
   );
 
   // Scan and clear sequencer
@@ -221,7 +237,7 @@
       .rst(rst),
       .scan_en(scan_en),
       .clock_on(inner_clock_on),
-      .vote_valid(inner_vote),
+      .vote_valid(inner_vote & inner_pass[k]),
       .vote_field(inner_field),
       .vote_id(inner_id),
       .vote_offset(inner_offset),
@@ -243,7 +259,7 @@
       .rst(rst),
       .scan_en(scan_en),
       .clock_on(outer_clock_on),
-      .vote_valid(outer_vote),
+      .vote_valid(outer_vote & outer_pass[k]),
       .vote_field(outer_field),
       .vote_id(outer_id),
       .vote_offset(outer_offset),
--- a/rtl/kf_accum_config.sv
+++ b/rtl/kf_accum_config.sv
@@ -2,21 +2,23 @@
 module kf_accum_config #(
   parameter int COLUMNS = kf_pkg::COLUMNS
 ) (
-  input  logic               clk,
-  input  logic               rst,
-  input  logic               scan_en,
-  input  logic [1:0]         part_id,
-  input  logic               cfg_valid,
-  input  logic               cfg_write,
-  input  logic [11:0]        cfg_addr,
-  input  logic [31:0]        cfg_wdata,
-  output logic [31:0]        cfg_rdata,
-  output logic [1:0]         thresh_inner,
-  output logic [1:0]         thresh_outer,
-  output logic [11:0]        bin_origin,
-  output logic [2:0]         bin_shift,
-  output logic [7:0]         q_step,
-  output logic signed [15:0] base_step
+  input  logic                         clk,
+  input  logic                         rst,
+  input  logic                         scan_en,
+  input  logic [1:0]                   part_id,
+  input  logic                         cfg_valid,
+  input  logic                         cfg_write,
+  input  logic [11:0]                  cfg_addr,
+  input  logic [31:0]                  cfg_wdata,
+  output logic [31:0]                  cfg_rdata,
+  output logic [1:0]                   thresh_inner,
+  output logic [1:0]                   thresh_outer,
+  output logic [11:0]                  bin_origin,
+  output logic [2:0]                   bin_shift,
+  output logic [7:0]                   q_step,
+  output logic signed [15:0]           base_step,
+  output logic [COLUMNS-1:0][5:0][3:0] window_low,
+  output logic [COLUMNS-1:0][5:0][3:0] window_high
 );
 
   localparam logic [11:0] THRESH_ADDR = 12'h040;
@@ -57,7 +59,21 @@
   assign hit_bin_origin = request_addr_q == BIN_ORIGIN_ADDR;
   assign hit_bin_shift = request_addr_q == BIN_SHIFT_ADDR;
   assign hit_q_step = request_addr_q == Q_STEP_ADDR;
-  assign owned = hit_thresh | hit_bin_origin | hit_bin_shift | hit_q_step;
+
+  // Bend window of local column k and layer L at
+  // 0x400 + 0x200 * part_id + 0x20 * k + 4 * (L - 1)
+  logic       hit_window;
+  logic [3:0] window_column;
+  logic [2:0] window_layer;
+
+  assign window_column = request_addr_q[8:5];
+  assign window_layer = request_addr_q[4:2];
+  assign hit_window = request_addr_q[11:9] == 3'(part_id) + 3'd2
+                    && int'(window_column) < COLUMNS
+                    && window_layer < 3'd6
+                    && request_addr_q[1:0] == 2'b00;
+
+  assign owned = hit_thresh | hit_bin_origin | hit_bin_shift | hit_q_step | hit_window;
   assign write = request_valid_q & request_write_q & owned;
 
   // Registers
@@ -92,6 +108,34 @@
     end
   end
 
+  // Bend windows, reset to pass every bend
+  logic window_write;
+  logic window_gclk;
+
+  assign window_write = request_valid_q & request_write_q & hit_window;
+
+  kf_clock_gate u_window_gate (
+    .clk(clk),
+    .enable(window_write),
+    .reset(rst),
+    .test_enable(scan_en),
+    .gclk(window_gclk)
+  );
+
+  always_ff @(posedge window_gclk) begin
+    for (int k = 0; k < COLUMNS; k++) begin
+      for (int j = 0; j < 6; j++) begin
+        if (rst) begin
+          window_low[k][j] <= 4'h0;
+          window_high[k][j] <= 4'hF;
+        end else if (window_write && int'(window_column) == k && int'(window_layer) == j) begin
+          window_low[k][j] <= request_wdata_q[3:0];
+          window_high[k][j] <= request_wdata_q[11:8];
+        end
+      end
+    end
+  end
+
   // Read data
   logic [31:0] read_word;
 
@@ -105,6 +149,12 @@
       read_word = {29'b0, bin_shift};
     if (hit_q_step)
       read_word = {24'b0, q_step};
+    for (int k = 0; k < COLUMNS; k++) begin
+      for (int j = 0; j < 6; j++) begin
+        if (hit_window && int'(window_column) == k && int'(window_layer) == j)
+          read_word = {20'b0, window_high[k][j], 4'b0, window_low[k][j]};
+      end
+    end
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/kf_pkg.sv
+++ b/rtl/kf_pkg.sv
@@ -5,7 +5,7 @@
   localparam int COLUMNS = 8;
 
   // Final revision: bend windows in every bank's vote path
-  localparam bit BEND_WINDOWS = 1'b0;
+  localparam bit BEND_WINDOWS = 1'b1;
 
   localparam int PARTS = 4;
   localparam int ALL_COLUMNS = PARTS * COLUMNS;
--- a/rtl/kf_vote_front.sv
+++ b/rtl/kf_vote_front.sv
@@ -3,34 +3,41 @@
 // is the partition's base factor, as two products on the low and high five
 // bits of r. The second stage adds them into the base offset
 // (phi - BIN_ORIGIN) * 512 - f * M, and the banks then add 2k * M for their
+// column. The bend windows are checked beside the product, one pass bit a
 // column.
 module kf_vote_front #(
-  parameter bit INNER = 1'b1
+  parameter bit INNER = 1'b1,
+  parameter int COLUMNS = kf_pkg::COLUMNS
 ) (
-  input  logic               clk,
-  input  logic               rst,
-  input  logic               scan_en,
-  input  logic               stub_valid,
-  input  logic [47:0]        stub_data,
-  input  logic [7:0]         q_step,
-  input  logic signed [15:0] base_step,
-  input  logic [11:0]        bin_origin,
-  output logic               active,
-  output logic               vote_valid,
-  output logic [2:0]         vote_field,
-  output logic [8:0]         vote_id,
-  output logic signed [25:0] vote_offset,
-  output logic [17:0]        vote_step
+  input  logic                         clk,
+  input  logic                         rst,
+  input  logic                         scan_en,
+  input  logic                         stub_valid,
+  input  logic [47:0]                  stub_data,
+  input  logic [7:0]                   q_step,
+  input  logic signed [15:0]           base_step,
+  input  logic [11:0]                  bin_origin,
+  input  logic [COLUMNS-1:0][5:0][3:0] window_low,
+  input  logic [COLUMNS-1:0][5:0][3:0] window_high,
+  output logic                         active,
+  output logic                         vote_valid,
+  output logic [2:0]                   vote_field,
+  output logic [8:0]                   vote_id,
+  output logic signed [25:0]           vote_offset,
+  output logic [17:0]                  vote_step,
+  output logic [COLUMNS-1:0]           vote_pass
 );
 
   // Stub fields
   logic [9:0]  radius;
   logic [11:0] phi;
+  logic [3:0]  bend;
   logic [2:0]  layer;
   logic [8:0]  id;
 
   assign radius = stub_data[47:38];
   assign phi = stub_data[37:26];
+  assign bend = stub_data[15:12];
   assign layer = stub_data[11:9];
   assign id = stub_data[8:0];
 
@@ -50,6 +57,26 @@
     end
   end
 
+  // Bend window of each column for the stub's layer
+  localparam int FIRST_WINDOW = INNER ? 0 : 3;
+
+  logic [COLUMNS-1:0] pass;
+
+  always_comb begin
+    for (int k = 0; k < COLUMNS; k++) begin
+      logic [3:0] low;
+      logic [3:0] high;
+
+      low = '0;
+      high = '0;
+      for (int j = 0; j < 3; j++) begin
+        low = low | ({4{field[j]}} & window_low[k][FIRST_WINDOW + j]);
+        high = high | ({4{field[j]}} & window_high[k][FIRST_WINDOW + j]);
+      end
+      pass[k] = bend >= low && bend <= high;
+    end
+  end
+
   // Product stage
   logic               product_valid;
   logic [2:0]         product_field;
@@ -58,6 +85,7 @@
   logic [17:0]        product_step;
   logic signed [21:0] product_base_low;
   logic signed [21:0] product_base_high;
+  logic [COLUMNS-1:0] product_pass;
   logic               product_gclk;
 
   kf_clock_gate u_product_gate (
@@ -82,6 +110,7 @@
     product_step <= q_step * radius;
     product_base_low <= base_step * $signed({1'b0, radius[4:0]});
     product_base_high <= base_step * $signed({1'b0, radius[9:5]});
+    product_pass <= pass;
   end
 
   // Base stage
@@ -110,14 +139,15 @@
     vote_id <= product_id;
     vote_offset <= phi_term - product_base_low - (26'(product_base_high) <<< 5);
     vote_step <= product_step;
+    vote_pass <= product_pass;
   end
 
   assign active = product_valid | vote_valid;
 
-  // Only radius, phi, layer and id vote
+  // z is not used by this block
   /* verilator lint_off UNUSEDSIGNAL */
   logic unused_fields;
-  assign unused_fields = ^stub_data[25:12];
+  assign unused_fields = ^stub_data[25:16];
   /* verilator lint_on UNUSEDSIGNAL */
 
 endmodule
