  // TRANSFORM CONSTANTS
  localparam int TRANSFORM_MATRIX [8][4] = '{
    '{64,  64,  64,  64},
    '{89,  75,  50,  18},
    '{83,  36, -36, -83},
    '{75, -18, -89, -50},
    '{64, -64, -64,  64},
    '{50, -89,  18,  75},
    '{36, -83,  83, -36},
    '{18, -50,  75, -89}
  };

  localparam int TRANSFORM_LUMA_TABLE [64] = '{
    16,  11,  10,  16,  24,  40,  51,  61,
    12,  12,  14,  19,  26,  58,  60,  55,
    14,  13,  16,  24,  40,  57,  69,  56,
    14,  17,  22,  29,  51,  87,  80,  62,
    18,  22,  37,  56,  68, 109, 103,  77,
    24,  35,  55,  64,  81, 104, 113,  92,
    49,  64,  78,  87, 103, 121, 120, 101,
    72,  92,  95,  98, 112, 100, 103,  99
  };

  localparam int TRANSFORM_CHROMA_TABLE [64] = '{
    17,  18,  24,  47,  99,  99,  99,  99,
    18,  21,  26,  66,  99,  99,  99,  99,
    24,  26,  56,  99,  99,  99,  99,  99,
    47,  66,  99,  99,  99,  99,  99,  99,
    99,  99,  99,  99,  99,  99,  99,  99,
    99,  99,  99,  99,  99,  99,  99,  99,
    99,  99,  99,  99,  99,  99,  99,  99,
    99,  99,  99,  99,  99,  99,  99,  99
  };

  // Natural position 8v+u of each zigzag index.
  localparam int TRANSFORM_ZIGZAG [64] = '{
     0,  1,  8, 16,  9,  2,  3, 10, 17, 24, 32, 25, 18, 11,  4,  5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13,  6,  7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63
  };

  // ONE-DIMENSIONAL PASS
  function automatic void transform_pass(input int a [8], input int shift, output int result [8]);
    int even [4];
    int odd [4];
    int sum;

    for (int k = 0; k < 4; k++) begin
      even[k] = a[k] + a[7 - k];
      odd[k] = a[k] - a[7 - k];
    end

    for (int u = 0; u < 8; u++) begin
      sum = 1 << (shift - 1);
      for (int k = 0; k < 4; k++) begin
        if (u % 2 == 0)
          sum += TRANSFORM_MATRIX[u][k] * even[k];
        else
          sum += TRANSFORM_MATRIX[u][k] * odd[k];
      end
      result[u] = sum >>> shift;
    end
  endfunction

  // QUANTIZER
  function automatic int transform_step(int table_value, int scale);
    int step;

    step = (table_value * scale + 16) >>> 5;
    if (step < 1)
      step = 1;
    if (step > 255)
      step = 255;
    return step;
  endfunction

  function automatic int transform_reciprocal(int step);
    return (65536 + (step >> 1)) / step;
  endfunction

  function automatic int transform_quantize(int coefficient, int step);
    longint magnitude;

    magnitude = coefficient;
    if (magnitude < 0)
      magnitude = -magnitude;
    magnitude = (magnitude * transform_reciprocal(step) + 32768) >>> 16;
    return (coefficient < 0) ? -int'(magnitude) : int'(magnitude);
  endfunction

  // BLOCK
  function automatic void transform_block(int stripe, int mb, int block, int scale, output int level [64]);
    int sample [8][8];
    int row_result [8][8];
    int coefficient [8][8];
    int vector [8];
    int result [8];
    int position;
    int table_value;

    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        case (block)
          0: sample[r][c] = int'(pic_y[8 * stripe + r][16 * mb + c]);
          1: sample[r][c] = int'(pic_y[8 * stripe + r][16 * mb + 8 + c]);
          2: sample[r][c] = int'(pic_cb[8 * stripe + r][8 * mb + c]);
          default: sample[r][c] = int'(pic_cr[8 * stripe + r][8 * mb + c]);
        endcase
      end
    end

    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++)
        vector[c] = sample[r][c] - 128;
      transform_pass(vector, 4, result);
      for (int u = 0; u < 8; u++)
        row_result[r][u] = result[u];
    end

    for (int u = 0; u < 8; u++) begin
      for (int r = 0; r < 8; r++)
        vector[r] = row_result[r][u];
      transform_pass(vector, 11, result);
      for (int v = 0; v < 8; v++)
        coefficient[v][u] = result[v];
    end

    for (int z = 0; z < 64; z++) begin
      position = TRANSFORM_ZIGZAG[z];
      table_value = (block < 2) ? TRANSFORM_LUMA_TABLE[position] : TRANSFORM_CHROMA_TABLE[position];
      level[z] = transform_quantize(coefficient[position / 8][position % 8], transform_step(table_value, scale));
    end
  endfunction
