  // HUFFMAN TABLES
  // Code counts per length and symbols of ITU-T T.81 Annex K.3, Tables K.3 to K.6
  localparam int HUFFMAN_DC_LUMA_BITS [16] = '{0, 1, 5, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0};
  localparam int HUFFMAN_DC_CHROMA_BITS [16] = '{0, 3, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0};
  localparam int HUFFMAN_AC_LUMA_BITS [16] = '{0, 2, 1, 3, 3, 2, 4, 3, 5, 5, 4, 4, 0, 0, 1, 125};
  localparam int HUFFMAN_AC_CHROMA_BITS [16] = '{0, 2, 1, 2, 4, 4, 3, 4, 7, 5, 4, 4, 0, 1, 2, 119};

  localparam int HUFFMAN_AC_LUMA_VALUES [162] = '{
    'h01, 'h02, 'h03, 'h00, 'h04, 'h11, 'h05, 'h12, 'h21, 'h31, 'h41, 'h06, 'h13, 'h51, 'h61, 'h07,
    'h22, 'h71, 'h14, 'h32, 'h81, 'h91, 'ha1, 'h08, 'h23, 'h42, 'hb1, 'hc1, 'h15, 'h52, 'hd1, 'hf0,
    'h24, 'h33, 'h62, 'h72, 'h82, 'h09, 'h0a, 'h16, 'h17, 'h18, 'h19, 'h1a, 'h25, 'h26, 'h27, 'h28,
    'h29, 'h2a, 'h34, 'h35, 'h36, 'h37, 'h38, 'h39, 'h3a, 'h43, 'h44, 'h45, 'h46, 'h47, 'h48, 'h49,
    'h4a, 'h53, 'h54, 'h55, 'h56, 'h57, 'h58, 'h59, 'h5a, 'h63, 'h64, 'h65, 'h66, 'h67, 'h68, 'h69,
    'h6a, 'h73, 'h74, 'h75, 'h76, 'h77, 'h78, 'h79, 'h7a, 'h83, 'h84, 'h85, 'h86, 'h87, 'h88, 'h89,
    'h8a, 'h92, 'h93, 'h94, 'h95, 'h96, 'h97, 'h98, 'h99, 'h9a, 'ha2, 'ha3, 'ha4, 'ha5, 'ha6, 'ha7,
    'ha8, 'ha9, 'haa, 'hb2, 'hb3, 'hb4, 'hb5, 'hb6, 'hb7, 'hb8, 'hb9, 'hba, 'hc2, 'hc3, 'hc4, 'hc5,
    'hc6, 'hc7, 'hc8, 'hc9, 'hca, 'hd2, 'hd3, 'hd4, 'hd5, 'hd6, 'hd7, 'hd8, 'hd9, 'hda, 'he1, 'he2,
    'he3, 'he4, 'he5, 'he6, 'he7, 'he8, 'he9, 'hea, 'hf1, 'hf2, 'hf3, 'hf4, 'hf5, 'hf6, 'hf7, 'hf8,
    'hf9, 'hfa
  };

  localparam int HUFFMAN_AC_CHROMA_VALUES [162] = '{
    'h00, 'h01, 'h02, 'h03, 'h11, 'h04, 'h05, 'h21, 'h31, 'h06, 'h12, 'h41, 'h51, 'h07, 'h61, 'h71,
    'h13, 'h22, 'h32, 'h81, 'h08, 'h14, 'h42, 'h91, 'ha1, 'hb1, 'hc1, 'h09, 'h23, 'h33, 'h52, 'hf0,
    'h15, 'h62, 'h72, 'hd1, 'h0a, 'h16, 'h24, 'h34, 'he1, 'h25, 'hf1, 'h17, 'h18, 'h19, 'h1a, 'h26,
    'h27, 'h28, 'h29, 'h2a, 'h35, 'h36, 'h37, 'h38, 'h39, 'h3a, 'h43, 'h44, 'h45, 'h46, 'h47, 'h48,
    'h49, 'h4a, 'h53, 'h54, 'h55, 'h56, 'h57, 'h58, 'h59, 'h5a, 'h63, 'h64, 'h65, 'h66, 'h67, 'h68,
    'h69, 'h6a, 'h73, 'h74, 'h75, 'h76, 'h77, 'h78, 'h79, 'h7a, 'h82, 'h83, 'h84, 'h85, 'h86, 'h87,
    'h88, 'h89, 'h8a, 'h92, 'h93, 'h94, 'h95, 'h96, 'h97, 'h98, 'h99, 'h9a, 'ha2, 'ha3, 'ha4, 'ha5,
    'ha6, 'ha7, 'ha8, 'ha9, 'haa, 'hb2, 'hb3, 'hb4, 'hb5, 'hb6, 'hb7, 'hb8, 'hb9, 'hba, 'hc2, 'hc3,
    'hc4, 'hc5, 'hc6, 'hc7, 'hc8, 'hc9, 'hca, 'hd2, 'hd3, 'hd4, 'hd5, 'hd6, 'hd7, 'hd8, 'hd9, 'hda,
    'he2, 'he3, 'he4, 'he5, 'he6, 'he7, 'he8, 'he9, 'hea, 'hf2, 'hf3, 'hf4, 'hf5, 'hf6, 'hf7, 'hf8,
    'hf9, 'hfa
  };

  localparam int HUFFMAN_DC_LUMA = 0;
  localparam int HUFFMAN_DC_CHROMA = 1;
  localparam int HUFFMAN_AC_LUMA = 2;
  localparam int HUFFMAN_AC_CHROMA = 3;

  // HUFFMAN CODER
  function automatic int huffman_bits(int kind, int length);
    case (kind)
      HUFFMAN_DC_LUMA: return HUFFMAN_DC_LUMA_BITS[length - 1];
      HUFFMAN_DC_CHROMA: return HUFFMAN_DC_CHROMA_BITS[length - 1];
      HUFFMAN_AC_LUMA: return HUFFMAN_AC_LUMA_BITS[length - 1];
      default: return HUFFMAN_AC_CHROMA_BITS[length - 1];
    endcase
  endfunction

  function automatic int huffman_value(int kind, int position);
    case (kind)
      HUFFMAN_DC_LUMA: return position;
      HUFFMAN_DC_CHROMA: return position;
      HUFFMAN_AC_LUMA: return HUFFMAN_AC_LUMA_VALUES[position];
      default: return HUFFMAN_AC_CHROMA_VALUES[position];
    endcase
  endfunction

  // Code assignment of T.81 Annex C.2
  function automatic code_t huffman_code(int kind, int symbol);
    code_t result;
    int code;
    int position;
    code = 0;
    position = 0;
    result.bits = 0;
    result.length = 0;
    for (int length = 1; length <= 16; length++) begin
      for (int i = 0; i < huffman_bits(kind, length); i++) begin
        if (huffman_value(kind, position) == symbol) begin
          result.bits = longint'(code);
          result.length = length;
          return result;
        end
        code++;
        position++;
      end
      code = code << 1;
    end
    $fatal(1, "huffman_code: symbol %0h not in table %0d", symbol, kind);
    return result;
  endfunction

  function automatic int huffman_size(int value);
    int magnitude;
    int size;
    magnitude = (value < 0) ? -value : value;
    size = 0;
    while (magnitude != 0) begin
      magnitude = magnitude >> 1;
      size++;
    end
    return size;
  endfunction

  function automatic int huffman_clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // Codes joined in sending order
  function automatic void huffman_append(ref code_t entry, input code_t code);
    entry.bits = (entry.bits << code.length) | code.bits;
    entry.length += code.length;
  endfunction

  function automatic code_t huffman_magnitude(int value, int size);
    code_t result;
    longint unsigned mask;
    mask = (64'd1 << size) - 1;
    result.bits = (value < 0) ? (longint'(value - 1) & mask) : (longint'(value) & mask);
    result.length = size;
    return result;
  endfunction

  // One entry per coded coefficient, levels in zigzag order
  function automatic void huffman_block(int block, int level[64], ref int dc_pred[3], ref code_queue_t codes);
    bit chroma;
    int component;
    int dc;
    int value;
    int size;
    int run;
    code_t entry;

    chroma = (block >= 2);
    component = (block < 2) ? 0 : block - 1;

    // DC difference
    dc = huffman_clamp(level[0], -1024, 1023);
    value = dc - dc_pred[component];
    dc_pred[component] = dc;
    size = huffman_size(value);
    entry.bits = 0;
    entry.length = 0;
    huffman_append(entry, huffman_code(chroma ? HUFFMAN_DC_CHROMA : HUFFMAN_DC_LUMA, size));
    huffman_append(entry, huffman_magnitude(value, size));
    codes.push_back(entry);

    // AC run and size
    run = 0;
    for (int k = 1; k < 64; k++) begin
      value = huffman_clamp(level[k], -1023, 1023);
      if (value == 0) begin
        if (k == 63) begin
          codes.push_back(huffman_code(chroma ? HUFFMAN_AC_CHROMA : HUFFMAN_AC_LUMA, 'h00));
        end
        run++;
      end else begin
        size = huffman_size(value);
        entry.bits = 0;
        entry.length = 0;
        while (run >= 16) begin
          huffman_append(entry, huffman_code(chroma ? HUFFMAN_AC_CHROMA : HUFFMAN_AC_LUMA, 'hf0));
          run -= 16;
        end
        huffman_append(entry, huffman_code(chroma ? HUFFMAN_AC_CHROMA : HUFFMAN_AC_LUMA, 16 * run + size));
        huffman_append(entry, huffman_magnitude(value, size));
        codes.push_back(entry);
        run = 0;
      end
    end
  endfunction
