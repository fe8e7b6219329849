diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -38,17 +38,17 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload +case=workload",
-      "+test=case +case=unequal_snr,start_offset",
-      "+test=case +case=edge_lags,low_level",
-      "+test=case +case=drops",
-      "+test=case +case=freq_between_bins,window_error",
+      "+test=case +case=unequal_snr,start_offset,drops",
+      "+test=case +case=edge_lags,low_level,freq_between_bins,window_error",
       "+test=case +case=reset_mid_burst,reset_mid_search",
       "+test=case +case=start_offset,reset_mid_search +ready=random +ready_pct=70 +drift_ps=3 +segment_reset=hresetn +seed=6",
       "+test=ahb +case=start_offset +seed=7",
       "+test=reset +reset=core +case=start_offset +seed=8",
       "+test=reset +reset=smp +case=start_offset +seed=2",
       "+test=reset +reset=hclk +case=unequal_snr +seed=3",
-      "+test=sweep +case=start_offset +seed=4"
+      "+test=sweep +case=start_offset +seed=4",
+      "+test=window +reset=both +case=unequal_snr +seed=11",
+      "+test=window +reset=both +case=unequal_snr +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/rtl/bdm_async_fifo.sv b/rtl/bdm_async_fifo.sv
--- a/rtl/bdm_async_fifo.sv
+++ b/rtl/bdm_async_fifo.sv
@@ -86,12 +86,12 @@
 
     logic [WIDTH-1:0] word_q;
 
-    always_ff @(posedge word_clk[i] or negedge write_rst_n) begin
-      if (!write_rst_n) begin
-        word_q <= '0;
-      end else begin
-        word_q <= write_data;
-      end
+    // Keep the words through a reset
+    // The pointers alone mark which words hold entries. A word cleared by the
+    // writing side's reset could still be read for two edges of the reading
+    // clock, before that reset reaches the reading side.
+    always_ff @(posedge word_clk[i]) begin
+      word_q <= write_data;
     end
 
     assign storage[i] = word_q;
diff -ruN a/tb/bdm_tb.sv b/tb/bdm_tb.sv
--- a/tb/bdm_tb.sv
+++ b/tb/bdm_tb.sv
@@ -3501,6 +3501,259 @@
     ahb_write(ADDR_STATUS, 32'h0000_0002, error);
   endtask
 
+  // Queue transfers on the first hclk edges after rst_core_n or rst_smp_n falls
+  // Edges count from the first rising hclk edge after the fall. Transfers on edges 1 and 2 must be answered as
+  // before the reset, one on edge 3 either so or with ERROR, and from edge 4 on the queues answer ERROR.
+  localparam int WINDOW_KINDS = 10;
+  localparam int WINDOW_POP = 8;
+  localparam int WINDOW_DESC = 9;
+  localparam int WINDOW_EPISODES = 10;
+
+  logic [255:0] window_queued[$];
+  string        window_reset_name[2] = '{"rst_core_n", "rst_smp_n"};
+
+  function automatic request_t window_request(int kind);
+    if (kind == WINDOW_POP)
+      return plain(1'b1, ADDR_POP, next_random(random_state));
+    if (kind == WINDOW_DESC)
+      return plain(1'b1, ADDR_DESC, 32'h0000_0123);
+    return plain(1'b0, ADDR_RESULT0 + 12'(4 * kind), 0);
+  endfunction
+
+  function automatic string window_transfer_name(reply_t reply);
+    if (reply.address == ADDR_POP)
+      return "RESULT_POP write";
+    if (reply.address == ADDR_DESC)
+      return "DESC write";
+    return $sformatf("RESULT%0d read", (reply.address - ADDR_RESULT0) / 4);
+  endfunction
+
+  // Word of a queued record as the host may see it, where record 0 was read in full before the reset and the
+  // others are the model's, whose cycle count is only known to be above zero
+  function automatic bit window_word_matches(int record, int word, logic [31:0] value);
+    logic [31:0] expected;
+    logic [31:0] mask;
+    expected = window_queued[record][word * 32 +: 32];
+    mask = record == 0 ? 32'hffff_ffff : compare_mask[word * 32 +: 32];
+    if (((value ^ expected) & mask) != 0)
+      return 1'b0;
+    return record == 0 || word != 7 || value[15:0] != 0;
+  endfunction
+
+  // Plan the case's first bursts with one descriptor each, and with waiting set one burst more that has none, so
+  // that its event waits in the event queue at the reset
+  task automatic window_plan(int depth, bit waiting);
+    plan_first_line = 0;
+    plan_lines = burst_end_line[waiting ? depth : depth - 1] + 16;
+    plan_desc_gate = -1;
+    plan_desc = {};
+    plan_result = {};
+    plan_mask = {};
+    plan_first_symbol = 0;
+    plan_symbols = 0;
+    for (int index = 0; index < depth; index++) begin
+      plan_desc.push_back(descriptor_line[index]);
+      plan_result.push_back(result_line[index]);
+      plan_mask.push_back(compare_mask);
+      if (result_line[index][10:8] == 3'd0)
+        plan_symbols += BURST;
+    end
+    desc_next = 0;
+  endtask
+
+  // One reset in the window: results queued, transfers on edges 1 to 4, then the restart
+  task automatic window_episode(int serial, int kind, int order, int depth, int phase, bit waiting);
+    request_t requests[$];
+    reply_t replies[$];
+    logic [255:0] head;
+    logic [31:0] value;
+    status_t status;
+    realtime limit;
+    realtime offset;
+    longint fall_edge;
+    string name;
+    string summary;
+    int popped;
+    int polls;
+    bit error;
+    name = window_reset_name[kind];
+
+    // Queue the results with nothing popped
+    window_plan(depth, waiting);
+    start_traffic();
+    host_may_pop = 1'b0;
+    limit = $realtime + (plan_lines - plan_first_line) * smp_period + (depth + 2) * 12000.0 * core_period;
+    while ($realtime < limit &&
+           !(line_index >= line_stop && symbol_next >= plan_symbols && last_status.result_level == depth))
+      host_round();
+    host_may_pop = 1'b1;
+    if (last_status.result_level != depth || symbol_next < plan_symbols) begin
+      fail($sformatf("window %0d: %0d of %0d results and %0d of %0d symbols came back before the reset", serial,
+                     last_status.result_level, depth, symbol_next, plan_symbols));
+      return;
+    end
+    if (waiting)
+      core_wait(40);
+
+    // Read the head record in full, as the host sees it before the reset
+    for (int word = 0; word < 8; word++)
+      requests.push_back(plain(1'b0, ADDR_RESULT0 + 12'(4 * word), 0));
+    ahb_run(requests, replies);
+    head = '0;
+    foreach (replies[word]) begin
+      head[word * 32 +: 32] = replies[word].rdata;
+      if (replies[word].error)
+        fail($sformatf("window %0d: RESULT%0d read got ERROR with %0d results waiting", serial, word, depth));
+    end
+    if (((head ^ plan_result[0]) & compare_mask) != 0)
+      fail($sformatf("window %0d: the head record reads 0x%064x before the reset, the model gives 0x%064x", serial,
+                     head, plan_result[0]));
+    window_queued = {head};
+    for (int index = 1; index < depth; index++)
+      window_queued.push_back(plan_result[index]);
+
+    // Three transfers from the rotation on edges 1 to 3, then a result access that must get ERROR
+    requests = {};
+    for (int slot = 0; slot < 3; slot++)
+      requests.push_back(window_request((order + 3 * slot) % WINDOW_KINDS));
+    requests.push_back(window_request(random_range(0, WINDOW_POP)));
+
+    // Pull the reset low for the minimum length at the chosen phase of hclk
+    offset = (phase + random_range(10, 90) / 100.0) * hclk_period / 8.0;
+    reset_guard = 1'b1;
+    @(posedge hclk);
+    fork
+      begin
+        #(offset);
+        fall_edge = hclk_edges;
+        traffic_on = 1'b0;
+        if (kind == 0)
+          rst_core_n = 1'b0;
+        else
+          rst_smp_n = 1'b0;
+        #(80.0);
+        if (kind == 0)
+          rst_core_n = 1'b1;
+        else
+          rst_smp_n = 1'b1;
+      end
+      ahb_run(requests, replies);
+    join
+
+    // Judge each transfer by the edge that sampled its address phase
+    popped = 0;
+    summary = "";
+    foreach (replies[index]) begin
+      reply_t reply;
+      string what;
+      string or_error;
+      int bus_edge;
+      int word;
+      bit waiting_result;
+      reply = replies[index];
+      bus_edge = int'(reply.finish_edge - 1 - reply.waits - fall_edge);
+      waiting_result = popped < window_queued.size();
+      what = $sformatf("window %0d: %s on hclk edge %0d after %s fell %0.2f ns after an hclk edge, %0d queued and %0d popped in the window",
+                       serial, window_transfer_name(reply), bus_edge, name, offset, depth, popped);
+      summary = {summary, $sformatf(" %s %s edge %0d;", window_transfer_name(reply), response_name(reply.error), bus_edge)};
+      if (!reply.issued || reply.aborted) begin
+        fail($sformatf("%s: not completed", what));
+        continue;
+      end
+      if (bus_edge < 1) begin
+        fail($sformatf("%s: address phase before the fall", what));
+        continue;
+      end
+      if (bus_edge >= 4) begin
+        if (!reply.error)
+          fail($sformatf("%s: OKAY, expected ERROR with IN_RESET set", what));
+        continue;
+      end
+      if (reply.error) begin
+        if (bus_edge <= 2 && (reply.address == ADDR_DESC || waiting_result))
+          fail($sformatf("%s: ERROR, expected OKAY as before the reset", what));
+        continue;
+      end
+      case (reply.address)
+        ADDR_DESC:
+          ;
+        ADDR_POP:
+          if (!waiting_result)
+            fail($sformatf("%s: OKAY with no result waiting", what));
+          else
+            popped++;
+        default: begin
+          word = (reply.address - ADDR_RESULT0) / 4;
+          or_error = bus_edge <= 2 ? "" : " or ERROR";
+          if (!waiting_result)
+            fail($sformatf("%s: OKAY with 0x%08x and no result waiting", what, reply.rdata));
+          else if (!window_word_matches(popped, word, reply.rdata))
+            fail($sformatf("%s: OKAY with 0x%08x, expected 0x%08x (word %0d of record %0d as queued)%s", what,
+                           reply.rdata, window_queued[popped][word * 32 +: 32], word, popped, or_error));
+        end
+      endcase
+    end
+    note($sformatf("window %0d: %s %0.2f ns after an hclk edge with %0d queued%s:%s", serial, name, offset, depth,
+                   string'(waiting ? " and an event waiting" : ""), summary));
+
+    // The reset empties every queue, and the host sees it in RESET_SEEN
+    wait (rst_core_n && rst_smp_n);
+    polls = 0;
+    do begin
+      read_status(status, value);
+      polls++;
+    end while (status.in_reset && polls < 20);
+    if (status.in_reset || !status.reset_seen || status.result_level != 0 || status.desc_level != 0)
+      fail($sformatf("window %0d: STATUS 0x%08x after %s, expected RESET_SEEN set and both queues empty", serial, value,
+                     name));
+    irq_enabled = 1'b0;
+    ahb_write(ADDR_STATUS, 32'h0000_0002, error);
+    if (error)
+      fail("STATUS write of RESET_SEEN got ERROR");
+  endtask
+
+  // Each reset input in turn, at every eighth of hclk and with one to four results queued
+  // Every transfer kind lands on each of edges 1 to 3 once over the episodes of one reset input, and a pop on edge 1
+  // always has a second result behind it. A stale event or descriptor that outlived a reset would show in the next
+  // episode's head record, which is compared with the model.
+  task automatic test_window();
+    int kinds[$];
+    int shift;
+    int depth_shift;
+    int phase_shift;
+    build_mask();
+    split_cases();
+    load_case(case_names[0]);
+    if (burst_start_line.size() < 4 || case_results < 4 || case_segment.size() != 1 || case_hold_symbol >= 0) begin
+      fail("the window run needs a case of one segment with four bursts or more and dec_ready high");
+      finish_run();
+    end
+    case (reset_kind)
+      "core":  kinds = {0};
+      "smp":   kinds = {1};
+      "both":  kinds = {0, 1};
+      default: fail($sformatf("unknown +reset=%s for the window run", reset_kind));
+    endcase
+    shift = random_range(0, WINDOW_KINDS - 1);
+    depth_shift = random_range(0, 2);
+    phase_shift = random_range(0, 7);
+    for (int index = 0; index < WINDOW_EPISODES; index++)
+      foreach (kinds[which]) begin
+        int order;
+        int depth;
+        order = (index + shift) % WINDOW_KINDS;
+        depth = 1 + (order + 1 + depth_shift) % 4;
+        window_episode(index * kinds.size() + which, kinds[which], order, depth, (3 * index + phase_shift) % 8,
+                       depth < 4 && index % 2 == 1);
+      end
+
+    // The whole case after the last reset
+    plan_segment(0);
+    desc_next = 0;
+    start_traffic();
+    run_to_completion(2000);
+  endtask
+
   // Clocks stopped after a reset
   string clock_names[3] = '{"clk_core", "clk_smp", "hclk"};
   bit    clock_stopped = 1'b0;
@@ -3692,7 +3945,7 @@
       drift_ps = 7;
       hclk_drift_ps = -11;
     end
-    if (test_name == "sweep" && watchdog_us <= 0)
+    if ((test_name == "sweep" || test_name == "window") && watchdog_us <= 0)
       watchdog_us = 12000;
     core_phase = random_range(0, 999) / 1000.0 * core_period;
     smp_phase = random_range(0, 999) / 1000.0 * smp_period;
@@ -3707,6 +3960,7 @@
       "case":     test_traffic(1'b0);
       "reset":    test_reset();
       "sweep":    test_sweep();
+      "window":   test_window();
       "ahb":      test_ahb();
       default:    fail($sformatf("unknown +test=%s", test_name));
     endcase
