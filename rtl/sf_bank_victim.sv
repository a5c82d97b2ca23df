// Bank victim choice

module sf_bank_victim
  import sf_pkg::*;
(
  input  logic [NUM_WAYS-1:0]          eligible,
  input  logic [NUM_WAYS-1:0]          occupied,
  input  logic [NUM_WAYS*LRU_BITS-1:0] recency,
  input  logic [NUM_WAYS*6-1:0]        sharers,
  input  logic                         recency_enable,
  output logic [NUM_WAYS-1:0]          victim,
  output logic                         found
);

  localparam int KEY_BITS = 1 + LRU_BITS + 6;

  logic [KEY_BITS-1:0] key [NUM_WAYS];
  logic [NUM_WAYS-1:0] beats [NUM_WAYS];

  // Rank each way, lower key wins: free, then oldest recency, then fewest sharers
  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (occupied[w]) begin
        key[w] = {1'b1,
                  recency_enable ? ~recency[w*LRU_BITS +: LRU_BITS] : {LRU_BITS{1'b0}},
                  sharers[w*6 +: 6]};
      end else begin
        key[w] = '0;
      end
    end
  end

  // Compare all pairs at once, so ties go to the lower way without a tournament
  always_comb begin
    for (int i = 0; i < NUM_WAYS; i++) begin
      for (int j = 0; j < NUM_WAYS; j++) begin
        if (i == j) begin
          beats[i][j] = 1'b1;
        end else if (i < j) begin
          beats[i][j] = !eligible[j] || (key[i] <= key[j]);
        end else begin
          beats[i][j] = !eligible[j] || (key[i] < key[j]);
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      victim[w] = eligible[w] && (&beats[w]);
    end
  end

  assign found = |eligible;

endmodule
