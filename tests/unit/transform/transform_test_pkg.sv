// Frame store and transform model functions for the unit testbench.
package transform_test_pkg;

  // FRAME STORE
  localparam int WIDTH = 1280;
  localparam int CHROMA_WIDTH = 640;
  localparam int MAX_LINES = 720;

  byte unsigned pic_y [MAX_LINES][WIDTH];
  byte unsigned pic_cb [MAX_LINES][CHROMA_WIDTH];
  byte unsigned pic_cr [MAX_LINES][CHROMA_WIDTH];

  `include "venc_model_transform.svh"

endpackage
