package baguio_pkg;

  // code
  localparam int Z            = 128;
  localparam int ROWS         = 21;
  localparam int COLS         = 135;
  localparam int PAYLOAD_COLS = 114;
  localparam int BEATS        = 480;
  localparam int LLRS_PER_BEAT = 36;

  // line and retirement, in core cycles from the last beat L
  localparam int RETIRE_DELAY    = 15360;
  localparam int UNLOAD_RESERVE  = 320;
  localparam int DEADLINE_OFFSET = RETIRE_DELAY - UNLOAD_RESERVE;
  localparam int WINDOW_CYCLES   = 480;
  localparam int PAYLOAD_WORDS   = 456;

  // capture asserts its last-beat pulse this many cycles after L
  localparam int CAP_LAST_DELAY = 2;

  // pre-decoder
  localparam int BF_LAG      = 4;
  localparam int BF_MAX_ITER = 4;
  localparam int BF_T0       = 9;
  localparam int BF_ITER     = 279;

  // an own start within this many cycles of the last beat of the last decoded codeword is blank
  localparam int PREDECODE_HOLD = 1440;

  // engine
  localparam int LOAD_CYCLES = 1000;
  localparam int MAX_ITER    = 8;

  // own codewords in flight, reorder-buffer slots
  localparam int LLR_SLOTS = 4;
  localparam int ROB_SLOTS = 8;

  // windows scheduled at once: own last beats are 483 cycles apart at the least
  localparam int WINDOW_SLOTS = 32;

  // core events reported to the fabric domain
  localparam int EV_CAPTURED   = 0;
  localparam int EV_PREDECODED = 1;
  localparam int EV_SPILLED    = 2;
  localparam int EV_CORRECTED  = 3;
  localparam int EV_FLAGGED    = 4;
  localparam int EV_OVERFLOW   = 5;
  localparam int EV_DEADLINE   = 6;
  localparam int EV_COLLISION  = 7;
  localparam int EV_PARITY     = 8;
  localparam int EVENTS        = 9;

endpackage
