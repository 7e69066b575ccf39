  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(negedge pclk);
  endtask

  task automatic wait_idle(input int limit);
    int waited = 0;
    while (!bench_idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic not finished after %0d cycles", limit));
        report_open();
        return;
      end
    end
  endtask

  task automatic wait_sub_requests(input int count, input int limit);
    int waited = 0;
    while (sent_sub_requests < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d sub-requests seen, expected %0d", sent_sub_requests, count));
        report_open();
        return;
      end
    end
  endtask

  task automatic expect_credits(input string when);
    if (tu_credit_ready.size() != CREDITS)
      fail($sformatf("%s: the texture unit holds %0d credits, expected %0d", when, tu_credit_ready.size(), CREDITS));
  endtask

  task automatic core_reset_assert();
    @(negedge clk);
    #0.2;
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    #0.3;
    rst_n = 1'b1;
  endtask

  function automatic void default_traffic();
    issue_mode = ISSUE_OFF;
    issue_budget = 0;
    issue_gap = 0;
    issue_partition_mode = 0;
    issue_partition = 0;
    issue_offset_percent = 0;
    issue_mask_mode = 0;
    issue_format = -1;
    issue_beat_style = BEATS_FULL;
    issue_forbidden = 0;
    tu_ready_percent = 100;
    tu_latency_min = 4;
    tu_latency_max = 4;
    tu_credit_delay_min = 1;
    tu_credit_delay_max = 1;
    tu_policy = POLICY_OLDEST;
    tu_partial_percent = 0;
    tu_shuffle = 0;
    tu_hold = 0;
    tu_stop_before_last = 0;
    tu_junk_in_reset = 0;
    grant_mode = GRANT_ALL;
    grant_percent = 100;
    grant_withhold = 16'd0;
    grant_follow = 0;
  endfunction

  function automatic void mixed_traffic(input int budget);
    issue_mode = ISSUE_RANDOM;
    issue_budget = budget;
    issue_gap = 10;
    issue_partition_mode = 1;
    issue_offset_percent = 25;
    issue_mask_mode = 1;
    issue_beat_style = BEATS_MIXED;
    tu_partial_percent = 30;
    tu_shuffle = 1;
    tu_policy = POLICY_RANDOM;
    tu_latency_min = 1;
    tu_latency_max = 20;
    tu_credit_delay_min = 1;
    tu_credit_delay_max = 3;
  endfunction

  function automatic void push_template(input logic [127:0] word, input int pick, input int replay, input int style);
    template_word.push_back(word);
    template_pick.push_back(pick);
    template_replay.push_back(replay);
    template_style.push_back(style);
  endfunction

  function automatic logic [127:0] template(input int partition, input int texel_format, input logic [11:0] swizzle,
                                            input logic [31:0] mask, input bit offset);
    logic [127:0] word = {random_word(), random_word(), random_word(), random_word()};
    word[31:0] = mask;
    word[51:40] = swizzle;
    word[54:52] = 3'(texel_format);
    word[55] = offset;
    word[57:56] = 2'(partition);
    return word;
  endfunction

  // registers the performance counters must match, read once traffic has stopped
  task automatic check_counters();
    apb_expect(REG_GATHER_COUNT, 32'(counted_gathers));
    apb_read(REG_BEAT_COUNT);
    if (!apb_error && apb_data != 32'(counted_beats) && apb_data != 32'(counted_beats + counted_dead_beats))
      fail($sformatf("BEAT_COUNT reads %0d, expected %0d (or %0d with dropped beats)", apb_data, counted_beats,
                     counted_beats + counted_dead_beats));
  endtask

  task automatic end_checks(input bit counters);
    wait_idle(20000);
    cycles(60);
    expect_credits("end of run");
    apb_expect(REG_STATUS, 32'h2);
    apb_expect(REG_LIVE_TAGS_LO, 32'd0);
    apb_expect(REG_LIVE_TAGS_HI, 32'd0);
    if (counters)
      check_counters();
    apb_expect(REG_ERROR, 32'd0);
  endtask

  task automatic start_run();
    // The reset synchronizers clear on the falling edge of their reset, so the run opens
    // with an assertion edge ahead of the first clock edge, as at power-on. A reset held
    // low from time zero left them at their random starting value.
    rst_n = 1'b1;
    presetn = 1'b1;
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    cycles(40);
    @(negedge pclk);
    presetn = 1'b1;
    core_reset_release();
    cycles(40);
    expect_credits("after reset");
  endtask

  function automatic logic [11:0] swizzle_of(input int first, input int second, input int third, input int fourth);
    return {3'(fourth), 3'(third), 3'(second), 3'(first)};
  endfunction

  // directed gathers, whose beats the test lists itself
  function automatic int push_directed(input logic [127:0] word, input int pick);
    int gather = (next_gather + template_word.size()) % GATHERS;
    push_template(word, pick, -1, BEATS_SCRIPT);
    return gather;
  endfunction

  task automatic wait_issued(input int limit);
    int waited = 0;
    while (template_word.size() > 0 || issue_gather >= 0 || split_queue.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("instructions not sent after %0d cycles", limit));
        report_open();
        return;
      end
    end
  endtask

  // every active lane of a texel and row in one beat
  function automatic void script_full(input int gather, input int sub, input int texel, input int row, input logic last,
                                      input int gap);
    logic [7:0] active = g_mask[gather][8 * row +: 8];
    if (active != 0 || last)
      script_beat(gather, sub, texel, row, active, last, gap);
  endfunction

  // register file that grants only valid ports, as the test directs
  task automatic script_grants(input logic [15:0] grants, input int count);
    repeat (count) begin
      grant_drive = grants;
      @(negedge clk);
    end
  endtask

  function automatic bit ports_show(input int partition, input logic [3:0] valid, input int row);
    for (int bank = 0; bank < 4; bank++) begin
      int port = 4 * partition + bank;
      if (rf_wr_valid[port] != valid[bank])
        return 0;
      if (valid[bank] && rf_wr_row[2 * port +: 2] != 2'(row))
        return 0;
    end
    return 1;
  endfunction

  function automatic string port_state(input int partition);
    string text = "";
    for (int bank = 0; bank < 4; bank++) begin
      int port = 4 * partition + bank;
      text = {text, $sformatf(" port %0d.%0d valid %0d register %0d row %0d", partition, bank, rf_wr_valid[port],
                              rf_wr_reg[8 * port +: 8], rf_wr_row[2 * port +: 2])};
    end
    return text;
  endfunction

  task automatic wait_ports(input int partition, input logic [3:0] valid, input int row, input int limit);
    int waited = 0;
    while (!ports_show(partition, valid, row)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ports never show valid %04b with row %0d:%s", valid, row, port_state(partition)));
        return;
      end
    end
  endtask

  // grant every port of the partition until all of them show the row
  task automatic step_to_row(input int partition, input int row, input int limit);
    int waited = 0;
    while (!ports_show(partition, 4'hF, row)) begin
      script_grants(16'hF << (4 * partition), 1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ports never all show row %0d:%s", row, port_state(partition)));
        return;
      end
    end
    grant_drive = 16'd0;
  endtask

  task automatic wait_finished(input int gather, input int limit, input string name);
    int waited = 0;
    while (g_open[gather]) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: the drain of gather %0d does not finish in %0d cycles:%s", name, gather, limit,
                       port_state(int'(g_part[gather]))));
        return;
      end
    end
  endtask

  task automatic wait_complete(input int gather, input int limit);
    int waited = 0;
    while (!gather_complete(gather)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("gather %0d not returned after %0d cycles", gather, limit));
        return;
      end
    end
  endtask

  // no tag live and no slot busy
  task automatic expect_freed(input string name);
    cycles(20);
    pclk_cycles(4);
    apb_expect(REG_LIVE_TAGS_LO, 32'd0);
    apb_expect(REG_LIVE_TAGS_HI, 32'd0);
    apb_read(REG_STATUS);
    if (apb_data !== 32'h2)
      fail($sformatf("%s: STATUS reads 0x%08h, expected IDLE with no live tag and no busy slot", name, apb_data));
  endtask

  // sustained workload and one partition alone
  task automatic test_workload();
    longint window_start;
    int first_beat;
    int phase_beats;
    real ratio;
    announce("workload", "Gather4s spread over the partitions in turn, every grant high");
    issue_mode = ISSUE_RANDOM;
    issue_budget = 330;
    issue_partition_mode = 0;
    issue_offset_percent = 12;
    issue_beat_style = BEATS_FULL;
    tu_policy = POLICY_PARTITIONS;
    tu_latency_min = 8;
    tu_latency_max = 8;
    tu_credit_delay_min = 3;
    tu_credit_delay_max = 3;

    first_beat = sent_beats + 512;
    while (sent_beats < first_beat)
      @(negedge clk);
    window_start = cycle;
    while (sent_beats < first_beat + 4095)
      @(negedge clk);
    ratio = 4096.0 / real'(cycle - window_start + 1);
    $display("FIGURE beats_per_cycle %.4f", ratio);
    issue_budget = 0;
    wait_idle(20000);

    announce("workload", "full beats for partition 0 alone");
    issue_budget = 48;
    issue_partition_mode = 2;
    issue_partition = 0;
    issue_offset_percent = 0;
    tu_policy = POLICY_OLDEST;
    phase_beats = sent_beats;
    while (sent_beats < phase_beats + 128)
      @(negedge clk);
    window_start = cycle;
    while (sent_beats < phase_beats + 128 + 511)
      @(negedge clk);
    ratio = 512.0 / real'(cycle - window_start + 1);
    $display("FIGURE single_partition_beats_per_cycle %.4f", ratio);
    end_checks(1);
  endtask

  // each gather alone, its last beat held back until the rest has settled
  task automatic test_latency();
    longint worst = -1;
    announce("latency", "each gather alone, its last beat held back until the rest has settled");
    tu_latency_min = 1;
    tu_latency_max = 1;
    issue_mode = ISSUE_TEMPLATES;
    for (int number = 0; number < 16; number++) begin
      int gather = next_gather;
      logic [31:0] mask = number % 5 == 4 ? random_word() | 32'h1 : 32'hFFFFFFFF;
      int style = number % 2 == 1 ? BEATS_PARTIAL : BEATS_FULL;
      bit settled = 0;
      longint latency;
      tu_stop_before_last = 1;
      push_template(template(number % 4, number % 8, 12'(random_word()), mask, number % 4 == 3), 1'b1, -1, style);
      while (!settled) begin
        @(negedge clk);
        settled = g_subs[gather] == sub_requests(gather) && tu_credit_ready.size() == CREDITS && issue_gather < 0;
        foreach (tu_order[index])
          if (tu_plan_count[tu_order[index]] - tu_plan_head[tu_order[index]] > 1)
            settled = 0;
      end
      cycles(24);
      tu_stop_before_last = 0;
      wait_idle(2000);
      latency = g_first_valid[gather] - g_last_beat[gather];
      $display("gather %0d partition %0d offset %0d format %0d: last beat to first write %0d cycles", number,
               number % 4, number % 4 == 3, number % 8, latency);
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE return_to_write_cycles %0d", worst);
    end_checks(1);
  endtask

  // every format over the model's cases, every selector on every component
  task automatic test_formats();
    announce("formats", "every format over the model's cases, every selector on every component");
    for (int index = 0; index < FORMAT_CASES; index++) begin
      logic [71:0] entry = format_cases[index];
      if (entry[71:64] > 8'd7)
        break;
      if (unpack_lane(entry[66:64], entry[63:32]) !== entry[31:0])
        fail($sformatf("bench unpack of format %0d value 0x%08h gives 0x%08h, the model 0x%08h", entry[66:64],
                       entry[63:32], unpack_lane(entry[66:64], entry[63:32]), entry[31:0]));
    end
    for (int texel_format = 0; texel_format < 8; texel_format++)
      for (int shift = 0; shift < 8; shift++)
        push_template(template((texel_format + shift) % 4, texel_format,
                               swizzle_of(shift, (shift + 1) % 8, (shift + 2) % 8, (shift + 3) % 8),
                               32'hFFFFFFFF, shift == 7), 1'b1, -1, BEATS_CASES);
    issue_mode = ISSUE_TEMPLATES;
    tu_policy = POLICY_RANDOM;
    tu_latency_min = 2;
    tu_latency_max = 6;
    tu_credit_delay_max = 2;
    grant_mode = GRANT_RANDOM;
    grant_percent = 80;
    end_checks(1);
  endtask

  function automatic void announce(input string name, input string text);
    $display("case %s: %s", name, text);
  endfunction

  // a drain selected while beats for another slot of its partition arrive right behind its last beat
  task automatic drain_collision(input bit full);
    int filler;
    int filler_beats = 0;
    issue_mode = ISSUE_TEMPLATES;
    tu_latency_min = 0;
    tu_latency_max = 0;
    filler = push_directed(template(3, 2, swizzle_of(0, 1, 2, 3), 32'hFFFFFFFF, 1'b0), PICK_FREE);
    for (int gap = 0; gap < 4; gap++) begin
      int done;
      int next;
      done = push_directed(template(2, 4, swizzle_of(0, 1, 2, 3), 32'hFFFFFFFF, 1'b0), PICK_FREE);
      next = push_directed(template(2, full ? 0 : 3, 12'(random_word()), 32'hFFFFFFFF, 1'b0), PICK_FREE);
      wait_issued(400);

      // all but the last beat of one gather, and rows 0, 2 and 3 of the other
      for (int texel = 0; texel < 4; texel++)
        for (int row = 0; row < 4; row++) begin
          if (!(texel == 3 && row == 3))
            script_full(done, 0, texel, row, 1'b0, 0);
          if (row != 1 && !(texel == 0 && row == 0))
            script_full(next, 0, texel, row, 1'b0, 0);
        end

      // the last beat once the queue has drained, then row 1 of the other gather behind it
      script_full(done, 0, 3, 3, 1'b1, 16);
      for (int beat = 0; beat < gap; beat++) begin
        script_full(filler, 0, filler_beats / 4, filler_beats % 4, 1'b0, 0);
        filler_beats++;
      end
      if (full) begin
        for (int texel = 0; texel < 4; texel++)
          script_full(next, 0, (texel + gap) % 4, 1, 1'b0, 0);
      end else begin
        script_beat(next, 0, gap, 1, 8'h0F, 1'b0, 0);
        script_beat(next, 0, gap, 1, 8'hF0, 1'b0, 0);
        script_beat(next, 0, gap, 1, 8'h18, 1'b0, 0);
        for (int texel = 1; texel < 4; texel++)
          script_full(next, 0, (texel + gap) % 4, 1, 1'b0, 0);
      end
      script_full(next, 0, 0, 0, 1'b1, 16);
      wait_finished(done, 2000, full ? "CE2" : "R1");
      wait_finished(next, 2000, full ? "CE2" : "R1");
    end
    while (filler_beats < 16) begin
      script_full(filler, 0, filler_beats / 4, filler_beats % 4, 1'(filler_beats == 15), 0);
      filler_beats++;
    end
    wait_idle(4000);
  endtask

  // rows out of order, the last flag on the last beat sent, and gathers with no active lane
  task automatic out_of_order_returns();
    int order [4] = '{0, 3, 1, 2};
    int plain;
    int offset;
    int empty;
    int empty_offset;
    issue_mode = ISSUE_TEMPLATES;
    tu_latency_min = 0;
    tu_latency_max = 0;
    plain = push_directed(template(0, 1, 12'(random_word()), 32'hFFFFFFFF, 1'b0), PICK_FREE);
    offset = push_directed(template(1, 5, 12'(random_word()), 32'hFFFFFFFF, 1'b1), PICK_FREE);
    empty = push_directed(template(2, 0, 12'(random_word()), 32'd0, 1'b0), PICK_FREE);
    empty_offset = push_directed(template(3, 6, 12'(random_word()), 32'd0, 1'b1), PICK_FREE);
    wait_issued(400);
    foreach (order[index])
      for (int texel = 0; texel < 4; texel++)
        script_full(plain, 0, texel, order[index], 1'(order[index] == 2 && texel == 3), 0);
    foreach (order[index])
      for (int sub = 0; sub < 4; sub++)
        script_full(offset, sub, sub, order[index], 1'(order[index] == 2), 0);
    script_beat(empty, 0, random_below(4), random_below(4), 8'h00, 1'b1, 0);
    for (int sub = 0; sub < 4; sub++)
      script_beat(empty_offset, sub, sub, random_below(4), 8'h00, 1'b1, 0);
    wait_idle(4000);
    expect_freed("S3");
  endtask

  // two gathers to one register of one partition, each checked on its own writes
  task automatic same_register(input bit second_first);
    logic [127:0] word [2];
    int gather [2];
    int first_done;
    issue_mode = ISSUE_TEMPLATES;
    tu_latency_min = 0;
    tu_latency_max = 0;
    word[0] = template(3, 0, 12'(random_word()), 32'hFFFFFFFF, 1'b0);
    word[1] = template(3, 2, 12'(random_word()), 32'h0F0F0F0F, 1'b0);
    for (int index = 0; index < 2; index++) begin
      word[index][39:32] = 8'd40;
      gather[index] = push_directed(word[index], PICK_OVERLAP);
    end
    wait_issued(400);
    for (int row = 0; row < 4; row++)
      for (int texel = 0; texel < 4; texel++)
        for (int index = 0; index < 2; index++)
          if (!(row == 3 && texel == 3))
            script_full(gather[index], 0, texel, row, 1'b0, 0);
    script_full(gather[second_first], 0, 3, 3, 1'b1, 0);
    script_full(gather[!second_first], 0, 3, 3, 1'b1, 30);
    wait_idle(4000);
    first_done = -1;
    foreach (drain_order[3][position])
      if (first_done < 0 && (drain_order[3][position] == gather[0] || drain_order[3][position] == gather[1]))
        first_done = drain_order[3][position] == gather[0] ? 0 : 1;
    if (first_done < 0)
      fail("neither gather to register 40 was written");
    else
      $display("register 40 of partition 3: gather with lane mask %08h written first, then %08h; the order is free",
               g_mask[gather[first_done]], g_mask[gather[!first_done]]);
  endtask

  // the model's merge cases, then random partial and repeated beats
  task automatic test_merge();
    int gathers = 0;
    int beats = 0;
    $readmemh("tests/cases/merge.hex", replay_lines);
    for (int index = 0; index < REPLAY_GATHERS; index++)
      replay_gather[index] = -1;
    for (int line = 0; line < REPLAY_LINES; line++) begin
      logic [303:0] entry = replay_lines[line];
      if (entry[303:300] == 4'd15)
        break;
      case (entry[303:300])
        4'd1: begin
          push_template(entry[127:0], 1'b0, gathers, BEATS_FULL);
          gathers++;
        end
        4'd2, 4'd4: begin
          replay_beats.push_back(line);
          beats++;
        end
        4'd3: replay_written++;
        default: fail($sformatf("merge.hex line %0d has kind %0d", line, entry[303:300]));
      endcase
    end
    if (gathers == 0 || replay_written != 16 * gathers)
      fail($sformatf("merge.hex holds %0d gathers and %0d writes", gathers, replay_written));
    announce("model merge cases", $sformatf("%0d gathers of merge.hex against the model's %0d writes", gathers,
                                            replay_written));
    replay_pause = -1;
    replay_active = 1;
    tu_latency_min = 0;
    tu_latency_max = 0;
    issue_mode = ISSUE_TEMPLATES;
    wait_idle(20000);
    replay_active = 0;
    if (replay_matched != replay_written)
      fail($sformatf("%0d of the model's %0d writes seen", replay_matched, replay_written));

    announce("R1", "partial beats for another slot in the read stage and at the queue head as a drain is selected");
    drain_collision(1'b0);
    announce("CE2", "full beats for another slot at the queue head while a drain waits for its first read");
    drain_collision(1'b1);
    announce("S3", "rows 0, 3, 1, 2 with the last flag on row 2, and gathers with no active lane");
    out_of_order_returns();
    announce("S5", "two gathers to one register in flight together, the later one completing first");
    same_register(1'b1);
    announce("S5", "two gathers to one register in flight together, the earlier one completing first");
    same_register(1'b0);

    mixed_traffic(30);
    issue_beat_style = BEATS_PARTIAL;
    issue_offset_percent = 50;
    tu_shuffle = 0;
    wait_idle(20000);
    mixed_traffic(30);
    issue_beat_style = BEATS_PARTIAL;
    tu_policy = POLICY_OLDEST;
    end_checks(1);
  endtask

  // port 0 writes the last row of one slot and runs into the next while the others wait
  task automatic port_ahead_across_slots();
    int gather [2];
    grant_mode = GRANT_SCRIPT;
    grant_follow = 1;
    grant_drive = 16'd0;
    issue_mode = ISSUE_TEMPLATES;
    tu_latency_min = 0;
    tu_latency_max = 0;
    for (int index = 0; index < 2; index++)
      gather[index] = push_directed(template(1, random_below(8), 12'(random_word()), 32'hFFFFFFFF, 1'b0), PICK_FREE);
    wait_issued(400);

    // the merge stops at the first drain, so the two last beats go back to back
    for (int index = 0; index < 2; index++)
      for (int texel = 0; texel < 4; texel++)
        for (int row = 0; row < 4; row++)
          if (!(texel == 3 && row == 3))
            script_full(gather[index], 0, texel, row, 1'b0, 0);
    script_full(gather[0], 0, 3, 3, 1'b1, 16);
    script_full(gather[1], 0, 3, 3, 1'b1, 0);
    wait_complete(gather[0], 400);
    wait_complete(gather[1], 400);
    cycles(20);
    wait_ports(1, 4'hF, 0, 100);
    step_to_row(1, 3, 20);

    // port 0 takes its grant alone and becomes empty, then loads row 0 of the next slot
    script_grants(16'h0010, 1);
    if (!ports_show(1, 4'hE, 3))
      fail($sformatf("CE1: port 0 alone granted on row 3:%s", port_state(1)));
    grant_drive = 16'h0010;
    for (int waited = 0; !rf_wr_valid[4]; waited++) begin
      @(negedge clk);
      if (waited > 10) begin
        fail($sformatf("CE1: port 0 does not load the next slot's row 0 without a grant:%s", port_state(1)));
        break;
      end
    end
    if (!rf_wr_valid[4] || rf_wr_row[9:8] != 2'd0 || rf_wr_valid[7:5] != 3'b111 || rf_wr_row[15:10] != 6'h3F)
      fail($sformatf("CE1: expected port 0 on row 0 of the next slot and ports 1 to 3 on row 3:%s", port_state(1)));
    script_grants(16'h0010, 2);
    if (rf_wr_valid[7:4] != 4'b1110)
      fail($sformatf("CE1: port 0 should have written row 0 of the next slot and be empty:%s", port_state(1)));
    script_grants(16'h00F0, 1);
    grant_drive = 16'h00F0;
    wait_finished(gather[0], 100, "CE1");
    wait_finished(gather[1], 100, "CE1");
    expect_freed("CE1");
  endtask

  // port 0 granted twice in a row while the others wait, inside one slot
  task automatic port_ahead_in_slot();
    int gather;
    grant_mode = GRANT_SCRIPT;
    grant_follow = 1;
    grant_drive = 16'd0;
    issue_mode = ISSUE_TEMPLATES;
    tu_latency_min = 0;
    tu_latency_max = 0;
    gather = push_directed(template(2, random_below(8), 12'(random_word()), 32'hFFFFFFFF, 1'b0), PICK_FREE);
    wait_issued(400);
    for (int texel = 0; texel < 4; texel++)
      for (int row = 0; row < 4; row++)
        script_full(gather, 0, texel, row, 1'(texel == 3 && row == 3), 0);
    wait_complete(gather, 400);
    wait_ports(2, 4'hF, 0, 100);
    script_grants(16'h0100, 2);
    if (!ports_show(2, 4'hE, 0))
      fail($sformatf("port 0 granted twice: expected it empty and ports 1 to 3 on row 0:%s", port_state(2)));
    grant_drive = 16'h0F00;
    wait_finished(gather, 100, "port runs ahead");
    expect_freed("port runs ahead");
  endtask

  // every port has taken the last row and holds it without a grant, with the drain idle
  task automatic held_last_row();
    int gather;
    grant_mode = GRANT_SCRIPT;
    grant_follow = 1;
    grant_drive = 16'd0;
    issue_mode = ISSUE_TEMPLATES;
    tu_latency_min = 0;
    tu_latency_max = 0;
    gather = push_directed(template(3, random_below(8), 12'(random_word()), 32'hFFFFFFFF, 1'b0), PICK_FREE);
    wait_issued(400);
    for (int texel = 0; texel < 4; texel++)
      for (int row = 0; row < 4; row++)
        script_full(gather, 0, texel, row, 1'(texel == 3 && row == 3), 0);
    wait_complete(gather, 400);
    wait_ports(3, 4'hF, 0, 100);
    step_to_row(3, 3, 20);
    for (int waited = 0; waited < 40; waited++) begin
      @(negedge clk);
      if (!ports_show(3, 4'hF, 3)) begin
        fail($sformatf("CE3: ports holding row 3 without grants change:%s", port_state(3)));
        break;
      end
    end
    script_grants(16'hF000, 1);
    for (int waited = 0; waited < 40; waited++) begin
      if (rf_wr_valid[15:12] != 4'd0) begin
        fail($sformatf("CE3: the slot is written again after its last row:%s", port_state(3)));
        break;
      end
      @(negedge clk);
    end
    wait_finished(gather, 10, "CE3");
    expect_freed("CE3");
  endtask

  // grant patterns per port
  task automatic test_grants();
    announce("R2", "independent random grants per port");
    mixed_traffic(40);
    grant_mode = GRANT_RANDOM;
    grant_percent = 50;
    wait_idle(20000);

    announce("R2", "alternating grants on neighbouring ports");
    mixed_traffic(30);
    grant_pattern = '{16'h5555, 16'hAAAA};
    grant_mode = GRANT_PATTERN;
    wait_idle(20000);

    announce("R2", "ports 0, 1 and 3 granted, port 2 left behind");
    mixed_traffic(30);
    grant_pattern = '{16'hBBBB, 16'hBBBB, 16'hBBBB, 16'h4444};
    wait_idle(20000);

    // slots stay busy behind the withheld ports, so the block is not idle
    announce("R3", "grants withheld for 500 cycles on some ports while the others run");
    mixed_traffic(20);
    grant_mode = GRANT_ALL;
    grant_withhold = 16'h4454;
    cycles(500);
    apb_expect(REG_STATUS, 32'h0);
    grant_withhold = 16'd0;
    wait_idle(20000);

    // the register file grants only what it sees valid
    announce("S1", "random grants only to valid ports");
    mixed_traffic(40);
    grant_follow = 1;
    grant_mode = GRANT_RANDOM;
    grant_percent = 60;
    wait_idle(20000);

    mixed_traffic(30);
    grant_mode = GRANT_ALL;
    wait_idle(20000);

    announce("port runs ahead", "grants only to valid ports, port 0 granted twice while ports 1 to 3 wait, then the others");
    port_ahead_in_slot();
    announce("CE1", "port 0 writes row 3 alone and loads the next slot's row 0 without a grant");
    port_ahead_across_slots();
    announce("CE3", "every port holds row 3 without a grant for 40 cycles while the drain is idle");
    held_last_row();
    grant_mode = GRANT_ALL;
    grant_drive = 16'd0;
    grant_follow = 0;
    end_checks(1);
  endtask

  // core reset alone in traffic, texture unit with it and later
  task automatic test_core_reset();
    int stale;
    announce("R4", "core reset alone in traffic, with the texture unit reset with it");
    apb_write(REG_INSPECT_TAG, 32'h2D);
    mixed_traffic(80);
    tu_ready_percent = 80;
    grant_mode = GRANT_RANDOM;
    grant_percent = 70;
    cycles(700);
    if (bench_idle())
      fail("no traffic in flight when the core reset is asserted");
    tu_junk_in_reset = 1;
    core_reset_assert();
    pclk_cycles(5);
    apb_read(REG_STATUS);
    if (apb_data[0] !== 1'b1)
      fail($sformatf("STATUS reads 0x%08h in core reset", apb_data));
    announce("core reset APB", "reads of core-domain registers during a core reset end with apb_pslverr");
    apb_expect_in_core_reset(REG_BEAT_COUNT);
    apb_expect_in_core_reset(REG_LIVE_TAGS_HI);
    apb_expect(REG_CONTROL, 32'h3);
    announce("first cycle after core reset", "an instruction waits on issue_ and a GATHER_COUNT read starts as rst_n rises");
    issue_budget = 30;
    core_reset_release();
    tu_junk_in_reset = 0;
    fork
      begin
        apb_access(1'b0, REG_GATHER_COUNT, 32'd0);
        if (apb_error && apb_data != 0)
          fail($sformatf("GATHER_COUNT read ending in pslverr returns 0x%08h", apb_data));
      end
    join_none
    wait_idle(20000);
    apb_expect(REG_INSPECT_TAG, 32'h2D);
    check_counters();

    // the texture unit leaves reset after the block, holding tex_req_ready low until then
    for (int late = 1; late <= 12; late += 11) begin
      announce("S2", $sformatf("the texture unit leaves reset %0d cycles after the block", late));
      mixed_traffic(40);
      cycles(300);
      stale = -1;
      for (int tag = 0; tag < TAGS; tag++)
        if (tu_live[tag])
          stale = tag;
      core_reset_assert();
      tu_reset_extra = 1;
      cycles(20);
      issue_mode = ISSUE_OFF;
      core_reset_release();
      cycles(late);
      tu_reset_extra = 0;
      cycles(40);
      expect_credits($sformatf("texture unit %0d cycles late out of reset", late));

      // a return for a tag that was live before the reset is dropped
      if (stale < 0) begin
        fail("no tag live when the core reset is asserted");
      end else begin
        announce("stale return", $sformatf("a return for tag %0d, live before the core reset", stale));
        send_dead(stale, 8'hFF, 1'b1);
        cycles(40);
        expect_credits("after a return for a tag live before the reset");
        pclk_cycles(4);
        apb_expect(REG_ERROR, 32'h1);
        apb_expect(REG_ERROR_TAG, 32'(stale));
        apb_write(REG_ERROR, 32'h1);
      end
      mixed_traffic(20);
      wait_idle(20000);
    end

    // reset arriving during a core-domain read
    mixed_traffic(40);
    cycles(200);
    fork
      begin
        apb_access(1'b0, REG_BEAT_COUNT, 32'd0);
        if (apb_error && apb_data != 0)
          fail($sformatf("BEAT_COUNT read cut by reset returns 0x%08h", apb_data));
      end
    join_none
    pclk_cycles(1);
    core_reset_assert();
    pclk_cycles(6);
    issue_budget = 10;
    core_reset_release();
    wait_idle(20000);
    pclk_cycles(6);
    apb_read(REG_STATUS);
    if (apb_data != 32'h2)
      fail($sformatf("STATUS reads 0x%08h after the core reset", apb_data));

    // the reset leaves its synchronizer at once in scan_mode
    announce("scan_mode reset", "rst_n passes straight through the reset synchronizer with scan_mode high");
    scan_mode = 1'b1;
    core_reset_assert();
    cycles(6);
    core_reset_release();
    @(negedge clk);
    if (issue_ready !== 1'b1)
      fail("issue_ready is low at the first clk edge after rst_n rises in scan_mode");
    cycles(4);
    scan_mode = 1'b0;
    cycles(40);
    expect_credits("after the core reset in scan_mode");
    end_checks(1);
  endtask

  // apb reset alone in traffic
  task automatic test_apb_reset();
    announce("APB reset", "APB reset alone in traffic");
    mixed_traffic(120);
    issue_partition_mode = 0;
    grant_mode = GRANT_RANDOM;
    grant_percent = 80;
    apb_write(REG_INSPECT_TAG, 32'h15);
    apb_write(REG_CONTROL, 32'h2);
    cycles(8);
    issue_forbidden = 1;
    cycles(150);
    if (bench_idle())
      fail("no traffic in flight when the APB reset is asserted");
    issue_forbidden = 0;

    // An access whose setup phase meets the first, second or third pclk edge after presetn
    // rises. The first two find the two-flop reset synchronizer still holding the registers,
    // so they are taken at the third edge and end one cycle later.
    for (int delay = 0; delay < 3; delay++) begin
      announce("first cycle after APB reset", $sformatf("CONTROL read with its setup phase %0d pclk edges after presetn rises",
                                                        delay + 1));
      if (delay > 0)
        apb_write(REG_INSPECT_TAG, 32'h15);
      @(negedge pclk);
      #1;
      presetn = 1'b0;
      pclk_cycles(4);
      @(posedge pclk);
      #1;
      presetn = 1'b1;
      pclk_cycles(delay);
      apb_access(1'b0, REG_CONTROL, 32'd0);
      if (apb_error || apb_data != 32'h3)
        fail($sformatf("CONTROL read right after the APB reset: pslverr %0d data 0x%08h", apb_error, apb_data));
      if (apb_waits != 2 - delay)
        fail($sformatf("CONTROL read with its setup phase %0d pclk edges after presetn rises takes %0d wait states, expected %0d",
                       delay + 1, apb_waits, 2 - delay));
      apb_expect(REG_INSPECT_TAG, 32'h0);
      apb_expect(REG_ERROR, 32'h0);
      apb_expect(REG_ERROR_TAG, 32'h0);
      apb_expect(REG_ID, 32'h54520001);
    end
    end_checks(1);
  endtask

  // a finished tag if there are enough, else one never allocated
  function automatic int finished_tag(input int skip);
    int found = 0;
    for (int tag = 0; tag < TAGS; tag++)
      if (tu_seen_since_reset[tag] && !tu_live[tag]) begin
        if (found == skip)
          return tag;
        found++;
      end
    for (int tag = TAGS - 1; tag >= 0; tag--)
      if (!tu_seen_since_reset[tag]) begin
        if (found == skip)
          return tag;
        found++;
      end
    return -1;
  endfunction

  task automatic send_dead(input int tag, input logic [7:0] lanes, input logic last);
    dead_tags.push_back(6'(tag));
    dead_lanes.push_back(lanes);
    dead_last.push_back(last);
  endtask

  // returns for tags that are not live
  task automatic test_dead_tag();
    int first;
    int second;
    int stale [4];
    bit matched;
    announce("R5", "returns for a tag never allocated, for finished tags, and for stale contexts of busy slots");
    send_dead(63, 8'hFF, 1'b1);
    cycles(60);
    expect_credits("after a never-allocated tag");
    apb_expect(REG_ERROR, 32'h1);
    apb_expect(REG_ERROR_TAG, 32'd63);
    apb_write(REG_ERROR, 32'h0);
    apb_expect(REG_ERROR, 32'h1);
    apb_write(REG_ERROR, 32'h1);
    apb_expect(REG_ERROR, 32'h0);
    apb_expect(REG_STATUS, 32'h2);

    // tags already finished
    mixed_traffic(10);
    wait_idle(20000);
    first = finished_tag(0);
    second = finished_tag(1);
    send_dead(first, 8'h3C, 1'b1);
    cycles(100);
    send_dead(second, 8'hFF, 1'b0);
    cycles(60);
    expect_credits("after finished tags");
    apb_expect(REG_ERROR, 32'h1);
    apb_expect(REG_ERROR_TAG, 32'(first));
    apb_write(REG_ERROR, 32'h1);
    apb_expect(REG_ERROR, 32'h0);

    // stale contexts may name slots that live gathers now hold
    mixed_traffic(8);
    issue_partition_mode = 0;
    issue_gap = 0;
    tu_hold = 1;
    while (issue_budget > 0 || issue_gather >= 0 || split_queue.size() > 0)
      @(negedge clk);
    for (int index = 0; index < 4; index++) begin
      stale[index] = finished_tag(index);
      send_dead(stale[index], 8'hFF, index % 2 == 0);
    end
    cycles(60);
    tu_hold = 0;
    wait_idle(20000);
    cycles(60);
    apb_expect(REG_ERROR, 32'h1);
    apb_read(REG_ERROR_TAG);
    matched = 0;
    for (int index = 0; index < 4; index++)
      if (apb_data == 32'(stale[index]))
        matched = 1;
    if (!matched)
      fail($sformatf("ERROR_TAG reads %0d, none of the dropped tags", apb_data));
    apb_write(REG_ERROR, 32'h1);
    end_checks(1);
  endtask

  // Every slot of the partition busy, with the last beats sent back to back. The merge
  // stops at each drain's selection, so the second of each pair completes while the first
  // drains. The second round shifts the pairs by one gather.
  task automatic back_to_back_completions(input int partition);
    int gather [WARP_SLOTS];
    issue_mode = ISSUE_TEMPLATES;
    tu_latency_min = 0;
    tu_latency_max = 0;
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < WARP_SLOTS; index++)
        gather[index] = push_directed(template(partition, random_below(8), 12'(random_word()), 32'hFFFFFFFF, 1'b0),
                                      PICK_FREE);
      wait_issued(2000);
      for (int index = 0; index < WARP_SLOTS; index++)
        for (int texel = 0; texel < 4; texel++)
          for (int row = 0; row < 4; row++)
            if (!(texel == 3 && row == 3))
              script_full(gather[index], 0, texel, row, 1'b0, 0);
      for (int step = 0; step < WARP_SLOTS; step++)
        script_full(gather[(step + round) % WARP_SLOTS], 0, 3, 3, 1'b1, step == 0 ? 16 : 0);
      wait_idle(8000);
    end
  endtask

  // all tags live, all slots of one partition busy, empty lane masks
  task automatic test_exhaustion();
    int first;
    int seen;
    int previous;
    int waited;
    announce("tag exhaustion", "all 64 tags live, then one and three tags free");
    tu_hold = 1;
    first = next_gather;
    for (int index = 0; index < 16; index++)
      push_template(template(index % 4, random_below(8), 12'(random_word()), 32'hFFFFFFFF, 1'b1), 1'b1, -1,
                    BEATS_FULL);
    issue_mode = ISSUE_TEMPLATES;
    wait_sub_requests(64, 2000);
    push_template(template(0, 0, 12'h688, 32'hFFFFFFFF, 1'b0), 1'b1, -1, BEATS_FULL);
    cycles(100);
    if (sent_sub_requests != 64)
      fail("a sub-request leaves while all 64 tags are live");
    apb_expect(REG_LIVE_TAGS_LO, 32'hFFFFFFFF);
    apb_expect(REG_LIVE_TAGS_HI, 32'hFFFFFFFF);
    apb_expect(REG_STATUS, 32'h0);

    // one tag frees: the plain gather goes
    tu_allow[g_tag[first][0]] = 1;
    wait_sub_requests(65, 400);

    // three tags free: the offset-array gather waits for a fourth
    push_template(template(1, 1, 12'h0D1, 32'hFFFFFFFF, 1'b1), 1'b1, -1, BEATS_FULL);
    for (int sub = 1; sub < 4; sub++)
      tu_allow[g_tag[first][sub]] = 1;
    cycles(150);
    if (sent_sub_requests != 65)
      fail("an offset-array gather leaves with three tags free");
    tu_allow[g_tag[first + 1][0]] = 1;
    wait_sub_requests(69, 400);
    tu_hold = 0;
    wait_idle(20000);

    // every slot of partition 3 busy
    announce("slot exhaustion", $sformatf("all %0d slots of partition 3 busy", WARP_SLOTS));
    tu_hold = 1;
    first = next_gather;
    seen = sent_sub_requests;
    for (int index = 0; index < 20; index++)
      push_template(template(3, random_below(8), 12'(random_word()), 32'hFFFFFFFF, 1'b0), 1'b1, -1, BEATS_FULL);
    waited = 0;
    while (waited < 200) begin
      previous = sent_sub_requests;
      @(negedge clk);
      waited = sent_sub_requests == previous ? waited + 1 : 0;
    end
    seen = sent_sub_requests - seen;
    $display("partition 3 holds %0d gathers before it stops taking more", seen);
    if (seen != WARP_SLOTS)
      fail($sformatf("partition 3 takes %0d gathers with no slot freed, expected %0d", seen, WARP_SLOTS));
    previous = finished_in_partition[3];
    seen = sent_sub_requests;
    tu_allow[g_tag[first][0]] = 1;
    while (sent_sub_requests == seen)
      @(negedge clk);
    if (finished_in_partition[3] == previous)
      fail("a gather enters partition 3 before any of its slots drained");
    tu_hold = 0;
    wait_idle(20000);

    for (int partition = 0; partition < 4; partition++) begin
      announce("slot exhaustion", $sformatf("all %0d slots of partition %0d completing in pairs of back-to-back last beats",
                                            WARP_SLOTS, partition));
      back_to_back_completions(partition);
    end

    // empty lane masks and empty rows
    announce("S3", "gathers with no active lane and with empty rows");
    for (int index = 0; index < 4; index++)
      push_template(template(index, index, 12'(random_word()), 32'd0, 1'b0), 1'b1, -1, BEATS_FULL);
    push_template(template(1, 2, 12'(random_word()), 32'd0, 1'b1), 1'b1, -1, BEATS_FULL);
    push_template(template(2, 3, 12'(random_word()), 32'hFF00FF00, 1'b0), 1'b1, -1, BEATS_PARTIAL);
    push_template(template(3, 5, 12'(random_word()), 32'd0, 1'b1), 1'b1, -1, BEATS_FULL);
    push_template(template(0, 1, 12'(random_word()), 32'h00FF0000, 1'b1), 1'b1, -1, BEATS_FULL);
    tu_policy = POLICY_RANDOM;
    end_checks(1);
  endtask

  // register map
  task automatic test_apb();
    logic [11:0] unmapped [8] = '{12'h014, 12'h018, 12'h01C, 12'h03C, 12'h040, 12'h080, 12'h3FC, 12'hFFC};
    int first;
    logic [31:0] live_low;
    logic [31:0] live_high;
    announce("APB", "register map, counters, issue enable, live tags and inspection");
    cycles(60);
    apb_expect(REG_ID, 32'h54520001);
    apb_expect(REG_CONTROL, 32'h3);
    apb_expect(REG_STATUS, 32'h2);
    apb_expect(REG_ERROR, 32'h0);
    apb_expect(REG_ERROR_TAG, 32'h0);
    apb_expect(REG_BEAT_COUNT, 32'h0);
    apb_expect(REG_GATHER_COUNT, 32'h0);
    apb_expect(REG_LIVE_TAGS_LO, 32'h0);
    apb_expect(REG_LIVE_TAGS_HI, 32'h0);
    apb_expect(REG_INSPECT_TAG, 32'h0);

    // read and write
    apb_write(REG_CONTROL, 32'h0);
    apb_expect(REG_CONTROL, 32'h0);
    apb_write(REG_CONTROL, 32'hFFFFFFFE);
    apb_expect(REG_CONTROL, 32'h2);
    apb_write(REG_CONTROL, 32'hFFFFFFFF);
    apb_expect(REG_CONTROL, 32'h3);
    apb_write(REG_INSPECT_TAG, 32'hFFFFFFFF);
    apb_expect(REG_INSPECT_TAG, 32'h3F);
    apb_write(REG_INSPECT_TAG, 32'hFFFFFFD5);
    apb_expect(REG_INSPECT_TAG, 32'h15);
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, 32'h54520001);
    apb_write(REG_STATUS, 32'hFFFFFFFF);
    apb_write(REG_ERROR_TAG, 32'hFFFFFFFF);
    apb_expect(REG_ERROR_TAG, 32'h0);
    apb_write(REG_ERROR, 32'hFFFFFFFF);
    apb_expect(REG_ERROR, 32'h0);
    apb_write(REG_BEAT_COUNT, 32'h1234);
    apb_expect(REG_BEAT_COUNT, 32'h0);
    apb_expect(REG_STATUS, 32'h2);
    foreach (unmapped[index]) begin
      apb_read(unmapped[index]);
      apb_write(unmapped[index], 32'hFFFFFFFF);
    end

    // counters stopped, then counting
    apb_write(REG_CONTROL, 32'h1);
    cycles(10);
    count_enable = 0;
    issue_mode = ISSUE_RANDOM;
    issue_budget = 4;
    wait_idle(4000);
    cycles(10);
    count_enable = 1;
    apb_expect(REG_BEAT_COUNT, 32'h0);
    apb_expect(REG_GATHER_COUNT, 32'h0);
    apb_write(REG_CONTROL, 32'h3);
    cycles(10);
    issue_budget = 5;
    issue_offset_percent = 40;
    wait_idle(4000);
    cycles(10);
    check_counters();

    // issue held off
    apb_write(REG_CONTROL, 32'h2);
    cycles(8);
    issue_forbidden = 1;
    issue_budget = 1;
    cycles(200);
    issue_forbidden = 0;
    apb_write(REG_CONTROL, 32'h3);
    wait_idle(4000);

    // live tags and inspection
    tu_hold = 1;
    first = next_gather;
    issue_budget = 6;
    while (issue_budget > 0 || issue_gather >= 0 || split_queue.size() > 0)
      @(negedge clk);
    for (int tag = 0; tag < 32; tag++) begin
      live_low[tag] = tu_live[tag];
      live_high[tag] = tu_live[tag + 32];
    end
    apb_expect(REG_LIVE_TAGS_LO, live_low);
    apb_expect(REG_LIVE_TAGS_HI, live_high);
    apb_expect(REG_STATUS, 32'h0);
    for (int gather = first; gather < first + 6; gather++) begin
      logic [5:0] tag = g_tag[gather][g_offset[gather] ? 3 : 0];
      apb_write(REG_INSPECT_TAG, 32'(tag));
      apb_expect(REG_INSPECT_LO, g_payload[gather][31:0]);
      apb_expect(REG_INSPECT_HI, {1'b1, 8'd0, g_payload[gather][54:32]});
    end
    tu_hold = 0;
    wait_idle(4000);
    cycles(20);
    apb_expect(REG_INSPECT_HI, {1'b0, 8'd0, g_payload[first + 5][54:32]});
    apb_expect(REG_INSPECT_LO, g_payload[first + 5][31:0]);

    // An INSPECT read and an allocation of its tag meet in one cycle at some point of the sweep,
    // because the allocation moves one cycle a read and pclk drifts against clk from pass to pass.
    announce("inspect race", "INSPECT_LO reads with an allocation of their tag placed 16 to 39 cycles into the access, four passes");
    apb_write(REG_INSPECT_TAG, 32'd0);
    watch_tag = 0;
    issue_mode = ISSUE_TEMPLATES;
    tu_latency_min = 1;
    tu_latency_max = 1;
    push_template(template(0, 0, 12'h688, 32'hFFFFFFFF, 1'b0), PICK_FREE, -1, BEATS_FULL);
    wait_idle(4000);
    for (int index = 0; index < 96; index++) begin
      int delay = 16 + index % 24;
      logic [54:0] current = watch_payloads[$];
      bit matched = 0;
      watch_payloads.delete();
      watch_payloads.push_back(current);
      issue_mode = ISSUE_OFF;
      push_template(template(index % 4, 0, 12'h688, 32'd0, 1'b0), PICK_FREE, -1, BEATS_FULL);
      fork
        apb_read(REG_INSPECT_LO);
        begin
          cycles(delay);
          issue_mode = ISSUE_TEMPLATES;
        end
      join
      foreach (watch_payloads[position])
        if (apb_data == watch_payloads[position][31:0])
          matched = 1;
      if (!apb_error && !matched)
        fail($sformatf("INSPECT_LO of tag 0 reads 0x%08h, which no allocation of the tag around the access carries",
                       apb_data));
      wait_idle(4000);
    end
    watch_tag = -1;

    // core-domain registers while the core is in reset
    announce("core reset APB", "every core-domain register read during a core reset ends with apb_pslverr");
    core_reset_assert();
    pclk_cycles(4);
    apb_expect_in_core_reset(REG_BEAT_COUNT);
    apb_expect_in_core_reset(REG_GATHER_COUNT);
    apb_expect_in_core_reset(REG_LIVE_TAGS_LO);
    apb_expect_in_core_reset(REG_LIVE_TAGS_HI);
    apb_expect_in_core_reset(REG_INSPECT_LO);
    apb_expect_in_core_reset(REG_INSPECT_HI);
    apb_read(REG_STATUS);
    if (apb_data[0] !== 1'b1)
      fail($sformatf("STATUS reads 0x%08h in core reset", apb_data));
    apb_write(REG_INSPECT_TAG, 32'h07);
    apb_expect(REG_INSPECT_TAG, 32'h07);
    apb_expect(REG_ID, 32'h54520001);
    core_reset_release();
    cycles(40);
    expect_credits("after the core reset");
    pclk_cycles(4);
    apb_expect(REG_STATUS, 32'h2);
    apb_expect(REG_BEAT_COUNT, 32'h0);
    apb_expect(REG_GATHER_COUNT, 32'h0);
    apb_expect(REG_INSPECT_TAG, 32'h07);
    issue_budget = 6;
    end_checks(1);
  endtask

  // a counter sampled during the access lies between its values at the start and the end
  task automatic apb_read_between(input logic [11:0] address);
    int low = address == REG_BEAT_COUNT ? counted_beats : counted_gathers;
    int high;
    low = low > 4 ? low - 4 : 0;
    apb_read(address);
    high = address == REG_BEAT_COUNT ? counted_beats : counted_gathers;
    if (!apb_error && (apb_data < 32'(low) || apb_data > 32'(high)))
      fail($sformatf("register 0x%03h reads %0d during traffic, expected %0d to %0d", address, apb_data, low, high));
  endtask

  // mixed traffic, grant modes changing underneath
  task automatic test_random();
    bit reading = 1;
    announce("random", "mixed traffic with grant modes and texture unit policies changing underneath");
    mixed_traffic(150 + random_below(40));
    tu_ready_percent = 70;
    fork
      while (reading) begin
        pclk_cycles(20 + random_below(20));
        if (!reading)
          break;
        case (random_below(4))
          0: apb_expect(REG_ID, 32'h54520001);
          1: apb_expect(REG_CONTROL, 32'h3);
          2: apb_read_between(REG_BEAT_COUNT);
          default: apb_read_between(REG_GATHER_COUNT);
        endcase
      end
    join_none
    while (!bench_idle()) begin
      cycles(300);
      grant_follow = chance(30);
      grant_mode = random_below(3);
      grant_percent = 30 + random_below(70);
      grant_pattern = '{16'(random_word()), 16'(random_word()), 16'hFFFF};
      tu_policy = random_below(3);
      tu_credit_delay_max = 1 + random_below(4);
    end
    reading = 0;
    grant_mode = GRANT_ALL;
    grant_follow = 0;
    end_checks(1);
  endtask

  function automatic void load_format_cases();
    int index;
    for (int texel_format = 0; texel_format < 8; texel_format++) begin
      case_first[texel_format] = 0;
      case_count[texel_format] = 0;
      case_next[texel_format] = 0;
    end
    for (index = 0; index < FORMAT_CASES; index++)
      format_cases[index] = {72{1'b1}};
    $readmemh("tests/cases/formats.hex", format_cases);
    for (index = 0; index < FORMAT_CASES; index++) begin
      int texel_format;
      if (format_cases[index][71:64] > 8'd7)
        break;
      texel_format = int'(format_cases[index][66:64]);
      if (case_count[texel_format] == 0)
        case_first[texel_format] = index;
      case_count[texel_format]++;
    end
    for (int texel_format = 0; texel_format < 8; texel_format++)
      if (case_count[texel_format] == 0)
        fail($sformatf("formats.hex has no case of format %0d", texel_format));
  endfunction

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    issue_valid = 1'b0;
    issue_data = 128'd0;
    tex_req_ready = 1'b0;
    tex_ret_valid = 1'b0;
    tex_ret_data = 256'd0;
    tex_ret_tag = 6'd0;
    tex_ret_texel = 2'd0;
    tex_ret_row = 2'd0;
    tex_ret_lanes = 8'd0;
    tex_ret_last = 1'b0;
    grant_drive = 16'd0;
    grant_follow = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 40'd0;
    cycle = 0;
    errors = 0;
    watch_tag = -1;
    last_progress = 0;
    reset_age = 0;
    after_reset = 3;
    apb_reset_age = 0;
    apb_after_reset = 3;
    apb_busy = 0;
    next_gather = 0;
    issue_turn = 0;
    tu_turn = 0;
    tu_reset_extra = 0;
    tu_in_reset = 1;
    grant_step = 0;
    count_enable = 1;
    sent_beats = 0;
    sent_sub_requests = 0;
    accepted_gathers = 0;
    finished_gathers = 0;
    for (int partition = 0; partition < 4; partition++)
      finished_in_partition[partition] = 0;
    replay_active = 0;
    replay_matched = 0;
    replay_written = 0;
    replay_pause = -1;
    for (int index = 0; index < REPLAY_GATHERS; index++)
      for (int bank = 0; bank < 4; bank++)
        for (int row = 0; row < 4; row++)
          replay_expected[index][bank][row] = 0;
    for (int gather = 0; gather < GATHERS; gather++)
      g_open[gather] = 0;
    for (int tag = 0; tag < TAGS; tag++) begin
      tu_plan_head[tag] = 0;
      tu_plan_count[tag] = 0;
    end
    clear_state();
    default_traffic();

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.893;
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
    for (int index = 0; index < test.len(); index++)
      random_state = random_state * 64'd31 + 64'(test[index]);
    if (random_state == 0)
      random_state = 64'd1;
    load_format_cases();

    // clk high for the rounded half period, pclk at 100 MHz
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    fork
      forever begin
        #(period_ns - high_ns);
        clk = 1'b1;
        #(high_ns);
        clk = 1'b0;
      end
      forever begin
        #5.0;
        pclk = 1'b1;
        #5.0;
        pclk = 1'b0;
      end
    join_none

    start_run();
    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "formats": test_formats();
      "merge": test_merge();
      "grants": test_grants();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "dead_tag": test_dead_tag();
      "exhaustion": test_exhaustion();
      "apb": test_apb();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end
