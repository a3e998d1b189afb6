  // PREDICTIVE PATH CONSTANTS
  localparam int PREDICT_CONTEXTS = 82;
  localparam int PREDICT_RESET = 32;
  localparam int PREDICT_LIMIT = 32;

  // PREDICTIVE PATH STATISTICS
  int predict_a [PREDICT_CONTEXTS];
  int predict_b [PREDICT_CONTEXTS];
  int predict_c [PREDICT_CONTEXTS];
  int predict_n [PREDICT_CONTEXTS];

  function automatic int predict_range(int near);
    return (255 + 2 * near) / (2 * near + 1) + 1;
  endfunction

  function automatic int predict_qbpp(int near);
    int range = predict_range(near);
    int bits = 0;
    while ((1 << bits) < range)
      bits++;
    return bits;
  endfunction

  function automatic void predict_stripe_start(int stripe, int near);
    int range = predict_range(near);
    int initial_a = (range + 32) / 64;
    if (initial_a < 2)
      initial_a = 2;
    for (int index = 0; index < PREDICT_CONTEXTS; index++) begin
      predict_a[index] = initial_a;
      predict_b[index] = 0;
      predict_c[index] = 0;
      predict_n[index] = 1;
    end
  endfunction

  // Gradient quantization with the default thresholds for MAXVAL 255.
  function automatic int predict_quantize_gradient(int gradient, int near);
    int t1 = 3 + 3 * near;
    int t2 = 7 + 5 * near;
    int t3 = 21 + 7 * near;
    if (gradient <= -t3) return -4;
    if (gradient <= -t2) return -3;
    if (gradient <= -t1) return -2;
    if (gradient < -near) return -1;
    if (gradient <= near) return 0;
    if (gradient < t1) return 1;
    if (gradient < t2) return 2;
    if (gradient < t3) return 3;
    return 4;
  endfunction

  function automatic void predict_context(int b, int c, int d, int near, int chroma,
                                          output int index, output int sign);
    int q1 = predict_quantize_gradient(d - b, near);
    int q2 = predict_quantize_gradient(b - c, near);
    sign = 1;
    if (q1 < 0 || (q1 == 0 && q2 < 0)) begin
      sign = -1;
      q1 = -q1;
      q2 = -q2;
    end
    index = 9 * q1 + q2 + (chroma ? 41 : 0);
  endfunction

  // One sample of ITU-T T.87 Annex A, regular mode.
  function automatic code_t predict_sample(int x, int a, int b, int c, int d, int near, int chroma,
                                           output int reconstructed);
    int range = predict_range(near);
    int step = 2 * near + 1;
    int qbpp = predict_qbpp(near);
    int ctx;
    int sign;
    int prediction;
    int error;
    int k;
    int mapped;
    code_t code;

    predict_context(b, c, d, near, chroma, ctx, sign);

    // Median predictor and bias correction
    if (c >= (a > b ? a : b))
      prediction = a < b ? a : b;
    else if (c <= (a < b ? a : b))
      prediction = a > b ? a : b;
    else
      prediction = a + b - c;
    prediction = prediction + sign * predict_c[ctx];
    if (prediction < 0)
      prediction = 0;
    if (prediction > 255)
      prediction = 255;

    // Error quantization and reconstruction
    error = sign * (x - prediction);
    if (error > 0)
      error = (error + near) / step;
    else
      error = -((near - error) / step);
    reconstructed = prediction + sign * error * step;
    if (reconstructed < 0)
      reconstructed = 0;
    if (reconstructed > 255)
      reconstructed = 255;

    // Modulo reduction
    if (error < 0)
      error = error + range;
    if (error >= (range + 1) / 2)
      error = error - range;

    // Golomb parameter and error mapping
    k = 0;
    while ((predict_n[ctx] << k) < predict_a[ctx])
      k++;
    if (near == 0 && k == 0 && 2 * predict_b[ctx] <= -predict_n[ctx])
      mapped = error >= 0 ? 2 * error + 1 : -2 * (error + 1);
    else
      mapped = error >= 0 ? 2 * error : -2 * error - 1;

    // Length-limited Golomb-Rice code
    if ((mapped >> k) < PREDICT_LIMIT - qbpp - 1) begin
      code.bits = (longint'(1) << k) | longint'(mapped & ((1 << k) - 1));
      code.length = (mapped >> k) + 1 + k;
    end
    else begin
      code.bits = (longint'(1) << qbpp) | longint'(mapped - 1);
      code.length = PREDICT_LIMIT;
    end

    // Statistics update and bias computation
    predict_b[ctx] = predict_b[ctx] + error * step;
    predict_a[ctx] = predict_a[ctx] + (error < 0 ? -error : error);
    if (predict_n[ctx] == PREDICT_RESET) begin
      predict_a[ctx] = predict_a[ctx] >> 1;
      if (predict_b[ctx] >= 0)
        predict_b[ctx] = predict_b[ctx] >> 1;
      else
        predict_b[ctx] = -((1 - predict_b[ctx]) >> 1);
      predict_n[ctx] = predict_n[ctx] >> 1;
    end
    predict_n[ctx] = predict_n[ctx] + 1;
    if (predict_b[ctx] <= -predict_n[ctx]) begin
      predict_b[ctx] = predict_b[ctx] + predict_n[ctx];
      if (predict_c[ctx] > -128)
        predict_c[ctx] = predict_c[ctx] - 1;
      if (predict_b[ctx] <= -predict_n[ctx])
        predict_b[ctx] = -predict_n[ctx] + 1;
    end
    else if (predict_b[ctx] > 0) begin
      predict_b[ctx] = predict_b[ctx] - predict_n[ctx];
      if (predict_c[ctx] < 127)
        predict_c[ctx] = predict_c[ctx] + 1;
      if (predict_b[ctx] > 0)
        predict_b[ctx] = 0;
    end

    return code;
  endfunction

  // Reconstructed sample of a plane (0 luma, 1 Cb, 2 Cr) at a frame position.
  function automatic int predict_rec_get(int plane, int line, int column);
    if (plane == 0)
      return rec_y[line][column];
    if (plane == 1)
      return rec_cb[line][column];
    return rec_cr[line][column];
  endfunction

  function automatic void predict_rec_put(int plane, int line, int column, int value);
    if (plane == 0)
      rec_y[line][column] = 8'(value);
    else if (plane == 1)
      rec_cb[line][column] = 8'(value);
    else
      rec_cr[line][column] = 8'(value);
  endfunction

  function automatic int predict_pic_get(int plane, int line, int column);
    if (plane == 0)
      return pic_y[line][column];
    if (plane == 1)
      return pic_cb[line][column];
    return pic_cr[line][column];
  endfunction

  function automatic void predict_mb(int stripe, int mb, int near, ref code_queue_t codes);
    bit left_ok = mb > 0 && mask[stripe][mb - 1];
    bit up_ok = stripe > 0 && mask[stripe - 1][mb];
    bit up_left_ok = stripe > 0 && mb > 0 && mask[stripe - 1][mb - 1];
    bit up_right_ok = stripe > 0 && mb < 79 && mask[stripe - 1][mb + 1];

    for (int row = 0; row < 8; row++) begin
      for (int slot = 0; slot < 32; slot++) begin
        int plane;
        int x;
        int width;
        int line;
        int column;
        int a;
        int b;
        int c;
        int d;
        bit a_ok;
        bit b_ok;
        bit c_ok;
        bit d_ok;
        int reconstructed;

        // Sample order Y Cb Y Cr
        if (slot % 2 == 0) begin
          plane = 0;
          x = slot / 2;
          width = 16;
        end
        else begin
          plane = ((slot - 1) / 2) % 2 == 0 ? 1 : 2;
          x = (slot - 1) / 4;
          width = 8;
        end
        line = 8 * stripe + row;
        column = width * mb + x;

        // Availability
        a_ok = x > 0 || left_ok;
        b_ok = row > 0 || up_ok;
        if (row > 0)
          c_ok = x > 0 || left_ok;
        else
          c_ok = x > 0 ? up_ok : up_left_ok;
        if (row > 0)
          d_ok = x < width - 1;
        else
          d_ok = x < width - 1 ? up_ok : up_right_ok;

        a = a_ok ? predict_rec_get(plane, line, column - 1) : 0;
        b = b_ok ? predict_rec_get(plane, line - 1, column) : 0;
        c = c_ok ? predict_rec_get(plane, line - 1, column - 1) : 0;
        d = d_ok ? predict_rec_get(plane, line - 1, column + 1) : 0;

        // Edge rules
        if (!b_ok) begin
          if (!a_ok)
            a = 128;
          b = a;
          c = a;
          d = a;
        end
        else begin
          if (!a_ok) begin
            a = b;
            c = b;
          end
          else if (!c_ok)
            c = a;
          if (!d_ok)
            d = b;
        end

        codes.push_back(predict_sample(predict_pic_get(plane, line, column), a, b, c, d, near,
                                       plane != 0, reconstructed));
        predict_rec_put(plane, line, column, reconstructed);
      end
    end
  endfunction
