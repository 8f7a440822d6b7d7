--- a/rtl/part/lpi_core_port.sv
+++ b/rtl/part/lpi_core_port.sv
@@ -57,6 +57,7 @@
 
   logic                joined;
   logic                credit_pulse;
+  logic                credit_counted;
   logic [CREDIT_W-1:0] credit_count;
   logic [CREDIT_W-1:0] credit_if_write;
   logic [CREDIT_W-1:0] credit_if_idle;
@@ -155,14 +156,18 @@
     credit_pulse <= core_credit;
   end
 
-  // A pulse is counted one cycle late. At a full count it is dropped and
-  // flagged, unless a word leaves in the same cycle. Both outcomes of the
-  // write are prepared, so the late write only selects one.
-  assign credit_error = credit_pulse && credit_count == CREDIT_FULL && !load;
+  // A pulse is handled one cycle after the pin. By then the count has taken
+  // the write of the pin's cycle and of the next, and core_wvalid holds the
+  // second, so their sum is the count that the pulse met at the pin. A pulse
+  // that met a full count with no write is dropped and flagged, whatever
+  // follows. Both outcomes of the write are prepared, so the late write only
+  // selects one.
+  assign credit_error   = credit_pulse && (credit_count + CREDIT_W'(core_wvalid)) == CREDIT_FULL;
+  assign credit_counted = credit_pulse && !credit_error;
 
   always_comb begin
-    credit_if_write = credit_count - CREDIT_W'(!credit_pulse);
-    credit_if_idle  = credit_count + CREDIT_W'(credit_pulse && credit_count != CREDIT_FULL);
+    credit_if_write = credit_count - CREDIT_W'(!credit_counted);
+    credit_if_idle  = credit_count + CREDIT_W'(credit_counted);
     for (int k = 0; k < 4; k++) begin
       level_if_write[k] = (credit_if_write > CREDIT_W'(k));
       level_if_idle[k]  = (credit_if_idle > CREDIT_W'(k));
