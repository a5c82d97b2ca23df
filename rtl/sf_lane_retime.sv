// Bank lane retiming stage

module sf_lane_retime
  import sf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Front end to bank
  input  logic                      req_valid_in,
  input  logic [REQ_LANE_BITS-1:0]  req_data_in,
  output logic                      req_valid_out,
  output logic [REQ_LANE_BITS-1:0]  req_data_out,
  input  logic                      hint_valid_in,
  input  logic [HINT_LANE_BITS-1:0] hint_data_in,
  output logic                      hint_valid_out,
  output logic [HINT_LANE_BITS-1:0] hint_data_out,
  input  logic                      rsp_credit_in,
  output logic                      rsp_credit_out,
  input  logic                      snp_credit_in,
  output logic                      snp_credit_out,

  // Bank to front end
  input  logic                      req_credit_in,
  output logic                      req_credit_out,
  input  logic                      hint_credit_in,
  output logic                      hint_credit_out,
  input  logic                      rsp_valid_in,
  input  logic [RSP_LANE_BITS-1:0]  rsp_data_in,
  output logic                      rsp_valid_out,
  output logic [RSP_LANE_BITS-1:0]  rsp_data_out,
  input  logic                      snp_valid_in,
  input  logic [SNP_LANE_BITS-1:0]  snp_data_in,
  output logic                      snp_valid_out,
  output logic [SNP_LANE_BITS-1:0]  snp_data_out
);

  logic req_clk;
  logic hint_clk;
  logic rsp_clk;
  logic snp_clk;

  // Valid and credit bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_out   <= 1'b0;
      hint_valid_out  <= 1'b0;
      rsp_credit_out  <= 1'b0;
      snp_credit_out  <= 1'b0;
      req_credit_out  <= 1'b0;
      hint_credit_out <= 1'b0;
      rsp_valid_out   <= 1'b0;
      snp_valid_out   <= 1'b0;
    end else begin
      req_valid_out   <= req_valid_in;
      hint_valid_out  <= hint_valid_in;
      rsp_credit_out  <= rsp_credit_in;
      snp_credit_out  <= snp_credit_in;
      req_credit_out  <= req_credit_in;
      hint_credit_out <= hint_credit_in;
      rsp_valid_out   <= rsp_valid_in;
      snp_valid_out   <= snp_valid_in;
    end
  end

  // Gate each data group with its valid
  sf_clock_gate u_req_gate (
    .clk         (clk),
    .enable      (req_valid_in | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (req_clk)
  );

  sf_clock_gate u_hint_gate (
    .clk         (clk),
    .enable      (hint_valid_in | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (hint_clk)
  );

  sf_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (rsp_valid_in | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  sf_clock_gate u_snp_gate (
    .clk         (clk),
    .enable      (snp_valid_in | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (snp_clk)
  );

  // Data, held between flits
  always_ff @(posedge req_clk) begin
    req_data_out <= req_data_in;
  end

  always_ff @(posedge hint_clk) begin
    hint_data_out <= hint_data_in;
  end

  always_ff @(posedge rsp_clk) begin
    rsp_data_out <= rsp_data_in;
  end

  always_ff @(posedge snp_clk) begin
    snp_data_out <= snp_data_in;
  end

endmodule
