// Bank hint queue

module sf_bank_hint_queue
  import sf_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     scan_en,

  input  logic                                     push,
  input  logic [HINT_LANE_BITS-1:0]                push_data,
  output logic [HINT_QUEUE_DEPTH-1:0]              tail_slot,

  input  logic                                     pop,
  output logic                                     empty,
  output logic [HINT_LANE_BITS-1:0]                head_data,
  output logic [HINT_QUEUE_DEPTH-1:0]              head_slot,

  output logic [HINT_QUEUE_DEPTH-1:0]              slot_valid,
  output logic [HINT_QUEUE_DEPTH*HINT_LANE_BITS-1:0] slot_data
);

  localparam int POINTER_BITS = $clog2(HINT_QUEUE_DEPTH);

  logic [POINTER_BITS-1:0]     head_q;
  logic [POINTER_BITS-1:0]     tail_q;
  logic [HINT_QUEUE_DEPTH-1:0] valid_q;
  logic [HINT_LANE_BITS-1:0]   entry_data [HINT_QUEUE_DEPTH];

  // Move the pointers and slot valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      head_q  <= '0;
      tail_q  <= '0;
      valid_q <= '0;
    end else begin
      if (push) begin
        tail_q <= tail_q + 1'b1;
      end
      if (pop) begin
        head_q <= head_q + 1'b1;
      end
      valid_q <= (valid_q | (push ? tail_slot : '0)) & ~(pop ? head_slot : '0);
    end
  end

  assign tail_slot = HINT_QUEUE_DEPTH'(1) << tail_q;
  assign head_slot = HINT_QUEUE_DEPTH'(1) << head_q;
  assign empty     = ~|valid_q;

  // Store each entry behind its own clock gate
  for (genvar e = 0; e < HINT_QUEUE_DEPTH; e++) begin : g_entry
    logic                      entry_clk;
    logic                      entry_write;
    logic [HINT_LANE_BITS-1:0] data_q;

    assign entry_write = push && (tail_q == POINTER_BITS'(e));

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_write) begin
        data_q <= push_data;
      end
    end

    assign entry_data[e] = data_q;
    assign slot_data[e*HINT_LANE_BITS +: HINT_LANE_BITS] = data_q;
  end

  assign slot_valid = valid_q;
  assign head_data  = entry_data[head_q];

  // Check occupancy
  always_ff @(posedge clk) begin
    if (!reset) begin
      hint_queue_overflow: assert (!(push && |(valid_q & tail_slot)));
      hint_queue_underflow: assert (!(pop && empty));
    end
  end

endmodule
