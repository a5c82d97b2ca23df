// Snoop filter slice package

package sf_pkg;

  // Sizes
  localparam int NUM_CORES          = 32;
  localparam int NUM_BANKS          = 4;
  localparam int NUM_WAYS           = 8;
  localparam int SET_BITS           = 8;
  localparam int LA_BITS            = 39;
  localparam int LTAG_BITS          = 29;
  localparam int TXN_BITS           = 18;
  localparam int CORE_BITS          = 5;
  localparam int LRU_BITS           = 4;

  // Queue and buffer depths
  localparam int BANK_QUEUE_DEPTH   = 8;
  localparam int HINT_QUEUE_DEPTH   = 4;
  localparam int BACKINV_DEPTH      = 12;
  localparam int REQ_INGRESS_DEPTH  = 12;
  localparam int HINT_INGRESS_DEPTH = 6;
  localparam int RESULT_FIFO_DEPTH  = 6;

  // Mesh flit widths
  localparam int REQ_FLIT_BITS      = 72;
  localparam int HINT_FLIT_BITS     = 56;
  localparam int SNP_FLIT_BITS      = 96;
  localparam int RSP_FLIT_BITS      = 32;

  // Lane widths between front end and banks
  localparam int REQ_LANE_BITS      = 62;
  localparam int HINT_LANE_BITS     = 49;
  localparam int SNP_LANE_BITS      = 94;
  localparam int RSP_LANE_BITS      = 32;

  // Bank event pulses
  localparam int BANK_EVENTS        = 7;
  localparam int EVENT_HINT_DROPPED   = 0;
  localparam int EVENT_PARITY_ERROR   = 1;
  localparam int EVENT_ERROR_RESPONSE = 2;
  localparam int EVENT_HINT_PARKED    = 3;
  localparam int EVENT_PARK_REPLACED  = 4;
  localparam int EVENT_PARK_APPLIED   = 5;
  localparam int EVENT_REQUEST_HELD   = 6;

  // Request opcodes
  localparam logic [1:0] OP_RD_SHARED = 2'd0;
  localparam logic [1:0] OP_RD_UNIQUE = 2'd1;
  localparam logic [1:0] OP_EVICT     = 2'd2;
  localparam logic [1:0] OP_RESERVED  = 2'd3;

  // Hint kinds
  localparam logic [1:0] HINT_LRU          = 2'd0;
  localparam logic [1:0] HINT_CLEAN_EVICT  = 2'd1;
  localparam logic [1:0] HINT_BACKINV_ACK  = 2'd2;
  localparam logic [1:0] HINT_RESERVED     = 2'd3;

  // Snoop kinds
  localparam logic [1:0] SNP_SHARED        = 2'd0;
  localparam logic [1:0] SNP_INVALIDATE    = 2'd1;
  localparam logic [1:0] SNP_BACKINV       = 2'd2;

  // Response kinds
  localparam logic [1:0] RSP_GRANT_SHARED    = 2'd0;
  localparam logic [1:0] RSP_GRANT_EXCLUSIVE = 2'd1;
  localparam logic [1:0] RSP_EVICT_ACK       = 2'd2;
  localparam logic [1:0] RSP_ERROR           = 2'd3;

  // Entry states
  localparam logic [1:0] STATE_INVALID   = 2'd0;
  localparam logic [1:0] STATE_SHARED    = 2'd1;
  localparam logic [1:0] STATE_EXCLUSIVE = 2'd2;

  // Register policy bits
  localparam int POLICY_LRU_HINT_ENABLE       = 0;
  localparam int POLICY_CLEAN_EVICT_ENABLE    = 1;
  localparam int POLICY_PARK_ENABLE           = 2;
  localparam int POLICY_RECENCY_VICTIM_ENABLE = 3;

  // Revision code in the ID register
  localparam logic [31:0] BLOCK_ID = 32'h5F51_000A;

  // Bank number of a line address
  function automatic logic [1:0] bank_of(input logic [LA_BITS-1:0] la);
    return la[1:0] ^ la[11:10] ^ la[21:20] ^ la[31:30];
  endfunction

  // Low address bits of a line held by a bank
  function automatic logic [1:0] low_bits_of(input logic [1:0] bank, input logic [LTAG_BITS-1:0] line_tag);
    return bank ^ line_tag[1:0] ^ line_tag[11:10] ^ line_tag[21:20];
  endfunction

endpackage
