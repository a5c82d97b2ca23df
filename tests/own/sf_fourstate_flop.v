// Four-state flop model

module sf_fourstate_flop #(
  parameter WIDTH          = 1,
  parameter CLOCK_POLARITY = 1
) (
  input                  clock,
  input      [WIDTH-1:0] d,
  output reg [WIDTH-1:0] q
);

  localparam ACTIVE = CLOCK_POLARITY ? 1'b1 : 1'b0;
  localparam IDLE   = CLOCK_POLARITY ? 1'b0 : 1'b1;

  // Every clock in the bench starts idle
  reg             clock_before = IDLE;
  reg [WIDTH-1:0] merged;
  integer         i;

  // Take d on a clean edge. A change from or to an unknown level (a clock gate with an unknown enable) may or
  // may not have clocked the flop, so keep only the bits on which d and q agree.
  always @(clock) begin
    if (clock_before === IDLE && clock === ACTIVE) begin
      q <= d;
    end else if (clock_before !== clock && clock_before !== ACTIVE && clock !== IDLE) begin
      for (i = 0; i < WIDTH; i = i + 1) begin
        merged[i] = (d[i] === q[i]) ? d[i] : 1'bx;
      end
      q <= merged;
    end
    clock_before = clock;
  end

endmodule
