// STREAM WORDS
typedef struct {
  int stripe;
  int mb;                      // -1 in the header, 80 in the padding
} word_origin_t;

typedef struct {
  int first_bit;               // within the frame
  int stripe;
  int mb;
  int block;                   // -1 in a predictive MB
  int entry;                   // sample of a predictive MB, or entry of a transform block
} entry_origin_t;

int unsigned stream_word;
int stream_fill;
int stripe_bits;
int current_stripe;
int current_mb;
int unsigned frame_words[$];
int mb_bits[90][80];           // bits of each MB as coded, for the rate estimate's error
word_origin_t frame_origins[$];
entry_origin_t frame_entries[$];

// RATE_BASE written during a frame, by the stripe at which it takes effect
int unsigned rate_base_at_stripe[int];

function automatic void stream_put(longint unsigned bits, int length);
  if (length < 1 || length > 64)
    $error("model: code of length %0d in stripe %0d MB %0d", length, current_stripe, current_mb);
  for (int i = length - 1; i >= 0; i--) begin
    if (stream_fill == 0)
      frame_origins.push_back('{current_stripe, current_mb});
    stream_word = {stream_word[30:0], bits[i]};
    stream_fill++;
    if (stream_fill == 32) begin
      frame_words.push_back(stream_word);
      stream_word = 0;
      stream_fill = 0;
    end
  end
  stripe_bits += length;
endfunction

function automatic void stream_put_codes(ref code_queue_t codes, input int block);
  foreach (codes[i]) begin
    frame_entries.push_back('{32 * frame_words.size() + stream_fill, current_stripe, current_mb, block, i});
    stream_put(codes[i].bits, codes[i].length);
  end
  codes.delete();
endfunction

// STRIPE HEADER
function automatic int unsigned mask_word(int stripe, int index);
  int unsigned word = 0;
  for (int bit_index = 0; bit_index < 32; bit_index++)
    if (32 * index + bit_index < 80)
      word[bit_index] = mask[stripe][32 * index + bit_index];
  return word;
endfunction

function automatic int unsigned header_word(int stripe, int near, int scale);
  int unsigned word;
  word[31:24] = 8'hA5;
  word[23:17] = 7'(stripe);
  word[16] = (stripe == frame_stripes - 1);
  word[15:14] = 2'(near);
  word[13:8] = 6'd0;
  word[7:0] = 8'(scale);
  return word;
endfunction

// FRAME
function automatic void encode_frame(ref int unsigned words[$], ref bit eofs[$], ref word_origin_t origins[$], ref entry_origin_t entries[$]);
  code_queue_t codes;
  int dc_pred[3];
  int level[64];
  int near;
  int scale;
  int level_words;

  frame_words.delete();
  frame_origins.delete();
  frame_entries.delete();
  stream_word = 0;
  stream_fill = 0;

  for (int stripe = 0; stripe < frame_stripes; stripe++) begin
    if (rate_base_at_stripe.exists(stripe)) begin
      near_base = rate_base_at_stripe[stripe] & 3;
      scale_base = (rate_base_at_stripe[stripe] >> 8) & 255;
      force_near = rate_base_at_stripe[stripe][16];
      force_scale = rate_base_at_stripe[stripe][17];
    end
    rate_tag(stripe, near, scale, level_words);
    current_stripe = stripe;
    stripe_bits = 0;

    current_mb = -1;
    stream_put(header_word(stripe, near, scale), 32);
    stream_put(mask_word(stripe, 0), 32);
    stream_put(mask_word(stripe, 1), 32);
    stream_put({6'd0, 10'(level_words), 16'(mask_word(stripe, 2))}, 32);

    predict_stripe_start(stripe, near);
    dc_pred = '{0, 0, 0};
    for (int mb = 0; mb < 80; mb++) begin
      current_mb = mb;
      mb_bits[stripe][mb] = stripe_bits;
      codes.delete();
      if (mask[stripe][mb]) begin
        predict_mb(stripe, mb, near, codes);
        stream_put_codes(codes, -1);
      end
      else begin
        for (int block = 0; block < 4; block++) begin
          transform_block(stripe, mb, block, scale, level);
          huffman_block(block, level, dc_pred, codes);
          stream_put_codes(codes, block);
        end
      end
      mb_bits[stripe][mb] = stripe_bits - mb_bits[stripe][mb];
    end

    current_mb = 80;
    while (stripe_bits % 64 != 0)
      stream_put(0, 1);
  end

  foreach (frame_words[i]) begin
    words.push_back(frame_words[i]);
    eofs.push_back(i == frame_words.size() - 1);
    origins.push_back(frame_origins[i]);
  end
  foreach (frame_entries[i])
    entries.push_back(frame_entries[i]);
endfunction
