// PDAF scheduler package

package pdaf_pkg;

  // sizing
  localparam int NUM_CORR = 6;
  localparam int CORR_BITS = $clog2(NUM_CORR);
  localparam int NUM_BANKS = 8;
  localparam int NUM_SLOTS = 16;
  localparam int QUEUE_DEPTH = 16;
  localparam int ROB_DEPTH = 32;
  localparam int BUF_ENTRIES = 19;
  localparam int READ_LATENCY = 5;

  // band geometry
  localparam int ROW_WORDS = 128;
  localparam int ROW_COLUMNS = 512;
  localparam int SHIFT_LIMIT = 40;
  localparam int SUM_BITS = 20;

  // filter format
  localparam int STATE_BITS = 24;
  localparam int FRACTION_BITS = 14;

  // descriptor fields
  typedef struct packed {
    logic [18:0] reserved;
    logic [1:0]  passes_m1;
    logic signed [7:0] sbase;
    logic [3:0]  height_m1;
    logic [5:0]  width_words_m1;
    logic [11:0] y0;
    logic [8:0]  x0;
    logic        init;
    logic [2:0]  subject;
  } descriptor_t;

  // window handed to a correlator
  typedef struct packed {
    logic [8:0]  x0;
    logic [5:0]  width_words_m1;
    logic [3:0]  height_m1;
    logic [3:0]  slot0;
    logic signed [7:0] sbase;
    logic [1:0]  passes_m1;
    logic [4:0]  seq;
  } window_t;

  // result flag bits, counted from bit 56 of res_data
  localparam int FLAG_EDGE = 0;
  localparam int FLAG_FLAT = 1;
  localparam int FLAG_REJECTED = 2;
  localparam int FLAG_EVICTED = 3;
  localparam int FLAG_SATURATED = 4;
  localparam int FLAG_INIT = 5;

  // configuration ring
  localparam logic [3:0] RING_NODE_ID = 4'h5;
  localparam logic [31:0] BLOCK_ID = 32'h5044_4146;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_Q_D = 8'h04;
  localparam logic [7:0] REG_Q_V = 8'h05;
  localparam logic [7:0] REG_R = 8'h06;
  localparam logic [7:0] REG_P0_D = 8'h07;
  localparam logic [7:0] REG_P0_V = 8'h08;
  localparam logic [7:0] REG_ACCEPTED = 8'h10;
  localparam logic [7:0] REG_RESULTS = 8'h11;
  localparam logic [7:0] REG_REJECTED = 8'h12;
  localparam logic [7:0] REG_EVICTED = 8'h13;

  // parameter defaults, Q14
  localparam logic [23:0] DEFAULT_Q_D = 24'h000400;
  localparam logic [23:0] DEFAULT_Q_V = 24'h000100;
  localparam logic [23:0] DEFAULT_R = 24'h004000;
  localparam logic [23:0] DEFAULT_P0_D = 24'h010000;
  localparam logic [23:0] DEFAULT_P0_V = 24'h004000;

  typedef struct packed {
    logic [23:0] q_d;
    logic [23:0] q_v;
    logic [23:0] r;
    logic [23:0] p0_d;
    logic [23:0] p0_v;
  } params_t;

  localparam params_t DEFAULT_PARAMS = {
    DEFAULT_Q_D,
    DEFAULT_Q_V,
    DEFAULT_R,
    DEFAULT_P0_D,
    DEFAULT_P0_V
  };

endpackage
