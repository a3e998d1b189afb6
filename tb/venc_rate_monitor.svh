  // RATE MONITOR
  // Every stripe header gives the settings that the rest of the stripe is coded
  // with, and the RBUF level that the controller decided from. The expected
  // stream follows the header, and the header must follow the model's rule,
  // with the factor from the levels of the frame's headers before it.
  int rate_headers = 0;
  int rate_recoded = 0;
  int rate_levels[5];
  int rate_highest = 0;
  int rate_factor_highest = 0;

  function automatic bit rate_header_word(expected_t item, int number);
    venc_frame frame = frames[item.frame];
    return item.mb == -1 && item.index >= number && frame.origins[item.index - number].mb == -1
        && (item.index == number || frame.origins[item.index - number - 1].mb != -1);
  endfunction

  // The rest of a frame's expected words after its plan has changed
  function automatic void rate_replan(ref expected_t item);
    venc_frame frame = frames[item.frame];
    while (expected.size() != 0 && expected[0].frame == item.frame)
      void'(expected.pop_front());
    for (int i = frame.words.size() - 1; i > item.index; i--)
      expected.push_front('{frame.words[i], frame.eofs[i], frame.number, i, frame.origins[i].stripe, frame.origins[i].mb});
    item = '{frame.words[item.index], frame.eofs[item.index], frame.number, item.index, frame.origins[item.index].stripe, frame.origins[item.index].mb};
  endfunction

  function automatic void rate_follow(ref expected_t item);
    venc_frame frame = frames[item.frame];
    int level;
    int near;
    int scale;
    int factor;

    // Header word 0: the settings of the stripe
    if (rate_header_word(item, 0)) begin
      if (frame.follow_header(item.stripe, int'(out_data[15:14]), int'(out_data[7:0]), 0)) begin
        rate_recoded++;
        rate_replan(item);
      end
    end

    // Header word 3: the level of the decision, which the model cannot know
    if (rate_header_word(item, 3)) begin
      int level_words = int'(out_data[25:16]);
      frame.header_level[item.stripe] = level_words;
      frame.words[item.index][25:16] = 10'(level_words);
      item.word[25:16] = 10'(level_words);
      rate_headers++;
      if (level_words > 504)
        fail($sformatf("frame %0d stripe %0d: RBUF level %0d words in the header, above the highest possible 504", item.frame, item.stripe, level_words));
      frame.rule_tag(item.stripe, level_words, level, near, scale, factor);
      if (factor < 0)
        fail($sformatf("frame %0d stripe %0d: a header of an earlier stripe of the frame was not seen, so the factor is unknown", item.frame, item.stripe));
      if (near != frame.header_near[item.stripe] || scale != frame.header_scale[item.stripe])
        fail($sformatf("frame %0d stripe %0d: header NEAR %0d scale %0d at RBUF level %0d, the rule gives level %0d, NEAR %0d, scale %0d with q %0d",
                       item.frame, item.stripe, frame.header_near[item.stripe], frame.header_scale[item.stripe], level_words, level, near, scale, factor));
      rate_levels[level]++;
      if (level_words > rate_highest)
        rate_highest = level_words;
      if (factor > rate_factor_highest)
        rate_factor_highest = factor;
    end
  endfunction

  function automatic string rate_summary();
    return $sformatf("%0d stripe headers follow the rate rule, levels 0 to 4: %0d %0d %0d %0d %0d, highest RBUF level %0d words, highest q %0d, %0d frames coded again from a header",
                     rate_headers, rate_levels[0], rate_levels[1], rate_levels[2], rate_levels[3], rate_levels[4], rate_highest, rate_factor_highest, rate_recoded);
  endfunction

  // DECISION CYCLES
  // RBUF can take a write or give a read in the cycle in which the line store
  // takes a stripe's tag, so the level in that cycle is not the header's. The
  // ports do not show that cycle, and the sign-off bench may not reach inside
  // the design. The module decision_probe counts these decisions instead, in
  // the runs that add it as a second top (make link-onset). Without it the
  // counts are not judged.
  bit decision_probe_on = 1'b0;
  int decision_writes = 0;
  int decision_reads = 0;

  // With required set, a case must have at least one such decision.
  function automatic void decision_moves(string name, int writes_before, int reads_before, bit required);
    int writes = decision_writes - writes_before;
    int reads = decision_reads - reads_before;
    if (!decision_probe_on) begin
      case_results.push_back($sformatf("%s: not counted, the run has no decision probe", name));
      return;
    end
    if (required && writes + reads == 0)
      fail($sformatf("%s: no decision with an RBUF write or read in its decision cycle", name));
    case_results.push_back($sformatf("%s: %0d decisions with an RBUF write and %0d with a read in the decision cycle",
                                     name, writes, reads));
  endfunction
