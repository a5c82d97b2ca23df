// Bank tag parity testbench

`timescale 1ns/1ps

// Test plan
//
// | case | checked |
// |---|---|
// | victim of a full set without bad parity is the oldest way | BackInvalidate of that way |
// | miss on the bad way's old tag, on its stored tag, on a new line, Evict, opcode 3 | Error, set unchanged, both events |
// | hits on good ways of the bad set (SnpShared, exclusive, Evict) | normal answer, bad word written back as it was |
// | miss with a free way and with the way mask on the bad way only | Error, set unchanged |
// | LruHint and CleanEvict hits, hints to the bad way | applied, or dropped and counted |
// | hit and miss in back-to-back slots of the bad set | both answered two cycles apart, miss is Error |
// | bad invalid way in a sparse set | miss is Error, hit served |
// | ten misses in a row, more than the table entries and result credits | all answered Error, no stall |
// | request held behind a back-invalidation in a set that turns bad | counted on both passes, then Error |
// | another set, and the bad set after a reset and sweep | normal fill, no parity event |

module sf_bank_parity_tb;

  import sf_pkg::*;

  // Bench sizes
  localparam int WATCHDOG_CYCLES  = 20000;
  localparam int SWEEP_LIMIT      = 300;
  localparam int RESPONSE_TIMEOUT = 64;
  localparam int SETTLE_CYCLES    = 8;
  localparam int HINT_CYCLES      = 16;

  // Sets and the corrupted bits
  localparam logic [SET_BITS-1:0] CONTROL_SET = 8'h3C;
  localparam logic [SET_BITS-1:0] PARITY_SET  = 8'h5A;
  localparam logic [SET_BITS-1:0] SPARSE_SET  = 8'h77;
  localparam logic [SET_BITS-1:0] OTHER_SET   = 8'hA1;
  localparam logic [SET_BITS-1:0] HELD_SET    = 8'hC3;
  localparam int HELD_BAD_WAY   = 2;
  localparam int HELD_BAD_BIT   = 17;
  localparam int BURST          = BACKINV_DEPTH + 2;
  localparam int BAD_WAY        = 5;
  localparam int BAD_BIT        = 3;
  localparam int SPARSE_BAD_WAY = 6;
  localparam int SPARSE_BAD_BIT = 20;

  typedef struct packed {
    logic [255:0] tag;
    logic [255:0] presence;
    logic [31:0]  recency;
  } row_t;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // Bank ports
  logic                      req_valid = 1'b0;
  logic [REQ_LANE_BITS-1:0]  req_data = '0;
  logic                      req_credit;
  logic                      hint_valid = 1'b0;
  logic [HINT_LANE_BITS-1:0] hint_data = '0;
  logic                      hint_credit;
  logic                      rsp_valid;
  logic [RSP_LANE_BITS-1:0]  rsp_data;
  logic                      rsp_credit = 1'b0;
  logic                      snp_valid;
  logic [SNP_LANE_BITS-1:0]  snp_data;
  logic                      snp_credit = 1'b0;
  logic [NUM_WAYS-1:0]       cfg_way_mask = '1;
  logic [3:0]                cfg_policy = 4'b1011;
  logic                      init_done;
  logic [BANK_EVENTS-1:0]    event_pulse;
  logic [1:0]                scan_out;

  sf_bank u_bank (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (2'b00),
    .scan_out     (scan_out),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_credit   (req_credit),
    .hint_valid   (hint_valid),
    .hint_data    (hint_data),
    .hint_credit  (hint_credit),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .rsp_credit   (rsp_credit),
    .snp_valid    (snp_valid),
    .snp_data     (snp_data),
    .snp_credit   (snp_credit),
    .cfg_way_mask (cfg_way_mask),
    .cfg_policy   (cfg_policy),
    .init_done    (init_done),
    .event_pulse  (event_pulse)
  );

  // Bench state
  int cycle = 0;
  int errors = 0;
  int req_credits_received = 0;
  int req_credits_used = 0;
  int hint_credits_received = 0;
  int hint_credits_used = 0;
  int rsp_owed = 0;
  int snp_owed = 0;
  int event_count [BANK_EVENTS];
  int event_mark [BANK_EVENTS];
  logic [RSP_LANE_BITS-1:0] rsp_log [$];
  int                       rsp_cycle [$];
  logic [SNP_LANE_BITS-1:0] snp_log [$];

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endtask

  // Collect results, credits and events, and return result credits as the front end would
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      req_credits_received = 0;
      hint_credits_received = 0;
      rsp_owed = RESULT_FIFO_DEPTH;
      snp_owed = RESULT_FIFO_DEPTH;
      rsp_credit <= 1'b0;
      snp_credit <= 1'b0;
      rsp_log.delete();
      rsp_cycle.delete();
      snp_log.delete();
    end else begin
      if (req_credit) req_credits_received++;
      if (hint_credit) hint_credits_received++;
      for (int k = 0; k < BANK_EVENTS; k++) begin
        if (event_pulse[k]) event_count[k]++;
      end
      if (rsp_valid) begin
        rsp_log.push_back(rsp_data);
        rsp_cycle.push_back(cycle);
        rsp_owed++;
      end
      if (snp_valid) begin
        snp_log.push_back(snp_data);
        snp_owed++;
      end
      // Hold the first result credits until the sweep is over
      rsp_credit <= init_done && (rsp_owed > 0);
      snp_credit <= init_done && (snp_owed > 0);
      if (init_done && rsp_owed > 0) rsp_owed--;
      if (init_done && snp_owed > 0) snp_owed--;
    end
  end

  // Stop a hung run
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $fatal(1);
  end

  // Macro contents

  function automatic row_t read_row(input logic [SET_BITS-1:0] set);
    row_t row;
    row.tag      = {u_bank.u_tag_high.u_macro.mem[set], u_bank.u_tag_low.u_macro.mem[set]};
    row.presence = {u_bank.u_presence_high.u_macro.mem[set], u_bank.u_presence_low.u_macro.mem[set]};
    row.recency  = u_bank.u_recency.u_macro.mem[set];
    return row;
  endfunction

  function automatic logic [31:0] tag_word(input logic [1:0] state, input logic [LTAG_BITS-1:0] tag);
    return {^{state, tag}, state, tag};
  endfunction

  function automatic logic [LTAG_BITS-1:0] line_tag(input logic [SET_BITS-1:0] set, input int way);
    return {5'h0A, 8'(set), 12'h0C5, 4'(way)};
  endfunction

  task automatic corrupt_tag_bit(input logic [SET_BITS-1:0] set, input int way, input int index);
    @(negedge clk);
    if (way < 4) begin
      u_bank.u_tag_low.u_macro.mem[set][32*way + index] = ~u_bank.u_tag_low.u_macro.mem[set][32*way + index];
    end else begin
      u_bank.u_tag_high.u_macro.mem[set][32*(way-4) + index] = ~u_bank.u_tag_high.u_macro.mem[set][32*(way-4) + index];
    end
  endtask

  task automatic expect_way(input string what, input row_t row, input int way, input logic [1:0] state,
                            input logic [LTAG_BITS-1:0] tag, input logic [NUM_CORES-1:0] presence,
                            input logic [LRU_BITS-1:0] recency);
    if (row.tag[32*way +: 32] !== tag_word(state, tag) || row.presence[32*way +: 32] !== presence ||
        row.recency[4*way +: 4] !== recency) begin
      fail($sformatf("%s: way %0d holds word %h presence %h recency %0d, expected %h %h %0d", what, way,
                     row.tag[32*way +: 32], row.presence[32*way +: 32], row.recency[4*way +: 4],
                     tag_word(state, tag), presence, recency));
    end
  endtask

  task automatic expect_row(input string what, input row_t got, input row_t expected);
    if (got !== expected) begin
      fail($sformatf("%s: set changed, tag row %h, expected %h", what, got.tag, expected.tag));
    end
  endtask

  // Lanes

  task automatic send_request(input logic [1:0] opcode, input int core, input int txn,
                              input logic [LTAG_BITS-1:0] tag, input logic [SET_BITS-1:0] set);
    while (req_credits_received == req_credits_used) @(posedge clk);
    @(negedge clk);
    req_valid = 1'b1;
    req_data  = {opcode, CORE_BITS'(core), TXN_BITS'(txn), tag, set};
    req_credits_used++;
    @(posedge clk);
    #0.1;
    req_valid = 1'b0;
    req_data  = '0;
  endtask

  task automatic send_hint(input logic [1:0] kind, input int core, input logic [LTAG_BITS-1:0] tag,
                           input logic [SET_BITS-1:0] set, input int position);
    while (hint_credits_received == hint_credits_used) @(posedge clk);
    @(negedge clk);
    hint_valid = 1'b1;
    hint_data  = {kind, CORE_BITS'(core), tag, set, LRU_BITS'(position), 1'b0};
    hint_credits_used++;
    @(posedge clk);
    #0.1;
    hint_valid = 1'b0;
    hint_data  = '0;
  endtask

  // Results and events

  task automatic mark_events();
    event_mark = event_count;
  endtask

  task automatic expect_events(input string what, input int dropped, input int parity, input int error,
                               input int held = 0);
    int expected [BANK_EVENTS];
    expected = '{default: 0};
    expected[EVENT_REQUEST_HELD]   = held;
    expected[EVENT_HINT_DROPPED]   = dropped;
    expected[EVENT_PARITY_ERROR]   = parity;
    expected[EVENT_ERROR_RESPONSE] = error;
    for (int k = 0; k < BANK_EVENTS; k++) begin
      if (event_count[k] - event_mark[k] != expected[k]) begin
        fail($sformatf("%s: event %0d pulsed %0d times, expected %0d", what, k,
                       event_count[k] - event_mark[k], expected[k]));
      end
    end
  endtask

  task automatic wait_response(input string what);
    int waited = 0;
    while (rsp_log.size() == 0) begin
      @(posedge clk);
      if (++waited > RESPONSE_TIMEOUT) begin
        fail($sformatf("%s: no response", what));
        return;
      end
    end
  endtask

  task automatic expect_response(input string what, input logic [1:0] kind, input int core, input int txn,
                                 input int count, input logic victim);
    logic [RSP_LANE_BITS-1:0] expected;
    expected = {kind, CORE_BITS'(core), TXN_BITS'(txn), 6'(count), victim};
    wait_response(what);
    if (rsp_log.size() == 0) return;
    void'(rsp_cycle.pop_front());
    if (rsp_log[0] !== expected) begin
      fail($sformatf("%s: response %h (kind %0d), expected %h (kind %0d)", what, rsp_log[0],
                     rsp_log[0][31:30], expected, kind));
    end
    void'(rsp_log.pop_front());
  endtask

  task automatic expect_snoop(input string what, input logic [1:0] kind, input logic [LTAG_BITS-1:0] tag,
                              input logic [SET_BITS-1:0] set, input logic [NUM_CORES-1:0] mask,
                              input int core, input int txn);
    logic [SNP_LANE_BITS-1:0] expected;
    expected = {kind, tag, set, mask, CORE_BITS'(core), TXN_BITS'(txn)};
    repeat (SETTLE_CYCLES) @(posedge clk);
    if (snp_log.size() == 0) begin
      fail($sformatf("%s: no snoop", what));
    end else begin
      if (snp_log[0] !== expected) begin
        fail($sformatf("%s: snoop %h (kind %0d), expected %h (kind %0d)", what, snp_log[0],
                       snp_log[0][93:92], expected, kind));
      end
      void'(snp_log.pop_front());
    end
  endtask

  task automatic expect_quiet(input string what);
    repeat (SETTLE_CYCLES) @(posedge clk);
    if (rsp_log.size() != 0) fail($sformatf("%s: unexpected response %h", what, rsp_log[0]));
    if (snp_log.size() != 0) fail($sformatf("%s: unexpected snoop %h", what, snp_log[0]));
    rsp_log.delete();
    rsp_cycle.delete();
    snp_log.delete();
  endtask

  // Operations with their expected outcome

  task automatic request_error(input string what, input logic [1:0] opcode, input int core, input int txn,
                               input logic [LTAG_BITS-1:0] tag, input logic [SET_BITS-1:0] set);
    row_t previous;
    previous = read_row(set);
    mark_events();
    send_request(opcode, core, txn, tag, set);
    expect_response(what, RSP_ERROR, core, txn, 0, 1'b0);
    expect_quiet(what);
    expect_events(what, 0, 1, 1);
    expect_row(what, read_row(set), previous);
    $display("unit: %s answered Error, set unchanged", what);
  endtask

  task automatic hint_dropped(input string what, input logic [1:0] kind, input int core,
                              input logic [LTAG_BITS-1:0] tag, input logic [SET_BITS-1:0] set,
                              input int position);
    row_t previous;
    previous = read_row(set);
    mark_events();
    send_hint(kind, core, tag, set, position);
    repeat (HINT_CYCLES) @(posedge clk);
    expect_quiet(what);
    expect_events(what, 1, 1, 0);
    expect_row(what, read_row(set), previous);
    $display("unit: %s dropped and counted", what);
  endtask

  task automatic fill_way(input string what, input int core, input int txn, input logic [LTAG_BITS-1:0] tag,
                          input logic [SET_BITS-1:0] set);
    mark_events();
    send_request(OP_RD_UNIQUE, core, txn, tag, set);
    expect_response(what, RSP_GRANT_EXCLUSIVE, core, txn, 0, 1'b0);
    expect_quiet(what);
    expect_events(what, 0, 0, 0);
  endtask

  task automatic fill_set(input logic [SET_BITS-1:0] set);
    row_t row;
    for (int w = 0; w < NUM_WAYS; w++) begin
      fill_way($sformatf("fill set %h way %0d", set, w), w, 'h100 + w, line_tag(set, w), set);
    end
    row = read_row(set);
    for (int w = 0; w < NUM_WAYS; w++) begin
      expect_way($sformatf("fill set %h", set), row, w, STATE_EXCLUSIVE, line_tag(set, w), 32'(1) << w, 0);
    end
  endtask

  task automatic make_oldest(input logic [SET_BITS-1:0] set, input int way);
    mark_events();
    send_hint(HINT_LRU, way, line_tag(set, way), set, 15);
    repeat (HINT_CYCLES) @(posedge clk);
    expect_quiet("LruHint to make the oldest way");
    expect_events("LruHint to make the oldest way", 0, 0, 0);
    expect_way("LruHint to make the oldest way", read_row(set), way, STATE_EXCLUSIVE, line_tag(set, way),
               32'(1) << way, 15);
  endtask

  task automatic reset_bank();
    int waited;
    @(negedge clk);
    rst_n = 1'b0;
    req_credits_used = 0;
    hint_credits_used = 0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    waited = 0;
    while (!init_done) begin
      @(posedge clk);
      if (++waited > SWEEP_LIMIT) begin
        fail("init_done did not rise");
        return;
      end
    end
    repeat (BANK_QUEUE_DEPTH + 4) @(posedge clk);
    $display("unit: sweep done %0d cycles after rst_n rose, credits %0d request %0d hint", waited,
             req_credits_received, hint_credits_received);
    if (req_credits_received != BANK_QUEUE_DEPTH || hint_credits_received != HINT_QUEUE_DEPTH) begin
      fail("initial lane credits wrong");
    end
  endtask

  // Stimulus

  initial begin
    row_t row;
    row_t expected;
    logic [LTAG_BITS-1:0] bad_tag;
    logic [LTAG_BITS-1:0] stored_tag;
    logic [31:0] bad_word;
    int first_cycle;

    event_count = '{default: 0};
    event_mark  = '{default: 0};

    // Reset and sweep
    $display("unit: reset and sweep");
    reset_bank();

    // Show that the fill would take the oldest way when parity is good
    $display("unit: control set %h", CONTROL_SET);
    fill_set(CONTROL_SET);
    make_oldest(CONTROL_SET, BAD_WAY);
    mark_events();
    send_request(OP_RD_SHARED, 9, 'h200, line_tag(CONTROL_SET, 12), CONTROL_SET);
    expect_response("control miss", RSP_GRANT_EXCLUSIVE, 9, 'h200, 0, 1'b1);
    expect_snoop("control miss", SNP_BACKINV, line_tag(CONTROL_SET, BAD_WAY), CONTROL_SET, 32'(1) << BAD_WAY,
                 9, 'h200);
    expect_quiet("control miss");
    expect_events("control miss", 0, 0, 0);
    expect_way("control miss", read_row(CONTROL_SET), BAD_WAY, STATE_EXCLUSIVE, line_tag(CONTROL_SET, 12),
               32'(1) << 9, 0);
    mark_events();
    send_hint(HINT_BACKINV_ACK, BAD_WAY, line_tag(CONTROL_SET, BAD_WAY), CONTROL_SET, 0);
    expect_quiet("control BackInvAck");
    expect_events("control BackInvAck", 0, 0, 0);
    $display("unit: control miss evicted the oldest way %0d", BAD_WAY);

    // Fill the parity set the same way and corrupt the oldest way
    $display("unit: parity set %h, way %0d bit %0d", PARITY_SET, BAD_WAY, BAD_BIT);
    fill_set(PARITY_SET);
    make_oldest(PARITY_SET, BAD_WAY);
    corrupt_tag_bit(PARITY_SET, BAD_WAY, BAD_BIT);
    bad_tag    = line_tag(PARITY_SET, BAD_WAY);
    stored_tag = bad_tag ^ (LTAG_BITS'(1) << BAD_BIT);
    row = read_row(PARITY_SET);
    bad_word = row.tag[32*BAD_WAY +: 32];
    if (^bad_word !== 1'b1 || bad_word[LTAG_BITS-1:0] !== stored_tag) begin
      fail($sformatf("corruption did not land, word %h", bad_word));
    end

    // Miss in the bad set
    request_error("RdShared to the bad way's line", OP_RD_SHARED, 9, 'h301, bad_tag, PARITY_SET);
    request_error("RdUnique to the bad way's stored tag", OP_RD_UNIQUE, 9, 'h302, stored_tag, PARITY_SET);
    request_error("RdUnique miss with the bad way oldest", OP_RD_UNIQUE, 10, 'h303,
                  line_tag(PARITY_SET, 12), PARITY_SET);
    request_error("RdShared miss with the bad way oldest", OP_RD_SHARED, 10, 'h304,
                  line_tag(PARITY_SET, 13), PARITY_SET);
    request_error("Evict to the bad way's line", OP_EVICT, BAD_WAY, 'h305, bad_tag, PARITY_SET);
    request_error("opcode 3 to a good way", OP_RESERVED, 11, 'h306, line_tag(PARITY_SET, 1), PARITY_SET);

    // Hit a good way with a sharing snoop
    expected = read_row(PARITY_SET);
    mark_events();
    send_request(OP_RD_SHARED, 9, 'h311, line_tag(PARITY_SET, 2), PARITY_SET);
    expect_response("RdShared hit on way 2", RSP_GRANT_SHARED, 9, 'h311, 1, 1'b0);
    expect_snoop("RdShared hit on way 2", SNP_SHARED, line_tag(PARITY_SET, 2), PARITY_SET, 32'(1) << 2, 9,
                 'h311);
    expect_quiet("RdShared hit on way 2");
    expect_events("RdShared hit on way 2", 0, 1, 0);
    expected.tag[32*2 +: 32]      = tag_word(STATE_SHARED, line_tag(PARITY_SET, 2));
    expected.presence[32*2 +: 32] = (32'(1) << 2) | (32'(1) << 9);
    expect_row("RdShared hit on way 2", read_row(PARITY_SET), expected);
    $display("unit: RdShared hit on way 2 served with SnpShared, bad word kept");

    // Hit a good way held by the requester alone
    mark_events();
    send_request(OP_RD_UNIQUE, 3, 'h312, line_tag(PARITY_SET, 3), PARITY_SET);
    expect_response("RdUnique hit on way 3", RSP_GRANT_EXCLUSIVE, 3, 'h312, 0, 1'b0);
    expect_quiet("RdUnique hit on way 3");
    expect_events("RdUnique hit on way 3", 0, 1, 0);
    expect_row("RdUnique hit on way 3", read_row(PARITY_SET), expected);
    $display("unit: RdUnique hit on way 3 served");

    // Evict the last holder of a good way, which leaves a free way
    mark_events();
    send_request(OP_EVICT, 4, 'h313, line_tag(PARITY_SET, 4), PARITY_SET);
    expect_response("Evict hit on way 4", RSP_EVICT_ACK, 4, 'h313, 0, 1'b0);
    expect_quiet("Evict hit on way 4");
    expect_events("Evict hit on way 4", 0, 1, 0);
    expected.tag[32*4 +: 32]      = tag_word(STATE_INVALID, line_tag(PARITY_SET, 4));
    expected.presence[32*4 +: 32] = '0;
    expect_row("Evict hit on way 4", read_row(PARITY_SET), expected);
    $display("unit: Evict hit on way 4 served, way 4 free");

    // Miss with a free way beside the bad one
    request_error("RdShared miss with a free way", OP_RD_SHARED, 10, 'h321, line_tag(PARITY_SET, 14),
                  PARITY_SET);
    request_error("RdUnique to the freed line", OP_RD_UNIQUE, 4, 'h322, line_tag(PARITY_SET, 4), PARITY_SET);

    // Miss with only the bad way in the way mask
    cfg_way_mask = 8'(1) << BAD_WAY;
    repeat (4) @(posedge clk);
    request_error("RdUnique miss, way mask on the bad way", OP_RD_UNIQUE, 12, 'h323,
                  line_tag(PARITY_SET, 15), PARITY_SET);
    cfg_way_mask = '1;
    repeat (4) @(posedge clk);

    // Hints that hit good ways
    mark_events();
    send_hint(HINT_LRU, 1, line_tag(PARITY_SET, 1), PARITY_SET, 9);
    repeat (HINT_CYCLES) @(posedge clk);
    expect_quiet("LruHint hit on way 1");
    expect_events("LruHint hit on way 1", 0, 1, 0);
    expected.recency[4*1 +: 4] = 4'd9;
    expect_row("LruHint hit on way 1", read_row(PARITY_SET), expected);
    $display("unit: LruHint hit on way 1 applied");

    mark_events();
    send_hint(HINT_CLEAN_EVICT, 0, line_tag(PARITY_SET, 0), PARITY_SET, 0);
    repeat (HINT_CYCLES) @(posedge clk);
    expect_quiet("CleanEvict hit on way 0");
    expect_events("CleanEvict hit on way 0", 0, 1, 0);
    expected.tag[32*0 +: 32]      = tag_word(STATE_INVALID, line_tag(PARITY_SET, 0));
    expected.presence[32*0 +: 32] = '0;
    expect_row("CleanEvict hit on way 0", read_row(PARITY_SET), expected);
    $display("unit: CleanEvict hit on way 0 applied");

    // Hints that miss in the bad set
    hint_dropped("LruHint to the bad way's line", HINT_LRU, BAD_WAY, bad_tag, PARITY_SET, 2);
    hint_dropped("LruHint to the bad way's stored tag", HINT_LRU, BAD_WAY, stored_tag, PARITY_SET, 2);
    hint_dropped("CleanEvict to the bad way's line", HINT_CLEAN_EVICT, BAD_WAY, bad_tag, PARITY_SET, 0);
    hint_dropped("CleanEvict to an absent line", HINT_CLEAN_EVICT, 7, line_tag(PARITY_SET, 13), PARITY_SET, 0);

    // Send a hit and a miss to the bad set in back-to-back slots, so the miss reads the hit's row
    expected = read_row(PARITY_SET);
    mark_events();
    send_request(OP_RD_SHARED, 12, 'h331, line_tag(PARITY_SET, 6), PARITY_SET);
    send_request(OP_RD_UNIQUE, 13, 'h332, line_tag(PARITY_SET, 12), PARITY_SET);
    wait_response("back-to-back hit on way 6");
    first_cycle = rsp_cycle.size() != 0 ? rsp_cycle[0] : 0;
    expect_response("back-to-back hit on way 6", RSP_GRANT_SHARED, 12, 'h331, 1, 1'b0);
    wait_response("back-to-back miss");
    if (rsp_cycle.size() != 0 && rsp_cycle[0] - first_cycle != 2) begin
      fail($sformatf("back-to-back responses %0d cycles apart, expected 2", rsp_cycle[0] - first_cycle));
    end
    expect_response("back-to-back miss", RSP_ERROR, 13, 'h332, 0, 1'b0);
    expect_snoop("back-to-back hit on way 6", SNP_SHARED, line_tag(PARITY_SET, 6), PARITY_SET, 32'(1) << 6,
                 12, 'h331);
    expect_quiet("back-to-back pair");
    expect_events("back-to-back pair", 0, 2, 1);
    expected.tag[32*6 +: 32]      = tag_word(STATE_SHARED, line_tag(PARITY_SET, 6));
    expected.presence[32*6 +: 32] = (32'(1) << 6) | (32'(1) << 12);
    expected.recency[4*6 +: 4]    = '0;
    expect_row("back-to-back pair", read_row(PARITY_SET), expected);
    row = read_row(PARITY_SET);
    if (row.tag[32*BAD_WAY +: 32] !== bad_word) fail("bad word changed");
    $display("unit: back-to-back hit served and miss answered Error");

    // Corrupt an invalid way of a sparse set
    $display("unit: sparse set %h, invalid way %0d bit %0d", SPARSE_SET, SPARSE_BAD_WAY, SPARSE_BAD_BIT);
    fill_way("sparse fill way 0", 0, 'h400, line_tag(SPARSE_SET, 0), SPARSE_SET);
    corrupt_tag_bit(SPARSE_SET, SPARSE_BAD_WAY, SPARSE_BAD_BIT);
    request_error("RdUnique miss in the sparse set", OP_RD_UNIQUE, 9, 'h401, line_tag(SPARSE_SET, 1),
                  SPARSE_SET);
    mark_events();
    send_request(OP_RD_SHARED, 9, 'h402, line_tag(SPARSE_SET, 0), SPARSE_SET);
    expect_response("RdShared hit in the sparse set", RSP_GRANT_SHARED, 9, 'h402, 1, 1'b0);
    expect_snoop("RdShared hit in the sparse set", SNP_SHARED, line_tag(SPARSE_SET, 0), SPARSE_SET, 32'(1), 9,
                 'h402);
    expect_quiet("RdShared hit in the sparse set");
    expect_events("RdShared hit in the sparse set", 0, 1, 0);
    $display("unit: sparse set miss answered Error, hit served");

    // Send more misses than there are table entries and result credits, so a leaked one stalls the bank
    expected = read_row(PARITY_SET);
    mark_events();
    for (int i = 0; i < BURST; i++) begin
      send_request(i % 2 == 0 ? OP_RD_UNIQUE : OP_RD_SHARED, 16 + i, 'h340 + i, line_tag(PARITY_SET, 12),
                   PARITY_SET);
    end
    for (int i = 0; i < BURST; i++) begin
      expect_response($sformatf("burst miss %0d", i), RSP_ERROR, 16 + i, 'h340 + i, 0, 1'b0);
    end
    expect_quiet("burst of misses");
    expect_events("burst of misses", 0, BURST, BURST);
    expect_row("burst of misses", read_row(PARITY_SET), expected);
    $display("unit: burst of %0d misses answered Error", BURST);

    // Hold a request behind a back-invalidation in a set that turns bad, and count both of its passes
    $display("unit: held set %h, way %0d bit %0d", HELD_SET, HELD_BAD_WAY, HELD_BAD_BIT);
    fill_set(HELD_SET);
    make_oldest(HELD_SET, BAD_WAY);
    mark_events();
    send_request(OP_RD_SHARED, 9, 'h700, line_tag(HELD_SET, 12), HELD_SET);
    expect_response("held set eviction", RSP_GRANT_EXCLUSIVE, 9, 'h700, 0, 1'b1);
    expect_snoop("held set eviction", SNP_BACKINV, line_tag(HELD_SET, BAD_WAY), HELD_SET, 32'(1) << BAD_WAY,
                 9, 'h700);
    expect_quiet("held set eviction");
    expect_events("held set eviction", 0, 0, 0);
    corrupt_tag_bit(HELD_SET, HELD_BAD_WAY, HELD_BAD_BIT);
    expected = read_row(HELD_SET);
    mark_events();
    send_request(OP_RD_SHARED, 10, 'h701, line_tag(HELD_SET, BAD_WAY), HELD_SET);
    repeat (HINT_CYCLES) @(posedge clk);
    expect_quiet("request held in the bad set");
    expect_events("request held in the bad set", 0, 1, 0, 1);
    send_hint(HINT_BACKINV_ACK, BAD_WAY, line_tag(HELD_SET, BAD_WAY), HELD_SET, 0);
    expect_response("held request issued again", RSP_ERROR, 10, 'h701, 0, 1'b0);
    expect_quiet("held request issued again");
    expect_events("held request issued again", 0, 2, 1, 1);
    expect_row("held request issued again", read_row(HELD_SET), expected);
    $display("unit: held request counted twice and answered Error");

    // Leave other sets alone
    fill_way("fill in another set", 14, 'h500, line_tag(OTHER_SET, 0), OTHER_SET);
    $display("unit: another set filled without a parity event");

    // Check that every lane credit came back
    repeat (SETTLE_CYCLES) @(posedge clk);
    if (req_credits_received - req_credits_used != BANK_QUEUE_DEPTH ||
        hint_credits_received - hint_credits_used != HINT_QUEUE_DEPTH) begin
      fail($sformatf("lane credits held by the bank, %0d request and %0d hint returned of %0d and %0d",
                     req_credits_received - req_credits_used, hint_credits_received - hint_credits_used,
                     BANK_QUEUE_DEPTH, HINT_QUEUE_DEPTH));
    end

    // Clear the bad words with a reset and sweep
    reset_bank();
    row = read_row(PARITY_SET);
    if (row !== '0) fail("sweep left the parity set uncleared");
    fill_way("fill after the sweep", 9, 'h600, line_tag(PARITY_SET, 12), PARITY_SET);
    expect_way("fill after the sweep", read_row(PARITY_SET), 0, STATE_EXCLUSIVE, line_tag(PARITY_SET, 12),
               32'(1) << 9, 0);
    $display("unit: parity set usable after the sweep");

    // Report
    $display("unit: events hint_dropped %0d parity_error %0d error_response %0d", event_count[EVENT_HINT_DROPPED],
             event_count[EVENT_PARITY_ERROR], event_count[EVENT_ERROR_RESPONSE]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
