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
    int rate_target;
    int scale_step;
  } settings_t;

  function automatic settings_t default_settings();
    return '{90, 0, 32, 1'b0, 1'b0, 55555, 14912, 16};
  endfunction

  function automatic void apply_settings(settings_t settings);
    frame_stripes = settings.frame_stripes;
    near_base = settings.near_base;
    scale_base = settings.scale_base;
    force_near = settings.force_near;
    force_scale = settings.force_scale;
    rate_drain = settings.rate_drain;
    rate_target = settings.rate_target;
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
    int unsigned rate_bases[int];
    int header_near[int];       // settings taken from the stream, by stripe
    int header_scale[int];
    int header_level[int];
    int rule_level[int];        // level and factor of the rule at each header checked
    int rule_factor[int];
    int activity[90][10][2];    // activity sums of each stripe
    bit stripe_masks[90][80];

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
      rate_bases = rate_base_at_stripe;
      for (int stripe = 0; stripe < settings.frame_stripes; stripe++) begin
        rate_measure(stripe, activity[stripe]);
        rate_stripe_mask(stripe, stripe_masks[stripe]);
      end
      encode();
    endfunction

    // The stream of the frame with the settings of the stripe headers seen so
    // far, and the rule with an empty RBUF for the stripes not yet seen.
    function automatic void encode();
      words.delete();
      eofs.delete();
      origins.delete();
      entries.delete();
      stripe_near.delete();
      stripe_scale.delete();
      stripe_words.delete();
      apply_settings(settings);
      rate_base_at_stripe = rate_bases;
      venc_model_pkg::header_near = header_near;
      venc_model_pkg::header_scale = header_scale;
      venc_model_pkg::header_level = header_level;
      encode_frame(words, eofs, origins, entries);
      rate_base_at_stripe.delete();
      venc_model_pkg::header_near.delete();
      venc_model_pkg::header_scale.delete();
      venc_model_pkg::header_level.delete();
      foreach (words[i]) begin
        if (origins[i].mb == -1 && (i == 0 || origins[i - 1].mb != -1)) begin
          stripe_near.push_back(words[i][15:14]);
          stripe_scale.push_back(words[i][7:0]);
          stripe_words.push_back(0);
        end
        stripe_words[stripe_words.size() - 1]++;
      end
    endfunction

    // The frame's own picture and mask back into the model's frame store.
    function automatic void load_picture();
      foreach (pixels[i]) begin
        int line = i / WIDTH;
        int column = i % WIDTH;
        pic_y[line][column] = pixels[i][7:0];
        if (column % 2 == 0)
          pic_cb[line][column / 2] = pixels[i][15:8];
        else
          pic_cr[line][column / 2] = pixels[i][15:8];
      end
      for (int stripe = 0; stripe < settings.frame_stripes; stripe++)
        mask[stripe] = stripe_masks[stripe];
    endfunction

    // A stripe header seen on the stream: the rest of the frame is coded again
    // with its settings. Returns 1 where the settings differ from the plan.
    function automatic bit follow_header(int stripe, int near, int scale, int level_words);
      bit changed = near != stripe_near[stripe] || scale != stripe_scale[stripe];
      header_near[stripe] = near;
      header_scale[stripe] = scale;
      header_level[stripe] = level_words;
      if (changed) begin
        load_picture();
        encode();
      end
      return changed;
    endfunction

    // The feedback that the decisions of the stripes before a stripe left,
    // from the levels in their headers. The factor is -1 where a header is
    // missing.
    function automatic rate_feedback_t feedback_before(int stripe);
      rate_feedback_t state = '{RATE_FACTOR_START, 0, 0};
      int level;
      apply_settings(settings);
      for (int earlier = 0; earlier < stripe; earlier++) begin
        if (!header_level.exists(earlier)) begin
          state.factor = -1;
          return state;
        end
        level = rate_decide(activity[earlier], stripe_masks[earlier], header_level[earlier], rate_target, rate_drain, rate_factor(state, earlier == 0));
        state = rate_feedback(state, earlier == 0, activity[earlier], stripe_masks[earlier], header_level[earlier], level, rate_drain);
      end
      return state;
    endfunction

    // The settings that the rule gives a stripe, with the registers of that
    // stripe and the factor from the headers before it.
    function automatic void rule_tag(int stripe, int level_words, output int level, output int near, output int scale, output int factor);
      rate_feedback_t state = feedback_before(stripe);
      factor = rate_factor(state, stripe == 0);
      apply_settings(settings);
      for (int earlier = 0; earlier <= stripe; earlier++)
        if (rate_bases.exists(earlier)) begin
          near_base = rate_bases[earlier] & 3;
          scale_base = (rate_bases[earlier] >> 8) & 255;
          force_near = rate_bases[earlier][16];
          force_scale = rate_bases[earlier][17];
        end
      level = rate_decide(activity[stripe], stripe_masks[stripe], level_words, rate_target, rate_drain, factor < 0 ? RATE_FACTOR_UNIT : factor);
      rate_settings(level, near, scale);
      rule_level[stripe] = level;
      rule_factor[stripe] = factor;
    endfunction

    // Level in words, rule level and factor of each stripe whose header was checked
    function automatic string decisions();
      string text = "";
      foreach (rule_level[stripe])
        text = {text, $sformatf(" %0d:%0d:%0d", header_level[stripe], rule_level[stripe], rule_factor[stripe])};
      return text;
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
