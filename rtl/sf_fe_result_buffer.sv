// Bank result buffer

module sf_fe_result_buffer
  import sf_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic [1:0]               bank,

  input  logic                     bank_rsp_valid,
  input  logic [RSP_LANE_BITS-1:0] bank_rsp_data,
  output logic                     bank_rsp_credit,
  input  logic                     bank_snp_valid,
  input  logic [SNP_LANE_BITS-1:0] bank_snp_data,
  output logic                     bank_snp_credit,

  output logic                     rsp_ready,
  output logic [RSP_FLIT_BITS-1:0] rsp_flit,
  input  logic                     rsp_pop,
  output logic                     snp_ready,
  output logic [SNP_FLIT_BITS-1:0] snp_flit,
  input  logic                     snp_pop
);

  localparam int DEPTH       = RESULT_FIFO_DEPTH;
  localparam int COUNT_BITS  = 3;
  localparam int RESPONSE    = 0;
  localparam int SNOOP       = 1;
  localparam int LANES       = 2;

  // Lane input registers
  logic [LANES-1:0]         in_valid;
  logic [RSP_LANE_BITS-1:0] rsp_in;
  logic [SNP_LANE_BITS-1:0] snp_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= '0;
    end else begin
      in_valid[RESPONSE] <= bank_rsp_valid;
      in_valid[SNOOP]    <= bank_snp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_in <= bank_rsp_data;
    snp_in <= bank_snp_data;
  end

  // FIFO control, the same for both lanes; occupancy is a thermometer code
  logic [LANES-1:0]      pop;
  logic [LANES-1:0]      empty;
  logic [LANES-1:0]      full;
  logic [LANES-1:0]      push;
  logic [LANES-1:0]      pull;
  logic [DEPTH-1:0]      occupancy [LANES];
  logic [DEPTH-1:0]      write_pointer [LANES];
  logic [DEPTH-1:0]      read_pointer [LANES];
  logic [DEPTH-1:0]      write_entry [LANES];
  logic [COUNT_BITS-1:0] credit_return [LANES];
  logic [LANES-1:0]      credit_next;

  assign pop[RESPONSE] = rsp_pop;
  assign pop[SNOOP]    = snp_pop;

  // A result that leaves in its arrival cycle is still written into the free entry, keeping the gate enables early.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      empty[lane]       = ~occupancy[lane][0];
      full[lane]        = occupancy[lane][DEPTH-1];
      write_entry[lane] = (in_valid[lane] & ~full[lane]) ? write_pointer[lane] : '0;
      credit_next[lane] = credit_return[lane] != '0;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pull[lane] = pop[lane] & ~empty[lane];
      push[lane] = in_valid[lane] & ~(empty[lane] & pop[lane]);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (reset) begin
        occupancy[lane]     <= '0;
        write_pointer[lane] <= DEPTH'(1);
        read_pointer[lane]  <= DEPTH'(1);
      end else begin
        if (push[lane] && !pull[lane]) begin
          occupancy[lane] <= {occupancy[lane][DEPTH-2:0], 1'b1};
        end else if (pull[lane] && !push[lane]) begin
          occupancy[lane] <= {1'b0, occupancy[lane][DEPTH-1:1]};
        end
        if (push[lane]) begin
          write_pointer[lane] <= {write_pointer[lane][DEPTH-2:0], write_pointer[lane][DEPTH-1]};
        end
        if (pull[lane]) begin
          read_pointer[lane] <= {read_pointer[lane][DEPTH-2:0], read_pointer[lane][DEPTH-1]};
        end
      end
    end
  end

  // Return the initial credits after reset, then one per result sent
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        credit_return[lane] <= COUNT_BITS'(DEPTH);
      end
      bank_rsp_credit <= 1'b0;
      bank_snp_credit <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        credit_return[lane] <= credit_return[lane] + COUNT_BITS'(pop[lane]) - COUNT_BITS'(credit_next[lane]);
      end
      bank_rsp_credit <= credit_next[RESPONSE];
      bank_snp_credit <= credit_next[SNOOP];
    end
  end

  // Store the results
  logic [RSP_LANE_BITS-1:0] rsp_entry [DEPTH];
  logic [SNP_LANE_BITS-1:0] snp_entry [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic                     rsp_clk;
    logic                     snp_clk;
    logic [RSP_LANE_BITS-1:0] rsp_q;
    logic [SNP_LANE_BITS-1:0] snp_q;

    sf_clock_gate u_rsp_gate (
      .clk         (clk),
      .enable      (write_entry[RESPONSE][k] | reset),
      .test_enable (scan_en),
      .gated_clk   (rsp_clk)
    );

    sf_clock_gate u_snp_gate (
      .clk         (clk),
      .enable      (write_entry[SNOOP][k] | reset),
      .test_enable (scan_en),
      .gated_clk   (snp_clk)
    );

    always_ff @(posedge rsp_clk) begin
      rsp_q <= rsp_in;
    end

    always_ff @(posedge snp_clk) begin
      snp_q <= snp_in;
    end

    assign rsp_entry[k] = rsp_q;
    assign snp_entry[k] = snp_q;
  end

  // Read the head, or the input register when the FIFO is empty
  logic [RSP_LANE_BITS-1:0] rsp_head;
  logic [SNP_LANE_BITS-1:0] snp_head;

  always_comb begin
    rsp_head = empty[RESPONSE] ? rsp_in : '0;
    snp_head = empty[SNOOP] ? snp_in : '0;
    for (int k = 0; k < DEPTH; k++) begin
      rsp_head = rsp_head | (read_pointer[RESPONSE][k] && !empty[RESPONSE] ? rsp_entry[k] : '0);
      snp_head = snp_head | (read_pointer[SNOOP][k] && !empty[SNOOP] ? snp_entry[k] : '0);
    end
  end

  // Track which stored entries each lane holds
  logic [DEPTH-1:0] entry_valid [LANES];
  logic [DEPTH-1:0] pulled_entry [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pulled_entry[lane] = pull[lane] ? read_pointer[lane] : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (reset) begin
        entry_valid[lane] <= '0;
      end else begin
        entry_valid[lane] <= (entry_valid[lane] & ~pulled_entry[lane]) | (push[lane] ? write_pointer[lane] : '0);
      end
    end
  end

  // Keep each bank's snoops and responses in the order the bank sent them.
  // A core must see a grant before a later snoop of its line, or it answers the snoop and then keeps an untracked line.
  // Results of one operation arrive together and stay unordered.
  logic [DEPTH-1:0] older_other [LANES][DEPTH];
  logic [LANES-1:0] head_blocked;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < DEPTH; k++) begin
        if (reset) begin
          older_other[lane][k] <= '0;
        end else if (push[lane] && write_pointer[lane][k]) begin
          older_other[lane][k] <= entry_valid[1 - lane] & ~pulled_entry[1 - lane];
        end else begin
          older_other[lane][k] <= older_other[lane][k] & ~pulled_entry[1 - lane];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_blocked[lane] = empty[lane] ? |entry_valid[1 - lane] : 1'b0;
      for (int k = 0; k < DEPTH; k++) begin
        if (!empty[lane] && read_pointer[lane][k]) begin
          head_blocked[lane] = |older_other[lane][k];
        end
      end
    end
  end

  assign rsp_ready = (~empty[RESPONSE] | in_valid[RESPONSE]) & ~head_blocked[RESPONSE];
  assign snp_ready = (~empty[SNOOP] | in_valid[SNOOP]) & ~head_blocked[SNOOP];
  assign rsp_flit  = rsp_head;

  // Put the bank bits back into the snoop address
  assign snp_flit = {snp_head[93:55], low_bits_of(bank, snp_head[91:63]), snp_head[54:0]};

  // FIFO and credit invariants
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!(push[lane] && full[lane]));
        assert ((occupancy[lane] & (occupancy[lane] + 1'b1)) == '0);
        assert (credit_return[lane] <= COUNT_BITS'(DEPTH));
      end
      assert (!rsp_pop || rsp_ready);
      assert (!snp_pop || snp_ready);
    end
  end

endmodule
