// ============================================================================
// record_cases_tb.sv
// Missed marks, losses and record ends, top level
// ============================================================================

`timescale 1ns / 1ps

module record_cases_tb;

  import tra_pkg::*;
  import tra_model_pkg::*;

  localparam int CYCLE_LIMIT = 1500000;

  localparam int CASES = 15;
  localparam string CASE_NAMES [CASES] = '{
    "loss_miss_track0", "loss_miss_track4", "loss_miss_track8", "loss_miss_track12", "loss_miss_first_bit",
    "closing_miss_losses", "resync_miss_losses",
    "leading_miss_track0_lead40", "leading_miss_track6_lead64", "leading_miss_track11_lead100",
    "leading_miss_track15_lead52",
    "waiting_marks_16", "waiting_marks_24", "waiting_marks_32", "waiting_marks_mixed"
  };

  // Record B of the leading-track cases, after the latest closing mark of A
  localparam int RECORD_GAP = 2872;

  // c1_ready of the waiting-mark cases
  localparam int WAIT_WORD   = 900;
  localparam int WAIT_CYCLES = 400;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  real          core_period = 8.0;
  logic         clk_core    = 1'b0;
  logic         clk_ring    = 1'b0;
  logic         rst_core_n  = 1'b1;
  logic         rst_ring_n  = 1'b1;
  logic [31:0]  det_data    = '0;
  logic [15:0]  det_valid   = '0;
  logic [63:0]  c1_data;
  logic [3:0]   c1_erase;
  logic         c1_first;
  logic         c1_valid;
  logic         c1_ready    = 1'b0;
  logic [127:0] pass_out_data;
  logic [3:0]   pass_out_tag;
  logic         pass_out_valid;
  logic [7:0]   ring_in_data  = '0;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [15:0]  scan_out;

  initial begin
    #1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = !clk_core;
  end

  initial begin
    #13.7;
    forever #20.0 clk_ring = !clk_ring;
  end

  abalone_tra dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .det_data       (det_data),
    .det_valid      (det_valid),
    .c1_data        (c1_data),
    .c1_erase       (c1_erase),
    .c1_first       (c1_first),
    .c1_valid       (c1_valid),
    .c1_ready       (c1_ready),
    .pass_in_data   (128'd0),
    .pass_in_tag    (4'd0),
    .pass_in_valid  (1'b0),
    .pass_out_data  (pass_out_data),
    .pass_out_tag   (pass_out_tag),
    .pass_out_valid (pass_out_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Failures
  // ==========================================================================

  string case_name     = "";
  int    failures      = 0;
  int    case_failures = 0;

  function automatic void check(bit condition, string message);
    if (!condition) begin
      failures++;
      case_failures++;
      if (case_failures <= 30) $display("[%0t] FAIL %s: %s", $time, case_name, message);
    end
  endfunction

  // ==========================================================================
  // Detector drive
  // ==========================================================================

  // Segment i drives its stimulus from cycle segment_start[i] until the next
  // segment starts, and 1010 before the first
  longint        core_cycle = 0;
  track_stimulus segments      [$];
  longint        segment_start [$];

  function automatic void drive_detectors(longint cycle);
    int active;
    active = -1;
    foreach (segment_start[index])
      if (segment_start[index] <= cycle) active = index;
    for (int track = 0; track < TRACKS; track++) begin
      det_valid[track] = 1'b1;
      if (active < 0) begin
        det_data[2 * track +: 2] = 2'b10;
      end else begin
        int offset;
        offset = 2 * int'(cycle - segment_start[active]);
        det_data[2 * track + 1] = segments[active].get(track, offset);
        det_data[2 * track]     = segments[active].get(track, offset + 1);
      end
    end
  endfunction

  function automatic void add_segment(track_stimulus stimulus, longint start);
    segments.push_back(stimulus);
    segment_start.push_back(start);
  endfunction

  function automatic longint segment_end(int index);
    longint cycles;
    cycles = 0;
    for (int track = 0; track < TRACKS; track++)
      if (segments[index].bits[track].size() / 2 + 1 > cycles) cycles = segments[index].bits[track].size() / 2 + 1;
    return segment_start[index] + cycles;
  endfunction

  // ==========================================================================
  // C1 sink
  // ==========================================================================

  class expected_set;
    record_model model;
    string       label;
    int          set;
    longint      interval_done;
    longint      first_cycle;
    longint      last_cycle;
    int          differ;

    function new(record_model model, string label, int set, longint interval_done);
      this.model         = model;
      this.label         = label;
      this.set           = set;
      this.interval_done = interval_done;
      first_cycle        = -1;
      last_cycle         = -1;
      differ             = 0;
    endfunction
  endclass

  expected_set   expected [$];
  int            word_index;
  int            words_taken;
  int            extra_words;
  bit            holding = 0;
  logic [68:0]   held_word;

  // c1_ready goes low for stall_cycles once stall_word words have moved, and
  // the tail stimulus, if any, starts with the stall
  int            stall_word  = -1;
  int            stall_cycles;
  int            stall_left  = 0;
  bit            tail_armed  = 0;
  track_stimulus tail;

  // Words taken from watch_from to watch_to, counted whatever data set they belong to
  longint        watch_from = -1;
  longint        watch_to   = -1;
  int            watch_words;
  longint        watch_last;
  longint        watch_reference;

  function automatic void accept_word();
    expected_set head;
    logic [63:0] data;
    logic [3:0]  erase;
    if (core_cycle >= watch_from && core_cycle <= watch_to) begin
      watch_words++;
      watch_last = core_cycle;
    end
    if (expected.size() == 0) begin
      extra_words++;
      if (extra_words == 1)
        check(0, $sformatf("C1 word %h erase %b first %b at cycle %0d after every expected data set",
                           c1_data, c1_erase, c1_first, core_cycle));
      return;
    end
    head = expected[0];
    if (word_index == 0) begin
      head.first_cycle = core_cycle;
      check(core_cycle > head.interval_done,
            $sformatf("%s: first word at cycle %0d, before every track has ended its interval at %0d", head.label,
                      core_cycle, head.interval_done));
    end
    check(c1_first === (word_index == 0), $sformatf("%s: c1_first %b at word %0d", head.label, c1_first, word_index));

    head.model.word(head.set, word_index, data, erase);
    for (int lane = 0; lane < 4; lane++) begin
      int codeword;
      int track;
      codeword = 4 * (word_index / 16) + (word_index / 4) % 4;
      track    = (4 * (word_index % 4) + lane + codeword) % TRACKS;
      if (c1_data[16 * lane +: 16] !== data[16 * lane +: 16] || c1_erase[lane] !== erase[lane]) begin
        head.differ++;
        if (head.differ <= 4)
          check(0, $sformatf("%s word %0d lane %0d (track %0d codeword %0d) at cycle %0d: got %h erase %b, expected %h erase %b",
                             head.label, word_index, lane, track, codeword, core_cycle, c1_data[16 * lane +: 16],
                             c1_erase[lane], data[16 * lane +: 16], erase[lane]));
      end
    end

    words_taken++;
    word_index++;
    if (word_index == SET_WORDS) begin
      head.last_cycle = core_cycle;
      check(head.differ <= 4, $sformatf("%s: %0d lanes differ in all", head.label, head.differ));
      $display("%s: %s from cycle %0d to %0d, %0d lanes differ", case_name, head.label, head.first_cycle,
               head.last_cycle, head.differ);
      void'(expected.pop_front());
      word_index = 0;
    end

    if (words_taken == stall_word) begin
      stall_left  = stall_cycles;
      stall_word  = -1;
      if (tail_armed) begin
        add_segment(tail, core_cycle + 2);
        tail_armed = 0;
      end
    end
  endfunction

  function automatic void sink_step();
    bit ready;
    if (!rst_core_n) check(c1_valid === 1'b0, "c1_valid high during a core reset");
    if (holding)
      check(c1_valid === 1'b1 && {c1_first, c1_erase, c1_data} === held_word, "C1 word changed or dropped before it moved");
    ready = stall_left == 0;
    if (!ready) stall_left--;
    c1_ready = ready;
    if (c1_valid === 1'b1 && ready) accept_word();
    holding   = c1_valid === 1'b1 && !ready;
    held_word = {c1_first, c1_erase, c1_data};
  endfunction

  always @(negedge clk_core) begin
    core_cycle++;
    sink_step();
    drive_detectors(core_cycle + 1);
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  typedef struct packed {
    logic       frame;
    logic [7:0] data;
  } ring_sample_t;

  logic [7:0]   ring_send [$];
  ring_sample_t ring_seen [$];

  always @(negedge clk_ring) begin
    ring_seen.push_back({ring_out_frame, ring_out_data});
    if (ring_send.size() != 0) begin
      ring_in_frame = 1'b1;
      ring_in_data  = ring_send.pop_front();
    end else begin
      ring_in_frame = 1'b0;
      ring_in_data  = 8'd0;
    end
  end

  // A request addressed to the node and its reply of seven bytes
  task automatic ring_access(input logic [1:0] operation, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] value, output logic [7:0] status);
    int first;
    @(posedge clk_ring);
    ring_seen.delete();
    ring_send.push_back({operation, 6'd0});
    ring_send.push_back(address);
    for (int index = 0; index < 4; index++) ring_send.push_back(data[8 * index +: 8]);
    ring_send.push_back(STATUS_SENT);
    repeat (40) @(negedge clk_ring);

    value  = 'x;
    status = 8'hFF;
    first  = -1;
    foreach (ring_seen[index])
      if (first < 0 && ring_seen[index].frame === 1'b1) first = index;
    if (first < 0 || first + 7 > ring_seen.size()) begin
      check(0, $sformatf("no whole reply for register %h", address));
      return;
    end
    for (int index = first; index < first + 7; index++)
      check(ring_seen[index].frame === 1'b1, $sformatf("reply for register %h broken at byte %0d", address, index - first));
    check(ring_seen[first].data === {OP_REPLY, 6'd0} && ring_seen[first + 1].data === address,
          $sformatf("reply header %h address %h for register %h", ring_seen[first].data, ring_seen[first + 1].data,
                    address));
    value  = {ring_seen[first + 5].data, ring_seen[first + 4].data, ring_seen[first + 3].data, ring_seen[first + 2].data};
    status = ring_seen[first + 6].data;
  endtask

  task automatic expect_read(input logic [7:0] address, input int expected_value, input string what);
    logic [31:0] value;
    logic [7:0]  status;
    ring_access(OP_READ, address, 32'd0, value, status);
    check(status === STATUS_DONE && value === 32'(expected_value),
          $sformatf("%s (%h) reads %0d status %h, expected %0d", what, address, value, status, expected_value));
  endtask

  task automatic write_loss(int window, int threshold, int guard);
    logic [31:0] setting;
    logic [31:0] value;
    logic [7:0]  status;
    setting = loss_setting(window, threshold, guard);
    ring_access(OP_WRITE, REG_LOSS, setting, value, status);
    check(status === STATUS_DONE && value === setting,
          $sformatf("LOSS write of %h: %h status %h", setting, value, status));
  endtask

  // ==========================================================================
  // Expected counts
  // ==========================================================================

  int expect_losses  [TRACKS];
  int expect_erased  [TRACKS];
  int expect_missed  [TRACKS];
  int expect_sets;
  int expect_jobs;
  int expect_records;
  int expect_waiting;

  // Counts of a record from its intervals, since a record settled by
  // end_at_miss keeps the model's own counts of the track unchanged
  function automatic void count_record(record_model model);
    expect_records++;
    expect_sets += model.data_sets;
    for (int track = 0; track < TRACKS; track++) begin
      if (model.tracks[track].present)
        foreach (model.tracks[track].intervals[interval]) begin
          expect_losses[track] += model.tracks[track].intervals[interval].loss;
          expect_missed[track] += model.tracks[track].intervals[interval].missed;
          expect_jobs          += model.tracks[track].intervals[interval].job;
        end
      for (int set = 0; set < model.data_sets; set++)
        for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
          logic [15:0] pair;
          bit          flag;
          model.lane(track, set, codeword, pair, flag);
          expect_erased[track] += flag;
        end
    end
  endfunction

  task automatic check_counters();
    logic [31:0] value;
    logic [7:0]  status;
    ring_access(OP_READ, REG_STATUS, 32'd0, value, status);
    check(status === STATUS_DONE && value[31:16] === 16'd0,
          $sformatf("STATUS reads %h status %h after the last record, expected no record and no engine busy", value, status));
    for (int track = 0; track < TRACKS; track++) begin
      expect_read(REG_LOSSES + 8'(track), expect_losses[track], $sformatf("LOSSES[%0d]", track));
      expect_read(REG_ERASED + 8'(track), expect_erased[track], $sformatf("ERASED[%0d]", track));
      expect_read(REG_MISSED + 8'(track), expect_missed[track], $sformatf("MISSED[%0d]", track));
    end
    expect_read(REG_DATA_SETS, expect_sets, "DATA_SETS");
    expect_read(REG_OVERRUNS, 0, "OVERRUNS");
    expect_read(REG_JOBS_POSTED, expect_jobs, "JOBS_POSTED");
    expect_read(REG_JOBS_ABANDONED, 0, "JOBS_ABANDONED");
    expect_read(REG_RECORDS, expect_records, "RECORDS");
    expect_read(REG_SYNC_WAITING, expect_waiting, "SYNC_WAITING");
    expect_read(REG_BACKLOG_FULL, 0, "BACKLOG_FULL");
  endtask

  // ==========================================================================
  // Records
  // ==========================================================================

  function automatic bit contains(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  // The model takes a mark missed before the first closing mark, or within
  // its timing margin after it, as an ordinary miss. Such a track is ended
  // here at the miss, with the loss and erasure of a missed mark, and the
  // model's checks of the record's end are taken again.
  function automatic void end_at_miss(record_model model, int track, int interval);
    track_result result;
    string       kept [$];
    result = model.tracks[track];
    check(interval < result.intervals.size() && result.intervals[interval].missed && !result.intervals[interval].job,
          $sformatf("track %0d does not miss mark %0d", track, interval + 1));
    while (result.intervals.size() > interval + 1) void'(result.intervals.pop_back());
    result.intervals[interval].closing = 1;
    result.ended = 1;
    result.left  = 0;

    model.data_sets = 0;
    for (int other = 0; other < TRACKS; other++)
      if (model.tracks[other].intervals.size() > model.data_sets) model.data_sets = model.tracks[other].intervals.size();
    foreach (model.problems[index])
      if (!contains(model.problems[index], "ends")
          && model.problems[index] != $sformatf("track %0d misses mark %0d close to the closing mark", track, interval + 1))
        kept.push_back(model.problems[index]);
    model.problems = kept;
    for (int other = 0; other < TRACKS; other++) begin
      if (model.tracks[other].present && !model.tracks[other].ended && !model.tracks[other].left)
        model.problems.push_back($sformatf("track %0d never ends its record", other));
      if (model.tracks[other].ended && model.tracks[other].intervals.size() != model.data_sets)
        model.problems.push_back($sformatf("track %0d ends after %0d of %0d intervals", other,
                                           model.tracks[other].intervals.size(), model.data_sets));
    end
  endfunction

  function automatic record_model predict(track_stimulus stimulus, logic [31:0] loss);
    record_model model;
    model = new(loss, TRACK_ENABLE_RESET[15:0]);
    model.run(stimulus);
    return model;
  endfunction

  function automatic longint latest_close(record_model model);
    longint latest;
    latest = -1;
    for (int track = 0; track < TRACKS; track++) begin
      int last;
      last = model.tracks[track].intervals.size() - 1;
      if (model.tracks[track].ended && last >= 0 && model.tracks[track].intervals[last].found >= 0
          && model.tracks[track].intervals[last].event_cycle > latest)
        latest = model.tracks[track].intervals[last].event_cycle;
    end
    return latest;
  endfunction

  function automatic longint earliest_sync(record_model model);
    longint earliest;
    earliest = -1;
    for (int track = 0; track < TRACKS; track++)
      if (model.tracks[track].present && (earliest < 0 || model.tracks[track].sync_cycle < earliest))
        earliest = model.tracks[track].sync_cycle;
    return earliest;
  endfunction

  // A record whose stimulus starts at det_data in the cycle given, and its
  // data sets in order at C1
  function automatic void play(string record, record_model model, track_stimulus stimulus, longint start);
    foreach (model.problems[index]) check(0, {record, " not decided by the specification: ", model.problems[index]});
    add_segment(stimulus, start);
    for (int set = 0; set < model.data_sets; set++) begin
      longint done;
      expected_set entry;
      done = -1;
      for (int track = 0; track < TRACKS; track++)
        if (model.tracks[track].present && set < model.tracks[track].intervals.size()
            && start + model.tracks[track].intervals[set].event_cycle > done)
          done = start + model.tracks[track].intervals[set].event_cycle;
      entry = new(model, $sformatf("%s data set %0d", record, set), set, done);
      expected.push_back(entry);
    end
    count_record(model);
  endfunction

  // ==========================================================================
  // Case frame
  // ==========================================================================

  task automatic begin_case(string name);
    case_name     = name;
    case_failures = 0;
    segments.delete();
    segment_start.delete();
    expected.delete();
    word_index  = 0;
    words_taken = 0;
    extra_words = 0;
    holding     = 0;
    stall_word  = -1;
    stall_left  = 0;
    tail_armed  = 0;
    watch_from  = -1;
    watch_to    = -1;
    watch_words = 0;
    watch_last  = -1;
    for (int track = 0; track < TRACKS; track++) begin
      expect_losses[track] = 0;
      expect_erased[track] = 0;
      expect_missed[track] = 0;
    end
    expect_sets    = 0;
    expect_jobs    = 0;
    expect_records = 0;
    expect_waiting = 0;

    // A core reset before every case, so that each starts from idle with the
    // reset settings and zero counters
    @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b0;
    repeat (8) @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b1;
    repeat (100) @(posedge clk_core);
  endtask

  // Every data set, then a quiet time for words that should not come, then
  // the counters
  task automatic finish_case();
    longint quiet;
    longint limit;
    quiet = 0;
    foreach (segments[index]) if (segment_end(index) > quiet) quiet = segment_end(index);
    limit = quiet + 8000 + (stall_word >= 0 ? stall_cycles : 0);
    while ((expected.size() != 0 || core_cycle < quiet || stall_left != 0 || tail_armed) && core_cycle < limit)
      @(posedge clk_core);
    repeat (1500) @(posedge clk_core);

    if (expected.size() != 0)
      check(0, $sformatf("%0d data sets never completed at C1, the first %s at word %0d", expected.size(),
                         expected[0].label, word_index));
    check(extra_words == 0, $sformatf("%0d C1 words after the expected data sets", extra_words));
    check(stall_word < 0, $sformatf("c1_ready never went low, %0d words moved", words_taken));
    if (watch_from >= 0)
      check(watch_words == 0,
            $sformatf("%0d C1 words from 2 cycles before record B's first sync mark to the end of its interval, the last %0d cycles after record A's latest closing mark",
                      watch_words, watch_last - watch_reference));
    check_counters();

    if (case_failures == 0) $display("PASS %s", case_name);
    else $display("FAIL %s: %0d failed check%s", case_name, case_failures, case_failures == 1 ? "" : "s");
  endtask

  // ==========================================================================
  // Loss in an interval, then its mark missed
  // ==========================================================================

  // A burst from codeword 150 of interval 1 declares a loss, and the resync
  // mark of interval 2 is missed. Interval 2 starts at P in sync and must
  // come out as the forward result, its codeword 0 included. With a 33-bit
  // preamble every mark starts on the second bit of a cycle.
  task automatic loss_then_miss(random_source source, int preamble, int lossy [$]);
    record_plan    plan;
    track_stimulus stimulus;
    record_model   model;
    plan = new(4);
    plan.fill(source);
    for (int track = 0; track < TRACKS; track++) plan.preamble[track] = preamble;
    foreach (lossy[index]) begin
      plan.burst(lossy[index], 1, 150, 200);
      plan.add(lossy[index], DEFECT_FLIP, mark_position(2) + 6);
    end
    stimulus = build_stimulus(plan);
    model    = predict(stimulus, LOSS_RESET);

    foreach (lossy[index]) begin
      interval_result lost;
      interval_result next;
      logic [15:0]    pair;
      bit             flag;
      int             track;
      track = lossy[index];
      lost  = model.tracks[track].intervals[1];
      next  = model.tracks[track].intervals[2];
      $display("%s: track %0d interval 1 loss at codeword %0d, L %0d, mark 2 %s", case_name, track, lost.declaration,
               lost.loss_point, lost.missed ? "missed" : "found");
      model.lane(track, 2, 0, pair, flag);
      check(lost.loss && lost.declaration >= 150 && lost.declaration < 239 && lost.missed && !lost.job
            && !next.loss && next.start == lost.start + INTERVAL_BITS && pair == plan.pair(track, 2, 0) && !flag,
            $sformatf("track %0d: record not built as intended", track));
    end

    play("record", model, stimulus, core_cycle + 20);
    finish_case();
  endtask

  // ==========================================================================
  // Mark missed at H = 1 as the track ends or leaves
  // ==========================================================================

  // Seventeen random bits before a mark of track 6 put it one bit past its
  // window. Before the closing mark the track ends at the miss; before the
  // resync mark of interval 2 it misses twice and leaves.
  localparam int LOSS_TRACK = 6;

  task automatic miss_at_end(random_source source, int mark);
    record_plan    plan;
    track_stimulus stimulus;
    record_model   model;
    logic [31:0]   loss;
    plan = new(4);
    plan.fill(source);
    for (int track = 0; track < TRACKS; track++) plan.preamble[track] = 33;
    for (int count = 0; count < 17; count++)
      plan.add(LOSS_TRACK, DEFECT_INSERT, mark_position(mark), 1, source.range(0, 1));
    stimulus = build_stimulus(plan);
    loss     = loss_setting(16, 1, 15);
    model    = predict(stimulus, loss);

    // Every other track has found its closing mark 8 cycles before the miss,
    // inside the model's timing margin
    if (mark == plan.intervals) end_at_miss(model, LOSS_TRACK, mark - 1);
    check(model.tracks[LOSS_TRACK].intervals[mark - 1].missed
          && (mark == plan.intervals ? model.tracks[LOSS_TRACK].ended
                                     : model.tracks[LOSS_TRACK].left && model.tracks[LOSS_TRACK].intervals.size() == mark + 1),
          "record not built as intended");
    $display("%s: track %0d has %0d intervals, %s", case_name, LOSS_TRACK, model.tracks[LOSS_TRACK].intervals.size(),
             model.tracks[LOSS_TRACK].ended ? "ended" : "left");

    write_loss(16, 1, 15);
    play("record", model, stimulus, core_cycle + 20);
    finish_case();
  endtask

  // ==========================================================================
  // Missed closing mark on a leading track
  // ==========================================================================

  // Record A of two intervals, with the leading track ahead of every other
  // by lead to 100 cycles and its closing mark missed. Its record must end at the miss, so
  // that A gives two data sets and record B, RECORD_GAP cycles after A's
  // latest closing mark, is delivered.
  task automatic leading_miss(random_source source, int leading, int lead);
    record_plan    plan_a;
    record_plan    plan_b;
    track_stimulus stimulus_a;
    track_stimulus stimulus_b;
    record_model   model_a;
    record_model   model_b;
    longint        start_a;
    longint        start_b;
    longint        close_a;
    int            nearest;
    plan_a = new(2);
    plan_a.fill(source);
    nearest = (leading + 1 + source.range(0, TRACKS - 2)) % TRACKS;
    for (int track = 0; track < TRACKS; track++)
      plan_a.skew[track] = track == leading ? 0 : track == nearest ? lead : source.range(lead, 100);
    plan_a.add(leading, DEFECT_FLIP, mark_position(2) + 6);
    stimulus_a = build_stimulus(plan_a);
    model_a    = predict(stimulus_a, LOSS_RESET);
    check(model_a.tracks[leading].intervals.size() >= 2 && model_a.tracks[leading].intervals[1].missed
          && model_a.tracks[leading].intervals[1].event_cycle < model_a.closing_cycle,
          "record A not built as intended");
    end_at_miss(model_a, leading, 1);
    check(model_a.data_sets == 2, "record A not built as intended");

    plan_b = new(1);
    plan_b.fill(source);
    stimulus_b = build_stimulus(plan_b);
    model_b    = predict(stimulus_b, LOSS_RESET);

    start_a = core_cycle + 20;
    close_a = start_a + latest_close(model_a);
    start_b = close_a + RECORD_GAP - earliest_sync(model_b);
    $display("%s: track %0d misses its closing mark %0d cycles before the first closing mark at cycle %0d", case_name,
             leading, model_a.closing_cycle - model_a.tracks[leading].intervals[1].event_cycle,
             start_a + model_a.closing_cycle);
    $display("%s: record A's latest closing mark at cycle %0d, record B's earliest sync mark at %0d", case_name,
             close_a, start_b + earliest_sync(model_b));

    // Every word of A must have moved 3 cycles before B's first sync mark,
    // and no word of B can come before B's interval ends
    watch_from = start_b + earliest_sync(model_b) - 2;
    watch_to   = start_b + latest_close(model_b);
    play("record A", model_a, stimulus_a, start_a);
    play("record B", model_b, stimulus_b, start_b);
    watch_reference = close_a;
    finish_case();
  endtask

  // ==========================================================================
  // Sync marks while the record end waits
  // ==========================================================================

  // Once WAIT_WORD words of the record's data set have moved, c1_ready stays
  // low and each track carries 40 bits of 1010, then its sync marks, each
  // followed by a run of 1010 between the bounds given
  task automatic waiting_marks(random_source source, int marks_low, int marks_high, int run_low, int run_high);
    record_plan    plan;
    track_stimulus stimulus;
    record_model   model;
    int            total;
    plan = new(1);
    plan.fill(source);
    stimulus = build_stimulus(plan);
    model    = predict(stimulus, LOSS_RESET);

    tail  = new();
    total = 0;
    for (int track = 0; track < TRACKS; track++) begin
      int marks;
      for (int index = 0; index < 40; index++) tail.bits[track].push_back(index % 2 == 0);
      marks = source.range(marks_low, marks_high);
      for (int mark = 0; mark < marks; mark++) begin
        int run;
        push_bits(tail.bits[track], SYNC_MARK, MARK_BITS);
        run = source.range(run_low, run_high);
        for (int index = 0; index < run; index++) tail.bits[track].push_back(index % 2 == 0);
      end
      total += marks;
    end
    $display("%s: %0d sync marks while the record end waits", case_name, total);

    stall_word     = WAIT_WORD;
    stall_cycles   = WAIT_CYCLES;
    tail_armed     = 1;
    expect_waiting = total;
    play("record", model, stimulus, core_cycle + 20);
    finish_case();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic run_case(int index);
    random_source source;
    int           lossy [$];
    source = new(longint'(index) * 1000003 + 11);
    begin_case(CASE_NAMES[index]);
    case (CASE_NAMES[index])
      "loss_miss_track0":             begin lossy = {0};  loss_then_miss(source, 33, lossy); end
      "loss_miss_track4":             begin lossy = {4};  loss_then_miss(source, 33, lossy); end
      "loss_miss_track8":             begin lossy = {8};  loss_then_miss(source, 33, lossy); end
      "loss_miss_track12":            begin lossy = {12}; loss_then_miss(source, 33, lossy); end
      "loss_miss_first_bit":         begin lossy = {0, 4, 8, 12}; loss_then_miss(source, 32, lossy); end
      "closing_miss_losses":          miss_at_end(source, 4);
      "resync_miss_losses":           miss_at_end(source, 2);
      "leading_miss_track0_lead40":   leading_miss(source, 0, 40);
      "leading_miss_track6_lead64":   leading_miss(source, 6, 64);
      "leading_miss_track11_lead100": leading_miss(source, 11, 100);
      "leading_miss_track15_lead52":  leading_miss(source, 15, 52);
      "waiting_marks_16":             waiting_marks(source, 2, 2, 0, 0);
      "waiting_marks_24":             waiting_marks(source, 2, 2, 8, 8);
      "waiting_marks_32":             waiting_marks(source, 2, 2, 16, 16);
      "waiting_marks_mixed":          waiting_marks(source, 1, 4, 0, 20);
      default: check(0, "case without a body");
    endcase
  endtask

  initial begin
    string chosen;
    int    ran;
    chosen = "";
    void'($value$plusargs("case=%s", chosen));
    if (self_test() != 0) check(0, "reference model self-test");
    $display("%0d engines", ENGINE_COUNT);

    repeat (3) @(posedge clk_core);
    @(posedge clk_ring);
    #10.0;
    rst_ring_n = 1'b1;
    repeat (20) @(posedge clk_core);

    ran = 0;
    for (int index = 0; index < CASES; index++)
      if (chosen == "" || chosen == CASE_NAMES[index]) begin
        run_case(index);
        ran++;
      end
    case_name = "bench";
    check(ran != 0, {"no case named ", chosen});

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
      $error("%0d checks failed", failures);
    end
    $finish;
  end

  initial begin
    wait (core_cycle > CYCLE_LIMIT);
    case_name = "bench";
    check(0, $sformatf("watchdog after %0d cycles", core_cycle));
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
