--- a/tb/lpi_part_tb.sv
+++ b/tb/lpi_part_tb.sv
@@ -226,12 +226,87 @@
     end
   end
 
+  // replay read pace
+  localparam int PACE_KEEP = 3;
+
+  // In the pace case the port is written live until its credit runs out,
+  // and then its lag buffer holds up to 5 words (LAG_DEPTH is 1 to 5). Once
+  // it has written more than that, its lag buffer is empty and every later
+  // word comes from the mirror.
+  localparam int PACE_LAG_WORDS = CORE_CREDITS + 5;
+
+  int pace_port = -1;
+  int pace_left;
+  int pace_written;
+  int pace_checked;
+  int pace_count [5];
+  bit pace_write [5];
+  bit pace_open [5];
+  bit pace_alone [5];
+  bit pace_counted;
+  bit pace_station;
+
+  // Replay scheduler rule (Socorro-LPI Specification, sections 8.4 and 9):
+  // a port that is enabled, in replay, with an empty lag buffer and its
+  // pointer word in the mirror is a candidate in cycle t while its
+  // credit_count exceeds its reads under way, those granted in t-1 to t-3.
+  // Alone in replay, with the station idle, the candidate is always read.
+  // Its read reaches the pins in t+4, and credit_count in t is C(t) - w(t)
+  // less a pulse counted at the pin in t-1. The port must therefore be
+  // written in t+4 exactly when
+  //   C(t) - w(t) - p(t-1) > w(t+1) + w(t+2) + w(t+3).
+  // Called at each edge before the count takes the cycle's write and pulse.
+  function automatic void check_pace();
+    bit write;
+    bit pulse;
+    int reads;
+    if (pace_port < 0) begin
+      pace_counted = 1'b0;
+      pace_station = 1'b0;
+      for (int age = 0; age < 5; age++) begin
+        pace_write[age] = 1'b0;
+        pace_open[age]  = 1'b0;
+        pace_alone[age] = 1'b0;
+      end
+      return;
+    end
+    write = core_wvalid[pace_port] === 1'b1;
+    pulse = core_credit[pace_port] === 1'b1;
+    for (int age = 4; age > 0; age--) begin
+      pace_count[age] = pace_count[age - 1];
+      pace_write[age] = pace_write[age - 1];
+      pace_open[age]  = pace_open[age - 1];
+      pace_alone[age] = pace_alone[age - 1];
+    end
+    pace_count[0] = credit_count[pace_port] - int'(write) - int'(pace_counted);
+    pace_write[0] = write;
+    pace_alone[0] = stat_replay === PORTS'(1) << pace_port;
+
+    // t is four cycles back, and stat_replay shows its state one edge later
+    if (pace_open[4] && pace_alone[3] && pace_left > 0) begin
+      reads = int'(pace_write[3]) + int'(pace_write[2]) + int'(pace_write[1]);
+      pace_checked++;
+      if (write != (pace_count[4] > reads))
+        fail($sformatf("core %0d replay read pace: %0s, four cycles after credit_count %0d with %0d reads under way",
+                       pace_port, write ? "written" : "not written", pace_count[4], reads));
+    end
+
+    if (write && pace_left > 0) begin
+      pace_left--;
+      pace_written++;
+    end
+    pace_open[0] = pace_written > PACE_LAG_WORDS && !pace_station && cfg_enable[pace_port];
+    pace_counted = pulse && !(!write && credit_count[pace_port] == CORE_CREDITS);
+    pace_station = bc_in_valid === 1'b1;
+  endfunction
+
   // The count follows C - w + p from the pins. A pulse at a full count with
   // no write is dropped, and stat_credit_err shows it one edge after the
   // port handles it. A pulse sampled while rst_n is sampled low is ignored.
   always @(posedge clk) begin
     logic [PORTS-1:0] events;
     events = '0;
+    check_pace();
     if (cycle > 3 && stat_credit_err !== errors_due)
       fail($sformatf("stat_credit_err 0x%04h, the credit rule gives 0x%04h", stat_credit_err, errors_due));
     for (int p = 0; p < PORTS; p++)
@@ -580,6 +655,38 @@
     check_counts("after pulses behind the broadcast");
   endtask
 
+  // Each port in turn is stalled through a full block of its own, so it
+  // overflows into replay. Its core then keeps PACE_KEEP words and returns
+  // the rest at once, which keeps the credit count low enough that the
+  // replay reads wait on it.
+  task automatic pace_case();
+    int checked = 0;
+    for (int port = 0; port < PORTS; port++) begin
+      wait_quiet();
+      expect_counts(CORE_CREDITS, "before the replay pace case");
+      stall_until[port] = STALLED;
+      pace_left    = WORDS_PER_BLOCK;
+      pace_written = 0;
+      pace_checked = 0;
+      pace_port    = port;
+      send_next(WORDS_PER_BLOCK, 64'(1) << port);
+      repeat (4)
+        idle_cycle();
+
+      keep[port]        = PACE_KEEP;
+      stall_until[port] = 0;
+      for (int waited = 0; waited < 2000 && pace_left > 0; waited++)
+        idle_cycle();
+      keep[port] = 0;
+      wait_quiet();
+      pace_port = -1;
+      if (pace_checked == 0)
+        fail($sformatf("core %0d replay read pace never checked", port));
+      checked += pace_checked;
+    end
+    $display("NOTE replay read pace of every core checked in %0d cycles", checked);
+  endtask
+
   // Pulses sampled with rst_n low are ignored, and one sampled at the edge
   // at which rst_n is first sampled high is counted.
   task automatic reset_case();
@@ -619,6 +726,7 @@
     back_to_back_case();
     enable_case();
     behind_case();
+    pace_case();
     reset_case();
   endtask
 
