// Four-state reset testbench
`timescale 1ns/1ps

module sf_fourstate_tb;

  localparam int CORE_RESET_CYCLES  = 8;
  localparam int CSR_RESET_CYCLES   = 4;
  localparam int SETTLE_CYCLES      = 16;
  localparam int FIRST_CREDIT_MIN   = 256;
  localparam int FIRST_CREDIT_MAX   = 300;
  localparam int REQ_CREDITS        = 12;
  localparam int HINT_CREDITS       = 6;
  localparam int CSR_ACK_CYCLES     = 8;
  localparam int NUM_CORE_SIGNALS   = 26;
  localparam logic [31:0] STATUS_READY = 32'h0000_00F1;
  // The ID code of the RTL under test: scripts/fourstate.py sets it from that RTL's sf_pkg
  parameter logic [31:0] BLOCK_ID       = 32'h5F51_000A;

  // Clocks at their functional periods, starting low
  logic clk = 1'b0;
  logic clk_csr = 1'b0;

  always begin
    #0.454 clk = 1'b1;
    #0.455 clk = 1'b0;
  end

  always begin
    #2.5 clk_csr = 1'b1;
    #2.5 clk_csr = 1'b0;
  end

  // Resets start unknown and assert just after time zero
  logic rst_n;
  logic rst_csr_n;

  // Inputs held at defined values
  logic         mesh_req_valid  = 1'b0;
  logic [71:0]  mesh_req_flit   = '0;
  logic         mesh_hint_valid = 1'b0;
  logic [55:0]  mesh_hint_flit  = '0;
  logic         mesh_snp_credit = 1'b0;
  logic         mesh_rsp_credit = 1'b0;
  logic [575:0] pt_in           = '0;
  logic         csr_req         = 1'b0;
  logic         csr_write       = 1'b0;
  logic [11:0]  csr_addr        = '0;
  logic [31:0]  csr_wdata       = '0;
  logic         scan_en         = 1'b0;
  logic         test_mode       = 1'b0;
  logic [11:0]  scan_in         = '0;

  logic         mesh_req_credit;
  logic         mesh_hint_credit;
  logic         mesh_snp_valid;
  logic [95:0]  mesh_snp_flit;
  logic         mesh_rsp_valid;
  logic [31:0]  mesh_rsp_flit;
  logic [575:0] pt_out;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic [11:0]  scan_out;

  sf_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .clk_csr          (clk_csr),
    .rst_csr_n        (rst_csr_n),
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
    .pt_in            (pt_in),
    .pt_out           (pt_out),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Control signals of the core domain: the slice's mesh outputs, then the partition ports and the
  // configuration that the top drives. The register port's csr_ack is watched on its own. Left out are
  // mesh_snp_flit and mesh_rsp_flit, which their valids qualify, csr_rdata, which csr_ack qualifies and
  // which is checked while csr_ack is high, pt_out, which has no reset by design and follows pt_in, and
  // scan_out, which carries data only in scan shift.
  logic [NUM_CORE_SIGNALS-1:0] core_known;
  string                       core_name [NUM_CORE_SIGNALS];

  initial begin
    core_name[0]  = "mesh_req_credit";
    core_name[1]  = "mesh_hint_credit";
    core_name[2]  = "mesh_snp_valid";
    core_name[3]  = "mesh_rsp_valid";
    core_name[4]  = "rst_sync_n";
    core_name[5]  = "banks_ready_q";
    core_name[6]  = "init_done";
    core_name[7]  = "bank_event";
    core_name[8]  = "frontend_event";
    core_name[9]  = "cfg_policy";
    core_name[10] = "cfg_way_mask";
    core_name[11] = "fe_req_valid";
    core_name[12] = "fe_hint_valid";
    core_name[13] = "fe_rsp_credit";
    core_name[14] = "fe_snp_credit";
    core_name[15] = "bank_req_valid";
    core_name[16] = "bank_hint_valid";
    core_name[17] = "bank_rsp_credit";
    core_name[18] = "bank_snp_credit";
    core_name[19] = "bank_req_credit";
    core_name[20] = "bank_hint_credit";
    core_name[21] = "bank_rsp_valid";
    core_name[22] = "bank_snp_valid";
    core_name[23] = "fe_req_credit";
    core_name[24] = "fe_hint_credit";
    core_name[25] = "fe_rsp_valid and fe_snp_valid";
  end

  assign core_known[0]  = !$isunknown(mesh_req_credit);
  assign core_known[1]  = !$isunknown(mesh_hint_credit);
  assign core_known[2]  = !$isunknown(mesh_snp_valid);
  assign core_known[3]  = !$isunknown(mesh_rsp_valid);
  assign core_known[4]  = !$isunknown(dut.rst_sync_n);
  assign core_known[5]  = !$isunknown(dut.banks_ready_q);
  assign core_known[6]  = !$isunknown(dut.init_done);
  assign core_known[7]  = !$isunknown(dut.bank_event);
  assign core_known[8]  = !$isunknown(dut.frontend_event);
  assign core_known[9]  = !$isunknown(dut.cfg_policy);
  assign core_known[10] = !$isunknown(dut.cfg_way_mask);
  assign core_known[11] = !$isunknown(dut.fe_req_valid);
  assign core_known[12] = !$isunknown(dut.fe_hint_valid);
  assign core_known[13] = !$isunknown(dut.fe_rsp_credit);
  assign core_known[14] = !$isunknown(dut.fe_snp_credit);
  assign core_known[15] = !$isunknown(dut.bank_req_valid);
  assign core_known[16] = !$isunknown(dut.bank_hint_valid);
  assign core_known[17] = !$isunknown(dut.bank_rsp_credit);
  assign core_known[18] = !$isunknown(dut.bank_snp_credit);
  assign core_known[19] = !$isunknown(dut.bank_req_credit);
  assign core_known[20] = !$isunknown(dut.bank_hint_credit);
  assign core_known[21] = !$isunknown(dut.bank_rsp_valid);
  assign core_known[22] = !$isunknown(dut.bank_snp_valid);
  assign core_known[23] = !$isunknown(dut.fe_req_credit);
  assign core_known[24] = !$isunknown(dut.fe_hint_credit);
  assign core_known[25] = !$isunknown({dut.fe_rsp_valid, dut.fe_snp_valid});

  // Count core cycles from time zero
  int cycle = 0;
  int release_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Report each signal the first time it is unknown
  int                          failures = 0;
  logic [NUM_CORE_SIGNALS-1:0] core_reported = '0;
  logic                        ack_reported = 1'b0;
  logic                        rdata_reported = 1'b0;
  bit                          core_watch = 1'b0;
  bit                          csr_watch = 1'b0;
  string                       phase = "reset";

  task automatic check_core();
    for (int i = 0; i < NUM_CORE_SIGNALS; i++) begin
      if (!core_known[i] && !core_reported[i]) begin
        $display("fourstate: FAIL %s unknown at %0.3f ns, clk cycle %0d (%s)", core_name[i], $realtime, cycle, phase);
        core_reported[i] = 1'b1;
        failures++;
      end
    end
  endtask

  task automatic check_csr();
    if ($isunknown(csr_ack) && !ack_reported) begin
      $display("fourstate: FAIL csr_ack unknown at %0.3f ns, clk cycle %0d (%s)", $realtime, cycle, phase);
      ack_reported = 1'b1;
      failures++;
    end
    if (csr_ack === 1'b1 && $isunknown(csr_rdata) && !rdata_reported) begin
      $display("fourstate: FAIL csr_rdata unknown while csr_ack is high at %0.3f ns", $realtime);
      rdata_reported = 1'b1;
      failures++;
    end
  endtask

  // Watch every control signal from the end of its reset's minimum length
  always @(negedge clk) begin
    if (core_watch) begin
      check_core();
    end
    if (csr_watch) begin
      check_csr();
    end
  end

  // Hold each reset for its minimum length, check, then release it
  initial begin
    #0.001;
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("fourstate: rst_n held for %0d clk cycles, checking at %0.3f ns", CORE_RESET_CYCLES, $realtime);
    core_watch = 1'b1;
    check_core();
    rst_n = 1'b1;
    release_cycle = cycle;
  end

  initial begin
    #0.001;
    rst_csr_n = 1'b0;
    repeat (CSR_RESET_CYCLES) @(posedge clk_csr);
    @(negedge clk_csr);
    $display("fourstate: rst_csr_n held for %0d clk_csr cycles, checking at %0.3f ns", CSR_RESET_CYCLES, $realtime);
    csr_watch = 1'b1;
    check_csr();
    rst_csr_n = 1'b1;
  end

  // Read one register through the four-phase handshake
  task automatic read_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    int waited;
    @(negedge clk_csr);
    csr_addr  = address;
    csr_write = 1'b0;
    csr_req   = 1'b1;
    waited = 0;
    while (csr_ack !== 1'b1 && waited < CSR_ACK_CYCLES) begin
      @(negedge clk_csr);
      waited++;
    end
    if (csr_ack !== 1'b1) begin
      $display("fourstate: FAIL no csr_ack within %0d clk_csr cycles of reading %s", CSR_ACK_CYCLES, name);
      failures++;
    end else if (csr_rdata !== expected) begin
      $display("fourstate: FAIL %s read 0x%08h, expected 0x%08h", name, csr_rdata, expected);
      failures++;
    end else begin
      $display("fourstate: %s reads 0x%08h after %0d clk_csr cycles", name, csr_rdata, waited);
    end
    csr_req = 1'b0;
    waited = 0;
    while (csr_ack !== 1'b0 && waited < CSR_ACK_CYCLES) begin
      @(negedge clk_csr);
      waited++;
    end
    if (csr_ack !== 1'b0) begin
      $display("fourstate: FAIL csr_ack still high %0d clk_csr cycles after the request of %s fell", CSR_ACK_CYCLES, name);
      failures++;
    end
  endtask

  // Count the initial credits after the sweep
  int first_credit = -1;
  int req_credits = 0;
  int hint_credits = 0;

  always @(negedge clk) begin
    if (core_watch && rst_n === 1'b1) begin
      if (mesh_req_credit === 1'b1) begin
        req_credits++;
      end
      if (mesh_hint_credit === 1'b1) begin
        hint_credits++;
      end
    end
  end

  // Run the checks in order
  initial begin
    wait (rst_n === 1'b1 && rst_csr_n === 1'b1);
    phase = "after release";
    repeat (SETTLE_CYCLES) @(negedge clk);
    $display("fourstate: both resets released, %0d clk cycles later %0d failures", SETTLE_CYCLES, failures);

    // Wait for the sweep to end
    phase = "sweep";
    while (mesh_req_credit !== 1'b1 && mesh_hint_credit !== 1'b1 && cycle - release_cycle < 2 * FIRST_CREDIT_MAX) begin
      @(negedge clk);
    end
    first_credit = cycle - release_cycle;
    if (mesh_req_credit !== 1'b1 && mesh_hint_credit !== 1'b1) begin
      $display("fourstate: FAIL no mesh credit within %0d clk cycles of rst_n rising", 2 * FIRST_CREDIT_MAX);
      failures++;
    end else begin
      $display("fourstate: slice ready, first mesh credit %0d clk cycles after rst_n rose", first_credit);
      if (first_credit < FIRST_CREDIT_MIN || first_credit > FIRST_CREDIT_MAX) begin
        $display("fourstate: FAIL first credit outside %0d to %0d clk cycles", FIRST_CREDIT_MIN, FIRST_CREDIT_MAX);
        failures++;
      end
    end
    phase = "ready";
    check_core();
    check_csr();

    // Let the credits drain and read the status through the register port
    repeat (2 * REQ_CREDITS) @(negedge clk);
    $display("fourstate: %0d request and %0d hint credits returned", req_credits, hint_credits);
    if (req_credits != REQ_CREDITS || hint_credits != HINT_CREDITS) begin
      $display("fourstate: FAIL expected %0d request and %0d hint credits", REQ_CREDITS, HINT_CREDITS);
      failures++;
    end
    read_register(12'h008, STATUS_READY, "STATUS");
    read_register(12'h000, BLOCK_ID, "ID");

    // Read two event counters, whose flops sit behind clock gates that reset must open
    read_register(12'h00C, 32'h0, "MASK_REFUSED");
    read_register(12'h100, 32'h0, "bank 0 HINT_DROPPED");

    repeat (SETTLE_CYCLES) @(negedge clk);
    if (failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL (%0d failures)", failures);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5000;
    $display("fourstate: FAIL watchdog at %0.3f ns", $realtime);
    $display("FOURSTATE FAIL (watchdog)");
    $finish;
  end

endmodule
