// ============================================================================
// stall_skew_tb.sv
// C1 stall at the skewed backlog limit
// ============================================================================

`timescale 1ns / 1ps

module stall_skew_tb;

  import tra_pkg::*;
  import tra_model_pkg::*;

  localparam int INTERVALS    = 12;
  localparam int STALL_SET    = 1;
  localparam int LIMIT_END    = STALL_SET + BACKLOG_LIMIT;
  localparam int STALL_CYCLES = 13189;
  localparam int FETCH_AHEAD  = 64;
  localparam int ROW_WRITTEN  = 0;
  localparam int ROW_OVERRUN  = 1;
  localparam int ROW_EITHER   = 2;
  localparam int CASE_FAILS   = 30;
  localparam int CYCLE_LIMIT  = 600000;

  // Skew cases, each track's lateness in cycles against the earliest
  localparam int RANDOM_CASES = 4;
  localparam int CASES        = 3 + RANDOM_CASES;

  localparam int LISTED_SKEW [TRACKS] = '{25, 2, 0, 125, 115, 128, 90, 68, 80, 18, 124, 34, 105, 67, 84, 90};

  random_source skew_source = new(64'd7309);

  // Each track writes a data word every 34 cycles, into buffer (t + w) mod 4.
  // Lateness of 34 cycles times (t - 1) mod 4 sends the words of tracks 1 to
  // 15 to one buffer in the same cycles, where they go ahead of the aligner's
  // reads. Track 0 is the one at 128 cycles, so that the skew is full.
  function automatic string case_skew(int index, output int skew [TRACKS]);
    int first;
    int last;
    if (index == 0) begin
      skew = LISTED_SKEW;
      return "listed";
    end
    if (index == 1) begin
      for (int track = 0; track < TRACKS; track++) skew[track] = track * MAX_SKEW / (TRACKS - 1);
      return "linear";
    end
    if (index < 2 + RANDOM_CASES) begin
      for (int track = 0; track < TRACKS; track++) skew[track] = skew_source.range(0, MAX_SKEW);
      first = skew_source.range(0, TRACKS - 1);
      last  = (first + skew_source.range(1, TRACKS - 1)) % TRACKS;
      skew[first] = 0;
      skew[last]  = MAX_SKEW;
      return $sformatf("random_%0d", index - 1);
    end
    for (int track = 0; track < TRACKS; track++) skew[track] = 34 * ((track + 3) % 4);
    skew[0] = MAX_SKEW;
    return "buffer_bursts";
  endfunction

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

  string name;
  int    failures      = 0;
  int    case_failures = 0;

  function automatic void check(bit condition, string message);
    if (!condition) begin
      failures++;
      case_failures++;
      if (case_failures <= CASE_FAILS) $display("[%0t] FAIL %s: %s", $time, name, message);
    end
  endfunction

  // ==========================================================================
  // Record state
  // ==========================================================================

  // Cycles count falling edges, and the model's cycles are taken from the
  // record's start, as in the top-level testbench
  longint        core_cycle = 0;
  record_plan    plan;
  track_stimulus stimulus;
  record_model   model;
  bit            driving   = 0;
  bit            recording = 0;
  longint        start;
  int            bit_index [TRACKS];

  int            set_index;
  int            word_index;
  int            overruns;
  int            either_rows;
  int            lanes_wrong;
  int            erased_lanes [TRACKS];
  longint        set_first [$];
  longint        set_last  [$];
  longint        accepted  [$];
  longint        last_taken;
  int            decision [TRACKS];
  int            row_seen [TRACKS];
  bit            holding = 0;
  logic [68:0]   held_word;

  // Stall from the end of data set 0 until c1_valid has been high for the
  // stall's cycles in data set 1
  bit            stall_on   = 0;
  bit            stall_done = 0;
  int            stall_valid;
  int            stall_low;
  longint        stall_began;

  int            ends_seen [TRACKS];
  longint        limit_end [TRACKS];

  // ==========================================================================
  // Detector drive
  // ==========================================================================

  always @(negedge clk_core) begin
    core_cycle++;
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
    sink_step();
  end

  // ==========================================================================
  // C1 sink
  // ==========================================================================

  // A row is judged by the model's overrun rule at both ends of the time in
  // which it can have been fetched: after the word 64 words before its first
  // was taken, and before its first word is taken
  function automatic void row_start();
    longint early;
    early = accepted.size() >= FETCH_AHEAD ? accepted[0] : start;
    for (int track = 0; track < TRACKS; track++) begin
      decision[track] = model.overrun_decision(track, set_index, word_index / 16, early - start, core_cycle - start);
      row_seen[track] = -1;
    end
  endfunction

  function automatic void row_end();
    for (int track = 0; track < TRACKS; track++) begin
      if (decision[track] == ROW_EITHER) begin
        either_rows++;
        check(row_seen[track] >= 0, $sformatf("data set %0d track %0d row %0d: overrun not told apart from the model",
                                              set_index, track, word_index / 16));
      end
      if (decision[track] == ROW_OVERRUN || (decision[track] == ROW_EITHER && row_seen[track] == 1)) overruns++;
    end
  endfunction

  // A row the rule leaves open may come either way, but whole
  function automatic void judge_lane(int track, int codeword, logic [15:0] pair, bit flag, logic [15:0] model_pair,
                                     bit model_flag);
    bit    written;
    bit    erased;
    string wanted;
    written = pair === model_pair && flag === model_flag;
    erased  = pair === 16'd0 && flag === 1'b1;
    if (flag === 1'b1) erased_lanes[track]++;
    case (decision[track])
      ROW_WRITTEN: if (written) return;
      ROW_OVERRUN: if (erased) return;
      default: begin
        if (written != erased) begin
          if (row_seen[track] < 0) row_seen[track] = erased;
          else check(row_seen[track] == erased, $sformatf("data set %0d track %0d row %0d erased only in part",
                                                          set_index, track, codeword / 4));
        end
        if (written || erased) return;
      end
    endcase
    lanes_wrong++;
    wanted = decision[track] == ROW_OVERRUN ? "erased by overrun"
             : $sformatf("%h erase %b%s", model_pair, model_flag, decision[track] == ROW_EITHER ? " or erased" : "");
    if (lanes_wrong <= 6)
      check(0, $sformatf("data set %0d word %0d (track %0d codeword %0d) at cycle %0d: got %h erase %b, expected %s",
                         set_index, word_index, track, codeword, core_cycle, pair, flag, wanted));
  endfunction

  function automatic void accept_word();
    logic [63:0] data;
    logic [3:0]  erase;
    if (!recording || set_index >= INTERVALS) begin
      check(0, $sformatf("C1 word %h erase %b after the record's data sets", c1_data, c1_erase));
      return;
    end
    if (word_index % 16 == 0) row_start();
    if (word_index == 0) set_first.push_back(core_cycle);
    last_taken = core_cycle;
    accepted.push_back(core_cycle);
    if (accepted.size() > FETCH_AHEAD) void'(accepted.pop_front());

    check(c1_first === (word_index == 0),
          $sformatf("c1_first %b at word %0d of data set %0d", c1_first, word_index, set_index));
    model.word(set_index, word_index, data, erase);
    for (int lane = 0; lane < 4; lane++) begin
      int codeword;
      int track;
      codeword = 4 * (word_index / 16) + (word_index / 4) % 4;
      track    = (4 * (word_index % 4) + lane + codeword) % TRACKS;
      judge_lane(track, codeword, c1_data[16 * lane +: 16], c1_erase[lane], data[16 * lane +: 16], erase[lane]);
    end

    if (word_index % 16 == 15) row_end();
    word_index++;
    if (word_index == SET_WORDS) begin
      set_last.push_back(core_cycle);
      word_index = 0;
      set_index++;
    end
  endfunction

  // The word moves at the rising edge after the falling edge that takes it
  function automatic void sink_step();
    bit ready;
    if (holding)
      check(c1_valid === 1'b1 && {c1_first, c1_erase, c1_data} === held_word,
            "C1 word changed or dropped before it moved");
    ready = 1;
    if (stall_on && !stall_done) begin
      if (set_index == STALL_SET && c1_valid === 1'b1) begin
        if (stall_valid == STALL_CYCLES) begin
          stall_done = 1;
        end else begin
          if (stall_valid == 0) stall_began = core_cycle;
          stall_valid++;
        end
      end
      ready = stall_done;
    end
    if (!ready) begin
      stall_low++;
      last_taken = core_cycle;
    end
    c1_ready = ready;
    if (c1_valid === 1'b1 && ready) begin
      accept_word();
      if (recording && set_index == STALL_SET && word_index == 0 && !stall_done) stall_on = 1;
    end
    holding   = c1_valid === 1'b1 && !ready;
    held_word = {c1_first, c1_erase, c1_data};
  endfunction

  // Each merge's end of the interval at the backlog limit, sampled before
  // the rising edge that acts on it
  always @(negedge clk_core) begin
    if (recording)
      for (int track = 0; track < TRACKS; track++)
        if (dut.interval_end[track] === 1'b1) begin
          if (ends_seen[track] == LIMIT_END) limit_end[track] = core_cycle;
          ends_seen[track]++;
        end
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
      check(ring_seen[index].frame === 1'b1,
            $sformatf("reply for register %h broken at byte %0d", address, index - first));
    check(ring_seen[first].data === {OP_REPLY, 6'd0} && ring_seen[first + 1].data === address,
          $sformatf("reply header %h address %h for register %h", ring_seen[first].data,
                    ring_seen[first + 1].data, address));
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
  // Stalled record
  // ==========================================================================

  // Interval ends that the model finds lost, given the cycles at which the
  // data sets were sent
  function automatic int model_lost_ends();
    longint ends [$];
    int     lost;
    foreach (set_last[set]) ends.push_back(set_last[set] - start);
    lost = 0;
    for (int track = 0; track < TRACKS; track++) lost += model.lost_ends(track, ends, 64'h7FFF_FFFF);
    for (int track = 0; track < TRACKS; track++) model.lost_from[track] = -1;
    return lost;
  endfunction

  task automatic stalled_record(random_source source, int index);
    int          skew [TRACKS];
    int          earliest;
    int          latest;
    longint      limit;
    longint      first_end;
    longint      margin;
    longint      longest;
    int          model_lost;
    logic [31:0] value;
    logic [7:0]  status;
    name          = case_skew(index, skew);
    case_failures = 0;

    // Clean tape at the case's skew
    plan = new(INTERVALS);
    plan.fill(source);
    earliest = MAX_SKEW;
    latest   = 0;
    for (int track = 0; track < TRACKS; track++) begin
      plan.skew[track] = skew[track];
      if (skew[track] < earliest) earliest = skew[track];
      if (skew[track] > latest) latest = skew[track];
    end
    check(earliest == 0 && latest == MAX_SKEW, $sformatf("skew spans %0d to %0d cycles", earliest, latest));
    stimulus = build_stimulus(plan);
    model    = new(LOSS_RESET, 16'hFFFF);
    model.run(stimulus);
    foreach (model.problems[problem]) check(0, {"record not decided by the specification: ", model.problems[problem]});
    check(model.data_sets == INTERVALS && model.jobs == 0 && model.present_mask() == 32'hFFFF,
          "record not built as intended");

    @(posedge clk_core);
    set_index   = 0;
    word_index  = 0;
    overruns    = 0;
    either_rows = 0;
    lanes_wrong = 0;
    stall_valid = 0;
    stall_low   = 0;
    stall_began = -1;
    stall_done  = 0;
    stall_on    = 0;
    set_first.delete();
    set_last.delete();
    accepted.delete();
    for (int track = 0; track < TRACKS; track++) begin
      bit_index[track]    = 0;
      ends_seen[track]    = 0;
      limit_end[track]    = -1;
      erased_lanes[track] = 0;
    end
    start      = core_cycle + 2;
    last_taken = start;
    driving    = 1;
    recording  = 1;

    // Every data set of the record, or 3,000 cycles without a word once the
    // stall is over
    limit = start + 2048 * (INTERVALS + 2) + STALL_CYCLES + 4000;
    while (core_cycle < limit && set_index < INTERVALS && !(stall_done && core_cycle > last_taken + 3000))
      @(posedge clk_core);
    repeat (200) @(posedge clk_core);
    recording = 0;
    driving   = 0;

    // Earliest end of the interval at the backlog limit against the last
    // word of the stalled data set
    first_end = -1;
    for (int track = 0; track < TRACKS; track++)
      if (limit_end[track] >= 0 && (first_end < 0 || limit_end[track] < first_end)) first_end = limit_end[track];
    margin = (first_end < 0 || set_last.size() <= STALL_SET) ? -1 : first_end - set_last[STALL_SET];

    // Data sets sent back to back after the stall, last word to last word
    longest = 0;
    for (int set = STALL_SET + 2; set < set_last.size(); set++)
      if (set_last[set] - set_last[set - 1] > longest) longest = set_last[set] - set_last[set - 1];
    model_lost = model_lost_ends();

    begin
      string list;
      list = "";
      foreach (skew[track]) list = {list, $sformatf(" %0d", skew[track])};
      $display("%s: skew of tracks 0 to 15:%s", name, list);
    end
    $display("%s: c1_ready low %0d cycles, %0d of them with c1_valid high from cycle %0d", name, stall_low,
             stall_valid, stall_began);
    $display("%s: %0d data sets, %0d rows overrun, %0d rows decided by the fetch time", name, set_index, overruns,
             either_rows);
    $display("%s: data set %0d sent at cycle %0d, the first track ends interval %0d at %0d", name, STALL_SET,
             set_last.size() > STALL_SET ? set_last[STALL_SET] : -1, LIMIT_END, first_end);

    // Stall, data sets and ends
    check(stall_began >= 0 && stall_valid == STALL_CYCLES,
          $sformatf("c1_valid high for %0d cycles of the stall, %0d intended", stall_valid, STALL_CYCLES));
    check(lanes_wrong == 0, $sformatf("%0d lanes differ from the model", lanes_wrong));
    check(set_index == INTERVALS && word_index == 0,
          $sformatf("%0d data sets and %0d words at C1, %0d expected", set_index, word_index, INTERVALS));
    for (int track = 0; track < TRACKS; track++)
      check(ends_seen[track] == INTERVALS,
            $sformatf("track %0d ended %0d intervals, %0d expected", track, ends_seen[track], INTERVALS));

    // Counters through the ring, then cleared for the next record
    expect_read(REG_DATA_SETS, INTERVALS, "DATA_SETS");
    expect_read(REG_OVERRUNS, overruns, "OVERRUNS");
    expect_read(REG_BACKLOG_FULL, 0, "BACKLOG_FULL");
    expect_read(REG_RECORDS, 1, "RECORDS");
    expect_read(REG_JOBS_POSTED, 0, "JOBS_POSTED");
    expect_read(REG_SYNC_WAITING, 0, "SYNC_WAITING");
    for (int track = 0; track < TRACKS; track++) begin
      expect_read(REG_ERASED + 8'(track), erased_lanes[track], $sformatf("ERASED[%0d]", track));
      expect_read(REG_LOSSES + 8'(track), 0, $sformatf("LOSSES[%0d]", track));
      expect_read(REG_MISSED + 8'(track), 0, $sformatf("MISSED[%0d]", track));
    end
    ring_access(OP_WRITE, REG_CLEAR, 32'd1, value, status);
    check(status === STATUS_DONE, $sformatf("CLEAR status %h", status));

    $display("FIGURE stall_skew_%s_low_cycles %0d", name, stall_low);
    $display("FIGURE stall_skew_%s_data_sets %0d", name, set_index);
    $display("FIGURE stall_skew_%s_overruns %0d", name, overruns);
    $display("FIGURE stall_skew_%s_set_before_first_end %0d", name, margin);
    $display("FIGURE stall_skew_%s_set_0_cycles %0d", name, set_last.size() > 0 ? set_last[0] - set_first[0] + 1 : -1);
    $display("FIGURE stall_skew_%s_longest_set_cycles %0d", name, longest);
    $display("FIGURE stall_skew_%s_model_lost_ends %0d", name, model_lost);
    if (case_failures == 0) $display("CASE %s PASS", name);
    else $display("CASE %s FAIL, %0d checks", name, case_failures);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    random_source source;
    source = new(64'd4409);
    name   = "self_test";
    check(self_test() == 0, "reference model self-test");

    repeat (3) @(posedge clk_core);
    @(posedge clk_ring);
    #10.0;
    rst_ring_n = 1'b1;
    @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b1;
    repeat (20) @(posedge clk_core);

    for (int index = 0; index < CASES; index++) stalled_record(source, index);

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
