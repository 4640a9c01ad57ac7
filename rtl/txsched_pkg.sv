package txsched_pkg;

  // sizing, set after the first synthesis
  parameter int WINDOW_ENTRIES = 32;

  // queue pairs and cache
  parameter int QP_BITS = 12;
  parameter int SETS = 64;
  parameter int WAYS = 4;
  parameter int LINES = SETS * WAYS;
  parameter int LINE_BITS = 8;
  parameter int BANK_LINE_BITS = 7;

  // scheduling
  parameter int CLASSES = 8;
  parameter int CLASS_BITS = 3;

  // context fields
  parameter int PSN_BITS = 24;
  parameter int CREDIT_BITS = 16;
  parameter int HOT_BITS = 64;
  parameter int STATIC_BITS = 192;

  // miss handling
  parameter int FETCH_ENTRIES = 16;
  parameter int PARKED_SLOTS = 16;
  parameter int RESEND_ENTRIES = 16;

  // link widths
  parameter int DOORBELL_BITS = 64;
  parameter int EVENT_BITS = 48;
  parameter int FETCH_BITS = 64;
  parameter int FILL_BITS = 256;
  parameter int DESCRIPTOR_BITS = 128;

  // scan
  parameter int SCAN_CHAINS = 16;

  // fetch request opcodes
  localparam logic [1:0] FETCH_OP_FETCH = 2'd1;
  localparam logic [1:0] FETCH_OP_WRITE_BACK = 2'd2;

  // event kinds
  localparam logic [1:0] EVENT_ACK = 2'd0;
  localparam logic [1:0] EVENT_NAK = 2'd1;
  localparam logic [1:0] EVENT_TIMEOUT = 2'd2;

endpackage
