// Pass-through flop stage

module sf_pipe_stage (
  input  logic         clk,
  input  logic [575:0] data_in,
  output logic [575:0] data_out
);

  // Keep passing data through every reset
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
