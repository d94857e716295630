diff --git a/tb/abalone_tra_tb.sv b/tb/abalone_tra_tb.sv
index f89a5ca..a285c3b 100644
--- a/tb/abalone_tra_tb.sv
+++ b/tb/abalone_tra_tb.sv
@@ -1652,6 +1652,7 @@ module abalone_tra_tb;
           $sformatf("late slip at D %0d: loss %0d at D %0d, job %0d, displaced %0d, stop %0d",
                     LATE_DECLARATION + 1, late.loss, late.declaration, late.job, late.displaced, late.stop));
     check_counters();
+    six_engine_slips();
   endtask
 
   task automatic test_edges();
@@ -1738,6 +1739,7 @@ module abalone_tra_tb;
           && run.model.tracks[4].intervals[1].job && run.model.tracks[5].intervals[1].job,
           "buffer 2 record not built as intended");
     check_counters();
+    six_engine_tails();
   endtask
 
   task automatic test_core_reset();
@@ -2096,6 +2098,232 @@ module abalone_tra_tb;
     end
     ready_mode = READY_HIGH;
     check_counters();
+    six_engine_random();
+  endtask
+
+  // ==========================================================================
+  // Six-engine traffic
+  // ==========================================================================
+
+  // Jobs posted in one cycle go to the lowest free engines, lower track first
+  // (specification, section 1), so a wave of jobs posted together onto idle
+  // engines puts its n-th track on engine n. With two engines the same jobs
+  // queue, and every check below holds for both.
+
+  // Every track of the wave posts a job in the interval, all in one cycle,
+  // and no other track posts one before them
+  function automatic bit wave_posted(record_model model, int interval, int tracks [$]);
+    bit member [TRACKS];
+    int cycle;
+    if (model.problems.size() != 0) return 0;
+    foreach (member[track]) member[track] = 0;
+    foreach (tracks[index]) begin
+      interval_result result;
+      if (!job_interval(model, tracks[index], interval)) return 0;
+      result = model.tracks[tracks[index]].intervals[interval];
+      if (index == 0) cycle = result.event_cycle;
+      if (result.event_cycle != cycle) return 0;
+      member[tracks[index]] = 1;
+    end
+    for (int track = 0; track < TRACKS; track++)
+      if (!member[track] && job_interval(model, track, interval)
+          && model.tracks[track].intervals[interval].event_cycle <= cycle) return 0;
+    return 1;
+  endfunction
+
+  function automatic bit wave_decided(record_plan plan, int waves [$][$]);
+    record_model model;
+    model = new(loss_value, enable_value);
+    model.run(build_stimulus(plan));
+    foreach (waves[interval])
+      if (!wave_posted(model, interval, waves[interval])) return 0;
+    return 1;
+  endfunction
+
+  // The data set is held from its ninth row until 200 cycles before the
+  // marks that end the next interval, so that its last rows go out while the
+  // engines work on the jobs posted at those marks, and the alignment
+  // buffers serve the aligner ahead of the engines
+  task automatic hold_aligner(record_run run, int set, string what);
+    longint mark;
+    mark = mark_cycle(run, set + 1);
+    while (!(sets_received == run.first_set + set && word_index >= 128) && core_cycle < mark) @(posedge clk_core);
+    check(core_cycle < mark - 400, $sformatf("%s: data set %0d reached row 8 only at cycle %0d", what, set, core_cycle));
+    ready_mode = READY_LOW;
+    wait_until(mark - 200);
+    ready_mode = READY_HIGH;
+  endtask
+
+  // No lane may carry a wrong pair with a clear flag, in the model or at C1
+  function automatic void check_no_wrong_clear(record_plan plan, record_run run);
+    check(run.model.wrong_clear(plan) == 0, $sformatf("model: %0d wrong pairs with a clear flag", run.model.wrong_clear(plan)));
+    foreach (run.sets[set])
+      check(run.sets[set].wrong_clear == 0,
+            $sformatf("data set %0d: %0d wrong pairs with a clear flag, %0d of them decided by displaced jobs",
+                      set, run.sets[set].wrong_clear, run.sets[set].wrong_displaced));
+  endfunction
+
+  // Three waves of displaced jobs at zero skew. In interval 0 eight tracks,
+  // two on each of four track buffers, insert one bit each at codewords
+  // spread over the four flag groups, so that six jobs start at once and two
+  // wait for the first engines to finish. Codewords 236 and 201 are invalid
+  // on those tracks, far enough apart that neither trips a window alone, so
+  // that the engine's window carries an invalid result of either lane of a
+  // pair out again before the slip. In intervals 1 and 2 six tracks slip at
+  // the same codeword while the aligner sends the data set before. Their
+  // tracks fall in three pairs four apart, whose words of one codeword share
+  // an alignment buffer, so every engine trips and erases at once on buffers
+  // that the aligner and a second engine also ask for.
+  localparam int SAME_SLIP = 185;
+
+  task automatic six_engine_slips();
+    int         slip_codewords [8] = '{150, 160, 170, 193, 175, 192, 97, 131};
+    int         waves [$][$];
+    bit         built;
+    record_plan plan;
+    record_run  run;
+    cycle_limit += 12000;
+    strong_settings();
+    waves = '{'{0, 1, 2, 3, 4, 5, 6, 7}, '{0, 1, 2, 4, 5, 6}, '{8, 9, 10, 12, 13, 14}};
+    built = 0;
+    for (int attempt = 0; attempt < 20 && !built; attempt++) begin
+      plan = new_plan(3);
+      foreach (waves[interval])
+        foreach (waves[interval][index]) begin
+          int track;
+          track = waves[interval][index];
+          if (interval == 0) begin
+            plan.slip(track, interval, slip_codewords[index], 6, 1, 1);
+            plan.invalidate(track, interval, 236);
+            plan.invalidate(track, interval, 201);
+          end else begin
+            plan.slip(track, interval, SAME_SLIP, 6, 1, 1);
+          end
+        end
+      built = wave_decided(plan, waves);
+    end
+    check(built, "six-engine slip record not built as intended");
+    start_record(plan, run);
+    hold_aligner(run, 0, "six-engine slips");
+    hold_aligner(run, 1, "six-engine slips");
+    finish_record(run);
+    check_no_wrong_clear(plan, run);
+    foreach (waves[interval])
+      foreach (waves[interval][index])
+        check(run.model.tracks[waves[interval][index]].intervals[interval].displaced,
+              $sformatf("six-engine slips: track %0d interval %0d not displaced", waves[interval][index], interval));
+    check_counters();
+  endtask
+
+  // Codewords from 150 up alternate between two pairs whose coded words
+  // alternate bit by bit, so the stream has a period of two bits there, and
+  // codeword 239 ends in a one. The mark after them comes two bits late,
+  // behind the bits 0 and 1, and the backward decode from it reads the tail
+  // as the forward pass did, so every decision down to the tail rests on the
+  // read-back compare. With a loss, bit 12 or 11 of the forward codewords
+  // D - 1 and D is flipped, which leaves the code field of the backward words
+  // two bits later valid. The engine then writes the codewords above D while
+  // its read-backs of the words below return ahead of their decisions.
+  localparam int          TAIL_FROM       = 150;
+  localparam logic [15:0] ONE_FIRST_PAIR  = 16'hA594;
+  localparam logic [15:0] ZERO_FIRST_PAIR = 16'h5A1C;
+
+  function automatic int tail_accepted(interval_result result);
+    int count;
+    count = 0;
+    for (int codeword = TAIL_FROM; codeword < CODEWORDS; codeword++)
+      if (!result.erased[codeword] && result.backward_valid[codeword] && result.forward_valid[codeword]) count++;
+    return count;
+  endfunction
+
+  function automatic void tail_wave(record_plan plan, int interval, int tracks [$], int declarations [$]);
+    foreach (tracks[index]) begin
+      int track;
+      track = tracks[index];
+      for (int codeword = TAIL_FROM; codeword < CODEWORDS; codeword++)
+        plan.pairs[track][interval * CODEWORDS + codeword] = codeword % 2 ? ONE_FIRST_PAIR : ZERO_FIRST_PAIR;
+      if (declarations[index] < CODEWORDS - 1)
+        for (int codeword = declarations[index] - 1; codeword <= declarations[index]; codeword++)
+          plan.flip(track, interval, codeword, codeword % 2 ? 4 : 5);
+      plan.shift_mark(track, interval + 1, 2);
+    end
+  endfunction
+
+  function automatic bit tail_built(record_model model, int interval, int tracks [$], int declarations [$]);
+    if (!wave_posted(model, interval, tracks)) return 0;
+    foreach (tracks[index]) begin
+      interval_result result;
+      result = model.tracks[tracks[index]].intervals[interval];
+      if (!result.displaced || result.declaration != declarations[index] || result.stop < 0
+          || result.stop >= TAIL_FROM || tail_accepted(result) < 10) return 0;
+    end
+    return 1;
+  endfunction
+
+  // Both tracks of three buffers take a tail in one cycle, the even track on
+  // port B and the odd one on port A. The tails of interval 1 run to the
+  // closing mark with no loss, and those of interval 2 lose sync at D from
+  // 186 to 205, which leaves eight words or more above D. The wave of
+  // interval 2 runs while the aligner sends data set 1.
+  task automatic six_engine_tails();
+    int         waves        [2][$];
+    int         declarations [2][$];
+    bit         built;
+    record_plan plan;
+    record_run  run;
+    cycle_limit += 12000;
+    strong_settings();
+    waves[0]        = '{0, 1, 2, 3, 4, 5};
+    waves[1]        = '{9, 10, 11, 12, 13, 14};
+    declarations[0] = '{239, 239, 239, 239, 239, 239};
+    declarations[1] = '{201, 189, 197, 193, 205, 186};
+
+    built = 0;
+    for (int attempt = 0; attempt < 20 && !built; attempt++) begin
+      record_model model;
+      plan = new_plan(3);
+      foreach (waves[wave]) tail_wave(plan, wave + 1, waves[wave], declarations[wave]);
+      model = new(loss_value, enable_value);
+      model.run(build_stimulus(plan));
+      built = 1;
+      foreach (waves[wave])
+        built = built && tail_built(model, wave + 1, waves[wave], declarations[wave]);
+    end
+    check(built, "six-engine tail record not built as intended");
+    start_record(plan, run);
+    hold_aligner(run, 1, "six-engine tails");
+    finish_record(run);
+    check_counters();
+  endtask
+
+  // Random settings and defects on eight tracks of one skew, in both
+  // intervals, so that their jobs meet on the engines, those of interval 1
+  // while the aligner sends data set 0
+  task automatic six_engine_random();
+    record_plan plan;
+    record_run  run;
+    int         window;
+    int         threshold;
+    int         guard;
+    int         first;
+    cycle_limit += 8000;
+    window    = source.range(4, 32);
+    threshold = source.range(1, window < 6 ? window : 6);
+    guard     = source.range(0, 15);
+    write_loss(window, threshold, guard);
+    plan  = new_plan(2);
+    first = source.range(0, TRACKS - 8);
+    for (int track = 0; track < TRACKS; track++) plan.skew[track] = source.range(0, MAX_SKEW);
+    for (int interval = 0; interval < 2; interval++)
+      for (int track = first; track < first + 8; track++) begin
+        plan.skew[track] = 0;
+        random_defect(plan, track, interval);
+      end
+    for (int attempt = 0; attempt < 10 && !plan_decided(plan); attempt++) plan.seed++;
+    start_record(plan, run);
+    hold_aligner(run, 0, "six-engine random");
+    finish_record(run);
+    check_counters();
   endtask
 
   // ==========================================================================
