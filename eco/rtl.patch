diff --git a/rtl/dcc_pkg.sv b/rtl/dcc_pkg.sv
index 9a6369a..5a77689 100644
--- a/rtl/dcc_pkg.sv
+++ b/rtl/dcc_pkg.sv
@@ -52,6 +52,6 @@ package dcc_pkg;
   localparam logic [6:0] REG_OCCUPANCY = 7'h0E;
   localparam logic [6:0] REG_CYCLES_MAX = 7'h0F;
   localparam logic [6:0] REG_LINK_ERRORS = 7'h10;
-  localparam logic [31:0] CHIP_ID = 32'hDCC0_0002;
+  localparam logic [31:0] CHIP_ID = 32'hDCC0_0003;
 
 endpackage
diff --git a/rtl/regfile.sv b/rtl/regfile.sv
index 20c3d41..783ba23 100644
--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -76,6 +76,8 @@ module regfile
   logic [7:0][7:0] discard_count;
   logic [7:0][7:0] loss_count;
   logic [7:0][7:0] bad_count;
+  logic        trunc_seen;
+  logic        drop_seen;
 
   // request from the spi domain
   // the held words are stable from the toggle until the next request, so
@@ -397,13 +399,28 @@ module regfile
     end
   end
 
+  // data-loss flags
+  // plain registers, so that each takes its cause in every cycle
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      trunc_seen <= 1'b0;
+      drop_seen <= 1'b0;
+    end else if (stats_clear) begin
+      trunc_seen <= 1'b0;
+      drop_seen <= 1'b0;
+    end else begin
+      trunc_seen <= trunc_seen || truncating;
+      drop_seen <= drop_seen || ev_dropped;
+    end
+  end
+
   // read mux
   always_comb begin
     read_value = '0;
     case (spi_req_addr)
       REG_ID: read_value = CHIP_ID;
       REG_CTRL: read_value = {23'd0, cfg_cm_group4, cfg_link_en};
-      REG_STATUS: read_value = {16'd0, aligned_sync, 4'd0, coef_busy || fetch_waiting, truncating, armed_sync, reset_busy};
+      REG_STATUS: read_value = {16'd0, aligned_sync, 2'd0, drop_seen, trunc_seen, coef_busy || fetch_waiting, truncating, armed_sync, reset_busy};
       REG_LINK_TIMEOUT: read_value = {16'd0, cfg_link_timeout};
       REG_TRUNC_ON: read_value = {19'd0, cfg_trunc_on};
       REG_TRUNC_OFF: read_value = {19'd0, cfg_trunc_off};
