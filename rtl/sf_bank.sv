// Snoop filter bank

module sf_bank
  import sf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [1:0]                scan_in,
  output logic [1:0]                scan_out,

  input  logic                      req_valid,
  input  logic [REQ_LANE_BITS-1:0]  req_data,
  output logic                      req_credit,

  input  logic                      hint_valid,
  input  logic [HINT_LANE_BITS-1:0] hint_data,
  output logic                      hint_credit,

  output logic                      rsp_valid,
  output logic [RSP_LANE_BITS-1:0]  rsp_data,
  input  logic                      rsp_credit,

  output logic                      snp_valid,
  output logic [SNP_LANE_BITS-1:0]  snp_data,
  input  logic                      snp_credit,

  input  logic [NUM_WAYS-1:0]       cfg_way_mask,
  input  logic [3:0]                cfg_policy,

  output logic                      init_done,
  output logic [BANK_EVENTS-1:0]    event_pulse
);

  localparam int LINE_BITS    = LTAG_BITS + SET_BITS;
  localparam int SHARER_BITS  = 6;
  localparam int BYTE_COUNT_BITS = 4;
  localparam int PARTIAL_BITS = 4 * BYTE_COUNT_BITS;
  localparam int ROW_BITS     = NUM_WAYS * 32;
  localparam int RECENCY_BITS = NUM_WAYS * LRU_BITS;
  localparam int CREDIT_BITS  = $clog2(RESULT_FIFO_DEPTH + 1);
  localparam int REQ_RETURN_BITS  = $clog2(BANK_QUEUE_DEPTH + 1);
  localparam int HINT_RETURN_BITS = $clog2(HINT_QUEUE_DEPTH + 1);

  // Place the fields of a tag word: {parity, state, line tag}
  localparam int PARITY_BIT = 31;
  localparam int STATE_LSB  = 29;

  // Carry one operation down the pipeline
  typedef struct packed {
    logic                     is_hint;
    logic [1:0]               kind;
    logic [CORE_BITS-1:0]     core;
    logic [TXN_BITS-1:0]      txn;
    logic [LTAG_BITS-1:0]     tag;
    logic [SET_BITS-1:0]      set;
    logic [LRU_BITS-1:0]      lru;
    logic                     fill_pending;
    logic [BACKINV_DEPTH-1:0] entry;
  } bank_op_t;

  // Count the sharers in each byte of a presence vector
  function automatic logic [PARTIAL_BITS-1:0] count_bytes(input logic [NUM_CORES-1:0] presence);
    logic [PARTIAL_BITS-1:0] counts;
    for (int b = 0; b < 4; b++) begin
      logic [1:0] pairs [4];
      logic [2:0] nibbles [2];
      for (int i = 0; i < 4; i++) begin
        pairs[i] = {1'b0, presence[8*b + 2*i]} + {1'b0, presence[8*b + 2*i + 1]};
      end
      for (int i = 0; i < 2; i++) begin
        nibbles[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
      end
      counts[b*BYTE_COUNT_BITS +: BYTE_COUNT_BITS] = {1'b0, nibbles[0]} + {1'b0, nibbles[1]};
    end
    return counts;
  endfunction

  // Add the byte counts
  function automatic logic [SHARER_BITS-1:0] add_bytes(input logic [PARTIAL_BITS-1:0] counts);
    return SHARER_BITS'(counts[3:0]) + SHARER_BITS'(counts[7:4])
         + SHARER_BITS'(counts[11:8]) + SHARER_BITS'(counts[15:12]);
  endfunction

  // Unpack a request lane
  function automatic bank_op_t request_op(input logic [REQ_LANE_BITS-1:0] lane);
    bank_op_t op;
    op.is_hint      = 1'b0;
    op.kind         = lane[61:60];
    op.core         = lane[59:55];
    op.txn          = lane[54:37];
    op.tag          = lane[36:8];
    op.set          = lane[7:0];
    op.lru          = '0;
    op.fill_pending = 1'b0;
    op.entry        = '0;
    return op;
  endfunction

  // Unpack a hint lane
  function automatic bank_op_t hint_op(input logic [HINT_LANE_BITS-1:0] lane);
    bank_op_t op;
    op.is_hint      = 1'b1;
    op.kind         = lane[48:47];
    op.core         = lane[46:42];
    op.txn          = '0;
    op.tag          = lane[41:13];
    op.set          = lane[12:5];
    op.lru          = lane[4:1];
    op.fill_pending = lane[0];
    op.entry        = '0;
    return op;
  endfunction

  // Leave the chain ends to the scan stitching after synthesis
  assign scan_out = 2'b00;

  // Register the reset

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // Register the lanes, credits and configuration
  logic                      req_in_valid_q;
  logic [REQ_LANE_BITS-1:0]  req_in_data_q;
  logic                      hint_in_valid_q;
  logic [HINT_LANE_BITS-1:0] hint_in_data_q;
  logic                      rsp_credit_in_q;
  logic                      snp_credit_in_q;
  logic [NUM_WAYS-1:0]       way_mask_q;
  logic [3:0]                policy_q;
  logic                      req_in_clk;
  logic                      hint_in_clk;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      req_in_valid_q  <= 1'b0;
      hint_in_valid_q <= 1'b0;
      rsp_credit_in_q <= 1'b0;
      snp_credit_in_q <= 1'b0;
      way_mask_q      <= '1;
      policy_q        <= 4'b1011;
    end else begin
      req_in_valid_q  <= req_valid;
      hint_in_valid_q <= hint_valid;
      rsp_credit_in_q <= rsp_credit;
      snp_credit_in_q <= snp_credit;
      way_mask_q      <= cfg_way_mask;
      policy_q        <= cfg_policy;
    end
  end

  sf_clock_gate u_req_in_gate (
    .clk         (clk),
    .enable      (req_valid | reset_q),
    .test_enable (scan_en),
    .gated_clk   (req_in_clk)
  );

  always_ff @(posedge req_in_clk) begin
    req_in_data_q <= req_data;
  end

  sf_clock_gate u_hint_in_gate (
    .clk         (clk),
    .enable      (hint_valid | reset_q),
    .test_enable (scan_en),
    .gated_clk   (hint_in_clk)
  );

  always_ff @(posedge hint_in_clk) begin
    hint_in_data_q <= hint_data;
  end

  // Clear every set after reset and keep the slot phase

  logic                sweep_active_q;
  logic [SET_BITS-1:0] sweep_set_q;
  logic                init_done_q;
  logic                write_phase_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      sweep_active_q <= 1'b1;
      sweep_set_q    <= '0;
      init_done_q    <= 1'b0;
      write_phase_q  <= 1'b0;
    end else begin
      write_phase_q <= ~write_phase_q;
      if (sweep_active_q) begin
        sweep_set_q <= sweep_set_q + 1'b1;
        if (&sweep_set_q) begin
          sweep_active_q <= 1'b0;
          init_done_q    <= 1'b1;
        end
      end
    end
  end

  assign init_done = init_done_q;

  // Decode the hint lane

  logic [1:0]           hint_in_kind;
  logic [LINE_BITS-1:0] hint_in_line;
  logic                 hint_in_ack;
  logic                 hint_in_reserved;
  logic                 hint_in_disabled;
  logic                 hint_in_push;
  logic                 hint_in_consumed;
  logic                 ack_matched;

  assign hint_in_kind     = hint_in_data_q[48:47];
  assign hint_in_line     = hint_in_data_q[41:5];
  assign hint_in_ack      = hint_in_valid_q && (hint_in_kind == HINT_BACKINV_ACK);
  assign hint_in_reserved = hint_in_valid_q && (hint_in_kind == HINT_RESERVED);
  assign hint_in_disabled = hint_in_valid_q &&
                            (((hint_in_kind == HINT_LRU) && !policy_q[POLICY_LRU_HINT_ENABLE]) ||
                             ((hint_in_kind == HINT_CLEAN_EVICT) && !policy_q[POLICY_CLEAN_EVICT_ENABLE]));
  assign hint_in_push     = hint_in_valid_q && !hint_in_ack && !hint_in_reserved && !hint_in_disabled;
  assign hint_in_consumed = hint_in_valid_q && !hint_in_push;

  // Queue hints

  logic                                        issue_hint;
  logic                                        hint_queue_empty;
  logic [HINT_LANE_BITS-1:0]                   hint_head_data;
  logic [HINT_QUEUE_DEPTH-1:0]                 hint_head_slot;
  logic [HINT_QUEUE_DEPTH-1:0]                 hint_tail_slot;
  logic [HINT_QUEUE_DEPTH-1:0]                 hint_slot_valid;
  logic [HINT_QUEUE_DEPTH*HINT_LANE_BITS-1:0]  hint_slot_data;
  logic [HINT_QUEUE_DEPTH-1:0]                 hint_issued;

  sf_bank_hint_queue u_hint_queue (
    .clk        (clk),
    .reset      (reset_q),
    .scan_en    (scan_en),
    .push       (hint_in_push),
    .push_data  (hint_in_data_q),
    .tail_slot  (hint_tail_slot),
    .pop        (issue_hint),
    .empty      (hint_queue_empty),
    .head_data  (hint_head_data),
    .head_slot  (hint_head_slot),
    .slot_valid (hint_slot_valid),
    .slot_data  (hint_slot_data)
  );

  assign hint_issued = issue_hint ? hint_head_slot : '0;

  // Queue requests behind older hints to the same line

  logic [LINE_BITS-1:0]        req_in_line;
  logic [HINT_QUEUE_DEPTH-1:0] req_in_wait;
  logic                        req_queue_empty;
  logic [REQ_LANE_BITS-1:0]    req_head_data;
  logic                        req_head_waiting;
  logic                        req_push;
  logic                        take_queue;
  logic                        take_held;
  logic                        issue_request;

  assign req_in_line = req_in_data_q[36:0];

  // Mark queued hints to the same line, and a hint arriving in the same cycle, as older
  always_comb begin
    for (int s = 0; s < HINT_QUEUE_DEPTH; s++) begin
      req_in_wait[s] = hint_slot_valid[s] &&
                       (hint_slot_data[s*HINT_LANE_BITS + 5 +: LINE_BITS] == req_in_line);
    end
    if (hint_in_push && (hint_in_line == req_in_line)) begin
      req_in_wait = req_in_wait | hint_tail_slot;
    end
  end

  // Write every arriving request into the queue, and pop it in the same cycle when it issues at once,
  // so that the entry clock gates do not wait for the arbiter
  assign req_push = req_in_valid_q;

  sf_bank_request_queue u_request_queue (
    .clk          (clk),
    .reset        (reset_q),
    .scan_en      (scan_en),
    .push         (req_push),
    .push_data    (req_in_data_q),
    .push_wait    (req_in_wait),
    .pop          (take_queue),
    .empty        (req_queue_empty),
    .head_data    (req_head_data),
    .head_waiting (req_head_waiting),
    .hint_issued  (hint_issued)
  );

  // Count result credits

  logic                   rsp_release;
  logic                   snp_release;
  logic [CREDIT_BITS-1:0] rsp_credits_q;
  logic [CREDIT_BITS-1:0] snp_credits_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      rsp_credits_q <= '0;
      snp_credits_q <= '0;
    end else begin
      rsp_credits_q <= rsp_credits_q + CREDIT_BITS'(rsp_credit_in_q) + CREDIT_BITS'(rsp_release)
                       - CREDIT_BITS'(issue_request);
      snp_credits_q <= snp_credits_q + CREDIT_BITS'(snp_credit_in_q) + CREDIT_BITS'(snp_release)
                       - CREDIT_BITS'(issue_request);
    end
  end

  // Track back-invalidations

  logic                     table_free_any;
  logic [BACKINV_DEPTH-1:0] table_free_entry;
  logic [BACKINV_DEPTH-1:0] table_active;
  logic [BACKINV_DEPTH-1:0] table_match;
  logic [BACKINV_DEPTH-1:0] table_lookup_match;
  logic                     backinv_q;
  logic                     write_entry_valid_q;
  logic [BACKINV_DEPTH-1:0] write_entry_q;
  logic                     table_reserve;
  logic                     table_fill;
  logic [LINE_BITS-1:0]     table_fill_line;
  logic [SHARER_BITS-1:0]   table_fill_count;
  logic [LINE_BITS-1:0]     lookup_line;

  bank_op_t s1_op_q;
  bank_op_t s2_op_q;
  logic     s2_valid_q;

  assign lookup_line    = {s1_op_q.tag, s1_op_q.set};

  sf_bank_backinv_table u_backinv_table (
    .clk            (clk),
    .reset          (reset_q),
    .scan_en        (scan_en),
    .reserve        (table_reserve),
    .free_any       (table_free_any),
    .free_entry     (table_free_entry),
    .complete       (write_entry_valid_q),
    .complete_entry (write_entry_q),
    .fill           (backinv_q),
    .fill_line      (table_fill_line),
    .fill_count     (table_fill_count),
    .ack            (hint_in_ack),
    .ack_line       (hint_in_line),
    .ack_matched    (ack_matched),
    .lookup_line    (lookup_line),
    .lookup_match   (table_lookup_match),
    .active         (table_active)
  );

  // Keep one held request

  logic                     s1_valid_q;
  logic                     s1_hold;
  logic                     held_valid_q;
  bank_op_t                 held_op_q;
  logic [BACKINV_DEPTH-1:0] held_entry_q;
  logic                     held_ready;
  logic                     held_clk;

  // Hold a request whose line is still being back-invalidated
  assign s1_hold = s1_valid_q && !s1_op_q.is_hint && |table_match;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      held_valid_q <= 1'b0;
    end else if (s1_hold) begin
      held_valid_q <= 1'b1;
    end else if (take_held) begin
      held_valid_q <= 1'b0;
    end
  end

  sf_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (s1_hold | reset_q),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (s1_hold) begin
      held_op_q    <= s1_op_q;
      held_entry_q <= table_match;
    end
  end

  assign held_ready = held_valid_q && !(|(held_entry_q & table_active));

  // Issue one operation in each cycle before a read edge

  logic     issue_slot;
  bank_op_t request_candidate;
  logic     request_present;
  logic     request_waiting;
  logic     request_needs_entry;
  logic     request_ok;
  logic     hint_ok;
  logic     prefer_hint_q;
  bank_op_t issue_op;

  assign issue_slot = init_done_q && write_phase_q;

  // Pick the held request first, then the queue head, then the lane register
  always_comb begin
    if (held_valid_q) begin
      request_candidate = held_op_q;
      request_present   = held_ready;
      request_waiting   = 1'b0;
    end else if (!req_queue_empty) begin
      request_candidate = request_op(req_head_data);
      request_present   = 1'b1;
      request_waiting   = req_head_waiting;
    end else begin
      request_candidate = request_op(req_in_data_q);
      request_present   = req_in_valid_q;
      request_waiting   = |req_in_wait;
    end
  end

  assign request_needs_entry = (request_candidate.kind == OP_RD_SHARED) ||
                               (request_candidate.kind == OP_RD_UNIQUE);

  // A request in S1 that is about to be held blocks every request behind it
  assign request_ok = issue_slot && request_present && !request_waiting &&
                      (rsp_credits_q != '0) && (snp_credits_q != '0) &&
                      (table_free_any || !request_needs_entry) && !s1_hold;
  assign hint_ok    = issue_slot && !hint_queue_empty;

  // Alternate between hints and requests when both are ready
  assign issue_hint    = hint_ok && (!request_ok || prefer_hint_q);
  assign issue_request = request_ok && !issue_hint;
  assign take_held     = issue_request && held_valid_q;
  assign take_queue    = issue_request && !held_valid_q;
  assign table_reserve = issue_request && request_needs_entry;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      prefer_hint_q <= 1'b0;
    end else if (issue_request) begin
      prefer_hint_q <= 1'b1;
    end else if (issue_hint) begin
      prefer_hint_q <= 1'b0;
    end
  end

  always_comb begin
    if (issue_hint) begin
      issue_op = hint_op(hint_head_data);
    end else begin
      issue_op       = request_candidate;
      issue_op.entry = request_needs_entry ? table_free_entry : '0;
    end
  end

  // Return lane credits

  logic [REQ_RETURN_BITS-1:0]  req_return_q;
  logic [HINT_RETURN_BITS-1:0] hint_return_q;
  logic                        req_credit_q;
  logic                        hint_credit_q;
  logic                        req_send;
  logic                        hint_send;

  // Hold the initial credits until the sweep is done
  assign req_send  = init_done_q && (req_return_q != '0);
  assign hint_send = init_done_q && (hint_return_q != '0);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      req_return_q  <= REQ_RETURN_BITS'(BANK_QUEUE_DEPTH);
      hint_return_q <= HINT_RETURN_BITS'(HINT_QUEUE_DEPTH);
      req_credit_q  <= 1'b0;
      hint_credit_q <= 1'b0;
    end else begin
      req_return_q  <= req_return_q + REQ_RETURN_BITS'(take_queue)
                       - REQ_RETURN_BITS'(req_send);
      hint_return_q <= hint_return_q + HINT_RETURN_BITS'(issue_hint) + HINT_RETURN_BITS'(hint_in_consumed)
                       - HINT_RETURN_BITS'(hint_send);
      req_credit_q  <= req_send;
      hint_credit_q <= hint_send;
    end
  end

  assign req_credit  = req_credit_q;
  assign hint_credit = hint_credit_q;

  // Drive the set address in S0

  logic     s0_valid_q;
  bank_op_t s0_op_q;
  logic     s0_clk;
  logic     issue_any;
  logic     s0_same_set;
  logic     s1_bypass_q;

  assign issue_any = hint_ok || request_ok;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      s0_valid_q <= 1'b0;
    end else begin
      s0_valid_q <= issue_any;
    end
  end

  sf_clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (issue_any | reset_q),
    .test_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_op_q <= issue_op;
  end

  // Compare with the operation ahead, which is in S2 and writes one edge after this read
  assign s0_same_set = s2_valid_q && (s0_op_q.set == s2_op_q.set);

  // Access the macros

  logic                    write_valid_q;
  logic [SET_BITS-1:0]     write_set_q;
  logic [ROW_BITS-1:0]     write_tag;
  logic [ROW_BITS-1:0]     write_presence;
  logic [RECENCY_BITS-1:0] write_recency;

  logic                    macro_enable;
  logic                    macro_write;
  logic [SET_BITS-1:0]     macro_addr;
  logic [ROW_BITS-1:0]     read_tag;
  logic [ROW_BITS-1:0]     read_presence;
  logic [RECENCY_BITS-1:0] read_recency;

  // Read on edges after S0, write on edges after S3, every edge during the sweep
  assign macro_enable = sweep_active_q || (write_phase_q ? write_valid_q : s0_valid_q);
  assign macro_write  = sweep_active_q || write_phase_q;
  assign macro_addr   = sweep_active_q ? sweep_set_q : (write_phase_q ? write_set_q : s0_op_q.set);

  sf_sram_256x128 u_tag_low (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (macro_enable),
    .write   (macro_write),
    .addr    (macro_addr),
    .wdata   (write_tag[127:0]),
    .rdata   (read_tag[127:0])
  );

  sf_sram_256x128 u_tag_high (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (macro_enable),
    .write   (macro_write),
    .addr    (macro_addr),
    .wdata   (write_tag[255:128]),
    .rdata   (read_tag[255:128])
  );

  sf_sram_256x128 u_presence_low (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (macro_enable),
    .write   (macro_write),
    .addr    (macro_addr),
    .wdata   (write_presence[127:0]),
    .rdata   (read_presence[127:0])
  );

  sf_sram_256x128 u_presence_high (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (macro_enable),
    .write   (macro_write),
    .addr    (macro_addr),
    .wdata   (write_presence[255:128]),
    .rdata   (read_presence[255:128])
  );

  sf_sram_256x32 u_recency (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (macro_enable),
    .write   (macro_write),
    .addr    (macro_addr),
    .wdata   (write_recency),
    .rdata   (read_recency)
  );

  // Bypass and match in S1

  logic s1_clk;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      s1_valid_q  <= 1'b0;
      s1_bypass_q <= 1'b0;
    end else begin
      s1_valid_q  <= s0_valid_q;
      s1_bypass_q <= s0_valid_q && s0_same_set;
    end
  end

  sf_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s0_valid_q | reset_q),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_op_q <= s0_op_q;
  end

  logic [ROW_BITS-1:0]             row_tag;
  logic [ROW_BITS-1:0]             row_presence;
  logic [RECENCY_BITS-1:0]         row_recency;
  logic [NUM_WAYS-1:0]             row_parity_ok;
  logic [NUM_WAYS-1:0]             row_way_valid;
  logic [NUM_WAYS-1:0]             row_match;
  logic [NUM_WAYS*PARTIAL_BITS-1:0] row_byte_counts;
  logic [NUM_WAYS-1:0]             row_requester;
  logic [NUM_WAYS-1:0]             row_others_none;
  logic [NUM_CORES-1:0]            s1_requester_bit;

  assign s1_requester_bit = NUM_CORES'(1) << s1_op_q.core;

  // Replace the whole row with the one the operation ahead is about to write
  assign row_tag      = s1_bypass_q ? write_tag      : read_tag;
  assign row_presence = s1_bypass_q ? write_presence : read_presence;
  assign row_recency  = s1_bypass_q ? write_recency  : read_recency;

  // Check parity, match tags and count sharers by byte
  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      logic [31:0] word;
      logic [1:0]  state;
      word             = row_tag[32*w +: 32];
      state            = word[STATE_LSB +: 2];
      row_parity_ok[w] = ~^word;
      row_way_valid[w] = row_parity_ok[w] && ((state == STATE_SHARED) || (state == STATE_EXCLUSIVE));
      row_match[w]     = row_way_valid[w] && (word[LTAG_BITS-1:0] == s1_op_q.tag);
      row_byte_counts[w*PARTIAL_BITS +: PARTIAL_BITS] = count_bytes(row_presence[32*w +: 32]);
      row_requester[w]   = |(row_presence[32*w +: 32] & s1_requester_bit);
      row_others_none[w] = ~|(row_presence[32*w +: 32] & ~s1_requester_bit);
    end
  end

  // Register the S1 results

  logic                            s2_clk;
  logic                            s2_hold_q;
  logic [ROW_BITS-1:0]             s2_tag_q;
  logic [ROW_BITS-1:0]             s2_presence_q;
  logic [RECENCY_BITS-1:0]         s2_recency_q;
  logic [NUM_WAYS-1:0]             s2_parity_ok_q;
  logic [NUM_WAYS-1:0]             s2_way_valid_q;
  logic [NUM_WAYS-1:0]             s2_match_q;
  logic [NUM_WAYS*PARTIAL_BITS-1:0] s2_byte_counts_q;
  logic [NUM_WAYS-1:0]             s2_requester_q;
  logic [NUM_WAYS-1:0]             s2_others_none_q;
  logic                            s2_tag_parity_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      s2_valid_q <= 1'b0;
      s2_hold_q  <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
      s2_hold_q  <= s1_hold;
    end
  end

  sf_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid_q | reset_q),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_op_q         <= s1_op_q;
    s2_tag_q        <= row_tag;
    s2_presence_q   <= row_presence;
    s2_recency_q    <= row_recency;
    s2_parity_ok_q  <= row_parity_ok;
    s2_way_valid_q  <= row_way_valid;
    s2_match_q      <= row_match;
    s2_byte_counts_q <= row_byte_counts;
    s2_requester_q   <= row_requester;
    s2_others_none_q <= row_others_none;
    s2_tag_parity_q <= ^s1_op_q.tag;
  end

  // Update one way in S2

  logic                   s2_request;
  logic                   s2_hint;
  logic [NUM_CORES-1:0]   requester_bit;
  logic                   hit;
  logic                   bad_parity;
  logic [31:0]            hit_word;
  logic [NUM_CORES-1:0]   hit_presence;
  logic [SHARER_BITS-1:0] hit_sharers;
  logic [LRU_BITS-1:0]    hit_recency;
  logic [1:0]             hit_state;
  logic [NUM_CORES-1:0]   others;
  logic                   others_none;
  logic [SHARER_BITS-1:0] others_count;
  logic [NUM_WAYS-1:0]    victim;
  logic                   victim_found;
  logic                   victim_valid;
  logic [NUM_WAYS-1:0]    way_shared;

  logic [NUM_WAYS*SHARER_BITS-1:0] s2_sharers;

  // Treat a valid way without sharers as free
  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      way_shared[w] = s2_way_valid_q[w] && (s2_byte_counts_q[w*PARTIAL_BITS +: PARTIAL_BITS] != '0);
    end
  end

  // Finish the sharer counts that S1 left as byte counts
  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      s2_sharers[w*SHARER_BITS +: SHARER_BITS] = add_bytes(s2_byte_counts_q[w*PARTIAL_BITS +: PARTIAL_BITS]);
    end
  end

  assign s2_request    = s2_valid_q && !s2_op_q.is_hint && !s2_hold_q;
  assign s2_hint       = s2_valid_q && s2_op_q.is_hint;
  assign requester_bit = NUM_CORES'(1) << s2_op_q.core;
  assign hit           = |s2_match_q;
  assign bad_parity    = ~&s2_parity_ok_q;

  // Select the hit way
  always_comb begin
    hit_word     = '0;
    hit_presence = '0;
    hit_sharers  = '0;
    hit_recency  = '0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (s2_match_q[w]) begin
        hit_word     = hit_word     | s2_tag_q[32*w +: 32];
        hit_presence = hit_presence | s2_presence_q[32*w +: 32];
        hit_sharers  = hit_sharers  | s2_sharers[w*SHARER_BITS +: SHARER_BITS];
        hit_recency  = hit_recency  | s2_recency_q[w*LRU_BITS +: LRU_BITS];
      end
    end
  end

  assign hit_state    = hit_word[STATE_LSB +: 2];
  assign others       = hit_presence & ~requester_bit;
  assign others_none  = |(s2_match_q & s2_others_none_q);
  assign others_count = hit_sharers - SHARER_BITS'(|(s2_match_q & s2_requester_q));

  sf_bank_victim u_victim (
    .eligible       (way_mask_q),
    .occupied       (way_shared),
    .recency        (s2_recency_q),
    .sharers        (s2_sharers),
    .recency_enable (policy_q[POLICY_RECENCY_VICTIM_ENABLE]),
    .victim         (victim),
    .found          (victim_found)
  );

  // Decide on the back-invalidation from per-way bits, not from the selected vector. A free way wins
  // over every occupied one, so the victim needs a snoop exactly when no enabled way is free.
  assign victim_valid = ~|(way_mask_q & ~way_shared);

  logic                   update;
  logic [NUM_WAYS-1:0]    target;
  logic [LTAG_BITS-1:0]   new_tag;
  logic                   new_tag_parity;
  logic [1:0]             new_state;
  logic [NUM_CORES-1:0]   new_presence;
  logic [LRU_BITS-1:0]    new_recency;
  logic                   send_rsp;
  logic [1:0]             rsp_kind;
  logic [SHARER_BITS-1:0] rsp_count;
  logic                   rsp_victim;
  logic                   send_snp;
  logic [1:0]             snp_kind;
  logic [LTAG_BITS-1:0]   snp_tag;
  logic [NUM_CORES-1:0]   snp_mask;
  logic                   hint_missed;

  // Decide the update, the snoop and the response
  always_comb begin
    update         = 1'b0;
    target         = s2_match_q;
    new_tag        = hit_word[LTAG_BITS-1:0];
    new_tag_parity = ^hit_word[PARITY_BIT:STATE_LSB];
    new_state      = hit_state;
    new_presence   = hit_presence;
    new_recency    = hit_recency;
    send_rsp       = 1'b0;
    rsp_kind       = RSP_GRANT_SHARED;
    rsp_count      = '0;
    rsp_victim     = 1'b0;
    send_snp       = 1'b0;
    snp_kind       = SNP_SHARED;
    snp_tag        = s2_op_q.tag;
    snp_mask       = others;
    table_fill     = 1'b0;
    hint_missed    = 1'b0;

    if (s2_request) begin
      send_rsp = 1'b1;
      if (s2_op_q.kind == OP_RESERVED) begin
        rsp_kind = RSP_ERROR;
      end else if (hit) begin
        update      = 1'b1;
        new_recency = '0;
        case (s2_op_q.kind)
          OP_RD_SHARED: begin
            new_presence = hit_presence | requester_bit;
            if ((hit_state == STATE_EXCLUSIVE) && !others_none) begin
              send_snp  = 1'b1;
              snp_kind  = SNP_SHARED;
              rsp_count = others_count;
              new_state = STATE_SHARED;
              rsp_kind  = RSP_GRANT_SHARED;
            end else if (hit_state == STATE_EXCLUSIVE) begin
              rsp_kind  = RSP_GRANT_EXCLUSIVE;
            end else begin
              rsp_kind  = RSP_GRANT_SHARED;
            end
          end
          OP_RD_UNIQUE: begin
            new_presence = requester_bit;
            new_state    = STATE_EXCLUSIVE;
            rsp_kind     = RSP_GRANT_EXCLUSIVE;
            if (!others_none) begin
              send_snp  = 1'b1;
              snp_kind  = SNP_INVALIDATE;
              rsp_count = others_count;
            end
          end
          default: begin
            new_presence = others;
            rsp_kind     = RSP_EVICT_ACK;
            if (others_none) begin
              new_state = STATE_INVALID;
            end
          end
        endcase
      end else if (bad_parity) begin
        rsp_kind = RSP_ERROR;
      end else if (s2_op_q.kind == OP_EVICT) begin
        rsp_kind = RSP_EVICT_ACK;
      end else if (!victim_found) begin
        rsp_kind = RSP_ERROR;
      end else begin
        update         = 1'b1;
        target         = victim;
        new_tag        = s2_op_q.tag;
        new_tag_parity = s2_tag_parity_q;
        new_state      = STATE_EXCLUSIVE;
        new_presence   = requester_bit;
        new_recency    = '0;
        rsp_kind       = RSP_GRANT_EXCLUSIVE;
        if (victim_valid) begin
          send_snp   = 1'b1;
          snp_kind   = SNP_BACKINV;
          table_fill = 1'b1;
          rsp_victim = 1'b1;
        end
      end
    end else if (s2_hint) begin
      if (hit) begin
        update = 1'b1;
        if (s2_op_q.kind == HINT_LRU) begin
          new_recency = s2_op_q.lru;
        end else begin
          new_presence = others;
          if (others_none) begin
            new_state = STATE_INVALID;
          end
        end
      end else begin
        // Drop a hint that finds no entry
        hint_missed = 1'b1;
      end
    end
  end


  // Return the credits this operation reserved and did not use. The release is registered to keep
  // victim choice off the credit counters.
  logic snp_release_q;
  logic rsp_release_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      snp_release_q <= 1'b0;
      rsp_release_q <= 1'b0;
    end else begin
      snp_release_q <= s2_valid_q && !s2_op_q.is_hint && !send_snp;
      rsp_release_q <= s2_valid_q && !s2_op_q.is_hint && s2_hold_q;
    end
  end

  assign snp_release = snp_release_q;
  assign rsp_release = rsp_release_q;

  // Register the write row and the messages

  logic                     write_clk;
  logic                     snoop_clk;
  logic [ROW_BITS-1:0]      write_row_tag_q;
  logic [ROW_BITS-1:0]      write_row_presence_q;
  logic [RECENCY_BITS-1:0]  write_row_recency_q;
  logic [NUM_WAYS-1:0]      write_way_q;
  logic [NUM_WAYS*SHARER_BITS-1:0] write_sharers_q;
  logic [31:0]              write_way_tag_q;
  logic [NUM_CORES-1:0]     write_way_presence_q;
  logic [LRU_BITS-1:0]      write_way_recency_q;
  logic                     rsp_valid_q;
  logic [RSP_LANE_BITS-1:0] rsp_data_q;
  logic                     snp_valid_q;
  logic [SNP_LANE_BITS-1:0] snp_data_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_valid_q       <= 1'b0;
      rsp_valid_q         <= 1'b0;
      snp_valid_q         <= 1'b0;
      backinv_q           <= 1'b0;
      write_entry_valid_q <= 1'b0;
    end else begin
      write_valid_q       <= update;
      rsp_valid_q         <= send_rsp;
      snp_valid_q         <= (send_snp && !table_fill) || backinv_q;
      backinv_q           <= table_fill;
      write_entry_valid_q <= s2_valid_q && !s2_op_q.is_hint && |s2_op_q.entry;
    end
  end

  sf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (s2_valid_q | reset_q),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Register the row as read and the one way that changes
  always_ff @(posedge write_clk) begin
    if (reset_q) begin
      write_set_q          <= '0;
      write_row_tag_q      <= '0;
      write_row_presence_q <= '0;
      write_row_recency_q  <= '0;
      write_way_q          <= '0;
      rsp_data_q           <= '0;
    end else begin
      write_set_q          <= s2_op_q.set;
      write_row_tag_q      <= s2_tag_q;
      write_row_presence_q <= s2_presence_q;
      write_row_recency_q  <= s2_recency_q;
      write_way_q          <= update ? target : '0;
      write_way_tag_q      <= {new_tag_parity, new_state, new_tag};
      write_way_presence_q <= new_presence;
      write_way_recency_q  <= new_recency;
      write_entry_q        <= s2_op_q.entry;
      write_sharers_q      <= s2_sharers;
      rsp_data_q           <= {rsp_kind, s2_op_q.core, s2_op_q.txn, rsp_count, rsp_victim};
    end
  end

  // Back-invalidate the victim in S3
  logic [LTAG_BITS-1:0] victim_tag;
  logic [NUM_CORES-1:0] victim_presence;

  always_comb begin
    victim_tag       = '0;
    victim_presence  = '0;
    table_fill_count = '0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (write_way_q[w]) begin
        victim_tag       = victim_tag       | write_row_tag_q[32*w +: LTAG_BITS];
        victim_presence  = victim_presence  | write_row_presence_q[32*w +: 32];
        table_fill_count = table_fill_count | write_sharers_q[w*SHARER_BITS +: SHARER_BITS];
      end
    end
  end

  assign table_fill_line = {victim_tag, write_set_q};

  // Show the victim to the lookup of the operation behind before it reaches the table
  assign table_match = table_lookup_match |
                       ((backinv_q && (table_fill_line == lookup_line)) ? write_entry_q : '0);

  sf_clock_gate u_snoop_gate (
    .clk         (clk),
    .enable      (s2_valid_q | backinv_q | reset_q),
    .test_enable (scan_en),
    .gated_clk   (snoop_clk)
  );

  // Send sharing snoops from S2, and complete a back-invalidation with the victim line and mask from S3
  always_ff @(posedge snoop_clk) begin
    if (reset_q) begin
      snp_data_q <= '0;
    end else if (backinv_q) begin
      snp_data_q[91:63] <= victim_tag;
      snp_data_q[54:23] <= victim_presence;
    end else begin
      snp_data_q <= {snp_kind, snp_tag, s2_op_q.set, snp_mask, s2_op_q.core, s2_op_q.txn};
    end
  end

  // Merge the changed way into the row in S3, so that victim choice ends at a register. The sweep
  // writes this row while it is still zero from reset.
  always_comb begin
    write_tag      = write_row_tag_q;
    write_presence = write_row_presence_q;
    write_recency  = write_row_recency_q;
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (write_way_q[w]) begin
        write_tag[32*w +: 32]                 = {^write_way_tag_q[PARITY_BIT:STATE_LSB], write_way_tag_q[30:0]};
        write_presence[32*w +: 32]            = write_way_presence_q;
        write_recency[w*LRU_BITS +: LRU_BITS] = write_way_recency_q;
      end
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_data  = rsp_data_q;
  assign snp_valid = snp_valid_q;
  assign snp_data  = snp_data_q;

  // Send event pulses

  logic [2:0]             drop_pending_q;
  logic [1:0]             drop_new;
  logic                   drop_emit;
  logic [3:0]             drop_sum;
  logic [BANK_EVENTS-1:0] event_q;

  // Queue drops found in the same cycle at the lane and in S2, so that each one is counted
  assign drop_new  = 2'(hint_in_reserved | (hint_in_ack && !ack_matched)) + 2'(hint_missed);
  assign drop_emit = (drop_pending_q != '0) || (drop_new != '0);
  assign drop_sum  = {1'b0, drop_pending_q} + 4'(drop_new) - 4'(drop_emit);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      drop_pending_q <= '0;
      event_q        <= '0;
    end else begin
      drop_pending_q <= drop_sum[3] ? '1 : drop_sum[2:0];
      event_q[EVENT_HINT_DROPPED]   <= drop_emit;
      event_q[EVENT_PARITY_ERROR]   <= s2_valid_q && bad_parity;
      event_q[EVENT_ERROR_RESPONSE] <= send_rsp && (rsp_kind == RSP_ERROR);
      event_q[EVENT_HINT_PARKED]    <= 1'b0;
      event_q[EVENT_PARK_REPLACED]  <= 1'b0;
      event_q[EVENT_PARK_APPLIED]   <= 1'b0;
      event_q[EVENT_REQUEST_HELD]   <= s1_hold;
    end
  end

  assign event_pulse = event_q;

  // Check the pipeline

  logic [NUM_WAYS-1:0] duplicate_tag;

  always_comb begin
    duplicate_tag = '0;
    for (int i = 0; i < NUM_WAYS; i++) begin
      for (int j = i + 1; j < NUM_WAYS; j++) begin
        if (s2_way_valid_q[i] && s2_way_valid_q[j] &&
            (s2_tag_q[32*i +: LTAG_BITS] == s2_tag_q[32*j +: LTAG_BITS])) begin
          duplicate_tag[i] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      if (s2_valid_q) begin
        no_duplicate_tag: assert (duplicate_tag == '0);
        victim_one_hot: assert (!victim_found || ((victim & (victim - 1'b1)) == '0 && (victim & way_mask_q) != '0));
      end
      snoop_mask_nonzero: assert (!snp_valid_q || snp_data_q[54:23] != '0);
      snoop_stages_apart: assert (!(backinv_q && s2_valid_q));
      single_issue: assert (!(issue_hint && issue_request));
      issue_on_slot: assert (!(issue_hint || issue_request) || issue_slot);
      held_slot_free: assert (!(s1_hold && held_valid_q));
      credits_bounded: assert (rsp_credits_q <= CREDIT_BITS'(RESULT_FIFO_DEPTH) &&
                               snp_credits_q <= CREDIT_BITS'(RESULT_FIFO_DEPTH));
    end
  end

endmodule
