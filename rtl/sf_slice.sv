// Snoop filter slice

module sf_slice
  import sf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clk_csr,
  input  logic                      rst_csr_n,

  // Mesh links
  input  logic                      mesh_req_valid,
  input  logic [REQ_FLIT_BITS-1:0]  mesh_req_flit,
  output logic                      mesh_req_credit,
  input  logic                      mesh_hint_valid,
  input  logic [HINT_FLIT_BITS-1:0] mesh_hint_flit,
  output logic                      mesh_hint_credit,
  output logic                      mesh_snp_valid,
  output logic [SNP_FLIT_BITS-1:0]  mesh_snp_flit,
  input  logic                      mesh_snp_credit,
  output logic                      mesh_rsp_valid,
  output logic [RSP_FLIT_BITS-1:0]  mesh_rsp_flit,
  input  logic                      mesh_rsp_credit,

  // Pass-through
  input  logic [575:0]              pt_in,
  output logic [575:0]              pt_out,

  // Register port
  input  logic                      csr_req,
  input  logic                      csr_write,
  input  logic [11:0]               csr_addr,
  input  logic [31:0]               csr_wdata,
  output logic                      csr_ack,
  output logic [31:0]               csr_rdata,

  // Test
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [11:0]               scan_in,
  output logic [11:0]               scan_out
);

  logic rst_sync_n;
  logic rst_csr_sync_n;
  logic banks_ready_q;

  // Front-end side of the bank lanes
  logic [NUM_BANKS-1:0]                fe_req_valid;
  logic [NUM_BANKS*REQ_LANE_BITS-1:0]  fe_req_data;
  logic [NUM_BANKS-1:0]                fe_req_credit;
  logic [NUM_BANKS-1:0]                fe_hint_valid;
  logic [NUM_BANKS*HINT_LANE_BITS-1:0] fe_hint_data;
  logic [NUM_BANKS-1:0]                fe_hint_credit;
  logic [NUM_BANKS-1:0]                fe_rsp_valid;
  logic [NUM_BANKS*RSP_LANE_BITS-1:0]  fe_rsp_data;
  logic [NUM_BANKS-1:0]                fe_rsp_credit;
  logic [NUM_BANKS-1:0]                fe_snp_valid;
  logic [NUM_BANKS*SNP_LANE_BITS-1:0]  fe_snp_data;
  logic [NUM_BANKS-1:0]                fe_snp_credit;

  // Bank side of the bank lanes
  logic [NUM_BANKS-1:0]                bank_req_valid;
  logic [NUM_BANKS*REQ_LANE_BITS-1:0]  bank_req_data;
  logic [NUM_BANKS-1:0]                bank_req_credit;
  logic [NUM_BANKS-1:0]                bank_hint_valid;
  logic [NUM_BANKS*HINT_LANE_BITS-1:0] bank_hint_data;
  logic [NUM_BANKS-1:0]                bank_hint_credit;
  logic [NUM_BANKS-1:0]                bank_rsp_valid;
  logic [NUM_BANKS*RSP_LANE_BITS-1:0]  bank_rsp_data;
  logic [NUM_BANKS-1:0]                bank_rsp_credit;
  logic [NUM_BANKS-1:0]                bank_snp_valid;
  logic [NUM_BANKS*SNP_LANE_BITS-1:0]  bank_snp_data;
  logic [NUM_BANKS-1:0]                bank_snp_credit;

  // Configuration and status
  logic [3:0]                          cfg_policy;
  logic [NUM_BANKS*NUM_WAYS-1:0]       cfg_way_mask;
  logic [NUM_BANKS-1:0]                init_done;
  logic [NUM_BANKS*BANK_EVENTS-1:0]    bank_event;
  logic                                frontend_event;

  logic [575:0]                        pt_middle;

  // Reset synchronizers
  sf_reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  sf_reset_sync u_rst_csr_sync (
    .clk        (clk_csr),
    .rst_n      (rst_csr_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_csr_sync_n)
  );

  // Release the mesh credits and the register port once every bank has swept
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      banks_ready_q <= 1'b0;
    end else begin
      banks_ready_q <= &init_done;
    end
  end

  // Front end
  sf_frontend u_frontend (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8]),
    .mesh_req_valid   (mesh_req_valid),
    .mesh_req_flit    (mesh_req_flit),
    .mesh_req_credit  (mesh_req_credit),
    .mesh_hint_valid  (mesh_hint_valid),
    .mesh_hint_flit   (mesh_hint_flit),
    .mesh_hint_credit (mesh_hint_credit),
    .mesh_snp_valid   (mesh_snp_valid),
    .mesh_snp_flit    (mesh_snp_flit),
    .mesh_snp_credit  (mesh_snp_credit),
    .mesh_rsp_valid   (mesh_rsp_valid),
    .mesh_rsp_flit    (mesh_rsp_flit),
    .mesh_rsp_credit  (mesh_rsp_credit),
    .banks_ready      (banks_ready_q),
    .bank_req_valid   (fe_req_valid),
    .bank_req_data    (fe_req_data),
    .bank_req_credit  (fe_req_credit),
    .bank_hint_valid  (fe_hint_valid),
    .bank_hint_data   (fe_hint_data),
    .bank_hint_credit (fe_hint_credit),
    .bank_rsp_valid   (fe_rsp_valid),
    .bank_rsp_data    (fe_rsp_data),
    .bank_rsp_credit  (fe_rsp_credit),
    .bank_snp_valid   (fe_snp_valid),
    .bank_snp_data    (fe_snp_data),
    .bank_snp_credit  (fe_snp_credit),
    .event_pulse      (frontend_event)
  );

  // Banks and their lane retiming

  sf_lane_retime u_retime_bank0 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .req_valid_in    (fe_req_valid[0]),
    .req_data_in     (fe_req_data[0*REQ_LANE_BITS +: REQ_LANE_BITS]),
    .req_valid_out   (bank_req_valid[0]),
    .req_data_out    (bank_req_data[0*REQ_LANE_BITS +: REQ_LANE_BITS]),
    .hint_valid_in   (fe_hint_valid[0]),
    .hint_data_in    (fe_hint_data[0*HINT_LANE_BITS +: HINT_LANE_BITS]),
    .hint_valid_out  (bank_hint_valid[0]),
    .hint_data_out   (bank_hint_data[0*HINT_LANE_BITS +: HINT_LANE_BITS]),
    .rsp_credit_in   (fe_rsp_credit[0]),
    .rsp_credit_out  (bank_rsp_credit[0]),
    .snp_credit_in   (fe_snp_credit[0]),
    .snp_credit_out  (bank_snp_credit[0]),
    .req_credit_in   (bank_req_credit[0]),
    .req_credit_out  (fe_req_credit[0]),
    .hint_credit_in  (bank_hint_credit[0]),
    .hint_credit_out (fe_hint_credit[0]),
    .rsp_valid_in    (bank_rsp_valid[0]),
    .rsp_data_in     (bank_rsp_data[0*RSP_LANE_BITS +: RSP_LANE_BITS]),
    .rsp_valid_out   (fe_rsp_valid[0]),
    .rsp_data_out    (fe_rsp_data[0*RSP_LANE_BITS +: RSP_LANE_BITS]),
    .snp_valid_in    (bank_snp_valid[0]),
    .snp_data_in     (bank_snp_data[0*SNP_LANE_BITS +: SNP_LANE_BITS]),
    .snp_valid_out   (fe_snp_valid[0]),
    .snp_data_out    (fe_snp_data[0*SNP_LANE_BITS +: SNP_LANE_BITS])
  );

  sf_bank u_bank0 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0]),
    .req_valid    (bank_req_valid[0]),
    .req_data     (bank_req_data[0*REQ_LANE_BITS +: REQ_LANE_BITS]),
    .req_credit   (bank_req_credit[0]),
    .hint_valid   (bank_hint_valid[0]),
    .hint_data    (bank_hint_data[0*HINT_LANE_BITS +: HINT_LANE_BITS]),
    .hint_credit  (bank_hint_credit[0]),
    .rsp_valid    (bank_rsp_valid[0]),
    .rsp_data     (bank_rsp_data[0*RSP_LANE_BITS +: RSP_LANE_BITS]),
    .rsp_credit   (bank_rsp_credit[0]),
    .snp_valid    (bank_snp_valid[0]),
    .snp_data     (bank_snp_data[0*SNP_LANE_BITS +: SNP_LANE_BITS]),
    .snp_credit   (bank_snp_credit[0]),
    .cfg_way_mask (cfg_way_mask[0*NUM_WAYS +: NUM_WAYS]),
    .cfg_policy   (cfg_policy),
    .init_done    (init_done[0]),
    .event_pulse  (bank_event[0*BANK_EVENTS +: BANK_EVENTS])
  );

  sf_lane_retime u_retime_bank1 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .req_valid_in    (fe_req_valid[1]),
    .req_data_in     (fe_req_data[1*REQ_LANE_BITS +: REQ_LANE_BITS]),
    .req_valid_out   (bank_req_valid[1]),
    .req_data_out    (bank_req_data[1*REQ_LANE_BITS +: REQ_LANE_BITS]),
    .hint_valid_in   (fe_hint_valid[1]),
    .hint_data_in    (fe_hint_data[1*HINT_LANE_BITS +: HINT_LANE_BITS]),
    .hint_valid_out  (bank_hint_valid[1]),
    .hint_data_out   (bank_hint_data[1*HINT_LANE_BITS +: HINT_LANE_BITS]),
    .rsp_credit_in   (fe_rsp_credit[1]),
    .rsp_credit_out  (bank_rsp_credit[1]),
    .snp_credit_in   (fe_snp_credit[1]),
    .snp_credit_out  (bank_snp_credit[1]),
    .req_credit_in   (bank_req_credit[1]),
    .req_credit_out  (fe_req_credit[1]),
    .hint_credit_in  (bank_hint_credit[1]),
    .hint_credit_out (fe_hint_credit[1]),
    .rsp_valid_in    (bank_rsp_valid[1]),
    .rsp_data_in     (bank_rsp_data[1*RSP_LANE_BITS +: RSP_LANE_BITS]),
    .rsp_valid_out   (fe_rsp_valid[1]),
    .rsp_data_out    (fe_rsp_data[1*RSP_LANE_BITS +: RSP_LANE_BITS]),
    .snp_valid_in    (bank_snp_valid[1]),
    .snp_data_in     (bank_snp_data[1*SNP_LANE_BITS +: SNP_LANE_BITS]),
    .snp_valid_out   (fe_snp_valid[1]),
    .snp_data_out    (fe_snp_data[1*SNP_LANE_BITS +: SNP_LANE_BITS])
  );

  sf_bank u_bank1 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2]),
    .req_valid    (bank_req_valid[1]),
    .req_data     (bank_req_data[1*REQ_LANE_BITS +: REQ_LANE_BITS]),
    .req_credit   (bank_req_credit[1]),
    .hint_valid   (bank_hint_valid[1]),
    .hint_data    (bank_hint_data[1*HINT_LANE_BITS +: HINT_LANE_BITS]),
    .hint_credit  (bank_hint_credit[1]),
    .rsp_valid    (bank_rsp_valid[1]),
    .rsp_data     (bank_rsp_data[1*RSP_LANE_BITS +: RSP_LANE_BITS]),
    .rsp_credit   (bank_rsp_credit[1]),
    .snp_valid    (bank_snp_valid[1]),
    .snp_data     (bank_snp_data[1*SNP_LANE_BITS +: SNP_LANE_BITS]),
    .snp_credit   (bank_snp_credit[1]),
    .cfg_way_mask (cfg_way_mask[1*NUM_WAYS +: NUM_WAYS]),
    .cfg_policy   (cfg_policy),
    .init_done    (init_done[1]),
    .event_pulse  (bank_event[1*BANK_EVENTS +: BANK_EVENTS])
  );

  sf_lane_retime u_retime_bank2 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .req_valid_in    (fe_req_valid[2]),
    .req_data_in     (fe_req_data[2*REQ_LANE_BITS +: REQ_LANE_BITS]),
    .req_valid_out   (bank_req_valid[2]),
    .req_data_out    (bank_req_data[2*REQ_LANE_BITS +: REQ_LANE_BITS]),
    .hint_valid_in   (fe_hint_valid[2]),
    .hint_data_in    (fe_hint_data[2*HINT_LANE_BITS +: HINT_LANE_BITS]),
    .hint_valid_out  (bank_hint_valid[2]),
    .hint_data_out   (bank_hint_data[2*HINT_LANE_BITS +: HINT_LANE_BITS]),
    .rsp_credit_in   (fe_rsp_credit[2]),
    .rsp_credit_out  (bank_rsp_credit[2]),
    .snp_credit_in   (fe_snp_credit[2]),
    .snp_credit_out  (bank_snp_credit[2]),
    .req_credit_in   (bank_req_credit[2]),
    .req_credit_out  (fe_req_credit[2]),
    .hint_credit_in  (bank_hint_credit[2]),
    .hint_credit_out (fe_hint_credit[2]),
    .rsp_valid_in    (bank_rsp_valid[2]),
    .rsp_data_in     (bank_rsp_data[2*RSP_LANE_BITS +: RSP_LANE_BITS]),
    .rsp_valid_out   (fe_rsp_valid[2]),
    .rsp_data_out    (fe_rsp_data[2*RSP_LANE_BITS +: RSP_LANE_BITS]),
    .snp_valid_in    (bank_snp_valid[2]),
    .snp_data_in     (bank_snp_data[2*SNP_LANE_BITS +: SNP_LANE_BITS]),
    .snp_valid_out   (fe_snp_valid[2]),
    .snp_data_out    (fe_snp_data[2*SNP_LANE_BITS +: SNP_LANE_BITS])
  );

  sf_bank u_bank2 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4]),
    .req_valid    (bank_req_valid[2]),
    .req_data     (bank_req_data[2*REQ_LANE_BITS +: REQ_LANE_BITS]),
    .req_credit   (bank_req_credit[2]),
    .hint_valid   (bank_hint_valid[2]),
    .hint_data    (bank_hint_data[2*HINT_LANE_BITS +: HINT_LANE_BITS]),
    .hint_credit  (bank_hint_credit[2]),
    .rsp_valid    (bank_rsp_valid[2]),
    .rsp_data     (bank_rsp_data[2*RSP_LANE_BITS +: RSP_LANE_BITS]),
    .rsp_credit   (bank_rsp_credit[2]),
    .snp_valid    (bank_snp_valid[2]),
    .snp_data     (bank_snp_data[2*SNP_LANE_BITS +: SNP_LANE_BITS]),
    .snp_credit   (bank_snp_credit[2]),
    .cfg_way_mask (cfg_way_mask[2*NUM_WAYS +: NUM_WAYS]),
    .cfg_policy   (cfg_policy),
    .init_done    (init_done[2]),
    .event_pulse  (bank_event[2*BANK_EVENTS +: BANK_EVENTS])
  );

  sf_lane_retime u_retime_bank3 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .req_valid_in    (fe_req_valid[3]),
    .req_data_in     (fe_req_data[3*REQ_LANE_BITS +: REQ_LANE_BITS]),
    .req_valid_out   (bank_req_valid[3]),
    .req_data_out    (bank_req_data[3*REQ_LANE_BITS +: REQ_LANE_BITS]),
    .hint_valid_in   (fe_hint_valid[3]),
    .hint_data_in    (fe_hint_data[3*HINT_LANE_BITS +: HINT_LANE_BITS]),
    .hint_valid_out  (bank_hint_valid[3]),
    .hint_data_out   (bank_hint_data[3*HINT_LANE_BITS +: HINT_LANE_BITS]),
    .rsp_credit_in   (fe_rsp_credit[3]),
    .rsp_credit_out  (bank_rsp_credit[3]),
    .snp_credit_in   (fe_snp_credit[3]),
    .snp_credit_out  (bank_snp_credit[3]),
    .req_credit_in   (bank_req_credit[3]),
    .req_credit_out  (fe_req_credit[3]),
    .hint_credit_in  (bank_hint_credit[3]),
    .hint_credit_out (fe_hint_credit[3]),
    .rsp_valid_in    (bank_rsp_valid[3]),
    .rsp_data_in     (bank_rsp_data[3*RSP_LANE_BITS +: RSP_LANE_BITS]),
    .rsp_valid_out   (fe_rsp_valid[3]),
    .rsp_data_out    (fe_rsp_data[3*RSP_LANE_BITS +: RSP_LANE_BITS]),
    .snp_valid_in    (bank_snp_valid[3]),
    .snp_data_in     (bank_snp_data[3*SNP_LANE_BITS +: SNP_LANE_BITS]),
    .snp_valid_out   (fe_snp_valid[3]),
    .snp_data_out    (fe_snp_data[3*SNP_LANE_BITS +: SNP_LANE_BITS])
  );

  sf_bank u_bank3 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6]),
    .req_valid    (bank_req_valid[3]),
    .req_data     (bank_req_data[3*REQ_LANE_BITS +: REQ_LANE_BITS]),
    .req_credit   (bank_req_credit[3]),
    .hint_valid   (bank_hint_valid[3]),
    .hint_data    (bank_hint_data[3*HINT_LANE_BITS +: HINT_LANE_BITS]),
    .hint_credit  (bank_hint_credit[3]),
    .rsp_valid    (bank_rsp_valid[3]),
    .rsp_data     (bank_rsp_data[3*RSP_LANE_BITS +: RSP_LANE_BITS]),
    .rsp_credit   (bank_rsp_credit[3]),
    .snp_valid    (bank_snp_valid[3]),
    .snp_data     (bank_snp_data[3*SNP_LANE_BITS +: SNP_LANE_BITS]),
    .snp_credit   (bank_snp_credit[3]),
    .cfg_way_mask (cfg_way_mask[3*NUM_WAYS +: NUM_WAYS]),
    .cfg_policy   (cfg_policy),
    .init_done    (init_done[3]),
    .event_pulse  (bank_event[3*BANK_EVENTS +: BANK_EVENTS])
  );

  // Register port
  sf_csr u_csr (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .clk_csr        (clk_csr),
    .rst_csr_n      (rst_csr_sync_n),
    .scan_en        (scan_en),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .banks_ready    (banks_ready_q),
    .init_done      (init_done),
    .bank_event     (bank_event),
    .frontend_event (frontend_event),
    .cfg_policy     (cfg_policy),
    .cfg_way_mask   (cfg_way_mask)
  );

  // Pass-through
  sf_pipe_stage u_pt_west (
    .clk      (clk),
    .data_in  (pt_in),
    .data_out (pt_middle)
  );

  sf_pipe_stage u_pt_east (
    .clk      (clk),
    .data_in  (pt_middle),
    .data_out (pt_out)
  );

  // Tie the top's own chains, which are stitched after synthesis
  assign scan_out[11:10] = 2'b00;

endmodule
