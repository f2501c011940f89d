--- a/rtl/top/koto_config.sv
+++ b/rtl/top/koto_config.sv
@@ -73,6 +73,7 @@
   logic [3:0][8:0] core_first_block;
   logic [3:0][9:0] core_block_count;
   logic [3:0][3:0] core_init_credits;
+  logic [3:0]      lane_error;
 
   // Handshakes
   // Every ready and valid output falls as soon as cfg_rst_n is asserted.
@@ -171,16 +172,25 @@
     end
   end
 
+  // Lanes with malformed blocks
+  // Taken from the same stat_malformed sample as the LANEn_ERRORS read,
+  // so that both registers agree at every read.
+  always_comb begin
+    for (int lane = 0; lane < 4; lane++) begin
+      lane_error[lane] = |stat_malformed[lane];
+    end
+  end
+
   // Read channel
   // The read data register samples the registers at the edge that accepts
   // the address, so a write at that same edge is not seen.
   always_comb begin
     read_value = '0;
     case (s_axi_araddr[7:2])
-      ID:       read_value = {16'h4B43, 8'h01, 4'h0, 4'(koto_pkg::NUM_DECODERS)};
+      ID:       read_value = {16'h4B43, 8'h02, 4'h0, 4'(koto_pkg::NUM_DECODERS)};
       GEOMETRY: read_value = {28'd0, range_log2};
       CONTROL:  read_value = {28'd0, enable};
-      STATUS:   read_value = {20'd0, stat_wait_ret, stat_done, stat_busy};
+      STATUS:   read_value = {16'd0, lane_error, stat_wait_ret, stat_done, stat_busy};
       default: begin
         for (int lane = 0; lane < 4; lane++) begin
           if (s_axi_araddr[7:2] == 6'(4 * lane + 4)) begin
