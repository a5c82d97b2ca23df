// Lane registers that synthesis merges

module census_bad_lanes (
  input  logic        clk,
  input  logic [3:0]  lane_valid_next,
  input  logic [7:0]  lane_data_next,
  output logic [3:0]  lane_valid,
  output logic [31:0] lane_data,
  output logic [1:0]  lane_status
);

  // Load every lane with the same value each cycle, so the four lanes merge into one
  always_ff @(posedge clk) begin
    lane_valid <= lane_valid_next;
    for (int lane = 0; lane < 4; lane++) begin
      lane_data[lane*8 +: 8] <= lane_data_next;
    end
  end

  // Tie the reserved status bit, which synthesis removes as a constant
  always_ff @(posedge clk) begin
    lane_status <= {1'b0, |lane_valid_next};
  end

endmodule
