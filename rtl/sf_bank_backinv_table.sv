// Bank back-invalidation table

module sf_bank_backinv_table
  import sf_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  input  logic                              reserve,
  output logic                              free_any,
  output logic [BACKINV_DEPTH-1:0]          free_entry,

  input  logic                              complete,
  input  logic [BACKINV_DEPTH-1:0]          complete_entry,
  input  logic                              fill,
  input  logic [LTAG_BITS+SET_BITS-1:0]     fill_line,
  input  logic [CORE_BITS:0]                fill_count,

  input  logic                              ack,
  input  logic [LTAG_BITS+SET_BITS-1:0]     ack_line,
  output logic                              ack_matched,

  input  logic [LTAG_BITS+SET_BITS-1:0]     lookup_line,
  output logic [BACKINV_DEPTH-1:0]          lookup_match,
  output logic [BACKINV_DEPTH-1:0]          active
);

  localparam int LINE_BITS = LTAG_BITS + SET_BITS;

  logic [BACKINV_DEPTH-1:0] reserved_q;
  logic [BACKINV_DEPTH-1:0] active_q;
  logic [LINE_BITS-1:0]     line  [BACKINV_DEPTH];
  logic [BACKINV_DEPTH-1:0] ack_hit;
  logic [BACKINV_DEPTH-1:0] free;

  // Pick the lowest free entry
  assign free     = ~reserved_q & ~active_q;
  assign free_any = |free;
  assign free_entry = free & (~free + 1'b1);

  // Compare the acknowledged and looked-up lines
  for (genvar e = 0; e < BACKINV_DEPTH; e++) begin : g_match
    assign ack_hit[e]      = active_q[e] && (line[e] == ack_line);
    assign lookup_match[e] = active_q[e] && (line[e] == lookup_line);
  end

  assign ack_matched = ack && |ack_hit;
  assign active      = active_q;

  // Store the entries
  for (genvar e = 0; e < BACKINV_DEPTH; e++) begin : g_entry
    logic                 entry_clk;
    logic                 line_clk;
    logic                 entry_fill;
    logic                 entry_ack;
    logic                 last_ack;
    logic [LINE_BITS-1:0] line_q;
    logic [CORE_BITS:0]   count_q;

    assign entry_fill = complete && fill && complete_entry[e];
    assign entry_ack  = ack && ack_hit[e];
    assign last_ack   = entry_ack && (count_q == (CORE_BITS+1)'(1));

    // Track reservation and activity on the free-running clock
    always_ff @(posedge clk) begin
      if (reset) begin
        reserved_q[e] <= 1'b0;
        active_q[e]   <= 1'b0;
      end else begin
        if (reserve && free_entry[e]) begin
          reserved_q[e] <= 1'b1;
        end else if (complete && complete_entry[e]) begin
          reserved_q[e] <= 1'b0;
        end
        if (entry_fill) begin
          active_q[e] <= 1'b1;
        end else if (last_ack) begin
          active_q[e] <= 1'b0;
        end
      end
    end

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_fill | entry_ack | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_fill) begin
        count_q <= fill_count;
      end else if (entry_ack) begin
        count_q <= count_q - 1'b1;
      end
    end

    // The line has a gate of its own, which opens on a fill, and loads on every edge of it without an
    // enable multiplexer. The gate also opens in reset, while the entry is not active.
    sf_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (entry_fill | reset),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_q <= fill_line;
    end

    assign line[e] = line_q;
  end

  // Check table use
  always_ff @(posedge clk) begin
    if (!reset) begin
      backinv_fill_reserved: assert (!(complete && fill && !(|(complete_entry & reserved_q))));
      backinv_fill_count: assert (!(complete && fill && fill_count == '0));
      backinv_reserve_free: assert (!(reserve && !free_any));
      backinv_ack_unique: assert ((ack_hit & (ack_hit - 1'b1)) == '0);
    end
  end

endmodule
