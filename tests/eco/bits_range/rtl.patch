diff -ruN a/rtl/top/pdsc_cfg_src.sv b/rtl/top/pdsc_cfg_src.sv
--- a/rtl/top/pdsc_cfg_src.sv
+++ b/rtl/top/pdsc_cfg_src.sv
@@ -27,12 +27,18 @@
   localparam logic [11:0] HEIGHT_RESET = 12'd1080;
   localparam logic [7:0]  BITS_RESET   = 8'd64;
   localparam logic [5:0]  DELAY_RESET  = 6'd16;
+  localparam logic [7:0]  BITS_LEAST   = 8'd32;
+  localparam logic [7:0]  BITS_MOST    = 8'd128;
 
   logic        data_pending;
   logic [15:0] pending_data;
   logic        accept;
   logic        returned;
   logic [3:0]  in_flight;
+  logic        pending_bits;
+  logic        bits_legal;
+  logic        bits_refused;
+  logic [15:0] chain_word;
 
   logic [11:0] shadow_height;
   logic [7:0]  shadow_bits;
@@ -51,14 +57,25 @@
     if (rst) begin
       data_pending <= 1'b0;
       pending_data <= '0;
+      pending_bits <= 1'b0;
     end else begin
       data_pending <= accept;
+      pending_bits <= accept & (write_address == 8'h02);
       if (accept) begin
         pending_data <= write_data;
       end
     end
   end
 
+  // A block_bits write outside 32 to 128 is refused. Its address word has
+  // already left, so the data word repeats the shadow value, and no node
+  // changes.
+  assign bits_legal   = (pending_data[15:8] == 8'd0)
+                      & (pending_data[7:0] >= BITS_LEAST)
+                      & (pending_data[7:0] <= BITS_MOST);
+  assign bits_refused = pending_bits & ~bits_legal;
+  assign chain_word   = bits_refused ? {8'd0, shadow_bits} : pending_data;
+
   // Chain source and hops between the nodes, valid straight from its register
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -68,7 +85,7 @@
       chain_valid[3:1] <= '0;
       returned         <= 1'b0;
     end else begin
-      chain_data[0]    <= data_pending ? pending_data : {8'd0, write_address};
+      chain_data[0]    <= data_pending ? chain_word : {8'd0, write_address};
       chain_valid[0]   <= accept | data_pending;
       chain_data[3:1]  <= node_data[2:0];
       chain_valid[3:1] <= node_valid[2:0];
@@ -87,19 +104,23 @@
 
   assign chain_busy = (in_flight != 4'd0);
 
-  // Shadow registers
+  // Shadow registers, block_bits with its data word
   always_ff @(posedge clk) begin
     if (rst) begin
       shadow_height <= HEIGHT_RESET;
       shadow_bits   <= BITS_RESET;
       shadow_delay  <= DELAY_RESET;
-    end else if (accept) begin
-      case (write_address)
-        8'h01:   shadow_height <= write_data[11:0];
-        8'h02:   shadow_bits   <= write_data[7:0];
-        8'h03:   shadow_delay  <= write_data[5:0];
-        default: ;
-      endcase
+    end else begin
+      if (accept) begin
+        case (write_address)
+          8'h01:   shadow_height <= write_data[11:0];
+          8'h03:   shadow_delay  <= write_data[5:0];
+          default: ;
+        endcase
+      end
+      if (pending_bits & bits_legal) begin
+        shadow_bits <= pending_data[7:0];
+      end
     end
   end
 
