// Bank request queue

module sf_bank_request_queue
  import sf_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic                        push,
  input  logic [REQ_LANE_BITS-1:0]    push_data,
  input  logic [HINT_QUEUE_DEPTH-1:0] push_wait,

  input  logic                        pop,
  output logic                        empty,
  output logic [REQ_LANE_BITS-1:0]    head_data,
  output logic                        head_waiting,

  input  logic [HINT_QUEUE_DEPTH-1:0] hint_issued
);

  localparam int POINTER_BITS = $clog2(BANK_QUEUE_DEPTH);
  localparam int COUNT_BITS   = $clog2(BANK_QUEUE_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(BANK_QUEUE_DEPTH - 1);

  logic [POINTER_BITS-1:0]     head_q;
  logic [POINTER_BITS-1:0]     tail_q;
  logic [COUNT_BITS-1:0]       count_q;
  logic [REQ_LANE_BITS-1:0]    entry_data [BANK_QUEUE_DEPTH];
  logic [HINT_QUEUE_DEPTH-1:0] entry_wait_q [BANK_QUEUE_DEPTH];

  // Move the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        tail_q <= (tail_q == LAST_ENTRY) ? '0 : tail_q + 1'b1;
      end
      if (pop) begin
        head_q <= (head_q == LAST_ENTRY) ? '0 : head_q + 1'b1;
      end
      count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign empty = (count_q == '0);

  // Store each entry behind its own clock gate
  for (genvar e = 0; e < BANK_QUEUE_DEPTH; e++) begin : g_entry
    logic                     entry_clk;
    logic                     entry_write;
    logic [REQ_LANE_BITS-1:0] data_q;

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

    // Drop the wait on each hint slot as that hint issues
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_wait_q[e] <= '0;
      end else if (entry_write) begin
        entry_wait_q[e] <= push_wait & ~hint_issued;
      end else begin
        entry_wait_q[e] <= entry_wait_q[e] & ~hint_issued;
      end
    end
  end

  // Read the head entry
  assign head_data    = entry_data[head_q];
  assign head_waiting = |entry_wait_q[head_q];

  // Check occupancy
  always_ff @(posedge clk) begin
    if (!reset) begin
      request_queue_overflow: assert (!(push && !pop && count_q == COUNT_BITS'(BANK_QUEUE_DEPTH)));
      request_queue_underflow: assert (!(pop && empty && !push));
    end
  end

endmodule
