// Reference model of the encoder: frames in, stream words out.
package venc_model_pkg;

  // FRAME STORE
  localparam int WIDTH = 1280;
  localparam int CHROMA_WIDTH = 640;
  localparam int MAX_LINES = 720;

  byte unsigned pic_y [MAX_LINES][WIDTH];
  byte unsigned pic_cb [MAX_LINES][CHROMA_WIDTH];
  byte unsigned pic_cr [MAX_LINES][CHROMA_WIDTH];
  byte unsigned rec_y [MAX_LINES][WIDTH];
  byte unsigned rec_cb [MAX_LINES][CHROMA_WIDTH];
  byte unsigned rec_cr [MAX_LINES][CHROMA_WIDTH];
  bit mask [90][80];

  // REGISTER SETTINGS
  int frame_stripes = 90;
  int near_base = 0;
  int scale_base = 32;
  bit force_near = 0;
  bit force_scale = 0;
  int rate_drain = 55555;
  int rate_target = 14912;
  int scale_step = 16;

  // CODES
  typedef struct {
    longint unsigned bits;
    int length;
  } code_t;

  typedef code_t code_queue_t[$];

  `include "venc_model_predict.svh"
  `include "venc_model_transform.svh"
  `include "venc_model_output.svh"
  `include "venc_model_rate.svh"
  `include "venc_model_stream.svh"

endpackage
