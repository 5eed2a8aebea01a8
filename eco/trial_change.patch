Trial metal-only change of the production revision, applied by make to a
copy of the frozen RTL.

The group finder keeps its row register, its row and its column on a
search that finds no flagged row. Such a search ends with found_none, and
the row that it loaded (group row 0, because the row target reads 0 when no
row is left) was never used, so the set-partition engine takes the same
results as before and only found_row changes: it keeps the last row
searched. The next search loads a row and clears the column again before
its first column search.

The core reset synchronizer gets a third stage. rst_n has no relation to
clk, and a stage of the 75 MHz core clock has a third of the time to
resolve that a stage of the ring's synchronizer has. The core leaves reset
one clk edge later, so s_axis_tready first rises one edge later than the
interface specification gives.

--- a/rtl/group_finder.sv
+++ b/rtl/group_finder.sv
@@ -72,8 +72,10 @@
   assign next_bits   = {row_bits_q[64 + 2 * next_column + 1], row_bits_q[64 + 2 * next_column],
                         row_bits_q[2 * next_column + 1], row_bits_q[2 * next_column]};
 
+  // A search that ends with no flagged row left keeps the row and the
+  // column it had, so that found_row never names a row without a group
   always_ff @(posedge clk) begin
-    if (search_q == SEARCH_READ) begin
+    if (search_q == SEARCH_READ && !target_none_q) begin
       row_bits_q <= read_bits;
       row_q      <= target_row_q;
     end
@@ -169,7 +171,7 @@
       found_none  <= take ? taken_none : held_none;
       if (take) begin
         from_column_q <= taken_column;
-      end else if (search_q == SEARCH_READ) begin
+      end else if (search_q == SEARCH_READ && !target_none_q) begin
         from_column_q <= 5'd0;
       end
     end
--- a/rtl/hawaiite_dec.sv
+++ b/rtl/hawaiite_dec.sv
@@ -34,7 +34,11 @@
   logic core_rst_n;
   logic ring_domain_rst_n;
 
-  reset_sync u_core_reset (
+  // The core reset is released through three stages, since a core period
+  // gives each stage a third of the time that a ring period gives
+  reset_sync #(
+    .STAGES (3)
+  ) u_core_reset (
     .clk       (clk),
     .rst_n_in  (rst_n),
     .test_mode (test_mode),
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -1,5 +1,7 @@
-// Reset synchronizer: asserts at once, releases after two clock edges.
-module reset_sync (
+// Reset synchronizer: asserts at once, releases after STAGES clock edges.
+module reset_sync #(
+  parameter int STAGES = 2   // 2 or 3
+) (
   input  logic clk,
   input  logic rst_n_in,
   input  logic test_mode,
@@ -8,6 +10,7 @@
 
   logic stage1;
   logic stage2;
+  logic released;
 
   always_ff @(posedge clk or negedge rst_n_in) begin
     if (!rst_n_in) begin
@@ -19,7 +22,24 @@
     end
   end
 
+  // THIRD STAGE
+  if (STAGES == 3) begin : g_stage3
+    logic stage3;
+
+    always_ff @(posedge clk or negedge rst_n_in) begin
+      if (!rst_n_in) begin
+        stage3 <= 1'b0;
+      end else begin
+        stage3 <= stage2;
+      end
+    end
+
+    assign released = stage3;
+  end else begin : g_stage2
+    assign released = stage2;
+  end
+
   // Scan drives the reset straight from the pin
-  assign rst_n_out = test_mode ? rst_n_in : stage2;
+  assign rst_n_out = test_mode ? rst_n_in : released;
 
 endmodule
