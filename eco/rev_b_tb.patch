diff -ruN a/tb/sf_ref_model.sv b/tb/sf_ref_model.sv
--- a/tb/sf_ref_model.sv	2026-12-23 12:40:04.313476721 +0000
+++ b/tb/sf_ref_model.sv	2026-12-23 15:17:06.375880337 +0000
@@ -27,6 +27,29 @@
 
   set_t sets [int];
 
+  // Revision under test. This copy of the bench checks revision B, and SF_REVISION_A holds the same cases
+  // to revision A.
+`ifdef SF_REVISION_A
+  localparam bit REVISION_B = 1'b0;
+`else
+  localparam bit REVISION_B = 1'b1;
+`endif
+
+  // Parking buffers, oldest entry first
+  localparam int PARK_DEPTH = 8;
+
+  typedef struct packed {
+    logic [1:0]  kind;
+    logic [4:0]  core;
+    logic [38:0] la;
+    logic [3:0]  lru;
+  } parked_t;
+
+  parked_t parked [NUM_BANKS][$];
+
+  // Events of the model per bank, taken by the bench into its expected counts
+  int model_events [NUM_BANKS][BANK_EVENTS];
+
   // Address helpers
   function automatic logic [38:0] make_la(input int bank, input int set, input logic [28:0] tag);
     logic [1:0] low;
@@ -56,6 +79,69 @@
   // Model state
   function automatic void clear_model();
     sets.delete();
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      parked[b].delete();
+      for (int k = 0; k < BANK_EVENTS; k++) begin
+        model_events[b][k] = 0;
+      end
+    end
+  endfunction
+
+  // Empty every parking buffer when park_enable is cleared
+  function automatic void model_policy(input logic [3:0] old_policy, input logic [3:0] new_policy);
+    if (REVISION_B && old_policy[POLICY_PARK_ENABLE] && !new_policy[POLICY_PARK_ENABLE]) begin
+      for (int b = 0; b < NUM_BANKS; b++) begin
+        parked[b].delete();
+      end
+    end
+  endfunction
+
+  // Park a missing hint, replacing the oldest entry of a full buffer
+  function automatic void park_hint(input int bank, input logic [1:0] kind, input logic [4:0] core,
+                                    input logic [38:0] la, input logic [3:0] lru);
+    parked_t entry;
+    if (parked[bank].size() == PARK_DEPTH) begin
+      void'(parked[bank].pop_front());
+      model_events[bank][EVENT_PARK_REPLACED]++;
+    end
+    entry.kind = kind;
+    entry.core = core;
+    entry.la = la;
+    entry.lru = lru;
+    parked[bank].push_back(entry);
+    model_events[bank][EVENT_HINT_PARKED]++;
+  endfunction
+
+  // Apply the hints parked for a fill's core and line, in parking order, and free them. A fill answered
+  // with Error frees them without applying them.
+  function automatic void apply_parked(input int bank, input logic [4:0] core, input logic [38:0] la,
+                                       input bit apply);
+    parked_t kept [$];
+    set_t s;
+    int key;
+    int way;
+    key = set_key(la);
+    foreach (parked[bank][i]) begin
+      if (parked[bank][i].core != core || parked[bank][i].la != la) begin
+        kept.push_back(parked[bank][i]);
+        continue;
+      end
+      s = get_set(key);
+      way = find_way(s, la[38:10]);
+      if (apply && way >= 0) begin
+        if (parked[bank][i].kind == HINT_LRU) begin
+          s[way].recency = parked[bank][i].lru;
+        end else begin
+          s[way].presence &= ~(32'd1 << core);
+          if (s[way].presence == 0) begin
+            s[way].state = STATE_INVALID;
+          end
+        end
+        sets[key] = s;
+      end
+      model_events[bank][EVENT_PARK_APPLIED]++;
+    end
+    parked[bank] = kept;
   endfunction
 
   function automatic set_t get_set(input int key);
@@ -190,13 +276,17 @@
     endcase
 
     sets[key] = s;
+    if (REVISION_B && (op == OP_RD_SHARED || op == OP_RD_UNIQUE)) begin
+      apply_parked(int'(bank_of(la)), core, la, result.rsp_kind != RSP_ERROR);
+    end
     return result;
   endfunction
 
-  // Apply a hint; returns 1 when the slice counts it as dropped
+  // Apply a hint; returns 1 when the slice counts it as dropped. A missing hint whose own fill is still
+  // pending is parked in revision B.
   function automatic bit model_hint(input logic [1:0] kind, input logic [4:0] core,
                                     input logic [38:0] la, input logic [3:0] lru,
-                                    input logic [3:0] policy);
+                                    input logic [3:0] policy, input bit fill_pending = 1'b0);
     set_t s;
     int key;
     int hit;
@@ -206,6 +296,12 @@
     s = get_set(key);
     hit = find_way(s, la[38:10]);
     dropped = 1'b0;
+    if (REVISION_B && hit < 0 && (kind == HINT_LRU || kind == HINT_CLEAN_EVICT) && policy[POLICY_PARK_ENABLE]
+        && fill_pending && ((kind == HINT_LRU && policy[POLICY_LRU_HINT_ENABLE])
+                            || (kind == HINT_CLEAN_EVICT && policy[POLICY_CLEAN_EVICT_ENABLE]))) begin
+      park_hint(int'(bank_of(la)), kind, core, la, lru);
+      return 1'b0;
+    end
 
     case (kind)
       HINT_LRU: begin
diff -ruN a/tb/sf_slice_tb.sv b/tb/sf_slice_tb.sv
--- a/tb/sf_slice_tb.sv	2026-12-23 12:40:04.313513650 +0000
+++ b/tb/sf_slice_tb.sv	2026-12-23 15:40:23.867711501 +0000
@@ -47,20 +47,38 @@
 // | both resets with test_mode high | resets | credits, register defaults |
 // | scan shift on an idle slice, then both resets | csr | register defaults, a request answered |
 // | way mask writes of zero and policy writes in mid-traffic | csr, stress | MASK_REFUSED, bank-order checker |
+// | revision B: hint parked on its fill in the front end, the bank's queue, the held slot | parking | exact model, counters |
+// | revision B: two hints on one fill apply in parking order | parking | victim by recency |
+// | revision B: a held pass neither applies nor frees a parked hint | parking | exact model |
+// | revision B: ten hints parked in one bank, two replaced | parking | park_replaced, exact model |
+// | revision B: park_enable cleared with hints parked, later hints dropped | parking, parking_traffic | counters, snoops |
+// | R1 CleanEvict of an evicted line, re-read later or right behind it | parking, parking_traffic | exact model, presence checker |
+// | revision B: CleanEvict of a gone line while an older Evict of its core waits | parking | dropped, later fill keeps its bit |
+// | second review 3, fill_pending CleanEvict behind its fill in the front end | parking | exact model, victim |
+// | revision B: hint right behind its fill in every arbiter phase | parking | parked equals applied |
+// | revision B: eight or more LruHints on one fill, each parking entry youngest in turn | parking | victims by recency, park_replaced |
+// | revision B: CleanEvict while another core's fills wait in every request-queue slot | parking | hint_dropped, snoops |
+// | R1 with the re-read queued behind the CleanEvict, in every pair of request and hint slots | parking | exact model, hint_dropped |
+// | revision B: rst_n alone with hints parked, access in the first cycle after | parking, parking_traffic | no parked hint survives |
+// | revision B: workload and stress with parking enabled | workload, stress | rates, parked covers applied and replaced |
 //
 // BackInvAck answers leave the partner in a queue of their own and are not ordered behind the core's
 // requests. Ordering them behind requests deadlocks: the requests held for that ack fill the slice, so the
 // request link, and with it the ack, never moves.
 //
-// Not run here. R1 and second review case 3 belong to revision B. A tag parity error (second review
-// case 5) cannot be made from the pins in RTL simulation, so the parity counter is only checked to
-// stay at zero.
+// Not run here. A tag parity error (second review case 5) cannot be made from the pins in RTL
+// simulation, so the parity counter is only checked to stay at zero. A parked hint that meets an Evict
+// or a reserved request of its core for its line is not run, and neither is a hint enable cleared while
+// hints of that kind are parked.
 
 module sf_slice_tb;
 
   import sf_pkg::*;
   import sf_ref_model::*;
 
+  // Revision under test, and its identity register
+  localparam logic [31:0] EXPECTED_ID = REVISION_B ? 32'h5F51_000B : 32'h5F51_000A;
+
   // Bench sizes
   localparam int SNP_BUFFER      = 16;
   localparam int RSP_BUFFER      = 16;
@@ -216,6 +234,7 @@
   string test_name;
   int    seed = 1;
   int    errors = 0;
+  int    max_errors = MAX_ERRORS;
   longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;
   longint cycle = 0;
   longint csr_cycle = 0;
@@ -279,6 +298,9 @@
   int           slow_ack_core = -1;
   int           slow_ack_delay = 0;
 
+  // Exact requests whose prediction waits, so that hints between count them as pending fills
+  int           deferred_keys [int];
+
   // Counts and shadow registers
   int         req_window = 0;
   int         hint_window = 0;
@@ -354,7 +376,7 @@
   function automatic void fail(input string text);
     errors++;
     $display("BENCH FAIL cycle %0d: %s", cycle, text);
-    if (errors >= MAX_ERRORS) begin
+    if (errors >= max_errors) begin
       $display("BENCH FAIL too many errors");
       $finish;
     end
@@ -541,6 +563,9 @@
     if (message.exact && !defer) begin
       predict(key);
     end
+    if (message.exact && defer && op != OP_EVICT && op != OP_RESERVED) begin
+      deferred_keys[key] = 1;
+    end
     push_message(message);
     return key;
   endfunction
@@ -554,12 +579,35 @@
     bank = int'(bank_of(request.la));
     prediction.key = key[22:0];
     prediction.outcome = model_request(request.op, key[22:18], request.la, way_mask[bank], policy);
+    take_model_events();
     if (prediction.outcome.rsp_kind == RSP_ERROR) begin
       expected_count[bank][EVENT_ERROR_RESPONSE]++;
     end
     predictions[bank].push_back(prediction);
   endfunction
 
+  // Move the model's parking events into the expected counts
+  function automatic void take_model_events();
+    for (int b = 0; b < 4; b++) begin
+      for (int k = EVENT_HINT_PARKED; k <= EVENT_PARK_APPLIED; k++) begin
+        expected_count[b][k] += model_events[b][k];
+        model_events[b][k] = 0;
+      end
+    end
+  endfunction
+
+  // A fill of the core for the line that was sent earlier and has not yet taken effect in the model
+  function automatic bit deferred_fill(input logic [4:0] core, input logic [38:0] la);
+    foreach (deferred_keys[key]) begin
+      if (key[22:18] == core && outstanding.exists(key)) begin
+        if (outstanding[key].la == la) begin
+          return 1'b1;
+        end
+      end
+    end
+    return 1'b0;
+  endfunction
+
   // Queue a hint at its core
   function automatic void accept_hint(input message_t message);
     longint cl;
@@ -589,9 +637,10 @@
     if (message.exact) begin
       int bank;
       bank = int'(bank_of(la));
-      if (model_hint(kind, core, la, message.lru, policy)) begin
+      if (model_hint(kind, core, la, message.lru, policy, deferred_fill(core, la))) begin
         expected_count[bank][EVENT_HINT_DROPPED]++;
       end
+      take_model_events();
     end
     push_message(message);
   endfunction
@@ -601,6 +650,7 @@
       command_t command;
       command = commands.pop_front();
       if (command.predict_only) begin
+        deferred_keys.delete(key_of(command.message.core, command.message.tag));
         predict(key_of(command.message.core, command.message.tag));
       end else if (command.message.is_hint) begin
         accept_hint(command.message);
@@ -690,12 +740,42 @@
     return found;
   endfunction
 
+  // Hint of a core for the line of one of its outstanding fills, as a fill_pending hint in revision B
+  int cross_percent = 0;
+
+  function automatic bit crossing_hint();
+    int pick;
+    int index;
+    if (outstanding.num() == 0) begin
+      return 1'b0;
+    end
+    pick = urange(0, outstanding.num() - 1);
+    index = 0;
+    foreach (outstanding[key]) begin
+      if (index == pick) begin
+        if (outstanding[key].op == OP_RD_SHARED || outstanding[key].op == OP_RD_UNIQUE) begin
+          accept_hint(new_hint(key[22:18], chance(50) ? HINT_CLEAN_EVICT : HINT_LRU, outstanding[key].la,
+                               4'(rand32())));
+          return 1'b1;
+        end
+        return 1'b0;
+      end
+      index++;
+    end
+    return 1'b0;
+  endfunction
+
   function automatic void make_hint(input logic [38:0] la);
     line_t ln;
     logic [4:0] core;
     logic [1:0] kind;
     int start;
     bit chosen;
+    if (cross_percent > 0 && chance(cross_percent)) begin
+      if (crossing_hint()) begin
+        return;
+      end
+    end
     ln = get_line(la);
     chosen = 1'b0;
     kind = HINT_LRU;
@@ -810,6 +890,7 @@
     outstanding.delete();
     pending_line.delete();
     fill_key.delete();
+    deferred_keys.delete();
     early_snoop.delete();
     backinv_at_pins.delete();
     for (int b = 0; b < 4; b++) begin
@@ -1855,6 +1936,7 @@
       csr_last_done = done;
       if (done && command.write) begin
         if (command.address[11:2] == 10'd1) begin
+          model_policy(policy, command.data[3:0]);
           policy = command.data[3:0];
         end
         for (int b = 0; b < 4; b++) begin
@@ -1969,10 +2051,18 @@
     evict_percent = 8;
     unique_percent = 15;
     clean_percent = 30;
+
+    // Revision B runs the workload with parking enabled
+    if (REVISION_B) begin
+      csr_write_reg(12'h004, 32'hF);
+    end
     measure_rate(1'b1, req_rate, hint_rate);
     $display("FIGURE req_per_kcycle %0d", req_rate);
     $display("FIGURE hint_per_kcycle %0d", hint_rate);
     $display("FIGURE cycles %0d", cycle);
+    if (REVISION_B) begin
+      report_parking();
+    end
     if (req_rate < 1000) begin
       fail($sformatf("sustained request rate %0d per 1000 cycles is below one per cycle", req_rate));
     end
@@ -2980,7 +3070,7 @@
 
     // Reset values and read-only registers
     $display("bench: register reset values");
-    csr_expect(12'h000, BLOCK_ID);
+    csr_expect(12'h000, EXPECTED_ID);
     csr_expect(12'h004, 32'hB, 32'hF);
     csr_expect(12'h008, 32'hF1, 32'hF1);
     csr_expect(12'h00C, 32'd0, 32'hFFFF);
@@ -2997,10 +3087,10 @@
       csr_expect(unmapped_addresses[i], 32'd0);
     end
     csr_write_reg(12'h000, 32'd0);
-    csr_expect(12'h000, BLOCK_ID);
+    csr_expect(12'h000, EXPECTED_ID);
     csr_write_reg(12'h008, 32'd0);
     csr_expect(12'h008, 32'hF1, 32'hF1);
-    csr_expect(12'h003, BLOCK_ID);
+    csr_expect(12'h003, EXPECTED_ID);
     csr_expect(12'h006, 32'hB, 32'hF);
 
     // Writable registers
@@ -3620,11 +3710,723 @@
     for (int b = 0; b < 4; b++) begin
       csr_expect(12'(256 + 32 * b + 4 * EVENT_ERROR_RESPONSE), 32'(errors_seen[b]), 32'hFFFF);
       for (int k = 1; k < 6; k++) begin
-        if (k != EVENT_ERROR_RESPONSE) begin
+        if (k != EVENT_ERROR_RESPONSE && !(REVISION_B && k >= EVENT_HINT_PARKED)) begin
           csr_expect(12'(256 + 32 * b + 4 * k), 32'd0);
         end
       end
     end
+
+    // The policy writes set park_enable at random in revision B
+    if (REVISION_B) begin
+      report_parking();
+    end
+  endtask
+
+  // ------------------------------------------------------------------
+  // Parking (revision B)
+
+  int parked_total = 0;
+  int replaced_total = 0;
+  int applied_total = 0;
+  int dropped_total = 0;
+  int filler_set = 100;
+
+  // Read the drop and parking counters of every bank, which never count more hints applied and replaced
+  // than parked
+  task automatic report_parking();
+    logic [31:0] value;
+    parked_total = 0;
+    replaced_total = 0;
+    applied_total = 0;
+    dropped_total = 0;
+    for (int b = 0; b < 4; b++) begin
+      int counts [4];
+      for (int k = 0; k < 4; k++) begin
+        csr_read(12'(256 + 32 * b + 4 * (k == 0 ? EVENT_HINT_DROPPED : EVENT_HINT_PARKED + k - 1)), value);
+        counts[k] = int'(value[15:0]);
+      end
+      if (counts[2] + counts[3] > counts[1]) begin
+        fail($sformatf("bank %0d: %0d hints replaced and %0d applied, but only %0d parked", b, counts[2], counts[3],
+                       counts[1]));
+      end
+      dropped_total += counts[0];
+      parked_total += counts[1];
+      replaced_total += counts[2];
+      applied_total += counts[3];
+    end
+    $display("bench: counters of all banks: %0d hints dropped, %0d parked, %0d replaced, %0d applied", dropped_total,
+             parked_total, replaced_total, applied_total);
+  endtask
+
+  // Stop the response link and queue requests for a bank until it stops issuing, with "queued" of them
+  // left over, so that the bank's next requests wait in its queue or, past eight, in the front end
+  task automatic stall_bank(input int b, input int queued);
+    hold_rsp_credits = 1'b1;
+    filler_requests(b, rsp_given - rsp_received + RESULT_FIFO_DEPTH + queued, filler_set);
+    filler_set = filler_set + 24 > 232 ? 100 : filler_set + 24;
+    wait_cycles(60);
+  endtask
+
+  function automatic bit front_end_holds_requests();
+    return req_returned - req_sent < REQ_INGRESS_DEPTH;
+  endfunction
+
+  // A hint parked on its own fill, which waits in the front end (the hint is marked fill_pending) or in
+  // the bank's queue. Seven older lines fill ways 0 to 6, so that the victim of the next fill shows the
+  // hint: a CleanEvict frees way 7, and an LruHint of 15 makes it the oldest.
+  task automatic park_on_fill(input int b, input int set, input logic [1:0] kind, input bit in_bank);
+    logic [38:0] line;
+    int key;
+    line = line_of(b, set, 7);
+    fill_set(b, set, 8, 7);
+    stall_bank(b, in_bank ? 2 : 10);
+    key = send_request(5'd0, OP_RD_SHARED, line, 1'b1);
+    wait_cycles(20);
+    if (in_bank == front_end_holds_requests() || !outstanding.exists(key)) begin
+      fail($sformatf("bank %0d: the fill is not waiting in %s when its hint is sent", b,
+                     in_bank ? "the bank's queue" : "the front end"));
+    end
+    send_hint(5'd0, kind, line, 4'd15);
+    predict_later(key);
+    wait_cycles(30);
+    hold_rsp_credits = 1'b0;
+    wait_quiet(10);
+
+    // Victim of the next fill, then the holders that a RdUnique snoops
+    void'(send_request(5'd2, OP_RD_SHARED, line_of(b, set, 8)));
+    wait_quiet(10);
+    void'(send_request(5'd1, OP_RD_UNIQUE, line));
+    wait_quiet(10);
+  endtask
+
+  // Two LruHints parked on one fill apply in the order they were parked. A third way holds position 9,
+  // so the next fill evicts the line only if its last hint (12) was applied last.
+  task automatic park_two_hints(input int b, input int set);
+    logic [38:0] line;
+    int key;
+    line = line_of(b, set, 7);
+    fill_set(b, set, 8, 7);
+    send_hint(5'd9, HINT_LRU, line_of(b, set, 1), 4'd9);
+    wait_quiet(20);
+    stall_bank(b, 10);
+    key = send_request(5'd0, OP_RD_SHARED, line, 1'b1);
+    wait_cycles(20);
+    send_hint(5'd0, HINT_LRU, line, 4'd3);
+    send_hint(5'd0, HINT_LRU, line, 4'd12);
+    predict_later(key);
+    wait_cycles(30);
+    hold_rsp_credits = 1'b0;
+    wait_quiet(10);
+    void'(send_request(5'd2, OP_RD_SHARED, line_of(b, set, 8)));
+    wait_quiet(10);
+  endtask
+
+  // A hint parked while its fill is held behind the back-invalidation of its line. With parked_first the
+  // hint parks while the fill still waits in the queue, so the fill's held pass must neither apply nor
+  // free it.
+  task automatic park_on_held_fill(input int b, input int set, input bit parked_first);
+    logic [38:0] line;
+    int key;
+    line = line_of(b, set, 0);
+
+    // Evict the line from core 3, whose BackInvAck comes late
+    csr_write_reg(12'(16 + 4 * b), 32'h01);
+    void'(send_request(5'd3, OP_RD_SHARED, line));
+    wait_quiet(10);
+    slow_ack_core = 3;
+    slow_ack_delay = 700;
+    void'(send_request(5'd4, OP_RD_SHARED, line_of(b, set, 1)));
+    wait_cycles(40);
+    csr_write_reg(12'(16 + 4 * b), 32'hFF);
+
+    // Fill of the line by core 0, held until core 3's ack, and its CleanEvict
+    if (parked_first) begin
+      stall_bank(b, 2);
+    end
+    key = send_request(5'd0, OP_RD_SHARED, line, 1'b1);
+    expected_count[b][EVENT_REQUEST_HELD]++;
+    wait_cycles(30);
+    send_hint(5'd0, HINT_CLEAN_EVICT, line);
+    predict_later(key);
+    wait_cycles(30);
+    hold_rsp_credits = 1'b0;
+    wait_quiet(10);
+    slow_ack_core = -1;
+    void'(send_request(5'd1, OP_RD_UNIQUE, line));
+    wait_quiet(10);
+  endtask
+
+  // Ten hints parked in one bank, six marked in the front end and four on fills in the bank's queue. The
+  // two oldest are replaced and counted, the other eight apply with their fills.
+  task automatic park_full(input int b);
+    logic [38:0] lines [10];
+    int keys [10];
+    stall_bank(b, 4);
+    for (int i = 0; i < 10; i++) begin
+      lines[i] = line_of(b, 70 + i, 0);
+      keys[i] = send_request(5'(i), OP_RD_SHARED, lines[i], 1'b1);
+    end
+    wait_cycles(30);
+    for (int i = 0; i < 10; i++) begin
+      send_hint(5'(i), (i % 4 == 3) ? HINT_LRU : HINT_CLEAN_EVICT, lines[i], 4'd9);
+    end
+    for (int i = 0; i < 10; i++) begin
+      predict_later(keys[i]);
+    end
+    wait_cycles(60);
+    hold_rsp_credits = 1'b0;
+    wait_quiet(10);
+    for (int i = 0; i < 10; i++) begin
+      void'(send_request(5'd20, OP_RD_UNIQUE, lines[i]));
+    end
+    wait_quiet(10);
+  endtask
+
+  // Clear park_enable with three hints parked: none applies, and two more hints on pending fills are
+  // dropped and counted. Set again, parking works and nothing of the emptied buffer comes back.
+  task automatic park_cleared(input int b);
+    logic [38:0] lines [5];
+    int keys [5];
+    stall_bank(b, 4);
+    for (int i = 0; i < 3; i++) begin
+      lines[i] = line_of(b, 80 + i, 0);
+      keys[i] = send_request(5'(i), OP_RD_SHARED, lines[i], 1'b1);
+    end
+    wait_cycles(20);
+    for (int i = 0; i < 3; i++) begin
+      send_hint(5'(i), HINT_CLEAN_EVICT, lines[i]);
+    end
+    wait_cycles(40);
+    csr_write_reg(12'h004, 32'hB);
+    for (int i = 3; i < 5; i++) begin
+      lines[i] = line_of(b, 80 + i, 0);
+      keys[i] = send_request(5'(i), OP_RD_SHARED, lines[i], 1'b1);
+    end
+    wait_cycles(20);
+    for (int i = 3; i < 5; i++) begin
+      send_hint(5'(i), HINT_CLEAN_EVICT, lines[i]);
+    end
+    for (int i = 0; i < 5; i++) begin
+      predict_later(keys[i]);
+    end
+    wait_cycles(40);
+    hold_rsp_credits = 1'b0;
+    wait_quiet(10);
+    for (int i = 0; i < 5; i++) begin
+      void'(send_request(5'd20, OP_RD_UNIQUE, lines[i]));
+    end
+    wait_quiet(10);
+
+    // Set park_enable again, then the emptied hints' cores fill their lines once more
+    csr_write_reg(12'h004, 32'hF);
+    for (int i = 0; i < 3; i++) begin
+      void'(send_request(5'(i), OP_RD_SHARED, lines[i]));
+    end
+    wait_quiet(10);
+    for (int i = 0; i < 3; i++) begin
+      void'(send_request(5'd21, OP_RD_UNIQUE, lines[i]));
+    end
+    wait_quiet(10);
+    park_on_fill(b, 84, HINT_CLEAN_EVICT, 1'b0);
+  endtask
+
+  // R1: a CleanEvict whose line was evicted before it arrived finds no entry and no older fill of its own,
+  // so it is dropped and never reaches the core's re-read of the line. With reread_behind, the re-read is
+  // sent right behind the hint, and "ahead" hints keep the CleanEvict in the bank's hint queue while the
+  // re-read waits in the request queue (the pipeline model's run without the older-fill rule). With
+  // late_ack, the core answers the BackInvalidate late, so the re-read is then held. The way mask of the
+  // bank is 0x01, so each set holds one line.
+  task automatic park_evicted(input int b, input int set, input int ahead, input bit reread_behind,
+                              input bit late_ack);
+    logic [38:0] line;
+    line = line_of(b, set, 0);
+    void'(send_request(5'd0, OP_RD_SHARED, line));
+    wait_quiet(10);
+    if (late_ack) begin
+      slow_ack_core = 0;
+      slow_ack_delay = 150;
+    end
+    void'(send_request(5'd5, OP_RD_SHARED, line_of(b, set, 1)));
+    if (late_ack) begin
+      wait_cycles(40);
+      expected_count[b][EVENT_REQUEST_HELD]++;
+    end else begin
+      wait_quiet(10);
+    end
+    for (int i = 0; i < ahead; i++) begin
+      send_hint(5'd31, HINT_LRU, line_of(b, 60 + i, 30), 4'd2);
+    end
+    send_hint(5'd0, HINT_CLEAN_EVICT, line);
+    if (reread_behind) begin
+      void'(send_request(5'd0, OP_RD_SHARED, line));
+    end
+    wait_quiet(20);
+    if (!reread_behind) begin
+      void'(send_request(5'd0, OP_RD_SHARED, line));
+      wait_quiet(10);
+    end
+    slow_ack_core = -1;
+    void'(send_request(5'd2, OP_RD_UNIQUE, line));
+    wait_quiet(10);
+  endtask
+
+  // An Evict and then a CleanEvict of one core for a line that is already gone from the filter, the
+  // CleanEvict arriving while the Evict waits in the front end. An Evict is not the hint's own fill and
+  // applies no parked hint, so the hint is dropped, and the core's later fill of the line keeps its bit.
+  // The way mask of the bank is 0x01.
+  task automatic park_after_evict(input int b, input int set);
+    logic [38:0] line;
+    int key;
+    line = line_of(b, set, 0);
+    void'(send_request(5'd0, OP_RD_SHARED, line));
+    wait_quiet(10);
+    void'(send_request(5'd5, OP_RD_SHARED, line_of(b, set, 1)));
+    wait_quiet(10);
+    stall_bank(b, 10);
+    key = send_request(5'd0, OP_EVICT, line, 1'b1);
+    wait_cycles(20);
+    send_hint(5'd0, HINT_CLEAN_EVICT, line);
+    predict_later(key);
+    wait_cycles(30);
+    hold_rsp_credits = 1'b0;
+    wait_quiet(10);
+    void'(send_request(5'd0, OP_RD_SHARED, line));
+    wait_quiet(10);
+    void'(send_request(5'd2, OP_RD_UNIQUE, line));
+    wait_quiet(10);
+  endtask
+
+  // Second review case 3: a CleanEvict marked fill_pending waits in the front end's hint buffer behind
+  // "ahead" hints, and its fill and a second fill to the set wait behind it. The front end holds the fill
+  // until the hint has left, so the hint parks, applies with its own fill and is freed. The second fill
+  // then finds way 7 free, and the core's later fill of the line keeps its presence bit. The other seven
+  // lines have two sharers each, so a valid line 7 with one sharer would be the victim.
+  task automatic park_fill_done(input int b, input int set, input int ahead);
+    logic [38:0] line;
+    int keys [2];
+    longint sent_after;
+    line = line_of(b, set, 7);
+    fill_set(b, set, 8, 7);
+    fill_set(b, set, 16, 7);
+    stall_bank(b, 10);
+    keys[0] = send_request(5'd0, OP_RD_SHARED, line, 1'b1);
+    keys[1] = send_request(5'd5, OP_RD_SHARED, line_of(b, set, 8), 1'b1);
+    wait_cycles(20);
+    for (int i = 0; i < ahead; i++) begin
+      send_hint(5'd31, HINT_LRU, line_of(b, 60 + i % 20, 30), 4'd2);
+    end
+    send_hint(5'd0, HINT_CLEAN_EVICT, line);
+    predict_later(keys[0]);
+    predict_later(keys[1]);
+
+    // Let the bank go as the CleanEvict reaches the pins
+    sent_after = cycle;
+    while (!(last_hint_cycle.exists(0) && last_hint_cycle[0] > sent_after)) begin
+      wait_cycles(1);
+    end
+    hold_rsp_credits = 1'b0;
+    wait_quiet(10);
+    void'(send_request(5'd0, OP_RD_SHARED, line));
+    wait_quiet(10);
+    void'(send_request(5'd2, OP_RD_UNIQUE, line));
+    wait_quiet(10);
+  endtask
+
+  // A hint right behind its fill in every phase of the bank's arbiter. The hint either hits after the fill
+  // or parks and applies with it, so the outcome is that of the fill first, and every parked hint is
+  // applied. Then the core reads the line again and keeps its bit, which a hint left parked by a fill
+  // that issued right behind it would clear (the pipeline model's run without the S0 correction).
+  // Revision A drops the hints that go first, which the exact model cannot foresee, so there the cases
+  // are checked by the presence rules alone and the drops are reported.
+  task automatic park_back_to_back(input int b);
+    logic [31:0] value;
+    int counts [3];
+    check_counters(1'b1);
+    exact_mode = REVISION_B;
+    for (int ahead = 0; ahead < 4; ahead++) begin
+      for (int gap = 0; gap < 4; gap++) begin
+        logic [38:0] line;
+        int set;
+        set = 40 + 4 * ahead + gap;
+        line = line_of(b, set, 0);
+        for (int i = 0; i < ahead; i++) begin
+          void'(send_request(5'(8 + i), OP_RD_SHARED, line_of(b, set, 1 + i)));
+        end
+        void'(send_request(5'd0, OP_RD_SHARED, line));
+        wait_cycles(gap + 1);
+        send_hint(5'd0, gap % 2 == 1 ? HINT_LRU : HINT_CLEAN_EVICT, line, 4'd6);
+        wait_quiet(10);
+        void'(send_request(5'd1, OP_RD_UNIQUE, line));
+        wait_quiet(10);
+        void'(send_request(5'd0, OP_RD_SHARED, line));
+        wait_quiet(10);
+        void'(send_request(5'd2, OP_RD_UNIQUE, line));
+        wait_quiet(10);
+      end
+    end
+    exact_mode = 1'b1;
+    for (int k = 0; k < 3; k++) begin
+      csr_read(12'(256 + 32 * b + 4 * (k == 0 ? EVENT_HINT_DROPPED : EVENT_HINT_PARKED + 2 * (k - 1))), value);
+      counts[k] = int'(value[15:0]);
+    end
+    $display("bench: hint right behind its fill in 16 phases: %0d dropped, %0d parked, %0d applied", counts[0],
+             counts[1], counts[2]);
+    if (counts[1] != counts[2]) begin
+      fail($sformatf("bank %0d: %0d hints parked right behind their fills, %0d applied", b, counts[1], counts[2]));
+    end
+    if (REVISION_B && counts[1] == 0) begin
+      fail($sformatf("bank %0d: no hint right behind its fill was parked", b));
+    end
+    if (REVISION_B && counts[0] != expected_count[b][EVENT_HINT_DROPPED]) begin
+      fail($sformatf("bank %0d: %0d hints right behind their fills dropped", b, counts[0]));
+    end
+    if (!REVISION_B && counts[1] != 0) begin
+      fail($sformatf("bank %0d: %0d hints parked in revision A", b, counts[1]));
+    end
+    expected_count[b][EVENT_HINT_DROPPED] = counts[0];
+    expected_count[b][EVENT_HINT_PARKED] = counts[1];
+    expected_count[b][EVENT_PARK_APPLIED] = counts[2];
+    check_counters(1'b1);
+  endtask
+
+  // rst_n alone while parked hints and their fills drain, "offset" cycles after the bank is let go, or
+  // with the bank still stopped for a negative offset, when every hint is still parked. A register write
+  // and a request are then made in the first cycle that each can take. After the reset the cores fill
+  // their lines again with parking enabled, and no hint from before the reset applies.
+  task automatic park_then_reset(input int b, input int offset);
+    logic [38:0] lines [4];
+    int keys [4];
+    stall_bank(b, 10);
+    for (int i = 0; i < 4; i++) begin
+      lines[i] = line_of(b, 90 + i, offset + 8);
+      keys[i] = send_request(5'(i), OP_RD_SHARED, lines[i], 1'b1);
+    end
+    wait_cycles(20);
+    for (int i = 0; i < 4; i++) begin
+      send_hint(5'(i), HINT_CLEAN_EVICT, lines[i]);
+    end
+    if (offset >= 0) begin
+      for (int i = 0; i < 4; i++) begin
+        predict_later(keys[i]);
+      end
+    end
+    wait_cycles(40);
+    if (offset >= 0) begin
+      hold_rsp_credits = 1'b0;
+      wait_cycles(offset);
+    end
+    post_reset(0, 8);
+
+    // A request queued during the reset leaves with the first request credit
+    wait (!rst_n);
+    #0.1;
+    hold_rsp_credits = 1'b0;
+    void'(send_request(5'd9, OP_RD_SHARED, line_of(b, 95, offset + 8)));
+
+    // A register write in the first clk_csr cycle after the reset
+    wait (rst_n);
+    csr_post(1'b1, 12'h004, 32'hF);
+    wait (reset_pending == 0);
+    wait_ready();
+    csr_sync();
+    if (!csr_last_done) begin
+      fail($sformatf("POLICY write right after rst_n (offset %0d) never completed", offset));
+    end
+    csr_expect(12'h004, 32'hF, 32'hF);
+    wait_quiet(10);
+    for (int i = 0; i < 4; i++) begin
+      void'(send_request(5'(i), OP_RD_SHARED, lines[i]));
+    end
+    wait_quiet(10);
+    for (int i = 0; i < 4; i++) begin
+      void'(send_request(5'd20, OP_RD_UNIQUE, lines[i]));
+    end
+    wait_quiet(10);
+    check_counters(1'b1);
+  endtask
+
+  // Positions of parked LruHints, read through victim choice. In each of 16 sets the fill's line lands in
+  // way 7, way 3 holds the position that the line should get and way 4 one less. The next fill evicts
+  // way 3, which wins the tie, and the one after evicts the line, so a position that comes out higher or
+  // lower changes a victim. Each fill takes eight or more LruHints of its core, so that a full buffer
+  // replaces its oldest entries and the youngest hint lands in each entry in turn. The older hints carry
+  // the complement of the youngest one's position, which is 8 in the odd sets and 7 in the even ones.
+  task automatic park_positions(input int b);
+    localparam int CASES = 2 * sf_ref_model::PARK_DEPTH;
+    logic [3:0] positions [CASES];
+    for (int c = 0; c < CASES; c++) begin
+      positions[c] = c % 2 == 0 ? 4'd8 : 4'd7;
+      for (int i = 0; i < 7; i++) begin
+        void'(send_request(5'(8 + i), OP_RD_SHARED, line_of(b, 1 + c, i)));
+      end
+    end
+    wait_quiet(10);
+    for (int c = 0; c < CASES; c++) begin
+      send_hint(5'd11, HINT_LRU, line_of(b, 1 + c, 3), positions[c]);
+      send_hint(5'd12, HINT_LRU, line_of(b, 1 + c, 4), positions[c] - 4'd1);
+    end
+    wait_quiet(10);
+
+    // Park the hints of each fill while it waits in the front end or in the bank's queue
+    for (int c = 0; c < CASES; c++) begin
+      logic [38:0] line;
+      int hints;
+      int key;
+      line = line_of(b, 1 + c, 7);
+      hints = sf_ref_model::PARK_DEPTH + c / 2;
+      stall_bank(b, c % 4 < 2 ? 10 : 2);
+      key = send_request(5'd0, OP_RD_SHARED, line, 1'b1);
+      wait_cycles(20);
+      for (int i = 0; i < hints; i++) begin
+        send_hint(5'd0, HINT_LRU, line, i == hints - 1 ? positions[c] : ~positions[c]);
+      end
+      predict_later(key);
+      wait_cycles(2 * hints + 20);
+      hold_rsp_credits = 1'b0;
+      wait_quiet(10);
+    end
+
+    // Read the positions through two victims in each set
+    for (int c = 0; c < CASES; c++) begin
+      void'(send_request(5'd20, OP_RD_SHARED, line_of(b, 1 + c, 8)));
+    end
+    wait_quiet(10);
+    for (int c = 0; c < CASES; c++) begin
+      void'(send_request(5'd21, OP_RD_SHARED, line_of(b, 1 + c, 9)));
+    end
+    wait_quiet(10);
+  endtask
+
+  // Hold the bank's requests behind a read of a line whose BackInvalidate core 3 answers late. Requests
+  // that follow wait in the bank's queue, and hints go on issuing. The set fills with eight lines, so the
+  // ninth evicts core 3's line in way 0.
+  task automatic hold_requests(input int b, input int set);
+    logic [38:0] line;
+    line = line_of(b, set, 0);
+    void'(send_request(5'd3, OP_RD_SHARED, line));
+    for (int i = 1; i < NUM_WAYS; i++) begin
+      void'(send_request(5'(8 + i), OP_RD_SHARED, line_of(b, set, i)));
+    end
+    wait_quiet(10);
+    slow_ack_core = 3;
+    slow_ack_delay = 180;
+    void'(send_request(5'd4, OP_RD_SHARED, line_of(b, set, NUM_WAYS)));
+    wait_cycles(30);
+    void'(send_request(5'd0, OP_RD_SHARED, line));
+    expected_count[b][EVENT_REQUEST_HELD]++;
+    wait_cycles(20);
+  endtask
+
+  // A CleanEvict of a line that core 5 is filling, with core 5's fills waiting in all eight slots of the
+  // bank's queue. Another core's fill does not keep the hint's fill pending, so every hint is dropped,
+  // and core 6 keeps its bit when it reads the line later.
+  task automatic park_other_core(input int b, input int set);
+    logic [38:0] lines [BANK_QUEUE_DEPTH];
+    int keys [BANK_QUEUE_DEPTH];
+    hold_requests(b, set);
+    for (int i = 0; i < BANK_QUEUE_DEPTH; i++) begin
+      lines[i] = line_of(b, set + 1 + i, 0);
+      keys[i] = send_request(5'd5, OP_RD_SHARED, lines[i], 1'b1);
+    end
+    wait_cycles(30);
+    for (int i = 0; i < BANK_QUEUE_DEPTH; i++) begin
+      send_hint(5'd6, HINT_CLEAN_EVICT, lines[i]);
+    end
+    for (int i = 0; i < BANK_QUEUE_DEPTH; i++) begin
+      predict_later(keys[i]);
+    end
+    wait_quiet(10);
+    slow_ack_core = -1;
+
+    for (int i = 0; i < BANK_QUEUE_DEPTH; i++) begin
+      void'(send_request(5'd6, OP_RD_SHARED, lines[i]));
+    end
+    wait_quiet(10);
+    for (int i = 0; i < BANK_QUEUE_DEPTH; i++) begin
+      void'(send_request(5'd7, OP_RD_UNIQUE, lines[i]));
+    end
+    wait_quiet(10);
+  endtask
+
+  // R1 with the re-read waiting in the bank's queue behind the CleanEvict. Requests are held, and four
+  // LruHints ahead of each CleanEvict keep it queued until its re-read has arrived. A pass takes 26
+  // request-queue slots and 41 hint-queue slots, so over four passes the re-reads meet their CleanEvicts
+  // in every pair of request and hint slots. The re-read is younger than the hint, so every CleanEvict
+  // is dropped.
+  task automatic park_hint_slots(input int b, input int set);
+    logic [38:0] lines [BANK_QUEUE_DEPTH];
+    hold_requests(b, set);
+    send_hint(5'd31, HINT_LRU, line_of(b, 84, 30), 4'd2);
+    for (int g = 0; g < BANK_QUEUE_DEPTH; g++) begin
+      lines[g] = line_of(b, set + 1 + g, 0);
+      for (int i = 0; i < 4; i++) begin
+        send_hint(5'd31, HINT_LRU, line_of(b, 80 + i, 30), 4'd2);
+      end
+      send_hint(5'd0, HINT_CLEAN_EVICT, lines[g]);
+      void'(send_request(5'd0, OP_RD_SHARED, lines[g]));
+    end
+    wait_quiet(10);
+    slow_ack_core = -1;
+
+    for (int g = 0; g < BANK_QUEUE_DEPTH; g++) begin
+      void'(send_request(5'd2, OP_RD_UNIQUE, lines[g]));
+    end
+    wait_quiet(10);
+  endtask
+
+  task automatic test_parking();
+    exact_mode = 1'b1;
+    record_latency = 1'b1;
+    $display("bench: parking as revision %s specifies it", REVISION_B ? "B" : "A");
+    csr_write_reg(12'h004, 32'hF);
+
+    for (int b = 0; b < 4; b++) begin
+      $display("bench: bank %0d hints parked on fills in the front end and in the bank's queue", b);
+      park_on_fill(b, 1, HINT_CLEAN_EVICT, 1'b0);
+      park_on_fill(b, 2, HINT_LRU, 1'b0);
+      park_on_fill(b, 3, HINT_CLEAN_EVICT, 1'b1);
+      park_on_fill(b, 4, HINT_LRU, 1'b1);
+    end
+    check_counters(1'b1);
+
+    $display("bench: hints parked on held fills, two hints on one fill");
+    park_on_held_fill(1, 5, 1'b0);
+    park_on_held_fill(2, 6, 1'b1);
+    park_two_hints(3, 7);
+    check_counters(1'b1);
+
+    $display("bench: full parking buffers");
+    park_full(0);
+    park_full(3);
+    check_counters(1'b1);
+
+    $display("bench: park_enable cleared with hints parked");
+    park_cleared(2);
+    check_counters(1'b1);
+
+    $display("bench: CleanEvict of an evicted line, re-read later and right behind it (R1)");
+    csr_write_reg(12'h014, 32'h01);
+    park_evicted(1, 10, 0, 1'b0, 1'b0);
+    for (int ahead = 0; ahead < 6; ahead++) begin
+      park_evicted(1, 11 + ahead, ahead, 1'b1, ahead % 2 == 1);
+    end
+    park_after_evict(1, 17);
+    csr_write_reg(12'h014, 32'hFF);
+    check_counters(1'b1);
+
+    $display("bench: fill_pending CleanEvict held in the front end with its fill (second review case 3)");
+    for (int ahead = 0; ahead <= 12; ahead += 2) begin
+      park_fill_done((ahead / 2) % 4, 20 + ahead, ahead);
+    end
+    check_counters(1'b1);
+
+    $display("bench: hint right behind its fill in every arbiter phase");
+    park_back_to_back(2);
+
+    $display("bench: rst_n alone with hints parked");
+    for (int offset = -4; offset < 24; offset += 4) begin
+      park_then_reset((offset + 4) / 4 % 4, offset);
+    end
+
+    // The last reset left sets 1 to 89 empty
+    for (int b = 0; b < 4; b++) begin
+      $display("bench: bank %0d LruHint positions from every parking entry, cycle %0d", b, cycle);
+      park_positions(b);
+
+      $display("bench: bank %0d hints beside another core's fills, cycle %0d", b, cycle);
+      park_other_core(b, 20);
+
+      $display("bench: bank %0d CleanEvict and re-read in each pair of queue slots, cycle %0d", b, cycle);
+      for (int pass = 0; pass < 4; pass++) begin
+        park_hint_slots(b, 30 + 10 * pass);
+      end
+    end
+    check_counters(1'b1);
+
+    for (int b = 0; b < 4; b++) begin
+      if (predictions[b].size() != 0) begin
+        fail($sformatf("bank %0d has %0d predictions left", b, predictions[b].size()));
+      end
+    end
+  endtask
+
+  // Random traffic with parking: hints that cross their fills and evictions, park_enable cleared and set
+  // again in mid-traffic, then rst_n alone in mid-traffic
+  task automatic test_parking_traffic();
+    int parked_before;
+    int applied_before;
+    int replaced_before;
+    int dropped_before;
+    csr_write_reg(12'h004, 32'hF);
+    build_pool(10, 3, urange(0, 255), 29);
+    ack_delay_max = 40;
+    credit_delay_max = 4;
+    hint_idle_percent = 30;
+    schedule_oldest = 1'b0;
+    cross_percent = 40;
+    traffic_running = 1'b1;
+    fork
+      credit_stalls();
+    join_none
+
+    $display("bench: traffic with park_enable set");
+    run_traffic(4000, 85, 60);
+    report_parking();
+    if (REVISION_B && parked_total == 0) begin
+      fail("no hint was parked in the traffic");
+    end
+
+    $display("bench: park_enable cleared in mid-traffic");
+    fork
+      run_traffic(2500, 85, 60);
+      begin
+        wait_cycles(300);
+        csr_write_reg(12'h004, 32'hB);
+        wait_cycles(40);
+        report_parking();
+        parked_before = parked_total;
+        applied_before = applied_total;
+        replaced_before = replaced_total;
+        dropped_before = dropped_total;
+      end
+    join
+    report_parking();
+    if (parked_total != parked_before || applied_total != applied_before || replaced_total != replaced_before) begin
+      fail($sformatf("parking went on after park_enable was cleared: parked %0d to %0d, applied %0d to %0d",
+                     parked_before, parked_total, applied_before, applied_total));
+    end
+    if (dropped_total <= dropped_before) begin
+      fail("no missing hint was dropped after park_enable was cleared");
+    end
+
+    $display("bench: park_enable set again in mid-traffic");
+    fork
+      run_traffic(3000, 85, 60);
+      begin
+        wait_cycles(300);
+        csr_write_reg(12'h004, 32'hF);
+      end
+    join
+    report_parking();
+    if (REVISION_B && parked_total == parked_before) begin
+      fail("no hint was parked after park_enable was set again");
+    end
+
+    $display("bench: rst_n alone in mid-traffic with parking");
+    run_traffic(urange(100, 600), 85, 60);
+    do_reset(0);
+    wait_ready();
+    check_defaults();
+    report_parking();
+    if (parked_total + replaced_total + applied_total + dropped_total != 0) begin
+      fail("parking counters not cleared by rst_n");
+    end
+    csr_write_reg(12'h004, 32'hF);
+    run_traffic(2000, 85, 60);
+    traffic_running = 1'b0;
+    hint_idle_percent = 0;
+    check_drained();
+    report_parking();
   endtask
 
   initial begin
@@ -3632,6 +4434,7 @@
       test_name = "directed";
     end
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("max_errors=%d", max_errors));
     rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
     for (int c = 0; c < 32; c++) begin
       next_tag[c] = 18'(rand32());
@@ -3692,6 +4495,8 @@
       "resets":   test_resets();
       "csr":      test_csr();
       "stress":   test_stress();
+      "parking":  test_parking();
+      "parking_traffic": test_parking_traffic();
       default:    fail({"unknown test ", test_name});
     endcase
   endtask
