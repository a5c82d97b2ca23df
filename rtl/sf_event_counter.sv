// Saturating event counter

module sf_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        count,
  input  logic        clear,
  output logic [15:0] value
);

  logic gated_clk;

  // Clock only on an event, a clear or reset
  sf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (count | clear | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Count an event that coincides with the clearing write, so that none is lost
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      value <= '0;
    end else if (clear) begin
      value <= {15'd0, count};
    end else if (count && value != 16'hFFFF) begin
      value <= value + 16'd1;
    end
  end

endmodule
