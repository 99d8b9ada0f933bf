package bcd_pkg;

  localparam int CODES = 16;
  localparam int SHIFTS = 8;
  localparam int SCAN_CHAINS = 20;

  localparam logic [31:0] BLOCK_ID = 32'h0BCD_0100;
  localparam int FRAME_WORDS = 17;

  // receive buffer word map
  localparam int CHIP_BEATS = 352;
  localparam int CHAN_BEATS = 129;
  localparam int TAP_BASE = 352;
  localparam int NOISE_ADDR = 480;

  // configuration copy of a slot
  typedef struct packed {
    logic [15:0]            shift_thr;
    logic [15:0]            code_thr;
    logic [15:0]            sf1_ratio;
    logic [15:0]            sf1_kurt;
    logic [CODES-1:0][4:0]  code_map;
    logic [CODES-1:0][31:0] code_chips;
  } cfg_t;

endpackage
