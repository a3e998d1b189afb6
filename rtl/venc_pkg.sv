// Shared types and sizes of the encoder core.
package venc_pkg;

  // FRAME GEOMETRY
  localparam int MB_PER_STRIPE = 80;
  localparam int WORDS_PER_LINE = 320;
  localparam int WORDS_PER_MB = 32;
  localparam int STRIPE_WORDS = 2560;
  localparam int MAX_STRIPES = 90;

  // BLOCK CODES
  localparam logic [1:0] BLOCK_Y0 = 2'd0;
  localparam logic [1:0] BLOCK_Y1 = 2'd1;
  localparam logic [1:0] BLOCK_CB = 2'd2;
  localparam logic [1:0] BLOCK_CR = 2'd3;

  // STRIPE TAG
  typedef struct packed {
    logic [6:0] stripe;       // stripe index within the frame
    logic       last;         // last stripe of the frame
    logic [1:0] near;         // predictive error bound
    logic [7:0] scale;        // quantizer scale, 32 = standard tables
  } stripe_tag_t;

  // READ-STREAM WORD
  typedef struct packed {
    logic [63:0] samples;     // sample i in bits [8i+7:8i], left to right
    logic [1:0]  block;       // BLOCK_Y0, BLOCK_Y1, BLOCK_CB or BLOCK_CR
    logic [2:0]  line;        // line within the stripe
    logic [6:0]  mb;          // macroblock index within the stripe
    logic        path_first;  // first word this path receives in the stripe
    logic        stripe_first;// first word of macroblock 0 of the stripe
    logic        stripe_last; // last word of macroblock 79 of the stripe
    logic        frame_last;  // last word of the frame
    logic [3:0]  neighbours;  // predictive path only: {up_right, up_left, up, left} masked
    stripe_tag_t tag;
  } read_word_t;

  // CODE ENTRY
  typedef struct packed {
    logic [63:0] bits;        // code right-aligned, first bit sent is bits[length-1]
    logic [6:0]  length;      // 1 to 64
    logic        stripe_first;// first entry of the stripe
    logic        stripe_last; // last entry of the stripe
    logic        frame_last;  // last entry of the frame
  } entry_t;

  // QUANTIZED COEFFICIENT, ZIGZAG ORDER
  typedef struct packed {
    logic signed [11:0] level;  // quantized coefficient
    logic [5:0]  index;         // zigzag index, 0 is DC
    logic [1:0]  block;         // block code of the block it belongs to
    logic        path_first;    // from the block's words, on index 0
    logic        stripe_first;  // on index 0 of the first block of the stripe
    logic        stripe_last;   // on index 63 of the last block of the stripe
    logic        frame_last;    // on index 63 of the last block of the frame
  } coef_t;

  // STRIPE HEADER
  localparam logic [7:0] HEADER_SYNC = 8'hA5;

endpackage
