diff --git a/tb/abalone_tra_tb.sv b/tb/abalone_tra_tb.sv
index da5858a..79c9990 100644
--- a/tb/abalone_tra_tb.sv
+++ b/tb/abalone_tra_tb.sv
@@ -215,6 +215,13 @@ module abalone_tra_tb;
     int          wrong_clear;
     int          wrong_displaced;
     int          lanes_differ;
+    bit          judged;
+    longint      start;
+    longint      last_cycle;
+    int          overrun_rows;
+    int          either_rows;
+    int          decision      [TRACKS];
+    int          row_seen      [TRACKS];
 
     function new(record_model model, record_plan plan, int set);
       this.model      = model;
@@ -227,6 +234,10 @@ module abalone_tra_tb;
       wrong_clear     = 0;
       wrong_displaced = 0;
       lanes_differ    = 0;
+      judged          = 0;
+      last_cycle      = -1;
+      overrun_rows    = 0;
+      either_rows     = 0;
     endfunction
   endclass
 
@@ -301,6 +312,7 @@ module abalone_tra_tb;
       return;
     end
     head = expected[0];
+    judged_word(head);
     head.model.word(head.set, word_index, data, erase);
     check(c1_first === (word_index == 0), $sformatf("c1_first %b at word %0d of data set %0d", c1_first, word_index, head.set));
 
@@ -326,6 +338,10 @@ module abalone_tra_tb;
           $display("data set %0d track %0d codeword %0d: wrong pair %h with a clear flag", head.set, track, codeword, pair);
       end
       if (head.deadline && job_interval(head.model, track, head.set)) continue;
+      if (head.judged) begin
+        judged_lane(head, track, codeword, pair, flag, data[16 * lane_index +: 16], erase[lane_index]);
+        continue;
+      end
       if (same) continue;
       // Stalled data sets may carry erased rows and abandoned codewords
       if (head.lenient && flag === 1'b1 && pair === 16'd0) begin
@@ -342,6 +358,7 @@ module abalone_tra_tb;
                        data[16 * lane_index +: 16], erase[lane_index], displaced ? ", displaced job" : ""));
     end
 
+    if (head.judged && word_index % 16 == 15) judged_row_end(head);
     words_received++;
     word_index++;
     if (word_index == SET_WORDS) begin
@@ -763,6 +780,9 @@ module abalone_tra_tb;
   int          count_jobs;
   int          count_sets;
   int          count_records;
+  int          count_overruns;
+  int          count_sync_waiting;
+  int          count_backlog_full;
   int          erased_base  [TRACKS];
   bit          overrun_allowed;
   int          abandoned_low;
@@ -780,6 +800,10 @@ module abalone_tra_tb;
     overrun_allowed = 0;
     abandoned_low   = 0;
     abandoned_high  = 0;
+
+    count_overruns     = 0;
+    count_sync_waiting = 0;
+    count_backlog_full = 0;
   endtask
 
   task automatic write_loss(int window, int threshold, int guard);
@@ -816,9 +840,13 @@ module abalone_tra_tb;
     addresses.push_back(REG_RECORDS);
     counts.push_back(count_records);
     addresses.push_back(REG_OVERRUNS);
-    counts.push_back(0);
+    counts.push_back(count_overruns);
     addresses.push_back(REG_JOBS_ABANDONED);
     counts.push_back(abandoned_low);
+    addresses.push_back(REG_SYNC_WAITING);
+    counts.push_back(count_sync_waiting);
+    addresses.push_back(REG_BACKLOG_FULL);
+    counts.push_back(count_backlog_full);
 
     foreach (addresses[index]) begin
       ring_read(addresses[index], value, status);
@@ -896,6 +924,7 @@ module abalone_tra_tb;
     while (sets_received < run.first_set + run.model.data_sets && core_cycle < limit) @(posedge clk_core);
     if (sets_received < run.first_set + run.model.data_sets)
       fail($sformatf("record stopped after %0d of %0d data sets", sets_received - run.first_set, run.model.data_sets));
+    count_backlog_full += backlog_overflows(run);
     repeat (40) @(posedge clk_core);
   endtask
 
@@ -968,6 +997,265 @@ module abalone_tra_tb;
     end
   endfunction
 
+  // ==========================================================================
+  // Record end, backlog and sync marks while the record end waits
+  // ==========================================================================
+
+  // A row is fetched after the word four rows ahead of it has been taken,
+  // since the fetch, output, select and skid stages hold fewer words than that
+  localparam int FETCH_AHEAD = 64;
+
+  localparam int ROW_WRITTEN = 0;
+  localparam int ROW_OVERRUN = 1;
+  localparam int ROW_EITHER  = 2;
+
+  longint accepted_cycles [$];
+
+  // Every data set of the record checked row by row by the overrun rule
+  task automatic judge_record(record_run run);
+    foreach (run.sets[set]) begin
+      run.sets[set].judged = 1;
+      run.sets[set].start  = run.start;
+    end
+  endtask
+
+  // The rule is taken at both ends of the time in which the row can have been
+  // fetched; a row that the fetch time decides may come either way, but whole
+  task automatic judged_word(expected_set head);
+    if (word_index == SET_WORDS - 1) head.last_cycle = core_cycle;
+    if (head.judged && word_index % 16 == 0) begin
+      longint early;
+      early = accepted_cycles.size() >= FETCH_AHEAD ? accepted_cycles[0] : head.start;
+      for (int track = 0; track < TRACKS; track++) begin
+        head.decision[track] = head.model.overrun_decision(track, head.set, word_index / 16,
+                                                           early - head.start, core_cycle - head.start);
+        head.row_seen[track] = -1;
+      end
+    end
+    accepted_cycles.push_back(core_cycle);
+    if (accepted_cycles.size() > FETCH_AHEAD) void'(accepted_cycles.pop_front());
+  endtask
+
+  function automatic void judged_lane(expected_set head, int track, int codeword, logic [15:0] pair, bit flag,
+                                      logic [15:0] model_pair, bit model_flag);
+    bit    written;
+    bit    erased;
+    string wanted;
+    written = pair === model_pair && flag === model_flag;
+    erased  = pair === 16'd0 && flag === 1'b1;
+    case (head.decision[track])
+      ROW_WRITTEN: if (written) return;
+      ROW_OVERRUN: if (erased) return;
+      default: begin
+        if (written != erased) begin
+          if (head.row_seen[track] < 0) head.row_seen[track] = erased;
+          else if (head.row_seen[track] != erased)
+            fail($sformatf("data set %0d track %0d row %0d erased only in part, at cycle %0d",
+                           head.set, track, codeword / 4, core_cycle));
+        end
+        if (written || erased) return;
+        head.row_seen[track] = ROW_EITHER;
+      end
+    endcase
+    head.lanes_differ++;
+    wanted = head.decision[track] == ROW_OVERRUN ? "erased by overrun"
+             : $sformatf("%h erase %b%s", model_pair, model_flag, head.decision[track] == ROW_EITHER ? " or erased" : "");
+    if (head.lanes_differ <= 4)
+      fail($sformatf("data set %0d word %0d (track %0d codeword %0d) at cycle %0d: got %h erase %b, expected %s",
+                     head.set, word_index, track, codeword, core_cycle, pair, flag, wanted));
+  endfunction
+
+  // Overrun rows of the row just sent, counted for OVERRUNS
+  function automatic void judged_row_end(expected_set head);
+    int row;
+    row = word_index / 16;
+    for (int track = 0; track < TRACKS; track++) begin
+      if (head.decision[track] == ROW_EITHER && head.row_seen[track] == -1)
+        fail($sformatf("data set %0d track %0d row %0d: overrun not told apart from the model's erasure",
+                       head.set, track, row));
+      if (head.decision[track] == ROW_EITHER) head.either_rows++;
+      if (head.decision[track] == ROW_OVERRUN || (head.decision[track] == ROW_EITHER && head.row_seen[track] == 1)) begin
+        head.overrun_rows++;
+        count_overruns++;
+      end
+    end
+    if (row == CODEWORDS / 4 - 1)
+      $display("data set %0d: %0d track rows erased by overrun, %0d rows decided by the fetch time",
+               head.set, head.overrun_rows, head.either_rows);
+  endfunction
+
+  function automatic int backlog_overflows(record_run run);
+    longint ends [$];
+    foreach (run.sets[set]) ends.push_back(run.sets[set].last_cycle < 0 ? -1 : run.sets[set].last_cycle - run.start);
+    return run.model.backlog_full(ends);
+  endfunction
+
+  // c1_ready low from row row of data set set, for length cycles or until
+  // 100 cycles after the last closing mark
+  task automatic long_stall(input record_plan plan, input int set, input int row, input int length,
+                            input bit to_closing, output record_run run, output longint release_cycle);
+    longint stall_start;
+    start_record(plan, run);
+    judge_record(run);
+    do begin
+      @(posedge clk_core);
+      #(core_period / 4.0);
+    end while (!(sets_received == run.first_set + set && word_index >= 16 * row && c1_valid === 1'b1));
+    ready_mode  = READY_LOW;
+    stall_start = core_cycle;
+    release_cycle = to_closing ? run.start + run.model.last_close() + 100 : stall_start + length;
+    wait_until(release_cycle);
+    ready_mode = READY_HIGH;
+    $display("c1_ready low from cycle %0d to %0d (%0d cycles) in data set %0d", stall_start, core_cycle,
+             core_cycle - stall_start, set);
+    for (int track = 0; track < TRACKS; track++)
+      if (run.model.tracks[track].present)
+        $display("  track %0d: backlog %0d at the release, %0d intervals", track,
+                 run.model.backlog(track, set, release_cycle - run.start), run.model.tracks[track].intervals.size());
+    finish_record(run);
+    $display("%0d of %0d data sets of the stalled record arrived", sets_received - run.first_set, run.model.data_sets);
+  endtask
+
+  // Exactly the record's data sets reached C1, and nothing after them
+  task automatic sets_seen(record_run run);
+    repeat (200) @(posedge clk_core);
+    check(sets_received - run.first_set == run.model.data_sets && word_index == 0 && c1_valid !== 1'b1,
+          $sformatf("%0d data sets of the record seen at C1 and word %0d waiting, %0d expected",
+                    sets_received - run.first_set, word_index, run.model.data_sets));
+    expect_read(REG_DATA_SETS, count_sets, "DATA_SETS after the record");
+  endtask
+
+  // Long stalls within the backlog: every data set arrives in order, rows
+  // that later intervals overwrote erased, the others as written
+  task automatic record_end_stalls();
+    record_plan plan;
+    record_run  run;
+    longint     release_cycle;
+    int         backlog;
+    cycle_limit += 50000;
+
+    // From row 10 of data set 1 for 9,000 cycles
+    plan = new_plan(8);
+    for (int track = 0; track < TRACKS; track++) plan.skew[track] = source.range(0, 100);
+    long_stall(plan, 1, 10, 9000, 0, run, release_cycle);
+    backlog = run.model.backlog(0, 1, release_cycle - run.start);
+    check(backlog == 5 && run.model.data_sets == 8, $sformatf("stall in data set 1 not built as intended: backlog %0d", backlog));
+    check(run.sets[0].overrun_rows == 0 && run.sets[6].overrun_rows == 0 && run.sets[7].overrun_rows == 0,
+          "overrun rows in data set 0, 6 or 7");
+    for (int set = 2; set <= 5; set++)
+      check(run.sets[set].overrun_rows == TRACKS * CODEWORDS / 4,
+            $sformatf("data set %0d: %0d overrun rows, every row overwritten", set, run.sets[set].overrun_rows));
+
+    // From data set 2 until every track has found its closing mark
+    plan = new_plan(8);
+    for (int track = 0; track < TRACKS; track++) plan.skew[track] = source.range(0, 100);
+    long_stall(plan, 2, 0, 0, 1, run, release_cycle);
+    backlog = run.model.backlog(0, 2, release_cycle - run.start);
+    check(backlog == 6, $sformatf("stall to the closing marks not built as intended: backlog %0d", backlog));
+    for (int set = 0; set < 8; set++)
+      if (set >= 3 && set <= 5)
+        check(run.sets[set].overrun_rows == TRACKS * CODEWORDS / 4,
+              $sformatf("data set %0d: %0d overrun rows, every row overwritten", set, run.sets[set].overrun_rows));
+      else if (set != 2)
+        check(run.sets[set].overrun_rows == 0,
+              $sformatf("data set %0d: %0d overrun rows, none overwritten", set, run.sets[set].overrun_rows));
+    check_counters();
+  endtask
+
+  // A record whose sync mark comes offset cycles after the last closing mark
+  // of run, while the record end waits
+  task automatic lose_record(input record_run run, input int offset, output track_stimulus lost,
+                             output longint lost_start);
+    record_plan plan;
+    plan       = new_plan(1);
+    lost       = build_stimulus(plan);
+    lost_start = run.start + run.model.last_close() + offset - lost.bit_cycle(0, lost.body[0] + MARK_BITS - 1);
+    wait_until(lost_start - 2);
+    pending_start    = lost_start;
+    pending_stimulus = lost;
+    stimulus_pending = 1;
+  endtask
+
+  // SYNC_WAITING for the lost record once run has ended
+  function automatic int lost_marks(record_run run, track_stimulus lost, longint lost_start);
+    int marks;
+    marks = run.model.waiting_marks(lost, lost_start - run.start, run.sets[run.sets.size() - 1].last_cycle - run.start);
+    foreach (run.model.problems[index]) fail({"lost record not decided by the rules: ", run.model.problems[index]});
+    count_sync_waiting += marks;
+    return marks;
+  endfunction
+
+  // After a full drop in the last interval the record end waits for the
+  // jobs and the last data set. A record inside that gap is lost whole and
+  // counted; the next one after it is taken.
+  task automatic sync_in_gap();
+    record_plan    plan;
+    record_run     run;
+    track_stimulus lost;
+    longint        lost_start;
+    longint        closing;
+    longint        gap;
+    int            marks;
+    logic [31:0]   waiting;
+    logic [31:0]   status_value;
+    logic [7:0]    status;
+
+    plan = new_plan(2);
+    for (int track = 0; track < TRACKS; track++) begin
+      for (int codeword = 2; codeword <= 7; codeword++) plan.invalidate(track, 1, codeword);
+      plan.burst(track, 1, 8, 300);
+    end
+    start_record(plan, run);
+    closing = run.start + run.model.last_close();
+    lose_record(run, 300, lost, lost_start);
+
+    // Read while the record end waits
+    wait_until(closing + 500);
+    ring_read(REG_SYNC_WAITING, waiting, status);
+    check(status === STATUS_DONE, $sformatf("SYNC_WAITING status %h", status));
+    ring_read(REG_STATUS, status_value, status);
+    check(status === STATUS_DONE && status_value[16] === 1'b1,
+          $sformatf("STATUS %h while the record end waits", status_value));
+    finish_record(run);
+    gap = run.sets[run.sets.size() - 1].last_cycle - closing;
+    $display("FIGURE least_gap_full_drop %0d", gap);
+    marks = lost_marks(run, lost, lost_start);
+    check(marks == TRACKS && gap > 300 + 2 * MERGE_LATENCY,
+          $sformatf("record inside the gap not built as intended: %0d marks, gap %0d", marks, gap));
+    check(waiting === marks, $sformatf("SYNC_WAITING %0d while the record end waits, %0d marks", waiting, marks));
+
+    // The next record, after the gap and after the lost one
+    wait_until(lost_start + lost.bits[0].size() / 2 + 100);
+    plan = new_plan(2);
+    plan.burst(5, 0, 60, 200);
+    play_record(plan, run);
+    sets_seen(run);
+  endtask
+
+  // Tracks leave the record at different intervals during a long stall;
+  // a track that has left keeps its backlog until its data sets are sent
+  task automatic leave_in_stall();
+    record_plan plan;
+    record_run  run;
+    longint     release_cycle;
+    plan = new_plan(6);
+    for (int track = 0; track < TRACKS; track++) plan.skew[track] = source.range(0, 30);
+    plan.destroy_mark(2, 2);
+    plan.destroy_mark(2, 3);
+    plan.destroy_mark(8, 3);
+    plan.destroy_mark(8, 4);
+    plan.destroy_mark(13, 4);
+    plan.destroy_mark(13, 5);
+    long_stall(plan, 1, 0, 7000, 0, run, release_cycle);
+    check(run.model.tracks[2].left && run.model.tracks[2].intervals.size() == 3
+          && run.model.tracks[8].left && run.model.tracks[8].intervals.size() == 4
+          && run.model.tracks[13].left && run.model.tracks[13].intervals.size() == 5
+          && run.model.data_sets == 6 && release_cycle - run.start > run.model.tracks[13].intervals[4].event_cycle,
+          "leaving tracks not built as intended");
+    sets_seen(run);
+    check_counters();
+  endtask
+
   // ==========================================================================
   // Resets
   // ==========================================================================
@@ -1065,6 +1353,7 @@ module abalone_tra_tb;
             $sformatf("full drop (%s skew): first word %0d cycles after the latest mark, budget %0d",
                       names[shape], latency, 156 * rounds + 100));
     end
+    sync_in_gap();
     check_counters();
   endtask
 
@@ -1187,6 +1476,7 @@ module abalone_tra_tb;
     expect_write(REG_CLEAR, 1, STATUS_DONE, 0, "CLEAR");
     clear_counts();
     deadline_stall();
+    record_end_stalls();
   endtask
 
   // Reset settings, under which a one-bit slip trips the window within window plus guard
@@ -1545,7 +1835,9 @@ module abalone_tra_tb;
     record_run   run;
     logic [31:0] value;
     logic [7:0]  status;
-    logic [7:0]  unmapped [6] = '{8'h05, 8'h0F, 8'h45, 8'h4F, 8'h80, 8'hFF};
+    logic [7:0]  unmapped [6] = '{8'h05, 8'h0F, 8'h47, 8'h4F, 8'h80, 8'hFF};
+    track_stimulus lost;
+    longint        lost_start;
 
     // Reset values
     expect_read(REG_ID, ID_VALUE, "ID");
@@ -1553,6 +1845,8 @@ module abalone_tra_tb;
     expect_read(REG_TRACK_ENABLE, TRACK_ENABLE_RESET, "TRACK_ENABLE");
     expect_read(REG_STATUS, 0, "STATUS");
     expect_read(REG_CLEAR, 0, "CLEAR");
+    expect_read(REG_SYNC_WAITING, 0, "SYNC_WAITING");
+    expect_read(REG_BACKLOG_FULL, 0, "BACKLOG_FULL");
     check_counters();
     foreach (unmapped[index]) begin
       ring_read(unmapped[index], value, status);
@@ -1577,6 +1871,8 @@ module abalone_tra_tb;
     expect_write(REG_DATA_SETS, 32'h1, STATUS_REFUSED, 0, "DATA_SETS");
     expect_write(REG_LOSSES + 8'd3, 32'h1, STATUS_REFUSED, 0, "LOSSES[3]");
     expect_write(REG_RECORDS, 32'h1, STATUS_REFUSED, 0, "RECORDS");
+    expect_write(REG_SYNC_WAITING, 32'h1, STATUS_REFUSED, 0, "SYNC_WAITING");
+    expect_write(REG_BACKLOG_FULL, 32'h1, STATUS_REFUSED, 0, "BACKLOG_FULL");
 
     // Packets for other nodes and other operations pass one cycle later
     ring_pass(OP_READ, 1, REG_LOSS, 32'd0);
@@ -1631,7 +1927,9 @@ module abalone_tra_tb;
     check(status === STATUS_DONE && value[15:0] === 16'hFFFF && value[16] === 1'b1 && value[17] === 1'b0
           && value[23:18] === 0 && (value[31:24] >> ENGINE_COUNT) == 0,
           $sformatf("STATUS %h in the middle of a record", value));
+    lose_record(run, 100, lost, lost_start);
     finish_record(run);
+    check(lost_marks(run, lost, lost_start) == TRACKS, "record inside the gap of the counters record not built as intended");
     ring_read(REG_STATUS, value, status);
     check(status === STATUS_DONE && value[31:16] === 0, $sformatf("STATUS %h after the record", value));
     check_counters();
@@ -1675,6 +1973,7 @@ module abalone_tra_tb;
     wait_until(run.start + 1000);
     write_enable(16'hFFBF);
     finish_record(run);
+    sets_seen(run);
     latency = run.sets[0].first_cycle - mark_cycle(run, 0);
     $display("FIGURE missed_mark_latency %0d", latency);
     check(latency > 0 && latency <= 100, $sformatf("data set 0 with a missed mark leaves %0d cycles after the latest mark", latency));
@@ -1688,9 +1987,11 @@ module abalone_tra_tb;
     plan = new_plan(2);
     plan.burst(2, 1, 30, 300);
     play_record(plan, run);
+    sets_seen(run);
     check(!run.model.tracks[6].present, "disabled track present in the model");
     write_enable(16'hFFFF);
     check_counters();
+    leave_in_stall();
   endtask
 
   task automatic test_random();
diff --git a/tb/framing_cases_tb.sv b/tb/framing_cases_tb.sv
index 9546b78..7ebd91b 100644
--- a/tb/framing_cases_tb.sv
+++ b/tb/framing_cases_tb.sv
@@ -95,6 +95,7 @@ module framing_cases_tb;
   int            word_index;
   bit            skipping    = 0;
   int            words_skipped;
+  int            skip_words  = -1;
 
   always @(posedge clk_core) core_cycle <= core_cycle + 1;
 
@@ -112,6 +113,10 @@ module framing_cases_tb;
 
     if (c1_valid === 1'b1 && c1_ready && skipping) begin
       words_skipped++;
+      if (words_skipped > SET_WORDS)
+        check(c1_erase === 4'hF && c1_data === 64'd0,
+              $sformatf("word %0d after data set 0: %h %b, expected erased by overrun", words_skipped - 1, c1_data, c1_erase));
+      if (words_skipped == skip_words) skipping = 0;
     end else if (c1_valid === 1'b1 && c1_ready) begin
       logic [63:0] data;
       logic [3:0]  erase;
@@ -184,22 +189,29 @@ module framing_cases_tb;
     end
   endtask
 
-  // Record A ends while track 2's job of its last interval still waits for
-  // an engine. c1_ready is held low through A's data set 0 until every track
-  // is five intervals ahead of the aligner, which then ends A once the last
-  // track closes, without its later data sets. Record B's sync mark on track
-  // 2 comes six codewords after A's closing mark, so that a backward decode
-  // from it runs on into A's codewords without a trip. Only B is checked.
+  // Record A ends only after its last data set and every job. c1_ready is
+  // held low through A's data set 0 until every track has ended interval 5,
+  // so that A's data sets 0 to 5 are overrun and 6 and 7 are sent as
+  // written. A lost record's sync mark comes on track 2 six codewords after
+  // A's closing mark, while track 2's job of A still waits for an engine:
+  // the framers find it while A's record end waits, and it starts nothing.
+  // Record B follows after the gap and is checked in full.
   task automatic test_waiting_job(random_source source);
     record_plan    first_plan;
+    record_plan    lost_plan;
     record_plan    next_plan;
     track_stimulus first_stimulus;
+    track_stimulus lost_stimulus;
     record_model   first_model;
+    record_model   next_model;
     int            first_bits;
+    int            lost_bits;
+    int            lost_sync;
     longint        release_cycle;
     longint        stall_start;
     longint        sync_cycle;
     longint        end_cycle;
+    longint        next_sync;
     bit            waiting_at_sync;
 
     // Record A: eight intervals, track 2 latest, a job on every track at the
@@ -217,25 +229,39 @@ module framing_cases_tb;
     check(first_model.problems.size() == 0 && first_model.data_sets == 8 && first_model.jobs == 16,
           "record A not built as intended");
 
-    // Record B: every sync mark at the bit where track 2's lands 102 bits
+    // Lost record: every sync mark at the bit where track 2's lands 102 bits
     // (six codewords) after A's closing mark
     first_bits = first_stimulus.bits[2].size();
-    next_plan  = new(2);
+    lost_plan  = new(1);
+    lost_plan.fill(source);
+    for (int track = 0; track < TRACKS; track++) begin
+      lost_plan.prefix[track]   = first_stimulus.bits[track];
+      lost_plan.preamble[track] = 54 + 2 * (first_plan.skew[2] - first_plan.skew[track]);
+    end
+    lost_stimulus = build_stimulus(lost_plan, first_bits / 2);
+    lost_sync     = lost_stimulus.body[2];
+
+    // Record B: sync marks 3,000 cycles after the lost record's end
+    lost_bits = lost_stimulus.bits[2].size();
+    next_plan = new(2);
     next_plan.fill(source);
     for (int track = 0; track < TRACKS; track++) begin
-      next_plan.prefix[track]   = first_stimulus.bits[track];
-      next_plan.preamble[track] = 54 + 2 * (first_plan.skew[2] - first_plan.skew[track]);
+      next_plan.prefix[track]   = lost_stimulus.bits[track];
+      next_plan.preamble[track] = 6000 + lost_bits - lost_stimulus.bits[track].size();
     end
-    stimulus = build_stimulus(next_plan, first_bits / 2);
-    model    = new(LOSS_RESET, 16'hFFFF);
-    model.run(stimulus);
-    check(model.problems.size() == 0 && model.data_sets == 2 && model.present_mask() == 32'hFFFF,
+    stimulus = build_stimulus(next_plan, lost_bits / 2);
+    next_model = new(LOSS_RESET, 16'hFFFF);
+    next_model.run(stimulus);
+    check(next_model.problems.size() == 0 && next_model.data_sets == 2 && next_model.present_mask() == 32'hFFFF,
           "record B not built as intended");
-    model_ready = 1;
 
-    set_index     = 0;
+    // A's data sets 0 to 5 go uncompared, then 6 and 7 against the model
+    model         = first_model;
+    model_ready   = 1;
+    set_index     = 6;
     word_index    = 0;
     words_skipped = 0;
+    skip_words    = 6 * SET_WORDS;
     skipping      = 1;
     @(posedge clk_core);
     start = core_cycle + 2;
@@ -255,28 +281,31 @@ module framing_cases_tb;
     c1_ready = 1'b1;
     $display("FIGURE waiting_job_stall_cycles %0d", core_cycle - stall_start);
 
-    // Track 2's next sync mark, and whether its job of A still waits then
-    sync_cycle      = -1;
-    end_cycle       = -1;
-    waiting_at_sync = 0;
-    while (sync_cycle < 0 && core_cycle < start + first_bits / 2 + 3000) begin
+    // The lost record's sync mark on track 2, with A's job of track 2 still
+    // waiting; input and framer registers take a few cycles beyond its last bit
+    sync_cycle = start + lost_stimulus.bit_cycle(2, lost_sync + MARK_BITS - 1) + 4;
+    end_cycle  = -1;
+    while (core_cycle < sync_cycle) @(posedge clk_core);
+    waiting_at_sync = dut.u_dispatcher.waiting[2];
+    while (end_cycle < 0 && core_cycle < sync_cycle + 3 * 2048 + 3000) begin
       @(posedge clk_core);
       if (dut.u_record_control.record_end === 1'b1) end_cycle = core_cycle;
-      if (end_cycle >= 0 && dut.gen_track[2].u_framer.sync_found === 1'b1) begin
-        sync_cycle      = core_cycle;
-        waiting_at_sync = dut.u_dispatcher.waiting[2];
-      end
     end
-    check(end_cycle >= 0 && sync_cycle >= 0 && waiting_at_sync,
-          $sformatf("track 2's job of record A not waiting at its next sync mark (end %0d, sync %0d)",
-                    end_cycle, sync_cycle));
-    skipping = 0;
-    while (dut.u_dispatcher.waiting[2] === 1'b1 && core_cycle < sync_cycle + 2048) @(posedge clk_core);
-    $display("FIGURE waiting_job_words_of_a %0d", words_skipped);
-    $display("FIGURE waiting_job_sync_after_end %0d", sync_cycle - end_cycle);
-    $display("FIGURE waiting_job_grant_after_sync %0d", core_cycle - sync_cycle);
-
-    while (set_index < model.data_sets && core_cycle < sync_cycle + 3 * 2048 + 3000) @(posedge clk_core);
+    next_sync = start + stimulus.bit_cycle(2, stimulus.body[2] + MARK_BITS - 1);
+    check(waiting_at_sync && end_cycle > sync_cycle && next_sync > end_cycle + 500,
+          $sformatf("lost record not inside the gap with track 2's job of A waiting (waiting %0d, sync %0d, end %0d, B %0d)",
+                    waiting_at_sync, sync_cycle, end_cycle, next_sync));
+    check(set_index == 8 && word_index == 0 && words_skipped == skip_words,
+          $sformatf("record A: %0d words uncompared, then %0d data sets and %0d words before its end",
+                    words_skipped, set_index - 6, word_index));
+    $display("FIGURE waiting_job_end_after_lost_sync %0d", end_cycle - sync_cycle);
+    $display("FIGURE waiting_job_end_after_closing %0d", end_cycle - (start + first_model.last_close()));
+
+    // Record B in full
+    model      = next_model;
+    set_index  = 0;
+    word_index = 0;
+    while (set_index < model.data_sets && core_cycle < next_sync + 3 * 2048 + 3000) @(posedge clk_core);
     check(set_index == model.data_sets, $sformatf("waiting_job: only %0d of %0d data sets of record B arrived",
                                                   set_index, model.data_sets));
     $display("waiting_job: %0d data sets, %0d failures so far", model.data_sets, failures);
diff --git a/tb/tra_model_pkg.sv b/tb/tra_model_pkg.sv
index 56a19e0..09dd7ea 100644
--- a/tb/tra_model_pkg.sv
+++ b/tb/tra_model_pkg.sv
@@ -25,6 +25,12 @@ package tra_model_pkg;
   // Events closer than this in time are taken as unordered
   localparam int TIMING_MARGIN = 24;
 
+  // Intervals that a track's backlog holds
+  localparam int BACKLOG_LIMIT = 7;
+
+  // Cycles that the merge may take beyond a mark's last bit to end its interval
+  localparam int MERGE_LATENCY = 64;
+
   localparam logic [15:0] SYNC_MARK    = 16'hE001;
   localparam logic [15:0] RESYNC_MARK  = 16'h6001;
   localparam logic [15:0] CLOSING_MARK = 16'hA001;
@@ -42,6 +48,8 @@ package tra_model_pkg;
   localparam logic [7:0] REG_JOBS_POSTED    = 8'h42;
   localparam logic [7:0] REG_JOBS_ABANDONED = 8'h43;
   localparam logic [7:0] REG_RECORDS        = 8'h44;
+  localparam logic [7:0] REG_SYNC_WAITING   = 8'h45;
+  localparam logic [7:0] REG_BACKLOG_FULL   = 8'h46;
 
   localparam logic [31:0] ID_VALUE           = 32'h5452_0000 + ENGINE_COUNT;
   localparam logic [31:0] LOSS_RESET         = 32'h000F_0210;
@@ -771,6 +779,113 @@ package tra_model_pkg;
       return sum;
     endfunction
 
+    // ------------------------------------------------------------------------
+    // Backlog, overrun and record end
+    // ------------------------------------------------------------------------
+
+    // Intervals of the track that have ended by the cycle, from data set set on,
+    // once the data sets before it have been sent
+    function int backlog(int track, int set, longint cycle);
+      int count;
+      count = 0;
+      if (!tracks[track].present) return 0;
+      for (int interval = set; interval < tracks[track].intervals.size(); interval++)
+        if (tracks[track].intervals[interval].event_cycle <= cycle) count++;
+      return count > BACKLOG_LIMIT ? BACKLOG_LIMIT : count;
+    endfunction
+
+    function bit closed_by(int track, longint cycle);
+      int last;
+      last = tracks[track].intervals.size() - 1;
+      if (!(tracks[track].ended || tracks[track].left) || last < 0) return 0;
+      return tracks[track].intervals[last].event_cycle <= cycle;
+    endfunction
+
+    // Data words of the interval whose four codewords have been cut by the cycle
+    function int words_cut(int track, int interval, longint cycle);
+      int count;
+      count = 0;
+      if (interval >= tracks[track].intervals.size()) return 0;
+      for (int row = 0; row < CODEWORDS / 4; row++) begin
+        int last_bit;
+        last_bit = tracks[track].intervals[interval].start + MARK_BITS + CODEWORD_BITS * (4 * row + 4) - 1;
+        if (stimulus.bit_cycle(track, last_bit) > cycle) break;
+        count++;
+      end
+      return count;
+    endfunction
+
+    // Row sent erased by overrun if fetched at the cycle
+    function bit row_overrun(int track, int set, int row, longint cycle);
+      int count;
+      count = backlog(track, set, cycle);
+      if (count >= 3) return 1;
+      if (count == 2 && !closed_by(track, cycle)) return words_cut(track, set + 2, cycle) + 2 > row;
+      return 0;
+    endfunction
+
+    // Row of a present track fetched between the cycles early and late:
+    // 0 sent as written, 1 erased by overrun, 2 either (the fetch time decides)
+    function int overrun_decision(int track, int set, int row, longint early, longint late);
+      if (!tracks[track].present || set >= tracks[track].intervals.size()) return 0;
+      if (!row_overrun(track, set, row, late)) return 0;
+      if (row_overrun(track, set, row, early - MERGE_LATENCY)) return 1;
+      return 2;
+    endfunction
+
+    // Interval ends that found the backlog full, given the cycle at which each
+    // data set was sent (-1 for one never sent)
+    function int backlog_full(longint set_end [$]);
+      int count;
+      count = 0;
+      for (int track = 0; track < TRACKS; track++) begin
+        if (!tracks[track].present) continue;
+        for (int interval = 0; interval < tracks[track].intervals.size(); interval++) begin
+          longint ended;
+          int     held;
+          ended = tracks[track].intervals[interval].event_cycle;
+          held  = interval;
+          for (int set = 0; set < interval && set < set_end.size(); set++)
+            if (set_end[set] >= 0 && set_end[set] < ended) held--;
+          if (held >= BACKLOG_LIMIT) count++;
+        end
+      end
+      return count;
+    endfunction
+
+    // Latest mark that ends the record on a track that ended or left it
+    function int last_close();
+      int latest;
+      latest = -1;
+      for (int track = 0; track < TRACKS; track++)
+        if (closed_by(track, 64'h7FFF_FFFF) && tracks[track].intervals[tracks[track].intervals.size() - 1].event_cycle > latest)
+          latest = tracks[track].intervals[tracks[track].intervals.size() - 1].event_cycle;
+      return latest;
+    endfunction
+
+    // Sync marks of the next stimulus, started offset cycles after this
+    // record, that tracks which ended or left the record find while the
+    // record end waits at cycle record_end
+    function int waiting_marks(track_stimulus next, longint offset, longint record_end);
+      int count;
+      count = 0;
+      for (int track = 0; track < TRACKS; track++) begin
+        longint closed;
+        if (!closed_by(track, 64'h7FFF_FFFF)) continue;
+        closed = tracks[track].intervals[tracks[track].intervals.size() - 1].event_cycle;
+        for (int position = 0; position + MARK_BITS <= next.bits[track].size(); position++) begin
+          longint found;
+          if (next.get16(track, position) != SYNC_MARK) continue;
+          found = offset + next.bit_cycle(track, position + MARK_BITS - 1);
+          if ((found > closed - TIMING_MARGIN && found < closed + MERGE_LATENCY)
+              || (found > record_end - MERGE_LATENCY && found < record_end + TIMING_MARGIN))
+            problems.push_back($sformatf("track %0d finds a sync mark close to its end or to the record end", track));
+          if (found > closed && found < record_end) count++;
+        end
+      end
+      return count;
+    endfunction
+
     // Clear lanes whose pair differs from the one written on tape
     function int wrong_clear(record_plan plan);
       int count;
@@ -967,6 +1082,31 @@ package tra_model_pkg;
 
     errors += expect_equal("jobs", model.jobs, 4);
     errors += expect_equal("wrong clear pairs", model.wrong_clear(plan), 1);
+
+    // Backlog and overrun on the same record: track 0 clean, track 4 left
+    // after interval 1, track 12 absent
+    begin
+      int ended [3];
+      int late;
+      foreach (ended[interval]) ended[interval] = model.tracks[0].intervals[interval].event_cycle;
+      late = ended[2] + 10000;
+      errors += expect_equal("backlog of data set 0 at the end", model.backlog(0, 0, late), 3);
+      errors += expect_equal("backlog of data set 1 at the end", model.backlog(0, 1, late), 2);
+      errors += expect_equal("backlog before interval 0 ends", model.backlog(0, 0, ended[0] - 1), 0);
+      errors += expect_equal("backlog of a track that left", model.backlog(4, 1, late), 1);
+      errors += expect_equal("backlog of an absent track", model.backlog(12, 0, late), 0);
+      errors += expect_equal("track 0 closed before its closing mark", model.closed_by(0, ended[2] - 1), 0);
+      errors += expect_equal("track 4 closed", model.closed_by(4, late), 1);
+      errors += expect_equal("words cut at the mark", model.words_cut(0, 2, ended[1]), 0);
+      errors += expect_equal("words cut of a whole interval", model.words_cut(0, 2, ended[2]), 60);
+      errors += expect_equal("overrun at backlog 3", model.row_overrun(0, 0, 59, late), 1);
+      errors += expect_equal("overrun at backlog 2, closed", model.row_overrun(0, 1, 0, late), 0);
+      errors += expect_equal("overrun at backlog 2, row 1", model.row_overrun(0, 0, 1, ended[1] + 2), 1);
+      errors += expect_equal("overrun at backlog 2, row 2", model.row_overrun(0, 0, 2, ended[1] + 2), 0);
+      errors += expect_equal("overrun at backlog 1", model.row_overrun(0, 0, 0, ended[0] + 2), 0);
+      errors += expect_equal("overrun either way", model.overrun_decision(0, 0, 1, ended[1] - 1, ended[1] + 2), 2);
+      errors += expect_equal("last closing mark", model.last_close(), model.tracks[10].intervals[2].event_cycle);
+    end
     return errors;
   endfunction
 
