// ============================================================================
// displaced_jobs_tb.sv
// Displaced jobs on every track at high thresholds
// ============================================================================

`timescale 1ns / 1ps

module displaced_jobs_tb;

  import tra_pkg::*;
  import tra_model_pkg::*;

  localparam int ROUND_CYCLES = 156;
  localparam int START_CYCLES = 100;
  localparam int ROUNDS       = (TRACKS + ENGINE_COUNT - 1) / ENGINE_COUNT;
  localparam int WORD_BUDGET  = ROUND_CYCLES * ROUNDS + START_CYCLES;
  localparam int CASE_FAILS   = 30;
  localparam int CYCLE_LIMIT  = 400000;

  // One job may take the longest round that still brings the first word of
  // six engines within budget, after the aligner's start of 18 cycles: 183
  // cycles, 27 more than a read of 128 words on port A. The rounds count 156
  // a job, but jobs at the reset threshold take up to about 175 on port A,
  // so 156 bounds the rounds and not a single job.
  localparam int SIX_ROUNDS = 3;
  localparam int SET_START  = 18;
  localparam int JOB_LIMIT  = (ROUND_CYCLES * SIX_ROUNDS + START_CYCLES - SET_START) / SIX_ROUNDS;

  // Loss settings of the cases, each run with c1_ready high and with data
  // set 0 held into the jobs
  localparam int SETTINGS = 3;
  localparam int WINDOW    [SETTINGS] = '{16, 8, 32};
  localparam int THRESHOLD [SETTINGS] = '{16, 8, 32};
  localparam int GUARD     [SETTINGS] = '{15, 0, 15};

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
  logic         c1_ready    = 1'b1;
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

  string  name          = "self_test";
  int     failures      = 0;
  int     case_failures = 0;
  longint core_cycle    = 0;

  function automatic void check(bit condition, string message);
    if (!condition) begin
      failures++;
      case_failures++;
      if (case_failures <= CASE_FAILS) $display("[%0t] FAIL %s: %s", $time, name, message);
    end
  endfunction

  // Counted on the rising edge, so every falling-edge process reads the same
  // value, as in the full-drop bench that the budgets were measured with
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // ==========================================================================
  // Jobs
  // ==========================================================================

  // An engine's job runs from the cycle of its start pulse to the cycle of
  // its release, both seen at the falling edge before the rising edge that
  // acts on them
  bit     monitor_on = 0;
  int     posts       [TRACKS];
  longint grant_cycle [TRACKS];
  longint release_cycle [TRACKS];
  int     job_engine  [TRACKS];
  bit     job_port_a  [TRACKS];
  int     engine_track [ENGINE_COUNT];
  int     abandons;
  int     stray_releases;

  task automatic clear_jobs();
    for (int track = 0; track < TRACKS; track++) begin
      posts[track]         = 0;
      grant_cycle[track]   = -1;
      release_cycle[track] = -1;
      job_engine[track]    = -1;
      job_port_a[track]    = 0;
    end
    for (int engine = 0; engine < ENGINE_COUNT; engine++) engine_track[engine] = -1;
    abandons       = 0;
    stray_releases = 0;
  endtask

  always @(negedge clk_core) begin
    if (monitor_on) begin
      for (int track = 0; track < TRACKS; track++)
        if (dut.post_valid[track] === 1'b1) posts[track]++;
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        if (dut.engine_abandoned[engine] === 1'b1) abandons++;
        if (dut.engine_released[engine] === 1'b1) begin
          if (engine_track[engine] < 0) stray_releases++;
          else release_cycle[engine_track[engine]] = core_cycle;
          engine_track[engine] = -1;
        end
        if (dut.engine_start[engine] === 1'b1) begin
          int track;
          track                = int'(dut.engine_job[engine].track);
          engine_track[engine] = track;
          grant_cycle[track]   = core_cycle;
          job_engine[track]    = engine;
          job_port_a[track]    = dut.engine_port_a[engine] === 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Detector drive and C1 check
  // ==========================================================================

  record_plan    plan;
  track_stimulus stimulus;
  record_model   model;
  bit            driving     = 0;
  bit            model_ready = 0;
  bit            ready_low   = 0;
  longint        start;
  int            bit_index [TRACKS];
  int            set_index;
  int            word_index;
  int            lanes_wrong;
  int            wrong_clear;
  int            erased_lanes [TRACKS];
  longint        set_first [$];
  longint        transfer_cycle [$];
  bit            holding = 0;
  logic [68:0]   held_word;

  function automatic void take_word();
    logic [63:0] data;
    logic [3:0]  erase;
    if (!model_ready || set_index >= model.data_sets) begin
      check(0, $sformatf("C1 word %h erase %b after the record's data sets", c1_data, c1_erase));
      return;
    end
    check(c1_first === (word_index == 0),
          $sformatf("c1_first %b at word %0d of data set %0d", c1_first, word_index, set_index));
    model.word(set_index, word_index, data, erase);
    for (int lane = 0; lane < 4; lane++) begin
      int codeword;
      int track;
      codeword = 4 * (word_index / 16) + (word_index / 4) % 4;
      track    = (4 * (word_index % 4) + lane + codeword) % TRACKS;
      if (c1_erase[lane] === 1'b1) erased_lanes[track]++;

      // Against the tape itself as well as the model
      if (c1_erase[lane] === 1'b0 && c1_data[16 * lane +: 16] !== plan.pair(track, set_index, codeword)) begin
        wrong_clear++;
        if (wrong_clear <= 3)
          check(0, $sformatf("data set %0d track %0d codeword %0d: %h sent clear, %h on tape", set_index, track,
                             codeword, c1_data[16 * lane +: 16], plan.pair(track, set_index, codeword)));
      end
      if (c1_data[16 * lane +: 16] !== data[16 * lane +: 16] || c1_erase[lane] !== erase[lane]) begin
        lanes_wrong++;
        if (lanes_wrong <= 3)
          check(0, $sformatf("data set %0d word %0d (track %0d codeword %0d): %h erase %b, expected %h erase %b",
                             set_index, word_index, track, codeword, c1_data[16 * lane +: 16], c1_erase[lane],
                             data[16 * lane +: 16], erase[lane]));
      end
    end
    word_index++;
    if (word_index == SET_WORDS) begin
      word_index = 0;
      set_index++;
    end
  endfunction

  always @(negedge clk_core) begin
    for (int track = 0; track < TRACKS; track++) begin
      det_valid[track] = 1'b1;
      if (driving && core_cycle + 1 >= start) begin
        det_data[2 * track + 1] = stimulus.get(track, bit_index[track]);
        det_data[2 * track]     = stimulus.get(track, bit_index[track] + 1);
        bit_index[track] += 2;
      end else begin
        det_data[2 * track +: 2] = 2'b10;
      end
    end

    if (holding)
      check(c1_valid === 1'b1 && {c1_first, c1_erase, c1_data} === held_word, "C1 word changed or dropped before it moved");
    if (c1_valid === 1'b1 && model_ready && word_index == 0 && set_index < model.data_sets && set_first[set_index] < 0)
      set_first[set_index] = core_cycle;

    c1_ready = !ready_low;
    if (c1_valid === 1'b1 && c1_ready) begin
      transfer_cycle.push_back(core_cycle + 1);
      take_word();
    end
    holding   = c1_valid === 1'b1 && !c1_ready;
    held_word = {c1_first, c1_erase, c1_data};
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

  task automatic expect_read(input logic [7:0] address, input int expected, input string what);
    logic [31:0] value;
    logic [7:0]  status;
    ring_access(OP_READ, address, 32'd0, value, status);
    check(status === STATUS_DONE && value === 32'(expected),
          $sformatf("%s (%h) reads %0d status %h, expected %0d", what, address, value, status, expected));
  endtask

  // ==========================================================================
  // Record
  // ==========================================================================

  // One bit deleted two bits into codeword 0 of interval 1 misframes the
  // forward pass of the whole interval and brings mark 2 one bit early, so
  // every track posts a displaced job. No loss window of the misframed words
  // fills, so each job has D = 239 and compares every codeword below it.
  function automatic record_plan slip_plan(random_source source);
    record_plan plan;
    plan = new(3);
    plan.fill(source);
    for (int track = 0; track < TRACKS; track++) plan.slip(track, 1, 0, 2, 0);
    return plan;
  endfunction

  function automatic bit slip_usable(record_model trial, int loss_point);
    if (trial.problems.size() != 0 || trial.data_sets != 3 || trial.jobs != TRACKS) return 0;
    if (trial.wrong_clear(plan) != 0) return 0;
    for (int track = 0; track < TRACKS; track++) begin
      interval_result result;
      result = trial.tracks[track].intervals[1];
      if (!result.job || !result.displaced || result.found != result.start + INTERVAL_BITS - 1) return 0;
      if (result.declaration != CODEWORDS - 1 || result.loss_point != loss_point || result.stop >= 0) return 0;
      if (result.event_cycle != trial.tracks[0].intervals[1].event_cycle) return 0;
    end
    return 1;
  endfunction

  function automatic longint latest_mark(int interval);
    longint latest;
    latest = -1;
    for (int track = 0; track < TRACKS; track++)
      if (model.tracks[track].present && interval < model.tracks[track].intervals.size())
        if (start + model.tracks[track].intervals[interval].event_cycle > latest)
          latest = start + model.tracks[track].intervals[interval].event_cycle;
    return latest;
  endfunction

  task automatic displaced_case(random_source source, int setting, bit hold);
    logic [31:0] loss;
    logic [31:0] value;
    logic [7:0]  status;
    int          loss_point;
    longint      mark;
    longint      first_word;
    longint      last_release;
    longint      streamed;
    int          longest;
    int          shortest;
    int          longest_port [2];
    int          slow_jobs;
    int          late_jobs;
    loss          = loss_setting(WINDOW[setting], THRESHOLD[setting], GUARD[setting]);
    loss_point    = CODEWORDS - WINDOW[setting] - GUARD[setting];
    name          = $sformatf("w%0d_h%0d_g%0d_%s", WINDOW[setting], THRESHOLD[setting], GUARD[setting],
                              hold ? "held" : "ready");
    case_failures = 0;

    // Settings, then the record
    ring_access(OP_WRITE, REG_LOSS, loss, value, status);
    check(status === STATUS_DONE && value === loss, $sformatf("LOSS write of %h: %h status %h", loss, value, status));
    plan  = slip_plan(source);
    model = new(loss, 16'hFFFF);
    model.run(build_stimulus(plan));
    check(slip_usable(model, loss_point < 0 ? 0 : loss_point), "record not built as intended");
    foreach (model.problems[problem]) check(0, {"record not decided by the specification: ", model.problems[problem]});

    @(posedge clk_core);
    set_index   = 0;
    word_index  = 0;
    lanes_wrong = 0;
    wrong_clear = 0;
    set_first.delete();
    transfer_cycle.delete();
    for (int set = 0; set < model.data_sets; set++) set_first.push_back(-1);
    for (int track = 0; track < TRACKS; track++) begin
      bit_index[track]    = 0;
      erased_lanes[track] = 0;
    end
    clear_jobs();
    model_ready = 1;
    stimulus    = build_stimulus(plan);
    start       = core_cycle + 2;
    driving     = 1;
    monitor_on  = 1;
    mark        = latest_mark(1);

    // C1 holds data set 0 from its ninth row until 200 cycles before the
    // marks, so that its last rows go out while the engines work
    if (hold) begin
      while (!(set_index == 0 && word_index >= 128) && core_cycle < mark) @(posedge clk_core);
      check(core_cycle < mark - 400, $sformatf("data set 0 reached row 8 only at cycle %0d", core_cycle));
      ready_low = 1;
      while (core_cycle < mark - 200) @(posedge clk_core);
      ready_low = 0;
    end

    while (set_index < model.data_sets && core_cycle < start + 2048 * (model.data_sets + 2) + 3000) @(posedge clk_core);
    repeat (50) @(posedge clk_core);
    driving = 0;
    repeat (3000) @(posedge clk_core);
    monitor_on  = 0;
    model_ready = 0;

    // Jobs: one a track, each granted and released before its deadline, and
    // within the job bound while c1_ready is high. With data set 0 held the
    // aligner goes ahead of the engines, and the deadline is their only bound.
    longest      = -1;
    shortest     = -1;
    longest_port = '{-1, -1};
    last_release = -1;
    slow_jobs    = 0;
    late_jobs    = 0;
    for (int track = 0; track < TRACKS; track++) begin
      int cycles;
      check(posts[track] == 1, $sformatf("track %0d posted %0d jobs, 1 expected", track, posts[track]));
      if (grant_cycle[track] < 0 || release_cycle[track] < grant_cycle[track]) begin
        check(0, $sformatf("job of track %0d granted at %0d, released at %0d", track, grant_cycle[track],
                           release_cycle[track]));
        continue;
      end
      cycles = int'(release_cycle[track] - grant_cycle[track]);
      $display("%s: track %0d on engine %0d port %s: granted %0d, released %0d cycles after the latest mark, %0d cycles",
               name, track, job_engine[track], job_port_a[track] ? "A" : "B", grant_cycle[track] - mark,
               release_cycle[track] - mark, cycles);
      if (cycles > longest) longest = cycles;
      if (shortest < 0 || cycles < shortest) shortest = cycles;
      if (cycles > longest_port[job_port_a[track]]) longest_port[job_port_a[track]] = cycles;
      if (release_cycle[track] > last_release) last_release = release_cycle[track];
      if (release_cycle[track] - mark >= DEADLINE_CYCLES) late_jobs++;
      if (cycles > JOB_LIMIT) slow_jobs++;
    end
    check(abandons == 0, $sformatf("%0d jobs abandoned at the deadline", abandons));
    check(late_jobs == 0, $sformatf("%0d jobs released %0d or more cycles after the latest mark, the last at %0d",
                                    late_jobs, DEADLINE_CYCLES, last_release - mark));
    if (!hold)
      check(slow_jobs == 0, $sformatf("%0d jobs ran longer than %0d cycles from grant to release, the longest %0d",
                                      slow_jobs, JOB_LIMIT, longest));
    check(stray_releases == 0, $sformatf("%0d releases without a job", stray_releases));

    // Data, the first word of the dropped interval's data set, and the
    // aligner's words while the jobs ran
    check(set_index == model.data_sets && word_index == 0,
          $sformatf("%0d data sets and %0d words at C1, %0d expected", set_index, word_index, model.data_sets));
    check(lanes_wrong == 0, $sformatf("%0d lanes differ from the model", lanes_wrong));
    check(wrong_clear == 0, $sformatf("%0d byte pairs sent clear that differ from the tape", wrong_clear));
    first_word = set_first[1] < 0 ? -1 : set_first[1] - mark;
    streamed   = 0;
    foreach (transfer_cycle[index])
      if (transfer_cycle[index] > mark && transfer_cycle[index] <= last_release) streamed++;
    if (hold)
      check(streamed > 0, "no C1 word moved while the jobs ran");
    else
      check(first_word > 0 && first_word <= WORD_BUDGET,
            $sformatf("first word of data set 1 %0d cycles after the latest mark, budget %0d", first_word, WORD_BUDGET));

    // Counters through the ring, then cleared for the next record
    expect_read(REG_DATA_SETS, model.data_sets, "DATA_SETS");
    expect_read(REG_JOBS_POSTED, TRACKS, "JOBS_POSTED");
    expect_read(REG_JOBS_ABANDONED, 0, "JOBS_ABANDONED");
    expect_read(REG_OVERRUNS, 0, "OVERRUNS");
    expect_read(REG_BACKLOG_FULL, 0, "BACKLOG_FULL");
    expect_read(REG_RECORDS, 1, "RECORDS");
    for (int track = 0; track < TRACKS; track++) begin
      expect_read(REG_LOSSES + 8'(track), model.losses[track], $sformatf("LOSSES[%0d]", track));
      expect_read(REG_MISSED + 8'(track), model.missed[track], $sformatf("MISSED[%0d]", track));
      expect_read(REG_ERASED + 8'(track), model.erased[track], $sformatf("ERASED[%0d]", track));
      check(erased_lanes[track] == model.erased[track],
            $sformatf("track %0d: %0d lanes erased at C1, %0d expected", track, erased_lanes[track], model.erased[track]));
    end
    ring_access(OP_WRITE, REG_CLEAR, 32'd1, value, status);
    check(status === STATUS_DONE, $sformatf("CLEAR status %h", status));

    $display("FIGURE displaced_%s_first_word %0d", name, first_word);
    $display("FIGURE displaced_%s_last_release %0d", name, last_release < 0 ? -1 : last_release - mark);
    $display("FIGURE displaced_%s_job_cycles_shortest %0d", name, shortest);
    $display("FIGURE displaced_%s_job_cycles_longest_port_b %0d", name, longest_port[0]);
    $display("FIGURE displaced_%s_job_cycles_longest_port_a %0d", name, longest_port[1]);
    $display("FIGURE displaced_%s_jobs_abandoned %0d", name, abandons);
    $display("FIGURE displaced_%s_words_during_jobs %0d", name, streamed);
    if (case_failures == 0) $display("CASE %s PASS", name);
    else $display("CASE %s FAIL, %0d checks", name, case_failures);
  endtask

  // ==========================================================================
  // Sequence and watchdog
  // ==========================================================================

  initial begin
    random_source source;
    source = new(64'd2239);
    check(self_test() == 0, "reference model self-test");

    repeat (3) @(posedge clk_core);
    @(posedge clk_ring);
    #10.0;
    rst_ring_n = 1'b1;
    @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b1;
    repeat (20) @(posedge clk_core);

    for (int setting = 0; setting < SETTINGS; setting++) begin
      displaced_case(source, setting, 0);
      displaced_case(source, setting, 1);
    end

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
    $display("CASE %s FAIL, watchdog", name);
    $display("[%0t] FAIL watchdog after %0d cycles", $time, core_cycle);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
