diff -ru a/rtl/dcc_core.sv b/rtl/dcc_core.sv
--- a/rtl/dcc_core.sv
+++ b/rtl/dcc_core.sv
@@ -143,6 +143,7 @@
   logic [7:0]  pk_length;
   logic [3:0]  pk_flags;
   logic [11:0] pk_number;
+  logic        stats_clear;
   logic [9:0]  cycles_max;
   logic        desc_valid;
   logic [11:0] desc_base;
@@ -367,6 +368,7 @@
     .clk(clk_core_g[3]),
     .rst_n(core_rst_n),
     .clear(dp_clear),
+    .stats_clear(stats_clear),
     .ev_start(ev_start),
     .ev_number(ev_number),
     .ev_time(ev_time),
@@ -499,6 +501,7 @@
     .cfg_desc_min(cfg_desc_min),
     .req_link_reset(req_link_reset),
     .req_core_reset(req_core_reset),
+    .stats_clear(stats_clear),
     .coef_req(coef_req),
     .coef_write(coef_write),
     .coef_addr(coef_addr),
diff -ru a/rtl/dcc_pkg.sv b/rtl/dcc_pkg.sv
--- a/rtl/dcc_pkg.sv
+++ b/rtl/dcc_pkg.sv
@@ -52,6 +52,6 @@
   localparam logic [6:0] REG_OCCUPANCY = 7'h0E;
   localparam logic [6:0] REG_CYCLES_MAX = 7'h0F;
   localparam logic [6:0] REG_LINK_ERRORS = 7'h10;
-  localparam logic [31:0] CHIP_ID = 32'hDCC0_0001;
+  localparam logic [31:0] CHIP_ID = 32'hDCC0_0002;
 
 endpackage
diff -ru a/rtl/packer.sv b/rtl/packer.sv
--- a/rtl/packer.sv
+++ b/rtl/packer.sv
@@ -4,6 +4,7 @@
   input  logic             clk,
   input  logic             rst_n,
   input  logic             clear,
+  input  logic             stats_clear,
   input  logic             ev_start,
   input  logic [11:0]      ev_number,
   input  logic [15:0]      ev_time,
@@ -431,7 +432,8 @@
 
   assign done_flags = {1'b0, result_flags};
 
-  // longest event, kept over a datapath clear like the counters
+  // longest event, kept over a datapath clear like the counters and
+  // zeroed with them by a statistics clear
   logic [9:0] event_cycles;
 
   assign event_cycles = cycle_count - event_time + TAIL_CYCLES + 10'(link_spill);
@@ -439,6 +441,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cycles_max <= '0;
+    end else if (stats_clear) begin
+      cycles_max <= '0;
     end else if (event_end && event_cycles > cycles_max) begin
       cycles_max <= event_cycles;
     end
diff -ru a/rtl/regfile.sv b/rtl/regfile.sv
--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -19,6 +19,7 @@
   output logic [5:0]  cfg_desc_min,
   output logic        req_link_reset,
   output logic        req_core_reset,
+  output logic        stats_clear,
   output logic        coef_req,
   output logic        coef_write,
   output logic [8:0]  coef_addr,
@@ -91,6 +92,9 @@
   assign write_coef_data = write && (spi_req_addr == REG_COEF_DATA);
   assign write_coef_fetch = write && (spi_req_addr == REG_COEF_CMD) && spi_req_wdata[0];
 
+  // statistics clear, in the cycle of the CTRL write
+  assign stats_clear = write_ctrl && spi_req_wdata[18];
+
   // answer
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -292,6 +296,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       events_count <= '0;
+    end else if (stats_clear) begin
+      events_count <= '0;
     end else if (ev_stored && !(&events_count)) begin
       events_count <= events_count + 32'd1;
     end
@@ -300,6 +306,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       dropped_count <= '0;
+    end else if (stats_clear) begin
+      dropped_count <= '0;
     end else if (ev_dropped && !(&dropped_count)) begin
       dropped_count <= dropped_count + 32'd1;
     end
@@ -308,6 +316,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       truncated_count <= '0;
+    end else if (stats_clear) begin
+      truncated_count <= '0;
     end else if (ev_truncated && !(&truncated_count)) begin
       truncated_count <= truncated_count + 32'd1;
     end
@@ -316,6 +326,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       refused_count <= '0;
+    end else if (stats_clear) begin
+      refused_count <= '0;
     end else if (count_link && (refused_sync != refused_seen) && !(&refused_count)) begin
       refused_count <= refused_count + 32'd1;
     end
@@ -327,6 +339,10 @@
       discard_count <= '0;
       loss_count <= '0;
       bad_count <= '0;
+    end else if (stats_clear) begin
+      discard_count <= '0;
+      loss_count <= '0;
+      bad_count <= '0;
     end else begin
       for (int link = 0; link < LINKS; link++) begin
         if (count_link && (discard_sync[link] != discard_seen[link]) && !(&discard_count[link])) begin
