--- a/rtl/top/lpi_fetch.sv
+++ b/rtl/top/lpi_fetch.sv
@@ -7,6 +7,7 @@
 (
   input  logic         clk,
   input  logic         reset_n,
+  input  logic         rst_n,
   input  logic         rst_sync_n,
   input  logic         scan_en,
 
@@ -64,6 +65,7 @@
   logic [7:0]   arlen_q;
 
   logic         rready_q;
+  logic         rready_live;
   logic         beat_accept;
   logic         burst_end_q;
   logic [1:0]   count_q;
@@ -166,7 +168,8 @@
   // --------------------------------------------------------------- data side
   // Two entries behind a registered rready: a beat can arrive in the cycle after
   // the last free entry filled, so rready stays high only while one is empty.
-  assign beat_accept = m_axi_rvalid & m_axi_rready;
+  assign rready_live = rready_q & rst_sync_n;
+  assign beat_accept = m_axi_rvalid & rready_live;
 
   always_comb begin
     for (int i = 0; i < 2; i++) begin
@@ -222,10 +225,12 @@
   end
 
   // ---------------------------------------------------------------- outputs
-  assign m_axi_arvalid = arvalid_q & rst_sync_n;
+  // The handshakes fall with rst_n itself, as AXI4 asks during reset. They
+  // rise only with the synchronized release, and no register reads rst_n.
+  assign m_axi_arvalid = arvalid_q & rst_sync_n & rst_n;
   assign m_axi_araddr  = araddr_q;
   assign m_axi_arlen   = arlen_q;
-  assign m_axi_rready  = rready_q & rst_sync_n;
+  assign m_axi_rready  = rready_live & rst_n;
 
   assign beat_valid = count_q != 2'd0;
   assign beat_data  = entry_data[read_select_q];
--- a/rtl/top/socorro_lpi.sv
+++ b/rtl/top/socorro_lpi.sv
@@ -209,6 +209,7 @@
   lpi_fetch u_fetch (
     .clk            (clk),
     .reset_n        (top_reset_n),
+    .rst_n          (rst_n),
     .rst_sync_n     (rst_sync_n),
     .scan_en        (scan_en),
     .launch         (launch),
