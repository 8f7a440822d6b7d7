--- a/tb/lpi_part_tb.sv
+++ b/tb/lpi_part_tb.sv
@@ -22,6 +22,7 @@
   real                  period_ns = 0.66667;
   int                   cycle;
   int                   errors;
+  string                test_name;
   logic [63:0]          state;
   logic [63:0]          credit_state;
 
@@ -184,18 +185,77 @@
   int     stall_until [PORTS];
   int     received;
 
+  // extra pulses and the credit count at the pins
+  int     keep [PORTS];
+  int     pulse_at [PORTS][$];
+  bit     pulse_at_full;
+  bit     pulse_extra [PORTS];
+  int     surplus [PORTS];
+  int     credit_count [PORTS];
+  int     credit_errors [PORTS];
+  int     replay_errors [PORTS];
+  int     word0_cycle [PORTS];
+
+  logic [PORTS-1:0] errors_due;
+  logic [PORTS-1:0] errors_next;
+
   // A core returns one credit a cycle for a word it holds, except while it
-  // stalls, so a stalled port runs out of credit and falls behind.
+  // stalls, so a stalled port runs out of credit and falls behind. An extra
+  // pulse that is counted is paid back by keeping the return of a later
+  // word.
   always @(negedge clk) begin
     for (int p = 0; p < PORTS; p++) begin
       core_credit[p] <= 1'b0;
-      if (rst_n && held[p] > 0 && cycle >= stall_until[p] && credit_chance()) begin
+      pulse_extra[p] = 1'b0;
+      while (pulse_at[p].size() > 0 && pulse_at[p][0] <= cycle)
+        fail($sformatf("core %0d pulse for cycle %0d placed too late", p, pulse_at[p].pop_front()));
+      if (pulse_at[p].size() > 0 && pulse_at[p][0] == cycle + 1) begin
+        void'(pulse_at[p].pop_front());
+        core_credit[p] <= 1'b1;
+        pulse_extra[p] = 1'b1;
+      end else if (pulse_at_full && rst_n && credit_count[p] == CORE_CREDITS && expected[p].size() > 0) begin
         core_credit[p] <= 1'b1;
+        pulse_extra[p] = 1'b1;
+      end else if (rst_n && held[p] > keep[p] && cycle >= stall_until[p] && credit_chance()) begin
         held[p]--;
+        if (surplus[p] > 0)
+          surplus[p]--;
+        else
+          core_credit[p] <= 1'b1;
       end
     end
   end
 
+  // The count follows C - w + p from the pins. A pulse at a full count with
+  // no write is dropped, and stat_credit_err shows it one edge after the
+  // port handles it. A pulse sampled while rst_n is sampled low is ignored.
+  always @(posedge clk) begin
+    logic [PORTS-1:0] events;
+    events = '0;
+    if (cycle > 3 && stat_credit_err !== errors_due)
+      fail($sformatf("stat_credit_err 0x%04h, the credit rule gives 0x%04h", stat_credit_err, errors_due));
+    for (int p = 0; p < PORTS; p++)
+      if (!rst_n) begin
+        credit_count[p] = CORE_CREDITS;
+        surplus[p]      = 0;
+      end else begin
+        if (core_wvalid[p] && credit_count[p] == 0)
+          fail($sformatf("core %0d written without credit", p));
+        if (core_credit[p] && !core_wvalid[p] && credit_count[p] == CORE_CREDITS) begin
+          events[p] = 1'b1;
+          credit_errors[p]++;
+          if (stat_replay[p])
+            replay_errors[p]++;
+        end else begin
+          credit_count[p] = credit_count[p] - int'(core_wvalid[p] === 1'b1) + int'(core_credit[p]);
+          if (core_credit[p] && pulse_extra[p])
+            surplus[p]++;
+        end
+      end
+    errors_due  = errors_next;
+    errors_next = events;
+  end
+
   always @(posedge clk) begin
     entry_t got;
     entry_t want;
@@ -205,9 +265,11 @@
           got = {core_wslot[3*p +: 3], core_wversion[4*p +: 4], core_wword[7*p +: 7], core_wlast[p],
                  core_wdata[128*p +: 128]};
           received++;
-          if (held[p] >= CORE_CREDITS)
+          if (held[p] >= CORE_CREDITS + surplus[p])
             fail($sformatf("core %0d written with no credit left", p));
           held[p]++;
+          if (got.word == '0)
+            word0_cycle[p] = cycle;
           if (expected[p].size() == 0) begin
             fail($sformatf("core %0d took slot %0d word %0d, which it was not sent", p, got.slot, got.word));
           end else begin
@@ -305,6 +367,262 @@
   endfunction
 
   // ==========================================================================
+  // Credit rule
+  // ==========================================================================
+
+  // Each case runs on an idle partition with every port live. A word on
+  // bc_in_ sampled at edge k is on a live port's pins from edge k+1, so the
+  // bench samples the write at edge k+2 and places pulses against it.
+  localparam int STALLED    = 32'h7fff_ffff;
+  localparam int FILL_WORDS = 16;
+
+  int slot_version [NUM_SLOTS];
+  bit slot_used [NUM_SLOTS];
+  int next_slot;
+
+  task automatic send_next(int words, logic [63:0] mask);
+    int slot;
+    slot      = next_slot;
+    next_slot = (next_slot + 1) % NUM_SLOTS;
+    if (slot_used[slot])
+      wait_drained(slot, slot_version[slot] - 1);
+    send_block(slot, slot_version[slot], words, mask);
+    slot_used[slot] = 1'b1;
+    slot_version[slot]++;
+  endtask
+
+  task automatic set_stall(bit stalled);
+    for (int p = 0; p < PORTS; p++)
+      stall_until[p] = stalled ? STALLED : 0;
+  endtask
+
+  // until no word is owed, held beyond the kept ones, or credit on its way
+  task automatic wait_quiet();
+    bit quiet;
+    for (int waited = 0; waited < 4000; waited++) begin
+      quiet = core_credit == '0;
+      for (int p = 0; p < PORTS; p++)
+        if (expected[p].size() != 0 || pulse_at[p].size() != 0 ||
+            (held[p] > keep[p] && stall_until[p] != STALLED))
+          quiet = 1'b0;
+      if (quiet)
+        return;
+      idle_cycle();
+    end
+    fail("ports still busy");
+  endtask
+
+  // The counts are the bench's own, so a miss here is a fault of the case.
+  function automatic void expect_counts(int count, string label);
+    for (int p = 0; p < PORTS; p++)
+      if (credit_count[p] != count) begin
+        fail($sformatf("core %0d holds %0d credits %s, the case needs %0d", p, credit_count[p], label, count));
+        return;
+      end
+  endfunction
+
+  function automatic void expect_errors(int earlier [PORTS], logic [PORTS-1:0] ports, string label);
+    for (int p = 0; p < PORTS; p++)
+      if ((credit_errors[p] != earlier[p]) != ports[p])
+        fail($sformatf("core %0d had %0d credit errors %s, expected %0s", p, credit_errors[p] - earlier[p],
+                       label, ports[p] ? "some" : "none"));
+  endfunction
+
+  // Every port stops getting credit back and is sent more words than its
+  // count. Once it has stopped, it must have used the whole count.
+  task automatic check_counts(string label);
+    set_stall(1'b1);
+    send_next(FILL_WORDS, '1);
+    repeat (40)
+      idle_cycle();
+    for (int p = 0; p < PORTS; p++)
+      if (credit_count[p] != 0)
+        fail($sformatf("core %0d still had %0d credits %s when its port stopped", p, credit_count[p], label));
+    set_stall(1'b0);
+    wait_quiet();
+  endtask
+
+  // a pulse at a full count, offset cycles before the write of word 0
+  task automatic offset_case(int offset, string label);
+    int earlier [PORTS];
+    int start;
+    expect_counts(CORE_CREDITS, {"before ", label});
+    earlier = credit_errors;
+    set_stall(1'b1);
+    start = cycle + 5;
+    for (int p = 0; p < PORTS; p++)
+      pulse_at[p].push_back(start + 2 - offset);
+    while (cycle < start - 2)
+      idle_cycle();
+    send_next(HEADER_WORDS, '1);
+    repeat (6)
+      idle_cycle();
+    for (int p = 0; p < PORTS; p++)
+      if (word0_cycle[p] != start + 2) begin
+        fail($sformatf("core %0d took word 0 at cycle %0d, planned %0d", p, word0_cycle[p], start + 2));
+        break;
+      end
+    expect_errors(earlier, offset > 0 ? '1 : '0, label);
+    check_counts(label);
+  endtask
+
+  // pulses at counts 7 and 8 in consecutive cycles
+  task automatic back_to_back_case();
+    int earlier [PORTS];
+    int at;
+    for (int p = 0; p < PORTS; p++)
+      keep[p] = 1;
+    send_next(HEADER_WORDS, '1);
+    wait_quiet();
+    expect_counts(CORE_CREDITS - 1, "with one word kept");
+    earlier = credit_errors;
+    at = cycle + 3;
+    for (int p = 0; p < PORTS; p++) begin
+      pulse_at[p].push_back(at);
+      pulse_at[p].push_back(at + 1);
+    end
+    for (int p = 0; p < PORTS; p++)
+      keep[p] = 0;
+    wait_quiet();
+    expect_errors(earlier, '1, "after pulses at counts 7 and 8");
+    check_counts("after pulses at counts 7 and 8");
+  endtask
+
+  // cfg_enable sampled at edge k sets the ports' enable from edge k; the
+  // ports pulse at a full count from one edge before to two after
+  task automatic enable_case();
+    int earlier [PORTS];
+    int change;
+    set_stall(1'b1);
+    send_next(HEADER_WORDS, '1);
+    repeat (6)
+      idle_cycle();
+    @(negedge clk);
+    cfg_enable <= '0;
+    idle_cycle();
+    set_stall(1'b0);
+    wait_quiet();
+    expect_counts(CORE_CREDITS, "after returns while disabled");
+
+    earlier = credit_errors;
+    for (int p = 0; p < PORTS; p++)
+      pulse_at[p].push_back(cycle + 3);
+    wait_quiet();
+    expect_errors(earlier, '1, "after a pulse at a full count while disabled");
+
+    for (int value = 1; value >= 0; value--) begin
+      earlier = credit_errors;
+      change = cycle + 4;
+      for (int p = 0; p < PORTS; p++)
+        pulse_at[p].push_back(change - 1 + p % 4);
+      while (cycle < change - 2)
+        idle_cycle();
+      @(negedge clk);
+      cfg_enable <= {PORTS{1'(value)}};
+      wait_quiet();
+      expect_errors(earlier, '1, value ? "after pulses around the set of cfg_enable"
+                                      : "after pulses around the clear of cfg_enable");
+    end
+    @(negedge clk);
+    cfg_enable <= '1;
+    idle_cycle();
+    check_counts("after pulses around cfg_enable");
+  endtask
+
+  // Every port stops getting credit in two full blocks and falls into
+  // replay, short blocks follow, and the ports get credit back one at a
+  // time, so most wait in replay behind others with a full count. A port
+  // that owes words pulses in every cycle that starts with a full count.
+  // A rejoin through the lag buffer at a full count hangs on the gaps
+  // between the short blocks, so the bursts alternate the order and shift
+  // the start.
+  localparam int BEHIND_BURSTS = 8;
+  localparam int BURST_BLOCKS  = 26;
+
+  task automatic behind_case();
+    int first [PORTS];
+    int port;
+    int total;
+    first = replay_errors;
+    for (int burst = 0; burst < BEHIND_BURSTS; burst++) begin
+      set_stall(1'b1);
+      fork
+        begin
+          for (int i = 0; i < BURST_BLOCKS; i++) begin
+            send_next(i < 2 ? WORDS_PER_BLOCK : range(HEADER_WORDS, HEADER_WORDS + 4), '1);
+            repeat (range(0, 8))
+              idle_cycle();
+          end
+        end
+        begin
+          repeat (40 + burst)
+            @(posedge clk);
+          pulse_at_full = 1'b1;
+          for (int n = 0; n < PORTS; n++) begin
+            port = burst % 2 == 1 ? PORTS - 1 - n : n;
+            stall_until[port] = 0;
+            repeat (3)
+              @(posedge clk);
+          end
+        end
+      join
+      wait_quiet();
+      pulse_at_full = 1'b0;
+      wait_quiet();
+    end
+    total = 0;
+    for (int p = 0; p < PORTS; p++) begin
+      if (replay_errors[p] == first[p])
+        fail($sformatf("core %0d never pulsed at a full count without a write while in replay", p));
+      total += replay_errors[p] - first[p];
+    end
+    $display("NOTE %0d pulses dropped at a full count in replay", total);
+    check_counts("after pulses behind the broadcast");
+  endtask
+
+  // Pulses sampled with rst_n low are ignored, and one sampled at the edge
+  // at which rst_n is first sampled high is counted.
+  task automatic reset_case();
+    int               earlier [PORTS];
+    logic [PORTS-1:0] counted;
+    for (int round = 0; round < 2; round++) begin
+      wait_quiet();
+      earlier = credit_errors;
+      @(negedge clk);
+      rst_n <= 1'b0;
+      repeat (RESET_EDGES - 1)
+        idle_cycle();
+      counted = '0;
+      for (int p = 0; p < PORTS; p++) begin
+        counted[p] = p % 2 != round;
+        pulse_at[p].push_back(cycle + 3 - int'(!counted[p]));
+      end
+      idle_cycle();
+      @(negedge clk);
+      rst_n <= 1'b1;
+      for (int s = 0; s < NUM_SLOTS; s++) begin
+        slot_used[s]    = 1'b0;
+        slot_version[s] = 0;
+      end
+      next_slot = 0;
+      wait_quiet();
+      expect_errors(earlier, counted, "after pulses at the end of reset");
+    end
+    check_counts("after reset");
+  endtask
+
+  task automatic run_credit();
+    offset_case(1, "after a pulse one cycle before word 0");
+    offset_case(2, "after a pulse two cycles before word 0");
+    offset_case(3, "after a pulse three cycles before word 0");
+    offset_case(0, "after a pulse with word 0");
+    back_to_back_case();
+    enable_case();
+    behind_case();
+    reset_case();
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
@@ -324,6 +642,8 @@
     pass_in_data  = '0;
     for (int p = 0; p < PORTS; p++)
       stall_until[p] = 0;
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "traffic";
     wait (cycle >= 1);
     repeat (RESET_EDGES)
       idle_cycle();
@@ -336,17 +656,26 @@
     // gaps. Some ports stall before a block, long enough to overflow
     // their lag buffers, and replay from the mirror while noise is on the
     // idle bus.
-    for (int round = 0; round < ROUNDS; round++)
-      for (int i = 0; i < NUM_SLOTS; i++) begin
-        if (round > 0)
-          wait_drained((i * 3 + round) % NUM_SLOTS, round - 1);
-        for (int p = 0; p < PORTS; p++)
-          if (range(0, 2) == 0)
-            stall_until[p] = cycle + range(10, 120);
-        repeat (range(0, 12))
-          idle_cycle();
-        send_block((i * 3 + round) % NUM_SLOTS, round, range(HEADER_WORDS, WORDS_PER_BLOCK), block_mask());
+    case (test_name)
+      "traffic":
+        for (int round = 0; round < ROUNDS; round++)
+          for (int i = 0; i < NUM_SLOTS; i++) begin
+            if (round > 0)
+              wait_drained((i * 3 + round) % NUM_SLOTS, round - 1);
+            for (int p = 0; p < PORTS; p++)
+              if (range(0, 2) == 0)
+                stall_until[p] = cycle + range(10, 120);
+            repeat (range(0, 12))
+              idle_cycle();
+            send_block((i * 3 + round) % NUM_SLOTS, round, range(HEADER_WORDS, WORDS_PER_BLOCK), block_mask());
+          end
+      "credit":
+        run_credit();
+      default: begin
+        fail($sformatf("unknown run %s", test_name));
+        verdict();
       end
+    endcase
 
     // drain
     for (int waited = 0; waited < 5000; waited++) begin
--- a/tb/lpi_tb.sv
+++ b/tb/lpi_tb.sv
@@ -280,6 +280,7 @@
     #(period_ns * fraction);
     rst_n = 1'b1;
     release_cycle = cycle + 1;
+    bench_release(release_cycle);
   endtask
 
   function automatic logic [255:0] descriptor(logic [31:0] grid, logic [47:0] pointer, int length,
@@ -443,6 +444,8 @@
       core_stall_block[c]   = -1;
       core_extra_credit[c]  = 0;
       core_drain_period[c]  = 0;
+      core_keep[c]          = 0;
+      core_pulse_at_full[c] = 1'b0;
     end
   endtask
 
@@ -540,6 +543,8 @@
   task automatic finish_run(logic [31:0] error_bits, bit block_errors = 1'b0);
     int          latency;
     logic [31:0] care;
+    logic [63:0] credit_set;
+    logic [63:0] credit_known;
     wait_delivered();
     complete_remaining();
     wait_completions();
@@ -554,9 +559,13 @@
     care = '1;
     if (repeated_completions > 0)
       care[5:4] = 2'b00;
+    credit_set    = credit_bits_set(cycle);
+    credit_known  = credit_set | credit_bits_clear(cycle);
+    error_bits[6] = credit_set != 0;
+    care[6]       = credit_set != 0 || credit_known == '1;
     u_reg.expect_value(REG_ERROR, error_bits, care, "ERROR");
-    u_reg.expect_value(REG_CREDIT_LO, 32'd0, '1, "CREDIT_LO");
-    u_reg.expect_value(REG_CREDIT_HI, 32'd0, '1, "CREDIT_HI");
+    u_reg.expect_value(REG_CREDIT_LO, credit_set[31:0], credit_known[31:0], "CREDIT_LO");
+    u_reg.expect_value(REG_CREDIT_HI, credit_set[63:32], credit_known[63:32], "CREDIT_HI");
     u_reg.expect_value(REG_REPLAY_LO, 32'd0, '1, "REPLAY_LO");
     u_reg.expect_value(REG_REPLAY_HI, 32'd0, '1, "REPLAY_HI");
     u_reg.expect_value(REG_LAUNCHES,  32'(launches), '1, "LAUNCHES");
@@ -1789,6 +1798,284 @@
     note($sformatf("port %0d (period %0d, stall %0d) met its next block at offsets %s", port, period, stall, seen));
   endtask
 
+  // ---------------------------------------------------------------- credit rule
+  // Extra pulses are placed at chosen cycles around the writes of header-only
+  // blocks. Word 0 of such a block reaches core 0 a fixed time after its
+  // descriptor is taken, and each partition to the east one cycle later, so
+  // the time is measured once and each case checks that its pulses met the
+  // writes as planned. After each case every core stops returning credit
+  // and must then take exactly the words that its count allows.
+  localparam int FILL_BYTES = 192;
+
+  int credit_latency;
+
+  task automatic set_dead(bit dead);
+    for (int c = 0; c < core_count; c++)
+      core_dead[c] = dead;
+  endtask
+
+  // until no credit is due, placed or on the pins
+  task automatic wait_credits_quiet(int limit = 2000);
+    bit quiet;
+    for (int waited = 0; waited < limit; waited++) begin
+      quiet = core_credit == '0;
+      for (int c = 0; c < core_count; c++)
+        if (core_credits_pending[c] != 0 || core_pulse_cycles[c].size() != 0 ||
+            (core_held[c] > core_keep[c] && !core_dead[c]))
+          quiet = 1'b0;
+      if (quiet)
+        return;
+      @(posedge clk);
+    end
+    fail("credits still on their way back");
+  endtask
+
+  // The count is the bench's own, so a miss here is a fault of the case.
+  function automatic void expect_counts(int count, string label);
+    for (int c = 0; c < core_count; c++)
+      if (core_credit_count[c] != count) begin
+        fail($sformatf("core %0d holds %0d credits %s, the case needs %0d", c, core_credit_count[c], label, count));
+        return;
+      end
+  endfunction
+
+  task automatic expect_credit_errors(logic [63:0] expected, string label);
+    wait_cycles(STATUS_WINDOW + 2);
+    u_reg.expect_value(REG_CREDIT_LO, expected[31:0], '1, label);
+    u_reg.expect_value(REG_CREDIT_HI, expected[63:32], '1, label);
+    u_reg.expect_value(REG_ERROR, 32'(expected != 0) << 6, 32'h40, label);
+  endtask
+
+  task automatic clear_credit_errors();
+    u_reg.write(REG_CREDIT_LO, 32'hffff_ffff);
+    u_reg.write(REG_CREDIT_HI, 32'hffff_ffff);
+    u_reg.expect_value(REG_CREDIT_LO, 32'd0, '1, "CREDIT_LO after clearing");
+    u_reg.expect_value(REG_CREDIT_HI, 32'd0, '1, "CREDIT_HI after clearing");
+  endtask
+
+  // Every core stops returning credit and is sent more words than its count.
+  // Once its port has stopped, the core must have used the whole count; a
+  // write beyond it fails in the core.
+  task automatic check_counts(string label);
+    logic [31:0] grid;
+    set_dead(1'b1);
+    grid = send(random_pointer(), FILL_BYTES);
+    wait_seen(grid);
+    wait_broadcast_idle();
+    wait_cycles(40);
+    for (int c = 0; c < core_count; c++)
+      if (core_credit_count[c] != 0)
+        fail($sformatf("core %0d still had %0d credits %s when its port stopped", c, core_credit_count[c], label));
+    set_dead(1'b0);
+    wait_delivered();
+    wait_credits_quiet();
+  endtask
+
+  task automatic measure_latency();
+    logic [31:0] grid;
+    lpi_tb_block block;
+    grid = send(random_pointer(), 0);
+    wait_delivered();
+    wait_credits_quiet();
+    block          = find_grid(grid);
+    credit_latency = block.arrival[0] - block.accept_cycle;
+    check_live(block.index - epoch_base, block.index - epoch_base, '1);
+    note($sformatf("word 0 of a header-only block reached core 0 %0d cycles after its descriptor was taken",
+                   credit_latency));
+  endtask
+
+  // A pulse at a full count, offset cycles before word 0 of a block reaches
+  // the core; with offset 0 the pulse meets the write. The cores hold the
+  // block's words, so the count stays below full for the fill that follows.
+  task automatic offset_case(int offset, string label);
+    logic [31:0] grid;
+    lpi_tb_block block;
+    int          first;
+    int          planned [NUM_CORES];
+    int          missed;
+    expect_counts(CORE_CREDITS, {"before ", label});
+    set_dead(1'b1);
+    grid  = send(random_pointer(), 0);
+    block = find_grid(grid);
+    while (block == null) begin
+      @(posedge clk);
+      block = find_grid(grid);
+    end
+    first = block.accept_cycle + credit_latency;
+    for (int c = 0; c < core_count; c++) begin
+      planned[c] = first + c / CORES_PER_PART - offset;
+      core_pulse_cycles[c].push_back(planned[c]);
+    end
+    wait_delivered();
+
+    missed = 0;
+    for (int c = 0; c < core_count; c++)
+      if (block.arrival[c] - planned[c] != offset) begin
+        if (missed == 0)
+          fail($sformatf("core %0d took word 0 %0d cycles after its pulse, planned %0d",
+                         c, block.arrival[c] - planned[c], offset));
+        missed++;
+      end
+    expect_credit_errors(offset > 0 ? '1 : '0, label);
+    check_counts(label);
+    clear_credit_errors();
+  endtask
+
+  // pulses at counts 7 and 8 in consecutive cycles
+  task automatic back_to_back_case();
+    int at;
+    for (int c = 0; c < core_count; c++)
+      core_keep[c] = 1;
+    void'(send(random_pointer(), 0));
+    wait_delivered();
+    wait_credits_quiet();
+    expect_counts(CORE_CREDITS - 1, "with one word kept");
+    at = cycle + 4;
+    for (int c = 0; c < core_count; c++) begin
+      core_pulse_cycles[c].push_back(at);
+      core_pulse_cycles[c].push_back(at + 1);
+    end
+    expect_credit_errors('1, "after pulses at counts 7 and 8");
+    for (int c = 0; c < core_count; c++)
+      core_keep[c] = 0;
+    wait_credits_quiet();
+    check_counts("after pulses at counts 7 and 8");
+    clear_credit_errors();
+  endtask
+
+  // The cores return four credits while disabled, then pulse at the full
+  // count. When the enable is set again, the ports see it from two cycles
+  // after the write's request to eight after its acknowledge, so the ports
+  // of a partition pulse one per cycle across that span.
+  task automatic enable_case();
+    int ticket;
+    int request;
+    set_dead(1'b1);
+    void'(send(random_pointer(), 0));
+    wait_delivered();
+    u_reg.write(REG_ENABLE_LO, 32'd0);
+    u_reg.write(REG_ENABLE_HI, 32'd0);
+    wait_cycles(ENABLE_WINDOW);
+    set_dead(1'b0);
+    wait_credits_quiet();
+    expect_counts(CORE_CREDITS, "after returns while disabled");
+    for (int c = 0; c < core_count; c++)
+      core_pulse_cycles[c].push_back(cycle + 4);
+    expect_credit_errors('1, "after a pulse at a full count while disabled");
+    clear_credit_errors();
+
+    for (int half = 0; half < 2; half++) begin
+      ticket = u_reg.post(1'b1, half == 0 ? REG_ENABLE_LO : REG_ENABLE_HI, 32'hffff_ffff);
+      while (!u_reg.request_cycles.exists(ticket))
+        @(posedge clk);
+      request = u_reg.request_cycles[ticket];
+      for (int c = 32 * half; c < 32 * half + 32; c++)
+        core_pulse_cycles[c].push_back(request + 2 + c % CORES_PER_PART);
+      u_reg.wait_for(ticket);
+    end
+    wait_credits_quiet();
+    expect_credit_errors('1, "after pulses around the set of the enable");
+    check_counts("after pulses around the set of the enable");
+    clear_credit_errors();
+  endtask
+
+  // Every core stops returning credit in a full block, so its port falls
+  // into replay, and short blocks follow. The cores come back one local
+  // index at a time, so that each port but the last of its partition waits
+  // in replay behind others with a full count. While a core owes words it
+  // pulses in every cycle that starts with a full count, through the
+  // replay, the rejoin through the lag buffer and the live words after it.
+  // A rejoin through the lag buffer at a full count hangs on the phase of
+  // the short blocks, so the bursts alternate the order and shift the start.
+  localparam int BEHIND_BURSTS = 8;
+
+  task automatic behind_burst(bit reverse, int shift);
+    logic [31:0] grid;
+    int          local_index;
+    set_dead(1'b1);
+    grid = send(random_pointer(), MAX_ARG_BYTES);
+    for (int i = 0; i < 12; i++)
+      void'(send(random_pointer(), 16 * test_rng.range(0, 4)));
+    wait_word(0, grid, CORE_CREDITS - 1);
+    wait_cycles(20 + shift);
+    for (int c = 0; c < core_count; c++)
+      core_pulse_at_full[c] = 1'b1;
+    for (int n = 0; n < CORES_PER_PART; n++) begin
+      local_index = reverse ? CORES_PER_PART - 1 - n : n;
+      for (int k = 0; k < NUM_PARTS; k++)
+        core_dead[k * CORES_PER_PART + local_index] = 1'b0;
+      wait_cycles(8);
+    end
+    wait_delivered();
+    for (int c = 0; c < core_count; c++)
+      core_pulse_at_full[c] = 1'b0;
+    wait_credits_quiet();
+  endtask
+
+  task automatic behind_case();
+    int errors_before [NUM_CORES];
+    int writes_before [NUM_CORES];
+    int dropped;
+    int counted;
+    for (int c = 0; c < core_count; c++) begin
+      errors_before[c] = credit_errors_in_block[c];
+      writes_before[c] = credit_full_writes[c];
+    end
+    for (int shift = 0; shift < BEHIND_BURSTS; shift++)
+      behind_burst(shift % 2 == 1, shift);
+
+    dropped = 0;
+    counted = 0;
+    for (int c = 0; c < core_count; c++) begin
+      if (credit_errors_in_block[c] == errors_before[c])
+        fail($sformatf("core %0d never pulsed at a full count without a write inside a block", c));
+      dropped += credit_errors_in_block[c] - errors_before[c];
+      counted += credit_full_writes[c] - writes_before[c];
+    end
+    note($sformatf("pulses at a full count behind the broadcast: %0d dropped inside a block, %0d counted against a write",
+                   dropped, counted));
+    expect_credit_errors('1, "after pulses behind the broadcast");
+    check_counts("after pulses behind the broadcast");
+    clear_credit_errors();
+  endtask
+
+  // Pulses sampled at the fourth edge after rst_n rises are ignored, and
+  // those at the fifth, which ends the partitions' reset, are counted.
+  task automatic reset_case();
+    logic [63:0] expected;
+    for (int round = 0; round < 2; round++) begin
+      pulse_reset(0.3 + 0.4 * round);
+      expected = '0;
+      for (int c = 0; c < core_count; c++)
+        if (c % 2 == round)
+          core_pulse_cycles[c].push_back(release_cycle + CREDIT_IGNORED_EDGES - 1);
+        else begin
+          core_pulse_cycles[c].push_back(release_cycle + CREDIT_IGNORED_EDGES);
+          expected[c] = 1'b1;
+        end
+      expect_credit_errors(expected, "after pulses at the fourth and fifth edges after reset");
+      clear_credit_errors();
+    end
+    check_counts("after reset");
+  endtask
+
+  task automatic run_credit();
+    core_setup(0, 0, 0);
+    measure_latency();
+    offset_case(1, "after a pulse one cycle before word 0");
+    offset_case(2, "after a pulse two cycles before word 0");
+    offset_case(3, "after a pulse three cycles before word 0");
+    offset_case(0, "after a pulse with word 0");
+    back_to_back_case();
+    enable_case();
+    behind_case();
+    reset_case();
+
+    // Sign-off allows twelve bench runs, so the random traffic of the
+    // second seed follows the cases in this run.
+    run_random();
+  endtask
+
   // ==========================================================================
   // Run selection
   // ==========================================================================
@@ -1809,6 +2096,7 @@
     #(period_ns * 0.25);
     rst_n         = 1'b1;
     release_cycle = cycle + 1;
+    bench_release(release_cycle);
     wait_cycles(4);
 
     case (test_name)
@@ -1823,6 +2111,7 @@
       "random_reset": run_random_reset();
       "models":       run_models();
       "random":       run_random();
+      "credit":       run_credit();
       default: begin
         fail($sformatf("unknown run %s", test_name));
         verdict();
--- a/tb/lpi_tb_core.sv
+++ b/tb/lpi_tb_core.sv
@@ -29,7 +29,8 @@
   int            current_start;
   int            next_word;
   int            credit_count;
-  bit            pulse_at_full;
+  int            surplus;
+  bit            extra_pulse;
 
   initial credit = 1'b0;
 
@@ -72,7 +73,7 @@
 
     if ($isunknown({wslot, wversion, wword, wlast, wdata}))
       fail($sformatf("core %0d write with unknown fields", INDEX));
-    if (held >= CORE_CREDITS)
+    if (held >= CORE_CREDITS + surplus)
       fail($sformatf("core %0d receive buffer overflow (%0d entries held)", INDEX, held));
     else
       held++;
@@ -151,26 +152,48 @@
     end
   endfunction
 
+  // a block in progress, or one taken by the DUT that the core has yet to see
+  function automatic bit owes_words();
+    if (current != null)
+      return 1'b1;
+    for (int i = core_next[INDEX]; i < blocks.size(); i++)
+      if (blocks[i].mask[INDEX])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   // ---------------------------------------------------------------- credit count at the pins
-  // The count follows C - w + p from the pins, as an upper bound: a pulse
-  // dropped at a full count may still be counted against a write in the next
-  // cycle, since a port may count a pulse one cycle late.
-  function automatic void count_credit(bit write, bit pulse);
-    bit late;
-    late = pulse_at_full && write;
+  // The count follows C - w + p from the pins. A pulse at a full count with
+  // no write is dropped and sets the core's credit error, whatever follows.
+  // An extra pulse that is counted leaves the core one credit ahead, so the
+  // core keeps back the return of a later word.
+  function automatic void count_credit(bit write, bit pulse, bit extra);
+    if (cycle < credit_start_cycle)
+      pulse = 1'b0;
     if (write && credit_count == 0)
       fail($sformatf("core %0d written without credit", INDEX));
-    pulse_at_full = credit_count == CORE_CREDITS && pulse && !write;
-    credit_count  = credit_count - int'(write) + int'(pulse) + int'(late);
-    if (credit_count > CORE_CREDITS)
-      credit_count = CORE_CREDITS;
+    if (pulse && credit_count == CORE_CREDITS) begin
+      if (!write) begin
+        credit_error_seen(INDEX);
+        if (current != null)
+          credit_errors_in_block[INDEX]++;
+        return;
+      end
+      credit_full_writes[INDEX]++;
+    end
+    credit_count = credit_count - int'(write) + int'(pulse);
+    if (pulse && extra)
+      surplus++;
   endfunction
 
   // ---------------------------------------------------------------- bank and credit return
   function automatic void drain();
-    if (held > 0 && !core_dead[INDEX] && cycle >= busy_until) begin
+    if (held > core_keep[INDEX] && !core_dead[INDEX] && cycle >= busy_until) begin
       held--;
-      credit_due.push_back(cycle + rng.range(0, core_latency_max[INDEX]));
+      if (surplus > 0)
+        surplus--;
+      else
+        credit_due.push_back(cycle + rng.range(0, core_latency_max[INDEX]));
       if (core_drain_period[INDEX] > 1)
         busy_until = cycle + core_drain_period[INDEX];
       else if (core_busy_permille[INDEX] > 0 && rng.chance(core_busy_permille[INDEX]))
@@ -189,18 +212,30 @@
       current       = null;
       next_word     = 0;
       credit_count  = CORE_CREDITS;
-      pulse_at_full = 1'b0;
+      surplus       = 0;
       credit_due.delete();
-      credit <= 1'b0;
+      credit      <= 1'b0;
+      extra_pulse <= 1'b0;
     end else begin
-      count_credit(wvalid, credit);
+      count_credit(wvalid, credit, extra_pulse);
       follow_enable();
       if (wvalid)
         receive();
       drain();
-      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
-        void'(credit_due.pop_front());
+      while (core_pulse_cycles[INDEX].size() > 0 && core_pulse_cycles[INDEX][0] <= cycle)
+        fail($sformatf("core %0d pulse for cycle %0d placed too late", INDEX, core_pulse_cycles[INDEX].pop_front()));
+
+      // extra pulses first, so a return due now waits a cycle
+      extra_pulse <= 1'b1;
+      if (core_pulse_cycles[INDEX].size() > 0 && core_pulse_cycles[INDEX][0] == cycle + 1) begin
+        void'(core_pulse_cycles[INDEX].pop_front());
         credit <= 1'b1;
+      end else if (core_pulse_at_full[INDEX] && credit_count == CORE_CREDITS && owes_words())
+        credit <= 1'b1;
+      else if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
+        void'(credit_due.pop_front());
+        credit      <= 1'b1;
+        extra_pulse <= 1'b0;
       end else if (core_extra_credit[INDEX] > 0) begin
         core_extra_credit[INDEX]--;
         credit <= 1'b1;
@@ -209,6 +244,7 @@
     end
     core_held[INDEX]            = held;
     core_credits_pending[INDEX] = credit_due.size();
+    core_credit_count[INDEX]    = credit_count;
   end
 
 endmodule
--- a/tb/lpi_tb_pkg.sv
+++ b/tb/lpi_tb_pkg.sv
@@ -177,6 +177,79 @@
   int            core_stall_length [NUM_CORES];
   int            core_extra_credit [NUM_CORES];
   int            core_drain_period [NUM_CORES];
+  int            core_keep [NUM_CORES];
+  int            core_pulse_cycles [NUM_CORES][$];
+  bit            core_pulse_at_full [NUM_CORES];
+  int            core_credit_count [NUM_CORES];
+
+  // ---------------------------------------------------------------- credit errors
+  // A pulse sampled before credit_start_cycle meets a partition still in
+  // reset and is ignored. For each core the model keeps its latest credit
+  // error at the pins, the first one since the core's bit was last cleared,
+  // and the request cycle of that clearing write.
+  localparam int CREDIT_IGNORED_EDGES = 4;
+
+  int            credit_start_cycle;
+  int            credit_error_last [NUM_CORES];
+  int            credit_error_first [NUM_CORES];
+  int            credit_clear_request [NUM_CORES];
+  int            credit_error_count [NUM_CORES];
+  int            credit_full_writes [NUM_CORES];
+  int            credit_errors_in_block [NUM_CORES];
+
+  function automatic void credit_error_seen(int core);
+    credit_error_last[core] = cycle;
+    if (credit_error_first[core] < 0)
+      credit_error_first[core] = cycle;
+    credit_error_count[core]++;
+  endfunction
+
+  // An event shows in its register bit within STATUS_WINDOW cycles, and a
+  // clearing write takes effect between its request and its acknowledge.
+  function automatic logic [63:0] credit_bits_set(int request);
+    logic [63:0] bits;
+    bits = '0;
+    for (int c = 0; c < core_count; c++)
+      bits[c] = credit_error_first[c] >= 0 && credit_error_first[c] + STATUS_WINDOW < request;
+    return bits;
+  endfunction
+
+  function automatic logic [63:0] credit_bits_clear(int request);
+    logic [63:0] bits;
+    bits = '0;
+    for (int c = 0; c < core_count; c++)
+      bits[c] = credit_error_last[c] < 0 ||
+                (credit_clear_request[c] >= 0 && credit_error_last[c] + STATUS_WINDOW < credit_clear_request[c]);
+    return bits;
+  endfunction
+
+  // every read of CREDIT_LO, CREDIT_HI and ERROR[6] against the model
+  function automatic void check_credit_read(logic [7:0] address, logic [31:0] value, int request);
+    logic [63:0] set_bits;
+    logic [63:0] clear_bits;
+    logic [31:0] must_set;
+    logic [31:0] must_clear;
+    set_bits   = credit_bits_set(request);
+    clear_bits = credit_bits_clear(request);
+    case ({address[7:2], 2'b00})
+      REG_CREDIT_LO: begin
+        must_set   = set_bits[31:0];
+        must_clear = clear_bits[31:0];
+      end
+      REG_CREDIT_HI: begin
+        must_set   = set_bits[63:32];
+        must_clear = clear_bits[63:32];
+      end
+      REG_ERROR: begin
+        must_set   = 32'(set_bits != 0) << 6;
+        must_clear = 32'(clear_bits == '1) << 6;
+      end
+      default: return;
+    endcase
+    if ((value & must_set) != must_set || (value & must_clear) != 0)
+      fail($sformatf("register 0x%02h reads 0x%08h, credit errors at the pins give set 0x%08h and clear 0x%08h",
+                     address, value, must_set, must_clear));
+  endfunction
 
   // ---------------------------------------------------------------- reset
   function automatic void bench_reset();
@@ -190,6 +263,7 @@
     slot_limit           = NUM_SLOTS;
     bursts_expected.delete();
     completions_pending.delete();
+    credit_start_cycle   = 32'h7fff_ffff;
     for (int c = 0; c < core_count; c++) begin
       enable_cycle[c]         = cycle;
       core_next[c]            = epoch_base;
@@ -197,9 +271,19 @@
       core_last_word[c]       = -1;
       core_held[c]            = 0;
       core_credits_pending[c] = 0;
+      core_credit_count[c]    = CORE_CREDITS;
+      credit_error_last[c]    = -1;
+      credit_error_first[c]   = -1;
+      credit_clear_request[c] = -1;
+      core_pulse_cycles[c].delete();
     end
   endfunction
 
+  // first edge after rst_n rises; the ports count pulses from the fifth
+  function automatic void bench_release(int first_edge);
+    credit_start_cycle = first_edge + CREDIT_IGNORED_EDGES - (reset_bypassed ? BYPASS_EDGES : 0);
+  endfunction
+
   // ---------------------------------------------------------------- descriptor intake
   function automatic lpi_tb_block accept_descriptor(logic [255:0] descriptor);
     lpi_tb_block block;
@@ -375,16 +459,25 @@
     return int'(value[3:0]);
   endfunction
 
-  function automatic void register_written(logic [7:0] address, logic [31:0] value);
+  function automatic void register_written(logic [7:0] address, logic [31:0] value, int request);
     logic [63:0] updated;
+    logic [63:0] cleared;
     updated = enable_mask;
+    cleared = '0;
     case ({address[7:2], 2'b00})
       REG_ENABLE_LO:  updated[31:0]  = value;
       REG_ENABLE_HI:  updated[63:32] = value;
       REG_SLOT_LIMIT: slot_limit     = slot_limit_stored(value);
+      REG_CREDIT_LO:  cleared[31:0]  = value;
+      REG_CREDIT_HI:  cleared[63:32] = value;
       default: ;
     endcase
     for (int c = 0; c < core_count; c++)
+      if (cleared[c]) begin
+        credit_clear_request[c] = request;
+        credit_error_first[c]   = -1;
+      end
+    for (int c = 0; c < core_count; c++)
       if (updated[c] != enable_mask[c])
         enable_cycle[c] = cycle;
     enable_mask = updated;
--- a/tb/lpi_tb_reg_master.sv
+++ b/tb/lpi_tb_reg_master.sv
@@ -78,8 +78,9 @@
     if (active.write) begin
       if (data != 32'd0)
         fail($sformatf("reg_rdata 0x%08h on the write acknowledge of 0x%02h", data, active.address));
-      register_written(active.address, active.data);
-    end
+      register_written(active.address, active.data, request_cycles[completed]);
+    end else if (!reset_during)
+      check_credit_read(active.address, data, request_cycles[completed]);
     if (active.check && (data & active.care) != (active.expected & active.care))
       fail($sformatf("register 0x%02h %s reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                      active.address, active_label, data, active.expected, active.care));
