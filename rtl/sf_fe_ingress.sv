// Request and hint ingress

module sf_fe_ingress
  import sf_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic                                banks_ready,

  // verilator lint_off UNUSEDSIGNAL
  input  logic                                mesh_req_valid,
  input  logic [REQ_FLIT_BITS-1:0]            mesh_req_flit,
  output logic                                mesh_req_credit,
  input  logic                                mesh_hint_valid,
  input  logic [HINT_FLIT_BITS-1:0]           mesh_hint_flit,
  output logic                                mesh_hint_credit,
  // verilator lint_on UNUSEDSIGNAL

  output logic [NUM_BANKS-1:0]                bank_req_valid,
  output logic [NUM_BANKS*REQ_LANE_BITS-1:0]  bank_req_data,
  input  logic [NUM_BANKS-1:0]                bank_req_credit,
  output logic [NUM_BANKS-1:0]                bank_hint_valid,
  output logic [NUM_BANKS*HINT_LANE_BITS-1:0] bank_hint_data,
  input  logic [NUM_BANKS-1:0]                bank_hint_credit,

  output logic                                overflow
);

  localparam int REQ_DEPTH        = REQ_INGRESS_DEPTH;
  localparam int HINT_DEPTH       = HINT_INGRESS_DEPTH;
  localparam int REQ_PAIRS        = REQ_DEPTH * (REQ_DEPTH - 1) / 2;
  localparam int HINT_PAIRS       = HINT_DEPTH * (HINT_DEPTH - 1) / 2;
  localparam int KEY_BITS         = CORE_BITS + LA_BITS - 2;
  localparam int REQ_IN_BITS      = REQ_FLIT_BITS - 8;
  localparam int HINT_IN_BITS     = HINT_FLIT_BITS - 6;
  localparam int HINT_ENTRY_BITS  = HINT_LANE_BITS - 1;
  localparam int BANK_CREDIT_BITS = 4;
  localparam int HINT_CREDIT_BITS = 3;
  localparam int REQ_RETURN_BITS  = 4;
  localparam int HINT_RETURN_BITS = 3;

  // Position of the pair (older slot, younger slot) in a packed age triangle
  function automatic int pair_index(input int first, input int second, input int depth);
    return first * depth - first * (first + 1) / 2 + (second - first - 1);
  endfunction

  // True when at least two bits are set, as a balanced tree
  function automatic logic at_least_two(input logic [15:0] bits);
    logic [7:0] any8;
    logic [7:0] two8;
    logic [3:0] any4;
    logic [3:0] two4;
    logic [1:0] any2;
    logic [1:0] two2;
    for (int k = 0; k < 8; k++) begin
      any8[k] = bits[2*k] | bits[2*k+1];
      two8[k] = bits[2*k] & bits[2*k+1];
    end
    for (int k = 0; k < 4; k++) begin
      any4[k] = any8[2*k] | any8[2*k+1];
      two4[k] = two8[2*k] | two8[2*k+1] | (any8[2*k] & any8[2*k+1]);
    end
    for (int k = 0; k < 2; k++) begin
      any2[k] = any4[2*k] | any4[2*k+1];
      two2[k] = two4[2*k] | two4[2*k+1] | (any4[2*k] & any4[2*k+1]);
    end
    return two2[0] | two2[1] | (any2[0] & any2[1]);
  endfunction

  // Link input registers
  logic                    req_in_arrived;
  logic                    req_in_valid;
  logic [REQ_IN_BITS-1:0]  req_in_flit;
  logic                    hint_in_arrived;
  logic                    hint_in_valid;
  logic [HINT_IN_BITS-1:0] hint_in_flit;
  logic [NUM_BANKS-1:0]    req_credit_in;
  logic [NUM_BANKS-1:0]    hint_credit_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_in_arrived  <= 1'b0;
      hint_in_arrived <= 1'b0;
      req_credit_in   <= '0;
      hint_credit_in  <= '0;
    end else begin
      req_in_arrived  <= mesh_req_valid;
      hint_in_arrived <= mesh_hint_valid;
      req_credit_in  <= bank_req_credit;
      hint_credit_in <= bank_hint_credit;
    end
  end

  // Drop the reserved low bits at the pins
  always_ff @(posedge clk) begin
    req_in_flit  <= mesh_req_flit[REQ_FLIT_BITS-1:8];
    hint_in_flit <= mesh_hint_flit[HINT_FLIT_BITS-1:6];
  end

  // Count the credits the partner holds, so that a flit sent without one is dropped
  logic [REQ_RETURN_BITS-1:0]  req_partner_credits;
  logic [HINT_RETURN_BITS-1:0] hint_partner_credits;
  logic                        req_credit_held;
  logic                        hint_credit_held;

  assign req_in_valid  = req_in_arrived & (req_partner_credits != '0);
  assign hint_in_valid = hint_in_arrived & (hint_partner_credits != '0);

  // Count a returned credit one cycle after its pulse. The partner holds it from the cycle after the
  // pulse, and the flit registered with the pulse was sent before it.
  always_ff @(posedge clk) begin
    if (reset) begin
      req_credit_held      <= 1'b0;
      hint_credit_held     <= 1'b0;
      req_partner_credits  <= '0;
      hint_partner_credits <= '0;
    end else begin
      req_credit_held      <= mesh_req_credit;
      hint_credit_held     <= mesh_hint_credit;
      req_partner_credits  <= req_partner_credits + REQ_RETURN_BITS'(req_credit_held)
                              - REQ_RETURN_BITS'(req_in_valid);
      hint_partner_credits <= hint_partner_credits + HINT_RETURN_BITS'(hint_credit_held)
                              - HINT_RETURN_BITS'(hint_in_valid);
    end
  end

  // Decode the arrivals
  logic [REQ_LANE_BITS-1:0]   req_in_lane;
  logic [NUM_BANKS-1:0]       req_in_bank;
  logic [KEY_BITS-1:0]        req_in_key;
  logic [HINT_ENTRY_BITS-1:0] hint_in_entry;
  logic [NUM_BANKS-1:0]       hint_in_bank;
  logic [KEY_BITS-1:0]        hint_in_key;
  logic                       hint_in_clean_evict;
  logic                       hint_in_follows_fill;

  assign req_in_lane          = req_in_flit[REQ_IN_BITS-1:2];
  assign req_in_bank          = NUM_BANKS'(1) << bank_of(req_in_flit[LA_BITS-1:0]);
  assign req_in_key           = {req_in_lane[59:55], req_in_lane[36:0]};
  assign hint_in_entry        = {hint_in_flit[HINT_IN_BITS-1:6], hint_in_flit[3:0]};
  assign hint_in_bank         = NUM_BANKS'(1) << bank_of(hint_in_flit[LA_BITS+3:4]);
  assign hint_in_key          = hint_in_entry[45:4];
  assign hint_in_clean_evict  = hint_in_entry[47:46] == HINT_CLEAN_EVICT;
  assign hint_in_follows_fill = hint_in_entry[47:46] == HINT_LRU || hint_in_entry[47:46] == HINT_CLEAN_EVICT;

  // Buffer state
  logic [REQ_DEPTH-1:0]       req_valid;
  logic [REQ_LANE_BITS-1:0]   req_lane [REQ_DEPTH];
  logic [NUM_BANKS-1:0]       req_bank [REQ_DEPTH];
  logic [REQ_PAIRS-1:0]       req_age;
  logic [HINT_DEPTH-1:0]      req_hold [REQ_DEPTH];
  logic [HINT_DEPTH-1:0]      hint_valid;
  logic [HINT_ENTRY_BITS-1:0] hint_entry [HINT_DEPTH];
  logic [NUM_BANKS-1:0]       hint_bank [HINT_DEPTH];
  logic [HINT_PAIRS-1:0]      hint_age;
  logic [REQ_DEPTH-1:0]       hint_follows [HINT_DEPTH];

  // Pick the lowest free slot of each buffer
  logic [REQ_DEPTH-1:0]  req_free_slot;
  logic [HINT_DEPTH-1:0] hint_free_slot;
  logic [REQ_DEPTH-1:0]  req_write;
  logic [HINT_DEPTH-1:0] hint_write;
  logic                  req_full;
  logic                  hint_full;
  logic                  req_empty;
  logic                  hint_empty;

  always_comb begin
    for (int i = 0; i < REQ_DEPTH; i++) begin
      req_free_slot[i] = ~req_valid[i] & &(req_valid | ~REQ_DEPTH'((1 << i) - 1));
    end
    for (int h = 0; h < HINT_DEPTH; h++) begin
      hint_free_slot[h] = ~hint_valid[h] & &(hint_valid | ~HINT_DEPTH'((1 << h) - 1));
    end
  end

  assign req_full   = &req_valid;
  assign hint_full  = &hint_valid;
  assign req_empty  = ~|req_valid;
  assign hint_empty = ~|hint_valid;

  // An arrival is written even when it bypasses, which keeps the gate enables early; the slot then stays invalid.
  assign req_write  = req_in_valid ? req_free_slot : '0;
  assign hint_write = hint_in_valid ? hint_free_slot : '0;

  // Flag and drop a flit sent without credit
  assign overflow = (req_in_arrived & ~req_in_valid) | (hint_in_arrived & ~hint_in_valid);

  // Compare each arrival once with the other buffer
  logic [HINT_DEPTH-1:0] req_in_matches_hint;
  logic [REQ_DEPTH-1:0]  hint_in_matches_req;
  logic                  arrivals_match;
  logic [HINT_DEPTH-1:0] req_in_hold_entry;
  logic                  req_in_hold_pair;
  logic                  req_in_held;
  logic                  hint_in_mark;

  always_comb begin
    for (int h = 0; h < HINT_DEPTH; h++) begin
      req_in_matches_hint[h] = (req_in_key == hint_entry[h][45:4]) && |(req_in_bank & hint_bank[h]);
      req_in_hold_entry[h]   = req_in_matches_hint[h] && hint_entry[h][47:46] == HINT_CLEAN_EVICT;
    end
    // Only a RdShared or RdUnique is a fill that a hint can follow
    for (int i = 0; i < REQ_DEPTH; i++) begin
      hint_in_matches_req[i] = (hint_in_key == {req_lane[i][59:55], req_lane[i][36:0]})
                             && |(hint_in_bank & req_bank[i]) && !req_lane[i][61];
    end
  end

  // A hint arriving with the request counts as older; a request arriving with the hint counts as younger.
  assign arrivals_match   = (req_in_key == hint_in_key) && req_in_bank == hint_in_bank;
  assign req_in_hold_pair = hint_in_valid & hint_in_clean_evict & arrivals_match;
  assign req_in_held      = |(req_in_hold_entry & hint_valid) | req_in_hold_pair;
  assign hint_in_mark     = hint_in_follows_fill & |(hint_in_matches_req & req_valid);

  // Store the request entries
  for (genvar i = 0; i < REQ_DEPTH; i++) begin : g_req_entry
    logic                     entry_clk;
    logic [REQ_LANE_BITS-1:0] lane_q;
    logic [NUM_BANKS-1:0]     bank_q;

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (req_write[i] | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      lane_q <= req_in_lane;
      bank_q <= req_in_bank;
    end

    assign req_lane[i] = lane_q;
    assign req_bank[i] = bank_q;
  end

  // Store the hint entries
  for (genvar h = 0; h < HINT_DEPTH; h++) begin : g_hint_entry
    logic                       entry_clk;
    logic [HINT_ENTRY_BITS-1:0] entry_q;
    logic [NUM_BANKS-1:0]       bank_q;

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (hint_write[h] | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= hint_in_entry;
      bank_q  <= hint_in_bank;
    end

    assign hint_entry[h] = entry_q;
    assign hint_bank[h]  = bank_q;
  end

  // Age triangles: a set bit means the lower slot is older
  always_ff @(posedge clk) begin
    for (int i = 0; i < REQ_DEPTH; i++) begin
      for (int j = 0; j < REQ_DEPTH; j++) begin
        if (j > i && req_write[j]) begin
          req_age[pair_index(i, j, REQ_DEPTH)] <= 1'b1;
        end else if (j > i && req_write[i]) begin
          req_age[pair_index(i, j, REQ_DEPTH)] <= 1'b0;
        end
      end
    end
    for (int i = 0; i < HINT_DEPTH; i++) begin
      for (int j = 0; j < HINT_DEPTH; j++) begin
        if (j > i && hint_write[j]) begin
          hint_age[pair_index(i, j, HINT_DEPTH)] <= 1'b1;
        end else if (j > i && hint_write[i]) begin
          hint_age[pair_index(i, j, HINT_DEPTH)] <= 1'b0;
        end
      end
    end
  end

  // Hold and follow matrices, written on arrival only and read through the valid bits
  always_ff @(posedge clk) begin
    for (int i = 0; i < REQ_DEPTH; i++) begin
      for (int h = 0; h < HINT_DEPTH; h++) begin
        if (req_write[i]) begin
          req_hold[i][h] <= hint_write[h] ? req_in_hold_pair : req_in_hold_entry[h];
        end else if (hint_write[h]) begin
          req_hold[i][h] <= 1'b0;
        end
        if (hint_write[h]) begin
          hint_follows[h][i] <= !req_write[i] && hint_in_follows_fill && hint_in_matches_req[i];
        end else if (req_write[i]) begin
          hint_follows[h][i] <= 1'b0;
        end
      end
    end
  end

  // Expand the age triangles
  logic [REQ_DEPTH-1:0]  req_older_than [REQ_DEPTH];
  logic [HINT_DEPTH-1:0] hint_older_than [HINT_DEPTH];

  always_comb begin
    for (int i = 0; i < REQ_DEPTH; i++) begin
      for (int j = 0; j < REQ_DEPTH; j++) begin
        if (j < i) begin
          req_older_than[i][j] = req_age[pair_index(j, i, REQ_DEPTH)];
        end else if (j > i) begin
          req_older_than[i][j] = ~req_age[pair_index(i, j, REQ_DEPTH)];
        end else begin
          req_older_than[i][j] = 1'b0;
        end
      end
    end
    for (int i = 0; i < HINT_DEPTH; i++) begin
      for (int j = 0; j < HINT_DEPTH; j++) begin
        if (j < i) begin
          hint_older_than[i][j] = hint_age[pair_index(j, i, HINT_DEPTH)];
        end else if (j > i) begin
          hint_older_than[i][j] = ~hint_age[pair_index(i, j, HINT_DEPTH)];
        end else begin
          hint_older_than[i][j] = 1'b0;
        end
      end
    end
  end

  // Count bank credits; a dispatch is taken off one cycle later from the lane register
  logic [BANK_CREDIT_BITS-1:0] req_credits [NUM_BANKS];
  logic [HINT_CREDIT_BITS-1:0] hint_credits [NUM_BANKS];
  logic [BANK_CREDIT_BITS-1:0] req_credits_next [NUM_BANKS];
  logic [HINT_CREDIT_BITS-1:0] hint_credits_next [NUM_BANKS];
  logic [NUM_BANKS-1:0]        req_credits_one;
  logic [NUM_BANKS-1:0]        req_credits_two;
  logic [NUM_BANKS-1:0]        hint_credits_one;
  logic [NUM_BANKS-1:0]        hint_credits_two;
  logic [NUM_BANKS-1:0]        req_credit_ok;
  logic [NUM_BANKS-1:0]        hint_credit_ok;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      req_credits_next[b]  = req_credits[b] + BANK_CREDIT_BITS'(req_credit_in[b])
                           - BANK_CREDIT_BITS'(bank_req_valid[b]);
      hint_credits_next[b] = hint_credits[b] + HINT_CREDIT_BITS'(hint_credit_in[b])
                           - HINT_CREDIT_BITS'(bank_hint_valid[b]);
    end
  end

  // Register "at least one" and "at least two" credits, so that dispatch starts from flops
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (reset) begin
        req_credits[b]      <= '0;
        hint_credits[b]     <= '0;
        req_credits_one[b]  <= 1'b0;
        req_credits_two[b]  <= 1'b0;
        hint_credits_one[b] <= 1'b0;
        hint_credits_two[b] <= 1'b0;
      end else begin
        req_credits[b]      <= req_credits_next[b];
        hint_credits[b]     <= hint_credits_next[b];
        req_credits_one[b]  <= req_credits_next[b] != '0;
        req_credits_two[b]  <= req_credits_next[b] > BANK_CREDIT_BITS'(1);
        hint_credits_one[b] <= hint_credits_next[b] != '0;
        hint_credits_two[b] <= hint_credits_next[b] > HINT_CREDIT_BITS'(1);
      end
    end
  end

  assign req_credit_ok  = (bank_req_valid & req_credits_two) | (~bank_req_valid & req_credits_one);
  assign hint_credit_ok = (bank_hint_valid & hint_credits_two) | (~bank_hint_valid & hint_credits_one);

  // Find the oldest request of each bank
  logic [REQ_DEPTH-1:0] req_candidate [NUM_BANKS];
  logic [REQ_DEPTH-1:0] req_head [NUM_BANKS];
  logic [REQ_DEPTH-1:0] req_eligible;
  logic [REQ_DEPTH-1:0] req_followed;
  logic [REQ_DEPTH-1:0] req_select;
  logic [NUM_BANKS-1:0] req_dispatch;
  logic                 req_bypass;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i < REQ_DEPTH; i++) begin
        req_candidate[b][i] = req_valid[i] & req_bank[i][b];
      end
      for (int i = 0; i < REQ_DEPTH; i++) begin
        req_head[b][i] = req_candidate[b][i] & ~|(req_candidate[b] & req_older_than[i]);
      end
    end

    // Hold a request while a hint that it marked fill_pending still waits, so that the bank
    // receives the hint no later than its fill and revision B never parks a hint whose fill is over.
    for (int i = 0; i < REQ_DEPTH; i++) begin
      req_followed[i] = 1'b0;
      for (int h = 0; h < HINT_DEPTH; h++) begin
        req_followed[i] = req_followed[i] | (hint_valid[h] & hint_follows[h][i]);
      end
    end

    // Keep heads that are free to go
    for (int i = 0; i < REQ_DEPTH; i++) begin
      req_eligible[i] = (req_head[0][i] | req_head[1][i] | req_head[2][i] | req_head[3][i])
                      & ~|(req_hold[i] & hint_valid)
                      & ~req_followed[i]
                      & |(req_bank[i] & req_credit_ok);
    end

    // Take the two oldest; heads of different banks never share a bank
    for (int i = 0; i < REQ_DEPTH; i++) begin
      req_select[i] = req_eligible[i] & ~at_least_two(16'(req_eligible & req_older_than[i]));
    end

    for (int b = 0; b < NUM_BANKS; b++) begin
      req_dispatch[b] = |(req_head[b] & req_select);
    end
  end

  assign req_bypass = req_in_valid & req_empty & ~req_in_held & |(req_in_bank & req_credit_ok);

  // Drive each request lane from its bank head, or from the link when the buffer is empty
  logic [NUM_BANKS-1:0]     req_lane_valid_next;
  logic [REQ_LANE_BITS-1:0] req_lane_data_next [NUM_BANKS];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      req_lane_valid_next[b] = req_dispatch[b] | (req_bypass & req_in_bank[b]);
      req_lane_data_next[b]  = (req_empty & req_in_bank[b]) ? req_in_lane : '0;
      for (int i = 0; i < REQ_DEPTH; i++) begin
        req_lane_data_next[b] = req_lane_data_next[b] | (req_head[b][i] ? req_lane[i] : '0);
      end
    end
  end

  // Pick the oldest hint whose bank has credit
  logic [HINT_DEPTH-1:0]      hint_eligible;
  logic [HINT_DEPTH-1:0]      hint_select;
  logic [HINT_DEPTH-1:0]      hint_mark;
  logic                       hint_bypass;
  logic [NUM_BANKS-1:0]       hint_lane_valid_next;
  logic [HINT_LANE_BITS-1:0]  hint_lane_data_next;

  always_comb begin
    for (int h = 0; h < HINT_DEPTH; h++) begin
      hint_eligible[h] = hint_valid[h] & |(hint_bank[h] & hint_credit_ok);
      hint_mark[h]     = |(hint_follows[h] & req_valid);
    end
    for (int h = 0; h < HINT_DEPTH; h++) begin
      hint_select[h] = hint_eligible[h] & ~|(hint_eligible & hint_older_than[h]);
    end

    hint_lane_valid_next = hint_bypass ? hint_in_bank : '0;
    hint_lane_data_next  = hint_empty ? {hint_in_entry, hint_in_mark} : '0;
    for (int h = 0; h < HINT_DEPTH; h++) begin
      hint_lane_valid_next = hint_lane_valid_next | (hint_select[h] ? hint_bank[h] : '0);
      hint_lane_data_next  = hint_lane_data_next | (hint_select[h] ? {hint_entry[h], hint_mark[h]} : '0);
    end
  end

  assign hint_bypass = hint_in_valid & hint_empty & |(hint_in_bank & hint_credit_ok);

  // Update the valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid  <= '0;
      hint_valid <= '0;
    end else begin
      req_valid  <= (req_valid & ~req_select) | (req_bypass ? '0 : req_write);
      hint_valid <= (hint_valid & ~hint_select) | (hint_bypass ? '0 : hint_write);
    end
  end

  // Dispatch registers
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_req_valid  <= '0;
      bank_hint_valid <= '0;
    end else begin
      bank_req_valid  <= req_lane_valid_next;
      bank_hint_valid <= hint_lane_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_req_data[b*REQ_LANE_BITS +: REQ_LANE_BITS] <= req_lane_data_next[b];
    end
  end

  // Load each hint lane only when it is dispatched, through a clock gate of its own, on every edge of
  // it and without an enable multiplexer. Loaded every cycle from one clock, the four lanes hold equal
  // values, and synthesis merges them into one register that drives all four lane edges. The gate also
  // opens in reset.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_hint_lane
    logic lane_clk;

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (hint_lane_valid_next[b] | reset),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      bank_hint_data[b*HINT_LANE_BITS +: HINT_LANE_BITS] <= hint_lane_data_next;
    end
  end

  // Return one mesh credit per entry sent to a bank, starting once the banks are ready
  logic [REQ_RETURN_BITS-1:0]  req_return;
  logic [HINT_RETURN_BITS-1:0] hint_return;
  logic [REQ_RETURN_BITS-1:0]  req_freed;
  logic                        req_credit_next;
  logic                        hint_credit_next;

  always_comb begin
    req_freed = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      req_freed = req_freed + REQ_RETURN_BITS'(bank_req_valid[b]);
    end
  end

  assign req_credit_next  = banks_ready & (req_return != '0);
  assign hint_credit_next = banks_ready & (hint_return != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      req_return       <= REQ_RETURN_BITS'(REQ_DEPTH);
      hint_return      <= HINT_RETURN_BITS'(HINT_DEPTH);
      mesh_req_credit  <= 1'b0;
      mesh_hint_credit <= 1'b0;
    end else begin
      req_return       <= req_return + req_freed - REQ_RETURN_BITS'(req_credit_next);
      hint_return      <= hint_return + HINT_RETURN_BITS'(|bank_hint_valid)
                          - HINT_RETURN_BITS'(hint_credit_next);
      mesh_req_credit  <= req_credit_next;
      mesh_hint_credit <= hint_credit_next;
    end
  end

  // Buffer and credit invariants
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((req_write & req_valid) == '0);
      assert ((hint_write & hint_valid) == '0);
      assert ($countones(req_select) <= 2);
      assert ($countones(req_lane_valid_next) <= 2);
      assert ((hint_lane_valid_next & (hint_lane_valid_next - 1'b1)) == '0);
      assert (req_return <= REQ_RETURN_BITS'(REQ_DEPTH));
      assert (!(req_in_valid && req_full));
      assert (!(hint_in_valid && hint_full));
      assert (req_partner_credits <= REQ_RETURN_BITS'(REQ_DEPTH));
      assert (hint_partner_credits <= HINT_RETURN_BITS'(HINT_DEPTH));
      assert (hint_return <= HINT_RETURN_BITS'(HINT_DEPTH));
      for (int b = 0; b < NUM_BANKS; b++) begin
        assert ((req_head[b] & (req_head[b] - 1'b1)) == '0);
        assert (req_credits[b] <= BANK_CREDIT_BITS'(BANK_QUEUE_DEPTH));
        assert (hint_credits[b] <= HINT_CREDIT_BITS'(HINT_QUEUE_DEPTH));
        assert (!bank_req_valid[b] || req_credits[b] != '0);
        assert (!bank_hint_valid[b] || hint_credits[b] != '0);
      end
    end
  end

endmodule
