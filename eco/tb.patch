diff -ruN a/tb/bir_ahb_master.sv b/tb/bir_ahb_master.sv
--- a/tb/bir_ahb_master.sv
+++ b/tb/bir_ahb_master.sv
@@ -22,6 +22,8 @@
 
   bus_state_t state = BUS_IDLE;
   bus_request_t active;
+  bus_request_t following;
+  bit following_valid = 1'b0;
   int waits = 0;
 
   initial begin
@@ -34,6 +36,8 @@
   end
 
   // One transfer at a time: address phase, then data phase until hreadyout.
+  // A chained request at the head of the queue puts its address phase into
+  // the data phase of the transfer before it.
   always @(posedge clk) begin
     if (armed && hresp === 1'b1)
       error("AHB-Lite hresp is not OKAY");
@@ -54,9 +58,18 @@
       end
       BUS_ADDRESS: begin
         if (hreadyout === 1'b1) begin
-          hsel <= 1'b0;
-          htrans <= TRANS_IDLE;
-          hwrite <= 1'b0;
+          if (bus_queue.size() > 0 && bus_queue[0].chained) begin
+            following = bus_queue.pop_front();
+            following_valid = 1'b1;
+            hsel <= 1'b1;
+            haddr <= following.address;
+            htrans <= TRANS_NONSEQ;
+            hwrite <= following.write;
+          end else begin
+            hsel <= 1'b0;
+            htrans <= TRANS_IDLE;
+            hwrite <= 1'b0;
+          end
           hwdata <= active.write ? active.data : '0;
           waits = 0;
           state <= BUS_DATA;
@@ -70,7 +83,18 @@
           if (!active.write && $isunknown(hrdata))
             error($sformatf("AHB-Lite read of %03h returned unknown bits %h", active.address, hrdata));
           bus_done++;
-          state <= BUS_IDLE;
+          if (following_valid) begin
+            active = following;
+            following_valid = 1'b0;
+            hsel <= 1'b0;
+            htrans <= TRANS_IDLE;
+            hwrite <= 1'b0;
+            hwdata <= active.write ? active.data : '0;
+            waits = 0;
+            state <= BUS_DATA;
+          end else begin
+            state <= BUS_IDLE;
+          end
         end else begin
           waits++;
         end
diff -ruN a/tb/bir_tb.sv b/tb/bir_tb.sv
--- a/tb/bir_tb.sv
+++ b/tb/bir_tb.sv
@@ -228,10 +228,26 @@
   end
 
   // TEST SELECTION
+  // A comma list (+test=errors,logs) runs its tests in turn, each from its
+  // own reset, so that one entry of the run list can hold two tests.
+  function automatic void split_names(string text, ref string names [$]);
+    int start;
+    start = 0;
+    for (int i = 0; i <= text.len(); i++) begin
+      if (i == text.len() || text.getc(i) == ",") begin
+        if (i > start)
+          names.push_back(text.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endfunction
+
   initial begin
     int unsigned seed_value;
+    string names [$];
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    split_names(test_name, names);
     seed_value = 1;
     if ($value$plusargs("seed=%d", seed_value))
       seed = seed_value;
@@ -245,21 +261,32 @@
       next_tag[p] = '0;
     end
     note($sformatf("test %s seed %0d period %0.3f ns", test_name, seed, period_ns));
-    case (test_name)
-      "latency": bir_test_performance_pkg::run_latency();
-      "workload": bir_test_performance_pkg::run_workload();
-      "reset": bir_test_reset_pkg::run_reset();
-      "errors": bir_test_errors_pkg::run_errors();
-      "ownership": bir_test_ownership_pkg::run_ownership();
-      "hazards": bir_test_hazards_pkg::run_hazards();
-      "eviction": bir_test_eviction_pkg::run_eviction();
-      "broadcast": bir_test_broadcast_pkg::run_broadcast();
-      "stalls": bir_test_stalls_pkg::run_stalls();
-      "timeouts": bir_test_timeouts_pkg::run_timeouts();
-      "hash": bir_test_hash_pkg::run_hash();
-      "soak": bir_test_stalls_pkg::run_soak();
-      default: error($sformatf("unknown test %s", test_name));
-    endcase
+    if (names.size() == 0)
+      error($sformatf("no test named in %s", test_name));
+    foreach (names[i]) begin
+      if (i > 0) begin
+        note($sformatf("test %s", names[i]));
+        default_hosts();
+        for (int p = 0; p < PORTS; p++)
+          traffic[p] = TRAFFIC_OFF;
+      end
+      case (names[i])
+        "latency": bir_test_performance_pkg::run_latency();
+        "workload": bir_test_performance_pkg::run_workload();
+        "reset": bir_test_reset_pkg::run_reset();
+        "errors": bir_test_errors_pkg::run_errors();
+        "logs": bir_test_errors_pkg::run_logs();
+        "ownership": bir_test_ownership_pkg::run_ownership();
+        "hazards": bir_test_hazards_pkg::run_hazards();
+        "eviction": bir_test_eviction_pkg::run_eviction();
+        "broadcast": bir_test_broadcast_pkg::run_broadcast();
+        "stalls": bir_test_stalls_pkg::run_stalls();
+        "timeouts": bir_test_timeouts_pkg::run_timeouts();
+        "hash": bir_test_hash_pkg::run_hash();
+        "soak": bir_test_stalls_pkg::run_soak();
+        default: error($sformatf("unknown test %s", names[i]));
+      endcase
+    end
     finish_run();
   end
 
diff -ruN a/tb/bir_tb_pkg.sv b/tb/bir_tb_pkg.sv
--- a/tb/bir_tb_pkg.sv
+++ b/tb/bir_tb_pkg.sv
@@ -224,6 +224,7 @@
     bit write;
     bit [11:0] address;
     bit [31:0] data;
+    bit chained;                   // address phase during the previous data phase
   } bus_request_t;
 
   bus_request_t bus_queue [$];
@@ -240,6 +241,7 @@
       request.write = write;
       request.address = address;
       request.data = data;
+      request.chained = 1'b0;
       target = bus_done + bus_queue.size() + 1;
       bus_queue.push_back(request);
       while (bus_done < target)
@@ -248,12 +250,40 @@
       waits = bus_wait_states;
     endtask
 
+    // Two transfers back to back: the second one's address phase is the
+    // first one's data phase. Returns the second one's read data.
+    static task bus_pair(bit first_write, bit [11:0] first_address, bit [31:0] first_data,
+                         bit second_write, bit [11:0] second_address, bit [31:0] second_data, output bit [31:0] read_data);
+      bus_request_t first;
+      bus_request_t second;
+      int unsigned target;
+      first.write = first_write;
+      first.address = first_address;
+      first.data = first_data;
+      first.chained = 1'b0;
+      second.write = second_write;
+      second.address = second_address;
+      second.data = second_data;
+      second.chained = 1'b1;
+      target = bus_done + bus_queue.size() + 2;
+      bus_queue.push_back(first);
+      bus_queue.push_back(second);
+      while (bus_done < target)
+        @(edge_seen);
+      read_data = bus_read_data;
+    endtask
+
   endclass
 
   task automatic bus_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data, output int waits);
     bus_steps::bus_access(write, address, data, read_data, waits);
   endtask
 
+  task automatic bus_pair(bit first_write, bit [11:0] first_address, bit [31:0] first_data,
+                          bit second_write, bit [11:0] second_address, bit [31:0] second_data, output bit [31:0] read_data);
+    bus_steps::bus_pair(first_write, first_address, first_data, second_write, second_address, second_data, read_data);
+  endtask
+
   function automatic void reset_requests();
     for (int p = 0; p < PORTS; p++) begin
       request_queue[p].delete();
diff -ruN a/tb/bir_test_errors_pkg.sv b/tb/bir_test_errors_pkg.sv
--- a/tb/bir_test_errors_pkg.sv
+++ b/tb/bir_test_errors_pkg.sv
@@ -9,12 +9,21 @@
 
   class test_steps;
 
+    // ECC_LOG keeps the first error since it was cleared. This test never
+    // clears it, so after the data bit error of single_bit_errors every
+    // check expects that error.
+    static bit [31:0] first_error = '0;
+
     static task ecc_log_expect(int bank, int way, int set, bit fatal, string what);
       bit [31:0] expected;
       expected = {1'b1, 17'b0, fatal, 3'(bank), 2'(way), 8'(set)};
       reg_expect(REG_ECC_LOG, 32'h8000_3FFF, expected, what);
     endtask
 
+    static task ecc_log_kept(string what);
+      reg_expect(REG_ECC_LOG, 32'h8000_3FFF, first_error, what);
+    endtask
+
     static task ecc_count_expect(string what);
       counter_expect(REG_ECC_COUNT, expect_corrected, {what, ": ECC_COUNT corrected"});
       counter_expect(REG_ECC_COUNT, expect_uncorrectable, {what, ": ECC_COUNT uncorrectable"}, 16);
@@ -40,6 +49,7 @@
       expect_corrected++;
       ecc_count_expect("data bit error");
       ecc_log_expect(1, way, 10, 1'b0, "ECC_LOG after a data bit error");
+      first_error = {1'b1, 17'b0, 1'b0, 3'd1, 2'(way), 8'd10};
       op_expect(4, OP_RD_SHARED, line, STATUS_DONE);
       ecc_count_expect("after the written-back entry is read again");
 
@@ -53,7 +63,7 @@
       op(7, OP_WR_OWN, line, outcome);
       expect_corrected++;
       ecc_count_expect("check bit error");
-      ecc_log_expect(bank_count - 1, way, 11, 1'b0, "ECC_LOG after a check bit error");
+      ecc_log_kept("ECC_LOG after a check bit error");
     endtask
 
     // DOUBLE-BIT ERROR
@@ -81,7 +91,7 @@
       op_expect(11, OP_EVICT, absent, STATUS_DONE);
       expect_uncorrectable++;
       ecc_count_expect("double-bit error");
-      ecc_log_expect(2, way, 20, 1'b1, "ECC_LOG after a double-bit error");
+      ecc_log_kept("ECC_LOG after a double-bit error");
 
       // the lost line: hosts 4 and 9 still hold it, the group snoop reaches them
       op(1, OP_WR_OWN, lost, outcome);
@@ -123,7 +133,7 @@
         poison_expected[b][set][way] = 1'b1;
         op_expect(9, OP_EVICT, fresh_line(b, set), STATUS_DONE);
         expect_uncorrectable++;
-        ecc_log_expect(b, way, set, 1'b1, $sformatf("ECC_LOG after a double-bit error in bank %0d", b));
+        ecc_log_kept($sformatf("ECC_LOG after a double-bit error in bank %0d", b));
         op(0, OP_WR_OWN, line, outcome);
         pool_bank = b;
         pool_set = set;
@@ -177,7 +187,7 @@
           drain(20000, 16);
           expect_corrected++;
           ecc_count_expect($sformatf("bit %0d of bank %0d set %0d way %0d read by a burst", bit_number, b, set, w));
-          ecc_log_expect(b, w, set, 1'b0, $sformatf("ECC_LOG after a burst in bank %0d way %0d", b, w));
+          ecc_log_kept($sformatf("ECC_LOG after a burst in bank %0d way %0d", b, w));
           check_set(b, set, "single-bit error read by a burst");
         end
       end
@@ -207,7 +217,7 @@
         op_expect(1, OP_RD_SHARED, fresh_line(b, set), STATUS_NOT_TRACKED);
         expect_uncorrectable += 4;
         ecc_count_expect($sformatf("four ways poisoned in bank %0d", b));
-        ecc_log_expect(b, 3, set, 1'b1, $sformatf("ECC_LOG after four ways poisoned in bank %0d", b));
+        ecc_log_kept($sformatf("ECC_LOG after four ways poisoned in bank %0d", b));
         op_expect(10, OP_WR_OWN, fresh_line(b, set), STATUS_NOT_TRACKED);
         op_expect(2, OP_EVICT, fresh_line(b, set), STATUS_DONE);
         for (int w = 0; w < WAYS; w++)
@@ -390,6 +400,7 @@
     endtask
 
     static task run_errors();
+      first_error = '0;
       reset_dut();
       tick_period = 4;
       reg_set(REG_LAUNCH_LIMIT, 32'd40);
@@ -409,8 +420,830 @@
 
   endclass
 
+  // LOGS
+  localparam int LOG_TICK = 4;
+  localparam int LOG_REGION_TICKS = 6;
+  localparam int SLOW_ACK = 120;          // cycles from snoop to acknowledgment
+  localparam int SWEEP_POINTS = 24;
+  localparam int SWEEP_LEAD = 12;         // cycles from the aligned tick to the request
+  localparam bit [31:0] TIMEOUT_LOG_MASK = 32'h807F_FFFF;
+  localparam bit [31:0] ECC_LOG_MASK = 32'h8000_3FFF;
+
+  class log_steps;
+
+    static int pair_count = 0;
+
+    typedef struct {
+      int offset;                         // clearing write, cycles after the aligned tick
+      int unsigned done;                  // completion, cycles after the aligned tick
+      int count;
+      bit [31:0] log;
+      bit [31:0] read_after;
+      bit [31:0] expected;
+    } sweep_point_t;
+
+    static function string error_kind(bit fatal);
+      if (fatal)
+        return "uncorrectable";
+      return "corrected";
+    endfunction
+
+    static function bit [31:0] timeout_word(bit [5:0] tracker, bit [15:0] hosts);
+      return {1'b1, 8'b0, 1'b0, tracker, hosts};
+    endfunction
+
+    static function bit [31:0] error_word(int bank, int way, int set, bit fatal);
+      return {1'b1, 17'b0, fatal, 3'(bank), 2'(way), 8'(set)};
+    endfunction
+
+    // REGISTER ACCESS
+    // A log that is not valid must read zero in every bit.
+    static task log_expect(bit [11:0] address, bit [31:0] expected, string what);
+      if (expected[31])
+        reg_expect(address, (address == REG_TIMEOUT_LOG) ? TIMEOUT_LOG_MASK : ECC_LOG_MASK, expected, what);
+      else
+        reg_expect(address, 32'hFFFF_FFFF, 32'd0, what);
+    endtask
+
+    static task counts_expect(int timeouts, int corrected, int uncorrectable, string what);
+      counter_expect(REG_TIMEOUT_COUNT, timeouts, {what, ": TIMEOUT_COUNT"});
+      counter_expect(REG_ECC_COUNT, corrected, {what, ": ECC_COUNT corrected"});
+      counter_expect(REG_ECC_COUNT, uncorrectable, {what, ": ECC_COUNT uncorrectable"}, 16);
+    endtask
+
+    // The written data does not matter, so it is drawn at random.
+    static task clear_and_read(bit [11:0] count_address, bit [11:0] log_address, output bit [31:0] read_data);
+      bus_pair(1'b1, count_address, random_word(), 1'b0, log_address, '0, read_data);
+    endtask
+
+    static task clear_both(string what);
+      reg_set(REG_TIMEOUT_COUNT, random_word());
+      reg_set(REG_ECC_COUNT, random_word());
+      counts_expect(0, 0, 0, what);
+      log_expect(REG_TIMEOUT_LOG, '0, {what, ": TIMEOUT_LOG"});
+      log_expect(REG_ECC_LOG, '0, {what, ": ECC_LOG"});
+    endtask
+
+    static task align_tick(output int unsigned base);
+      wait_cycles(1);
+      while (cycle % tick_period != 0)
+        @(edge_seen);
+      base = cycle;
+    endtask
+
+    // EVENTS
+    // A WR_OWN whose sharers acknowledge only after the region's timeout,
+    // so that it completes TIMEOUT and frees its tracker later.
+    static function int slow_write(int port, bit [45:0] line, bit [15:0] slow, int unsigned not_before = 0);
+      for (int p = 0; p < PORTS; p++)
+        if (slow[p]) begin
+          ack_delay_min[p] = SLOW_ACK;
+          ack_delay_max[p] = SLOW_ACK;
+        end
+      void'(model.apply(port, OP_WR_OWN, port, line, ~slow));
+      return issue(port, OP_WR_OWN, line, -1, not_before);
+    endfunction
+
+    static task timeout_done(int id, string what);
+      wait_done(id);
+      if (status_of(id) != STATUS_TIMEOUT)
+        error($sformatf("%s: WR_OWN with slow sharers completed with status %0d", what, status_of(id)));
+    endtask
+
+    static task slow_done(string what);
+      drain();
+      for (int p = 0; p < PORTS; p++) begin
+        ack_delay_min[p] = 0;
+        ack_delay_max[p] = 0;
+      end
+      counter_expect(REG_STRAY_COUNT, 0, {what, ": STRAY_COUNT"});
+    endtask
+
+    static function bit [63:0] error_mask(bit fatal);
+      int first;
+      int second;
+      first = random_range(0, 62);
+      second = random_range(first + 1, 63);
+      return fatal ? ((64'd1 << first) | (64'd1 << second)) : (64'd1 << first);
+    endfunction
+
+    // An error in a new line of the set, found by an EVICT of a line that
+    // the set does not hold. Returns the word that the log must hold.
+    static task error_at(int bank, int set, int host, bit fatal, output bit [45:0] line, output bit [31:0] word);
+      int way;
+      line = fresh_line(bank, set);
+      share(line, 16'd1 << host);
+      way = model.find(line);
+      inject(bank, way, set, error_mask(fatal));
+      if (fatal) begin
+        model.poison(bank, set, way);
+        poison_expected[bank][set][way] = 1'b1;
+      end
+      op_expect(9, OP_EVICT, fresh_line(bank, set), STATUS_DONE);
+      word = error_word(bank, way, set, fatal);
+    endtask
+
+    // The host drops the lost line, then POISON_CLEAR gives the way back.
+    static task poison_cleanup(bit [45:0] line, int host, bit [31:0] word);
+      int bank;
+      int way;
+      int set;
+      bank = int'(word[12:10]);
+      way = int'(word[9:8]);
+      set = int'(word[7:0]);
+      op_expect(host, OP_EVICT, line, STATUS_DONE);
+      reg_set(REG_POISON_CLEAR, {19'b0, word[12:0]});
+      wait_cycles(20);
+      model.poison_clear(bank, set, way);
+      poison_expected[bank][set][way] = 1'b0;
+      check_set(bank, set, "POISON_CLEAR after a logged error");
+    endtask
+
+    // EMPTY LOGS
+    static task empty_clear();
+      bit [31:0] data;
+      for (int round = 0; round < 2; round++) begin
+        clear_and_read(REG_TIMEOUT_COUNT, REG_TIMEOUT_LOG, data);
+        if (data != 0)
+          error($sformatf("TIMEOUT_LOG read right after a clearing write of an empty log returned %08h", data));
+        clear_and_read(REG_ECC_COUNT, REG_ECC_LOG, data);
+        if (data != 0)
+          error($sformatf("ECC_LOG read right after a clearing write of an empty log returned %08h", data));
+        counts_expect(0, 0, 0, "clearing writes of empty logs");
+        log_expect(REG_TIMEOUT_LOG, '0, "TIMEOUT_LOG after a clearing write of an empty log");
+        log_expect(REG_ECC_LOG, '0, "ECC_LOG after a clearing write of an empty log");
+      end
+    endtask
+
+    // TWO TIMEOUTS
+    // Two banks in turn, each order once: the first timeout is kept whether
+    // its bank is the lower or the higher one.
+    static task first_timeout_kept();
+      bit [45:0] lines [2];
+      bit [15:0] slow [2] = '{16'h0421, 16'h8002};
+      int ports [2] = '{3, 12};
+      int banks [2];
+      bit [31:0] words [2];
+      bit [31:0] data;
+      int unsigned start;
+      int id;
+      banks = '{0, bank_count - 1};
+      for (int order = 0; order < 2; order++) begin
+        string what;
+        what = $sformatf("timeouts in bank %0d, then bank %0d", banks[order], banks[1 - order]);
+        for (int k = 0; k < 2; k++) begin
+          lines[k] = fresh_line(banks[k], 70 + 2 * order + k);
+          share(lines[k], slow[k]);
+        end
+        clear_both(what);
+        for (int n = 0; n < 2; n++) begin
+          int k;
+          k = (order == 0) ? n : 1 - n;
+          start = cycle;
+          id = slow_write(ports[k], lines[k], slow[k]);
+          timeout_done(id, what);
+          words[k] = timeout_word(tracker_of(lines[k], start), slow[k]);
+          if (n == 0) begin
+            wait_cycles(4);
+            counts_expect(1, 0, 0, {what, ", after the first"});
+            log_expect(REG_TIMEOUT_LOG, words[k], {"TIMEOUT_LOG after the first of ", what});
+          end
+          wait_cycles(20);
+        end
+        slow_done(what);
+        counts_expect(2, 0, 0, what);
+        log_expect(REG_TIMEOUT_LOG, words[order], {"TIMEOUT_LOG keeps the first of ", what});
+
+        // writes of the log change nothing
+        reg_set(REG_TIMEOUT_LOG, 32'hFFFF_FFFF);
+        reg_set(REG_TIMEOUT_LOG, 32'h0000_0000);
+        counts_expect(2, 0, 0, {what, ", after writes of TIMEOUT_LOG"});
+        log_expect(REG_TIMEOUT_LOG, words[order], {"TIMEOUT_LOG after writes of TIMEOUT_LOG, ", what});
+
+        clear_and_read(REG_TIMEOUT_COUNT, REG_TIMEOUT_LOG, data);
+        if (data != 0)
+          error($sformatf("TIMEOUT_LOG read right after the clearing write returned %08h (%s)", data, what));
+        counts_expect(0, 0, 0, {what, ", after the clearing write"});
+        log_expect(REG_TIMEOUT_LOG, '0, {"TIMEOUT_LOG after the clearing write, ", what});
+      end
+    endtask
+
+    // TWO ERRORS
+    // Two corrected errors, then an uncorrectable one that the log cannot
+    // take while it holds the first corrected error. After a clear, an
+    // uncorrectable error is kept against a later corrected one.
+    static task first_error_kept();
+      bit [45:0] lines [3];
+      bit [31:0] words [3];
+      bit [31:0] data;
+      clear_both("before two errors");
+      error_at(0, 48, 4, 1'b0, lines[0], words[0]);
+      counts_expect(0, 1, 0, "one corrected error");
+      log_expect(REG_ECC_LOG, words[0], "ECC_LOG after one corrected error");
+      error_at(bank_count - 1, 49, 5, 1'b0, lines[1], words[1]);
+      counts_expect(0, 2, 0, "two corrected errors");
+      log_expect(REG_ECC_LOG, words[0], "ECC_LOG keeps the first of two corrected errors");
+      error_at(1, 50, 6, 1'b1, lines[2], words[2]);
+      counts_expect(0, 2, 1, "an uncorrectable error after two corrected ones");
+      log_expect(REG_ECC_LOG, words[0], "ECC_LOG keeps a corrected error against a later uncorrectable one");
+      poison_cleanup(lines[2], 6, words[2]);
+
+      reg_set(REG_ECC_LOG, 32'hFFFF_FFFF);
+      reg_set(REG_ECC_LOG, 32'h0000_0000);
+      counts_expect(0, 2, 1, "after writes of ECC_LOG");
+      log_expect(REG_ECC_LOG, words[0], "ECC_LOG after writes of ECC_LOG");
+
+      clear_and_read(REG_ECC_COUNT, REG_ECC_LOG, data);
+      if (data != 0)
+        error($sformatf("ECC_LOG read right after the clearing write returned %08h", data));
+      counts_expect(0, 0, 0, "after the clearing write of ECC_COUNT");
+      log_expect(REG_ECC_LOG, '0, "ECC_LOG after the clearing write");
+
+      error_at(2 % bank_count, 51, 7, 1'b1, lines[0], words[0]);
+      error_at(0, 52, 8, 1'b0, lines[1], words[1]);
+      counts_expect(0, 1, 1, "an uncorrectable error, then a corrected one");
+      log_expect(REG_ECC_LOG, words[0], "ECC_LOG keeps an uncorrectable error against a later corrected one");
+      poison_cleanup(lines[0], 7, words[0]);
+    endtask
+
+    // ONE CLEAR, ONE LOG
+    // Each count's write leaves the other log and count alone, also for a
+    // read of the other log right after it.
+    static task separate_clears();
+      bit [45:0] line;
+      bit [31:0] timeout_logged;
+      bit [31:0] error_logged;
+      bit [31:0] data;
+      int unsigned start;
+      int id;
+      clear_both("before separate clears");
+      line = fresh_line(0, 56);
+      share(line, 16'h0100);
+      start = cycle;
+      id = slow_write(2, line, 16'h0100);
+      timeout_done(id, "separate clears");
+      slow_done("separate clears");
+      timeout_logged = timeout_word(tracker_of(line, start), 16'h0100);
+      error_at(1, 57, 10, 1'b0, line, error_logged);
+
+      clear_and_read(REG_ECC_COUNT, REG_TIMEOUT_LOG, data);
+      if ((data & TIMEOUT_LOG_MASK) != timeout_logged)
+        error($sformatf("TIMEOUT_LOG read right after a write of ECC_COUNT returned %08h, expected %08h", data, timeout_logged));
+      counts_expect(1, 0, 0, "after a write of ECC_COUNT");
+      log_expect(REG_TIMEOUT_LOG, timeout_logged, "TIMEOUT_LOG after a write of ECC_COUNT");
+      log_expect(REG_ECC_LOG, '0, "ECC_LOG after a write of ECC_COUNT");
+
+      error_at(2 % bank_count, 58, 11, 1'b0, line, error_logged);
+      clear_and_read(REG_TIMEOUT_COUNT, REG_ECC_LOG, data);
+      if ((data & ECC_LOG_MASK) != error_logged)
+        error($sformatf("ECC_LOG read right after a write of TIMEOUT_COUNT returned %08h, expected %08h", data, error_logged));
+      counts_expect(0, 1, 0, "after a write of TIMEOUT_COUNT");
+      log_expect(REG_TIMEOUT_LOG, '0, "TIMEOUT_LOG after a write of TIMEOUT_COUNT");
+      log_expect(REG_ECC_LOG, error_logged, "ECC_LOG after a write of TIMEOUT_COUNT");
+
+      // the other counts' writes leave both logs
+      bus_pair(1'b1, REG_STRAY_COUNT, 32'hFFFF_FFFF, 1'b0, REG_ECC_LOG, '0, data);
+      if ((data & ECC_LOG_MASK) != error_logged)
+        error($sformatf("ECC_LOG read right after a write of STRAY_COUNT returned %08h, expected %08h", data, error_logged));
+      reg_set(REG_DROP_COUNT, 32'hFFFF_FFFF);
+      counts_expect(0, 1, 0, "after writes of STRAY_COUNT and DROP_COUNT");
+      log_expect(REG_ECC_LOG, error_logged, "ECC_LOG after writes of STRAY_COUNT and DROP_COUNT");
+    endtask
+
+    // SWEEPS
+    // The clearing write, with a read of the log right after it, moves one
+    // cycle at a time across one event. At every offset the log must be
+    // valid exactly when the new count is one, and then hold the event.
+    // Early clears come before the event and late ones after it, so the
+    // last offset with a count of one is the one whose event arrived with
+    // the write, and only there does the read right after the write see it.
+    static function void judge_sweep(sweep_point_t points [$], bit [31:0] mask, string what);
+      int boundary;
+      bit seen_logged;
+      bit seen_empty;
+      boundary = -1;
+      seen_logged = 1'b0;
+      seen_empty = 1'b0;
+      foreach (points[i]) begin
+        string where;
+        where = $sformatf("%s, clearing write at offset %0d", what, points[i].offset);
+        if (points[i].count > 1)
+          error($sformatf("%s: count %0d after the clear, expected 0 or 1", where, points[i].count));
+        if ((points[i].count == 1) != points[i].log[31])
+          error($sformatf("%s: count %0d after the clear, log %08h", where, points[i].count, points[i].log));
+        if (points[i].log[31] && (points[i].log & mask) != points[i].expected)
+          error($sformatf("%s: log %08h, expected %08h under mask %08h", where, points[i].log, points[i].expected, mask));
+        if (!points[i].log[31] && points[i].log != 0)
+          error($sformatf("%s: log %08h without its valid bit", where, points[i].log));
+        if (points[i].count >= 1) begin
+          if (seen_empty)
+            error($sformatf("%s: event counted although an earlier clear missed it", where));
+          seen_logged = 1'b1;
+          boundary = i;
+        end else begin
+          seen_empty = 1'b1;
+        end
+      end
+      if (!seen_logged || !seen_empty)
+        error($sformatf("%s: the clears from offset %0d to %0d did not cross the event", what,
+                        points[0].offset, points[points.size() - 1].offset));
+      foreach (points[i]) begin
+        bit [31:0] expected;
+        expected = (i == boundary) ? points[i].log : 32'd0;
+        if (points[i].read_after != expected)
+          error($sformatf("%s, clearing write at offset %0d: read right after it returned %08h, expected %08h", what,
+                          points[i].offset, points[i].read_after, expected));
+      end
+      if (boundary >= 0)
+        note($sformatf("%s: the event arrives with a clearing write at offset %0d, completion at offset %0d",
+                       what, points[boundary].offset, points[boundary].done));
+    endfunction
+
+    // One timeout of a WR_OWN to a new set, with the clearing write at the
+    // given offset from the tick before the request (none if negative).
+    // An earlier timeout in bank 0 fills the log first, so that the clear
+    // always meets a valid log.
+    static task timeout_point(int bank, int set, int offset, output sweep_point_t point);
+      bit [45:0] line;
+      bit [45:0] earlier;
+      bit [31:0] earlier_word;
+      bit [31:0] data;
+      int unsigned base;
+      int unsigned start;
+      int id;
+      line = fresh_line(bank, set);
+      share(line, 16'h2084);
+      earlier = fresh_line(0, set);
+      share(earlier, 16'h0800);
+      reg_set(REG_TIMEOUT_COUNT, random_word());
+      start = cycle;
+      id = slow_write(1, earlier, 16'h0800);
+      timeout_done(id, "timeout before a swept one");
+      earlier_word = timeout_word(tracker_of(earlier, start), 16'h0800);
+      counts_expect(1, -1, -1, "before a swept timeout");
+      log_expect(REG_TIMEOUT_LOG, earlier_word, "TIMEOUT_LOG before a swept timeout");
+      align_tick(base);
+      id = slow_write(4, line, 16'h2084, base + SWEEP_LEAD);
+      point.offset = offset;
+      point.read_after = '0;
+      if (offset >= 0) begin
+        wait_until(base + offset);
+        clear_and_read(REG_TIMEOUT_COUNT, REG_TIMEOUT_LOG, point.read_after);
+      end
+      timeout_done(id, "swept timeout");
+      point.done = results[id].cycle - base;
+      point.expected = timeout_word(tracker_of(line, base), 16'h2084);
+      slow_done("swept timeout");
+      reg_get(REG_TIMEOUT_COUNT, data);
+      point.count = int'(data[15:0]);
+      reg_get(REG_TIMEOUT_LOG, point.log);
+      if (offset < 0 && (point.log & TIMEOUT_LOG_MASK) != earlier_word)
+        error($sformatf("TIMEOUT_LOG reads %08h after two timeouts, expected the first, %08h", point.log, earlier_word));
+    endtask
+
+    static task timeout_sweep();
+      sweep_point_t points [$];
+      sweep_point_t point;
+      int bank;
+      int first;
+      bank = bank_count - 1;
+      timeout_point(bank, 100, -1, point);
+      if (point.count != 2)
+        error($sformatf("two timeouts without a clear: TIMEOUT_COUNT reads %0d, expected 2", point.count));
+      first = int'(point.done) - SWEEP_POINTS + 4;
+      if (first < 4)
+        first = 4;
+      for (int k = 0; k < SWEEP_POINTS; k++) begin
+        timeout_point(bank, 101 + k, first + k, point);
+        points.push_back(point);
+      end
+      judge_sweep(points, TIMEOUT_LOG_MASK, $sformatf("timeout sweep in bank %0d", bank));
+    endtask
+
+    // One error in a new line of the set, found by a lookup at a fixed
+    // offset from the tick, with the clearing write at the given offset.
+    // An earlier corrected error in bank 0 fills the log first.
+    static task error_point(int bank, int set, int host, bit fatal, bit [45:0] earlier, int offset, output sweep_point_t point);
+      bit [45:0] line;
+      bit [31:0] earlier_word;
+      bit [31:0] data;
+      int unsigned base;
+      int way;
+      int id;
+      line = fresh_line(bank, set);
+      share(line, 16'd1 << host);
+      way = model.find(line);
+      reg_set(REG_ECC_COUNT, random_word());
+      inject(0, model.find(earlier), set_of(earlier), error_mask(1'b0));
+      op_expect(9, OP_EVICT, fresh_line(0, set_of(earlier)), STATUS_DONE);
+      earlier_word = error_word(0, model.find(earlier), set_of(earlier), 1'b0);
+      counts_expect(-1, 1, 0, "before a swept error");
+      log_expect(REG_ECC_LOG, earlier_word, "ECC_LOG before a swept error");
+      inject(bank, way, set, error_mask(fatal));
+      if (fatal) begin
+        model.poison(bank, set, way);
+        poison_expected[bank][set][way] = 1'b1;
+      end
+      align_tick(base);
+      id = issue(9, OP_EVICT, fresh_line(bank, set), -1, base + SWEEP_LEAD);
+      point.offset = offset;
+      point.read_after = '0;
+      if (offset >= 0) begin
+        wait_until(base + offset);
+        clear_and_read(REG_ECC_COUNT, REG_ECC_LOG, point.read_after);
+      end
+      wait_done(id);
+      if (status_of(id) != STATUS_DONE)
+        error($sformatf("EVICT that finds an error completed with status %0d", status_of(id)));
+      point.done = results[id].cycle - base;
+      point.expected = error_word(bank, way, set, fatal);
+      drain(20000, 16);
+      reg_get(REG_ECC_COUNT, data);
+      point.count = fatal ? int'(data[31:16]) : int'(data[15:0]);
+      if (offset >= 0 && (fatal ? data[15:0] : data[31:16]) != 0)
+        error($sformatf("ECC_COUNT reads %08h after a swept %s error", data, error_kind(fatal)));
+      reg_get(REG_ECC_LOG, point.log);
+      if (offset < 0 && (point.log & ECC_LOG_MASK) != earlier_word)
+        error($sformatf("ECC_LOG reads %08h after two errors, expected the first, %08h", point.log, earlier_word));
+      if (fatal) begin
+        poison_cleanup(line, host, point.expected);
+      end else begin
+        check_set(bank, set, "swept corrected error");
+        op_expect(host, OP_EVICT, line, STATUS_DONE);
+      end
+    endtask
+
+    static task error_sweep(bit fatal);
+      sweep_point_t points [$];
+      sweep_point_t point;
+      bit [45:0] earlier;
+      int bank;
+      int set;
+      int first;
+      string what;
+      bank = fatal ? 1 : 2 % bank_count;
+      set = fatal ? 8'h42 : 8'h81;
+      what = $sformatf("%s error sweep in bank %0d", error_kind(fatal), bank);
+      earlier = fresh_line(0, set + 1);
+      share(earlier, 16'h0008);
+      error_point(bank, set, 14, fatal, earlier, -1, point);
+      if (point.count != (fatal ? 1 : 2))
+        error($sformatf("%s: ECC_COUNT field reads %0d after the errors without a clear", what, point.count));
+      first = int'(point.done) - SWEEP_POINTS + 4;
+      if (first < 4)
+        first = 4;
+      for (int k = 0; k < SWEEP_POINTS; k++) begin
+        error_point(bank, set, 14, fatal, earlier, first + k, point);
+        points.push_back(point);
+      end
+      judge_sweep(points, ECC_LOG_MASK, what);
+      op_expect(3, OP_EVICT, earlier, STATUS_DONE);
+    endtask
+
+    // TWO EVENTS CLOSE TOGETHER
+    // The clearing write is swept across two events of bank 0 and the last
+    // bank. The count must fall from two to zero, and the log is valid
+    // exactly when the count is not zero. A count of one names the later
+    // event. Where the clear comes before both, the log must hold the
+    // earlier one, or the last bank's if no count of one showed, since the
+    // two then came in one cycle. Returns whether they did.
+    static function bit judge_pair(int counts [$], bit [31:0] logs [$], bit [31:0] low_words [$], bit [31:0] high_words [$],
+                                   int first, bit [31:0] mask, string what);
+      int later;
+      string which;
+      later = -1;
+      foreach (counts[i]) begin
+        string where;
+        where = $sformatf("%s, clearing write at offset %0d", what, first + i);
+        if ((counts[i] > 0) != logs[i][31] || (!logs[i][31] && logs[i] != 0))
+          error($sformatf("%s: count %0d after the clear, log %08h", where, counts[i], logs[i]));
+        if (i > 0 && counts[i] > counts[i - 1])
+          error($sformatf("%s: count %0d after a count of %0d for an earlier clear", where, counts[i], counts[i - 1]));
+        if (counts[i] == 1) begin
+          if ((logs[i] & mask) == low_words[i])
+            later = 0;
+          else if ((logs[i] & mask) == high_words[i])
+            later = 1;
+          else
+            error($sformatf("%s: log %08h is neither %08h nor %08h", where, logs[i], low_words[i], high_words[i]));
+        end
+      end
+      if (counts[0] != 2 || counts[counts.size() - 1] != 0)
+        error($sformatf("%s: counts %0d to %0d over the sweep, expected 2 to 0", what, counts[0], counts[counts.size() - 1]));
+      if (later < 0)
+        which = "one cycle, the last bank";
+      else
+        which = "the earlier one";
+      foreach (counts[i]) begin
+        bit [31:0] expected;
+        expected = (later == 1) ? low_words[i] : high_words[i];
+        if (counts[i] == 2 && (logs[i] & mask) != expected)
+          error($sformatf("%s, clearing write at offset %0d: log %08h, expected %08h (%s)", what, first + i, logs[i], expected, which));
+      end
+      if (later < 0)
+        note($sformatf("%s: the two came in one cycle", what));
+      else
+        note($sformatf("%s: bank %0d first", what, (later == 0) ? bank_count - 1 : 0));
+      return later < 0;
+    endfunction
+
+    // Two timeouts that count down on the same ticks. The requests are
+    // delayed from the tick by the delay with the closest completions.
+    static task same_tick_point(int delay, int offset, output int count, output bit [31:0] log,
+                                output bit [31:0] words [2], output int unsigned done [2]);
+      bit [45:0] lines [2];
+      bit [31:0] data;
+      bit [31:0] ignored;
+      int unsigned base;
+      int ids [2];
+      lines[0] = fresh_line(0, 140 + pair_count % 56);
+      lines[1] = fresh_line(bank_count - 1, 140 + pair_count % 56);
+      pair_count++;
+      share(lines[0], 16'h0800);
+      share(lines[1], 16'h2084);
+      reg_set(REG_TIMEOUT_COUNT, random_word());
+      align_tick(base);
+      ids[0] = slow_write(1, lines[0], 16'h0800, base + SWEEP_LEAD + delay);
+      ids[1] = slow_write(4, lines[1], 16'h2084, base + SWEEP_LEAD + delay);
+      if (offset >= 0) begin
+        wait_until(base + offset);
+        clear_and_read(REG_TIMEOUT_COUNT, REG_TIMEOUT_LOG, ignored);
+      end
+      for (int k = 0; k < 2; k++) begin
+        timeout_done(ids[k], "timeout on a shared tick");
+        done[k] = results[ids[k]].cycle - base;
+        words[k] = timeout_word(tracker_of(lines[k], base), (k == 0) ? 16'h0800 : 16'h2084);
+      end
+      slow_done("timeouts on a shared tick");
+      reg_get(REG_TIMEOUT_COUNT, data);
+      count = int'(data[15:0]);
+      reg_get(REG_TIMEOUT_LOG, log);
+    endtask
+
+    static task same_tick_timeouts();
+      int counts [$];
+      bit [31:0] logs [$];
+      bit [31:0] low_words [$];
+      bit [31:0] high_words [$];
+      bit [31:0] words [2];
+      int unsigned done [2];
+      int count;
+      bit [31:0] log;
+      int gap;
+      int best;
+      int best_gap;
+      int first;
+      best = 0;
+      best_gap = 1000;
+      first = 0;
+      for (int delay = 0; delay < LOG_TICK; delay++) begin
+        same_tick_point(delay, -1, count, log, words, done);
+        if (count != 2)
+          error($sformatf("timeouts on a shared tick without a clear: TIMEOUT_COUNT reads %0d, expected 2", count));
+        gap = (done[0] > done[1]) ? done[0] - done[1] : done[1] - done[0];
+        if (gap < best_gap) begin
+          best = delay;
+          best_gap = gap;
+          first = int'((done[0] < done[1]) ? done[0] : done[1]) - 10;
+        end
+      end
+      for (int k = 0; k < 12; k++) begin
+        same_tick_point(best, first + k, count, log, words, done);
+        counts.push_back(count);
+        logs.push_back(log);
+        low_words.push_back(words[0]);
+        high_words.push_back(words[1]);
+      end
+      void'(judge_pair(counts, logs, low_words, high_words, first, TIMEOUT_LOG_MASK,
+                       $sformatf("timeouts on a shared tick, delay %0d", best)));
+    endtask
+
+    // Two corrected errors, in bank 0 and the last bank, found by lookups
+    // from two ports in one cycle. These must come in one cycle, or the
+    // rule for several events in one cycle goes unchecked.
+    static task same_cycle_point(int offset, output int count, output bit [31:0] log,
+                                 output bit [31:0] words [2], output int unsigned done [2]);
+      bit [45:0] lines [2];
+      bit [31:0] data;
+      bit [31:0] ignored;
+      int banks [2];
+      int unsigned base;
+      int ids [2];
+      banks = '{0, bank_count - 1};
+      reg_set(REG_ECC_COUNT, random_word());
+      for (int k = 0; k < 2; k++) begin
+        lines[k] = fresh_line(banks[k], 8'hE0 + k);
+        share(lines[k], 16'd1 << (12 + k));
+        words[k] = error_word(banks[k], model.find(lines[k]), 8'hE0 + k, 1'b0);
+        inject(banks[k], model.find(lines[k]), 8'hE0 + k, error_mask(1'b0));
+      end
+      align_tick(base);
+      for (int k = 0; k < 2; k++)
+        ids[k] = issue(9 + k, OP_EVICT, fresh_line(banks[k], 8'hE0 + k), -1, base + SWEEP_LEAD);
+      if (offset >= 0) begin
+        wait_until(base + offset);
+        clear_and_read(REG_ECC_COUNT, REG_ECC_LOG, ignored);
+      end
+      for (int k = 0; k < 2; k++) begin
+        wait_done(ids[k]);
+        done[k] = results[ids[k]].cycle - base;
+      end
+      drain(20000, 16);
+      reg_get(REG_ECC_COUNT, data);
+      count = int'(data[15:0]);
+      reg_get(REG_ECC_LOG, log);
+      for (int k = 0; k < 2; k++)
+        op_expect(12 + k, OP_EVICT, lines[k], STATUS_DONE);
+    endtask
+
+    static task same_cycle_errors();
+      int counts [$];
+      bit [31:0] logs [$];
+      bit [31:0] low_words [$];
+      bit [31:0] high_words [$];
+      bit [31:0] words [2];
+      int unsigned done [2];
+      int count;
+      bit [31:0] log;
+      int first;
+      same_cycle_point(-1, count, log, words, done);
+      if (count != 2)
+        error($sformatf("two errors in one cycle without a clear: ECC_COUNT reads %0d corrected, expected 2", count));
+      first = int'((done[0] < done[1]) ? done[0] : done[1]) - 14;
+      for (int k = 0; k < 12; k++) begin
+        same_cycle_point(first + k, count, log, words, done);
+        counts.push_back(count);
+        logs.push_back(log);
+        low_words.push_back(words[0]);
+        high_words.push_back(words[1]);
+      end
+      if (!judge_pair(counts, logs, low_words, high_words, first, ECC_LOG_MASK, "errors from two lookups in one cycle"))
+        error("errors from two lookups in one cycle came in different cycles, so the rule for one cycle went unchecked");
+    endtask
+
+    // LOG FIELDS
+    // A corrected error in every bank, each in its own way and set, after a
+    // clear, so that the set, way and bank fields take many values.
+    static task error_fields();
+      int sets [8] = '{8'h5A, 8'hA5, 8'h3C, 8'hC3, 8'h0F, 8'hF0, 8'h66, 8'h99};
+      for (int b = 0; b < bank_count; b++) begin
+        bit [45:0] line;
+        bit [31:0] word;
+        int way;
+        way = (b + 1) % WAYS;
+        for (int w = 0; w < way; w++)
+          share(fresh_line(b, sets[b]), 16'd1 << (12 + w));
+        reg_set(REG_ECC_COUNT, random_word());
+        error_at(b, sets[b], 1, 1'b0, line, word);
+        if (word[9:8] != 2'(way))
+          error($sformatf("log fields in bank %0d: the line went to way %0d, expected %0d", b, word[9:8], way));
+        counts_expect(-1, 1, 0, $sformatf("a corrected error in bank %0d", b));
+        log_expect(REG_ECC_LOG, word, $sformatf("ECC_LOG after a corrected error in bank %0d", b));
+      end
+    endtask
+
+    // FOUR ERRORS IN ONE LOOKUP
+    // One lookup that finds errors in all four ways of a set counts four
+    // events, which need not come in one cycle. The clearing write is swept
+    // across them. The count falls from four to zero, the log is valid
+    // exactly when the count is not zero, and each count shows its own way,
+    // the first of the events that the count still holds. An uncorrectable
+    // error in every way must then log the way that came first.
+    static task four_ways_point(int bank, int set, int offset, output int count, output bit [31:0] log, output int unsigned done);
+      bit [31:0] data;
+      bit [31:0] ignored;
+      int unsigned base;
+      int id;
+      reg_set(REG_ECC_COUNT, random_word());
+      for (int w = 0; w < WAYS; w++)
+        inject(bank, w, set, 64'd1 << (15 * w + random_range(0, 14)));
+      align_tick(base);
+      id = issue(9, OP_EVICT, fresh_line(bank, set), -1, base + SWEEP_LEAD);
+      if (offset >= 0) begin
+        wait_until(base + offset);
+        clear_and_read(REG_ECC_COUNT, REG_ECC_LOG, ignored);
+      end
+      wait_done(id);
+      done = results[id].cycle - base;
+      drain(20000, 16);
+      reg_get(REG_ECC_COUNT, data);
+      count = int'(data[15:0]);
+      if (data[31:16] != 0)
+        error($sformatf("ECC_COUNT reads %08h after single-bit errors in four ways", data));
+      reg_get(REG_ECC_LOG, log);
+    endtask
+
+    static task four_ways_one_lookup();
+      bit [45:0] lines [4];
+      bit [31:0] by_count [5];
+      bit [31:0] log;
+      int unsigned done;
+      int count;
+      int previous;
+      int first;
+      int bank;
+      int set;
+      bank = bank_count - 1;
+      set = 8'hD4;
+      for (int w = 0; w < WAYS; w++) begin
+        lines[w] = fresh_line(bank, set);
+        share(lines[w], 16'd1 << (4 + w));
+        if (model.find(lines[w]) != w)
+          error($sformatf("four ways in one lookup: line %0d is not in way %0d", w, w));
+      end
+      foreach (by_count[c])
+        by_count[c] = '0;
+
+      // corrected errors
+      four_ways_point(bank, set, -1, count, log, done);
+      if (count != 4)
+        error($sformatf("four corrected errors in one lookup: ECC_COUNT reads %0d corrected, expected 4", count));
+      by_count[4] = log;
+      first = int'(done) - 24;
+      previous = 4;
+      for (int k = 0; k < 20; k++) begin
+        string where;
+        four_ways_point(bank, set, first + k, count, log, done);
+        where = $sformatf("four corrected errors in one lookup, clearing write at offset %0d", first + k);
+        if (count > previous)
+          error($sformatf("%s: count %0d after a count of %0d for an earlier clear", where, count, previous));
+        previous = count;
+        if ((count > 0) != log[31] || (!log[31] && log != 0))
+          error($sformatf("%s: count %0d after the clear, log %08h", where, count, log));
+        if (count > 4) begin
+          error($sformatf("%s: count %0d", where, count));
+        end else if (count > 0) begin
+          if ((log & 32'h8000_3CFF) != error_word(bank, 0, set, 1'b0))
+            error($sformatf("%s: log %08h, expected bank %0d set %02h corrected", where, log, bank, set));
+          if (by_count[count] == 0)
+            by_count[count] = log;
+          else if (by_count[count] != log)
+            error($sformatf("%s: log %08h with a count of %0d, an earlier clear with that count left %08h", where, log, count, by_count[count]));
+        end
+      end
+      for (int c = 1; c <= 4; c++) begin
+        if (by_count[c] == 0)
+          error($sformatf("four corrected errors in one lookup: no clear left a count of %0d", c));
+        for (int d = 1; d < c; d++)
+          if (by_count[c] != 0 && by_count[c] == by_count[d])
+            error($sformatf("four corrected errors in one lookup: counts %0d and %0d both log %08h", c, d, by_count[c]));
+      end
+      note($sformatf("four errors in one lookup arrive in ways %0d, %0d, %0d, %0d",
+                     by_count[4][9:8], by_count[3][9:8], by_count[2][9:8], by_count[1][9:8]));
+      check_set(bank, set, "four corrected errors in one lookup");
+
+      // uncorrectable errors
+      reg_set(REG_ECC_COUNT, random_word());
+      for (int w = 0; w < WAYS; w++) begin
+        inject(bank, w, set, 64'h0000_0000_0000_0011 << (3 * w));
+        model.poison(bank, set, w);
+        poison_expected[bank][set][w] = 1'b1;
+      end
+      op_expect(1, OP_RD_SHARED, fresh_line(bank, set), STATUS_NOT_TRACKED);
+      counts_expect(-1, 0, 4, "four ways poisoned in one lookup");
+      log_expect(REG_ECC_LOG, error_word(bank, int'(by_count[4][9:8]), set, 1'b1), "ECC_LOG after four ways poisoned in one lookup");
+      for (int w = 0; w < WAYS; w++)
+        op_expect(4 + w, OP_EVICT, lines[w], STATUS_DONE);
+      for (int w = 0; w < WAYS; w++) begin
+        reg_set(REG_POISON_CLEAR, {19'b0, 3'(bank), 2'(w), 8'(set)});
+        model.poison_clear(bank, set, w);
+        poison_expected[bank][set][w] = 1'b0;
+      end
+      wait_cycles(20);
+      check_set(bank, set, "POISON_CLEAR of four ways after one lookup");
+    endtask
+
+    static task run_logs();
+      reset_dut();
+      tick_period = LOG_TICK;
+      reg_set(REG_LAUNCH_LIMIT, 32'd40);
+      set_region(0, 16'hFFFF, 16'(LOG_REGION_TICKS), 1'b0);
+      empty_clear();
+      first_timeout_kept();
+      first_error_kept();
+      separate_clears();
+      timeout_sweep();
+      error_sweep(1'b0);
+      error_sweep(1'b1);
+      same_tick_timeouts();
+      same_cycle_errors();
+      error_fields();
+      four_ways_one_lookup();
+      clear_both("end of the log test");
+      expect_timeouts = 0;
+      expect_corrected = 0;
+      expect_uncorrectable = 0;
+      end_checks("logs");
+    endtask
+
+  endclass
+
   task automatic run_errors();
     test_steps::run_errors();
   endtask
 
+  task automatic run_logs();
+    log_steps::run_logs();
+  endtask
+
 endpackage
