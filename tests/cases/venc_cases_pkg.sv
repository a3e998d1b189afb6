// Test pictures and masks, written into the reference model's frame store.
package venc_cases_pkg;

  import venc_model_pkg::*;

  // LOOP BOUNDS
  // The block generators loop over variables rather than constants, because
  // the simulator otherwise unrolls the nested loops and its build of the
  // testbench grows past a gigabyte of C++.
  int points = 8;
  int stripe_mbs = 80;
  int projection_rounds = 10;
  int attempts = 4;

  // PSEUDO-RANDOM SOURCE
  int unsigned noise_state = 1;

  function automatic void noise_seed(int unsigned seed);
    noise_state = seed == 0 ? 32'h9E3779B9 : seed;
  endfunction

  function automatic int unsigned noise_next();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  function automatic int noise_range(int low, int high);
    return low + int'(noise_next() % (high - low + 1));
  endfunction

  function automatic byte unsigned clamp(int value);
    return value < 0 ? 8'd0 : value > 255 ? 8'd255 : 8'(value);
  endfunction

  // PICTURE KINDS
  typedef enum int {
    PICTURE_FLAT,
    PICTURE_GRADIENT,
    PICTURE_NOISE,
    PICTURE_EDGES,
    PICTURE_CHECKER,
    PICTURE_TISSUE,
    PICTURE_UP_RIGHT,
    PICTURE_DETAILED
  } picture_t;

  function automatic void put_pixel(int line, int column, int luma, int blue, int red);
    pic_y[line][column] = clamp(luma);
    if (column % 2 == 0)
      pic_cb[line][column / 2] = clamp(blue);
    else
      pic_cr[line][column / 2] = clamp(red);
  endfunction

  // Smooth shading with mild texture, the kind of content the link budget is sized for.
  function automatic void tissue_pixel(int line, int column);
    int shade = 90 + (column * 70) / WIDTH + ((line % 64) * 30) / 64;
    int vessel = ((column + 3 * line) % 173 < 6) ? -35 : 0;
    put_pixel(line, column, shade + vessel + noise_range(-2, 2), 110 + noise_range(-1, 1), 160 + vessel / 4 + noise_range(-1, 1));
  endfunction

  // Tissue with fine texture, which codes to about 4.5 bits per sample when
  // masked at NEAR 0, 2.4 at NEAR 2 and 2.0 at NEAR 3.
  function automatic void detailed_pixel(int line, int column);
    int shade = 90 + (column * 70) / WIDTH + ((line % 64) * 30) / 64;
    int vessel = ((column + 3 * line) % 173 < 6) ? -35 : 0;
    put_pixel(line, column, shade + vessel + noise_range(-9, 9), 110 + noise_range(-4, 4), 160 + vessel / 4 + noise_range(-4, 4));
  endfunction

  function automatic void fill_region(picture_t kind, int first_line, int lines, int first_column, int columns, int unsigned seed);
    noise_seed(seed);
    for (int line = first_line; line < first_line + lines; line++)
      for (int column = first_column; column < first_column + columns; column++)
        case (kind)
          PICTURE_FLAT:
            put_pixel(line, column, 128, 128, 128);
          PICTURE_GRADIENT:
            put_pixel(line, column, (column / 5 + 3 * line) % 256, (column / 7) % 256, 255 - (line * 4) % 256);
          PICTURE_NOISE:
            put_pixel(line, column, noise_range(0, 255), noise_range(0, 255), noise_range(0, 255));
          PICTURE_EDGES:
            put_pixel(line, column, ((column / 3 + line) % 12 < 6) ? 20 : 235, (column % 24 < 12) ? 16 : 240, (line % 4 < 2) ? 16 : 240);
          PICTURE_CHECKER:
            put_pixel(line, column, ((column + line) % 2) ? 0 : 255, ((column / 2 + line) % 2) ? 255 : 0, ((column / 2 + line) % 2) ? 0 : 255);
          PICTURE_TISSUE:
            tissue_pixel(line, column);
          // Steep horizontal ramps that restart every 16 columns put the largest step
          // between an MB's right column and the next MB's left column.
          PICTURE_UP_RIGHT:
            put_pixel(line, column, (column % 16) * 15 + line * 3 + noise_range(0, 3), 255 - (column % 16) * 14, (column % 16) * 13 + line);
          PICTURE_DETAILED:
            detailed_pixel(line, column);
          default:
            put_pixel(line, column, 0, 0, 0);
        endcase
  endfunction

  function automatic void fill_picture(picture_t kind, int stripes, int unsigned seed);
    fill_region(kind, 0, 8 * stripes, 0, WIDTH, seed);
  endfunction

  // Every kind in bands of 16 MBs, shifted by one band per stripe.
  function automatic void fill_mixed(int stripes, int unsigned seed);
    picture_t kinds[5] = '{PICTURE_GRADIENT, PICTURE_NOISE, PICTURE_EDGES, PICTURE_FLAT, PICTURE_CHECKER};
    for (int stripe = 0; stripe < stripes; stripe++)
      for (int band = 0; band < 5; band++)
        fill_region(kinds[(band + stripe) % 5], 8 * stripe, 8, 256 * band, 256, seed + 7 * stripe + band);
  endfunction

  // Smooth waves along the line under strong grain, as a sensor gives at high
  // gain. The grain is uniform up to the amplitude in luma and up to half of
  // it in chroma.
  function automatic void fill_grain(int stripe, int amplitude, real phase, int unsigned seed);
    int luma;
    int chroma;
    noise_seed(seed);
    for (int line = 8 * stripe; line < 8 * stripe + 8; line++)
      for (int column = 0; column < WIDTH; column++) begin
        luma = 128 + int'(50.0 * $sin(0.02 * column + phase)) + noise_range(-amplitude, amplitude);
        chroma = 128 + int'(30.0 * $cos(0.013 * column + phase)) + noise_range(-amplitude / 2, amplitude / 2);
        put_pixel(line, column, luma, chroma, chroma);
      end
  endfunction

  // The waves of fill_grain with weak grain on lines 0 to 6 of the stripe and
  // strong grain on line 7, which the activity measure never reads.
  function automatic void fill_grain_line7(int stripe, int amplitude, real phase, int unsigned seed);
    int grain;
    int luma;
    int chroma;
    noise_seed(seed);
    for (int row = 0; row < 8; row++) begin
      grain = row == 7 ? amplitude : 2;
      for (int column = 0; column < WIDTH; column++) begin
        luma = 128 + int'(50.0 * $sin(0.02 * column + phase)) + noise_range(-grain, grain);
        chroma = 128 + int'(30.0 * $cos(0.013 * column + phase)) + noise_range(-grain / 2, grain / 2);
        put_pixel(8 * stripe + row, column, luma, chroma, chroma);
      end
    end
  endfunction

  // One luma and one chroma value over the whole stripe
  function automatic void fill_flat_stripe(int stripe, int luma, int chroma);
    for (int line = 8 * stripe; line < 8 * stripe + 8; line++)
      for (int column = 0; column < WIDTH; column++)
        put_pixel(line, column, luma, chroma, chroma);
  endfunction

  // TAIL-HEAVY BLOCKS
  localparam real PI = 3.14159265358979;

  function automatic void put_block_sample(int stripe, int mb, int block, int row, int column, int value);
    int line = 8 * stripe + row;
    case (block)
      0: pic_y[line][16 * mb + column] = clamp(value);
      1: pic_y[line][16 * mb + 8 + column] = clamp(value);
      2: pic_cb[line][8 * mb + column] = clamp(value);
      default: pic_cr[line][8 * mb + column] = clamp(value);
    endcase
  endfunction

  function automatic real basis(int v, int u, int row, int column);
    return $cos((2 * column + 1) * u * PI / 16.0) * $cos((2 * row + 1) * v * PI / 16.0);
  endfunction

  // Mean plus two DCT basis patterns, (v1, u1) and (v2, u2) in natural order.
  function automatic void put_basis_block(int stripe, int mb, int block, int mean, int v1, int u1, real weight1, int v2, int u2, real weight2);
    for (int row = 0; row < points; row++)
      for (int column = 0; column < points; column++)
        put_block_sample(stripe, mb, block, row, column, mean + $rtoi(weight1 * basis(v1, u1, row, column) + weight2 * basis(v2, u2, row, column) + 1000.5) - 1000);
  endfunction

  // Finds the largest pattern that quantizes to zero everywhere except DC and
  // the zigzag indices asked for. Kind 0 leaves 62 zeros before index 63, and
  // kind 1 leaves 47 zeros between index 1 and index 49.
  function automatic bit tail_block(int stripe, int mb, int block, int scale, int kind, int mean);
    int level[64];
    bit found;
    for (int amplitude = 120; amplitude >= 4 * attempts; amplitude -= 2) begin
      if (kind == 0)
        put_basis_block(stripe, mb, block, mean, 7, 7, amplitude, 0, 0, 0.0);
      else
        put_basis_block(stripe, mb, block, mean, 0, 1, 12.0 + amplitude / 8, 7, 3, amplitude);
      transform_block(stripe, mb, block, scale, level);
      found = level[kind == 0 ? 63 : 49] != 0 && (kind == 0 || level[1] != 0);
      for (int z = 1; z < points * points; z++)
        if (level[z] != 0 && !(kind == 0 && z == 63) && !(kind == 1 && (z == 1 || z == 49)))
          found = 0;
      if (found)
        return 1;
    end
    return 0;
  endfunction

  // Tail-heavy MBs in runs of ten, with dense noise MBs between the runs. The
  // runs shift by five MBs per stripe, so stripe ends see both orders.
  function automatic bit fill_tail(int stripes, int scale, int unsigned seed);
    for (int stripe = 0; stripe < stripes; stripe++)
      for (int mb = 0; mb < stripe_mbs; mb++)
        if (((80 * stripe + mb + 5 * stripe) / 10) % 2 == 1)
          fill_region(PICTURE_NOISE, 8 * stripe, 8, 16 * mb, 16, seed + 80 * stripe + mb);
        else
          for (int block = 0; block < 4; block++)
            if (!tail_block(stripe, mb, block, scale, block % 2, 100 + 8 * ((mb + block) % 8)))
              return 0;
    return 1;
  endfunction

  // RUN AND SIZE SWEEP
  // The orthonormal 8x8 DCT has the scale of the specification's coefficients.
  real dct_weights[8][8];
  bit dct_weights_ready = 1'b0;

  function automatic real dct_weight(int frequency, int sample);
    if (!dct_weights_ready) begin
      for (int k = 0; k < points; k++)
        for (int n = 0; n < points; n++)
          dct_weights[k][n] = (k == 0 ? 0.35355339 : 0.5) * $cos((2 * n + 1) * k * PI / 16.0);
      dct_weights_ready = 1'b1;
    end
    return dct_weights[frequency][sample];
  endfunction

  function automatic void dct_forward(input real pixels[8][8], output real coefficients[8][8]);
    real rows[8][8];
    for (int r = 0; r < points; r++)
      for (int u = 0; u < points; u++) begin
        rows[r][u] = 0.0;
        for (int c = 0; c < points; c++)
          rows[r][u] += dct_weight(u, c) * (pixels[r][c] - 128.0);
      end
    for (int v = 0; v < points; v++)
      for (int u = 0; u < points; u++) begin
        coefficients[v][u] = 0.0;
        for (int r = 0; r < points; r++)
          coefficients[v][u] += dct_weight(v, r) * rows[r][u];
      end
  endfunction

  function automatic void dct_inverse(input real coefficients[8][8], output real pixels[8][8]);
    real rows[8][8];
    for (int r = 0; r < points; r++)
      for (int u = 0; u < points; u++) begin
        rows[r][u] = 0.0;
        for (int v = 0; v < points; v++)
          rows[r][u] += dct_weight(v, r) * coefficients[v][u];
      end
    for (int r = 0; r < points; r++)
      for (int c = 0; c < points; c++) begin
        pixels[r][c] = 128.0;
        for (int u = 0; u < points; u++)
          pixels[r][c] += dct_weight(u, c) * rows[r][u];
        pixels[r][c] = pixels[r][c] < 0.0 ? 0.0 : pixels[r][c] > 255.0 ? 255.0 : pixels[r][c];
      end
  endfunction

  function automatic int zigzag_step(int block, int scale, int index);
    int position = TRANSFORM_ZIGZAG[index];
    return transform_step(block < 2 ? TRANSFORM_LUMA_TABLE[position] : TRANSFORM_CHROMA_TABLE[position], scale);
  endfunction

  function automatic bit run_size_found(int level[64], int run, int size);
    for (int z = 1; z <= run; z++)
      if (level[z] != 0)
        return 0;
    return huffman_size(level[run + 1]) == size;
  endfunction

  // A block whose first nonzero AC level is at zigzag index run + 1 and has
  // the given size category. Alternating projections keep the earlier
  // coefficients at zero and the target at its magnitude within the pixel
  // range. Further rounds then correct the levels that the integer transform
  // of the model gives, since it differs from the real one by a level or so.
  function automatic bit run_size_block(int stripe, int mb, int block, int scale, int run, int size);
    int position = TRANSFORM_ZIGZAG[run + 1];
    real target = zigzag_step(block, scale, run + 1) * (size == 1 ? 1.0 : 1.5 * (1 << (size - 1)));
    real pixels[8][8];
    real coefficients[8][8];
    int level[64];

    for (int attempt = 0; attempt < attempts; attempt++) begin
      real sign = attempt % 2 == 0 ? 1.0 : -1.0;
      real wanted = size >= 9 ? target * (1.0 + 0.1 * (attempt / 2)) : target;
      for (int v = 0; v < points; v++)
        for (int u = 0; u < points; u++)
          coefficients[v][u] = 0.0;
      coefficients[0][0] = 3.0 * attempt;
      coefficients[position / 8][position % 8] = sign * wanted;
      dct_inverse(coefficients, pixels);

      // Sizes 9 and 10 may grow past their target, since they need more than
      // the pixel range of one basis pattern.
      for (int round = 0; round < 2 * projection_rounds; round++) begin
        for (int r = 0; r < points; r++)
          for (int c = 0; c < points; c++)
            pixels[r][c] = $floor(pixels[r][c] + 0.5);
        dct_forward(pixels, coefficients);
        if (round >= projection_rounds) begin
          for (int r = 0; r < points; r++)
            for (int c = 0; c < points; c++)
              put_block_sample(stripe, mb, block, r, c, $rtoi(pixels[r][c]));
          transform_block(stripe, mb, block, scale, level);
          if (run_size_found(level, run, size))
            return 1;
          for (int z = 1; z <= run; z++)
            coefficients[TRANSFORM_ZIGZAG[z] / 8][TRANSFORM_ZIGZAG[z] % 8] -= level[z] * zigzag_step(block, scale, z);
        end
        else
          for (int z = 1; z <= run; z++)
            coefficients[TRANSFORM_ZIGZAG[z] / 8][TRANSFORM_ZIGZAG[z] % 8] = 0.0;
        if (size < 9 || sign * coefficients[position / 8][position % 8] < wanted)
          coefficients[position / 8][position % 8] = sign * wanted;
        dct_inverse(coefficients, pixels);
      end
    end
    return 0;
  endfunction

  // Every run from 0 to 15 with every size in a range, on the luma blocks and
  // again on the chroma blocks of one stripe, over a gradient. Size 1 needs a
  // coarse scale, since a level of 1 at a step of 1 is below the rounding of
  // the pixels. Returns how many symbols were placed.
  function automatic int fill_run_size(int stripe, int scale, int smallest, int largest);
    int sizes = largest - smallest + 1;
    int placed = 0;
    fill_region(PICTURE_GRADIENT, 8 * stripe, 8, 0, WIDTH, 1);
    for (int mb = 0; mb < stripe_mbs; mb++)
      for (int block = 0; block < 4; block++) begin
        int symbol = 2 * mb + block % 2;
        if (symbol < 16 * sizes)
          placed += run_size_block(stripe, mb, block, scale, symbol / sizes, smallest + symbol % sizes);
      end
    return placed;
  endfunction

  // MASKS
  function automatic void mask_fill(int stripes, bit value);
    for (int stripe = 0; stripe < stripes; stripe++)
      for (int mb = 0; mb < 80; mb++)
        mask[stripe][mb] = value;
  endfunction

  function automatic void mask_alternating(int stripes, int period);
    for (int stripe = 0; stripe < stripes; stripe++)
      for (int mb = 0; mb < 80; mb++)
        mask[stripe][mb] = ((mb + stripe) / period) % 2;
  endfunction

  function automatic void mask_random(int stripes, int percent, int unsigned seed);
    noise_seed(seed);
    for (int stripe = 0; stripe < stripes; stripe++)
      for (int mb = 0; mb < 80; mb++)
        mask[stripe][mb] = noise_range(0, 99) < percent;
  endfunction

  // A central region of about half the width, wobbling by stripe.
  function automatic void mask_center(int stripes, int unsigned seed);
    int first;
    noise_seed(seed);
    for (int stripe = 0; stripe < stripes; stripe++) begin
      first = 20 + noise_range(-4, 4);
      for (int mb = 0; mb < 80; mb++)
        mask[stripe][mb] = mb >= first && mb < first + 40;
    end
  endfunction

  // One run of masked MBs per stripe, from an MB in 20 to 27 to one in 51 to 58
  function automatic void mask_band(int stripes, int unsigned seed);
    int first;
    int last;
    noise_seed(seed);
    for (int stripe = 0; stripe < stripes; stripe++) begin
      first = noise_range(20, 27);
      last = noise_range(51, 58);
      for (int mb = 0; mb < 80; mb++)
        mask[stripe][mb] = mb >= first && mb <= last;
    end
  endfunction

  // MBs 0 to count-1 masked
  function automatic void mask_leading(int stripes, int count);
    for (int stripe = 0; stripe < stripes; stripe++)
      for (int mb = 0; mb < 80; mb++)
        mask[stripe][mb] = mb < count;
  endfunction

  // Masked MBs on the frame's border only.
  function automatic void mask_frame_edges(int stripes);
    for (int stripe = 0; stripe < stripes; stripe++)
      for (int mb = 0; mb < 80; mb++)
        mask[stripe][mb] = stripe == 0 || stripe == stripes - 1 || mb == 0 || mb == 79;
  endfunction

  // Runs of two to five adjacent masked MBs, separated by transform MBs.
  function automatic void mask_adjacent(int stripes);
    for (int stripe = 0; stripe < stripes; stripe++)
      for (int mb = 0; mb < 80; mb++)
        mask[stripe][mb] = (mb % 8) < 2 + (stripe + mb / 8) % 4;
  endfunction

  // MB 79 and the next stripe's MB 0 on opposite paths, alternating in both orders.
  function automatic void mask_stripe_ends(int stripes, int unsigned seed);
    mask_random(stripes, 50, seed);
    for (int stripe = 0; stripe < stripes; stripe++) begin
      mask[stripe][79] = stripe % 2 == 0;
      mask[stripe][0] = stripe % 2 == 0;
    end
  endfunction

  // PORT WORDS
  function automatic int unsigned mask_word_of(int stripe, int index, int unsigned unused_bits);
    int unsigned word = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      if (32 * index + bit_index < 80)
        word[bit_index] = mask[stripe][32 * index + bit_index];
      else
        word[bit_index] = unused_bits[bit_index];
    return word;
  endfunction

  function automatic logic [15:0] pixel_word(int line, int column);
    byte unsigned chroma = column % 2 == 0 ? pic_cb[line][column / 2] : pic_cr[line][column / 2];
    return {chroma, pic_y[line][column]};
  endfunction

  // PICTURES THAT THE ACTIVITY MEASURE MISSES
  // Each line flat at its own random luma and chroma, so every step along a line is 0
  function automatic void fill_flat_lines(int stripes, int amplitude, int unsigned seed);
    int luma;
    int chroma;
    noise_seed(seed);
    for (int line = 0; line < 8 * stripes; line++) begin
      luma = 128 + noise_range(-amplitude, amplitude);
      chroma = 128 + noise_range(-amplitude / 2, amplitude / 2);
      for (int column = 0; column < WIDTH; column++)
        put_pixel(line, column, luma, chroma, chroma);
    end
  endfunction

endpackage
