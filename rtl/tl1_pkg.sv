package tl1_pkg;

  // address fields
  localparam int LINE_W = 41;
  localparam int CHUNK_W = 3;
  localparam int SET_W = 5;
  localparam int TAG_W = 34;
  localparam int SECTORS = 4;

  // quad
  localparam int SLOTS = 4;
  localparam int SLOT_W = 1 + LINE_W + CHUNK_W;
  localparam int QTAG_W = 12;
  localparam int QUAD_W = SLOTS * SLOT_W + QTAG_W;

  // organization
  localparam int BANKS = 4;
  localparam int SETS = 32;
  localparam int WAYS = 4;
  localparam int WAY_W = 2;
  localparam int CHUNK_BITS = 128;
  localparam int BEAT_BITS = 256;

  // window and sequence numbers
  localparam int WINDOW_DEPTH = 64;
  localparam int SEQ_W = 7;

  // queues, sized in the specification
  localparam int MISS_QUEUE_DEPTH = 32;
  localparam int RETIRE_QUEUE_DEPTH = 32;
  localparam int IN_FIFO_DEPTH = 5;
  localparam int RET_FIFO_DEPTH = 6;
  localparam int REQ_BUF_DEPTH = 2;
  localparam int L2_REQ_CREDITS = 16;

  // registers
  localparam int COUNTER_W = 48;
  localparam int FILL_ID_W = 9;

endpackage
