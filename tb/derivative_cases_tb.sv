// ============================================================================
// derivative_cases_tb.sv
// Counter, engine and buffer-pair cases at the ports
// ============================================================================

`timescale 1ns / 1ps

module derivative_cases_tb;

  import tra_pkg::*;
  import tra_model_pkg::*;

  localparam int CYCLE_LIMIT = 200000;

  localparam int CASES = 5;
  localparam string CASE_NAMES [CASES] = '{"erased_counts", "engine_waves", "engine_waves_held", "pair_order",
                                           "missed_marks"};

  // Long record, and the spacing of valid codewords that keeps every window
  // of 32 below its threshold
  localparam int LONG_INTERVALS = 36;
  localparam int VALID_SPACING  = 32;
  localparam int ERASED_BIT     = 8192;

  // Job rounds and the aligner's start
  localparam int ROUND_CYCLES = 156;
  localparam int START_CYCLES = 100;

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

  // Both resets fall after time zero, so that reset flops see an edge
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

  string case_name     = "bench";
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

  longint        core_cycle = 0;
  track_stimulus segment;
  longint        segment_start = -1;

  function automatic void drive_detectors(longint cycle);
    for (int track = 0; track < TRACKS; track++) begin
      det_valid[track] = 1'b1;
      if (segment_start < 0 || cycle < segment_start) begin
        det_data[2 * track +: 2] = 2'b10;
      end else begin
        int offset;
        offset = 2 * int'(cycle - segment_start);
        det_data[2 * track + 1] = segment.get(track, offset);
        det_data[2 * track]     = segment.get(track, offset + 1);
      end
    end
  endfunction

  // ==========================================================================
  // C1 sink
  // ==========================================================================

  class expected_set;
    record_model model;
    record_plan  plan;
    int          set;
    longint      interval_done;
    longint      budget_end;
    longint      first_cycle;
    int          differ;
    int          wrong_clear;

    function new(record_model model, record_plan plan, int set, longint interval_done, longint budget_end);
      this.model         = model;
      this.plan          = plan;
      this.set           = set;
      this.interval_done = interval_done;
      this.budget_end    = budget_end;
      first_cycle        = -1;
      differ             = 0;
      wrong_clear        = 0;
    endfunction
  endclass

  expected_set expected [$];
  int          word_index;
  int          extra_words;
  int          erased_lanes [TRACKS];
  bit          holding = 0;
  logic [68:0] held_word;

  function automatic void accept_word();
    expected_set head;
    logic [63:0] data;
    logic [3:0]  erase;
    if (expected.size() == 0) begin
      extra_words++;
      if (extra_words == 1)
        check(0, $sformatf("C1 word %h erase %b first %b at cycle %0d after every expected data set",
                           c1_data, c1_erase, c1_first, core_cycle));
      return;
    end
    head = expected[0];
    check(c1_first === (word_index == 0), $sformatf("data set %0d: c1_first %b at word %0d", head.set, c1_first,
                                                     word_index));

    head.model.word(head.set, word_index, data, erase);
    for (int lane = 0; lane < 4; lane++) begin
      int codeword;
      int track;
      codeword = 4 * (word_index / 16) + (word_index / 4) % 4;
      track    = (4 * (word_index % 4) + lane + codeword) % TRACKS;
      if (c1_erase[lane] === 1'b1) erased_lanes[track]++;
      if (c1_erase[lane] === 1'b0 && c1_data[16 * lane +: 16] !== head.plan.pair(track, head.set, codeword)) begin
        head.wrong_clear++;
        if (head.wrong_clear <= 2)
          check(0, $sformatf("data set %0d track %0d codeword %0d: %h sent clear, %h on tape", head.set, track,
                             codeword, c1_data[16 * lane +: 16], head.plan.pair(track, head.set, codeword)));
      end
      if (c1_data[16 * lane +: 16] !== data[16 * lane +: 16] || c1_erase[lane] !== erase[lane]) begin
        head.differ++;
        if (head.differ <= 4)
          check(0, $sformatf("data set %0d word %0d lane %0d (track %0d codeword %0d) at cycle %0d: got %h erase %b, expected %h erase %b",
                             head.set, word_index, lane, track, codeword, core_cycle, c1_data[16 * lane +: 16],
                             c1_erase[lane], data[16 * lane +: 16], erase[lane]));
      end
    end

    word_index++;
    if (word_index == SET_WORDS) begin
      check(head.differ == 0 && head.wrong_clear == 0,
            $sformatf("data set %0d: %0d lanes differ from the model, %0d clear lanes differ from the tape", head.set,
                      head.differ, head.wrong_clear));
      void'(expected.pop_front());
      word_index = 0;
    end
  endfunction

  // c1_ready follows ready_low, which a case sets to hold the aligner
  bit ready_low = 0;

  // A data set's first word is judged when it is presented
  function automatic void first_word(expected_set head);
    head.first_cycle = core_cycle;
    if (head.budget_end >= 0)
      $display("%s: data set %0d first word %0d cycles after the latest mark, %0d before its budget", case_name, head.set,
               core_cycle - head.interval_done, head.budget_end - core_cycle);
    check(core_cycle > head.interval_done,
          $sformatf("data set %0d: first word at cycle %0d, before every track has ended its interval at %0d", head.set,
                    core_cycle, head.interval_done));
    check(head.budget_end < 0 || core_cycle <= head.budget_end,
          $sformatf("data set %0d: first word at cycle %0d, %0d cycles past its budget", head.set, core_cycle,
                    core_cycle - head.budget_end));
  endfunction

  function automatic void sink_step();
    if (holding)
      check(c1_valid === 1'b1 && {c1_first, c1_erase, c1_data} === held_word, "C1 word changed or dropped before it moved");
    if (c1_valid === 1'b1 && word_index == 0 && expected.size() != 0) begin
      if (expected[0].first_cycle < 0) first_word(expected[0]);
    end
    c1_ready = !ready_low;
    if (c1_valid === 1'b1 && c1_ready) accept_word();
    holding   = c1_valid === 1'b1 && !c1_ready;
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

  // A request addressed to the node, then its reply of seven bytes and one
  // idle byte, which frees the node for the next request
  task automatic ring_access(input logic [1:0] operation, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] value, output logic [7:0] status);
    int first;
    @(posedge clk_ring);
    ring_seen.delete();
    ring_send.push_back({operation, 6'd0});
    ring_send.push_back(address);
    for (int index = 0; index < 4; index++) ring_send.push_back(data[8 * index +: 8]);
    ring_send.push_back(STATUS_SENT);
    first = -1;
    for (int waited = 0; waited < 48; waited++) begin
      @(negedge clk_ring);
      if (first < 0 && ring_seen[ring_seen.size() - 1].frame === 1'b1) first = ring_seen.size() - 1;
      if (first >= 0 && ring_seen.size() >= first + 8) break;
    end

    value  = 'x;
    status = 8'hFF;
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

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input string what);
    logic [31:0] value;
    logic [7:0]  status;
    ring_access(OP_WRITE, address, data, value, status);
    check(status === STATUS_DONE && value === data,
          $sformatf("%s (%h) write of %h: %h status %h", what, address, data, value, status));
  endtask

  // ==========================================================================
  // Records
  // ==========================================================================

  int expect_losses [TRACKS];
  int expect_erased [TRACKS];
  int expect_missed [TRACKS];
  int expect_sets;
  int expect_jobs;
  int expect_records;

  function automatic record_model predict(record_plan plan, logic [31:0] loss, logic [15:0] enable);
    record_model model;
    model = new(loss, enable);
    model.run(build_stimulus(plan));
    return model;
  endfunction

  function automatic longint latest_mark(record_model model, int set);
    longint latest;
    latest = -1;
    for (int track = 0; track < TRACKS; track++)
      if (model.tracks[track].present && set < model.tracks[track].intervals.size()
          && model.tracks[track].intervals[set].event_cycle > latest)
        latest = model.tracks[track].intervals[set].event_cycle;
    return latest;
  endfunction

  function automatic int interval_jobs(record_model model, int set);
    int count;
    count = 0;
    for (int track = 0; track < TRACKS; track++)
      if (model.tracks[track].present && set < model.tracks[track].intervals.size())
        count += model.tracks[track].intervals[set].job;
    return count;
  endfunction

  // The record's stimulus from the cycle given, and its data sets in order at
  // C1. A data set after jobs must start within the rounds of its jobs, 156
  // cycles each, and the 100 cycles of the aligner's start. Where the
  // aligner is held into the jobs, they are bound by the job deadline alone.
  function automatic void play(record_plan plan, record_model model, longint start, bit held = 0);
    foreach (model.problems[index]) check(0, {"record not decided by the specification: ", model.problems[index]});
    segment       = model.stimulus;
    segment_start = start;
    for (int set = 0; set < model.data_sets; set++) begin
      expected_set entry;
      int          jobs;
      longint      budget;
      jobs   = interval_jobs(model, set);
      budget = jobs == 0 ? -1
               : held ? start + latest_mark(model, set) + DEADLINE_CYCLES + START_CYCLES
               : start + latest_mark(model, set) + ROUND_CYCLES * ((jobs + ENGINE_COUNT - 1) / ENGINE_COUNT) + START_CYCLES;
      entry  = new(model, plan, set, start + latest_mark(model, set), budget);
      expected.push_back(entry);
    end

    expect_records++;
    expect_sets += model.data_sets;
    expect_jobs += model.jobs;
    for (int track = 0; track < TRACKS; track++) begin
      expect_losses[track] += model.losses[track];
      expect_missed[track] += model.missed[track];
      expect_erased[track] += model.erased[track];
    end
  endfunction

  // ==========================================================================
  // Case frame
  // ==========================================================================

  // A core reset before every case, so that each starts from idle with the
  // reset settings and zero counters
  task automatic begin_case(string name);
    case_name     = name;
    case_failures = 0;
    expected.delete();
    segment_start = -1;
    ready_low     = 0;
    holding       = 0;
    word_index    = 0;
    extra_words   = 0;
    for (int track = 0; track < TRACKS; track++) begin
      expect_losses[track] = 0;
      expect_erased[track] = 0;
      expect_missed[track] = 0;
      erased_lanes[track]  = 0;
    end
    expect_sets    = 0;
    expect_jobs    = 0;
    expect_records = 0;

    @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b0;
    repeat (8) @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b1;
    repeat (100) @(posedge clk_core);
  endtask

  // The simulator may evaluate both sides of a condition, so the head of an
  // empty queue is never named in one
  function automatic int head_set();
    if (expected.size() == 0) return -1;
    return expected[0].set;
  endfunction

  task automatic wait_sets(longint limit);
    while (expected.size() != 0 && core_cycle < limit) @(posedge clk_core);
    if (expected.size() != 0)
      check(0, $sformatf("%0d data sets never completed at C1, the next is data set %0d at word %0d", expected.size(),
                         expected[0].set, word_index));
  endtask

  // Every counter against the record, then CLEAR, after which the counts of
  // the record read zero
  task automatic check_counters();
    logic [31:0] value;
    logic [7:0]  status;
    ring_access(OP_READ, REG_STATUS, 32'd0, value, status);
    check(status === STATUS_DONE && value === 32'd0,
          $sformatf("STATUS reads %h status %h after the record, expected no record and no engine busy", value, status));
    for (int track = 0; track < TRACKS; track++) begin
      check(erased_lanes[track] == expect_erased[track],
            $sformatf("track %0d: %0d lanes erased at C1, %0d expected", track, erased_lanes[track], expect_erased[track]));
      expect_read(REG_ERASED + 8'(track), expect_erased[track], $sformatf("ERASED[%0d]", track));
      expect_read(REG_LOSSES + 8'(track), expect_losses[track], $sformatf("LOSSES[%0d]", track));
      expect_read(REG_MISSED + 8'(track), expect_missed[track], $sformatf("MISSED[%0d]", track));
    end
    expect_read(REG_DATA_SETS, expect_sets, "DATA_SETS");
    expect_read(REG_OVERRUNS, 0, "OVERRUNS");
    expect_read(REG_JOBS_POSTED, expect_jobs, "JOBS_POSTED");
    expect_read(REG_JOBS_ABANDONED, 0, "JOBS_ABANDONED");
    expect_read(REG_RECORDS, expect_records, "RECORDS");
    expect_read(REG_SYNC_WAITING, 0, "SYNC_WAITING");
    expect_read(REG_BACKLOG_FULL, 0, "BACKLOG_FULL");

    ring_access(OP_WRITE, REG_CLEAR, 32'd1, value, status);
    check(status === STATUS_DONE, $sformatf("CLEAR status %h", status));
    for (int track = 0; track < TRACKS; track++)
      if (expect_erased[track] != 0) expect_read(REG_ERASED + 8'(track), 0, $sformatf("ERASED[%0d] after CLEAR", track));
    expect_read(REG_DATA_SETS, 0, "DATA_SETS after CLEAR");
  endtask

  task automatic finish_case();
    repeat (200) @(posedge clk_core);
    check(extra_words == 0, $sformatf("%0d C1 words after the expected data sets", extra_words));
    check_counters();
    if (case_failures == 0) $display("PASS %s", case_name);
    else $display("FAIL %s: %0d failed check%s", case_name, case_failures, case_failures == 1 ? "" : "s");
  endtask

  // ==========================================================================
  // ERASED past 8,192
  // ==========================================================================

  // At W 32 and H 32 no window fills while one codeword in 32 is valid, so
  // the other 31 are sent erased without a loss. Track 15 is disabled and
  // sent erased whole. Every ERASED counter passes 8,192 in the last data
  // sets and is read below 16,384.
  task automatic erased_counts(random_source source);
    record_plan  plan;
    record_model model;
    logic [31:0] loss;
    logic [15:0] enable;
    logic [31:0] value;
    logic [7:0]  status;
    loss   = loss_setting(32, 32, 15);
    enable = 16'h7FFF;
    plan   = new(LONG_INTERVALS);
    plan.fill(source);
    for (int track = 0; track < TRACKS - 1; track++)
      for (int interval = 0; interval < LONG_INTERVALS; interval++)
        for (int codeword = 0; codeword < CODEWORDS; codeword++)
          if ((codeword + 5 * track + 3 * interval) % VALID_SPACING != 0) plan.invalidate(track, interval, codeword);
    model = predict(plan, loss, enable);

    check(model.data_sets == LONG_INTERVALS && model.jobs == 0 && model.total(model.losses) == 0
          && model.present_mask() == 32'(enable) && model.wrong_clear(plan) == 0,
          "long record not built as intended");
    for (int track = 0; track < TRACKS; track++) begin
      check(model.erased[track] > ERASED_BIT && model.erased[track] < 2 * ERASED_BIT,
            $sformatf("track %0d: %0d codewords erased, not past %0d", track, model.erased[track], ERASED_BIT));
      $display("%s: track %0d sends %0d codewords erased", case_name, track, model.erased[track]);
    end

    expect_write(REG_LOSS, loss, "LOSS");
    expect_write(REG_TRACK_ENABLE, {16'd0, enable}, "TRACK_ENABLE");
    play(plan, model, core_cycle + 20);

    // Mid-record the track enable shows in STATUS
    repeat (2048 * 4) @(posedge clk_core);
    ring_access(OP_READ, REG_STATUS, 32'd0, value, status);
    check(status === STATUS_DONE && value[16] === 1'b1 && value[15:0] === enable,
          $sformatf("STATUS reads %h status %h in the record, expected present tracks %h", value, status, enable));

    wait_sets(core_cycle + 2048 * (LONG_INTERVALS + 2));
    finish_case();
  endtask

  // ==========================================================================
  // Waves of jobs on every engine
  // ==========================================================================

  // Every track posts a job in intervals 1 and 2. A burst from BURST_FROM
  // to BURST_TO trips the engine's window inside it, and the erased span
  // then ends from TOP_LOW to TOP_LOW + 31, with bit 5 of its top clear.
  // Most tracks also slip a bit below the burst, so that their marks come a
  // bit early or late. Jobs with a negative offset take every grant
  // position, some of them after the writer has moved on.
  localparam int WAVE_INTERVALS = 2;
  localparam int BURST_FROM [WAVE_INTERVALS] = '{100, 40};
  localparam int BURST_TO   [WAVE_INTERVALS] = '{124, 64};
  localparam int TOP_LOW    [WAVE_INTERVALS] = '{128, 64};

  // Slip of each track: -1 a deleted bit, 1 an inserted one, 0 none
  localparam int SLIP_SIGN [WAVE_INTERVALS][TRACKS] = '{
    '{ 0, -1,  1, -1, -1, -1, -1,  1, -1, -1, -1, -1, -1,  0, -1, -1},
    '{-1,  1, -1, -1,  0, -1, -1, -1, -1,  1, -1, -1,  0, -1, -1, -1}
  };

  function automatic bit wave_built(record_model model, int interval, int wave);
    for (int track = 0; track < TRACKS; track++) begin
      interval_result result;
      int             top;
      result = model.tracks[track].intervals[interval];
      top    = result.stop + model.window - 1 + model.guard;
      if (!result.job || result.stop < 0 || top > CODEWORDS - 1 || top < TOP_LOW[wave] || top >= TOP_LOW[wave] + 32)
        return 0;
      if (result.displaced != (SLIP_SIGN[wave][track] != 0)) return 0;
      if (SLIP_SIGN[wave][track] != 0 && (result.found < result.start + INTERVAL_BITS) != (SLIP_SIGN[wave][track] < 0))
        return 0;
    end
    return 1;
  endfunction

  // With held set, C1 holds each data set before a wave from its ninth row
  // until 200 cycles before the wave's marks, so that its last rows go out
  // while the engines work. Its rows are fetched long before the merge has
  // posted as many words of the interval that overwrites them.
  task automatic engine_waves(random_source source, bit held);
    record_plan  plan;
    record_model model;
    bit          built;
    longint      start;
    built = 0;
    for (int attempt = 0; attempt < 20 && !built; attempt++) begin
      plan = new(WAVE_INTERVALS + 2);
      plan.fill(source);
      for (int wave = 0; wave < WAVE_INTERVALS; wave++)
        for (int track = 0; track < TRACKS; track++) begin
          int slip;
          int offset;
          int value;
          slip   = source.range(4, BURST_FROM[wave] - 20);
          offset = source.range(1, 15);
          value  = source.range(0, 1);
          plan.burst(track, wave + 1, BURST_FROM[wave], CODEWORD_BITS * (BURST_TO[wave] - BURST_FROM[wave] + 1));
          if (SLIP_SIGN[wave][track] != 0) plan.slip(track, wave + 1, slip, offset, SLIP_SIGN[wave][track] > 0, value[0]);
        end
      model = predict(plan, LOSS_RESET, TRACK_ENABLE_RESET[15:0]);
      built = model.problems.size() == 0 && model.wrong_clear(plan) == 0;
      for (int wave = 0; wave < WAVE_INTERVALS; wave++) built = built && wave_built(model, wave + 1, wave);
    end
    check(built, "record of job waves not built as intended");
    for (int wave = 0; wave < WAVE_INTERVALS; wave++)
      for (int track = 0; track < TRACKS; track++) begin
        interval_result result;
        result = model.tracks[track].intervals[wave + 1];
        $display("%s: interval %0d track %0d: D %0d L %0d, mark at P%s%0d, trip at %0d, erased %0d to %0d", case_name,
                 wave + 1, track, result.declaration, result.loss_point, result.found >= result.start + INTERVAL_BITS ? "+" : "",
                 result.found - result.start - INTERVAL_BITS, result.stop,
                 result.stop < result.loss_point ? result.stop : result.loss_point,
                 result.stop + model.window - 1 + model.guard);
      end

    start = core_cycle + 20;
    play(plan, model, start, held);
    if (held)
      for (int wave = 0; wave < WAVE_INTERVALS; wave++) begin
        longint marks;
        marks = start + latest_mark(model, wave + 1);
        while (!(head_set() == wave && word_index >= 128) && core_cycle < marks) @(posedge clk_core);
        check(core_cycle < marks - 400, $sformatf("data set %0d reached row 8 only at cycle %0d", wave, core_cycle));
        ready_low = 1;
        while (core_cycle < marks - 200) @(posedge clk_core);
        ready_low = 0;
      end
    wait_sets(core_cycle + 2048 * (plan.intervals + 3));
    finish_case();
  endtask

  // ==========================================================================
  // Two jobs of one buffer, the odd track's the older
  // ==========================================================================

  // Four long jobs hold engines 0 to 3. Two short jobs of identical form,
  // marks found 3 bits off on tracks of two other buffers, take engines 4
  // and 5 and end in one cycle. Meanwhile the odd track of a buffer posts,
  // then the even one, so that both wait and are granted in one cycle with
  // the odd track's job the older. A long job decodes every codeword above
  // a burst at the interval's start, whose results are sent clear. Each
  // record takes four buffers in turn, one an interval, and the two records
  // take all eight.
  localparam int PAIR_RECORDS = 2;
  localparam int PAIR_WAVES   = 4;
  localparam int LONG_TRACKS  [PAIR_RECORDS][4]          = '{'{0, 1, 2, 3}, '{12, 13, 14, 15}};
  localparam int SHORT_TRACKS [PAIR_RECORDS][2]          = '{'{8, 10}, '{4, 6}};
  localparam int PAIR_BUFFERS [PAIR_RECORDS][PAIR_WAVES] = '{'{2, 3, 6, 7}, '{0, 1, 4, 5}};
  localparam int SHORT_SKEW = 4;
  localparam int ODD_SKEW   = 6;
  localparam int EVEN_SKEW  = 8;

  function automatic void long_job(record_plan plan, int track, int interval);
    for (int codeword = 2; codeword <= 7; codeword++) plan.invalidate(track, interval, codeword);
    plan.burst(track, interval, 8, 300);
  endfunction

  // The short marks alternate early and late, so that their tracks keep
  // their skew from one wave to the next
  function automatic record_plan pair_plan(random_source source, int record);
    record_plan plan;
    plan = new(PAIR_WAVES + 2);
    plan.fill(source);
    for (int index = 0; index < 2; index++) plan.skew[SHORT_TRACKS[record][index]] = SHORT_SKEW;
    for (int wave = 0; wave < PAIR_WAVES; wave++) begin
      plan.skew[2 * PAIR_BUFFERS[record][wave] + 1] = ODD_SKEW;
      plan.skew[2 * PAIR_BUFFERS[record][wave]]     = EVEN_SKEW;
    end
    for (int wave = 0; wave < PAIR_WAVES; wave++) begin
      int interval;
      interval = wave + 1;
      for (int index = 0; index < 4; index++) long_job(plan, LONG_TRACKS[record][index], interval);
      for (int index = 0; index < 2; index++) begin
        int track;
        track = SHORT_TRACKS[record][index];
        for (int codeword = 0; codeword < CODEWORDS; codeword++)
          plan.pairs[track][interval * CODEWORDS + codeword] = plan.pair(SHORT_TRACKS[record][0], interval, codeword);
        plan.shift_mark(track, interval + 1, wave % 2 == 0 ? -3 : 3);
      end
      long_job(plan, 2 * PAIR_BUFFERS[record][wave] + 1, interval);
      long_job(plan, 2 * PAIR_BUFFERS[record][wave], interval);
    end
    return plan;
  endfunction

  task automatic pair_order(random_source source);
    for (int record = 0; record < PAIR_RECORDS; record++) begin
      record_plan  plan;
      record_model model;
      bit          built;
      built = 0;
      for (int attempt = 0; attempt < 20 && !built; attempt++) begin
        plan  = pair_plan(source, record);
        model = predict(plan, LOSS_RESET, TRACK_ENABLE_RESET[15:0]);
        built = model.problems.size() == 0 && model.wrong_clear(plan) == 0 && model.jobs == 8 * PAIR_WAVES;
      end
      check(built, $sformatf("record %0d of the buffer pairs not built as intended", record));
      for (int wave = 0; wave < PAIR_WAVES; wave++)
        for (int track = 0; track < TRACKS; track++) begin
          interval_result result;
          result = model.tracks[track].intervals[wave + 1];
          if (result.job)
            $display("%s: record %0d interval %0d track %0d: mark at cycle %0d, D %0d L %0d, trip at %0d", case_name,
                     record, wave + 1, track, result.event_cycle, result.declaration, result.loss_point, result.stop);
        end

      play(plan, model, core_cycle + 20);
      wait_sets(core_cycle + 2048 * (plan.intervals + 3));
    end
    finish_case();
  endtask

  // ==========================================================================
  // Missed marks of both parities
  // ==========================================================================

  // Every track misses two marks three intervals apart, so that the erasure
  // of a missed mark lands once in each parity of the alignment buffers.
  // Even tracks miss marks 1 and 4, odd tracks marks 2 and 5, at skews of up
  // to 128 cycles.
  localparam int MISS_INTERVALS = 6;

  task automatic missed_marks(random_source source);
    record_plan  plan;
    record_model model;
    bit          built;
    built = 0;
    for (int attempt = 0; attempt < 20 && !built; attempt++) begin
      plan = new(MISS_INTERVALS);
      plan.fill(source);
      for (int track = 0; track < TRACKS; track++) begin
        int skew;
        skew              = source.range(0, MAX_SKEW);
        plan.skew[track]  = skew;
        plan.destroy_mark(track, 1 + track % 2);
        plan.destroy_mark(track, 4 + track % 2);
      end
      model = predict(plan, LOSS_RESET, TRACK_ENABLE_RESET[15:0]);
      built = model.problems.size() == 0 && model.data_sets == MISS_INTERVALS && model.jobs == 0
              && model.wrong_clear(plan) == 0;
      for (int track = 0; track < TRACKS; track++)
        built = built && model.missed[track] == 2 && model.tracks[track].ended;
    end
    check(built, "record of missed marks not built as intended");

    play(plan, model, core_cycle + 20);
    wait_sets(core_cycle + 2048 * (plan.intervals + 3));
    finish_case();
  endtask

  // ==========================================================================
  // Sequence and watchdog
  // ==========================================================================

  task automatic run_case(int index);
    random_source source;
    source = new(longint'(index) * 1000003 + 29);
    begin_case(CASE_NAMES[index]);
    case (CASE_NAMES[index])
      "erased_counts":     erased_counts(source);
      "engine_waves":      engine_waves(source, 0);
      "engine_waves_held": engine_waves(source, 1);
      "pair_order":        pair_order(source);
      "missed_marks":      missed_marks(source);
      default:             check(0, "case without a body");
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
