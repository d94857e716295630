// ============================================================================
// defect_stats_tb.sv
// Residuals and erasures of the recovery rules
// ============================================================================

`timescale 1ns / 1ps

module defect_stats_tb;

  import tra_pkg::*;
  import tra_model_pkg::*;

  // Defects sit in the even intervals only, so that each is followed by a
  // clean interval that takes up a displaced or missed mark before the next
  localparam int RECORD_INTERVALS = 64;
  localparam int DEFECT_SETS      = RECORD_INTERVALS / 2;
  localparam int RECORD_DEFECTS   = TRACKS * DEFECT_SETS;

  typedef enum int {CLASS_SLIP, CLASS_BURST, CLASS_BURST_SLIP, CLASS_FLIP} defect_class_t;

  // ==========================================================================
  // Settings and tallies
  // ==========================================================================

  class tally;
    int     window;
    int     threshold;
    int     guard;
    bit     rule;
    longint defects;
    longint wrong_defects;
    longint quiet_defects;
    longint outside_defects;
    longint wrong_pairs;
    longint erased;
    longint missed_marks;
    longint losses;
    longint jobs;
    longint displaced;
    longint record_faults;
    longint attribution_faults;

    function new(int window, int threshold, int guard, bit rule);
      this.window        = window;
      this.threshold     = threshold;
      this.guard         = guard;
      this.rule          = rule;
      defects            = 0;
      wrong_defects      = 0;
      quiet_defects      = 0;
      outside_defects    = 0;
      wrong_pairs        = 0;
      erased             = 0;
      missed_marks       = 0;
      losses             = 0;
      jobs               = 0;
      displaced          = 0;
      record_faults      = 0;
      attribution_faults = 0;
    endfunction
  endclass

  function automatic void parse_list(string text, ref int values [$]);
    int first;
    values.delete();
    first = 0;
    for (int index = 0; index <= text.len(); index++)
      if (index == text.len() || text[index] == ",") begin
        if (index > first) values.push_back(text.substr(first, index - 1).atoi());
        first = index + 1;
      end
  endfunction

  // Wilson score interval at 95%
  function automatic void wilson(longint hits, longint total, output real low, output real high);
    real z;
    real n;
    real share;
    real centre;
    real half;
    z      = 1.959964;
    n      = real'(total);
    share  = real'(hits) / n;
    centre = (share + z * z / (2.0 * n)) / (1.0 + z * z / n);
    half   = z * $sqrt(share * (1.0 - share) / n + z * z / (4.0 * n * n)) / (1.0 + z * z / n);
    low    = centre - half < 0.0 ? 0.0 : centre - half;
    high   = centre + half > 1.0 ? 1.0 : centre + half;
  endfunction

  // ==========================================================================
  // Defect draws
  // ==========================================================================

  function automatic void add_slip(record_plan plan, random_source source, int track, int position);
    if (source.next() >= 32'h8000_0000) plan.add(track, DEFECT_INSERT, position, 1, int'(source.next() >= 32'h8000_0000));
    else                                plan.add(track, DEFECT_DELETE, position);
  endfunction

  // Returns 1 when the defect's bits overlap the next mark
  function automatic bit add_defect(record_plan plan, random_source source, defect_class_t kind,
                                    int track, int set, int burst_low, int burst_high);
    int data_first;
    int data_end;
    int length;
    int first;
    data_first = mark_position(set) + MARK_BITS;
    data_end   = mark_position(set + 1);
    case (kind)
      CLASS_SLIP: begin
        add_slip(plan, source, track, data_first + source.range(0, CODEWORDS * CODEWORD_BITS - 1));
        return 0;
      end
      CLASS_FLIP: begin
        plan.add(track, DEFECT_FLIP, data_first + source.range(0, CODEWORDS * CODEWORD_BITS - 1));
        return 0;
      end
      CLASS_BURST: begin
        length = source.range(burst_low, burst_high);
        first  = data_first + source.range(0, CODEWORDS * CODEWORD_BITS - 1);
        plan.add(track, DEFECT_BURST, first, length);
        return first + length > data_end;
      end
      default: begin
        length = source.range(burst_low, burst_high);
        first  = source.range(data_first, data_end - length - 1);
        plan.add(track, DEFECT_BURST, first, length);
        add_slip(plan, source, track, source.range(first + length, data_end - 1));
        return 0;
      end
    endcase
  endfunction

  // ==========================================================================
  // Measurement
  // ==========================================================================

  int             failures;
  defect_class_t  kind;
  string          class_name;
  string          text;
  int             count;
  longint         seed;
  int             burst_low;
  int             burst_high;
  int             plant;
  bit             exact;
  int             windows    [$];
  int             thresholds [$];
  int             guards     [$];
  int             rules      [$];
  tally           tallies    [$];
  longint         marks_hit;
  longint         false_closings;
  longint         baseline_erased;
  longint         baseline_losses;

  function automatic void fail(string message);
    $display("FAIL %s", message);
    failures++;
  endfunction

  // Wrong clear pairs and erasures of one model, each defect taking its own
  // interval and the clean one after it
  function automatic void measure(tally result, record_model model, record_plan plan,
                                  bit used [TRACKS][DEFECT_SETS], int clean_erased [TRACKS][RECORD_INTERVALS]);
    int wrong_sum;
    int erased_sum;
    int clean_sum;
    if (model.problems.size() != 0 || model.data_sets != RECORD_INTERVALS) begin
      if (result.record_faults == 0)
        $display("record fault: %0d data sets, %0d problems%s", model.data_sets, model.problems.size(),
                 model.problems.size() != 0 ? {", first: ", model.problems[0]} : "");
      result.record_faults++;
    end

    wrong_sum  = 0;
    erased_sum = 0;
    clean_sum  = 0;
    for (int track = 0; track < TRACKS; track++)
      for (int slot = 0; slot < DEFECT_SETS; slot++) begin
        int wrong;
        int outside;
        int erased;
        int missed;
        int burst_first;
        int burst_end;
        wrong       = 0;
        outside     = 0;
        erased      = 0;
        missed      = 0;
        burst_first = 0;
        burst_end   = 0;
        for (int entry = 0; entry < plan.defects[track].size(); entry++)
          if (plan.defects[track][entry].kind == DEFECT_BURST &&
              plan.defects[track][entry].position >= mark_position(2 * slot) &&
              plan.defects[track][entry].position <  mark_position(2 * slot + 1)) begin
            burst_first = plan.defects[track][entry].position;
            burst_end   = burst_first + plan.defects[track][entry].length;
          end
        for (int set = 2 * slot; set <= 2 * slot + 1; set++) begin
          for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
            logic [15:0] pair;
            bit          flag;
            model.lane(track, set, codeword, pair, flag);
            if (flag) begin
              erased++;
            end else if (pair != plan.pair(track, set, codeword)) begin
              wrong++;
              if (codeword_position(set, codeword) + CODEWORD_BITS <= burst_first ||
                  codeword_position(set, codeword) >= burst_end) outside++;
            end
          end
          erased -= clean_erased[track][set];
          if (set < model.tracks[track].intervals.size()) missed += model.tracks[track].intervals[set].missed;
          else                                             missed++;
        end
        wrong_sum  += wrong;
        erased_sum += erased;
        if (!used[track][slot]) continue;

        result.defects++;
        result.wrong_defects += wrong > 0;
        result.quiet_defects   += wrong > 0 && !model.tracks[track].intervals[2 * slot].loss;
        result.outside_defects += outside > 0;
        result.wrong_pairs   += wrong;
        result.erased        += erased;
        result.missed_marks  += missed;
        if (2 * slot < model.tracks[track].intervals.size()) begin
          result.losses    += model.tracks[track].intervals[2 * slot].loss;
          result.jobs      += model.tracks[track].intervals[2 * slot].job;
          result.displaced += model.tracks[track].intervals[2 * slot].displaced;
        end
      end

    // The slots must hold every wrong pair and erasure of the record
    for (int track = 0; track < TRACKS; track++)
      for (int set = 0; set < RECORD_INTERVALS; set++) clean_sum += clean_erased[track][set];
    if (wrong_sum != model.wrong_clear(plan) || erased_sum != model.total(model.erased) - clean_sum) begin
      if (result.attribution_faults == 0)
        $display("attribution fault: slots hold %0d wrong and %0d erased, the record %0d and %0d",
                 wrong_sum, erased_sum, model.wrong_clear(plan), model.total(model.erased) - clean_sum);
      result.attribution_faults++;
    end
  endfunction

  initial begin
    failures = 0;
    code_init();

    // Plusargs
    class_name = "slip";
    count      = 1000;
    seed       = 1;
    burst_low  = 17;
    burst_high = 400;
    plant      = 0;
    exact      = 0;
    void'($value$plusargs("class=%s", class_name));
    void'($value$plusargs("count=%d", count));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("burst_low=%d", burst_low));
    void'($value$plusargs("burst_high=%d", burst_high));
    void'($value$plusargs("plant=%d", plant));
    if ($test$plusargs("exact")) exact = 1;
    text = "16";
    void'($value$plusargs("windows=%s", text));
    parse_list(text, windows);
    text = "4";
    void'($value$plusargs("thresholds=%s", text));
    parse_list(text, thresholds);
    text = "15";
    void'($value$plusargs("guards=%s", text));
    parse_list(text, guards);
    text = "1,0";
    void'($value$plusargs("rules=%s", text));
    parse_list(text, rules);

    case (class_name)
      "slip":       kind = CLASS_SLIP;
      "burst":      kind = CLASS_BURST;
      "burst_slip": kind = CLASS_BURST_SLIP;
      "flip":       kind = CLASS_FLIP;
      default: begin
        fail($sformatf("unknown defect class %s", class_name));
        kind = CLASS_SLIP;
      end
    endcase
    if (burst_low < 1 || burst_high < burst_low || burst_high > 1000) fail("burst lengths out of range");

    foreach (windows[w])
      foreach (thresholds[h])
        foreach (guards[g])
          foreach (rules[r]) begin
            tally result;
            if (!loss_setting_legal(loss_setting(windows[w], thresholds[h], guards[g])) || guards[g] < 0 || guards[g] > 15)
              fail($sformatf("illegal setting W %0d H %0d G %0d", windows[w], thresholds[h], guards[g]));
            result = new(windows[w], thresholds[h], guards[g], rules[r] != 0);
            tallies.push_back(result);
          end

    $display("defect stats: class %s, %0d defects, seed %0d, bursts %0d to %0d bits, %0d settings",
             class_name, count, seed, burst_low, burst_high, tallies.size());

    // Records of up to 512 defects each
    marks_hit       = 0;
    false_closings  = 0;
    baseline_erased = 0;
    baseline_losses = 0;
    if (failures == 0) begin
      random_source source;
      int           measured_total;
      int           record_index;
      source         = new(seed);
      measured_total = 0;
      record_index   = 0;
      while (measured_total < count && failures == 0) begin
        record_plan    plan;
        track_stimulus clean_stimulus;
        track_stimulus stimulus;
        record_model   clean;
        record_model   probe;
        int            placed;
        bit            used         [TRACKS][DEFECT_SETS];
        bit            hit          [TRACKS][DEFECT_SETS];
        int            clean_erased [TRACKS][RECORD_INTERVALS];

        plan = new(RECORD_INTERVALS);
        plan.fill(source);
        clean_stimulus = build_stimulus(plan);

        placed = count - measured_total < RECORD_DEFECTS ? count - measured_total : RECORD_DEFECTS;
        for (int index = 0; index < RECORD_DEFECTS; index++) begin
          int track;
          int slot;
          track = index / DEFECT_SETS;
          slot  = index % DEFECT_SETS;
          used[track][slot] = index < placed;
          hit[track][slot]  = 0;
          if (index < placed)
            hit[track][slot] = add_defect(plan, source, kind, track, 2 * slot, burst_low, burst_high);
        end

        // A burst that leaves the next mark reading as a closing mark ends
        // the track's record, which would end other tracks at their next
        // missed mark too. Such a defect is counted apart and taken out.
        for (int attempt = 0; ; attempt++) begin
          int early;
          int dropped;
          stimulus = build_stimulus(plan);
          probe    = new(loss_setting(tallies[0].window, tallies[0].threshold, tallies[0].guard), 16'hFFFF);
          probe.displaced_rule = tallies[0].rule;
          probe.run(stimulus);
          early   = 0;
          dropped = 0;
          for (int track = 0; track < TRACKS; track++) begin
            int set;
            set = probe.tracks[track].intervals.size() - 1;
            if (!probe.tracks[track].ended || set == RECORD_INTERVALS - 1) continue;
            early++;
            if (probe.tracks[track].intervals[set].found < 0) continue;
            if (set % 2 != 0 || !used[track][set / 2]) break;
            for (int entry = plan.defects[track].size() - 1; entry >= 0; entry--)
              if (plan.defects[track][entry].position >= mark_position(set) &&
                  plan.defects[track][entry].position <  mark_position(set + 1))
                plan.defects[track].delete(entry);
            used[track][set / 2] = 0;
            false_closings++;
            dropped++;
          end
          if (early == 0) break;
          if (dropped == 0 || attempt >= 8) begin
            fail($sformatf("record %0d: %0d tracks end early and no defect explains it", record_index, early));
            break;
          end
        end

        // The same record without its defects
        clean = new(loss_setting(tallies[0].window, tallies[0].threshold, tallies[0].guard), 16'hFFFF);
        clean.run(clean_stimulus);
        for (int track = 0; track < TRACKS; track++)
          for (int set = 0; set < RECORD_INTERVALS; set++) begin
            clean_erased[track][set] = 0;
            for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
              logic [15:0] pair;
              bit          flag;
              clean.lane(track, set, codeword, pair, flag);
              clean_erased[track][set] += flag;
            end
          end
        baseline_erased += clean.total(clean.erased);
        baseline_losses += clean.total(clean.losses);

        foreach (tallies[index]) begin
          record_model model;
          if (index == 0) begin
            model = probe;
          end else begin
            model = new(loss_setting(tallies[index].window, tallies[index].threshold, tallies[index].guard), 16'hFFFF);
            model.displaced_rule = tallies[index].rule;
            model.run(stimulus);
          end

          // Planted wrong pairs in clear lanes of the first record
          if (record_index == 0)
            for (int codeword = 0, planted = 0; codeword < CODEWORDS && planted < plant; codeword++)
              if (!model.tracks[0].intervals[1].erased[codeword]) begin
                model.tracks[0].intervals[1].data[codeword] ^= 16'h0001;
                planted++;
              end

          measure(tallies[index], model, plan, used, clean_erased);
        end

        for (int track = 0; track < TRACKS; track++)
          for (int slot = 0; slot < DEFECT_SETS; slot++) begin
            measured_total += used[track][slot];
            marks_hit      += used[track][slot] && hit[track][slot];
          end
        record_index++;
      end
    end

    // Result lines
    $display("");
    $display("%17s %3s %3s %3s %4s %7s %6s %6s %7s %9s %9s %9s %9s %10s %5s %6s %6s %7s %7s",
             "class", "W", "H", "G", "rule", "defects", "wrong", "quiet", "outside", "fraction", "low95", "high95",
             "wrong/def", "erased/def", "hit", "closed", "missed", "jobs", "displ");
    foreach (tallies[index]) begin
      tally result;
      real  low;
      real  high;
      result = tallies[index];
      if (result.defects == 0) continue;
      wilson(result.wrong_defects, result.defects, low, high);
      $display("RESULT %10s %3d %3d %3d %4s %7d %6d %6d %7d %9.6f %9.6f %9.6f %9.5f %10.3f %5d %6d %6d %7d %7d",
               class_name, result.window, result.threshold, result.guard, result.rule ? "on" : "off",
               result.defects, result.wrong_defects, result.quiet_defects, result.outside_defects,
               real'(result.wrong_defects) / real'(result.defects), low, high,
               real'(result.wrong_pairs) / real'(result.defects), real'(result.erased) / real'(result.defects),
               marks_hit, false_closings, result.missed_marks, result.jobs, result.displaced);
      if (result.defects != count) fail($sformatf("%0d defects measured of %0d", result.defects, count));
      if (result.record_faults != 0) fail($sformatf("%0d records with faults", result.record_faults));
      if (result.attribution_faults != 0) fail($sformatf("%0d records not fully attributed", result.attribution_faults));
      if (exact && result.wrong_pairs != 0)
        fail($sformatf("%0d wrong clear pairs at W %0d H %0d G %0d, rule %s", result.wrong_pairs,
                       result.window, result.threshold, result.guard, result.rule ? "on" : "off"));
    end
    $display("clean records: %0d erased codewords, %0d losses", baseline_erased, baseline_losses);
    if (baseline_losses != 0) fail("losses in the records without defects");

    if (failures == 0) $display("BENCH PASS");
    else               $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
