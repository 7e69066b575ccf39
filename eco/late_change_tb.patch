diff --git a/tb/swizzler_tb.sv b/tb/swizzler_tb.sv
index 84095a2..732af5c 100644
--- a/tb/swizzler_tb.sv
+++ b/tb/swizzler_tb.sv
@@ -102,6 +102,7 @@ module swizzler_tb;
 
   // run state
   string test;
+  string late_case;
   int seed;
   longint cycle;
   int errors;
@@ -184,6 +185,9 @@ module swizzler_tb;
   int g_beat_style [GATHERS];
   longint g_last_beat [GATHERS];
   longint g_first_valid [GATHERS];
+  longint g_sent [GATHERS];
+  logic [3:0] g_last_row_shown [GATHERS];
+  longint g_release [GATHERS];
   logic [5:0] g_tag [GATHERS][4];
   int next_gather;
   int open_list [4][$];
@@ -223,12 +227,27 @@ module swizzler_tb;
     return 0;
   endfunction
 
+  // gathers that may still hold their slot, by partition
+  int held_list [4][$];
+
+  // A slot is free again once its drain is selected, which the ports do not show. A drain can be
+  // selected 8 cycles after the beat that completes its gather at the earliest, and one cycle after
+  // the drain before it has released the SRAMs, so at most one gather without a release seen can have
+  // given up its slot. The sub-request that takes the slot transfers 3 cycles after the selection at
+  // the earliest: the slot-free pulse, the allocation, then the registered tex_req_valid.
   function automatic int busy_slots(input int partition);
-    int count = 0;
-    foreach (open_list[partition][index])
-      if (g_subs[open_list[partition][index]] > 0)
-        count++;
-    return count;
+    bit selectable = 0;
+    for (int index = held_list[partition].size() - 1; index >= 0; index--) begin
+      int gather = held_list[partition][index];
+      if (g_release[gather] >= 0 && g_release[gather] <= cycle - 4)
+        held_list[partition].delete(index);
+    end
+    foreach (held_list[partition][index]) begin
+      int gather = held_list[partition][index];
+      if (gather_complete(gather) && g_last_beat[gather] + 8 <= cycle - 3)
+        selectable = 1;
+    end
+    return held_list[partition].size() - int'(selectable);
   endfunction
 
   // issue stage
@@ -335,6 +354,9 @@ module swizzler_tb;
     g_beat_style[gather] = style;
     g_last_beat[gather] = -1;
     g_first_valid[gather] = -1;
+    g_sent[gather] = -1;
+    g_last_row_shown[gather] = 4'd0;
+    g_release[gather] = -1;
     if (replay >= 0)
       replay_gather[replay] = gather;
     return gather;
@@ -829,6 +851,13 @@ module swizzler_tb;
                        partition, bank, register, expected_row, lane, data[32 * lane +: 32], expected,
                        g_format[gather], g_swizzle[gather][3 * ((bank - int'(g_reg[gather])) & 3) +: 3]));
     end
+
+    // the drain released the SRAMs in the cycle before the last port shows row 3
+    if (expected_row == 3 && !g_last_row_shown[gather][bank]) begin
+      g_last_row_shown[gather][bank] = 1'b1;
+      if (g_last_row_shown[gather] == 4'hF)
+        g_release[gather] = cycle - 1;
+    end
     if (!granted)
       return;
 
@@ -896,6 +925,7 @@ module swizzler_tb;
     for (int partition = 0; partition < 4; partition++) begin
       open_list[partition].delete();
       drain_order[partition].delete();
+      held_list[partition].delete();
     end
     split_queue.delete();
     template_word.delete();
@@ -997,6 +1027,10 @@ module swizzler_tb;
       fail($sformatf("gather sent with %0d tags free, needs %0d", TAGS - live_tag_count(), sub_requests(gather)));
     if (sub == 0 && busy_slots(int'(g_part[gather])) >= WARP_SLOTS)
       fail($sformatf("partition %0d takes a gather with all %0d slots busy", g_part[gather], WARP_SLOTS));
+    if (sub == 0) begin
+      held_list[int'(g_part[gather])].push_back(gather);
+      g_sent[gather] = cycle;
+    end
     g_tag[gather][sub] = 6'(tag);
     g_subs[gather] = sub + 1;
     if (g_subs[gather] == sub_requests(gather))
diff --git a/tb/tests.svh b/tb/tests.svh
index 8b8961d..7fe38c4 100644
--- a/tb/tests.svh
+++ b/tb/tests.svh
@@ -693,7 +693,7 @@
     grant_mode = GRANT_ALL;
     grant_withhold = 16'h4454;
     cycles(500);
-    apb_expect(REG_STATUS, 32'h0);
+    expect_busy("R3");
     grant_withhold = 16'd0;
     wait_idle(20000);
 
@@ -1040,13 +1040,10 @@
     $display("partition 3 holds %0d gathers before it stops taking more", seen);
     if (seen != WARP_SLOTS)
       fail($sformatf("partition 3 takes %0d gathers with no slot freed, expected %0d", seen, WARP_SLOTS));
-    previous = finished_in_partition[3];
     seen = sent_sub_requests;
     tu_allow[g_tag[first][0]] = 1;
     while (sent_sub_requests == seen)
       @(negedge clk);
-    if (finished_in_partition[3] == previous)
-      fail("a gather enters partition 3 before any of its slots drained");
     tu_hold = 0;
     wait_idle(20000);
 
@@ -1275,6 +1272,270 @@
     end_checks(1);
   endtask
 
+  // IDLE reads 0 while a gather that was open before the read still waits for beats. Once every
+  // drain has been selected the slots are free, and IDLE may read either value.
+  task automatic expect_busy(input string name);
+    int waiting [$];
+    bit still = 0;
+    for (int partition = 0; partition < 4; partition++)
+      foreach (open_list[partition][index])
+        if (!gather_complete(open_list[partition][index]))
+          waiting.push_back(open_list[partition][index]);
+    apb_read(REG_STATUS);
+    foreach (waiting[index])
+      if (!gather_complete(waiting[index]))
+        still = 1;
+    if (still && apb_data !== 32'h0)
+      fail($sformatf("%s: STATUS reads 0x%08h with gathers still waiting for beats, expected 0x00000000", name, apb_data));
+    if (!still && (apb_data & ~32'h2) !== 32'h0)
+      fail($sformatf("%s: STATUS reads 0x%08h, expected 0x00000000 or 0x00000002", name, apb_data));
+    if (!still)
+      $display("%s: no gather waits for beats, so IDLE may read either value", name);
+  endtask
+
+  // gathers of the next stepping's cases
+  int late_gather [WARP_SLOTS];
+  int late_next;
+  int late_after;
+
+  // every active lane of every texel and row, with the last flag on texel 3 row 3
+  function automatic void script_gather_beats(input int gather, input bit split);
+    for (int texel = 0; texel < 4; texel++)
+      for (int row = 0; row < 4; row++) begin
+        logic last = 1'(texel == 3 && row == 3);
+        if (split && (texel + row) % 2 == 1) begin
+          script_beat(gather, 0, texel, row, 8'h0F, 1'b0, 0);
+          script_beat(gather, 0, texel, row, 8'hF0, last, 0);
+        end else begin
+          script_full(gather, 0, texel, row, last, 0);
+        end
+      end
+  endfunction
+
+  task automatic wait_sent(input int gather, input int limit, input string text);
+    for (int waited = 0; g_sent[gather] < 0; waited++) begin
+      if (waited > limit) begin
+        fail($sformatf("%s (waited %0d cycles)", text, limit));
+        return;
+      end
+      @(negedge clk);
+    end
+  endtask
+
+  // Every slot of the partition held. The first gather completes alone, its drain is stopped on row 1
+  // by withheld grants, and the gather that waited takes the slot and sends its beats meanwhile.
+  task automatic reuse_setup(input int partition, input int hold);
+    int beats;
+    grant_mode = GRANT_SCRIPT;
+    grant_follow = 1;
+    grant_drive = 16'd0;
+    issue_mode = ISSUE_TEMPLATES;
+    tu_latency_min = 0;
+    tu_latency_max = 0;
+    for (int index = 0; index < WARP_SLOTS; index++)
+      late_gather[index] = push_directed(template(partition, 0, swizzle_of(0, 1, 2, 3), 32'hFFFFFFFF, 1'b0), PICK_FREE);
+    wait_issued(2000);
+    late_next = push_directed(template(partition, 0, swizzle_of(3, 2, 1, 0), 32'hFFFFFFFF, 1'b0), PICK_FREE);
+    late_after = push_directed(template(partition, 0, swizzle_of(1, 0, 3, 2), 32'hFFFFFFFF, 1'b0), PICK_FREE);
+    cycles(60);
+    if (g_sent[late_next] >= 0)
+      fail($sformatf("a gather enters partition %0d while all of its slots are held", partition));
+
+    script_gather_beats(late_gather[0], 1'b0);
+    wait_ports(partition, 4'hF, 0, 400);
+    step_to_row(partition, 1, 20);
+    wait_sent(late_next, 40, "the waiting gather is not taken while the drain of the freed slot waits for grants");
+    if (g_sent[late_next] >= 0)
+      $display("the waiting gather is sent %0d cycles after the beat that completes the gather whose slot it takes",
+               g_sent[late_next] - g_last_beat[late_gather[0]]);
+    if (g_sent[late_next] >= 0 && g_sent[late_next] < g_last_beat[late_gather[0]] + 11)
+      fail("the waiting gather is sent before the drain of the freed slot can have been selected");
+
+    // rows 2 and 3 are still in the SRAMs while the beats for the same rows arrive
+    beats = sent_beats;
+    script_gather_beats(late_next, 1'b1);
+    for (int waited = 0; waited < hold; waited++) begin
+      @(negedge clk);
+      if (!ports_show(partition, 4'hF, 1)) begin
+        fail($sformatf("ports of partition %0d move while no grant is given:%s", partition, port_state(partition)));
+        break;
+      end
+    end
+    if (sent_beats == beats)
+      fail("no beat of the gather that took the slot enters while the drain waits for grants");
+    if (g_sent[late_after] >= 0)
+      fail($sformatf("a second gather enters partition %0d while only one drain has been selected", partition));
+    $display("%0d beats of the gather that took the slot entered while the drain waited for grants", sent_beats - beats);
+  endtask
+
+  task automatic test_late_reuse();
+    int partition = 1;
+    int third;
+    int fourth;
+    int first_done;
+    announce("late reuse", "all 12 slots of partition 1 held, the first drain stopped on row 1 by withheld grants while the gather that takes its slot sends every beat");
+    default_traffic();
+    reuse_setup(partition, 200);
+
+    // the held gather drains unchanged, then the gather that took its slot
+    grant_drive = 16'hFFFF;
+    wait_finished(late_gather[0], 400, "late reuse");
+    wait_finished(late_next, 800, "late reuse");
+    wait_sent(late_after, 400, "the second waiting gather is not taken after the drain of the first");
+
+    announce("late reuse", "two gathers of partition 1 complete back to back, the first drain waits for grants on row 1");
+    grant_drive = 16'd0;
+    third = push_directed(template(partition, 0, swizzle_of(2, 3, 0, 1), 32'hFFFFFFFF, 1'b0), PICK_FREE);
+    fourth = push_directed(template(partition, 0, swizzle_of(0, 1, 2, 3), 32'hFFFFFFFF, 1'b0), PICK_FREE);
+    for (int index = 1; index < 3; index++)
+      for (int texel = 0; texel < 4; texel++)
+        for (int row = 0; row < 4; row++)
+          if (!(texel == 3 && row == 3))
+            script_full(late_gather[index], 0, texel, row, 1'b0, 0);
+    script_full(late_gather[1], 0, 3, 3, 1'b1, 16);
+    script_full(late_gather[2], 0, 3, 3, 1'b1, 0);
+    wait_ports(partition, 4'hF, 0, 400);
+    first_done = rf_wr_reg[32 * partition +: 8] == port_register(late_gather[1], 0) ? 1 : 2;
+    step_to_row(partition, 1, 20);
+    wait_sent(third, 40, "the gather waiting for the slot of the held drain is not taken");
+    for (int waited = 0; waited < 150; waited++) begin
+      @(negedge clk);
+      if (!ports_show(partition, 4'hF, 1)) begin
+        fail($sformatf("ports of partition %0d move while no grant is given:%s", partition, port_state(partition)));
+        break;
+      end
+    end
+    if (!gather_complete(late_gather[3 - first_done]))
+      fail("the second gather is not returned while the first drain waits");
+    if (g_sent[fourth] >= 0)
+      fail("partition 1 takes a gather into the slot of a complete gather whose drain has not been selected");
+
+    grant_drive = 16'hFFFF;
+    wait_finished(late_gather[first_done], 400, "late reuse");
+    wait_finished(late_gather[3 - first_done], 400, "late reuse");
+    wait_sent(fourth, 400, "the last waiting gather is not taken after the second drain");
+    for (int index = 3; index < WARP_SLOTS; index++)
+      script_gather_beats(late_gather[index], 1'b0);
+    script_gather_beats(late_after, 1'b1);
+    script_gather_beats(third, 1'b0);
+    script_gather_beats(fourth, 1'b1);
+    wait_idle(20000);
+    expect_freed("late reuse");
+    grant_mode = GRANT_ALL;
+    grant_follow = 0;
+    end_checks(1);
+  endtask
+
+  task automatic late_core_reset(input bit junk);
+    tu_junk_in_reset = junk;
+    core_reset_assert();
+    cycles(6);
+    grant_mode = GRANT_ALL;
+    grant_follow = 0;
+    core_reset_release();
+    tu_junk_in_reset = 0;
+  endtask
+
+  // With none of their beats returned, twelve gathers enter the partition and the thirteenth waits.
+  task automatic expect_slots(input string name, input int partition, input int taken);
+    int seen = sent_sub_requests;
+    int quiet = 0;
+    tu_hold = 1;
+    issue_mode = ISSUE_TEMPLATES;
+    for (int index = taken; index <= WARP_SLOTS; index++)
+      push_template(template(partition, random_below(8), 12'(random_word()), 32'hFFFFFFFF, 1'b0), PICK_FREE, -1,
+                    BEATS_FULL);
+    while (quiet < 200) begin
+      int previous = sent_sub_requests;
+      @(negedge clk);
+      quiet = sent_sub_requests == previous ? quiet + 1 : 0;
+    end
+    if (sent_sub_requests - seen + taken != WARP_SLOTS)
+      fail($sformatf("%s: partition %0d takes %0d gathers after the core reset with none returned, expected %0d", name,
+                     partition, sent_sub_requests - seen + taken, WARP_SLOTS));
+    tu_hold = 0;
+    wait_idle(20000);
+    expect_freed(name);
+  endtask
+
+  task automatic after_late_reset(input string name, input int partition);
+    cycles(40);
+    expect_credits($sformatf("%s: after the core reset", name));
+    pclk_cycles(4);
+    apb_expect(REG_STATUS, 32'h2);
+    apb_expect(REG_LIVE_TAGS_LO, 32'd0);
+    apb_expect(REG_LIVE_TAGS_HI, 32'd0);
+    expect_slots(name, partition, 0);
+  endtask
+
+  task automatic test_late_reset();
+    announce("late reset", "core reset while the drain of a freed slot of partition 2 waits for grants on row 1 and the gather that took the slot waits with its beats");
+    default_traffic();
+    reuse_setup(2, 60);
+    late_core_reset(1'b1);
+    after_late_reset("late reset", 2);
+
+    // the reset meets the selection, the slot-free pulse, the allocation and the first rows
+    for (int delay = 5; delay <= 13; delay++) begin
+      announce("late reset", $sformatf("core reset %0d cycles after the beat that completes a gather, every slot of partition 0 held and every grant high",
+                                       delay));
+      default_traffic();
+      grant_follow = 1;
+      issue_mode = ISSUE_TEMPLATES;
+      tu_latency_min = 0;
+      tu_latency_max = 0;
+      for (int index = 0; index < WARP_SLOTS; index++)
+        late_gather[index] = push_directed(template(0, 0, swizzle_of(0, 1, 2, 3), 32'hFFFFFFFF, 1'b0), PICK_FREE);
+      wait_issued(2000);
+      late_next = push_directed(template(0, 0, swizzle_of(3, 2, 1, 0), 32'hFFFFFFFF, 1'b0), PICK_FREE);
+      cycles(20);
+      script_gather_beats(late_gather[0], 1'b0);
+      wait_complete(late_gather[0], 400);
+      while (cycle < g_last_beat[late_gather[0]] + delay)
+        @(negedge clk);
+      late_core_reset(1'b0);
+      after_late_reset("late reset", 0);
+    end
+    end_checks(1);
+  endtask
+
+  task automatic test_late_first_access();
+    int first;
+    longint released;
+    longint taken_at;
+    announce("late first access", "an instruction for partition 3 waits on issue_ as rst_n rises after a core reset that cut the held drain of a freed slot");
+    default_traffic();
+    reuse_setup(3, 60);
+    tu_junk_in_reset = 1;
+    core_reset_assert();
+    cycles(3);
+    issue_mode = ISSUE_TEMPLATES;
+    first = (next_gather + template_word.size()) % GATHERS;
+    push_template(template(3, 0, swizzle_of(3, 2, 1, 0), 32'hFFFFFFFF, 1'b0), PICK_FREE, -1, BEATS_FULL);
+    tu_hold = 1;
+    grant_mode = GRANT_ALL;
+    grant_follow = 0;
+    cycles(3);
+    if (!issue_valid)
+      fail("bench error: no instruction on issue_ as rst_n rises");
+    core_reset_release();
+    released = cycle;
+    tu_junk_in_reset = 0;
+    for (int waited = 0; !g_open[first]; waited++) begin
+      if (waited > 8) begin
+        fail("the instruction waiting on issue_ as rst_n rises is not taken in the first 8 cycles after the core reset");
+        break;
+      end
+      @(negedge clk);
+    end
+    taken_at = cycle;
+    wait_sent(first, 40, "the instruction taken after the core reset sends no sub-request");
+    $display("the instruction waiting as rst_n rises is taken after %0d cycles and sent after %0d", taken_at - released,
+             g_sent[first] - released);
+    expect_slots("late first access", 3, 1);
+    end_checks(1);
+  endtask
+
   function automatic void load_format_cases();
     int index;
     for (int texel_format = 0; texel_format < 8; texel_format++) begin
@@ -1406,7 +1667,21 @@
       "exhaustion": test_exhaustion();
       "apb": test_apb();
       "random": test_random();
+      "late_reuse": test_late_reuse();
+      "late_reset": test_late_reset();
+      "late_first_access": test_late_first_access();
       default: fail($sformatf("unknown test %s", test));
     endcase
+
+    // a case of the next stepping after another test, so that the run count stays
+    if ($value$plusargs("late=%s", late_case)) begin
+      test = {"late_", late_case};
+      case (late_case)
+        "reuse": test_late_reuse();
+        "reset": test_late_reset();
+        "first_access": test_late_first_access();
+        default: fail($sformatf("unknown case late=%s", late_case));
+      endcase
+    end
     finish_run();
   end
