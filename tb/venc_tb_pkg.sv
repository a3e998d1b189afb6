// Frames as the testbench sends them and expects them back.
package venc_tb_pkg;

  import venc_model_pkg::*;
  import venc_cases_pkg::*;

  // SETTINGS
  typedef struct {
    int frame_stripes;
    int near_base;
    int scale_base;
    bit force_near;
    bit force_scale;
    int rate_drain;
    int rate_level;
    int scale_step;
  } settings_t;

  function automatic settings_t default_settings();
    return '{90, 0, 32, 1'b0, 1'b0, 55555, 16384, 16};
  endfunction

  function automatic void apply_settings(settings_t settings);
    frame_stripes = settings.frame_stripes;
    near_base = settings.near_base;
    scale_base = settings.scale_base;
    force_near = settings.force_near;
    force_scale = settings.force_scale;
    rate_drain = settings.rate_drain;
    rate_level = settings.rate_level;
    scale_step = settings.scale_step;
  endfunction

  function automatic int unsigned rate_base_word(settings_t settings);
    int unsigned word = 0;
    word[1:0] = 2'(settings.near_base);
    word[15:8] = 8'(settings.scale_base);
    word[16] = settings.force_near;
    word[17] = settings.force_scale;
    return word;
  endfunction

  // FRAME
  class venc_frame;
    int number;
    string name;
    settings_t settings;
    logic [15:0] pixels[$];
    int unsigned mask_words[$];
    int unsigned words[$];
    bit eofs[$];
    word_origin_t origins[$];
    entry_origin_t entries[$];
    int stripe_near[$];
    int stripe_scale[$];
    int stripe_words[$];
    int sof_pixel = 0;          // pixel that carries pix_sof, -1 for none
    int extra_sof = -1;         // a second pixel that carries pix_sof

    // The picture and mask must already be in the model's frame store.
    function new(int number, string name, settings_t settings, int unsigned unused_mask_bits);
      this.number = number;
      this.name = name;
      this.settings = settings;
      for (int line = 0; line < 8 * settings.frame_stripes; line++)
        for (int column = 0; column < WIDTH; column++)
          pixels.push_back(pixel_word(line, column));
      for (int stripe = 0; stripe < settings.frame_stripes; stripe++)
        for (int index = 0; index < 3; index++)
          mask_words.push_back(mask_word_of(stripe, index, unused_mask_bits));
      apply_settings(settings);
      encode_frame(words, eofs, origins, entries);
      foreach (words[i]) begin
        if (origins[i].mb == -1 && (i == 0 || origins[i - 1].mb != -1)) begin
          stripe_near.push_back(words[i][15:14]);
          stripe_scale.push_back(words[i][7:0]);
          stripe_words.push_back(0);
        end
        stripe_words[stripe_words.size() - 1]++;
      end
    endfunction

    // The code that holds a bit of the frame, found by bisection.
    function automatic string code_at(int bit_index);
      int low = 0;
      int high = entries.size() - 1;
      if (entries.size() == 0 || bit_index < entries[0].first_bit)
        return "header";
      while (low < high) begin
        int middle = (low + high + 1) / 2;
        if (entries[middle].first_bit <= bit_index)
          low = middle;
        else
          high = middle - 1;
      end
      if (entries[low].block < 0)
        return $sformatf("stripe %0d MB %0d sample %0d, code from bit %0d", entries[low].stripe, entries[low].mb, entries[low].entry, entries[low].first_bit);
      return $sformatf("stripe %0d MB %0d block %0d entry %0d, code from bit %0d", entries[low].stripe, entries[low].mb, entries[low].block, entries[low].entry, entries[low].first_bit);
    endfunction

    function automatic string tags();
      string text = "";
      foreach (stripe_near[i])
        text = {text, $sformatf(" %0d/%0d", stripe_near[i], stripe_scale[i])};
      return text;
    endfunction

  endclass

endpackage
