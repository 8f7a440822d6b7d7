--- a/tb/lpi_tb.sv
+++ b/tb/lpi_tb.sv
@@ -209,19 +209,26 @@
     if (cycle > 1 && $realtime != edge_time)
       fail($sformatf("a handshake output changed between clock edges at %0t", $realtime));
 
-  // In scan mode the AXI handshakes are gated by rst_n itself.
+  // The AXI handshakes are gated by rst_n itself, so they fall with it.
   always @(m_axi_arvalid or m_axi_rready)
-    if (cycle > 1 && $realtime != edge_time && !(reset_bypassed && !rst_n))
+    if (cycle > 1 && $realtime != edge_time && !(!rst_n && m_axi_arvalid === 1'b0 && m_axi_rready === 1'b0))
       fail($sformatf("an AXI handshake output changed between clock edges at %0t", $realtime));
 
+  // AXI4 masters drive arvalid low during reset (AMBA AXI4, section A3.1.2),
+  // so both handshakes must be low at every edge while rst_n is low.
+  always @(posedge clk)
+    if (!rst_n && cycle > 1 && (m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0))
+      fail($sformatf("m_axi_arvalid %b m_axi_rready %b at edge %0d of reset, due low at every edge",
+                     m_axi_arvalid, m_axi_rready, cycle - reset_cycle));
+
   // Edges are counted from the fall of rst_n, and each output is sampled just
   // after the edge at which it is due low. The masters check their own
   // ready and acknowledge.
   always @(posedge clk) begin
     if (!rst_n && cycle > 1) begin
       #(0.001);
-      if (!rst_n && cycle - reset_cycle >= 2 && (m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0))
-        fail($sformatf("m_axi_arvalid %b m_axi_rready %b after edge %0d of reset, due low from edge 2",
+      if (!rst_n && cycle - reset_cycle >= 1 && (m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0))
+        fail($sformatf("m_axi_arvalid %b m_axi_rready %b after edge %0d of reset, due low from its fall",
                        m_axi_arvalid, m_axi_rready, cycle - reset_cycle));
       if (!rst_n && cycle - reset_cycle >= 6 && core_wvalid !== 64'd0)
         fail($sformatf("core_wvalid 0x%016h after edge %0d of reset, due low from edge 6",
@@ -1262,6 +1269,22 @@
     axi_rvalid_permille = 1000;
     reset_and_restart(0.9);
 
+    // AXI interface: an address waiting for arready when rst_n falls
+    axi_arready_permille = 0;
+    grids.push_back(send(random_pointer(), MAX_ARG_BYTES));
+    while (!m_axi_arvalid)
+      @(posedge clk);
+    wait_cycles(3);
+    if (!(m_axi_arvalid && !m_axi_arready))
+      fail("no address waiting for arready before the reset");
+    fork
+      reset_and_restart(0.4);
+      begin
+        wait (!rst_n);
+        axi_arready_permille = 1000;
+      end
+    join
+
     // core ports: reset in mid-block, with cores holding words
     core_setup(3, 100, 10);
     for (int i = 0; i < 4; i++)
