--- a/design.json	2026-12-23 21:24:12.232358266 +0000
+++ b/design.json	2026-12-23 21:47:10.500656283 +0000
@@ -14,8 +14,10 @@
     "rtl/rxd_line_buffer.sv",
     "rtl/rxd_outer_product.sv",
     "rtl/rxd_column_slice.sv",
+    "rtl/rxd_flag_column.sv",
     "rtl/rxd_column_sum.sv",
     "rtl/rxd_int_to_fp32.sv",
+    "rtl/rxd_flag_window.sv",
     "rtl/rxd_covariance.sv",
     "rtl/rxd_seed_table.sv",
     "rtl/rxd_fma.sv",
diff -ruN a/rtl/rxd_column_slice.sv b/rtl/rxd_column_slice.sv
--- a/rtl/rxd_column_slice.sv	2026-12-23 21:24:12.236269376 +0000
+++ b/rtl/rxd_column_slice.sv	2026-12-23 21:46:45.239229235 +0000
@@ -46,7 +46,13 @@
   // linear-field changes
   input  logic [67:0]         bus_first,
   input  logic [67:0]         bus_second,
-  output logic [67:0]         bus_word
+  output logic [67:0]         bus_word,
+
+  // registered commands, for the flagged count at cs9
+  output logic                zero_held,
+  output logic                addend_load_held,
+  output logic                add_load_held,
+  output logic                delta_load_held
 );
 
   import rxd_frontend_pkg::*;
@@ -318,4 +324,9 @@
 
   assign bus_word = bus_first | bus_second | (select_q ? {sign_bits, 64'(delta_q)} : '0);
 
+  assign zero_held = zero_q;
+  assign addend_load_held = addend_load_q;
+  assign add_load_held = add_load_q;
+  assign delta_load_held = delta_load_q;
+
 endmodule
diff -ruN a/rtl/rxd_column_sum.sv b/rtl/rxd_column_sum.sv
--- a/rtl/rxd_column_sum.sv	2026-12-23 21:24:12.236269376 +0000
+++ b/rtl/rxd_column_sum.sv	2026-12-23 21:47:02.100085431 +0000
@@ -31,7 +31,10 @@
   output logic [479:0] terms,
 
   // column change chunks, [67:64] the signs of the linear fields' changes
-  output logic [67:0]  column_bus
+  output logic [67:0]  column_bus,
+
+  // change of the flagged count of the column, for the window count
+  output logic [4:0]   flag_change
 );
 
   import rxd_frontend_pkg::*;
@@ -49,6 +52,18 @@
     $error("rxd_column_sum: descriptor at %0d does not cover its commands", DESCRIPTOR);
   end
 
+  // The flags leave the row select at ROW_ARRIVING and ROW_LEAVING and are
+  // held for one step. Their difference is in the flagged count register
+  // from the cycle after cs9's addend load, after the previous step's change
+  // has been taken at COLUMN_DELTA and before the add.
+  localparam int FLAG_DIFFERENCE = ADDEND_BUS + macro_chunk(9) + 1;
+
+  if (FLAG_DIFFERENCE - 1 >= ROW_ARRIVING + 1 + MIN_STEP
+      || FLAG_DIFFERENCE <= COLUMN_DELTA - MIN_STEP
+      || FLAG_DIFFERENCE >= COLUMN_ADD) begin : g_flag_check
+    $error("rxd_column_sum: the flag difference at %0d does not fit the step", FLAG_DIFFERENCE);
+  end
+
   // token timing
   logic [LAST:TOKEN+1] at_q;
 
@@ -291,6 +306,10 @@
     logic [WIDTH-1:0] sram_read_data;
     logic [BUS_BITS-1:0] bus_first;
     logic [BUS_BITS-1:0] bus_second;
+    logic             zero_held;
+    logic             addend_load_held;
+    logic             add_load_held;
+    logic             delta_load_held;
 
     if (bus_first_source(m) >= 0) begin : g_bus_first
       assign bus_first = bus_word[bus_first_source(m)];
@@ -342,18 +361,40 @@
       .sram_read_data  (sram_read_data),
       .bus_first       (bus_first),
       .bus_second      (bus_second),
-      .bus_word        (bus_word[m])
+      .bus_word        (bus_word[m]),
+      .zero_held        (zero_held),
+      .addend_load_held (addend_load_held),
+      .add_load_held    (add_load_held),
+      .delta_load_held  (delta_load_held)
     );
 
     if (m == 9) begin : g_narrow
+      // flagged count in the spare bits [15:12]
+      logic [4:0] flag_count;
+
+      rxd_flag_column u_flag_column (
+        .clk             (clk),
+        .row_flag        (row_pixel[FLAG_BIT]),
+        .arriving_take   (at_q[ROW_ARRIVING]),
+        .leaving_take    (at_q[ROW_LEAVING]),
+        .difference_load (addend_load_held),
+        .add_load        (add_load_held),
+        .delta_load      (delta_load_held),
+        .zero            (zero_held),
+        .read_count      (sram_read_data[15:12]),
+        .count           (flag_count)
+      );
+
       rxd_sram_256x16 u_sram (
         .clk        (clk),
         .enable     (sram_enable),
         .write      (sram_write),
         .address    (sram_address),
-        .write_data (sram_write_data),
+        .write_data ({flag_count[3:0], sram_write_data[11:0]}),
         .read_data  (sram_read_data)
       );
+
+      assign flag_change = flag_count;
     end else begin : g_wide
       rxd_sram_256x64 u_sram (
         .clk        (clk),
diff -ruN a/rtl/rxd_covariance.sv b/rtl/rxd_covariance.sv
--- a/rtl/rxd_covariance.sv	2026-12-23 21:24:12.236269376 +0000
+++ b/rtl/rxd_covariance.sv	2026-12-23 21:47:02.100530514 +0000
@@ -23,6 +23,7 @@
   input  logic [60:0]                   row_pixel,
   input  logic [479:0]                  terms,
   input  logic [67:0]                   column_bus,
+  input  logic [4:0]                    flag_change,
 
   // load bus
   output logic                          load_valid,
@@ -65,6 +66,19 @@
     $error("rxd_covariance: the schedule offsets do not fit a step of %0d cycles", MIN_STEP);
   end
 
+  // The flagged box count takes the column count's change at COLUMN_DELTA
+  // with the second descriptor's restart bit, and the window flag carries it
+  // from the third descriptor's load to the load of mark_q
+  localparam bit FLAGS_FIT = (COLUMN_DELTA >= SECOND_DESCRIPTOR + 1)
+                           && (COLUMN_DELTA <= SECOND_DESCRIPTOR + MIN_STEP)
+                           && (THIRD_DESCRIPTOR - 1 >= COLUMN_DELTA + 1)
+                           && (THIRD_DESCRIPTOR - 1 <= COLUMN_DELTA + MIN_STEP)
+                           && (LOAD_FIRST - 1 < THIRD_DESCRIPTOR + MIN_STEP);
+
+  if (!FLAGS_FIT) begin : g_flag_check
+    $error("rxd_covariance: the flagged box count does not fit a step of %0d cycles", MIN_STEP);
+  end
+
   // The window setting changes only between strips, with the front end
   // empty, so a local copy one cycle late serves the whole former
   logic window_seven_q;
@@ -423,6 +437,8 @@
   logic                 load_last_row_q;
   logic                 load_first_strip_q;
   logic                 mark_q;
+  logic                 mark_base;
+  logic                 mark_next;
   logic [3:0]           index_next;
 
   always_comb begin
@@ -442,7 +458,6 @@
       load_score_q <= 1'b0;
       load_last_row_q <= 1'b0;
       load_first_strip_q <= 1'b0;
-      mark_q <= 1'b0;
     end else begin
       load_valid_q <= |at_q[LOAD_LAST-1:LOAD_FIRST-1];
       load_index_q <= index_next;
@@ -451,11 +466,34 @@
         load_score_q <= third_q.score;
         load_last_row_q <= third_q.last_row;
         load_first_strip_q <= third_q.first_strip;
-        mark_q <= third_q.score & centre_q[FLAG_BIT];
       end
     end
   end
 
+  // Bad-pixel mark: the centre's flag, ORed with the window's flagged count
+  assign mark_base = at_q[LOAD_FIRST-1] ? (third_q.score & centre_q[FLAG_BIT]) : mark_q;
+
+  rxd_flag_window u_flag_window (
+    .clk         (clk),
+    .change      (flag_change),
+    .box_update  (at_q[COLUMN_DELTA]),
+    .box_valid   (second_q.valid),
+    .box_restart (second_q.restart),
+    .flag_take   (at_q[THIRD_DESCRIPTOR-1]),
+    .mark_load   (at_q[LOAD_FIRST-1]),
+    .mark_score  (third_q.score),
+    .mark_in     (mark_base),
+    .mark_out    (mark_next)
+  );
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mark_q <= 1'b0;
+    end else begin
+      mark_q <= mark_next;
+    end
+  end
+
   assign load_valid = load_valid_q;
   assign load_index = load_index_q;
   assign load_lane = load_lane_q;
diff -ruN a/rtl/rxd_flag_column.sv b/rtl/rxd_flag_column.sv
--- a/rtl/rxd_flag_column.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/rxd_flag_column.sv	2026-12-23 22:03:43.273880666 +0000
@@ -0,0 +1,72 @@
+// Flagged count of column c in the spare bits of cs9, in the ECO revision.
+// The flags of the arriving and leaving pixels are taken from the row select,
+// and their difference is added to the count read with the column sums. One
+// 5-bit register holds the difference, then the count that is written back,
+// then the change against the re-read count of column c - W, which the window
+// count beside mark_q adds in as soon as it is formed.
+module rxd_flag_column (
+  input  logic       clk,
+
+  // row select flag, and the token delay bits of its arriving and leaving cycles
+  input  logic       row_flag,
+  input  logic       arriving_take,
+  input  logic       leaving_take,
+
+  // registered commands of the cs9 slice
+  input  logic       difference_load,
+  input  logic       add_load,
+  input  logic       delta_load,
+  input  logic       zero,
+
+  // cs9 Q[15:12]; count[3:0] drives cs9 D[15:12]
+  input  logic [3:0] read_count,
+  output logic [4:0] count
+);
+
+  // flags, each held for one step
+  logic arriving_q;
+  logic leaving_q;
+
+  always_ff @(posedge clk) begin
+    if (arriving_take) begin
+      arriving_q <= row_flag;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (leaving_take) begin
+      leaving_q <= row_flag;
+    end
+  end
+
+  // capture at the macro, every cycle like the slice's own
+  logic [3:0] capture_q;
+
+  always_ff @(posedge clk) begin
+    capture_q <= read_count;
+  end
+
+  // Count register: arriving minus leaving, then plus the old count, then
+  // minus the re-read count. A zero read gives zero for both.
+  logic [3:0] old_count;
+  logic [4:0] difference;
+  logic [4:0] operand;
+  logic [4:0] total;
+  logic [4:0] count_q;
+
+  assign old_count = zero ? '0 : capture_q;
+  assign difference = {{4{leaving_q & ~arriving_q}}, arriving_q ^ leaving_q};
+  assign operand = delta_load ? ~{1'b0, old_count} : {1'b0, old_count};
+  assign total = count_q + operand + {4'b0000, delta_load};
+
+  always_ff @(posedge clk) begin
+    if (difference_load) begin
+      count_q <= difference;
+    end else if (add_load | delta_load) begin
+      count_q <= total;
+    end
+  end
+
+  assign count = count_q;
+
+endmodule
diff -ruN a/rtl/rxd_flag_window.sv b/rtl/rxd_flag_window.sv
--- a/rtl/rxd_flag_window.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/rxd_flag_window.sv	2026-12-23 21:46:37.334463089 +0000
@@ -0,0 +1,47 @@
+// Window count of flagged pixels beside mark_q, in the ECO revision. The box
+// count restarts at column 0 like the horizontal sums and changes once a step
+// by the column count's change from beside cs9. Its "above zero" is kept in
+// a window flag until the load of mark_q, where it is ORed into the mark.
+module rxd_flag_window (
+  input  logic       clk,
+
+  // change of the column count, -9 to 9
+  input  logic [4:0] change,
+
+  // token delay bits and descriptor bits of the covariance former
+  input  logic       box_update,
+  input  logic       box_valid,
+  input  logic       box_restart,
+  input  logic       flag_take,
+  input  logic       mark_load,
+  input  logic       mark_score,
+
+  // input of mark_q in the base revision, and its new input
+  input  logic       mark_in,
+  output logic       mark_out
+);
+
+  // box count over the outer window, at most 81
+  logic [6:0] box_start;
+  logic [6:0] box_q;
+
+  assign box_start = box_restart ? '0 : box_q;
+
+  always_ff @(posedge clk) begin
+    if (box_update & box_valid) begin
+      box_q <= box_start + 7'($signed(change));
+    end
+  end
+
+  // The box count is overwritten before mark_q loads at the shortest step
+  logic window_flag_q;
+
+  always_ff @(posedge clk) begin
+    if (flag_take) begin
+      window_flag_q <= |box_q;
+    end
+  end
+
+  assign mark_out = mark_in | (mark_load & mark_score & window_flag_q);
+
+endmodule
diff -ruN a/rtl/rxd_top.sv b/rtl/rxd_top.sv
--- a/rtl/rxd_top.sv	2026-12-23 21:24:12.236269376 +0000
+++ b/rtl/rxd_top.sv	2026-12-23 21:47:02.101012326 +0000
@@ -53,6 +53,7 @@
   logic [60:0]            row_pixel;
   logic [479:0]           terms;
   logic [67:0]            column_bus;
+  logic [4:0]             flag_change;
 
   logic                   load_valid;
   logic [3:0]             load_index;
@@ -143,7 +144,8 @@
     .token_column (token_column),
     .row_pixel    (row_pixel),
     .terms        (terms),
-    .column_bus   (column_bus)
+    .column_bus   (column_bus),
+    .flag_change  (flag_change)
   );
 
   rxd_covariance u_covariance (
@@ -161,6 +163,7 @@
     .row_pixel         (row_pixel),
     .terms             (terms),
     .column_bus        (column_bus),
+    .flag_change       (flag_change),
     .load_valid        (load_valid),
     .load_index        (load_index),
     .load_lane         (load_lane),
