// Snoop filter slice testbench

`timescale 1ns/1ps

// Test plan
//
// | case | run | checked |
// |---|---|---|
// | every request answered once, right core and tag | all | scoreboard, drain at the end of each run |
// | presence: holders snooped on RdUnique and on a RdShared that downgrades an owner | all | bank-order checker |
// | snoop mask never empty, never a core that cannot hold the line | all | bank-order checker |
// | credit conservation on the four links | all | partner models, drain check |
// | pass-through equals pt_in two cycles earlier, through every reset | all | pass-through checker |
// | throughput, spread addresses (R4) | workload | FIGURE req_per_kcycle, hint_per_kcycle |
// | throughput, random addresses (R4) | random | FIGURE req_per_kcycle_random |
// | latency at both read-slot phases in every bank (R13) | latency | FIGURE latency_cycles, pt_latency_cycles |
// | R2 hint path stalled, per-core order kept | stress, random | presence checker |
// | R3 back-to-back fill, hint and request in one set | directed | exact model |
// | R4 burst of fourteen requests to one bank | directed | other banks answered within 16 cycles |
// | R5 ten misses with victims, forty hits without snoops | directed | one operation every two cycles |
// | R6 rst_n at each cycle offset of traffic | resets | credits and answers after each reset |
// | R7 no response without a request | all | scoreboard |
// | R8 way mask of zero refused, masked ways still hit | directed, csr | exact model, MASK_REFUSED |
// | R9 last sharer leaves, then a miss | directed | exact model (no victim) |
// | R10 victim snoop address in every bank | directed | exact model, bank-order checker |
// | R12 rst_n alone while pt_in toggles | resets | pass-through checker |
// | second review 1, read held behind a back-invalidation | directed, stress | answer after the last BackInvAck |
// | second review 2, CleanEvict and re-read in one cycle, hint credits gone | directed | exact model, same-cycle check |
// | second review 4, address and data later than csr_req | every register access | register values |
// | resets alone, together, at minimum length, in each cycle of a transfer | resets | no credit or ack in reset |
// | register map, write-clear counters | csr | register values |
// | flit without a credit, request link, hint link, both in one cycle | csr | FE_OVERFLOW, no answer, core still snooped |
// | flit without a credit in a cycle of a credit pulse, next flit with that credit, hint and request links | credits | exact model, FE_OVERFLOW, legal request answered |
// | each bank's snoops and responses leave in the order produced (rule 5) | all | output-order checker |
// | answer for a line left behind its BackInvalidate | all | output-order checker, acks still due |
// | model: BackInvalidate behind the grant of its line, links stopped in turn | directed | output-order checker |
// | model: second request right behind one held on a back-invalidation | directed | both answered, one hold |
// | model: CleanEvict marked fill_pending, request waits in the front end | directed | dropped, RdUnique snoops the core |
// | rule 4 at every request and hint queue slot pair | directed | exact model |
// | BACKINV_DEPTH back-invalidations in flight per bank, freed one at a time, one more fill waits, an Evict of each victim held to its last ack | directed | answer times, request_held, hint_dropped |
// | every request evicts, BackInvAck round trip d (+backinv_delay, 34), one request a cycle | backinv_rate | every 1,000 cycles accept 1,000 |
// | snoop link stopped with more snoops than the result buffer holds | directed | exact model, order checker |
// | one hint kind enabled at a time | directed | exact model, hint_dropped |
// | twelve CleanEvicts of one line in a burst, hint buffer full | directed | exact model |
// | read between two CleanEvicts, the second marked fill_pending, every buffer slot | directed | exact model, send-time guard |
// | third request in slot 4 behind heads in slots 5 and 7, CleanEvict one cycle later | directed | dropped, RdUnique snoops the core, send-time guard |
// | both resets with test_mode high | resets | credits, register defaults |
// | scan shift on an idle slice, then both resets | csr | register defaults, a request answered |
// | way mask writes of zero and policy writes in mid-traffic | csr, stress | MASK_REFUSED, bank-order checker |
//
// BackInvAck answers leave the partner in a queue of their own and are not ordered behind the core's
// requests. Ordering them behind requests deadlocks: the requests held for that ack fill the slice, so the
// request link, and with it the ack, never moves.
//
// Not run here. R1 and second review case 3 belong to revision B. A tag parity error (second review
// case 5) cannot be made from the pins in RTL simulation, so the parity counter is only checked to
// stay at zero.

module sf_slice_tb;

  import sf_pkg::*;
  import sf_ref_model::*;

  // Bench sizes
  localparam int SNP_BUFFER      = 16;
  localparam int RSP_BUFFER      = 16;
  localparam int PARTNER_DELAY   = 8;
  localparam int SWEEP_CYCLES    = 256;
  localparam int SNOOP_WAIT      = 2000;
  localparam int REQUEST_TIMEOUT = 6000;
  localparam int MAX_ERRORS      = 20;

  // Clocks and resets
  logic clk = 1'b0;
  logic clk_csr = 1'b0;
  logic rst_n = 1'b0;
  logic rst_csr_n = 1'b0;
  real period_ns = 0.909;

  // Mesh links
  logic        mesh_req_valid = 1'b0;
  logic [71:0] mesh_req_flit = '0;
  logic        mesh_req_credit;
  logic        mesh_hint_valid = 1'b0;
  logic [55:0] mesh_hint_flit = '0;
  logic        mesh_hint_credit;
  logic        mesh_snp_valid;
  logic [95:0] mesh_snp_flit;
  logic        mesh_snp_credit = 1'b0;
  logic        mesh_rsp_valid;
  logic [31:0] mesh_rsp_flit;
  logic        mesh_rsp_credit = 1'b0;

  // Pass-through and register port
  logic [575:0] pt_in = '0;
  logic [575:0] pt_out;
  logic        csr_req = 1'b0;
  logic        csr_write = 1'b0;
  logic [11:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;

  // Test pins
  logic        scan_en = 1'b0;
  bit          scan_session = 1'b0;
  longint      scan_end_cycle = -8;
  logic        test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  sf_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .clk_csr          (clk_csr),
    .rst_csr_n        (rst_csr_n),
    .mesh_req_valid   (mesh_req_valid),
    .mesh_req_flit    (mesh_req_flit),
    .mesh_req_credit  (mesh_req_credit),
    .mesh_hint_valid  (mesh_hint_valid),
    .mesh_hint_flit   (mesh_hint_flit),
    .mesh_hint_credit (mesh_hint_credit),
    .mesh_snp_valid   (mesh_snp_valid),
    .mesh_snp_flit    (mesh_snp_flit),
    .mesh_snp_credit  (mesh_snp_credit),
    .mesh_rsp_valid   (mesh_rsp_valid),
    .mesh_rsp_flit    (mesh_rsp_flit),
    .mesh_rsp_credit  (mesh_rsp_credit),
    .pt_in            (pt_in),
    .pt_out           (pt_out),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ------------------------------------------------------------------
  // Common state

  typedef struct packed {
    logic        is_hint;
    logic [1:0]  kind;
    logic [4:0]  core;
    logic [17:0] tag;
    logic [38:0] la;
    logic [3:0]  lru;
    logic [31:0] record;
    logic        exact;
    logic [31:0] seq;
  } message_t;

  typedef struct packed {
    logic [1:0]  op;
    logic [38:0] la;
    logic        exact;
    logic        no_hold;
    logic [63:0] sent;
  } request_t;

  typedef struct packed {
    logic [22:0] key;
    request_t    request;
    logic [1:0]  kind;
    logic [5:0]  count;
    logic        victim;
    logic [63:0] arrived;
  } answer_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [38:0] la;
    logic [31:0] mask;
    logic [63:0] arrived;
  } snoop_t;

  typedef struct packed {
    logic [38:0] la;
    logic [31:0] waiting;
    logic [63:0] last_ack;
  } backinv_t;

  typedef struct packed {
    logic [31:0] holders;
    logic [31:0] possible;
    logic        owner_valid;
    logic [4:0]  owner;
  } line_t;

  typedef struct packed {
    logic [22:0] key;
    outcome_t    outcome;
  } prediction_t;

  // One response at the pins, with the time its announced snoop left
  typedef struct packed {
    logic [22:0] key;
    logic        announced;
    logic        reported;
    logic [63:0] response_cycle;
    logic [63:0] snoop_cycle;
  } departure_t;

  typedef struct packed {
    logic [63:0] due;
    logic [4:0]  core;
    logic [38:0] la;
    logic [31:0] record;
  } pending_ack_t;

  string test_name;
  int    seed = 1;
  int    errors = 0;
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;
  longint cycle = 0;
  longint csr_cycle = 0;
  bit    bench_done = 1'b0;

  // Partner state
  bit     partner_active = 1'b0;
  longint release_cycle = 0;
  longint assert_cycle = 0;
  int     reset_low_cycles = 0;
  int     partner_delay = PARTNER_DELAY;
  int     req_returned = 0;
  int     req_sent = 0;
  int     hint_returned = 0;
  int     hint_sent = 0;
  longint first_credit_cycle = -1;
  int     snp_given = 0;
  int     snp_received = 0;
  int     rsp_given = 0;
  int     rsp_received = 0;
  int     snp_initial_left = 0;
  int     rsp_initial_left = 0;
  int     snp_return_due [256];
  int     rsp_return_due [256];
  int     snp_return_backlog = 0;
  int     rsp_return_backlog = 0;
  int     snp_buffer = SNP_BUFFER;
  int     rsp_buffer = RSP_BUFFER;
  bit     hold_snp_credits = 1'b0;
  bit     hold_rsp_credits = 1'b0;
  int     credit_delay_max = 1;
  int     req_idle_percent = 0;
  int     hint_idle_percent = 0;
  bit     schedule_oldest = 1'b1;

  // Traffic state
  message_t     core_queue [32][$];
  logic [17:0]  next_tag [32];
  int           sequence_number = 0;
  int           queued_requests = 0;
  int           queued_hints = 0;
  request_t     outstanding [int];
  int           pending_line [longint];
  int           fill_key [longint];
  answer_t      bank_answers [4][$];
  int           answered [int];
  snoop_t       snoops [int];
  backinv_t     backinv [int];
  int           backinv_latest [longint];
  line_t        lines [longint];
  int           possible_lines [int];
  bit           mask_changed [4];
  pending_ack_t pending_acks [$];
  message_t     ack_queue [$];
  departure_t   departures [4][$];
  longint       early_snoop [int];
  int           backinv_at_pins [longint];
  prediction_t  predictions [4][$];
  int           ack_delay_min = 1;
  int           ack_delay_max = 4;
  int           slow_ack_core = -1;
  int           slow_ack_delay = 0;

  // Counts and shadow registers
  int         req_window = 0;
  int         hint_window = 0;
  bit         window_open = 1'b0;
  int         expected_count [4][7];
  int         errors_seen [4];
  logic [3:0] policy = 4'hB;
  logic [7:0] way_mask [4];
  bit         exact_mode = 1'b0;
  longint     last_req_cycle [int];
  longint     last_hint_cycle [int];
  bit         record_latency = 1'b0;
  longint     sent_cycle [int];
  longint     first_output [int];
  longint     response_at [int];
  bit         hint_credit_ran_out = 1'b0;

  // Flits sent without a credit, each in a cycle in which the partner holds none on its link
  message_t   overflow_requests [$];
  message_t   overflow_hints [$];
  bit         overflow_together = 1'b0;

  // A credit pulse that the slice drives in cycle n is taken at the edge that ends cycle n, so the partner
  // holds it from cycle n+1: each pulse seen in a cycle is added to the credits in hand in the next one
  bit         req_credit_taken = 1'b0;
  bit         hint_credit_taken = 1'b0;

  // Credit edge (test credits): a flit sent without a credit in a cycle in which the slice drives a credit
  // pulse, then the next flit of edge_core in the following cycle with the credit of that pulse. The queued
  // messages of edge_core wait for that cycle.
  message_t   edge_hints [$];
  message_t   edge_requests [$];
  int         edge_core = -1;
  bit         edge_hint_follow = 1'b0;
  bit         edge_req_follow = 1'b0;
  longint     edge_cycle = -1;
  longint     edge_follow_cycle = -1;

  // Hints of one core as they leave the partner: the count sent including each, and the cycle it left; and
  // while a core is watched, the cycle of each hint credit pulse by its number (the first six are initial)
  int         watch_core = -1;
  int         watch_sent [$];
  longint     watch_cycle [$];
  longint     watch_pulse [int];
  logic [11:0] unmapped_addresses [6] = '{12'h020, 12'h040, 12'h0FC, 12'h11C, 12'h184, 12'hFFC};

  // Pass-through history
  logic [575:0] pt_history [8];
  int           pt_mismatch [1:4];
  int           pt_checked = 0;

  // ------------------------------------------------------------------
  // Helpers

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int urange(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic int key_of(input logic [4:0] core, input logic [17:0] tag);
    return int'({core, tag});
  endfunction

  function automatic longint line_key(input logic [38:0] la);
    return longint'({25'd0, la});
  endfunction

  function automatic longint core_line_key(input logic [4:0] core, input logic [38:0] la);
    return longint'({20'd0, core, la});
  endfunction

  function automatic line_t get_line(input logic [38:0] la);
    line_t empty_line;
    empty_line = '0;
    if (lines.exists(line_key(la))) begin
      return lines[line_key(la)];
    end
    return empty_line;
  endfunction

  // Store a line and keep the count of possibly tracked lines per set
  function automatic void put_line(input logic [38:0] la, input line_t value);
    line_t old_value;
    int key;
    old_value = get_line(la);
    key = set_key(la);
    if (old_value.possible == 0 && value.possible != 0) begin
      if (!possible_lines.exists(key)) begin
        possible_lines[key] = 0;
      end
      possible_lines[key] = possible_lines[key] + 1;
    end
    if (old_value.possible != 0 && value.possible == 0) begin
      possible_lines[key] = possible_lines[key] - 1;
    end
    if (value == 0) begin
      lines.delete(line_key(la));
    end else begin
      lines[line_key(la)] = value;
    end
  endfunction

  function automatic int possible_count(input int key);
    if (possible_lines.exists(key)) begin
      return possible_lines[key];
    end
    return 0;
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The register clock starts at an odd offset so that its edges drift against clk
  initial begin
    #1.337;
    forever begin
      #2.5;
      clk_csr = ~clk_csr;
    end
  end

  // ------------------------------------------------------------------
  // Traffic generation

  function automatic void push_message(input message_t message);
    message.seq = sequence_number;
    sequence_number++;
    core_queue[message.core].push_back(message);
    if (message.is_hint) begin
      queued_hints++;
    end else begin
      queued_requests++;
    end
  endfunction

  // Build a request message with a new tag
  function automatic message_t new_request(input logic [4:0] core, input logic [1:0] op, input logic [38:0] la);
    message_t message;
    message = '0;
    message.core = core;
    message.kind = op;
    message.la = la;
    message.tag = next_tag[core];
    message.exact = exact_mode;
    next_tag[core] = next_tag[core] + 18'd1;
    return message;
  endfunction

  function automatic message_t new_hint(input logic [4:0] core, input logic [1:0] kind, input logic [38:0] la,
                                        input logic [3:0] lru);
    message_t message;
    message = '0;
    message.is_hint = 1'b1;
    message.core = core;
    message.kind = kind;
    message.la = la;
    message.lru = lru;
    message.record = '1;
    message.exact = exact_mode;
    return message;
  endfunction

  // Commands from the test code, taken over by the cycle process
  typedef struct packed {
    message_t message;
    logic     defer;
    logic     predict_only;
  } command_t;

  command_t commands [$];

  function automatic int send_request(input logic [4:0] core, input logic [1:0] op, input logic [38:0] la,
                                      input bit defer = 1'b0);
    command_t command;
    command = '0;
    command.message = new_request(core, op, la);
    command.defer = defer;
    commands.push_back(command);
    return key_of(core, command.message.tag);
  endfunction

  function automatic void send_hint(input logic [4:0] core, input logic [1:0] kind, input logic [38:0] la,
                                    input logic [3:0] lru = 4'd0);
    command_t command;
    command = '0;
    command.message = new_hint(core, kind, la, lru);
    commands.push_back(command);
  endfunction

  function automatic void predict_later(input int key);
    command_t command;
    command = '0;
    command.predict_only = 1'b1;
    command.message.core = key[22:18];
    command.message.tag = key[17:0];
    commands.push_back(command);
  endfunction

  // Record a request and queue it at its core
  function automatic int accept_request(input message_t message, input bit defer);
    request_t request;
    logic [4:0] core;
    logic [1:0] op;
    logic [38:0] la;
    int key;
    longint cl;
    core = message.core;
    op = message.kind;
    la = message.la;
    key = key_of(core, message.tag);
    request = '0;
    request.op = op;
    request.la = la;
    request.exact = message.exact;
    outstanding[key] = request;
    cl = core_line_key(core, la);
    if (!pending_line.exists(cl)) begin
      pending_line[cl] = 0;
    end
    pending_line[cl] = pending_line[cl] + 1;
    if (op != OP_EVICT) begin
      fill_key[cl] = key;
    end
    if (op == OP_EVICT) begin
      line_t ln;
      ln = get_line(la);
      ln.holders[core] = 1'b0;
      put_line(la, ln);
    end
    if (message.exact && !defer) begin
      predict(key);
    end
    push_message(message);
    return key;
  endfunction

  // Run the exact model for a queued request
  function automatic void predict(input int key);
    prediction_t prediction;
    request_t request;
    int bank;
    request = outstanding[key];
    bank = int'(bank_of(request.la));
    prediction.key = key[22:0];
    prediction.outcome = model_request(request.op, key[22:18], request.la, way_mask[bank], policy);
    if (prediction.outcome.rsp_kind == RSP_ERROR) begin
      expected_count[bank][EVENT_ERROR_RESPONSE]++;
    end
    predictions[bank].push_back(prediction);
  endfunction

  // Queue a hint at its core
  function automatic void accept_hint(input message_t message);
    longint cl;
    logic [4:0] core;
    logic [1:0] kind;
    logic [38:0] la;
    core = message.core;
    kind = message.kind;
    la = message.la;
    if (kind == HINT_CLEAN_EVICT) begin
      line_t ln;
      ln = get_line(la);
      ln.holders[core] = 1'b0;
      put_line(la, ln);
      cl = core_line_key(core, la);
      if (pending_line.exists(cl) && fill_key.exists(cl)) begin
        int fill;
        fill = fill_key[cl];
        if (outstanding.exists(fill)) begin
          request_t request;
          request = outstanding[fill];
          request.no_hold = 1'b1;
          outstanding[fill] = request;
        end
      end
    end
    if (message.exact) begin
      int bank;
      bank = int'(bank_of(la));
      if (model_hint(kind, core, la, message.lru, policy)) begin
        expected_count[bank][EVENT_HINT_DROPPED]++;
      end
    end
    push_message(message);
  endfunction

  function automatic void absorb_commands();
    while (commands.size() > 0) begin
      command_t command;
      command = commands.pop_front();
      if (command.predict_only) begin
        predict(key_of(command.message.core, command.message.tag));
      end else if (command.message.is_hint) begin
        accept_hint(command.message);
      end else begin
        void'(accept_request(command.message, command.defer));
      end
    end
  endfunction

  function automatic bit core_busy(input logic [4:0] core, input logic [38:0] la);
    return pending_line.exists(core_line_key(core, la));
  endfunction

  // Address pools
  logic [38:0] pool [$];

  function automatic void build_pool(input int lines_per_set, input int sets_per_bank, input int first_set,
                                     input int set_stride);
    pool.delete();
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < sets_per_bank; s++) begin
        for (int t = 0; t < lines_per_set; t++) begin
          logic [28:0] tag;
          tag = {5'(b), 8'(s), 16'(t)} ^ 29'h0A5_3C96;
          pool.push_back(make_la(b, (first_set + s * set_stride) % 256, tag));
        end
      end
    end
  endfunction

  // Pick a line of one bank from the pool (pool is ordered by bank)
  function automatic logic [38:0] pool_line(input int bank);
    int per_bank;
    per_bank = pool.size() / 4;
    return pool[bank * per_bank + urange(0, per_bank - 1)];
  endfunction

  // Random address anywhere, optionally limited to a range of tags
  function automatic logic [38:0] random_line(input int tag_bits);
    logic [28:0] tag;
    logic [7:0] set;
    tag = 29'(rand32()) & ((29'd1 << tag_bits) - 29'd1);
    set = 8'(rand32());
    return make_la(urange(0, 3), int'(set), tag);
  endfunction

  // One random request or hint for a line
  int reserved_percent = 1;
  int evict_percent = 12;
  int unique_percent = 25;
  int clean_percent = 40;

  function automatic bit make_request(input logic [38:0] la);
    logic [4:0] core;
    logic [1:0] op;
    line_t ln;
    bit found;
    ln = get_line(la);
    found = 1'b0;
    for (int attempt = 0; attempt < 4 && !found; attempt++) begin
      core = 5'(rand32());
      if (core_busy(core, la)) begin
        continue;
      end
      found = 1'b1;
      if (chance(reserved_percent)) begin
        op = OP_RESERVED;
      end else if (ln.holders[core]) begin
        if (chance(evict_percent * 3)) begin
          op = OP_EVICT;
        end else if (!(ln.owner_valid && ln.owner == core)) begin
          op = OP_RD_UNIQUE;
        end else begin
          found = 1'b0;
        end
      end else if (chance(unique_percent)) begin
        op = OP_RD_UNIQUE;
      end else if (chance(evict_percent / 4)) begin
        op = OP_EVICT;
      end else begin
        op = OP_RD_SHARED;
      end
    end
    if (found) begin
      void'(accept_request(new_request(core, op, la), 1'b0));
    end
    return found;
  endfunction

  function automatic void make_hint(input logic [38:0] la);
    line_t ln;
    logic [4:0] core;
    logic [1:0] kind;
    int start;
    bit chosen;
    ln = get_line(la);
    chosen = 1'b0;
    kind = HINT_LRU;
    core = 5'(rand32());
    if (chance(reserved_percent)) begin
      kind = HINT_RESERVED;
      chosen = 1'b1;
    end else if (ln.holders != 0) begin
      start = urange(0, 31);
      for (int i = 0; i < 32 && !chosen; i++) begin
        if (ln.holders[(start + i) % 32]) begin
          core = 5'((start + i) % 32);
          chosen = 1'b1;
          if (!core_busy(core, la) && chance(clean_percent)) begin
            kind = HINT_CLEAN_EVICT;
          end
        end
      end
    end

    // Hint crossing its own fill, or for a line that the core no longer holds
    if (!chosen && core_busy(core, la) && chance(30)) begin
      kind = HINT_CLEAN_EVICT;
    end
    accept_hint(new_hint(core, kind, la, 4'(rand32())));
  endfunction

  // Pick a request for one bank from the pool, or for any bank when bank is negative
  function automatic void request_line(input int bank);
    for (int attempt = 0; attempt < 20; attempt++) begin
      if (make_request(bank < 0 ? pool[urange(0, pool.size() - 1)] : pool_line(bank))) begin
        return;
      end
    end
  endfunction

  // Traffic generator run by the cycle process: 1 random by percent, 2 spread over banks, 3 random lines
  int generator_mode = 0;
  int request_percent = 0;
  int hint_percent = 0;
  int burst_size = 0;
  int bank_turn = 0;
  int hint_turn = 0;
  longint generator_cycle = 0;
  longint hints_generated = 0;

  function automatic void generate_traffic();
    int requests;
    int hints;
    bit spread;
    requests = burst_size;
    hints = burst_size;
    burst_size = 0;
    spread = generator_mode == 2;
    if (generator_mode == 1) begin
      requests += (queued_requests < 8 && chance(request_percent)) ? 1 : 0;
      hints += (queued_hints < 8 && chance(hint_percent)) ? 1 : 0;
    end else if (generator_mode >= 2) begin
      requests += 6 - queued_requests;
      if (hints_generated < generator_cycle * 501 / 1000 + 1) begin
        hints += 1;
      end
    end
    for (int i = 0; i < requests; i++) begin
      request_line(spread ? bank_turn : -1);
      bank_turn = (bank_turn + 1) % 4;
    end
    hints_generated += hints;
    for (int i = 0; i < hints; i++) begin
      make_hint(spread ? pool_line(hint_turn) : pool[urange(0, pool.size() - 1)]);
      hint_turn = (hint_turn + 1) % 4;
    end
    generator_cycle++;
  endfunction

  // ------------------------------------------------------------------
  // Partner reset

  function automatic void partner_reset();
    partner_active = 1'b0;
    req_returned = 0;
    req_sent = 0;
    hint_returned = 0;
    hint_sent = 0;
    req_credit_taken = 1'b0;
    hint_credit_taken = 1'b0;
    edge_hints.delete();
    edge_requests.delete();
    edge_hint_follow = 1'b0;
    edge_req_follow = 1'b0;
    first_credit_cycle = -1;
    snp_given = 0;
    snp_received = 0;
    rsp_given = 0;
    rsp_received = 0;
    snp_initial_left = 0;
    rsp_initial_left = 0;
    snp_return_backlog = 0;
    rsp_return_backlog = 0;
    for (int i = 0; i < 256; i++) begin
      snp_return_due[i] = 0;
      rsp_return_due[i] = 0;
    end
    for (int c = 0; c < 32; c++) begin
      core_queue[c].delete();
    end
    ack_queue.delete();
    overflow_requests.delete();
    overflow_hints.delete();
    queued_requests = 0;
    queued_hints = 0;
    outstanding.delete();
    pending_line.delete();
    fill_key.delete();
    early_snoop.delete();
    backinv_at_pins.delete();
    for (int b = 0; b < 4; b++) begin
      departures[b].delete();
      bank_answers[b].delete();
      predictions[b].delete();
      mask_changed[b] = 1'b0;
      way_mask[b] = 8'hFF;
      errors_seen[b] = 0;
      for (int k = 0; k < 7; k++) begin
        expected_count[b][k] = 0;
      end
    end
    answered.delete();
    snoops.delete();
    backinv.delete();
    backinv_latest.delete();
    lines.delete();
    possible_lines.delete();
    pending_acks.delete();
    clear_model();
    policy = 4'hB;
    mesh_req_valid = 1'b0;
    mesh_hint_valid = 1'b0;
    mesh_snp_credit = 1'b0;
    mesh_rsp_credit = 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // Scoreboard

  function automatic bit known_request(input int key);
    return outstanding.exists(key) || answered.exists(key);
  endfunction

  // Output order of one bank: a response leaves after every snoop that the bank produced before it
  localparam logic [63:0] NOT_SEEN = '1;

  function automatic string request_name(input int key);
    return $sformatf("core %0d tag %h", key[22:18], key[17:0]);
  endfunction

  function automatic void order_response(input int bank, input int key, input logic [31:0] flit);
    departure_t record;
    for (int i = 0; i < departures[bank].size(); i++) begin
      if (departures[bank][i].announced && departures[bank][i].snoop_cycle == NOT_SEEN
          && !departures[bank][i].reported) begin
        departures[bank][i].reported = 1'b1;
        fail($sformatf("bank %0d: response of %s left before the snoop of %s, which the bank produced earlier",
                       bank, request_name(key), request_name(int'(departures[bank][i].key))));
      end
    end

    // A snoop that left ahead of its own response must not pass older responses or snoops
    record = '0;
    record.key = key[22:0];
    record.announced = flit[6:1] != 0 || flit[0];
    record.response_cycle = 64'(cycle);
    record.snoop_cycle = NOT_SEEN;
    if (early_snoop.exists(key)) begin
      record.snoop_cycle = 64'(early_snoop[key]);
      early_snoop.delete(key);
      foreach (departures[bank][i]) begin
        if (departures[bank][i].response_cycle > record.snoop_cycle
            || (departures[bank][i].snoop_cycle != NOT_SEEN
                && departures[bank][i].snoop_cycle > record.snoop_cycle)) begin
          fail($sformatf("bank %0d: snoop of %s left before the response or snoop of %s, produced earlier", bank,
                         request_name(key), request_name(int'(departures[bank][i].key))));
        end
      end
    end
    departures[bank].push_back(record);

    // Drop old records that are complete
    while (departures[bank].size() > 48
           && (!departures[bank][0].announced || departures[bank][0].snoop_cycle != NOT_SEEN)) begin
      void'(departures[bank].pop_front());
    end
  endfunction

  function automatic void order_snoop(input int bank, input int key, input logic [1:0] kind);
    int index;
    index = -1;
    for (int i = departures[bank].size() - 1; i >= 0 && index < 0; i--) begin
      if (int'(departures[bank][i].key) == key && departures[bank][i].snoop_cycle == NOT_SEEN) begin
        index = i;
      end
    end
    if (index < 0) begin
      if (kind == SNP_BACKINV) begin
        fail($sformatf("bank %0d: BackInvalidate of %s left before the response of its request", bank,
                       request_name(key)));
      end else begin
        early_snoop[key] = cycle;
      end
      return;
    end
    departures[bank][index].snoop_cycle = 64'(cycle);
    for (int i = index + 1; i < departures[bank].size(); i++) begin
      if (departures[bank][i].response_cycle < 64'(cycle)
          || (departures[bank][i].snoop_cycle != NOT_SEEN && departures[bank][i].snoop_cycle < 64'(cycle))) begin
        fail($sformatf("bank %0d: snoop kind %0d of %s left after the response or snoop of %s, produced later",
                       bank, kind, request_name(key), request_name(int'(departures[bank][i].key))));
      end
    end
  endfunction

  function automatic void receive_response(input logic [31:0] flit);
    int key;
    answer_t answer;
    int bank;
    key = key_of(flit[29:25], flit[24:7]);
    if (!outstanding.exists(key)) begin
      fail($sformatf("response %0d for core %0d tag %h without an outstanding request", flit[31:30],
                     flit[29:25], flit[24:7]));
      return;
    end
    answer.key = key[22:0];
    answer.request = outstanding[key];
    answer.kind = flit[31:30];
    answer.count = flit[6:1];
    answer.victim = flit[0];
    answer.arrived = 64'(cycle);
    outstanding.delete(key);
    bank = int'(bank_of(answer.request.la));
    order_response(bank, key, flit);

    // A request to a line is held from its BackInvalidate until the last BackInvAck, so an answer that
    // leaves while acks are still due was produced before the BackInvalidate and overtaken by it
    // Read an associative array only under its own exists() test. Verilator may evaluate both sides of
    // an && and inserts the key that it reads, which from a random start gives a record of random acks.
    if (backinv_at_pins.exists(line_key(answer.request.la))) begin
      int record_key;
      record_key = backinv_at_pins[line_key(answer.request.la)];
      if (backinv.exists(record_key)) begin
        backinv_t record;
        record = backinv[record_key];
        if (record.waiting != 0) begin
          fail($sformatf("response of %s for line %h left after the line's BackInvalidate, before its acks",
                         request_name(key), answer.request.la));
        end
      end
    end
    bank_answers[bank].push_back(answer);
    answered[key] = 1;
    if (record_latency) begin
      response_at[key] = cycle;
    end
    if (record_latency && !first_output.exists(key)) begin
      first_output[key] = cycle;
    end
  endfunction

  function automatic void receive_snoop(input logic [95:0] flit);
    int key;
    snoop_t snoop;
    key = key_of(flit[22:18], flit[17:0]);
    snoop.kind = flit[95:94];
    snoop.la = flit[93:55];
    snoop.mask = flit[54:23];
    snoop.arrived = 64'(cycle);
    if (record_latency && !first_output.exists(key)) begin
      first_output[key] = cycle;
    end
    if (snoop.mask == 0) begin
      fail($sformatf("snoop kind %0d for line %h with an empty core mask", snoop.kind, snoop.la));
    end
    if (snoop.kind == 2'd3) begin
      fail("snoop of kind 3");
    end
    if (!known_request(key)) begin
      fail($sformatf("snoop kind %0d line %h for core %0d tag %h without a request", snoop.kind, snoop.la,
                     flit[22:18], flit[17:0]));
      return;
    end
    if (snoops.exists(key)) begin
      fail($sformatf("second snoop for core %0d tag %h", flit[22:18], flit[17:0]));
      return;
    end
    order_snoop(int'(bank_of(snoop.la)), key, snoop.kind);
    if (answered.exists(key) && !outstanding.exists(key)) begin
      bit waiting;
      waiting = 1'b0;
      for (int b = 0; b < 4; b++) begin
        foreach (bank_answers[b][i]) begin
          if (int'(bank_answers[b][i].key) == key) begin
            waiting = 1'b1;
          end
        end
      end
      if (!waiting) begin
        fail($sformatf("snoop for core %0d tag %h after its request was closed", flit[22:18], flit[17:0]));
        return;
      end
    end
    snoops[key] = snoop;
    if (snoop.kind == SNP_BACKINV) begin
      backinv_t record;
      record.la = snoop.la;
      record.waiting = snoop.mask;
      record.last_ack = 0;
      backinv[key] = record;
      backinv_at_pins[line_key(snoop.la)] = key;
      for (int c = 0; c < 32; c++) begin
        if (snoop.mask[c]) begin
          pending_ack_t ack;
          int delay;
          delay = urange(ack_delay_min, ack_delay_max);
          if (c == slow_ack_core) begin
            delay = slow_ack_delay;
          end
          ack.due = 64'(cycle + delay);
          ack.core = 5'(c);
          ack.la = snoop.la;
          ack.record = 32'(key);
          pending_acks.push_back(ack);
        end
      end
    end
  endfunction

  // Check one answered request in bank order
  function automatic void check_answer(input int bank, input answer_t answer);
    request_t request;
    snoop_t snoop;
    bit has_snoop;
    bit sharing;
    line_t ln;
    logic [4:0] core;
    logic [31:0] self_bit;
    logic [31:0] others;
    int key;
    string name;

    key = int'(answer.key);
    request = answer.request;
    core = answer.key[22:18];
    self_bit = 32'd1 << core;
    has_snoop = snoops.exists(key);
    snoop = '0;
    if (has_snoop) begin
      snoop = snoops[key];
    end
    sharing = has_snoop && snoop.kind != SNP_BACKINV;
    ln = get_line(request.la);
    others = ln.holders & ~self_bit;
    name = $sformatf("bank %0d core %0d tag %h op %0d line %h", bank, core, answer.key[17:0], request.op,
                     request.la);
    if (has_snoop) begin
      snoops.delete(key);
    end
    answered.delete(key);
    pending_line[core_line_key(core, request.la)]--;
    if (pending_line[core_line_key(core, request.la)] == 0) begin
      pending_line.delete(core_line_key(core, request.la));
    end

    // A request on a line with an open back-invalidation must wait for its last BackInvAck
    if (backinv_latest.exists(line_key(request.la))) begin
      backinv_t record;
      record = backinv[backinv_latest[line_key(request.la)]];
      if (record.waiting != 0 || record.last_ack >= answer.arrived) begin
        fail({name, ": answered while the line's back-invalidation was in flight"});
      end
    end

    // Exact model
    if (request.exact) begin
      prediction_t prediction;
      if (predictions[bank].size() == 0) begin
        fail({name, ": no prediction"});
      end else begin
        prediction = predictions[bank].pop_front();
        if (int'(prediction.key) != key) begin
          fail($sformatf("%s: answered out of bank order (expected core %0d tag %h)", name,
                         prediction.key[22:18], prediction.key[17:0]));
        end else begin
          outcome_t expected;
          expected = prediction.outcome;
          if (answer.kind != expected.rsp_kind || answer.count != expected.count
              || answer.victim != expected.victim || has_snoop != expected.snoop) begin
            fail($sformatf("%s: response %0d count %0d victim %0d snoop %0d, expected %0d %0d %0d %0d", name,
                           answer.kind, answer.count, answer.victim, has_snoop, expected.rsp_kind,
                           expected.count, expected.victim, expected.snoop));
          end else if (has_snoop && (snoop.kind != expected.snp_kind || snoop.la != expected.snp_la
                                     || snoop.mask != expected.snp_mask)) begin
            fail($sformatf("%s: snoop %0d line %h mask %h, expected %0d %h %h", name, snoop.kind, snoop.la,
                           snoop.mask, expected.snp_kind, expected.snp_la, expected.snp_mask));
          end
        end
      end
    end

    // Response fields against the snoop
    if (sharing && answer.count != 6'(popcount(snoop.mask))) begin
      fail($sformatf("%s: count %0d but the snoop mask has %0d cores", name, answer.count,
                     popcount(snoop.mask)));
    end
    if (!sharing && answer.count != 0) begin
      fail($sformatf("%s: count %0d without a sharing snoop", name, answer.count));
    end
    if (answer.victim != (has_snoop && snoop.kind == SNP_BACKINV)) begin
      fail($sformatf("%s: victim bit %0d does not match the snoops", name, answer.victim));
    end
    if (has_snoop && snoop.kind != SNP_BACKINV && snoop.la != request.la) begin
      fail($sformatf("%s: sharing snoop for line %h", name, snoop.la));
    end
    if (answer.kind == RSP_ERROR) begin
      errors_seen[bank]++;
    end

    case (request.op)
      OP_RESERVED: begin
        if (answer.kind != RSP_ERROR || has_snoop || answer.victim) begin
          fail({name, ": reserved opcode not answered with a plain Error"});
        end
      end

      OP_EVICT: begin
        if (answer.kind != RSP_EVICT_ACK || has_snoop || answer.victim) begin
          fail({name, ": Evict not answered with a plain EvictAck"});
        end
        ln.possible &= ~self_bit;
        ln.holders &= ~self_bit;
        if (ln.owner_valid && ln.owner == core) begin
          ln.owner_valid = 1'b0;
        end
        put_line(request.la, ln);
      end

      OP_RD_SHARED: begin
        bit owner_other;
        owner_other = ln.owner_valid && ln.owner != core;
        if (answer.kind == RSP_ERROR || answer.kind == RSP_EVICT_ACK) begin
          fail({name, ": RdShared answered with Error or EvictAck"});
        end else if (sharing) begin
          if (snoop.kind != SNP_SHARED || !owner_other || snoop.mask != (32'd1 << ln.owner)
              || answer.kind != RSP_GRANT_SHARED) begin
            fail($sformatf("%s: SnpShared mask %h kind %0d without an exclusive owner (owner %0d valid %0d)",
                           name, snoop.mask, snoop.kind, ln.owner, ln.owner_valid));
          end
        end else if (answer.kind == RSP_GRANT_SHARED) begin
          if (owner_other) begin
            fail($sformatf("%s: GrantShared without the SnpShared to owner core %0d", name, ln.owner));
          end
          if (ln.possible == 0) begin
            fail({name, ": GrantShared for a line that cannot be tracked"});
          end
        end else begin
          if (others != 0) begin
            fail($sformatf("%s: GrantExclusive while cores %h hold the line", name, others));
          end
        end
        if (answer.kind == RSP_GRANT_SHARED) begin
          if (!request.no_hold) begin
            ln.holders |= self_bit;
          end
          ln.possible |= self_bit;
          ln.owner_valid = 1'b0;
        end else begin
          ln.holders = request.no_hold ? 32'd0 : self_bit;
          ln.possible = self_bit;
          ln.owner_valid = 1'b1;
          ln.owner = core;
        end
        put_line(request.la, ln);
      end

      OP_RD_UNIQUE: begin
        if (answer.kind != RSP_GRANT_EXCLUSIVE) begin
          fail({name, ": RdUnique not answered with GrantExclusive"});
        end
        if (sharing) begin
          if (snoop.kind != SNP_INVALIDATE || (snoop.mask & others) != others
              || (snoop.mask & ~(ln.possible & ~self_bit)) != 0) begin
            fail($sformatf("%s: SnpInvalidate mask %h kind %0d, holders %h, possible %h", name, snoop.mask,
                           snoop.kind, ln.holders, ln.possible));
          end
        end else if (others != 0) begin
          fail($sformatf("%s: RdUnique granted without snooping holders %h", name, others));
        end
        ln.holders = request.no_hold ? 32'd0 : self_bit;
        ln.possible = self_bit;
        ln.owner_valid = 1'b1;
        ln.owner = core;
        put_line(request.la, ln);
      end

      default: begin
      end
    endcase

    // Victim of a fill
    if (has_snoop && snoop.kind == SNP_BACKINV) begin
      line_t victim;
      victim = get_line(snoop.la);
      if (request.op == OP_EVICT || request.op == OP_RESERVED || answer.kind != RSP_GRANT_EXCLUSIVE) begin
        fail({name, ": BackInvalidate from a request that cannot fill"});
      end
      if (int'(bank_of(snoop.la)) != bank || snoop.la[9:2] != request.la[9:2] || snoop.la == request.la) begin
        fail($sformatf("%s: victim line %h is not another line of the same set", name, snoop.la));
      end
      if (victim.possible == 0) begin
        fail($sformatf("%s: victim line %h cannot be tracked", name, snoop.la));
      end
      if ((snoop.mask & victim.holders) != victim.holders || (snoop.mask & ~victim.possible) != 0) begin
        fail($sformatf("%s: BackInvalidate mask %h for line %h, holders %h, possible %h", name, snoop.mask,
                       snoop.la, victim.holders, victim.possible));
      end
      if (!mask_changed[bank] && possible_count(set_key(request.la)) < NUM_WAYS) begin
        fail($sformatf("%s: valid victim %h chosen while the set had an invalid way", name, snoop.la));
      end
      put_line(snoop.la, '0);
      backinv_latest[line_key(snoop.la)] = key;
    end
  endfunction

  function automatic void process_answers();
    for (int b = 0; b < 4; b++) begin
      while (bank_answers[b].size() > 0) begin
        answer_t head;
        head = bank_answers[b][0];
        if ((head.count != 0 || head.victim) && !snoops.exists(int'(head.key))) begin
          if (cycle - longint'(head.arrived) > SNOOP_WAIT) begin
            fail($sformatf("bank %0d core %0d tag %h: snoop announced by the response never came", b,
                           head.key[22:18], head.key[17:0]));
            void'(bank_answers[b].pop_front());
            continue;
          end
          break;
        end
        void'(bank_answers[b].pop_front());
        check_answer(b, head);
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Cycle process

  function automatic void check_pass_through();
    for (int d = 1; d <= 4; d++) begin
      if (pt_out != pt_history[(cycle - d) % 8]) begin
        pt_mismatch[d]++;
      end
    end
    if (pt_out != pt_history[(cycle - 2) % 8]) begin
      fail("pt_out differs from pt_in two cycles earlier");
    end
    pt_checked++;
  endfunction

  function automatic void drive_pass_through();
    logic [575:0] value;
    for (int i = 0; i < 18; i++) begin
      value[i*32 +: 32] = rand32();
    end
    pt_in = value;
    pt_history[cycle % 8] = value;
  endfunction

  function automatic void sample_outputs();
    if (!rst_n) begin
      reset_low_cycles++;
      if (reset_low_cycles >= 3 && (mesh_req_credit || mesh_hint_credit || mesh_snp_valid || mesh_rsp_valid)) begin
        fail("mesh output active while rst_n is low");
      end
      return;
    end

    // Credits in hand from this cycle: the pulses of the cycle before
    req_returned += int'(req_credit_taken);
    hint_returned += int'(hint_credit_taken);
    req_credit_taken = mesh_req_credit;
    hint_credit_taken = mesh_hint_credit;
    if (watch_core >= 0 && mesh_hint_credit) begin
      watch_pulse[hint_returned + 1] = cycle;
    end
    if (mesh_req_credit || mesh_hint_credit) begin
      if (first_credit_cycle < 0) begin
        first_credit_cycle = cycle;
        if (cycle - release_cycle < SWEEP_CYCLES) begin
          fail($sformatf("input credit %0d cycles after rst_n release, before the clearing sweep",
                         cycle - release_cycle));
        end
      end
    end
    if (req_returned - req_sent > REQ_INGRESS_DEPTH) begin
      fail("request credits exceed the slice's buffer");
    end
    if (hint_returned - hint_sent > HINT_INGRESS_DEPTH) begin
      fail("hint credits exceed the slice's buffer");
    end
    if (mesh_snp_valid) begin
      if (!partner_active) begin
        fail("snoop sent before the partner returned credits");
      end else begin
        snp_received++;
        if (snp_received > snp_given) begin
          fail("snoop sent without a credit");
        end
        snp_return_due[(cycle + urange(1, credit_delay_max)) % 256]++;
        receive_snoop(mesh_snp_flit);
      end
    end
    if (mesh_rsp_valid) begin
      if (!partner_active) begin
        fail("response sent before the partner returned credits");
      end else begin
        rsp_received++;
        if (rsp_received > rsp_given) begin
          fail("response sent without a credit");
        end
        rsp_return_due[(cycle + urange(1, credit_delay_max)) % 256]++;
        receive_response(mesh_rsp_flit);
      end
    end
  endfunction

  function automatic void drive_credits();
    mesh_snp_credit = 1'b0;
    mesh_rsp_credit = 1'b0;
    if (!partner_active) begin
      return;
    end
    snp_return_backlog += snp_return_due[cycle % 256];
    snp_return_due[cycle % 256] = 0;
    rsp_return_backlog += rsp_return_due[cycle % 256];
    rsp_return_due[cycle % 256] = 0;
    if (!hold_snp_credits) begin
      if (snp_initial_left > 0) begin
        mesh_snp_credit = 1'b1;
        snp_initial_left--;
        snp_given++;
      end else if (snp_return_backlog > 0) begin
        mesh_snp_credit = 1'b1;
        snp_return_backlog--;
        snp_given++;
      end
    end
    if (!hold_rsp_credits) begin
      if (rsp_initial_left > 0) begin
        mesh_rsp_credit = 1'b1;
        rsp_initial_left--;
        rsp_given++;
      end else if (rsp_return_backlog > 0) begin
        mesh_rsp_credit = 1'b1;
        rsp_return_backlog--;
        rsp_given++;
      end
    end
  endfunction

  // Credit edge: the edge core, when its next message goes on the link
  function automatic int edge_head(input bit want_hint);
    if (edge_core >= 0 && core_queue[edge_core].size() > 0 && core_queue[edge_core][0].is_hint == want_hint) begin
      return edge_core;
    end
    return -1;
  endfunction

  // Credit edge: in a cycle in which the slice drives a credit pulse on the link while the partner holds
  // none of its credits, drive the waiting flit without a credit; the edge core's next message follows in
  // the next cycle, with the credit of that pulse. Returns 1 when the link carries the flit without credit.
  function automatic bit send_edge_flit(input bit is_hint);
    message_t message;
    if (is_hint ? edge_hint_follow : edge_req_follow) begin
      edge_hint_follow = edge_hint_follow && !is_hint;
      edge_req_follow = edge_req_follow && is_hint;
      edge_follow_cycle = cycle;
      return 1'b0;
    end
    if (is_hint) begin
      if (edge_hints.size() == 0 || !hint_credit_taken || hint_returned - hint_sent != 0) begin
        return 1'b0;
      end
      message = edge_hints.pop_front();
      mesh_hint_valid = 1'b1;
      mesh_hint_flit = hint_flit(message.kind, message.core, message.la, message.lru);
      edge_hint_follow = 1'b1;
    end else begin
      if (edge_requests.size() == 0 || !req_credit_taken || req_returned - req_sent != 0) begin
        return 1'b0;
      end
      message = edge_requests.pop_front();
      mesh_req_valid = 1'b1;
      mesh_req_flit = req_flit(message.kind, message.core, message.tag, message.la);
      edge_req_follow = 1'b1;
    end
    edge_cycle = cycle;
    $display("bench: %0s kind %0d core %0d sent without a credit at cycle %0d, in which the slice returns a credit",
             is_hint ? "hint" : "request", message.kind, message.core, cycle);
    return 1'b1;
  endfunction

  // Pick the core whose next message goes on a link
  function automatic int pick_core(input bit want_hint);
    int best;
    int start;
    best = -1;
    start = urange(0, 31);
    for (int i = 0; i < 32; i++) begin
      int c;
      c = schedule_oldest ? i : (start + i) % 32;
      if (core_queue[c].size() > 0 && core_queue[c][0].is_hint == want_hint && c != edge_core) begin
        if (!schedule_oldest) begin
          return c;
        end
        if (best < 0 || core_queue[c][0].seq < core_queue[best][0].seq) begin
          best = c;
        end
      end
    end
    return best;
  endfunction

  function automatic void drive_links();
    int c;
    bit from_ack;
    message_t message;
    message_t ack_message;
    mesh_hint_valid = 1'b0;
    mesh_req_valid = 1'b0;
    if (!partner_active) begin
      return;
    end

    // Send the overflow flits, alone or one on each link in one cycle
    if (overflow_hints.size() > 0 && hint_returned - hint_sent == 0
        && (!overflow_together || (overflow_requests.size() > 0 && req_returned - req_sent == 0))) begin
      message = overflow_hints.pop_front();
      mesh_hint_valid = 1'b1;
      mesh_hint_flit = hint_flit(message.kind, message.core, message.la, message.lru);
      $display("bench: hint kind %0d core %0d sent without a credit at cycle %0d", message.kind, message.core,
               cycle);
      if (overflow_together) begin
        ack_message = overflow_requests.pop_front();
        mesh_req_valid = 1'b1;
        mesh_req_flit = req_flit(ack_message.kind, ack_message.core, ack_message.tag, ack_message.la);
        $display("bench: request core %0d sent without a credit in the same cycle", ack_message.core);
      end
      return;
    end
    if (!overflow_together && overflow_requests.size() > 0 && req_returned - req_sent == 0) begin
      message = overflow_requests.pop_front();
      mesh_req_valid = 1'b1;
      mesh_req_flit = req_flit(message.kind, message.core, message.tag, message.la);
      $display("bench: request core %0d sent without a credit at cycle %0d", message.core, cycle);
      return;
    end

    // Hint link first: a hint and a request of one core in the same cycle keep that order
    // BackInvAck answers are not ordered behind their core's requests, so they take a queue of their own
    // Each pop writes its own variable, because Verilator turns an if/else of two pops into one select
    from_ack = ack_queue.size() > 0 && !edge_hint_follow;
    c = from_ack ? 0 : (edge_hint_follow ? edge_head(1'b1) : pick_core(1'b1));
    if (send_edge_flit(1'b1)) begin
      c = -1;
    end
    if (c >= 0 && hint_returned - hint_sent == 0) begin
      hint_credit_ran_out = 1'b1;
    end
    if (c >= 0 && !chance(hint_idle_percent) && hint_returned - hint_sent > 0) begin
      if (from_ack) begin
        ack_message = ack_queue.pop_front();
      end else begin
        message = core_queue[c].pop_front();
      end
      if (from_ack) begin
        message = ack_message;
      end
      queued_hints--;
      mesh_hint_valid = 1'b1;
      mesh_hint_flit = hint_flit(message.kind, message.core, message.la, message.lru);
      hint_sent++;
      if (int'(message.core) == watch_core && !from_ack) begin
        watch_sent.push_back(hint_sent);
        watch_cycle.push_back(cycle);
      end
      if (window_open) begin
        hint_window++;
      end
      last_hint_cycle[int'(message.core)] = cycle;
      if (message.kind == HINT_BACKINV_ACK && backinv.exists(int'(message.record))) begin
        backinv_t record;
        record = backinv[int'(message.record)];
        record.waiting[message.core] = 1'b0;
        record.last_ack = 64'(cycle);
        backinv[int'(message.record)] = record;
      end
    end

    c = edge_req_follow ? edge_head(1'b0) : pick_core(1'b0);
    if (send_edge_flit(1'b0)) begin
      c = -1;
    end
    if (c >= 0 && !chance(req_idle_percent) && req_returned - req_sent > 0) begin
      message = core_queue[c].pop_front();
      queued_requests--;
      mesh_req_valid = 1'b1;
      mesh_req_flit = req_flit(message.kind, message.core, message.tag, message.la);
      req_sent++;
      if (window_open) begin
        req_window++;
      end
      last_req_cycle[int'(message.core)] = cycle;
      if (outstanding.exists(key_of(message.core, message.tag))) begin
        request_t request;
        request = outstanding[key_of(message.core, message.tag)];
        request.sent = 64'(cycle);
        outstanding[key_of(message.core, message.tag)] = request;
      end
      if (record_latency) begin
        sent_cycle[key_of(message.core, message.tag)] = cycle;
      end
    end
  endfunction

  // Move due BackInvAck answers into their cores' queues
  function automatic void release_acks();
    int i;
    i = 0;
    while (i < pending_acks.size()) begin
      if (longint'(pending_acks[i].due) <= cycle) begin
        message_t message;
        message = '0;
        message.is_hint = 1'b1;
        message.kind = HINT_BACKINV_ACK;
        message.core = pending_acks[i].core;
        message.la = pending_acks[i].la;
        message.record = pending_acks[i].record;
        message.seq = sequence_number;
        sequence_number++;
        ack_queue.push_back(message);
        queued_hints++;
        pending_acks.delete(i);
      end else begin
        i++;
      end
    end
  endfunction

  function automatic void check_timeouts();
    foreach (outstanding[key]) begin
      if (outstanding[key].sent != 0 && cycle - longint'(outstanding[key].sent) > REQUEST_TIMEOUT) begin
        fail($sformatf("core %0d tag %h op %0d line %h not answered after %0d cycles", key[22:18], key[17:0],
                       outstanding[key].op, outstanding[key].la, REQUEST_TIMEOUT));
        $display("bench: %0d outstanding, credits in hand: request %0d hint %0d, partner snoop %0d response %0d",
                 outstanding.num(), req_returned - req_sent, hint_returned - hint_sent, snp_given - snp_received,
                 rsp_given - rsp_received);
        $display("bench: queued requests %0d hints %0d, acks waiting %0d, sent at %0d", queued_requests,
                 queued_hints, pending_acks.size(), outstanding[key].sent);
        if (backinv_latest.exists(line_key(outstanding[key].la))) begin
          $display("bench: line back-invalidated, acks still expected from %h",
                   backinv[backinv_latest[line_key(outstanding[key].la)]].waiting);
        end
        outstanding.delete(key);
        break;
      end
    end
  endfunction

  task automatic tick();
    cycle++;
    if (scan_session) begin
      scan_end_cycle = cycle;
    end
    absorb_commands();
    if (partner_active) begin
      generate_traffic();
    end
    if (cycle > 4 && cycle > scan_end_cycle + 2) begin
      check_pass_through();
    end
    drive_pass_through();

    // Shifting scrambles every register, so outputs mean nothing until both resets have acted
    if (scan_session) begin
      return;
    end
    sample_outputs();
    if (rst_n) begin
      if (!partner_active && cycle - release_cycle >= partner_delay) begin
        partner_active = 1'b1;
        snp_initial_left = snp_buffer;
        rsp_initial_left = rsp_buffer;
      end
      process_answers();
      release_acks();
      if (cycle % 512 == 0) begin
        check_timeouts();
      end
    end
    drive_credits();
    drive_links();
  endtask

  always @(posedge clk) begin
    #0.2;
    if (!bench_done) begin
      tick();
    end
  end

  always @(posedge clk_csr) begin
    csr_cycle++;
  end

  // ------------------------------------------------------------------
  // Reset control

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
    #0.1;
  endtask

  // Assert rst_n for a number of clk cycles
  task automatic core_reset_body(input int length);
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    assert_cycle = cycle;
    reset_low_cycles = 0;
    partner_reset();
    repeat (length) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  // Assert rst_csr_n for a number of clk_csr cycles; the requester is reset with it
  task automatic csr_reset_body(input int length);
    @(posedge clk_csr);
    #0.7;
    rst_csr_n = 1'b0;
    csr_reset_abort = 1'b1;
    csr_req = 1'b0;
    repeat (length) @(posedge clk_csr);
    #0.7;
    rst_csr_n = 1'b1;
  endtask

  // Reset agent: 0 rst_n, 1 rst_csr_n, 2 both together, each at its minimum length unless given
  int reset_kinds [$];
  int reset_lengths [$];
  int reset_pending = 0;

  initial begin
    forever begin
      int kind;
      int length;
      wait (reset_kinds.size() > 0);
      kind = reset_kinds.pop_front();
      length = reset_lengths.pop_front();
      if (kind == 2) begin
        fork
          core_reset_body(8);
          csr_reset_body(4);
        join
      end else if (kind == 1) begin
        csr_reset_body(length);
      end else begin
        core_reset_body(length);
      end
      reset_pending--;
    end
  end

  function automatic void post_reset(input int kind, input int length);
    reset_kinds.push_back(kind);
    reset_lengths.push_back(length);
    reset_pending++;
  endfunction

  task automatic do_reset(input int kind, input int length = 8);
    post_reset(kind, length);
    wait (reset_pending == 0);
    #0.01;
  endtask

  // Wait until the slice has returned all its input credits
  task automatic wait_ready();
    longint start;
    start = cycle;
    while (req_returned - req_sent < REQ_INGRESS_DEPTH || hint_returned - hint_sent < HINT_INGRESS_DEPTH) begin
      wait_cycles(1);
      if (cycle - start > 4000) begin
        fail("slice never returned its initial input credits");
        return;
      end
    end
  endtask

  // Wait until all traffic is answered and the hints have settled
  task automatic wait_quiet(input int settle = 40);
    longint start;
    start = cycle;
    while (commands.size() > 0 || burst_size > 0 || queued_requests > 0 || queued_hints > 0 || outstanding.num() > 0 || pending_acks.size() > 0
           || bank_answers[0].size() + bank_answers[1].size() + bank_answers[2].size()
              + bank_answers[3].size() > 0) begin
      wait_cycles(1);
      if (cycle - start > 20000) begin
        fail($sformatf("traffic did not drain: %0d outstanding, %0d queued requests, %0d queued hints",
                       outstanding.num(), queued_requests, queued_hints));
        for (int c = 0; c < 32; c++) begin
          if (core_queue[c].size() > 0) begin
            $display("bench: core %0d holds %0d messages, head hint %0d kind %0d", c, core_queue[c].size(),
                     core_queue[c][0].is_hint, core_queue[c][0].kind);
          end
        end
        $display("bench: acks queued %0d, credits request %0d hint %0d, idle %0d %0d, partner %0d",
                 ack_queue.size(), req_returned - req_sent, hint_returned - hint_sent, req_idle_percent,
                 hint_idle_percent, partner_active);
        outstanding.delete();
        return;
      end
    end
    wait_cycles(settle);
  endtask

  // Drain and check every credit came back
  task automatic check_drained();
    wait_quiet(60);
    if (req_returned - req_sent != REQ_INGRESS_DEPTH) begin
      fail($sformatf("request credits in hand %0d after drain", req_returned - req_sent));
    end
    if (hint_returned - hint_sent != HINT_INGRESS_DEPTH) begin
      fail($sformatf("hint credits in hand %0d after drain", hint_returned - hint_sent));
    end
    if (snoops.num() != 0) begin
      foreach (snoops[key]) begin
        $display("bench: snoop kind %0d line %h mask %h for core %0d tag %h at cycle %0d left over",
                 snoops[key].kind, snoops[key].la, snoops[key].mask, key[22:18], key[17:0], snoops[key].arrived);
        break;
      end
      fail($sformatf("%0d snoops left without their request", snoops.num()));
      snoops.delete();
    end
    foreach (backinv[key]) begin
      if (backinv[key].waiting != 0) begin
        fail($sformatf("back-invalidation of %h still waits for acks", backinv[key].la));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Register port requester

  bit csr_busy = 1'b0;
  bit csr_reset_abort = 1'b0;

  // One four-phase transfer; address and data arrive later than csr_req within the 2.5 ns window
  task automatic csr_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit done);
    longint start;
    logic [31:0] held;
    done = 1'b0;
    read_data = '0;
    csr_busy = 1'b1;
    csr_reset_abort = 1'b0;
    @(posedge clk_csr);
    #0.3;
    csr_req = 1'b1;
    csr_write = 1'(rand32());
    csr_addr = 12'(rand32());
    csr_wdata = rand32();
    #2.1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    start = csr_cycle;
    forever begin
      @(posedge clk_csr);
      #0.1;
      if (csr_reset_abort) begin
        break;
      end
      if (csr_ack) begin
        break;
      end
      if (csr_cycle - start > 2000) begin
        fail($sformatf("register access to %h never acknowledged", address));
        break;
      end
    end
    if (csr_ack && !csr_reset_abort) begin
      read_data = csr_rdata;
      held = csr_rdata;
      done = 1'b1;
      @(posedge clk_csr);
      #0.1;
      if (csr_ack && csr_rdata != held) begin
        fail("csr_rdata changed while csr_ack was high");
      end
    end
    #0.2;
    csr_req = 1'b0;
    #2.0;
    csr_addr = 12'(rand32());
    csr_wdata = rand32();
    csr_write = 1'(rand32());
    if (done) begin
      start = csr_cycle;
      forever begin
        @(posedge clk_csr);
        #0.1;
        if (!csr_ack || csr_reset_abort) begin
          break;
        end
        if (csr_cycle - start > 2000) begin
          fail("csr_ack never dropped after csr_req");
          break;
        end
      end
    end
    csr_busy = 1'b0;
  endtask

  // Register agent: one transfer at a time from a command queue
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic        check;
    logic [31:0] expected;
    logic [31:0] care;
  } csr_command_t;

  csr_command_t csr_commands [$];
  int          csr_pending = 0;
  logic [31:0] csr_last_value;
  bit          csr_last_done;

  initial begin
    forever begin
      csr_command_t command;
      logic [31:0] value;
      bit done;
      wait (csr_commands.size() > 0);
      command = csr_commands.pop_front();
      csr_transfer(command.write, command.address, command.data, value, done);
      csr_last_value = value;
      csr_last_done = done;
      if (done && command.write) begin
        if (command.address[11:2] == 10'd1) begin
          policy = command.data[3:0];
        end
        for (int b = 0; b < 4; b++) begin
          if (command.address[11:2] == 10'(4 + b) && command.data[7:0] != 0) begin
            way_mask[b] = command.data[7:0];
            if (command.data[7:0] != 8'hFF) begin
              mask_changed[b] = 1'b1;
            end
          end
        end
      end
      if (done && command.check && (value & command.care) != (command.expected & command.care)) begin
        fail($sformatf("register %h reads %h, expected %h", command.address, value & command.care,
                       command.expected & command.care));
      end
      csr_pending--;
    end
  end

  function automatic void csr_post(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input bit check = 1'b0, input logic [31:0] expected = '0,
                                   input logic [31:0] care = '1);
    csr_command_t command;
    command.write = write;
    command.address = address;
    command.data = data;
    command.check = check;
    command.expected = expected;
    command.care = care;
    csr_commands.push_back(command);
    csr_pending++;
  endfunction

  task automatic csr_sync();
    wait (csr_pending == 0);
    #0.01;
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] value);
    csr_post(1'b0, address, 32'd0);
    csr_sync();
    value = csr_last_value;
  endtask

  task automatic csr_write_reg(input logic [11:0] address, input logic [31:0] value);
    csr_post(1'b1, address, value);
    csr_sync();
  endtask

  task automatic csr_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] care = 32'hFFFF_FFFF);
    csr_post(1'b0, address, 32'd0, 1'b1, expected, care);
    csr_sync();
  endtask

  // Check every bank counter against the expected counts, then clear them
  task automatic check_counters(input bit check_held);
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 7; k++) begin
        logic [11:0] address;
        address = 12'(256 + 32 * b + 4 * k);
        if (k != EVENT_REQUEST_HELD || check_held) begin
          csr_post(1'b0, address, 32'd0, 1'b1, 32'(expected_count[b][k]), 32'hFFFF_FFFF);
        end
        csr_post(1'b1, address, 32'd0);
        expected_count[b][k] = 0;
      end
    end
    csr_sync();
  endtask

  // ------------------------------------------------------------------
  // Tests

  // Random traffic over the pool for a number of cycles
  task automatic run_traffic(input int cycles, input int requests, input int hints);
    request_percent = requests;
    hint_percent = hints;
    generator_mode = 1;
    wait_cycles(cycles);
    generator_mode = 0;
  endtask

  // Sustained rate over a window, with the request stream either spread over the banks or random
  task automatic measure_rate(input bit spread, output int req_rate, output int hint_rate);
    int window;
    window = 20000;
    generator_cycle = 0;
    hints_generated = 0;
    generator_mode = spread ? 2 : 3;
    wait_cycles(3000);
    window_open = 1'b1;
    req_window = 0;
    hint_window = 0;
    for (int i = 0; i < 4; i++) begin
      wait_cycles(window / 4);
      $display("bench: cycle %0d, %0d requests and %0d hints in the window so far", cycle, req_window,
               hint_window);
    end
    window_open = 1'b0;
    generator_mode = 0;
    req_rate = req_window * 1000 / window;
    hint_rate = hint_window * 1000 / window;
  endtask

  // Working set of 4 lines in every set, half the filter, so that no fill needs a victim
  task automatic test_workload();
    int req_rate;
    int hint_rate;
    build_pool(4, 256, 0, 1);
    reserved_percent = 0;
    evict_percent = 8;
    unique_percent = 15;
    clean_percent = 30;
    measure_rate(1'b1, req_rate, hint_rate);
    $display("FIGURE req_per_kcycle %0d", req_rate);
    $display("FIGURE hint_per_kcycle %0d", hint_rate);
    $display("FIGURE cycles %0d", cycle);
    if (req_rate < 1000) begin
      fail($sformatf("sustained request rate %0d per 1000 cycles is below one per cycle", req_rate));
    end
    if (hint_rate < 500) begin
      fail($sformatf("sustained hint rate %0d per 1000 cycles is below one per two cycles", hint_rate));
    end
  endtask

  // Same working set, each request to a uniformly random line
  task automatic test_random();
    int req_rate;
    int hint_rate;
    build_pool(4, 256, 0, 1);
    reserved_percent = 1;
    schedule_oldest = 1'b1;
    measure_rate(1'b0, req_rate, hint_rate);
    $display("FIGURE req_per_kcycle_random %0d", req_rate);
    $display("bench: random hints %0d per 1000 cycles", hint_rate);
  endtask

  // ------------------------------------------------------------------
  // Latency

  function automatic logic [38:0] line_of(input int bank, input int set, input int index);
    logic [28:0] tag;
    tag = 29'h0AB_0000 ^ 29'(index * 29'h0040_1403) ^ 29'(set * 29'h0000_0111);
    return make_la(bank, set, tag);
  endfunction

  task automatic probe(input int parity, input logic [4:0] core, input logic [1:0] op, input logic [38:0] la,
                       inout int worst);
    int key;
    int latency;
    wait_quiet(16);
    if ((cycle + 1) % 2 != parity) begin
      wait_cycles(1);
    end
    key = send_request(core, op, la);
    wait_quiet(4);
    if (!sent_cycle.exists(key) || !first_output.exists(key)) begin
      fail($sformatf("latency probe of line %h not seen", la));
      return;
    end
    latency = int'(first_output[key] - sent_cycle[key]);
    if (latency > worst) begin
      worst = latency;
    end
    $display("bench: latency bank %0d op %0d phase %0d: %0d cycles", bank_of(la), op, sent_cycle[key] % 2,
             latency);
  endtask

  task automatic test_latency();
    int worst;
    int pt_latency;
    worst = 0;
    exact_mode = 1'b1;
    record_latency = 1'b1;
    for (int b = 0; b < 4; b++) begin
      for (int parity = 0; parity < 2; parity++) begin
        logic [38:0] line;
        line = line_of(b, 3 + parity, 0);
        probe(parity, 5'd0, OP_RD_SHARED, line, worst);
        probe(parity, 5'd1, OP_RD_SHARED, line, worst);
        probe(parity, 5'd2, OP_RD_UNIQUE, line, worst);
        probe(parity, 5'd2, OP_EVICT, line, worst);
        for (int i = 0; i < NUM_WAYS; i++) begin
          void'(send_request(5'(i), OP_RD_SHARED, line_of(b, 9 + parity, i)));
        end
        probe(parity, 5'd9, OP_RD_SHARED, line_of(b, 9 + parity, 8), worst);
      end
    end
    pt_latency = 0;
    for (int d = 1; d <= 4; d++) begin
      if (pt_mismatch[d] == 0) begin
        pt_latency = (pt_latency == 0) ? d : -1;
      end
    end
    $display("FIGURE latency_cycles %0d", worst);
    $display("FIGURE pt_latency_cycles %0d", pt_latency);
    if (worst > 14) begin
      fail($sformatf("latency %0d cycles exceeds 14", worst));
    end
    if (pt_latency != 2) begin
      fail("pass-through latency is not two cycles");
    end
  endtask

  // ------------------------------------------------------------------
  // Directed cases

  task automatic fill_set(input int bank, input int set, input int first_core, input int count);
    for (int i = 0; i < count; i++) begin
      void'(send_request(5'(first_core + i), OP_RD_SHARED, line_of(bank, set, i)));
    end
    wait_quiet(20);
  endtask

  function automatic int response_spread(input int keys [$]);
    longint first;
    longint last;
    first = -1;
    last = -1;
    foreach (keys[i]) begin
      if (!response_at.exists(keys[i])) begin
        return 100000;
      end
      if (first < 0 || response_at[keys[i]] < first) begin
        first = response_at[keys[i]];
      end
      if (response_at[keys[i]] > last) begin
        last = response_at[keys[i]];
      end
    end
    return int'(last - first);
  endfunction

  task automatic directed_basic(input int b);
    logic [38:0] line;
    line = line_of(b, 1, 0);
    void'(send_request(5'd0, OP_RD_SHARED, line));
    wait_quiet(10);
    void'(send_request(5'd1, OP_RD_SHARED, line));
    wait_quiet(10);
    void'(send_request(5'd6, OP_RD_SHARED, line));
    wait_quiet(10);
    void'(send_request(5'd2, OP_RD_UNIQUE, line));
    wait_quiet(10);
    void'(send_request(5'd2, OP_RD_SHARED, line));
    wait_quiet(10);
    void'(send_request(5'd2, OP_EVICT, line));
    wait_quiet(10);
    void'(send_request(5'd3, OP_EVICT, line));
    void'(send_request(5'd4, OP_RESERVED, line));
    void'(send_request(5'd31, OP_RD_UNIQUE, line));
    wait_quiet(10);
  endtask

  // Victim order: recency, then sharers, then way; bank bits of the victim address
  task automatic directed_victims(input int b);
    fill_set(b, 2, 0, 8);
    send_hint(5'd3, HINT_LRU, line_of(b, 2, 3), 4'd9);
    send_hint(5'd5, HINT_LRU, line_of(b, 2, 5), 4'd12);
    wait_quiet(20);
    void'(send_request(5'd8, OP_RD_SHARED, line_of(b, 2, 8)));
    wait_quiet(10);
    void'(send_request(5'd9, OP_RD_SHARED, line_of(b, 2, 9)));
    wait_quiet(10);
    void'(send_request(5'd10, OP_RD_SHARED, line_of(b, 2, 0)));
    wait_quiet(10);
    void'(send_request(5'd11, OP_RD_SHARED, line_of(b, 2, 10)));
    wait_quiet(10);
    csr_write_reg(12'h004, 32'h3);
    send_hint(5'd2, HINT_LRU, line_of(b, 2, 2), 4'd15);
    wait_quiet(20);
    void'(send_request(5'd12, OP_RD_UNIQUE, line_of(b, 2, 11)));
    wait_quiet(10);
    csr_write_reg(12'h004, 32'hB);
    void'(send_request(5'd13, OP_RD_SHARED, line_of(b, 2, 12)));
    wait_quiet(10);
  endtask

  // R9: the last sharer leaves, then a miss takes the freed way
  task automatic directed_last_sharer(input int b);
    fill_set(b, 12, 0, 8);
    send_hint(5'd4, HINT_CLEAN_EVICT, line_of(b, 12, 4));
    wait_quiet(20);
    void'(send_request(5'd8, OP_RD_SHARED, line_of(b, 12, 8)));
    wait_quiet(10);
    void'(send_request(5'd6, OP_EVICT, line_of(b, 12, 6)));
    wait_quiet(10);
    void'(send_request(5'd9, OP_RD_SHARED, line_of(b, 12, 9)));
    wait_quiet(10);
  endtask

  // R3: operations one slot apart in one set
  task automatic directed_back_to_back(input int b);
    fill_set(b, 20, 0, 8);

    // Fill over a line, then a request for that line, held until the BackInvAck
    slow_ack_core = 0;
    slow_ack_delay = 100;
    void'(send_request(5'd8, OP_RD_SHARED, line_of(b, 20, 8)));
    wait_cycles(1);
    void'(send_request(5'd9, OP_RD_SHARED, line_of(b, 20, 0)));
    expected_count[b][EVENT_REQUEST_HELD]++;
    wait_quiet(10);
    slow_ack_core = -1;

    // Fill, then a second request for the same line
    void'(send_request(5'd10, OP_RD_SHARED, line_of(b, 21, 0)));
    wait_cycles(1);
    void'(send_request(5'd11, OP_RD_SHARED, line_of(b, 21, 0)));
    wait_quiet(10);

    // Fill over a line, then a CleanEvict of that line
    void'(send_request(5'd12, OP_RD_SHARED, line_of(b, 20, 12)));
    wait_cycles(2);
    send_hint(5'd9, HINT_CLEAN_EVICT, line_of(b, 20, 0));
    wait_quiet(20);
    void'(send_request(5'd13, OP_RD_UNIQUE, line_of(b, 20, 12)));
    wait_quiet(10);

    // CleanEvict of a sole sharer, then a miss with a recency tie
    send_hint(5'd4, HINT_CLEAN_EVICT, line_of(b, 20, 4));
    wait_cycles(2);
    void'(send_request(5'd14, OP_RD_SHARED, line_of(b, 20, 14)));
    wait_quiet(10);

    // LruHint right behind the fill of its line
    void'(send_request(5'd17, OP_RD_SHARED, line_of(b, 20, 12)));
    wait_quiet(10);
    void'(send_request(5'd15, OP_RD_SHARED, line_of(b, 20, 15)));
    wait_cycles(2);
    send_hint(5'd15, HINT_LRU, line_of(b, 20, 15), 4'd15);
    wait_quiet(20);
    void'(send_request(5'd16, OP_RD_SHARED, line_of(b, 20, 16)));
    wait_quiet(10);
  endtask

  // R5: ten misses with victims, then forty hits without snoops, one operation every two cycles
  task automatic directed_issue_rate(input int b);
    int keys [$];
    int spread;
    fill_set(b, 30, 0, 8);
    ack_delay_min = 1;
    ack_delay_max = 2;
    for (int i = 0; i < 10; i++) begin
      keys.push_back(send_request(5'(8 + i), OP_RD_SHARED, line_of(b, 30, 8 + i)));
    end
    wait_quiet(10);
    spread = response_spread(keys);
    $display("bench: ten misses with victims in bank %0d answered over %0d cycles", b, spread);
    if (spread > 18) begin
      fail($sformatf("ten misses with victims in bank %0d took %0d cycles, not one every two cycles", b,
                     spread));
    end

    for (int i = 0; i < 10; i++) begin
      void'(send_request(5'd0, OP_RD_SHARED, line_of(b, 31 + i / 5, i)));
    end
    wait_quiet(10);
    for (int i = 0; i < 10; i++) begin
      void'(send_request(5'd1, OP_RD_SHARED, line_of(b, 31 + i / 5, i)));
    end
    wait_quiet(10);
    keys.delete();
    for (int c = 2; c < 6; c++) begin
      for (int i = 0; i < 10; i++) begin
        keys.push_back(send_request(5'(c), OP_RD_SHARED, line_of(b, 31 + i / 5, i)));
      end
    end
    wait_quiet(10);
    spread = response_spread(keys);
    $display("bench: forty hits in bank %0d answered over %0d cycles, sent over %0d", b, spread,
             sent_cycle[keys[39]] - sent_cycle[keys[0]]);
    if (spread > 78) begin
      fail($sformatf("forty hits without snoops in bank %0d took %0d cycles, not one every two cycles", b,
                     spread));
    end
    ack_delay_max = 4;
  endtask

  // R8: way mask limits fills, masked ways still hit, zero is refused
  task automatic directed_way_mask(input int b);
    logic [11:0] address;
    address = 12'(16 + 4 * b);
    csr_write_reg(address, 32'h01);
    void'(send_request(5'd0, OP_RD_SHARED, line_of(b, 40, 0)));
    wait_quiet(10);
    void'(send_request(5'd1, OP_RD_SHARED, line_of(b, 40, 1)));
    wait_quiet(10);
    csr_write_reg(address, 32'h02);
    void'(send_request(5'd2, OP_RD_SHARED, line_of(b, 40, 2)));
    wait_quiet(10);
    csr_write_reg(address, 32'h01);
    void'(send_request(5'd3, OP_RD_SHARED, line_of(b, 40, 2)));
    wait_quiet(10);
    csr_write_reg(address, 32'h00);
    csr_expect(address, 32'h01, 32'hFF);
    csr_expect(12'h00C, 32'd1, 32'hFFFF);
    void'(send_request(5'd4, OP_RD_SHARED, line_of(b, 40, 3)));
    wait_quiet(10);
    csr_write_reg(12'h00C, 32'd0);
    csr_expect(12'h00C, 32'd0, 32'hFFFF);
    csr_write_reg(address, 32'hFF);
  endtask

  // Second review case 1: a read of a line whose back-invalidation is in flight waits for the last ack
  task automatic directed_held_read(input int b);
    int held_key;
    void'(send_request(5'd20, OP_RD_UNIQUE, line_of(b, 7, 0)));
    wait_quiet(10);
    for (int i = 1; i < 8; i++) begin
      void'(send_request(5'(20 + i), OP_RD_SHARED, line_of(b, 7, i)));
    end
    wait_quiet(10);
    slow_ack_core = 20;
    slow_ack_delay = 150;
    void'(send_request(5'd28, OP_RD_SHARED, line_of(b, 7, 8)));
    wait_cycles(1);
    held_key = send_request(5'd29, OP_RD_SHARED, line_of(b, 7, 0), 1'b1);
    expected_count[b][EVENT_REQUEST_HELD]++;

    // Hints go on while the read is held
    wait_cycles(30);
    send_hint(5'd23, HINT_LRU, line_of(b, 7, 3), 4'd7);
    predict_later(held_key);
    wait_quiet(10);
    slow_ack_core = -1;
  endtask

  // Second review case 2: CleanEvict and re-read of one core in one cycle, hint credits exhausted
  task automatic directed_clean_and_reread(input int b);
    logic [38:0] line;
    longint start;
    line = line_of(b, 9, 0);
    void'(send_request(5'd3, OP_RD_SHARED, line));
    wait_quiet(10);
    void'(send_request(5'd4, OP_RD_SHARED, line));
    wait_quiet(10);
    hint_credit_ran_out = 1'b0;
    for (int i = 0; i < 30; i++) begin
      send_hint(5'(10 + i % 6), HINT_LRU, line_of(b, 100 + i, 0), 4'd1);
    end
    send_hint(5'd3, HINT_CLEAN_EVICT, line);
    void'(send_request(5'd3, OP_RD_SHARED, line));
    wait_quiet(20);
    if (!hint_credit_ran_out) begin
      fail("hint credits never ran out in the CleanEvict and re-read case");
    end
    if (last_hint_cycle[3] != last_req_cycle[3]) begin
      fail("CleanEvict and re-read did not reach the pins in one cycle");
    end
    void'(send_request(5'd5, OP_RD_UNIQUE, line));
    wait_quiet(10);
  endtask

  // R4: a burst to one bank does not hold back the other banks
  task automatic directed_burst(input int b);
    int keys [$];
    for (int i = 0; i < 14; i++) begin
      void'(send_request(5'(i), OP_RD_SHARED, line_of(b, 50 + i, 0)));
    end
    for (int other = 1; other < 4; other++) begin
      keys.push_back(send_request(5'(20 + other), OP_RD_SHARED, line_of((b + other) % 4, 50, 0)));
    end
    wait_quiet(10);
    foreach (keys[i]) begin
      int latency;
      latency = 1000;
      if (first_output.exists(keys[i])) begin
        latency = int'(first_output[keys[i]] - sent_cycle[keys[i]]);
      end
      if (latency > 16) begin
        fail($sformatf("request to another bank behind a burst took %0d cycles", latency));
      end
    end
  endtask

  // Hint kinds that are dropped, counted or not
  task automatic directed_hint_kinds(input int b);
    logic [38:0] line;
    line = line_of(b, 60, 0);
    send_hint(5'd1, HINT_RESERVED, line);
    send_hint(5'd2, HINT_BACKINV_ACK, line);
    expected_count[b][EVENT_HINT_DROPPED]++;
    send_hint(5'd3, HINT_LRU, line, 4'd3);
    send_hint(5'd4, HINT_CLEAN_EVICT, line);
    wait_quiet(20);
    void'(send_request(5'd5, OP_RD_SHARED, line));
    void'(send_request(5'd6, OP_RD_SHARED, line));
    wait_quiet(10);
    csr_write_reg(12'h004, 32'h8);
    send_hint(5'd3, HINT_LRU, line_of(b, 60, 1), 4'd3);
    send_hint(5'd4, HINT_CLEAN_EVICT, line_of(b, 60, 1));
    send_hint(5'd5, HINT_CLEAN_EVICT, line);
    wait_quiet(20);
    void'(send_request(5'd7, OP_RD_UNIQUE, line));
    wait_quiet(10);
    csr_write_reg(12'h004, 32'hB);
    send_hint(5'd7, HINT_CLEAN_EVICT, line);
    wait_quiet(20);
    void'(send_request(5'd8, OP_RD_SHARED, line));
    void'(send_request(5'd9, OP_RD_SHARED, line));
    wait_quiet(10);

    // One hint kind enabled at a time
    csr_write_reg(12'h004, 32'hA);
    send_hint(5'd8, HINT_CLEAN_EVICT, line);
    send_hint(5'd9, HINT_LRU, line, 4'd5);
    wait_quiet(20);
    void'(send_request(5'd10, OP_RD_UNIQUE, line));
    wait_quiet(10);
    csr_write_reg(12'h004, 32'h9);
    send_hint(5'd10, HINT_CLEAN_EVICT, line);
    send_hint(5'd10, HINT_LRU, line, 4'd6);
    wait_quiet(20);
    void'(send_request(5'd11, OP_RD_UNIQUE, line));
    wait_quiet(10);
    csr_write_reg(12'h004, 32'hB);
  endtask

  // Output order: the grant of L to core 0 and the BackInvalidate of L that the next fill sends
  task automatic directed_output_order(input int b);
    logic [38:0] line;
    line = line_of(b, 140, 0);
    csr_write_reg(12'(16 + 4 * b), 32'h80);

    // Response link stopped: the BackInvalidate must wait behind both grants
    hold_rsp_credits = 1'b1;
    void'(send_request(5'd0, OP_RD_SHARED, line));
    void'(send_request(5'd1, OP_RD_SHARED, line_of(b, 140, 1)));
    wait_cycles(60);
    hold_rsp_credits = 1'b0;
    wait_quiet(10);

    // Snoop link stopped: a later grant must wait behind the SnpInvalidate
    void'(send_request(5'd3, OP_RD_SHARED, line_of(b, 141, 0)));
    wait_quiet(10);
    hold_snp_credits = 1'b1;
    void'(send_request(5'd2, OP_RD_UNIQUE, line_of(b, 141, 0)));
    void'(send_request(5'd4, OP_RD_SHARED, line_of(b, 142, 0)));
    wait_cycles(60);
    hold_snp_credits = 1'b0;
    wait_quiet(10);

    // Both links free, fill right behind the grant of its victim
    void'(send_request(5'd5, OP_RD_SHARED, line_of(b, 143, 0)));
    void'(send_request(5'd6, OP_RD_SHARED, line_of(b, 143, 1)));
    void'(send_request(5'd7, OP_RD_SHARED, line_of(b, 143, 0)));
    expected_count[b][EVENT_REQUEST_HELD]++;
    wait_quiet(10);
    csr_write_reg(12'(16 + 4 * b), 32'hFF);
  endtask

  // Two requests for a line under back-invalidation, the second right behind the first
  task automatic directed_second_held(input int b);
    logic [38:0] line;
    line = line_of(b, 144, 0);
    csr_write_reg(12'(16 + 4 * b), 32'h80);
    void'(send_request(5'd0, OP_RD_SHARED, line));
    wait_quiet(10);
    slow_ack_core = 0;
    slow_ack_delay = 80;
    void'(send_request(5'd1, OP_RD_SHARED, line_of(b, 144, 1)));
    if (b >= 2) begin
      wait_cycles(30);
    end
    void'(send_request(5'd2, OP_RD_SHARED, line));
    if (b % 2 == 1) begin
      wait_cycles(1);
    end
    void'(send_request(5'd3, OP_RD_SHARED, line));
    expected_count[b][EVENT_REQUEST_HELD]++;
    wait_quiet(10);
    slow_ack_core = -1;
    csr_write_reg(12'(16 + 4 * b), 32'hFF);
  endtask

  // Requests to one bank that fill fresh sets, enough to back up into the front end
  function automatic void filler_requests(input int b, input int count, input int first_set);
    for (int i = 0; i < count; i++) begin
      void'(send_request(5'(8 + i % 20), OP_RD_SHARED, line_of(b, first_set + i % 24, 10 + i / 24)));
    end
  endfunction

  // A CleanEvict that the front end marks fill_pending reaches the bank first, misses and is dropped, so
  // the core keeps its bit and a later RdUnique from another core snoops it
  task automatic directed_fill_pending(input int b, input bit hints_backed_up);
    logic [38:0] line;
    int key;
    int extra;
    line = line_of(b, 146 + int'(hints_backed_up), 0);

    // Stop the response link and fill the bank's queue and result buffer
    hold_rsp_credits = 1'b1;
    extra = rsp_given - rsp_received;
    filler_requests(b, extra + 16, hints_backed_up ? 200 : 170);
    if (hints_backed_up) begin
      for (int i = 0; i < 24; i++) begin
        send_hint(5'd31, HINT_LRU, line_of(b, 230 + i % 20, 0), 4'd2);
      end
    end
    wait_cycles(60);
    key = send_request(5'd0, OP_RD_SHARED, line, 1'b1);
    wait_cycles(20);
    if (req_returned - req_sent >= REQ_INGRESS_DEPTH) begin
      fail($sformatf("bank %0d: the request did not wait in the front end", b));
    end
    send_hint(5'd0, HINT_CLEAN_EVICT, line);
    predict_later(key);
    if (hints_backed_up) begin
      while (last_hint_cycle[0] < last_req_cycle[0]) begin
        wait_cycles(1);
      end
    end else begin
      wait_cycles(30);
    end
    hold_rsp_credits = 1'b0;
    wait_quiet(10);
    void'(send_request(5'd1, OP_RD_UNIQUE, line));
    wait_quiet(10);
  endtask

  // Set the slow core's ack delay for each fill's BackInvalidate as it arrives, a step longer for each
  // fill, so that the table entries free one at a time and in order
  task automatic stagger_slow_acks(input int keys [$], input int first_delay, input int step);
    int seen;
    longint start;
    seen = 0;
    start = cycle;
    while (seen < keys.size()) begin
      slow_ack_delay = first_delay + step * seen;
      wait_cycles(1);
      while (seen < keys.size() && backinv.exists(keys[seen])) begin
        seen++;
      end
      if (cycle - start > SNOOP_WAIT) begin
        fail($sformatf("BackInvalidate of fill %0d of %0d never came", seen, keys.size()));
        return;
      end
    end
  endtask

  // BACKINV_DEPTH back-invalidations in flight fill the bank's table, one more fill waits for an ack, and
  // an Evict of each victim line waits for that line's last ack.
  // Lines 2 and 3 of sets 64 on, since the snoop backlog case uses line 1 of sets 73 on.
  task automatic directed_table_depth(input int b);
    int keys [$];
    int late_key;
    int first_delay;
    longint start;
    start = cycle;
    csr_write_reg(12'(16 + 4 * b), 32'h01);

    // Fill the victims, odd entries with a second holder
    for (int i = 0; i <= BACKINV_DEPTH; i++) begin
      void'(send_request(5'd0, OP_RD_SHARED, line_of(b, 64 + i, 2)));
      if (i % 2 == 1) begin
        void'(send_request(5'd30, OP_RD_SHARED, line_of(b, 64 + i, 2)));
      end
    end
    wait_quiet(10);

    // Evict each victim line from another core behind the fills
    first_delay = 120;
    slow_ack_core = 0;
    for (int i = 0; i < BACKINV_DEPTH; i++) begin
      keys.push_back(send_request(5'(1 + i), OP_RD_SHARED, line_of(b, 64 + i, 3)));
    end
    late_key = send_request(5'(1 + BACKINV_DEPTH), OP_RD_SHARED, line_of(b, 64 + BACKINV_DEPTH, 3));
    for (int i = 0; i < BACKINV_DEPTH; i++) begin
      void'(send_request(5'(16 + i), OP_EVICT, line_of(b, 64 + i, 2)));
    end

    // The late fill takes the first entry freed, so only the Evict of that entry's line is not held
    expected_count[b][EVENT_REQUEST_HELD] += BACKINV_DEPTH - 1;
    stagger_slow_acks(keys, first_delay, 8);
    slow_ack_core = -1;
    wait_quiet(10);

    // Check the answer times
    foreach (keys[i]) begin
      if (!response_at.exists(keys[i])) begin
        fail($sformatf("bank %0d: fill %0d of %0d with a victim was not answered", b, i, BACKINV_DEPTH));
      end else if (response_at[keys[i]] - sent_cycle[keys[i]] > 40) begin
        fail($sformatf("bank %0d: fill %0d of %0d with a victim waited for a back-invalidation entry", b, i,
                       BACKINV_DEPTH));
      end
    end
    if (response_at.exists(late_key)) begin
      if (response_at[late_key] - sent_cycle[late_key] < first_delay - 30) begin
        fail($sformatf("bank %0d: one more fill with a victim issued while %0d awaited their acks", b,
                       BACKINV_DEPTH));
      end
      $display("bench: bank %0d late fill answered after %0d cycles, case took %0d cycles", b,
               response_at[late_key] - sent_cycle[late_key], cycle - start);
    end
    csr_write_reg(12'(16 + 4 * b), 32'hFF);
  endtask

  // Snoop link stopped while a bank has more snoops to send than its result buffer holds
  task automatic directed_snoop_backlog(input int b);
    int count;
    for (int i = 0; i < 27; i++) begin
      void'(send_request(5'd0, OP_RD_SHARED, line_of(b, 73 + i, 1)));
    end
    wait_quiet(10);
    hold_snp_credits = 1'b1;
    count = snp_given - snp_received + RESULT_FIFO_DEPTH + 4;
    for (int i = 0; i < count && i < 27; i++) begin
      void'(send_request(5'd1, OP_RD_UNIQUE, line_of(b, 73 + i, 1)));
    end
    wait_cycles(80);
    hold_snp_credits = 1'b0;
    wait_quiet(10);
  endtask

  // Rule 4 at every pair of request and hint queue slots: CleanEvict then a read again by one core, with
  // hints queued ahead of the CleanEvict in the bank
  task automatic directed_hint_order(input int b);
    for (int i = 0; i < 32; i++) begin
      void'(send_request(5'd3, OP_RD_SHARED, line_of(b, 100 + i, 20)));
      void'(send_request(5'd4, OP_RD_SHARED, line_of(b, 100 + i, 20)));
    end
    wait_quiet(10);

    // Three requests and five or six hints a round move both queues through all their slot pairs
    for (int i = 0; i < 32; i++) begin
      logic [38:0] line;
      line = line_of(b, 100 + i, 20);
      void'(send_request(5'd6, OP_EVICT, line_of(b, 100 + i, 21)));
      wait_quiet(4);
      for (int f = 0; f < 4 + int'(i % 8 == 7); f++) begin
        send_hint(5'd31, HINT_LRU, line_of(b, 132 + f, 0), 4'd1);
      end
      send_hint(5'd3, HINT_CLEAN_EVICT, line);
      void'(send_request(5'd3, OP_RD_SHARED, line));
      wait_quiet(4);
      void'(send_request(5'd5, OP_RD_UNIQUE, line));
      wait_quiet(4);
    end
  endtask

  // Twelve CleanEvicts of one line back to back behind a full bank hint queue, so that the front end's
  // hint buffer fills in every slot
  task automatic directed_hint_burst(input int b);
    logic [38:0] line;
    line = line_of(b, 133, 0);
    for (int c = 0; c < 12; c++) begin
      void'(send_request(5'(c), OP_RD_SHARED, line));
    end
    wait_quiet(10);
    for (int f = 0; f < 6; f++) begin
      send_hint(5'd31, HINT_LRU, line_of(b, 134 + f, 0), 4'd3);
    end
    for (int c = 0; c < 12; c++) begin
      send_hint(5'(c), HINT_CLEAN_EVICT, line);
    end
    wait_quiet(20);
    void'(send_request(5'd20, OP_RD_UNIQUE, line));
    wait_quiet(10);
  endtask

  // A read again between two CleanEvicts of one core. The first holds the request in the front end, and
  // the second arrives while it waits and is marked fill_pending. Two hints between them keep the second
  // in the front end until the bank has issued the first, so only the front end's hold keeps the read
  // behind it (three, with a partner that used each credit in the cycle of its pulse, left no margin). Requests stalled in another bank put the read in request buffer slot "slot", and the
  // number of hints ahead moves the second CleanEvict through the hint buffer slots.
  task automatic directed_fill_pending_between(input int b, input int slot);
    logic [38:0] lines [6];
    int keys [6];
    int other;
    int stalled;
    other = (b + 1) % 4;
    for (int k = 0; k < 6; k++) begin
      lines[k] = line_of(b, 148, 6 * slot + k);
      void'(send_request(5'd0, OP_RD_SHARED, lines[k]));
      void'(send_request(5'd1, OP_RD_SHARED, lines[k]));
    end
    wait_quiet(10);

    // Stall the other bank with the response link stopped, leaving "slot" requests in the front end
    hold_rsp_credits = 1'b1;
    stalled = rsp_given - rsp_received + RESULT_FIFO_DEPTH + BANK_QUEUE_DEPTH;
    for (int i = 0; i < stalled; i++) begin
      void'(send_request(5'(8 + i % 20), OP_RD_SHARED, line_of(other, 164 + i % 30, 10 + i / 30)));
    end
    wait_cycles(stalled + 20);
    while (req_returned - req_sent > REQ_INGRESS_DEPTH - slot) begin
      void'(send_request(5'(8 + stalled % 20), OP_RD_SHARED, line_of(other, 164 + stalled % 30, 10 + stalled / 30)));
      stalled++;
      wait_cycles(12);
    end

    for (int k = 0; k < 6; k++) begin
      // Fill the hint buffer, then CleanEvict, read, two hints, CleanEvict
      watch_core = 0;
      watch_sent.delete();
      watch_cycle.delete();
      watch_pulse.delete();
      for (int f = 0; f < 12 + k; f++) begin
        send_hint(5'd31, HINT_LRU, line_of(b, 150 + f % 12, 0), 4'd3);
      end
      send_hint(5'd0, HINT_CLEAN_EVICT, lines[k]);
      keys[k] = send_request(5'd0, OP_RD_SHARED, lines[k], 1'b1);
      for (int f = 0; f < 2; f++) begin
        send_hint(5'd31, HINT_LRU, line_of(b, 162 + f, 0), 4'd3);
      end
      send_hint(5'd0, HINT_CLEAN_EVICT, lines[k]);
      predict_later(keys[k]);
      wait_cycles(1);
      while (queued_hints > 0) begin
        wait_cycles(1);
      end
      wait_cycles(30);
      watch_core = -1;

      // The second CleanEvict must reach the front end's link register no later than the cycle in which
      // the front end sends the first to the bank, since the read can follow in the next cycle. The first's
      // credit pulse (number sent + HINT_INGRESS_DEPTH) leaves three cycles after that cycle: the lane
      // register, the return count and the credit register.
      if (watch_sent.size() != 2) begin
        fail($sformatf("bank %0d: %0d CleanEvicts seen leaving the partner", b, watch_sent.size()));
      end else if (!watch_pulse.exists(watch_sent[0] + HINT_INGRESS_DEPTH)
                   || watch_pulse[watch_sent[0] + HINT_INGRESS_DEPTH] < watch_cycle[1] + 4) begin
        fail($sformatf("bank %0d: the second CleanEvict was sent after the read could leave the front end", b));
      end
    end
    hold_rsp_credits = 1'b0;
    wait_quiet(10);
    for (int k = 0; k < 6; k++) begin
      void'(send_request(5'd2, OP_RD_UNIQUE, lines[k]));
    end
    wait_quiet(10);
  endtask

  // A request written into a buffer slot is not held by a waiting hint that matched the request that
  // used the slot before. The snoop link is stopped so that bank "other" backs up into request buffer
  // slots 0 to slot-1. A read of core X then passes through slot "slot", an LruHint of core X for the same
  // line waits in the hint buffer behind a flood of hints, and a read of a third bank takes slot "slot"
  // while the hint waits. That read meets the idle-slice latency, since no ordering rule holds it.
  int stale_uses [4];

  task automatic directed_stale_follow(input int b, input int slot);
    int other;
    int third;
    int set;
    int stalled;
    int worst;
    other = (b + 1) % 4;
    third = (b + 2) % 4;
    set = slot < 6 ? 224 + slot : 244 + slot;
    worst = 0;

    // Back up bank "other" with SnpInvalidates that cannot leave
    hold_snp_credits = 1'b1;
    if (slot > 0) begin
      stalled = snp_given - snp_received + RESULT_FIFO_DEPTH + BANK_QUEUE_DEPTH - 3;
      for (int i = 0; i < stalled; i++) begin
        void'(send_request(5'(2 + (stale_uses[other] / 27) % 8), OP_RD_UNIQUE,
                           line_of(other, 73 + stale_uses[other] % 27, 1)));
        stale_uses[other]++;
      end
      wait_cycles(stalled + 30);
      while (req_returned - req_sent > REQ_INGRESS_DEPTH - slot) begin
        void'(send_request(5'(2 + (stale_uses[other] / 27) % 8), OP_RD_UNIQUE,
                           line_of(other, 73 + stale_uses[other] % 27, 1)));
        stale_uses[other]++;
        wait_cycles(12);
      end
    end

    for (int k = 0; k < 6; k++) begin
      logic [38:0] line;
      int key;
      int latency;
      longint start;
      line = line_of(b, set, k);

      // Read through the slot, then flood the bank's hints and queue the LruHint behind them
      void'(send_request(5'(24 + k), OP_RD_SHARED, line));
      wait_cycles(8);
      for (int f = 0; f < 12 + k; f++) begin
        send_hint(5'd31, HINT_LRU, line_of(b, 150 + f % 12, 0), 4'd3);
      end
      send_hint(5'(24 + k), HINT_LRU, line, 4'd5);
      wait_cycles(1);
      while (queued_hints > 0) begin
        wait_cycles(1);
      end

      // Read another bank while the hint waits
      key = send_request(5'd30, OP_RD_SHARED, line_of(third, set, 8 + k));
      start = cycle;
      while (!first_output.exists(key) && cycle - start < 400) begin
        wait_cycles(1);
      end
      latency = first_output.exists(key) ? int'(first_output[key] - sent_cycle[key]) : 1000;
      worst = latency > worst ? latency : worst;
      if (latency > 14) begin
        fail($sformatf("bank %0d: read in request slot %0d took %0d cycles behind an LruHint of another line",
                       third, slot, latency));
      end
    end
    $display("bench: request slot %0d, %0d requests held in bank %0d, reads of bank %0d within %0d cycles", slot,
             REQ_INGRESS_DEPTH - (req_returned - req_sent), other, third, worst);
    hold_snp_credits = 1'b0;
    wait_quiet(10);
  endtask

  // A third request must wait while the two oldest eligible requests leave. The response link is stopped
  // while banks "first" and "first"+1 fill up and the front end holds eight reads of the first bank and
  // four of the second. Once the link runs again, both banks return a credit every two cycles, so the two
  // heads leave together, and the reads sent after the first credit refill the request buffer. The ninth,
  // a read of bank "first"+2, lands in slot 4 behind heads in slots 5 and 7, and its core's CleanEvict of
  // the line arrives in the next cycle, while hints of bank "first"+3 wait in the hint buffer. The read
  // still waits, so the hint is marked fill_pending, reaches the bank first and is dropped. Sent with the
  // two heads, the read would be answered first and the CleanEvict would clear the core's bit. (With a
  // partner that used each credit in the cycle of its pulse, the tenth after nine refill reads landed in
  // slot 6; taken a cycle later, as the link requires, the tenth lands in the cycle in which the front end
  // sends a pair, is one of the next two, and leaves as its CleanEvict arrives.)
  int third_uses [4];

  function automatic int third_read(input int b);
    int key;
    key = send_request(5'(1 + third_uses[b] % 8), OP_RD_SHARED, line_of(b, 13 + third_uses[b] / 8,
                                                                      third_uses[b] % 8));
    third_uses[b]++;
    return key;
  endfunction

  // Send reads to one bank, one at a time, until exactly "count" requests wait in the front end
  task automatic fill_until_waiting(input int b, input int count);
    while (REQ_INGRESS_DEPTH - (req_returned - req_sent) < count) begin
      void'(third_read(b));
      wait_cycles(12);
    end
    if (REQ_INGRESS_DEPTH - (req_returned - req_sent) != count) begin
      fail($sformatf("third request: %0d requests wait in the front end, not %0d",
                     REQ_INGRESS_DEPTH - (req_returned - req_sent), count));
    end
  endtask

  task automatic directed_third_request(input int first);
    string order;
    int keys [$];
    int key;
    int returned;
    logic [38:0] line;
    int banks [4];
    for (int k = 0; k < 4; k++) begin
      banks[k] = (first + k) % 4;
      third_uses[banks[k]] = 0;
    end
    line = line_of(banks[2], 41, 0);

    // Stop the response link, fill the first bank and leave eight of its reads in the front end
    hold_rsp_credits = 1'b1;
    for (int i = 0; i < RESULT_FIFO_DEPTH + BANK_QUEUE_DEPTH; i++) begin
      void'(third_read(banks[0]));
    end
    wait_cycles(40);
    fill_until_waiting(banks[0], 1);
    for (int i = 0; i < 7; i++) begin
      void'(third_read(banks[0]));
    end
    wait_cycles(20);

    // Fill the second bank and leave four of its reads behind them
    for (int i = 0; i < RESULT_FIFO_DEPTH + BANK_QUEUE_DEPTH; i++) begin
      void'(third_read(banks[1]));
    end
    wait_cycles(40);
    fill_until_waiting(banks[1], 9);
    for (int i = 0; i < 3; i++) begin
      void'(third_read(banks[1]));
    end
    wait_cycles(20);
    if (req_returned - req_sent != 0) begin
      fail($sformatf("third request: the front end holds %0d requests, not %0d", REQ_INGRESS_DEPTH
                     - (req_returned - req_sent), REQ_INGRESS_DEPTH));
    end

    // Queue the refill, the read and its CleanEvict, then start the response link
    order = "00110101";
    foreach (order[i]) begin
      keys.push_back(third_read(banks[order[i] == "0" ? 0 : 1]));
    end
    key = send_request(5'd20, OP_RD_SHARED, line, 1'b1);
    keys.push_back(key);
    send_hint(5'd20, HINT_CLEAN_EVICT, line);
    predict_later(key);
    returned = req_returned;
    hold_rsp_credits = 1'b0;

    // Queue hints of the fourth bank once the first credit is back
    while (req_returned == returned) begin
      wait_cycles(1);
    end
    for (int f = 0; f < 8; f++) begin
      send_hint(5'd31, HINT_LRU, line_of(banks[3], 42, f), 4'd3);
    end
    wait_quiet(10);

    // Check that the reads left the partner in consecutive cycles and the CleanEvict right behind them
    for (int i = 1; i < keys.size(); i++) begin
      if (sent_cycle[keys[i]] != sent_cycle[keys[i - 1]] + 1) begin
        fail($sformatf("third request: read %0d of the refill sent %0d cycles after the one before", i,
                       sent_cycle[keys[i]] - sent_cycle[keys[i - 1]]));
      end
    end
    if (last_hint_cycle[20] != sent_cycle[key] + 1) begin
      fail("third request: the CleanEvict did not follow its read by one cycle");
    end

    // Require the core to be snooped, since the dropped CleanEvict left its bit set
    void'(send_request(5'd21, OP_RD_UNIQUE, line));
    wait_quiet(10);
  endtask

  task automatic test_directed();
    exact_mode = 1'b1;
    record_latency = 1'b1;
    for (int b = 0; b < 4; b++) begin
      $display("bench: bank %0d basic operations, victim order, last sharer", b);
      directed_basic(b);
      directed_victims(b);
      directed_last_sharer(b);
    end
    for (int b = 0; b < 4; b++) begin
      $display("bench: bank %0d back-to-back operations, issue rate", b);
      directed_back_to_back(b);
      directed_issue_rate(b);
    end
    $display("bench: way masks");
    directed_way_mask(3);
    directed_way_mask(0);
    $display("bench: read held behind a back-invalidation");
    directed_held_read(0);
    directed_held_read(2);
    $display("bench: CleanEvict and re-read in one cycle");
    directed_clean_and_reread(1);
    directed_clean_and_reread(3);
    $display("bench: burst to one bank");
    directed_burst(0);
    directed_burst(2);
    $display("bench: hint kinds");
    for (int b = 0; b < 4; b++) begin
      directed_hint_kinds(b);
    end
    for (int b = 0; b < 4; b++) begin
      $display("bench: bank %0d output order, second request under back-invalidation, fill_pending", b);
      directed_output_order(b);
      directed_second_held(b);
      directed_fill_pending(b, 1'b0);
      directed_fill_pending(b, 1'b1);
    end
    $display("bench: read between two CleanEvicts at every request and hint buffer slot");
    for (int slot = 0; slot < REQ_INGRESS_DEPTH; slot++) begin
      directed_fill_pending_between(slot % 4, slot);
    end
    for (int b = 0; b < 4; b++) begin
      $display("bench: bank %0d back-invalidation table depth, snoop backlog", b);
      directed_table_depth(b);
      directed_snoop_backlog(b);
    end
    $display("bench: read in a request slot that a waiting hint matched before, every buffer slot");
    for (int slot = 0; slot < REQ_INGRESS_DEPTH; slot++) begin
      directed_stale_follow(slot % 4, slot);
    end
    $display("bench: CleanEvict and read again at every queue slot pair");
    directed_hint_order(2);
    $display("bench: CleanEvicts of twelve holders in one burst");
    directed_hint_burst(1);
    $display("bench: third request behind the two oldest, with its CleanEvict one cycle later");
    directed_third_request(0);
    wait_quiet(20);
    check_counters(1'b1);
    for (int b = 0; b < 4; b++) begin
      if (predictions[b].size() != 0) begin
        fail($sformatf("bank %0d has %0d predictions left", b, predictions[b].size()));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Register port

  int zero_mask_writes = 0;
  bit traffic_running = 1'b0;

  // Random mask and policy writes while traffic runs
  task automatic csr_churn(input bit with_policy);
    while (traffic_running) begin
      int b;
      logic [7:0] value;
      b = urange(0, 3);
      value = chance(15) ? 8'h00 : 8'(rand32());
      if (value == 0) begin
        zero_mask_writes++;
      end

      // The bank takes the mask before the register port acknowledges the write
      if (value != 0 && value != 8'hFF) begin
        mask_changed[b] = 1'b1;
      end
      csr_write_reg(12'(16 + 4 * b), {24'd0, value});
      if (with_policy && chance(30)) begin
        csr_write_reg(12'h004, {28'd0, 4'(rand32())});
      end
      repeat (urange(10, 60)) @(posedge clk_csr);
    end
  endtask

  // Build a flit that is sent without a credit and never recorded
  function automatic message_t overflow_flit(input bit is_hint, input logic [4:0] core, input logic [1:0] kind,
                                             input logic [38:0] la);
    message_t message;
    message = '0;
    message.is_hint = is_hint;
    message.core = core;
    message.kind = kind;
    message.la = la;
    if (!is_hint) begin
      message.tag = next_tag[core];
      next_tag[core] = next_tag[core] + 18'd1;
    end
    return message;
  endfunction

  task automatic wait_overflow_sent();
    longint start;
    start = cycle;
    while (overflow_requests.size() > 0 || overflow_hints.size() > 0) begin
      wait_cycles(1);
      if (cycle - start > 2000) begin
        fail("the partner never ran out of credits for the overflow flit");
        overflow_requests.delete();
        overflow_hints.delete();
        return;
      end
    end
    wait_cycles(20);
  endtask

  // Thirty hints to one bank, faster than it takes them, so that the hint credits run out
  task automatic flood_hints(input int b);
    for (int i = 0; i < 30; i++) begin
      send_hint(5'd31, HINT_LRU, line_of(b, 160 + i, 0), 4'd1);
    end
  endtask

  task automatic clear_counters();
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 7; k++) begin
        csr_post(1'b1, 12'(256 + 32 * b + 4 * k), 32'd0);
        expected_count[b][k] = 0;
      end
    end
    csr_sync();
  endtask

  task automatic test_csr();
    logic [31:0] value;
    logic [38:0] overflow_line;

    // Reset values and read-only registers
    $display("bench: register reset values");
    csr_expect(12'h000, BLOCK_ID);
    csr_expect(12'h004, 32'hB, 32'hF);
    csr_expect(12'h008, 32'hF1, 32'hF1);
    csr_expect(12'h00C, 32'd0, 32'hFFFF);
    for (int b = 0; b < 4; b++) begin
      csr_expect(12'(16 + 4 * b), 32'hFF, 32'hFF);
      for (int k = 0; k < 7; k++) begin
        csr_expect(12'(256 + 32 * b + 4 * k), 32'd0);
      end
    end
    csr_expect(12'h180, 32'd0);
    foreach (unmapped_addresses[i]) begin
      csr_expect(unmapped_addresses[i], 32'd0);
      csr_write_reg(unmapped_addresses[i], 32'hFFFF_FFFF);
      csr_expect(unmapped_addresses[i], 32'd0);
    end
    csr_write_reg(12'h000, 32'd0);
    csr_expect(12'h000, BLOCK_ID);
    csr_write_reg(12'h008, 32'd0);
    csr_expect(12'h008, 32'hF1, 32'hF1);
    csr_expect(12'h003, BLOCK_ID);
    csr_expect(12'h006, 32'hB, 32'hF);

    // Writable registers
    $display("bench: register writes");
    csr_write_reg(12'h004, 32'h5);
    csr_expect(12'h004, 32'h5, 32'hF);
    csr_write_reg(12'h004, 32'hFFFF_FFFA);
    csr_expect(12'h004, 32'hA, 32'hF);
    csr_write_reg(12'h004, 32'hB);
    for (int b = 0; b < 4; b++) begin
      csr_write_reg(12'(16 + 4 * b), 32'h3C ^ 32'(b));
    end
    for (int b = 0; b < 4; b++) begin
      csr_expect(12'(16 + 4 * b), 32'h3C ^ 32'(b), 32'hFF);
      csr_write_reg(12'(16 + 4 * b), 32'h0);
      csr_expect(12'(16 + 4 * b), 32'h3C ^ 32'(b), 32'hFF);
      csr_expect(12'h00C, 32'(b + 1), 32'hFFFF);
    end
    csr_write_reg(12'h00C, 32'h0);
    csr_expect(12'h00C, 32'd0, 32'hFFFF);
    for (int b = 0; b < 4; b++) begin
      csr_write_reg(12'(16 + 4 * b), 32'hFF);
    end

    // Counters count events and clear on write
    $display("bench: event counters");
    exact_mode = 1'b1;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i <= b; i++) begin
        send_hint(5'(i), HINT_RESERVED, line_of(b, 70, i));
        void'(send_request(5'(i), OP_RESERVED, line_of(b, 70, i)));
      end
      void'(send_request(5'd9, OP_RESERVED, line_of(b, 71, 0)));
    end
    wait_quiet(20);
    check_counters(1'b1);
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 7; k++) begin
        csr_expect(12'(256 + 32 * b + 4 * k), 32'd0);
      end
    end

    // Mask and policy writes in mid-traffic
    $display("bench: mask writes in mid-traffic");
    exact_mode = 1'b0;
    build_pool(6, 64, 0, 2);
    zero_mask_writes = 0;
    traffic_running = 1'b1;
    fork
      csr_churn(1'b1);
    join_none
    run_traffic(6000, 80, 40);
    traffic_running = 1'b0;
    csr_sync();
    wait_quiet(20);
    csr_expect(12'h00C, 32'(zero_mask_writes), 32'hFFFF);
    for (int b = 0; b < 4; b++) begin
      csr_expect(12'(16 + 4 * b), {24'd0, way_mask[b]}, 32'hFF);
    end
    csr_expect(12'h004, {28'd0, policy}, 32'hF);

    // Misses right after a mask change, in sets the traffic did not use
    $display("bench: misses after a mask change");
    exact_mode = 1'b1;
    csr_write_reg(12'h004, 32'hB);
    for (int b = 0; b < 4; b++) begin
      csr_write_reg(12'(16 + 4 * b), 32'(8'h04 << b));
      void'(send_request(5'd1, OP_RD_SHARED, line_of(b, 201, 0)));
      void'(send_request(5'd2, OP_RD_SHARED, line_of(b, 201, 1)));
      void'(send_request(5'd3, OP_RD_SHARED, line_of(b, 201, 2)));
      wait_quiet(10);
      csr_write_reg(12'(16 + 4 * b), 32'hFF);
      void'(send_request(5'd4, OP_RD_SHARED, line_of(b, 201, 3)));
      wait_quiet(10);
    end

    // Front-end overflow: core 5 holds a line that a flit without a credit tries to clean-evict
    $display("bench: front-end overflow");
    overflow_line = line_of(2, 150, 0);
    clear_counters();
    void'(send_request(5'd5, OP_RD_SHARED, overflow_line));
    wait_quiet(10);

    // Run the request credits out with the response link stopped, then send a request without one
    hold_rsp_credits = 1'b1;
    exact_mode = 1'b0;
    for (int i = 0; i < 160; i++) begin
      void'(send_request(5'(i % 31), OP_RD_SHARED, line_of(i % 4, 80 + i / 4, i)));
    end
    begin
      longint quiet_since;
      quiet_since = cycle;
      while (cycle - quiet_since < 100) begin
        if (req_returned - req_sent != 0) begin
          quiet_since = cycle;
        end
        wait_cycles(1);
      end
    end
    overflow_requests.push_back(overflow_flit(1'b0, 5'd31, OP_RD_SHARED, line_of(1, 90, 99)));
    wait_overflow_sent();
    csr_expect(12'h180, 32'd1, 32'hFFFF);

    // Run the hint credits out as well, then send one flit without a credit on each link
    exact_mode = 1'b1;
    flood_hints(2);
    overflow_together = 1'b1;
    overflow_hints.push_back(overflow_flit(1'b1, 5'd5, HINT_CLEAN_EVICT, overflow_line));
    overflow_requests.push_back(overflow_flit(1'b0, 5'd31, OP_RD_UNIQUE, overflow_line));
    wait_overflow_sent();
    overflow_together = 1'b0;
    csr_expect(12'h180, 32'd2, 32'hFFFF);
    hold_rsp_credits = 1'b0;
    wait_quiet(20);

    // Hint link alone, with requests flowing
    flood_hints(3);
    overflow_hints.push_back(overflow_flit(1'b1, 5'd5, HINT_CLEAN_EVICT, overflow_line));
    wait_overflow_sent();
    wait_quiet(20);
    csr_expect(12'h180, 32'd3, 32'hFFFF);

    // The dropped CleanEvicts left core 5 tracked
    void'(send_request(5'd6, OP_RD_UNIQUE, overflow_line));
    wait_quiet(20);
    check_counters(1'b1);

    void'(send_request(5'd7, OP_RD_SHARED, overflow_line));
    wait_quiet(20);
    csr_write_reg(12'h180, 32'd0);
    csr_expect(12'h180, 32'd0, 32'hFFFF);

    // Shift the chains on the idle slice, then reset both domains as a tester does after scan
    $display("bench: scan shift on an idle slice, then both resets");
    scan_session = 1'b1;
    $assertoff;
    mesh_snp_credit = 1'b0;
    mesh_rsp_credit = 1'b0;
    scan_en = 1'b1;
    wait_cycles(20);
    scan_en = 1'b0;
    do_reset(2);
    $asserton;
    scan_session = 1'b0;
    wait_ready();
    check_defaults();
    void'(send_request(5'd7, OP_RD_SHARED, overflow_line));
    wait_quiet(20);
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic check_defaults();
    csr_expect(12'h004, 32'hB, 32'hF);
    for (int b = 0; b < 4; b++) begin
      csr_expect(12'(16 + 4 * b), 32'hFF, 32'hFF);
    end
    csr_expect(12'h008, 32'hF1, 32'hF1);
  endtask

  // Time one register transfer in clk cycles
  task automatic transfer_length(output int clk_cycles, output int csr_cycles);
    longint start_clk;
    longint start_csr;
    logic [31:0] value;
    start_clk = cycle;
    start_csr = csr_cycle;
    csr_read(12'h004, value);
    clk_cycles = int'(cycle - start_clk);
    csr_cycles = int'(csr_cycle - start_csr);
  endtask

  // Count an error response and a dropped hint in every bank and a refused way mask
  task automatic raise_counters();
    logic [31:0] value;
    for (int b = 0; b < 4; b++) begin
      void'(send_request(5'd9, OP_RESERVED, line_of(b, 61, 0)));
      send_hint(5'd9, HINT_RESERVED, line_of(b, 61, 0));
    end
    csr_write_reg(12'h010, 32'h0);
    wait_quiet(20);
    for (int b = 0; b < 4; b++) begin
      csr_read(12'(256 + 32 * b + 4 * EVENT_ERROR_RESPONSE), value);
      if (value == 0) begin
        fail($sformatf("bank %0d error response counter did not count before the reset", b));
      end
    end
  endtask

  // Every counter reads zero after rst_n. The counters sit behind clock gates, so this fails when a
  // gate is not forced open during reset.
  task automatic check_counters_cleared();
    csr_expect(12'h00C, 32'd0);
    csr_expect(12'h180, 32'd0);
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 7; k++) begin
        csr_expect(12'(256 + 32 * b + 4 * k), 32'd0);
      end
    end
  endtask

  task automatic test_resets();
    int clk_length;
    int csr_length;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    build_pool(10, 4, 0, 1);
    ack_delay_max = 20;
    schedule_oldest = 1'b0;

    $display("bench: rst_n alone in mid-traffic");
    raise_counters();
    csr_write_reg(12'h004, 32'h3);
    csr_write_reg(12'h014, 32'h0F);
    run_traffic(urange(200, 800), 90, 50);
    do_reset(0);
    wait_ready();
    check_defaults();
    check_counters_cleared();
    run_traffic(300, 90, 50);
    check_drained();

    $display("bench: rst_csr_n alone in mid-traffic");
    csr_write_reg(12'h004, 32'h3);
    csr_write_reg(12'h014, 32'h0F);
    run_traffic(urange(20, 300), 90, 50);
    post_reset(1, 4);
    while (reset_pending > 0) begin
      run_traffic(1, 90, 50);
    end
    run_traffic(200, 90, 50);
    csr_expect(12'h004, 32'h3, 32'hF);
    csr_expect(12'h014, 32'h0F, 32'hFF);
    check_drained();

    $display("bench: both resets together in mid-traffic");
    run_traffic(urange(100, 600), 90, 50);
    do_reset(2);
    wait_ready();
    check_defaults();
    run_traffic(300, 90, 50);
    check_drained();

    $display("bench: rst_n at each cycle offset of a traffic burst");
    for (int offset = 0; offset < 16; offset++) begin
      burst_size = 24;
      wait_cycles(offset);
      do_reset(0);
      wait_ready();
      run_traffic(60, 90, 50);
      check_drained();
    end

    $display("bench: rst_csr_n in each cycle of a register write");
    transfer_length(clk_length, csr_length);
    $display("bench: one register transfer takes %0d clk and %0d clk_csr cycles", clk_length, csr_length);
    for (int offset = 0; offset <= csr_length + 1; offset++) begin
      csr_read(12'h004, old_value);
      new_value = {28'd0, old_value[3:0] ^ 4'h5};
      csr_post(1'b1, 12'h004, new_value);
      repeat (offset + 1) @(posedge clk_csr);
      do_reset(1, 4);
      csr_sync();

      // Access in the first cycle after the reset ends
      csr_read(12'h004, value);
      if (value[3:0] != old_value[3:0] && value[3:0] != new_value[3:0]) begin
        fail($sformatf("POLICY %h after a register reset in transfer cycle %0d, expected %h or %h", value,
                       offset, old_value, new_value));
      end
      csr_write_reg(12'h004, 32'hB);
      csr_expect(12'h004, 32'hB, 32'hF);
    end

    $display("bench: rst_n in each cycle of a register write");
    for (int offset = 0; offset <= clk_length + 2; offset++) begin
      csr_post(1'b1, 12'h014, 32'h5A);
      wait_cycles(offset);
      do_reset(0);
      csr_sync();
      if (!csr_last_done) begin
        fail($sformatf("register write with rst_n in cycle %0d never completed", offset));
      end
      csr_read(12'h014, value);
      if (value[7:0] != 8'hFF && value[7:0] != 8'h5A) begin
        fail($sformatf("WAY_MASK1 %h after rst_n in transfer cycle %0d", value, offset));
      end
      wait_ready();
      csr_write_reg(12'h014, 32'hFF);
    end

    $display("bench: access in the first cycle after each reset");
    post_reset(0, 8);
    wait (!rst_n);
    wait (rst_n);
    csr_read(12'h008, value);
    if (value[0] != 1'b1 || value[7:4] != 4'hF) begin
      fail($sformatf("STATUS %h read right after rst_n", value));
    end
    wait_ready();
    csr_write_reg(12'h004, 32'h6);
    do_reset(1, 4);
    csr_expect(12'h004, 32'h6, 32'hF);
    do_reset(2);
    csr_expect(12'h004, 32'hB, 32'hF);
    wait_ready();
    run_traffic(300, 90, 50);

    // Both resets with the synchronizers bypassed
    $display("bench: resets with test_mode high");
    check_drained();
    test_mode = 1'b1;
    csr_write_reg(12'h004, 32'h6);
    do_reset(2);
    wait_ready();
    check_defaults();
    run_traffic(200, 90, 50);
    check_drained();
    test_mode = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Credit edge (interface, Mesh links). A credit pulse that the slice drives in cycle n is taken by the
  // partner at the edge that ends cycle n, so the partner holds it from cycle n+1. A flit sent in cycle n
  // while the partner holds none is dropped, returns no credit and is counted in FE_OVERFLOW, and the next
  // flit, sent in cycle n+1 with the credit of that pulse, is taken.

  // Wait until the flit without a credit and the edge core's next flit have left the partner, and check
  // that they left in consecutive cycles
  task automatic wait_edge_sent(input string link, input bit is_hint);
    longint start;
    longint follow;
    start = cycle;
    while (edge_hints.size() > 0 || edge_requests.size() > 0 || edge_hint_follow || edge_req_follow) begin
      wait_cycles(1);
      if (cycle - start > 2000) begin
        fail($sformatf("%s link: the partner never held no credit in a cycle of a credit pulse", link));
        edge_hints.delete();
        edge_requests.delete();
        edge_hint_follow = 1'b0;
        edge_req_follow = 1'b0;
        edge_core = -1;
        return;
      end
    end
    wait_cycles(1);
    follow = is_hint ? last_hint_cycle[edge_core] : last_req_cycle[edge_core];
    if (edge_follow_cycle != edge_cycle + 1 || follow != edge_cycle + 1) begin
      fail($sformatf("%s link: core %0d's flit left at cycle %0d, not in the cycle after the flit without a credit (%0d)",
                     link, edge_core, follow, edge_cycle));
    end else begin
      $display("bench: %s link: core %0d's flit sent at cycle %0d with the credit returned in cycle %0d", link,
               edge_core, follow, edge_cycle);
    end
    edge_core = -1;
  endtask

  task automatic test_credits();
    int b;
    int key;
    int bank;
    longint start;
    logic [38:0] x;
    logic [38:0] y;
    logic [38:0] z;
    exact_mode = 1'b1;
    b = 2;
    x = line_of(0, 20, 0);
    y = line_of(1, 21, 0);
    z = line_of(3, 22, 0);

    // Core 5 holds X and core 6 holds Y, both outside bank b
    void'(send_request(5'd5, OP_RD_UNIQUE, x));
    void'(send_request(5'd6, OP_RD_UNIQUE, y));
    wait_quiet(10);

    // Hint link: LruHints to bank b run the hint credits out, and the slice then returns one about every
    // two cycles. In a cycle of a hint credit pulse, with no hint credit in hand, CleanEvict (core 5, X)
    // goes without a credit; in the next cycle CleanEvict (core 6, Y) goes with the credit of that pulse.
    $display("bench: hint link, CleanEvict without a credit in a cycle of a credit pulse, then one with it");
    edge_core = 6;
    send_hint(5'd6, HINT_CLEAN_EVICT, y);
    flood_hints(b);
    edge_hints.push_back(overflow_flit(1'b1, 5'd5, HINT_CLEAN_EVICT, x));
    wait_edge_sent("hint", 1'b1);
    wait_quiet(20);
    csr_expect(12'h180, 32'd1, 32'hFFFF);

    // The dropped CleanEvict left core 5 tracked, and the taken one removed core 6: core 7's read of X
    // snoops core 5 (GrantShared), and core 8's read of Y misses (GrantExclusive, no snoop)
    void'(send_request(5'd7, OP_RD_SHARED, x));
    void'(send_request(5'd8, OP_RD_SHARED, y));
    wait_quiet(10);

    // Request link: reads of bank b run the request credits out in the same way. In a cycle of a request
    // credit pulse, with no request credit in hand, RdUnique (core 9, X) goes without a credit; in the next
    // cycle RdShared (core 10, Z) goes with the credit of that pulse and must be answered.
    $display("bench: request link, RdUnique without a credit in a cycle of a credit pulse, then RdShared with it");
    edge_core = 10;
    key = send_request(5'd10, OP_RD_SHARED, z);
    for (int i = 0; i < 60; i++) begin
      void'(send_request(5'(12 + i % 16), OP_RD_SHARED, line_of(b, 40 + i, 1)));
    end
    edge_requests.push_back(overflow_flit(1'b0, 5'd9, OP_RD_UNIQUE, x));
    wait_edge_sent("request", 1'b0);
    start = cycle;
    while (outstanding.exists(key) && cycle - start < 300) begin
      wait_cycles(1);
    end
    if (outstanding.exists(key)) begin
      fail($sformatf("request link: RdShared of core 10 line %h, sent with a returned credit, never answered", z));
      outstanding.delete(key);
      pending_line.delete(core_line_key(5'd10, z));
      bank = int'(bank_of(z));
      foreach (predictions[bank][i]) begin
        if (int'(predictions[bank][i].key) == key) begin
          predictions[bank].delete(i);
          break;
        end
      end
    end else begin
      $display("bench: request link: RdShared of core 10 answered");
    end
    wait_quiet(20);
    csr_expect(12'h180, 32'd2, 32'hFFFF);

    // Core 5 and core 7 still hold X: a RdUnique of core 11 invalidates both
    void'(send_request(5'd11, OP_RD_UNIQUE, x));
    wait_quiet(20);
    check_counters(1'b1);
    for (int i = 0; i < 4; i++) begin
      if (predictions[i].size() != 0) begin
        fail($sformatf("bank %0d has %0d predictions left", i, predictions[i].size()));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Back-invalidation table rate (specification, Rate and buffer sizes). Every way of every set holds a
  // valid line, then one RdShared a cycle to a new line, each group of four covering the four banks, so that
  // each request evicts a valid victim held by one core. The partner gives 31 snoop and response credits,
  // each returned one cycle after its flit, and sends each BackInvAck d cycles (+backinv_delay, default 34,
  // the specification's bound) after its BackInvalidate leaves the slice, and no other hint. The table must
  // keep one request a cycle: every 1,000 cycles of the measurement accept 1,000 requests.
  //
  // Length (+rate_cycles, default 3,000). The fill of all 8,192 lines comes first. When the table cannot
  // keep the rate, the requests that it holds back first fill the slack between the partner and the
  // table: 12 ingress entries and 4 x 8 bank queue entries, 44 requests. Only then does the partner stall,
  // and a 1,000-cycle window falls short once the measurement has run for 44 / x + 1,000 cycles, where x
  // is the shortfall of the rate. 3,000 cycles therefore catch any shortfall above 2.2%: 8 entries fall 33%
  // short at d = 34, and one entry too few for the round trip (11 of 12) already costs 8%.
  int         rate_delay = 34;
  int         rate_cycles = 3000;
  bit         rate_watch = 1'b0;
  bit         rate_accepted [$];
  longint     rate_backinv_at [longint];
  int         rate_trip_min = 0;
  int         rate_trip_max = 0;
  int         rate_acks = 0;

  // Flits at the pins, in the cycle they move
  always @(posedge clk) begin
    #0.3;
    if (rate_watch) begin
      rate_accepted.push_back(mesh_req_valid);
      if (mesh_snp_valid && mesh_snp_flit[95:94] == SNP_BACKINV) begin
        rate_backinv_at[line_key(mesh_snp_flit[93:55])] = cycle;
      end
      if (mesh_hint_valid && mesh_hint_flit[55:54] == HINT_BACKINV_ACK) begin
        if (rate_backinv_at.exists(line_key(mesh_hint_flit[48:10]))) begin
          int trip;
          trip = int'(cycle - rate_backinv_at[line_key(mesh_hint_flit[48:10])]);
          rate_trip_min = (rate_acks == 0 || trip < rate_trip_min) ? trip : rate_trip_min;
          rate_trip_max = (rate_acks == 0 || trip > rate_trip_max) ? trip : rate_trip_max;
          rate_acks++;
          rate_backinv_at.delete(line_key(mesh_hint_flit[48:10]));
        end
      end
    end
  end

  // Keep eight requests waiting at the partner: request i goes to bank i mod 4, set (i / 4) mod 256, line
  // index first + i / 1,024 of that set, from a random core
  task automatic rate_requests(input int first, input int count, input logic [1:0] op, inout int i);
    while (i < count && queued_requests + commands.size() < 8) begin
      void'(send_request(5'(rand32()), op, line_of(i % 4, (i / 4) % 256, first + i / 1024)));
      i++;
    end
  endtask

  task automatic test_backinv_rate();
    int i;
    int first;
    int fewest;
    int in_window;
    int total;
    void'($value$plusargs("backinv_delay=%d", rate_delay));
    void'($value$plusargs("rate_cycles=%d", rate_cycles));
    snp_buffer = 31;
    rsp_buffer = 31;
    credit_delay_max = 1;
    do_reset(0);
    wait_ready();
    exact_mode = 1'b1;

    // Fill every way of every set, RdUnique from random cores
    i = 0;
    while (i < 1024 * NUM_WAYS) begin
      rate_requests(0, 1024 * NUM_WAYS, OP_RD_UNIQUE, i);
      wait_cycles(1);
    end
    wait_quiet(20);
    $display("bench: %0d lines filled at cycle %0d", 1024 * NUM_WAYS, cycle);

    // One RdShared a cycle, each evicting a valid victim
    ack_delay_min = rate_delay;
    ack_delay_max = rate_delay;
    rate_accepted.delete();
    rate_backinv_at.delete();
    rate_acks = 0;
    rate_watch = 1'b1;
    i = 0;
    first = -1;
    while (first < 0 || rate_accepted.size() < first + rate_cycles) begin
      rate_requests(NUM_WAYS, 1 << 30, OP_RD_SHARED, i);
      wait_cycles(1);
      if (first < 0 && rate_accepted.size() > 0 && rate_accepted[rate_accepted.size() - 1]) begin
        first = rate_accepted.size() - 1;
      end
    end
    wait_quiet(20);
    rate_watch = 1'b0;

    // Fewest requests accepted in any 1,000 cycles of the measurement
    total = 0;
    in_window = 0;
    fewest = 1000;
    for (int t = 0; t < rate_cycles; t++) begin
      total += int'(rate_accepted[first + t]);
      in_window += int'(rate_accepted[first + t]);
      if (t >= 1000) begin
        in_window -= int'(rate_accepted[first + t - 1000]);
      end
      if (t >= 999 && in_window < fewest) begin
        fewest = in_window;
      end
    end
    $display("bench: round trip %0d cycles: fewest requests accepted in any 1000 cycles %0d, %0d in %0d cycles",
             rate_delay, fewest, total, rate_cycles);
    $display("bench: %0d BackInvAcks, round trip at the pins %0d to %0d cycles", rate_acks, rate_trip_min,
             rate_trip_max);
    if (rate_acks == 0 || rate_trip_min != rate_delay || rate_trip_max != rate_delay) begin
      fail($sformatf("BackInvAck round trip %0d to %0d cycles at the pins, not %0d", rate_trip_min, rate_trip_max,
                     rate_delay));
    end
    if (fewest < 1000) begin
      fail($sformatf("back-invalidation table: %0d requests in 1000 cycles with a round trip of %0d cycles",
                     fewest, rate_delay));
    end
    ack_delay_min = 1;
    ack_delay_max = 4;
  endtask

  // ------------------------------------------------------------------
  // Stress: few sets, many victims and holds, stalls on every link

  task automatic credit_stalls();
    while (traffic_running) begin
      repeat (urange(200, 900)) @(posedge clk);
      case (urange(0, 2))
        0: hold_snp_credits = 1'b1;
        1: hold_rsp_credits = 1'b1;
        default: hint_idle_percent = 95;
      endcase
      repeat (urange(20, 80)) @(posedge clk);
      hold_snp_credits = 1'b0;
      hold_rsp_credits = 1'b0;
      hint_idle_percent = 30;
    end
  endtask

  task automatic test_stress();
    snp_buffer = urange(2, 16);
    rsp_buffer = urange(2, 16);
    partner_delay = urange(8, 40);
    do_reset(0);
    wait_ready();
    $display("bench: stress partner buffers snoop %0d response %0d", snp_buffer, rsp_buffer);
    ack_delay_min = 1;
    ack_delay_max = 60;
    credit_delay_max = 6;
    req_idle_percent = 15;
    hint_idle_percent = 30;
    schedule_oldest = 1'b0;
    reserved_percent = 2;

    build_pool(12, 2, urange(0, 255), 37);
    traffic_running = 1'b1;
    zero_mask_writes = 0;
    fork
      csr_churn(1'b1);
      credit_stalls();
    join_none
    run_traffic(6000, 85, 60);
    $display("bench: stress phase 2 at cycle %0d", cycle);
    build_pool(4, 32, urange(0, 255), 5);
    run_traffic(5000, 90, 50);
    traffic_running = 1'b0;
    csr_sync();
    hold_snp_credits = 1'b0;
    hold_rsp_credits = 1'b0;
    hint_idle_percent = 0;
    wait_quiet(40);
    csr_expect(12'h00C, 32'(zero_mask_writes), 32'hFFFF);
    for (int b = 0; b < 4; b++) begin
      csr_expect(12'(256 + 32 * b + 4 * EVENT_ERROR_RESPONSE), 32'(errors_seen[b]), 32'hFFFF);
      for (int k = 1; k < 6; k++) begin
        if (k != EVENT_ERROR_RESPONSE) begin
          csr_expect(12'(256 + 32 * b + 4 * k), 32'd0);
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    for (int c = 0; c < 32; c++) begin
      next_tag[c] = 18'(rand32());
    end
    for (int b = 0; b < 4; b++) begin
      way_mask[b] = 8'hFF;
    end
    $display("bench: test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    // Power-up reset of both domains. The design's own assertions wait for it, because from a random
    // start their registers hold any value until the reset has acted.
    $assertoff;
    partner_reset();
    #30;
    rst_csr_n = 1'b1;
    do_reset(0, 12);
    $asserton;
    wait_ready();
    $display("bench: slice ready at cycle %0d", cycle);

    // +test= names one test, or several separated by commas, run one after another: revision B's bench
    // runs credits and backinv_rate together, since a bench has at most twelve runs
    test_list = test_name;
    while (test_list.len() > 0) begin
      int comma;
      comma = test_list.len();
      for (int k = test_list.len() - 1; k >= 0; k--) begin
        if (test_list[k] == ",") begin
          comma = k;
        end
      end
      test_name = test_list.substr(0, comma - 1);
      test_list = comma < test_list.len() ? test_list.substr(comma + 1, test_list.len() - 1) : "";
      run_test();
      check_drained();
    end
    bench_done = 1'b1;
    if (errors == 0) begin
      $display("bench: %s finished at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Run the test that test_name names
  string test_list;

  task automatic run_test();
    case (test_name)
      "credits":  test_credits();
      "backinv_rate": test_backinv_rate();
      "workload": test_workload();
      "random":   test_random();
      "latency":  test_latency();
      "directed": test_directed();
      "resets":   test_resets();
      "csr":      test_csr();
      "stress":   test_stress();
      default:    fail({"unknown test ", test_name});
    endcase
  endtask

  // Watchdog on simulated time
  initial begin
    #100_000;
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  // Register port never acknowledges while its logic is in reset
  // The port's output is judged only once the power-up reset has reached it, since from a random start
  // csr_ack holds its start value until the first clk_csr edge inside the reset.
  logic   csr_ack_before = 1'b0;
  int     csr_reset_edges = 0;
  bit     csr_powered_up = 1'b0;
  always @(posedge clk_csr) begin
    #0.1;
    if (!rst_csr_n) begin
      csr_reset_edges++;
      if (csr_reset_edges >= 2) begin
        csr_powered_up = 1'b1;
      end
      if (csr_reset_edges >= 2 && csr_ack && !scan_session) begin
        fail("csr_ack high while rst_csr_n is low");
      end
    end else begin
      csr_reset_edges = 0;
    end
    if (csr_powered_up && !scan_session && csr_ack && !csr_ack_before) begin
      if (!csr_req) begin
        fail("csr_ack rose without csr_req");
      end
      if (cycle - assert_cycle > 24 && (!rst_n || cycle - release_cycle < SWEEP_CYCLES)) begin
        fail($sformatf("csr_ack rose %0d clk cycles after rst_n release, before the clearing sweep",
                       cycle - release_cycle));
      end
    end
    csr_ack_before = csr_ack;
  end

endmodule
