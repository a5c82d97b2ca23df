// Snoop filter reference model

package sf_ref_model;

  import sf_pkg::*;

  // One way of a set
  typedef struct packed {
    logic [1:0]  state;
    logic [28:0] tag;
    logic [31:0] presence;
    logic [3:0]  recency;
  } way_t;

  typedef way_t [NUM_WAYS-1:0] set_t;

  // Expected outputs of one request
  typedef struct packed {
    logic [1:0]  rsp_kind;
    logic [5:0]  count;
    logic        victim;
    logic        snoop;
    logic [1:0]  snp_kind;
    logic [38:0] snp_la;
    logic [31:0] snp_mask;
  } outcome_t;

  set_t sets [int];

  // Address helpers
  function automatic logic [38:0] make_la(input int bank, input int set, input logic [28:0] tag);
    logic [1:0] low;
    low = low_bits_of(bank[1:0], tag);
    return {tag, set[7:0], low};
  endfunction

  function automatic int set_key(input logic [38:0] la);
    return {22'd0, bank_of(la), la[9:2]};
  endfunction

  function automatic int popcount(input logic [31:0] value);
    return $countones(value);
  endfunction

  // Flit packing
  function automatic logic [71:0] req_flit(input logic [1:0] op, input logic [4:0] core,
                                           input logic [17:0] tag, input logic [38:0] la);
    return {op, core, tag, la, 8'd0};
  endfunction

  function automatic logic [55:0] hint_flit(input logic [1:0] kind, input logic [4:0] core,
                                            input logic [38:0] la, input logic [3:0] lru);
    return {kind, core, la, lru, 6'd0};
  endfunction

  // Model state
  function automatic void clear_model();
    sets.delete();
  endfunction

  function automatic set_t get_set(input int key);
    set_t empty_set;
    empty_set = '0;
    if (sets.exists(key)) begin
      return sets[key];
    end
    return empty_set;
  endfunction

  function automatic int find_way(input set_t s, input logic [28:0] tag);
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (s[w].state != STATE_INVALID && s[w].tag == tag) begin
        return w;
      end
    end
    return -1;
  endfunction

  // Choose the victim way of a fill
  function automatic int choose_victim(input set_t s, input logic [7:0] way_mask, input logic [3:0] policy);
    int best;
    best = -1;
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (way_mask[w] && s[w].state == STATE_INVALID) begin
        return w;
      end
    end
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (!way_mask[w]) begin
        continue;
      end
      if (best < 0) begin
        best = w;
      end else if (policy[POLICY_RECENCY_VICTIM_ENABLE] && s[w].recency > s[best].recency) begin
        best = w;
      end else if ((!policy[POLICY_RECENCY_VICTIM_ENABLE] || s[w].recency == s[best].recency)
                   && popcount(s[w].presence) < popcount(s[best].presence)) begin
        best = w;
      end
    end
    return best;
  endfunction

  // Apply a request and return its outputs
  function automatic outcome_t model_request(input logic [1:0] op, input logic [4:0] core,
                                             input logic [38:0] la, input logic [7:0] way_mask,
                                             input logic [3:0] policy);
    outcome_t result;
    set_t s;
    int key;
    int hit;
    int victim;
    logic [31:0] self_bit;
    logic [31:0] others;

    key = set_key(la);
    s = get_set(key);
    hit = find_way(s, la[38:10]);
    self_bit = 32'd1 << core;
    result = '0;

    case (op)
      OP_RESERVED: begin
        result.rsp_kind = RSP_ERROR;
      end

      OP_EVICT: begin
        result.rsp_kind = RSP_EVICT_ACK;
        if (hit >= 0) begin
          s[hit].presence &= ~self_bit;
          s[hit].recency = 4'd0;
          if (s[hit].presence == 0) begin
            s[hit].state = STATE_INVALID;
          end
        end
      end

      default: begin
        if (hit >= 0) begin
          others = s[hit].presence & ~self_bit;
          if (op == OP_RD_UNIQUE) begin
            if (others != 0) begin
              result.snoop = 1'b1;
              result.snp_kind = SNP_INVALIDATE;
              result.snp_mask = others;
              result.snp_la = la;
              result.count = 6'(popcount(others));
            end
            s[hit].presence = self_bit;
            s[hit].state = STATE_EXCLUSIVE;
            result.rsp_kind = RSP_GRANT_EXCLUSIVE;
          end else if (s[hit].state == STATE_EXCLUSIVE && popcount(s[hit].presence) == 1 && others != 0) begin
            result.snoop = 1'b1;
            result.snp_kind = SNP_SHARED;
            result.snp_mask = others;
            result.snp_la = la;
            result.count = 6'd1;
            s[hit].state = STATE_SHARED;
            s[hit].presence |= self_bit;
            result.rsp_kind = RSP_GRANT_SHARED;
          end else begin
            s[hit].presence |= self_bit;
            if (s[hit].state == STATE_EXCLUSIVE && s[hit].presence == self_bit) begin
              result.rsp_kind = RSP_GRANT_EXCLUSIVE;
            end else begin
              result.rsp_kind = RSP_GRANT_SHARED;
            end
          end
          s[hit].recency = 4'd0;
        end else begin
          victim = choose_victim(s, way_mask, policy);
          if (victim < 0) begin
            result.rsp_kind = RSP_ERROR;
          end else begin
            if (s[victim].state != STATE_INVALID) begin
              result.snoop = 1'b1;
              result.snp_kind = SNP_BACKINV;
              result.snp_mask = s[victim].presence;
              result.snp_la = make_la(int'(bank_of(la)), int'(la[9:2]), s[victim].tag);
              result.victim = 1'b1;
            end
            s[victim].state = STATE_EXCLUSIVE;
            s[victim].tag = la[38:10];
            s[victim].presence = self_bit;
            s[victim].recency = 4'd0;
            result.rsp_kind = RSP_GRANT_EXCLUSIVE;
          end
        end
      end
    endcase

    sets[key] = s;
    return result;
  endfunction

  // Apply a hint; returns 1 when the slice counts it as dropped
  function automatic bit model_hint(input logic [1:0] kind, input logic [4:0] core,
                                    input logic [38:0] la, input logic [3:0] lru,
                                    input logic [3:0] policy);
    set_t s;
    int key;
    int hit;
    bit dropped;

    key = set_key(la);
    s = get_set(key);
    hit = find_way(s, la[38:10]);
    dropped = 1'b0;

    case (kind)
      HINT_LRU: begin
        if (policy[POLICY_LRU_HINT_ENABLE]) begin
          if (hit >= 0) begin
            s[hit].recency = lru;
          end else begin
            dropped = 1'b1;
          end
        end
      end

      HINT_CLEAN_EVICT: begin
        if (policy[POLICY_CLEAN_EVICT_ENABLE]) begin
          if (hit >= 0) begin
            s[hit].presence &= ~(32'd1 << core);
            if (s[hit].presence == 0) begin
              s[hit].state = STATE_INVALID;
            end
          end else begin
            dropped = 1'b1;
          end
        end
      end

      HINT_RESERVED: begin
        dropped = 1'b1;
      end

      default: begin
      end
    endcase

    sets[key] = s;
    return dropped;
  endfunction

endpackage
