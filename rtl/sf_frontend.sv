// Snoop filter front end

module sf_frontend
  import sf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]                          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]                          scan_out,

  input  logic                                mesh_req_valid,
  input  logic [REQ_FLIT_BITS-1:0]            mesh_req_flit,
  output logic                                mesh_req_credit,
  input  logic                                mesh_hint_valid,
  input  logic [HINT_FLIT_BITS-1:0]           mesh_hint_flit,
  output logic                                mesh_hint_credit,
  output logic                                mesh_snp_valid,
  output logic [SNP_FLIT_BITS-1:0]            mesh_snp_flit,
  input  logic                                mesh_snp_credit,
  output logic                                mesh_rsp_valid,
  output logic [RSP_FLIT_BITS-1:0]            mesh_rsp_flit,
  input  logic                                mesh_rsp_credit,

  input  logic                                banks_ready,

  output logic [NUM_BANKS-1:0]                bank_req_valid,
  output logic [NUM_BANKS*REQ_LANE_BITS-1:0]  bank_req_data,
  input  logic [NUM_BANKS-1:0]                bank_req_credit,
  output logic [NUM_BANKS-1:0]                bank_hint_valid,
  output logic [NUM_BANKS*HINT_LANE_BITS-1:0] bank_hint_data,
  input  logic [NUM_BANKS-1:0]                bank_hint_credit,
  input  logic [NUM_BANKS-1:0]                bank_rsp_valid,
  input  logic [NUM_BANKS*RSP_LANE_BITS-1:0]  bank_rsp_data,
  output logic [NUM_BANKS-1:0]                bank_rsp_credit,
  input  logic [NUM_BANKS-1:0]                bank_snp_valid,
  input  logic [NUM_BANKS*SNP_LANE_BITS-1:0]  bank_snp_data,
  output logic [NUM_BANKS-1:0]                bank_snp_credit,

  output logic [0:0]                          event_pulse
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Register the reset and the bank status
  logic reset;
  logic banks_ready_q;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      banks_ready_q <= 1'b0;
    end else begin
      banks_ready_q <= banks_ready;
    end
  end

  // Ingress buffers and dispatch
  logic overflow;

  sf_fe_ingress u_ingress (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .banks_ready      (banks_ready_q),
    .mesh_req_valid   (mesh_req_valid),
    .mesh_req_flit    (mesh_req_flit),
    .mesh_req_credit  (mesh_req_credit),
    .mesh_hint_valid  (mesh_hint_valid),
    .mesh_hint_flit   (mesh_hint_flit),
    .mesh_hint_credit (mesh_hint_credit),
    .bank_req_valid   (bank_req_valid),
    .bank_req_data    (bank_req_data),
    .bank_req_credit  (bank_req_credit),
    .bank_hint_valid  (bank_hint_valid),
    .bank_hint_data   (bank_hint_data),
    .bank_hint_credit (bank_hint_credit),
    .overflow         (overflow)
  );

  // Flag a mesh protocol error
  always_ff @(posedge clk) begin
    if (reset) begin
      event_pulse <= '0;
    end else begin
      event_pulse[0] <= overflow;
    end
  end

  // Result buffers, one per bank
  logic [NUM_BANKS-1:0]     rsp_ready;
  logic [NUM_BANKS-1:0]     rsp_grant;
  logic [RSP_FLIT_BITS-1:0] rsp_flit [NUM_BANKS];
  logic [NUM_BANKS-1:0]     snp_ready;
  logic [NUM_BANKS-1:0]     snp_grant;
  logic [SNP_FLIT_BITS-1:0] snp_flit [NUM_BANKS];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    sf_fe_result_buffer u_result (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .bank            (2'(b)),
      .bank_rsp_valid  (bank_rsp_valid[b]),
      .bank_rsp_data   (bank_rsp_data[b*RSP_LANE_BITS +: RSP_LANE_BITS]),
      .bank_rsp_credit (bank_rsp_credit[b]),
      .bank_snp_valid  (bank_snp_valid[b]),
      .bank_snp_data   (bank_snp_data[b*SNP_LANE_BITS +: SNP_LANE_BITS]),
      .bank_snp_credit (bank_snp_credit[b]),
      .rsp_ready       (rsp_ready[b]),
      .rsp_flit        (rsp_flit[b]),
      .rsp_pop         (rsp_grant[b]),
      .snp_ready       (snp_ready[b]),
      .snp_flit        (snp_flit[b]),
      .snp_pop         (snp_grant[b])
    );
  end

  // Merge onto the response link
  sf_fe_link_arbiter u_rsp_arbiter (
    .clk         (clk),
    .reset       (reset),
    .ready       (rsp_ready),
    .grant       (rsp_grant),
    .link_valid  (mesh_rsp_valid),
    .link_credit (mesh_rsp_credit)
  );

  // Merge onto the snoop link
  sf_fe_link_arbiter u_snp_arbiter (
    .clk         (clk),
    .reset       (reset),
    .ready       (snp_ready),
    .grant       (snp_grant),
    .link_valid  (mesh_snp_valid),
    .link_credit (mesh_snp_credit)
  );

  // Link output registers; an idle link carries zeros
  logic [RSP_FLIT_BITS-1:0] rsp_flit_next;
  logic [SNP_FLIT_BITS-1:0] snp_flit_next;

  always_comb begin
    rsp_flit_next = '0;
    snp_flit_next = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      rsp_flit_next = rsp_flit_next | (rsp_grant[b] ? rsp_flit[b] : '0);
      snp_flit_next = snp_flit_next | (snp_grant[b] ? snp_flit[b] : '0);
    end
  end

  always_ff @(posedge clk) begin
    mesh_rsp_flit <= rsp_flit_next;
    mesh_snp_flit <= snp_flit_next;
  end

endmodule
