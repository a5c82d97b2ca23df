// Flop mapping for the four-state simulation

(* techmap_celltype = "$dff" *)
module sf_fourstate_map_dff (CLK, D, Q);

  parameter WIDTH        = 1;
  parameter CLK_POLARITY = 1'b1;

  input              CLK;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  sf_fourstate_flop #(
    .WIDTH          (WIDTH),
    .CLOCK_POLARITY (CLK_POLARITY)
  ) _TECHMAP_REPLACE_ (
    .clock (CLK),
    .d     (D),
    .q     (Q)
  );

endmodule
