diff -ruN a/rtl/sf_bank.sv b/rtl/sf_bank.sv
--- a/rtl/sf_bank.sv
+++ b/rtl/sf_bank.sv
@@ -258,6 +258,9 @@
   logic                        req_queue_empty;
   logic [REQ_LANE_BITS-1:0]    req_head_data;
   logic                        req_head_waiting;
+  logic [BANK_QUEUE_DEPTH-1:0]                  req_slot_valid;
+  logic [BANK_QUEUE_DEPTH*REQ_LANE_BITS-1:0]    req_slot_data;
+  logic [BANK_QUEUE_DEPTH*HINT_QUEUE_DEPTH-1:0] req_slot_wait;
   logic                        req_push;
   logic                        take_queue;
   logic                        take_held;
@@ -291,6 +294,9 @@
     .empty        (req_queue_empty),
     .head_data    (req_head_data),
     .head_waiting (req_head_waiting),
+    .slot_valid   (req_slot_valid),
+    .slot_data    (req_slot_data),
+    .slot_wait    (req_slot_wait),
     .hint_issued  (hint_issued)
   );
 
@@ -385,15 +391,45 @@
     .gated_clk   (held_clk)
   );
 
+  // Load on every edge of the gated clock. The slot is empty when the gate opens in reset.
   always_ff @(posedge held_clk) begin
-    if (s1_hold) begin
-      held_op_q    <= s1_op_q;
-      held_entry_q <= table_match;
-    end
+    held_op_q    <= s1_op_q;
+    held_entry_q <= table_match;
   end
 
   assign held_ready = held_valid_q && !(|(held_entry_q & table_active));
 
+  // Find an older fill from the head hint's core for its line, which keeps the hint's fill pending. A
+  // queued request younger than the hint still waits on the hint's slot. The request that S1 holds in
+  // this cycle is older than every queued hint to its line, since it issued past them.
+
+  logic [CORE_BITS-1:0]        hint_head_core;
+  logic [LINE_BITS-1:0]        hint_head_line;
+  logic [BANK_QUEUE_DEPTH-1:0] queued_fill_older;
+  logic                        held_fill_older;
+  logic                        s1_fill_older;
+  logic                        hint_fill_pending;
+
+  assign hint_head_core = hint_head_data[46:42];
+  assign hint_head_line = hint_head_data[41:5];
+
+  always_comb begin
+    for (int e = 0; e < BANK_QUEUE_DEPTH; e++) begin
+      logic [REQ_LANE_BITS-1:0]    entry;
+      logic [HINT_QUEUE_DEPTH-1:0] waits;
+      entry = req_slot_data[e*REQ_LANE_BITS +: REQ_LANE_BITS];
+      waits = req_slot_wait[e*HINT_QUEUE_DEPTH +: HINT_QUEUE_DEPTH];
+      queued_fill_older[e] = req_slot_valid[e] && !entry[61] && (entry[59:55] == hint_head_core) &&
+                             (entry[36:0] == hint_head_line) && !(|(waits & hint_head_slot));
+    end
+  end
+
+  assign held_fill_older   = held_valid_q && !held_op_q.kind[1] && (held_op_q.core == hint_head_core) &&
+                             ({held_op_q.tag, held_op_q.set} == hint_head_line);
+  assign s1_fill_older     = s1_hold && !s1_op_q.kind[1] && (s1_op_q.core == hint_head_core) &&
+                             (lookup_line == hint_head_line);
+  assign hint_fill_pending = hint_head_data[0] || (|queued_fill_older) || held_fill_older || s1_fill_older;
+
   // Issue one operation in each cycle before a read edge
 
   logic     issue_slot;
@@ -453,7 +489,8 @@
 
   always_comb begin
     if (issue_hint) begin
-      issue_op = hint_op(hint_head_data);
+      issue_op              = hint_op(hint_head_data);
+      issue_op.fill_pending = hint_fill_pending;
     end else begin
       issue_op       = request_candidate;
       issue_op.entry = request_needs_entry ? table_free_entry : '0;
@@ -525,6 +562,31 @@
   // Compare with the operation ahead, which is in S2 and writes one edge after this read
   assign s0_same_set = s2_valid_q && (s0_op_q.set == s2_op_q.set);
 
+  // Match a fill against the parking buffer
+
+  logic                  park_enable;
+  logic                  park_now;
+  logic                  park_full;
+  logic [PARK_DEPTH-1:0] park_slot;
+  logic [PARK_DEPTH-1:0] park_free;
+  logic [PARK_DEPTH-1:0] park_release;
+  logic [PARK_DEPTH-1:0] park_lookup_match;
+  logic                  s0_fill;
+  logic                  s0_same_hint;
+  logic [PARK_DEPTH-1:0] s0_park_match;
+  logic [PARK_DEPTH-1:0] s1_park_match_q;
+
+  assign park_enable = policy_q[POLICY_PARK_ENABLE];
+  assign s0_fill     = !s0_op_q.is_hint && !s0_op_q.kind[1];
+
+  // Compare with the hint in S2, which the buffer shows only from the next cycle if it is parked now
+  assign s0_same_hint = (s0_op_q.core == s2_op_q.core) && (s0_op_q.tag == s2_op_q.tag) &&
+                        (s0_op_q.set == s2_op_q.set);
+
+  // Drop the slots that S2 frees or overwrites in this cycle, and add the one that it parks for this fill
+  assign park_release  = park_free | (park_now ? park_slot : '0);
+  assign s0_park_match = (park_lookup_match & ~park_release) | ((park_now && s0_same_hint) ? park_slot : '0);
+
   // Access the macros
 
   logic                    write_valid_q;
@@ -617,7 +679,8 @@
   );
 
   always_ff @(posedge s1_clk) begin
-    s1_op_q <= s0_op_q;
+    s1_op_q         <= s0_op_q;
+    s1_park_match_q <= (s0_fill && park_enable) ? s0_park_match : '0;
   end
 
   logic [ROW_BITS-1:0]             row_tag;
@@ -668,6 +731,13 @@
   logic [NUM_WAYS-1:0]             s2_requester_q;
   logic [NUM_WAYS-1:0]             s2_others_none_q;
   logic                            s2_tag_parity_q;
+  logic [PARK_DEPTH-1:0]           s2_park_match_q;
+  logic                            s2_park_clean_q;
+  logic                            s2_park_lru_valid_q;
+  logic [LRU_BITS-1:0]             s2_park_lru_q;
+  logic                            park_select_clean;
+  logic                            park_select_lru_valid;
+  logic [LRU_BITS-1:0]             park_select_lru;
 
   always_ff @(posedge clk) begin
     if (reset_q) begin
@@ -698,6 +768,10 @@
     s2_requester_q   <= row_requester;
     s2_others_none_q <= row_others_none;
     s2_tag_parity_q <= ^s1_op_q.tag;
+    s2_park_match_q     <= park_enable ? s1_park_match_q : '0;
+    s2_park_clean_q     <= park_enable && park_select_clean;
+    s2_park_lru_valid_q <= park_enable && park_select_lru_valid;
+    s2_park_lru_q       <= park_select_lru;
   end
 
   // Update one way in S2
@@ -793,6 +867,16 @@
   logic [LTAG_BITS-1:0]   snp_tag;
   logic [NUM_CORES-1:0]   snp_mask;
   logic                   hint_missed;
+  logic                   s2_fill;
+  logic                   park_apply_clean;
+  logic                   park_apply_lru;
+
+  // Apply the matched hints with a fill that is not held, and park a missing hint while its fill is pending
+  assign s2_fill          = s2_request && !s2_op_q.kind[1];
+  assign park_free        = s2_fill ? s2_park_match_q : '0;
+  assign park_apply_clean = s2_fill && s2_park_clean_q;
+  assign park_apply_lru   = s2_fill && s2_park_lru_valid_q;
+  assign park_now         = s2_hint && !hit && park_enable && s2_op_q.fill_pending;
 
   // Decide the update, the snoop and the response
   always_comb begin
@@ -888,12 +972,47 @@
           end
         end
       end else begin
-        // Drop a hint that finds no entry
-        hint_missed = 1'b1;
+        // Drop a hint that finds no entry, unless it is parked
+        hint_missed = !park_now;
       end
     end
+
+    // Apply the parked hints after the fill's own update
+    if (update && park_apply_clean) begin
+      new_presence = new_presence & ~requester_bit;
+      if (!hit || (s2_op_q.kind == OP_RD_UNIQUE) || others_none) begin
+        new_state = STATE_INVALID;
+      end
+    end
+    if (update && park_apply_lru) begin
+      new_recency = s2_park_lru_q;
+    end
   end
 
+  // Park missing hints
+
+  sf_bank_park_buffer u_park_buffer (
+    .clk              (clk),
+    .reset            (reset_q),
+    .scan_en          (scan_en),
+    .enable           (park_enable),
+    .park             (park_now),
+    .park_core        (s2_op_q.core),
+    .park_line        ({s2_op_q.tag, s2_op_q.set}),
+    .park_clean       (s2_op_q.kind == HINT_CLEAN_EVICT),
+    .park_lru         (s2_op_q.lru),
+    .park_slot        (park_slot),
+    .full             (park_full),
+    .lookup_core      (s0_op_q.core),
+    .lookup_line      ({s0_op_q.tag, s0_op_q.set}),
+    .lookup_match     (park_lookup_match),
+    .select           (s1_park_match_q),
+    .select_clean     (park_select_clean),
+    .select_lru_valid (park_select_lru_valid),
+    .select_lru       (park_select_lru),
+    .free             (park_free)
+  );
+
 
   // Return the credits this operation reserved and did not use. The release is registered to keep
   // victim choice off the credit counters.
@@ -1047,23 +1166,45 @@
   logic [3:0]             drop_sum;
   logic [BANK_EVENTS-1:0] event_q;
 
+  localparam int PARK_COUNT_BITS = $clog2(PARK_DEPTH + 1);
+
+  logic [PARK_COUNT_BITS-1:0] applied_pending_q;
+  logic [PARK_COUNT_BITS-1:0] applied_new;
+  logic                       applied_emit;
+  logic [PARK_COUNT_BITS:0]   applied_sum;
+
   // Queue drops found in the same cycle at the lane and in S2, so that each one is counted
   assign drop_new  = 2'(hint_in_reserved | (hint_in_ack && !ack_matched)) + 2'(hint_missed);
   assign drop_emit = (drop_pending_q != '0) || (drop_new != '0);
   assign drop_sum  = {1'b0, drop_pending_q} + 4'(drop_new) - 4'(drop_emit);
 
+  // Count the hints that one fill applies, one pulse a cycle. At most eight are waiting, because each
+  // one was parked first and the buffer holds eight.
+  always_comb begin
+    applied_new = '0;
+    for (int i = 0; i < PARK_DEPTH; i++) begin
+      applied_new = applied_new + PARK_COUNT_BITS'(park_free[i]);
+    end
+  end
+
+  assign applied_emit = (applied_pending_q != '0) || (applied_new != '0);
+  assign applied_sum  = {1'b0, applied_pending_q} + (PARK_COUNT_BITS+1)'(applied_new)
+                        - (PARK_COUNT_BITS+1)'(applied_emit);
+
   always_ff @(posedge clk) begin
     if (reset_q) begin
-      drop_pending_q <= '0;
-      event_q        <= '0;
+      drop_pending_q    <= '0;
+      applied_pending_q <= '0;
+      event_q           <= '0;
     end else begin
       drop_pending_q <= drop_sum[3] ? '1 : drop_sum[2:0];
+      applied_pending_q <= applied_sum[PARK_COUNT_BITS-1:0];
       event_q[EVENT_HINT_DROPPED]   <= drop_emit;
       event_q[EVENT_PARITY_ERROR]   <= s2_valid_q && bad_parity;
       event_q[EVENT_ERROR_RESPONSE] <= send_rsp && (rsp_kind == RSP_ERROR);
-      event_q[EVENT_HINT_PARKED]    <= 1'b0;
-      event_q[EVENT_PARK_REPLACED]  <= 1'b0;
-      event_q[EVENT_PARK_APPLIED]   <= 1'b0;
+      event_q[EVENT_HINT_PARKED]    <= park_now;
+      event_q[EVENT_PARK_REPLACED]  <= park_now && park_full;
+      event_q[EVENT_PARK_APPLIED]   <= applied_emit;
       event_q[EVENT_REQUEST_HELD]   <= s1_hold;
     end
   end
@@ -1097,6 +1238,7 @@
       single_issue: assert (!(issue_hint && issue_request));
       issue_on_slot: assert (!(issue_hint || issue_request) || issue_slot);
       held_slot_free: assert (!(s1_hold && held_valid_q));
+      park_applied_bounded: assert (applied_sum <= (PARK_COUNT_BITS+1)'(PARK_DEPTH));
       credits_bounded: assert (rsp_credits_q <= CREDIT_BITS'(RESULT_FIFO_DEPTH) &&
                                snp_credits_q <= CREDIT_BITS'(RESULT_FIFO_DEPTH));
     end
diff -ruN a/rtl/sf_bank_hint_queue.sv b/rtl/sf_bank_hint_queue.sv
--- a/rtl/sf_bank_hint_queue.sv
+++ b/rtl/sf_bank_hint_queue.sv
@@ -63,10 +63,10 @@
       .gated_clk   (entry_clk)
     );
 
+    // Load on every edge of the gated clock, without an enable mux. The gate also opens in reset,
+    // while no slot is valid.
     always_ff @(posedge entry_clk) begin
-      if (entry_write) begin
-        data_q <= push_data;
-      end
+      data_q <= push_data;
     end
 
     assign entry_data[e] = data_q;
diff -ruN a/rtl/sf_bank_park_buffer.sv b/rtl/sf_bank_park_buffer.sv
--- a/rtl/sf_bank_park_buffer.sv
+++ b/rtl/sf_bank_park_buffer.sv
@@ -0,0 +1,173 @@
+// Bank parking buffer
+
+module sf_bank_park_buffer
+  import sf_pkg::*;
+(
+  input  logic                          clk,
+  input  logic                          reset,
+  input  logic                          scan_en,
+  input  logic                          enable,
+
+  input  logic                          park,
+  input  logic [CORE_BITS-1:0]          park_core,
+  input  logic [LTAG_BITS+SET_BITS-1:0] park_line,
+  input  logic                          park_clean,
+  input  logic [LRU_BITS-1:0]           park_lru,
+  output logic [PARK_DEPTH-1:0]         park_slot,
+  output logic                          full,
+
+  input  logic [CORE_BITS-1:0]          lookup_core,
+  input  logic [LTAG_BITS+SET_BITS-1:0] lookup_line,
+  output logic [PARK_DEPTH-1:0]         lookup_match,
+
+  input  logic [PARK_DEPTH-1:0]         select,
+  output logic                          select_clean,
+  output logic                          select_lru_valid,
+  output logic [LRU_BITS-1:0]           select_lru,
+
+  input  logic [PARK_DEPTH-1:0]         free
+);
+
+  localparam int LINE_BITS = LTAG_BITS + SET_BITS;
+
+  localparam int PAIRS     = PARK_DEPTH * (PARK_DEPTH - 1) / 2;
+
+  // Number the pairs of slots i < j
+  function automatic int pair(input int i, input int j);
+    return i * PARK_DEPTH - i * (i + 1) / 2 + j - i - 1;
+  endfunction
+
+  logic [PARK_DEPTH-1:0] valid_q;
+  logic [PAIRS-1:0]      before_q;
+  logic [PARK_DEPTH-1:0] older [PARK_DEPTH];
+  logic [PARK_DEPTH-1:0] clean;
+  logic [LRU_BITS-1:0]   lru [PARK_DEPTH];
+  logic [PARK_DEPTH-1:0] free_slots;
+  logic [PARK_DEPTH-1:0] oldest;
+  logic [PARK_DEPTH-1:0] lru_candidates;
+  logic [PARK_DEPTH-1:0] youngest_lru;
+
+  assign full = &valid_q;
+
+  // Expand the parking order, one bit for each pair, so that older[i][j] is set when i was parked before j
+  always_comb begin
+    for (int i = 0; i < PARK_DEPTH; i++) begin
+      for (int j = 0; j < PARK_DEPTH; j++) begin
+        if (i < j) begin
+          older[i][j] = before_q[pair(i, j)];
+        end else if (i > j) begin
+          older[i][j] = ~before_q[pair(j, i)];
+        end else begin
+          older[i][j] = 1'b0;
+        end
+      end
+    end
+  end
+
+  // Find the oldest entry, which no other valid entry was parked before
+  always_comb begin
+    for (int i = 0; i < PARK_DEPTH; i++) begin
+      oldest[i] = valid_q[i];
+      for (int j = 0; j < PARK_DEPTH; j++) begin
+        if (valid_q[j] && older[j][i]) begin
+          oldest[i] = 1'b0;
+        end
+      end
+    end
+  end
+
+  // Take the lowest free slot, or the oldest entry's slot when the buffer is full
+  assign free_slots = ~valid_q;
+  assign park_slot  = full ? oldest : (free_slots & (~free_slots + 1'b1));
+
+  // Track the slots and the parking order. A new entry is younger than every other one.
+  always_ff @(posedge clk) begin
+    if (reset || !enable) begin
+      valid_q <= '0;
+    end else begin
+      valid_q <= (valid_q & ~free) | (park ? park_slot : '0);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < PARK_DEPTH; i++) begin
+      for (int j = i + 1; j < PARK_DEPTH; j++) begin
+        if (park && park_slot[j]) begin
+          before_q[pair(i, j)] <= 1'b1;
+        end else if (park && park_slot[i]) begin
+          before_q[pair(i, j)] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  // Store each entry behind its own clock gate
+  for (genvar e = 0; e < PARK_DEPTH; e++) begin : g_entry
+    logic                 entry_clk;
+    logic                 entry_write;
+    logic [CORE_BITS-1:0] core_q;
+    logic [LINE_BITS-1:0] line_q;
+    logic                 clean_q;
+    logic [LRU_BITS-1:0]  lru_q;
+
+    assign entry_write = park && park_slot[e];
+
+    sf_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (entry_write | reset),
+      .test_enable (scan_en),
+      .gated_clk   (entry_clk)
+    );
+
+    // Load on every edge of the gated clock, without an enable mux. The gate also opens in reset,
+    // while no slot is valid.
+    always_ff @(posedge entry_clk) begin
+      core_q  <= park_core;
+      line_q  <= park_line;
+      clean_q <= park_clean;
+      lru_q   <= park_lru;
+    end
+
+    // Compare with the request's core and line
+    assign lookup_match[e] = valid_q[e] && (core_q == lookup_core) && (line_q == lookup_line);
+
+    assign clean[e] = clean_q;
+    assign lru[e]   = lru_q;
+  end
+
+  // Select the youngest matched LruHint, whose position is the last one applied
+  assign lru_candidates = select & valid_q & ~clean;
+
+  always_comb begin
+    for (int i = 0; i < PARK_DEPTH; i++) begin
+      youngest_lru[i] = lru_candidates[i];
+      for (int j = 0; j < PARK_DEPTH; j++) begin
+        if (lru_candidates[j] && older[i][j]) begin
+          youngest_lru[i] = 1'b0;
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    select_lru = '0;
+    for (int i = 0; i < PARK_DEPTH; i++) begin
+      if (youngest_lru[i]) begin
+        select_lru = select_lru | lru[i];
+      end
+    end
+  end
+
+  assign select_clean     = |(select & valid_q & clean);
+  assign select_lru_valid = |lru_candidates;
+
+  // Check the slots
+  always_ff @(posedge clk) begin
+    if (!reset) begin
+      park_slot_one_hot: assert (!park || (park_slot != '0 && (park_slot & (park_slot - 1'b1)) == '0));
+      park_free_valid: assert ((free & ~valid_q) == '0);
+      park_free_alone: assert (!(park && free != '0));
+    end
+  end
+
+endmodule
diff -ruN a/rtl/sf_bank_request_queue.sv b/rtl/sf_bank_request_queue.sv
--- a/rtl/sf_bank_request_queue.sv
+++ b/rtl/sf_bank_request_queue.sv
@@ -16,6 +16,10 @@
   output logic [REQ_LANE_BITS-1:0]    head_data,
   output logic                        head_waiting,
 
+  output logic [BANK_QUEUE_DEPTH-1:0]                  slot_valid,
+  output logic [BANK_QUEUE_DEPTH*REQ_LANE_BITS-1:0]    slot_data,
+  output logic [BANK_QUEUE_DEPTH*HINT_QUEUE_DEPTH-1:0] slot_wait,
+
   input  logic [HINT_QUEUE_DEPTH-1:0] hint_issued
 );
 
@@ -48,6 +52,18 @@
 
   assign empty = (count_q == '0);
 
+  // Mark the entries between head and tail
+  always_comb begin
+    for (int e = 0; e < BANK_QUEUE_DEPTH; e++) begin
+      int offset;
+      offset = e - int'(head_q);
+      if (offset < 0) begin
+        offset = offset + BANK_QUEUE_DEPTH;
+      end
+      slot_valid[e] = offset < int'(count_q);
+    end
+  end
+
   // Store each entry behind its own clock gate
   for (genvar e = 0; e < BANK_QUEUE_DEPTH; e++) begin : g_entry
     logic                     entry_clk;
@@ -63,13 +79,15 @@
       .gated_clk   (entry_clk)
     );
 
+    // Load on every edge of the gated clock, without an enable mux. The gate also opens in reset,
+    // while no slot is valid.
     always_ff @(posedge entry_clk) begin
-      if (entry_write) begin
-        data_q <= push_data;
-      end
+      data_q <= push_data;
     end
 
     assign entry_data[e] = data_q;
+    assign slot_data[e*REQ_LANE_BITS +: REQ_LANE_BITS] = data_q;
+    assign slot_wait[e*HINT_QUEUE_DEPTH +: HINT_QUEUE_DEPTH] = entry_wait_q[e];
 
     // Drop the wait on each hint slot as that hint issues
     always_ff @(posedge clk) begin
diff -ruN a/rtl/sf_pkg.sv b/rtl/sf_pkg.sv
--- a/rtl/sf_pkg.sv
+++ b/rtl/sf_pkg.sv
@@ -17,6 +17,7 @@
   localparam int BANK_QUEUE_DEPTH   = 8;
   localparam int HINT_QUEUE_DEPTH   = 4;
   localparam int BACKINV_DEPTH      = 12;
+  localparam int PARK_DEPTH         = 8;
   localparam int REQ_INGRESS_DEPTH  = 12;
   localparam int HINT_INGRESS_DEPTH = 6;
   localparam int RESULT_FIFO_DEPTH  = 6;
@@ -78,7 +79,7 @@
   localparam int POLICY_RECENCY_VICTIM_ENABLE = 3;
 
   // Revision code in the ID register
-  localparam logic [31:0] BLOCK_ID = 32'h5F51_000A;
+  localparam logic [31:0] BLOCK_ID = 32'h5F51_000B;
 
   // Bank number of a line address
   function automatic logic [1:0] bank_of(input logic [LA_BITS-1:0] la);
