// Estimate against the coded bits for detail that changes only from line to line.
module rate_probe_lines;

  import venc_model_pkg::*;
  import venc_cases_pkg::*;

  initial begin
    int unsigned words[$];
    bit eofs[$];
    word_origin_t origins[$];
    entry_origin_t entries[$];
    fill_flat_lines(2, 128, 51);
    mask_fill(2, 1'b0);
    frame_stripes = 2;
    force_near = 1'b1;
    force_scale = 1'b1;
    for (int level = 0; level < 4; level++) begin
      near_base = level;
      scale_base = 32 + 16 * level;
      header_near.delete();
      header_scale.delete();
      header_level.delete();
      encode_frame(words, eofs, origins, entries);
      for (int stripe = 0; stripe < 2; stripe++) begin
        int sums[10][2];
        bit stripe_mask[80];
        longint estimate;
        longint actual;
        estimate = 0;
        actual = 0;
        rate_measure(stripe, sums);
        rate_stripe_mask(stripe, stripe_mask);
        for (int group = 0; group < 10; group++)
          estimate += rate_estimate(sums, stripe_mask, group, level);
        for (int mb = 0; mb < 80; mb++)
          actual += mb_bits[stripe][mb];
        $display("line noise stripe %0d level %0d: estimate %0d, actual %0d bits, real over estimate %0d",
                 stripe, level, estimate, actual, actual - estimate);
      end
    end
    $finish;
  end

endmodule
