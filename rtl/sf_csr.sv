// Register port and configuration registers

module sf_csr
  import sf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             clk_csr,
  input  logic                             rst_csr_n,
  input  logic                             scan_en,

  // Register port
  input  logic                             csr_req,
  input  logic                             csr_write,
  input  logic [11:0]                      csr_addr,
  input  logic [31:0]                      csr_wdata,
  output logic                             csr_ack,
  output logic [31:0]                      csr_rdata,

  // Status
  input  logic                             banks_ready,
  input  logic [NUM_BANKS-1:0]             init_done,
  input  logic [NUM_BANKS*BANK_EVENTS-1:0] bank_event,
  input  logic                             frontend_event,

  // Configuration
  output logic [3:0]                       cfg_policy,
  output logic [NUM_BANKS*NUM_WAYS-1:0]    cfg_way_mask
);

  // Word indexes (byte address bits 11:2)
  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_POLICY       = 10'h001;
  localparam logic [9:0] WORD_STATUS       = 10'h002;
  localparam logic [9:0] WORD_MASK_REFUSED = 10'h003;
  localparam logic [9:0] WORD_WAY_MASK     = 10'h004;
  localparam logic [9:0] WORD_COUNTER      = 10'h040;
  localparam logic [9:0] WORD_FE_OVERFLOW  = 10'h060;

  localparam int NUM_COUNTERS = NUM_BANKS * BANK_EVENTS;

  // Only the low byte of write data is ever stored
  localparam int WDATA_BITS = 8;

  // Register port side (clk_csr)
  logic        req_q;
  logic        write_q;
  logic [9:0]  word_q;
  logic [WDATA_BITS-1:0] wdata_q;
  logic        transfer_q;
  logic        capture_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        done_sync;
  logic        start;

  // Core side (clk)
  logic        request_sync;
  logic        accept;
  logic        pending_q;
  logic        done_q;
  logic        access_write_q;
  logic [9:0]  access_word_q;
  logic [WDATA_BITS-1:0] access_wdata_q;
  logic [31:0] read_word;
  logic [31:0] read_data_q;

  // Registers and status (clk)
  logic [3:0]                  policy_q;
  logic [NUM_BANKS-1:0][NUM_WAYS-1:0] way_mask_q;
  logic [NUM_BANKS-1:0]        init_done_q;
  logic [NUM_COUNTERS-1:0]     event_q;
  logic                        frontend_event_q;
  logic                        write_strobe;
  logic                        policy_write;
  logic [NUM_BANKS-1:0]        way_mask_write;
  logic                        mask_refuse;
  logic                        mask_refused_clear;
  logic                        fe_overflow_clear;
  logic [NUM_COUNTERS-1:0]     counter_clear;
  logic [15:0]                 counter_value [NUM_COUNTERS];
  logic [15:0]                 mask_refused;
  logic [15:0]                 fe_overflow;

  // Start a transfer only once the core side has dropped the previous acknowledge
  assign start = req_q & ~transfer_q & ~capture_q & ~ack_q & ~done_sync;

  // Handshake on the register port clock
  always_ff @(posedge clk_csr) begin
    if (!rst_csr_n) begin
      req_q      <= 1'b0;
      transfer_q <= 1'b0;
      capture_q  <= 1'b0;
      ack_q      <= 1'b0;
      rdata_q    <= '0;
    end else begin
      req_q     <= csr_req;
      capture_q <= 1'b0;
      if (start) begin
        transfer_q <= 1'b1;
      end
      if (transfer_q && done_sync) begin
        transfer_q <= 1'b0;
        capture_q  <= 1'b1;
        rdata_q    <= read_data_q;
      end
      if (capture_q) begin
        ack_q <= 1'b1;
      end else if (!req_q) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Capture the access. These flops have no reset, so that they hold still while the core side
  // may still be sampling them after a reset of clk_csr alone.
  always_ff @(posedge clk_csr) begin
    if (start) begin
      write_q <= csr_write;
      word_q  <= csr_addr[11:2];
      wdata_q <= csr_wdata[WDATA_BITS-1:0];
    end
  end

  assign csr_ack   = ack_q;
  assign csr_rdata = rdata_q;

  // Synchronize the acknowledge without a reset, so that after a reset of clk_csr alone
  // the port waits until the core side has closed the abandoned transfer.
  sf_sync u_done_sync (
    .clk      (clk_csr),
    .rst_n    (1'b1),
    .data_in  (done_q),
    .data_out (done_sync)
  );

  // Synchronize the request
  sf_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (transfer_q),
    .data_out (request_sync)
  );

  // Accept only out of reset and after the clearing sweep
  assign accept = request_sync & ~pending_q & ~done_q & banks_ready;

  // Handshake on the core clock. A transfer still open when clk alone is reset is performed once the
  // banks are ready again, on the reset registers, even if it had been performed before the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      done_q    <= 1'b0;
    end else begin
      pending_q <= accept;
      if (pending_q) begin
        done_q <= 1'b1;
      end else if (!request_sync) begin
        done_q <= 1'b0;
      end
    end
  end

  // Take the held access across
  always_ff @(posedge clk) begin
    if (accept) begin
      access_write_q <= write_q;
      access_word_q  <= word_q;
      access_wdata_q <= wdata_q;
    end
  end

  // Hold read data through a reset of clk, because clk_csr may be capturing it
  always_ff @(posedge clk) begin
    if (pending_q) begin
      read_data_q <= access_write_q ? '0 : read_word;
    end
  end

  // Decode writes
  assign write_strobe       = pending_q & access_write_q;
  assign policy_write       = write_strobe & (access_word_q == WORD_POLICY);
  assign mask_refused_clear = write_strobe & (access_word_q == WORD_MASK_REFUSED);
  assign fe_overflow_clear  = write_strobe & (access_word_q == WORD_FE_OVERFLOW);

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      way_mask_write[bank] = write_strobe & (access_word_q == WORD_WAY_MASK + 10'(bank));
    end
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      counter_clear[index] = write_strobe
                           & (access_word_q == WORD_COUNTER + 10'(8 * (index / BANK_EVENTS) + index % BANK_EVENTS));
    end
  end

  // Refuse a way mask that enables no way
  assign mask_refuse = |way_mask_write & (access_wdata_q[NUM_WAYS-1:0] == '0);

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      policy_q   <= 4'hB;
      way_mask_q <= '1;
    end else begin
      if (policy_write) begin
        policy_q <= access_wdata_q[3:0];
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (way_mask_write[bank] && !mask_refuse) begin
          way_mask_q[bank] <= access_wdata_q[NUM_WAYS-1:0];
        end
      end
    end
  end

  assign cfg_policy   = policy_q;
  assign cfg_way_mask = way_mask_q;

  // Register status inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done_q      <= '0;
      event_q          <= '0;
      frontend_event_q <= 1'b0;
    end else begin
      init_done_q      <= init_done;
      event_q          <= bank_event;
      frontend_event_q <= frontend_event;
    end
  end

  // Event counters
  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_counter
    sf_event_counter u_counter (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .count   (event_q[index]),
      .clear   (counter_clear[index]),
      .value   (counter_value[index])
    );
  end

  sf_event_counter u_mask_refused (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (mask_refuse),
    .clear   (mask_refused_clear),
    .value   (mask_refused)
  );

  sf_event_counter u_fe_overflow (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (frontend_event_q),
    .clear   (fe_overflow_clear),
    .value   (fe_overflow)
  );

  // Select read data
  always_comb begin
    read_word = '0;
    if (access_word_q == WORD_ID) begin
      read_word = BLOCK_ID;
    end
    if (access_word_q == WORD_POLICY) begin
      read_word[3:0] = policy_q;
    end
    if (access_word_q == WORD_STATUS) begin
      read_word[0]   = banks_ready;
      read_word[7:4] = init_done_q;
    end
    if (access_word_q == WORD_MASK_REFUSED) begin
      read_word[15:0] = mask_refused;
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (access_word_q == WORD_WAY_MASK + 10'(bank)) begin
        read_word[NUM_WAYS-1:0] = way_mask_q[bank];
      end
    end
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      if (access_word_q == WORD_COUNTER + 10'(8 * (index / BANK_EVENTS) + index % BANK_EVENTS)) begin
        read_word[15:0] = counter_value[index];
      end
    end
    if (access_word_q == WORD_FE_OVERFLOW) begin
      read_word[15:0] = fe_overflow;
    end
  end

endmodule
