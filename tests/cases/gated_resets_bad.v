// Reset flop behind a clock gate that its reset does not open

module gated_resets_bad (clk, rst_n, enable, data, value);
  input clk;
  input rst_n;
  input enable;
  input data;
  output value;
  wire reset_q;
  wire reset_low;
  wire gated_clk;
  wire next_value;

  // Register the reset, active high
  DFFHQNx1_ASAP7_75t_R reset_register (
    .CLK(clk),
    .D(rst_n),
    .QN(reset_q)
  );

  // Gate opened by the data enable alone
  ICGx1_ASAP7_75t_R data_gate (
    .CLK(clk),
    .ENA(enable),
    .GCLK(gated_clk),
    .SE(1'h0)
  );

  // Clear the value in reset
  INVx1_ASAP7_75t_R reset_inverter (
    .A(reset_q),
    .Y(reset_low)
  );

  AND2x2_ASAP7_75t_R clear_gate (
    .A(data),
    .B(reset_low),
    .Y(next_value)
  );

  DFFHQNx1_ASAP7_75t_R value_register (
    .CLK(gated_clk),
    .D(next_value),
    .QN(value)
  );
endmodule
