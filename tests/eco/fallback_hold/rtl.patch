diff -ruN a/rtl/slice/pdsc_rate_ctl.sv b/rtl/slice/pdsc_rate_ctl.sv
--- a/rtl/slice/pdsc_rate_ctl.sv
+++ b/rtl/slice/pdsc_rate_ctl.sv
@@ -19,6 +19,7 @@
 
   // ---------------------------------------------------------- decision
   input  logic                    mode_valid,
+  input  logic [1:0]              mode_code,
   input  logic [8:0]              mode_bits,
 
   // ---------------------------------------------------------- model
@@ -149,6 +150,8 @@
   logic        count_valid;
   logic [11:0] above;
   logic [3:0]  loop_qp;
+  logic        fallback;
+  logic [2:0]  hold_left;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -168,11 +171,33 @@
         above[i] <= {1'b0, fullness} >= thresholds[i];
   end
 
+  // ---------------------------------------------------------------- fallback hold
+  // The blocks after a fallback block take QP 12 whatever the thresholds.
+  // mode_code holds until the next decision, so it is still the block's own
+  // at count_valid. The count is cleared at a frame's first block, which at
+  // full rate comes in the cycle of the last block's count_valid.
+  localparam logic [1:0] MODE_FALLBACK = 2'd3;
+  localparam logic [2:0] HOLD_BLOCKS   = 3'd4;
+  localparam logic [3:0] QP_MAX        = 4'd12;
+
+  assign fallback = (mode_code == MODE_FALLBACK);
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      hold_left <= '0;
+    else if (blk_valid & blk.frame_first)
+      hold_left <= '0;
+    else if (count_valid & fallback)
+      hold_left <= HOLD_BLOCKS;
+    else if (count_valid & (hold_left != '0))
+      hold_left <= hold_left - 3'd1;
+  end
+
   always_ff @(posedge clk) begin
     if (rst)
       loop_qp <= '0;
     else if (count_valid)
-      loop_qp <= 4'($countones(above));
+      loop_qp <= (fallback | (hold_left > 3'd1)) ? QP_MAX : 4'($countones(above));
   end
 
   assign rate_qp = block_first ? block_first_qp : loop_qp;
diff -ruN a/rtl/slice/pdsc_slice.sv b/rtl/slice/pdsc_slice.sv
--- a/rtl/slice/pdsc_slice.sv
+++ b/rtl/slice/pdsc_slice.sv
@@ -297,6 +297,7 @@
     .cfg_bank0      (cfg_bank0),
     .cfg_bank1      (cfg_bank1),
     .mode_valid     (mode_valid),
+    .mode_code      (mode_code),
     .mode_bits      (mode_bits),
     .rate_qp        (rate_qp),
     .rate_fit_limit (rate_fit_limit),
