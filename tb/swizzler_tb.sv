`timescale 1ns/1ps

module swizzler_tb;

  localparam int GATHERS = 1024;
  localparam int TAGS = 64;
  localparam int WARP_SLOTS = 12;
  localparam int CREDITS = 8;
  localparam int PLAN_BEATS = 80;
  localparam int REPLAY_LINES = 1024;
  localparam int REPLAY_GATHERS = 64;
  localparam int FORMAT_CASES = 512;
  localparam int ERROR_LIMIT = 10;
  localparam longint CYCLE_LIMIT = 60000;
  localparam int STALL_LIMIT = 4000;

  // clocks and resets
  real period_ns;
  real high_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // design ports
  logic issue_valid;
  logic [127:0] issue_data;
  wire issue_ready;
  wire tex_req_valid;
  wire [95:0] tex_req_data;
  logic tex_req_ready;
  logic tex_ret_valid;
  logic [255:0] tex_ret_data;
  logic [5:0] tex_ret_tag;
  logic [1:0] tex_ret_texel;
  logic [1:0] tex_ret_row;
  logic [7:0] tex_ret_lanes;
  logic tex_ret_last;
  wire tex_ret_credit;
  wire [15:0] rf_wr_valid;
  wire [127:0] rf_wr_reg;
  wire [31:0] rf_wr_row;
  wire [127:0] rf_wr_mask;
  wire [4095:0] rf_wr_data;
  wire [15:0] rf_grant_bank;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en;
  logic scan_mode;
  logic [39:0] scan_in;
  wire [39:0] scan_out;

  // the register file may answer a valid in the same cycle
  logic [15:0] grant_drive;
  logic grant_follow;
  assign rf_grant_bank = grant_follow ? (grant_drive & rf_wr_valid) : grant_drive;

  swizzler dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .issue_valid    (issue_valid),
    .issue_data     (issue_data),
    .issue_ready    (issue_ready),
    .tex_req_valid  (tex_req_valid),
    .tex_req_data   (tex_req_data),
    .tex_req_ready  (tex_req_ready),
    .tex_ret_valid  (tex_ret_valid),
    .tex_ret_data   (tex_ret_data),
    .tex_ret_tag    (tex_ret_tag),
    .tex_ret_texel  (tex_ret_texel),
    .tex_ret_row    (tex_ret_row),
    .tex_ret_lanes  (tex_ret_lanes),
    .tex_ret_last   (tex_ret_last),
    .tex_ret_credit (tex_ret_credit),
    .rf_wr_valid    (rf_wr_valid),
    .rf_wr_reg      (rf_wr_reg),
    .rf_wr_row      (rf_wr_row),
    .rf_wr_mask     (rf_wr_mask),
    .rf_wr_data     (rf_wr_data),
    .rf_grant_bank  (rf_grant_bank),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run state
  string test;
  int seed;
  longint cycle;
  int errors;
  longint last_progress;

  function automatic void fail(input string message);
    if (errors >= ERROR_LIMIT)
      return;
    errors++;
    $display("ERROR %s cycle %0d: %s", test, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  endfunction

  // xorshift generator, so that runs repeat exactly on every simulator
  logic [63:0] random_state;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [255:0] random_beat_data();
    logic [255:0] value;
    for (int word = 0; word < 8; word++)
      value[32 * word +: 32] = random_word();
    return value;
  endfunction

  `include "unpack.svh"

  // replay of a case file of gathers, beats and the model's writes
  logic [303:0] replay_lines [REPLAY_LINES];
  int replay_beats [$];
  int replay_gather [REPLAY_GATHERS];
  bit replay_expected [REPLAY_GATHERS][4][4];
  int replay_matched;
  int replay_written;
  int replay_pause;
  bit replay_active;

  // values for the design's inputs after this edge
  logic next_issue_valid;
  logic [127:0] next_issue_data;
  logic next_tex_ret_valid;
  logic [255:0] next_tex_ret_data;
  logic [5:0] next_tex_ret_tag;
  logic [1:0] next_tex_ret_texel;
  logic [1:0] next_tex_ret_row;
  logic [7:0] next_tex_ret_lanes;
  logic next_tex_ret_last;

  // gathers
  logic [127:0] g_word [GATHERS];
  logic [31:0] g_mask [GATHERS];
  logic [7:0] g_reg [GATHERS];
  logic [11:0] g_swizzle [GATHERS];
  logic [2:0] g_format [GATHERS];
  logic g_offset [GATHERS];
  logic [1:0] g_part [GATHERS];
  logic [54:0] g_payload [GATHERS];
  logic [31:0] g_raw [GATHERS][4][32];
  int g_subs [GATHERS];
  int g_lasts [GATHERS];
  int g_rows [GATHERS];
  bit g_open [GATHERS];
  int g_replay [GATHERS];
  int g_beat_style [GATHERS];
  longint g_last_beat [GATHERS];
  longint g_first_valid [GATHERS];
  logic [5:0] g_tag [GATHERS][4];
  int next_gather;
  int open_list [4][$];
  int split_queue [$];

  function automatic int sub_requests(input int gather);
    return g_offset[gather] ? 4 : 1;
  endfunction

  function automatic bit gather_complete(input int gather);
    return g_subs[gather] == sub_requests(gather) && g_lasts[gather] == sub_requests(gather);
  endfunction

  function automatic logic [7:0] port_register(input int gather, input int bank);
    return g_reg[gather] + 8'((bank - int'(g_reg[gather])) & 3);
  endfunction

  function automatic logic [31:0] expected_lane(input int gather, input int bank, input int lane);
    int component;
    logic [2:0] selector;
    component = (bank - int'(g_reg[gather])) & 3;
    selector = g_swizzle[gather][3 * component +: 3];
    if (selector < 4)
      return unpack_lane(g_format[gather], g_raw[gather][selector][lane]);
    if (selector == 5)
      return FP32_ONE;
    return 32'd0;
  endfunction

  function automatic bit registers_overlap(input int partition, input logic [7:0] first);
    foreach (open_list[partition][index]) begin
      int other = open_list[partition][index];
      int distance = (int'(first) - int'(g_reg[other])) & 255;
      if (distance < 4 || distance > 252)
        return 1;
    end
    return 0;
  endfunction

  function automatic int busy_slots(input int partition);
    int count = 0;
    foreach (open_list[partition][index])
      if (g_subs[open_list[partition][index]] > 0)
        count++;
    return count;
  endfunction

  // issue stage
  int issue_mode;
  int issue_budget;
  int issue_gap;
  int issue_partition_mode;
  int issue_partition;
  int issue_offset_percent;
  int issue_mask_mode;
  int issue_format;
  int issue_beat_style;
  bit issue_forbidden;
  int issue_turn;
  int issue_gather;
  logic [127:0] template_word [$];
  int template_pick [$];
  int template_replay [$];
  int template_style [$];
  int accepted_gathers;

  localparam int ISSUE_OFF = 0;
  localparam int ISSUE_RANDOM = 1;
  localparam int ISSUE_TEMPLATES = 2;

  localparam int BEATS_FULL = 0;
  localparam int BEATS_PARTIAL = 1;
  localparam int BEATS_MIXED = 2;
  localparam int BEATS_CASES = 3;
  localparam int BEATS_SCRIPT = 4;

  localparam int PICK_FIXED = 0;
  localparam int PICK_FREE = 1;
  localparam int PICK_OVERLAP = 2;

  function automatic logic [31:0] random_mask();
    case (issue_mask_mode)
      0: return 32'hFFFFFFFF;
      default: begin
        case (random_below(8))
          0: return 32'd0;
          1: return random_word();
          2: return 32'hFF00FF00;
          3: return random_word() & random_word();
          4: return 32'h0000FFFF << (8 * random_below(3));
          default: return 32'hFFFFFFFF;
        endcase
      end
    endcase
  endfunction

  function automatic logic [127:0] random_instruction();
    logic [127:0] word;
    int partition;
    int texel_format;
    case (issue_partition_mode)
      0: begin
        partition = issue_turn % 4;
        issue_turn++;
      end
      1: partition = random_below(4);
      default: partition = issue_partition;
    endcase
    texel_format = issue_format >= 0 ? issue_format : random_below(8);
    word = {random_word(), random_word(), random_word(), random_word()};
    word[31:0] = random_mask();
    word[51:40] = 12'(random_word());
    word[54:52] = 3'(texel_format);
    word[55] = chance(issue_offset_percent);
    word[57:56] = 2'(partition);
    return word;
  endfunction

  // pick a first register clear of every open gather of the partition
  function automatic bit pick_register(inout logic [127:0] word);
    logic [7:0] first;
    for (int attempt = 0; attempt < 16; attempt++) begin
      first = 8'(random_word());
      if (!registers_overlap(int'(word[57:56]), first)) begin
        word[39:32] = first;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int new_gather(input logic [127:0] word, input int replay, input int style);
    int gather = next_gather;
    if (g_open[gather])
      fail("gather record ring overflows");
    next_gather = (next_gather + 1) % GATHERS;
    g_word[gather] = word;
    g_mask[gather] = word[31:0];
    g_reg[gather] = word[39:32];
    g_swizzle[gather] = word[51:40];
    g_format[gather] = word[54:52];
    g_offset[gather] = word[55];
    g_part[gather] = word[57:56];
    g_payload[gather] = word[112:58];
    g_subs[gather] = 0;
    g_lasts[gather] = 0;
    g_rows[gather] = 0;
    g_replay[gather] = replay;
    g_beat_style[gather] = style;
    g_last_beat[gather] = -1;
    g_first_valid[gather] = -1;
    if (replay >= 0)
      replay_gather[replay] = gather;
    return gather;
  endfunction

  // the next instruction to present, or -1
  function automatic int next_instruction();
    logic [127:0] word;
    if (issue_mode == ISSUE_RANDOM && issue_budget > 0) begin
      if (template_word.size() == 0) begin
        template_word.push_back(random_instruction());
        template_pick.push_back(PICK_FREE);
        template_replay.push_back(-1);
        template_style.push_back(issue_beat_style);
        issue_budget--;
      end
    end
    if (issue_mode == ISSUE_OFF || template_word.size() == 0)
      return -1;
    word = template_word[0];
    if (template_pick[0] == PICK_FREE) begin
      if (!pick_register(word))
        return -1;
    end else if (template_pick[0] == PICK_FIXED && registers_overlap(int'(word[57:56]), word[39:32])) begin
      return -1;
    end
    void'(template_word.pop_front());
    void'(template_pick.pop_front());
    return new_gather(word, template_replay.pop_front(), template_style.pop_front());
  endfunction

  // texture unit
  bit tu_live [TAGS];
  int tu_gather [TAGS];
  int tu_sub [TAGS];
  longint tu_ready_at [TAGS];
  logic [11:0] tu_plan [TAGS][PLAN_BEATS];
  int tu_plan_head [TAGS];
  int tu_plan_count [TAGS];
  bit tu_allow [TAGS];
  bit tu_seen_since_reset [TAGS];
  int tu_order [$];
  longint tu_credit_ready [$];
  bit tu_reset_extra;
  bit tu_in_reset;
  bit tu_hold;
  bit tu_stop_before_last;
  int tu_ready_percent;
  int tu_latency_min;
  int tu_latency_max;
  int tu_credit_delay_min;
  int tu_credit_delay_max;
  int tu_policy;
  int tu_turn;
  int tu_partial_percent;
  bit tu_shuffle;
  bit tu_junk_in_reset;
  longint ready_seen_at;
  int watch_tag;
  logic [54:0] watch_payloads [$];
  logic [5:0] dead_tags [$];
  logic [7:0] dead_lanes [$];
  logic dead_last [$];

  localparam int POLICY_OLDEST = 0;
  localparam int POLICY_PARTITIONS = 1;
  localparam int POLICY_RANDOM = 2;

  function automatic int live_tag_count();
    int count = 0;
    for (int tag = 0; tag < TAGS; tag++)
      count += int'(tu_live[tag]);
    return count;
  endfunction

  function automatic void plan_push(input int tag, input int texel, input int row, input logic [7:0] lanes);
    if (tu_plan_count[tag] >= PLAN_BEATS) begin
      fail("beat plan overflows");
      return;
    end
    tu_plan[tag][tu_plan_count[tag]] = {2'(texel), 2'(row), lanes};
    tu_plan_count[tag]++;
  endfunction

  // every active lane of every owed texel at least once, full or split, possibly repeated
  function automatic void make_plan(input int tag);
    int gather = tu_gather[tag];
    int style = g_beat_style[gather];
    int partial = style == BEATS_FULL || style == BEATS_CASES ? 0 : style == BEATS_PARTIAL ? 100 : tu_partial_percent;
    tu_plan_head[tag] = 0;
    tu_plan_count[tag] = 0;
    for (int texel = 0; texel < 4; texel++) begin
      if (g_offset[gather] && texel != tu_sub[tag])
        continue;
      for (int row = 0; row < 4; row++) begin
        logic [7:0] active = g_mask[gather][8 * row +: 8];
        if (active == 0)
          continue;
        if (!chance(partial)) begin
          plan_push(tag, texel, row, active);
        end else begin
          logic [7:0] first = active & 8'(random_word());
          logic [7:0] second = active & ~first & 8'(random_word());
          logic [7:0] third = active & ~first & ~second;
          if (first != 0)
            plan_push(tag, texel, row, first);
          if (second != 0)
            plan_push(tag, texel, row, second);
          if (third != 0)
            plan_push(tag, texel, row, third);
          if (chance(40)) begin
            logic [7:0] repeated = active & 8'(random_word());
            plan_push(tag, texel, row, repeated != 0 ? repeated : active);
          end
        end
      end
    end
    if (tu_plan_count[tag] == 0)
      plan_push(tag, random_below(4), random_below(4), 8'h00);
    if (tu_shuffle)
      for (int index = tu_plan_count[tag] - 1; index > 0; index--) begin
        int other = random_below(index + 1);
        logic [11:0] swap = tu_plan[tag][index];
        tu_plan[tag][index] = tu_plan[tag][other];
        tu_plan[tag][other] = swap;
      end
  endfunction

  function automatic bit tag_eligible(input int tag);
    int left = tu_plan_count[tag] - tu_plan_head[tag];
    if (!tu_live[tag] || left <= 0 || cycle < tu_ready_at[tag])
      return 0;
    if (tu_hold && !tu_allow[tag])
      return 0;
    if (tu_stop_before_last && left == 1)
      return 0;
    return 1;
  endfunction

  function automatic int pick_tag();
    int choices [$];
    case (tu_policy)
      POLICY_PARTITIONS: begin
        for (int step = 0; step < 4; step++) begin
          int partition = (tu_turn + step) % 4;
          foreach (tu_order[index]) begin
            int tag = tu_order[index];
            if (g_part[tu_gather[tag]] == 2'(partition) && tag_eligible(tag)) begin
              tu_turn = partition + 1;
              return tag;
            end
          end
        end
        return -1;
      end
      POLICY_RANDOM: begin
        foreach (tu_order[index])
          if (tag_eligible(tu_order[index]) && choices.size() < 12)
            choices.push_back(tu_order[index]);
        if (choices.size() == 0)
          return -1;
        return choices[random_below(choices.size())];
      end
      default: begin
        foreach (tu_order[index])
          if (tag_eligible(tu_order[index]))
            return tu_order[index];
        return -1;
      end
    endcase
  endfunction

  // lane values: format cases in some runs, random fields otherwise
  logic [71:0] format_cases [FORMAT_CASES];
  int case_first [8];
  int case_count [8];
  int case_next [8];

  function automatic logic [31:0] lane_value(input int gather);
    int texel_format = int'(g_format[gather]);
    if (case_count[texel_format] > 0 && (g_beat_style[gather] == BEATS_CASES || chance(20))) begin
      int index = case_first[texel_format] + case_next[texel_format];
      case_next[texel_format] = (case_next[texel_format] + 1) % case_count[texel_format];
      return format_cases[index][63:32];
    end
    return random_word();
  endfunction

  // beat on the return port in this cycle
  int bus_kind;
  int bus_gather;
  int bus_texel;
  int bus_row;
  logic [7:0] bus_lanes;
  logic bus_last;
  logic [255:0] bus_data;

  localparam int BUS_IDLE = 0;
  localparam int BUS_BEAT = 1;
  localparam int BUS_DEAD = 2;

  function automatic void drive_beat(input int gather, input int texel, input int row, input logic [7:0] lanes,
                                     input logic last, input logic [255:0] data, input logic [5:0] tag,
                                     input logic [1:0] texel_field);
    bus_kind = BUS_BEAT;
    bus_gather = gather;
    bus_texel = texel;
    bus_row = row;
    bus_lanes = lanes;
    bus_last = last;
    bus_data = data;
    next_tex_ret_valid = 1'b1;
    next_tex_ret_data = data;
    next_tex_ret_tag = tag;
    next_tex_ret_texel = texel_field;
    next_tex_ret_row = 2'(row);
    next_tex_ret_lanes = lanes;
    next_tex_ret_last = last;
  endfunction

  function automatic void release_tag(input int tag);
    tu_live[tag] = 1'b0;
    foreach (tu_order[index])
      if (tu_order[index] == tag) begin
        tu_order.delete(index);
        break;
      end
  endfunction

  function automatic bit send_planned_beat();
    int tag = pick_tag();
    int gather;
    int texel;
    logic [11:0] entry;
    logic [255:0] data;
    logic last;
    if (tag < 0)
      return 0;
    gather = tu_gather[tag];
    entry = tu_plan[tag][tu_plan_head[tag]];
    tu_plan_head[tag]++;
    last = tu_plan_head[tag] == tu_plan_count[tag];
    data = random_beat_data();
    for (int lane = 0; lane < 8; lane++)
      if (entry[lane])
        data[32 * lane +: 32] = lane_value(gather);
    texel = g_offset[gather] ? tu_sub[tag] : int'(entry[11:10]);

    // step the format cases once more per beat, so that each case meets every lane
    if (g_beat_style[gather] == BEATS_CASES) begin
      int texel_format = int'(g_format[gather]);
      case_next[texel_format] = (case_next[texel_format] + 1) % case_count[texel_format];
    end
    drive_beat(gather, texel, int'(entry[9:8]), entry[7:0], last, data, 6'(tag),
               g_offset[gather] ? 2'(random_word()) : entry[11:10]);
    if (last)
      release_tag(tag);
    return 1;
  endfunction

  function automatic bit send_replay_beat();
    logic [303:0] line;
    int index;
    int gather;
    int sub;
    int tag;
    if (replay_beats.size() == 0)
      return 0;
    line = replay_lines[replay_beats[0]];
    if (line[303:300] == 4'd4) begin
      if (replay_pause < 0) begin
        if (tu_credit_ready.size() != CREDITS)
          return 0;
        replay_pause = int'(line[274:267]);
      end
      if (replay_pause > 0) begin
        replay_pause--;
        return 0;
      end
      replay_pause = -1;
      void'(replay_beats.pop_front());
      return 0;
    end
    index = int'(line[299:290]);
    sub = int'(line[289:288]);
    gather = replay_gather[index];
    if (gather < 0 || g_subs[gather] <= sub)
      return 0;
    tag = int'(g_tag[gather][sub]);
    if (!tu_live[tag] || tu_gather[tag] != gather) begin
      fail($sformatf("replay beat for gather %0d sub-request %0d has no live tag", index, sub));
      void'(replay_beats.pop_front());
      return 0;
    end
    void'(replay_beats.pop_front());
    drive_beat(gather, g_offset[gather] ? sub : int'(line[287:286]), int'(line[285:284]), line[283:276], line[275],
               line[255:0], 6'(tag), line[287:286]);
    if (line[275])
      release_tag(tag);
    return 1;
  endfunction

  function automatic bit send_dead_beat();
    logic [5:0] tag;
    if (dead_tags.size() == 0)
      return 0;
    tag = dead_tags.pop_front();
    if (tu_live[tag])
      fail($sformatf("bench error: dead beat for live tag %0d", tag));
    bus_kind = BUS_DEAD;
    bus_lanes = dead_lanes.pop_front();
    bus_last = dead_last.pop_front();
    next_tex_ret_valid = 1'b1;
    next_tex_ret_data = random_beat_data();
    next_tex_ret_tag = tag;
    next_tex_ret_texel = 2'(random_word());
    next_tex_ret_row = 2'(random_word());
    next_tex_ret_lanes = bus_lanes;
    next_tex_ret_last = bus_last;
    return 1;
  endfunction

  // directed beats, sent in order once their sub-request has gone out
  int script_gather [$];
  int script_sub [$];
  int script_texel [$];
  int script_row [$];
  logic [7:0] script_lanes [$];
  logic script_last [$];
  int script_gap [$];
  int script_waited;

  function automatic void script_beat(input int gather, input int sub, input int texel, input int row,
                                      input logic [7:0] lanes, input logic last, input int gap);
    script_gather.push_back(gather);
    script_sub.push_back(sub);
    script_texel.push_back(texel);
    script_row.push_back(row);
    script_lanes.push_back(lanes);
    script_last.push_back(last);
    script_gap.push_back(gap);
  endfunction

  function automatic bit send_script_beat();
    int gather;
    int sub;
    int tag;
    int texel;
    logic [255:0] data;
    if (script_gather.size() == 0)
      return 0;
    gather = script_gather[0];
    sub = script_sub[0];
    if (g_subs[gather] <= sub)
      return 0;
    if (script_waited < script_gap[0]) begin
      script_waited++;
      return 0;
    end
    tag = int'(g_tag[gather][sub]);
    if (!tu_live[tag] || tu_gather[tag] != gather) begin
      fail($sformatf("bench error: directed beat for gather %0d sub-request %0d has no live tag", gather, sub));
      return 0;
    end
    script_waited = 0;
    texel = g_offset[gather] ? sub : script_texel[0];
    data = random_beat_data();
    for (int lane = 0; lane < 8; lane++)
      if (script_lanes[0][lane])
        data[32 * lane +: 32] = lane_value(gather);
    drive_beat(gather, texel, script_row[0], script_lanes[0], script_last[0], data, 6'(tag),
               g_offset[gather] ? 2'(random_word()) : 2'(texel));
    if (script_last[0])
      release_tag(tag);
    void'(script_gather.pop_front());
    void'(script_sub.pop_front());
    void'(script_texel.pop_front());
    void'(script_row.pop_front());
    void'(script_lanes.pop_front());
    void'(script_last.pop_front());
    void'(script_gap.pop_front());
    return 1;
  endfunction

  // register file
  int grant_mode;
  int grant_percent;
  logic [15:0] grant_withhold;
  logic [15:0] grant_pattern [$];
  int grant_step;
  int port_gather [16];
  int port_row [16];
  int port_slots [16];
  int drain_order [4][$];
  int finished_gathers;
  int finished_in_partition [4];

  localparam int GRANT_ALL = 0;
  localparam int GRANT_RANDOM = 1;
  localparam int GRANT_PATTERN = 2;
  localparam int GRANT_SCRIPT = 3;

  function automatic bit row_matches(input int gather, input int bank, input logic [7:0] mask, input logic [255:0] data);
    if (!gather_complete(gather) || mask != g_mask[gather][7:0])
      return 0;
    for (int lane = 0; lane < 8; lane++)
      if (mask[lane] && data[32 * lane +: 32] !== expected_lane(gather, bank, lane))
        return 0;
    return 1;
  endfunction

  // Gathers to one register may be in flight together and drain in either order, so
  // a new slot on a port is matched by its row 0 as well as its register.
  function automatic int find_gather(input int partition, input int bank, input logic [7:0] register,
                                     input logic [7:0] mask, input logic [255:0] data);
    int first = -1;
    foreach (open_list[partition][index]) begin
      int gather = open_list[partition][index];
      bit started = 0;
      foreach (drain_order[partition][position])
        if (drain_order[partition][position] == gather)
          started = 1;
      if (started || port_register(gather, bank) != register)
        continue;
      if (row_matches(gather, bank, mask, data))
        return gather;
      if (first < 0)
        first = gather;
    end
    return first;
  endfunction

  function automatic void finish_gather(input int gather);
    int partition = int'(g_part[gather]);
    g_open[gather] = 0;
    finished_gathers++;
    finished_in_partition[partition]++;
    foreach (open_list[partition][index])
      if (open_list[partition][index] == gather) begin
        open_list[partition].delete(index);
        break;
      end
  endfunction

  // a valid port must show a write that would be right if granted
  function automatic void check_port(input int port, input bit granted);
    int partition = port / 4;
    int bank = port % 4;
    logic [7:0] register = rf_wr_reg[8 * port +: 8];
    logic [1:0] row = rf_wr_row[2 * port +: 2];
    logic [7:0] mask = rf_wr_mask[8 * port +: 8];
    logic [255:0] data = rf_wr_data[256 * port +: 256];
    int gather = port_gather[port];
    int expected_row;
    logic [7:0] expected_mask;
    if (gather < 0) begin
      if (port_slots[port] < drain_order[partition].size()) begin
        gather = drain_order[partition][port_slots[port]];
        if (port_register(gather, bank) != register) begin
          fail($sformatf("port %0d.%0d starts register %0d, expected the next drained gather's register %0d",
                         partition, bank, register, port_register(gather, bank)));
          return;
        end
      end else begin
        gather = find_gather(partition, bank, register, mask, data);
        if (gather < 0) begin
          fail($sformatf("port %0d.%0d writes register %0d row %0d, which no open gather of the partition owns",
                         partition, bank, register, row));
          return;
        end
      end
      if (!gather_complete(gather))
        fail($sformatf("port %0d.%0d writes register %0d before all of its gather's beats were returned",
                       partition, bank, register));
      expected_row = 0;
    end else begin
      expected_row = port_row[port];
    end
    if (g_first_valid[gather] < 0)
      g_first_valid[gather] = cycle;
    expected_mask = g_mask[gather][8 * expected_row +: 8];
    if (row != 2'(expected_row) || register != port_register(gather, bank) || mask != expected_mask)
      fail($sformatf("port %0d.%0d shows register %0d row %0d mask %02h, expected register %0d row %0d mask %02h",
                     partition, bank, register, row, mask, port_register(gather, bank), expected_row, expected_mask));
    for (int lane = 0; lane < 8; lane++) begin
      logic [31:0] expected;
      if (!expected_mask[lane])
        continue;
      expected = expected_lane(gather, bank, 8 * expected_row + lane);
      if (data[32 * lane +: 32] !== expected)
        fail($sformatf("port %0d.%0d register %0d row %0d lane %0d: 0x%08h, expected 0x%08h (format %0d selector %0d)",
                       partition, bank, register, expected_row, lane, data[32 * lane +: 32], expected,
                       g_format[gather], g_swizzle[gather][3 * ((bank - int'(g_reg[gather])) & 3) +: 3]));
    end
    if (!granted)
      return;

    // transfer
    if (g_replay[gather] >= 0)
      check_model_write(g_replay[gather], bank, expected_row, register, mask, data);
    if (port_gather[port] < 0) begin
      if (port_slots[port] == drain_order[partition].size())
        drain_order[partition].push_back(gather);
      port_gather[port] = gather;
    end
    port_row[port] = expected_row + 1;
    g_rows[gather]++;
    last_progress = cycle;
    if (expected_row == 3) begin
      port_gather[port] = -1;
      port_slots[port]++;
    end
    if (g_rows[gather] == 16)
      finish_gather(gather);
  endfunction

  // the model's write for a replayed gather
  function automatic void check_model_write(input int index, input int bank, input int row, input logic [7:0] register,
                                            input logic [7:0] mask, input logic [255:0] data);
    int line = -1;
    for (int position = 0; position < REPLAY_LINES; position++) begin
      logic [303:0] entry = replay_lines[position];
      if (entry[303:300] == 4'd15)
        break;
      if (entry[303:300] == 4'd3 && int'(entry[299:290]) == index && int'(entry[289:288]) == bank
          && int'(entry[285:284]) == row) begin
        line = position;
        break;
      end
    end
    if (line < 0) begin
      fail($sformatf("replayed gather %0d has no model write for port %0d row %0d", index, bank, row));
      return;
    end
    if (replay_expected[index][bank][row])
      fail($sformatf("replayed gather %0d port %0d row %0d written twice", index, bank, row));
    replay_expected[index][bank][row] = 1;
    replay_matched++;
    if (replay_lines[line][274:267] != register || replay_lines[line][283:276] != mask)
      fail($sformatf("replayed gather %0d port %0d row %0d: register %0d mask %02h, model register %0d mask %02h",
                     index, bank, row, register, mask, replay_lines[line][274:267], replay_lines[line][283:276]));
    for (int lane = 0; lane < 8; lane++)
      if (mask[lane] && data[32 * lane +: 32] !== replay_lines[line][32 * lane +: 32])
        fail($sformatf("replayed gather %0d port %0d row %0d lane %0d: 0x%08h, model 0x%08h", index, bank, row,
                       lane, data[32 * lane +: 32], replay_lines[line][32 * lane +: 32]));
  endfunction

  // counters as the performance registers must show them
  int counted_beats;
  int counted_dead_beats;
  int counted_gathers;
  bit count_enable;
  int sent_beats;
  int sent_sub_requests;

  function automatic void clear_state();
    for (int gather = 0; gather < GATHERS; gather++)
      g_open[gather] = 0;
    for (int partition = 0; partition < 4; partition++) begin
      open_list[partition].delete();
      drain_order[partition].delete();
    end
    split_queue.delete();
    template_word.delete();
    template_pick.delete();
    template_replay.delete();
    template_style.delete();
    for (int tag = 0; tag < TAGS; tag++) begin
      tu_live[tag] = 0;
      tu_allow[tag] = 0;
      tu_seen_since_reset[tag] = 0;
    end
    tu_order.delete();
    tu_credit_ready.delete();
    dead_tags.delete();
    dead_lanes.delete();
    dead_last.delete();
    replay_beats.delete();
    script_gather.delete();
    script_sub.delete();
    script_texel.delete();
    script_row.delete();
    script_lanes.delete();
    script_last.delete();
    script_gap.delete();
    script_waited = 0;
    ready_seen_at = -1;
    for (int port = 0; port < 16; port++) begin
      port_gather[port] = -1;
      port_row[port] = 0;
      port_slots[port] = 0;
    end
    issue_gather = -1;
    bus_kind = BUS_IDLE;
    counted_beats = 0;
    counted_dead_beats = 0;
    counted_gathers = 0;
  endfunction

  // nothing moves while the core domain is in reset
  function automatic void check_quiet(input string when);
    if (issue_ready || tex_req_valid || tex_ret_credit || rf_wr_valid != 0)
      fail($sformatf("%s: issue_ready %0d tex_req_valid %0d tex_ret_credit %0d rf_wr_valid %04h", when,
                     issue_ready, tex_req_valid, tex_ret_credit, rf_wr_valid));
  endfunction

  function automatic void accept_beat();
    if (bus_kind == BUS_BEAT) begin
      int gather = bus_gather;
      for (int lane = 0; lane < 8; lane++)
        if (bus_lanes[lane])
          g_raw[gather][bus_texel][8 * bus_row + lane] = bus_data[32 * lane +: 32];
      if (bus_last) begin
        g_lasts[gather]++;
        if (g_lasts[gather] == sub_requests(gather))
          g_last_beat[gather] = cycle;
      end
      if (count_enable)
        counted_beats++;
    end else if (bus_kind == BUS_DEAD) begin
      if (count_enable)
        counted_dead_beats++;
    end
    sent_beats++;
    last_progress = cycle;
  endfunction

  function automatic void accept_instruction();
    int gather = issue_gather;
    int partition = int'(g_part[gather]);
    g_open[gather] = 1;
    open_list[partition].push_back(gather);
    split_queue.push_back(gather);
    if (count_enable)
      counted_gathers++;
    accepted_gathers++;
    issue_gather = -1;
    last_progress = cycle;
  endfunction

  function automatic void accept_sub_request();
    int gather;
    int sub;
    int tag;
    logic [95:0] word = tex_req_data;
    if (split_queue.size() == 0) begin
      fail($sformatf("sub-request 0x%024h with no instruction waiting for it", word));
      return;
    end
    gather = split_queue[0];
    sub = g_subs[gather];
    tag = int'(word[37:32]);
    if (word[31:0] != g_mask[gather] || word[40] != g_offset[gather] || word[95:41] != g_payload[gather]
        || word[39:38] != (g_offset[gather] ? 2'(sub) : 2'd0))
      fail($sformatf("sub-request %0d of instruction 0x%032h is 0x%024h: mask, texel, offset or payload wrong",
                     sub, g_word[gather], word));
    if (tu_live[tag])
      fail($sformatf("sub-request uses tag %0d, which is still live", tag));
    if (sub == 0 && TAGS - live_tag_count() < sub_requests(gather))
      fail($sformatf("gather sent with %0d tags free, needs %0d", TAGS - live_tag_count(), sub_requests(gather)));
    if (sub == 0 && busy_slots(int'(g_part[gather])) >= WARP_SLOTS)
      fail($sformatf("partition %0d takes a gather with all %0d slots busy", g_part[gather], WARP_SLOTS));
    g_tag[gather][sub] = 6'(tag);
    g_subs[gather] = sub + 1;
    if (g_subs[gather] == sub_requests(gather))
      void'(split_queue.pop_front());
    sent_sub_requests++;
    last_progress = cycle;

    // the texture unit takes it
    tu_live[tag] = 1'b1;
    tu_gather[tag] = gather;
    tu_sub[tag] = sub;
    tu_allow[tag] = 1'b0;
    tu_seen_since_reset[tag] = 1'b1;
    tu_ready_at[tag] = cycle + longint'(tu_latency_min + random_below(tu_latency_max - tu_latency_min + 1));
    tu_order.push_back(tag);
    if (tag == watch_tag)
      watch_payloads.push_back(g_payload[gather]);
    tu_plan_head[tag] = 0;
    tu_plan_count[tag] = 0;
    if (g_replay[gather] < 0 && g_beat_style[gather] != BEATS_SCRIPT)
      make_plan(tag);
  endfunction

  function automatic void take_credit();
    longint ready;
    if (tu_in_reset) begin
      fail($sformatf("tex_ret_credit pulses while the texture unit is in reset, so the credit is lost (rst_n %0d extra %0d)", rst_n, tu_reset_extra));
      return;
    end
    if (ready_seen_at < 0)
      fail("tex_ret_credit pulses before tex_req_ready has been seen high since the core reset");
    ready = cycle + longint'(tu_credit_delay_min + random_below(tu_credit_delay_max - tu_credit_delay_min + 1)) - 1;
    if (tu_credit_ready.size() > 0 && tu_credit_ready[$] > ready)
      ready = tu_credit_ready[$];
    tu_credit_ready.push_back(ready);
    if (tu_credit_ready.size() > CREDITS)
      fail($sformatf("the texture unit holds %0d credits", tu_credit_ready.size()));
  endfunction

  function automatic void drive_issue();
    if (issue_valid && issue_gather >= 0)
      return;
    if (issue_gather < 0 && !chance(issue_gap))
      issue_gather = next_instruction();
    if (issue_gather >= 0) begin
      next_issue_valid = 1'b1;
      next_issue_data = g_word[issue_gather];
    end else begin
      next_issue_valid = 1'b0;
      next_issue_data = {random_word(), random_word(), random_word(), random_word()};
    end
  endfunction

  // core-domain agents
  int reset_age;
  int after_reset;

  always @(posedge clk) begin
    cycle = cycle + 1;
    tu_in_reset = !rst_n || tu_reset_extra;
    next_issue_valid = issue_valid;
    next_issue_data = issue_data;
    next_tex_ret_valid = tex_ret_valid;
    next_tex_ret_data = tex_ret_data;
    next_tex_ret_tag = tex_ret_tag;
    next_tex_ret_texel = tex_ret_texel;
    next_tex_ret_row = tex_ret_row;
    next_tex_ret_lanes = tex_ret_lanes;
    next_tex_ret_last = tex_ret_last;

    if (!rst_n) begin
      reset_age = reset_age + 1;
      after_reset = 0;
      if (reset_age == 1)
        clear_state();
      if (reset_age >= 2)
        check_quiet("core reset asserted");

      // the issue side is not reset, so an instruction can wait for the end of reset
      if (reset_age == 1)
        next_issue_valid = 1'b0;
      else
        drive_issue();
      tex_req_ready <= 1'b0;
      next_tex_ret_valid = tu_junk_in_reset ? random_word() % 2 == 1 : 1'b0;
      next_tex_ret_data = random_beat_data();
      next_tex_ret_tag = 6'(random_word());
      next_tex_ret_lanes = 8'(random_word());
      next_tex_ret_last = random_word() % 2 == 1;
      grant_drive <= tu_junk_in_reset ? 16'(random_word()) : 16'd0;
      bus_kind = BUS_IDLE;
    end else begin
      reset_age = 0;
      if (after_reset < 3) begin
        after_reset = after_reset + 1;
        if (after_reset <= 2 && !scan_mode)
          check_quiet("core reset leaving its synchronizer");
      end

      if (issue_forbidden && issue_ready)
        fail("issue_ready high while ISSUE_ENABLE is 0");

      // transfers at this edge
      if (tex_ret_valid && bus_kind != BUS_IDLE)
        accept_beat();
      bus_kind = BUS_IDLE;
      if (issue_valid && issue_ready)
        accept_instruction();
      if (tex_req_valid && tex_req_ready)
        accept_sub_request();
      if (tex_ret_credit)
        take_credit();
      if (tex_req_ready && ready_seen_at < 0)
        ready_seen_at = cycle;
      for (int port = 0; port < 16; port++)
        if (rf_wr_valid[port])
          check_port(port, rf_grant_bank[port]);

      drive_issue();

      // texture unit
      tex_req_ready <= !tu_in_reset && chance(tu_ready_percent);
      next_tex_ret_valid = 1'b0;
      if (!tu_in_reset && tu_credit_ready.size() > 0 && tu_credit_ready[0] <= cycle) begin
        bit sent;
        sent = send_dead_beat();
        if (!sent && replay_active)
          sent = send_replay_beat();
        if (!sent)
          sent = send_script_beat();
        if (!sent)
          sent = send_planned_beat();
        if (sent)
          void'(tu_credit_ready.pop_front());
      end

      // register file
      case (grant_mode)
        GRANT_RANDOM: begin
          logic [15:0] grants;
          for (int port = 0; port < 16; port++)
            grants[port] = chance(grant_percent);
          grant_drive <= grants & ~grant_withhold;
        end
        GRANT_PATTERN: begin
          grant_drive <= grant_pattern[grant_step % grant_pattern.size()] & ~grant_withhold;
          grant_step++;
        end
        GRANT_SCRIPT: ;
        default: grant_drive <= ~grant_withhold;
      endcase
    end

    issue_valid <= next_issue_valid;
    issue_data <= next_issue_data;
    tex_ret_valid <= next_tex_ret_valid;
    tex_ret_data <= next_tex_ret_data;
    tex_ret_tag <= next_tex_ret_tag;
    tex_ret_texel <= next_tex_ret_texel;
    tex_ret_row <= next_tex_ret_row;
    tex_ret_lanes <= next_tex_ret_lanes;
    tex_ret_last <= next_tex_ret_last;
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: cycle limit reached");
      finish_run();
    end
    if (!bench_idle() && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no progress for %0d cycles", STALL_LIMIT));
      report_open();
      finish_run();
    end
  end

  function automatic bit bench_idle();
    if (issue_gather >= 0 || template_word.size() > 0 || (issue_mode == ISSUE_RANDOM && issue_budget > 0))
      return 0;
    for (int partition = 0; partition < 4; partition++)
      if (open_list[partition].size() > 0)
        return 0;
    return split_queue.size() == 0 && tu_order.size() == 0 && dead_tags.size() == 0
        && tu_credit_ready.size() == CREDITS && replay_beats.size() == 0 && script_gather.size() == 0;
  endfunction

  function automatic void report_open();
    $display("open: issue %0d templates %0d split %0d texture tags %0d credits %0d replay %0d", issue_gather,
             template_word.size(), split_queue.size(), tu_order.size(), tu_credit_ready.size(), replay_beats.size());
    for (int partition = 0; partition < 4; partition++)
      foreach (open_list[partition][index]) begin
        int gather = open_list[partition][index];
        $display("open gather %0d partition %0d register %0d offset %0d subs %0d lasts %0d rows %0d", gather,
                 partition, g_reg[gather], g_offset[gather], g_subs[gather], g_lasts[gather], g_rows[gather]);
      end
  endfunction

  task automatic finish_run();
    $display("%0d cycles, %0d gathers accepted and %0d finished, %0d sub-requests, %0d beats", cycle,
             accepted_gathers, finished_gathers, sent_sub_requests, sent_beats);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  `include "apb_master.svh"

  `include "tests.svh"

endmodule
