--- a/rtl/bir_owner.v
+++ b/rtl/bir_owner.v
@@ -482,15 +482,35 @@
   reg [23:0] timeout_log;       // {valid, eviction, tracker, hosts}
   reg [14:0] ecc_log;           // {valid, fatal, bank, way, set}
 
+  // Release 1.2's next state, which logs the last event. The nets are kept
+  // so that the layout ECO finds this logic as it stands and adds only
+  // what follows it.
+  wire timeout_any = |timeout_event;
+  wire ecc_any = |ecc_event;
+  (* keep *) wire [23:0] timeout_log_last = rst ? 24'd0 : timeout_any ? {1'b1, timeout_word} : timeout_log;
+  (* keep *) wire [14:0] ecc_log_last = rst ? 15'd0 : ecc_any ? {1'b1, ecc_word} : ecc_log;
+
+  // A log keeps its first event until a write to its count. The write
+  // clears the log in its address phase, a cycle ahead of the count,
+  // because the counts add the events a cycle late. An event then enters
+  // the new log exactly when it enters the new count, and a read right
+  // after the write finds the log cleared.
+  wire clear_timeout_log = address_phase & ahb_hwrite & (address_index == INDEX_TIMEOUT_COUNT);
+  wire clear_ecc_log = address_phase & ahb_hwrite & (address_index == INDEX_ECC_COUNT);
+
   always @(posedge clk) begin
     if (rst) begin
       timeout_log <= 24'd0;
       ecc_log <= 15'd0;
     end else begin
-      if (|timeout_event)
-        timeout_log <= {1'b1, timeout_word};
-      if (|ecc_event)
-        ecc_log <= {1'b1, ecc_word};
+      if (clear_timeout_log)
+        timeout_log <= timeout_log_last & {24{timeout_any}};
+      else if (~timeout_log[23])
+        timeout_log <= timeout_log_last;
+      if (clear_ecc_log)
+        ecc_log <= ecc_log_last & {15{ecc_any}};
+      else if (~ecc_log[14])
+        ecc_log <= ecc_log_last;
     end
   end
 
