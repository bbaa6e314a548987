package icf_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int PARTITIONS = 4;
  localparam int SLOTS = 8;

  // candidate word
  localparam int CAND_BITS = 56;
  localparam int RAY_BITS = 16;
  localparam int INSTANCE_BITS = 24;
  localparam int LINE_BITS = 22;
  localparam int PART_LINE_BITS = 20;
  localparam int RECORD_BITS = 16;

  // flag cache
  localparam int SETS = 128;
  localparam int TAG_BITS = 13;

  // queues and credits
  localparam int CAND_QUEUE_DEPTH = 32;
  localparam int SURV_BUF_DEPTH = 16;
  localparam int MISS_BUF_DEPTH = 4;
  localparam int FILL_BUF_DEPTH = 2;
  localparam int MISS_ENTRIES = 8;
  localparam int REPLAY_DEPTH = 32;
  localparam int REQ_CREDITS = 4;
  localparam int FILL_CREDITS = 4;

  // batch table
  localparam int GROUP_SLOTS = 16;
  localparam int PARK_DEPTH = 4;
  localparam int BATCH_ENTRIES = 32;
  localparam int BANKS = 8;
  localparam int AGE_BITS = 12;
  localparam int SLOT_BITS = 4;
  localparam int COUNT_BITS = 5;
  localparam int KEY_BITS = 22;
  localparam int BANK_ROWS = 64;
  localparam int BANK_BITS = 64;
  localparam int BEAT_BITS = 256;
  localparam int BEAT_ENTRIES = 16;

  // partition internals
  localparam int CAND_KEEP_BITS = 54;
  localparam int SURV_FIFO_DEPTH = 16;
  localparam int MISS_REQ_DEPTH = 8;
  localparam int SRAM_BITS = 64;

  // tag row: {35'b0, way1 valid, way1 tag, way0 valid, way0 tag, fifo}
  localparam int ROW_FIFO = 0;
  localparam int ROW_TAG0 = 1;
  localparam int ROW_VALID0 = 14;
  localparam int ROW_TAG1 = 15;
  localparam int ROW_VALID1 = 28;

  // replay slot states
  localparam logic [2:0] SLOT_FREE = 3'd0;
  localparam logic [2:0] SLOT_WAIT = 3'd1;
  localparam logic [2:0] SLOT_NO_ENTRY = 3'd2;
  localparam logic [2:0] SLOT_READY = 3'd3;
  localparam logic [2:0] SLOT_FLIGHT = 3'd4;

endpackage
