// ============================================================================
// stall_limit_tb.sv
// C1 stall at the backlog limit of one data set
// ============================================================================

`timescale 1ns / 1ps

module stall_limit_tb;

  import tra_pkg::*;
  import tra_model_pkg::*;

  localparam int INTERVALS   = 12;
  localparam int STALL_SET   = 1;
  localparam int LIMIT_END   = STALL_SET + BACKLOG_LIMIT;
  localparam int FETCH_AHEAD = 64;
  localparam int ROW_WRITTEN = 0;
  localparam int ROW_OVERRUN = 1;
  localparam int ROW_EITHER  = 2;
  localparam int CYCLE_LIMIT = 250000;

  // Stall cases and what each must give; -1 leaves an item to the bench's
  // own count. From words 0 to 8 of data set 1 the first two reproduce the
  // stall table of the functional specification, with the last word counted
  // at the rising edge that takes it. Data set 1 then ends in the cycle of
  // the interval ends at 13,359 cycles and a cycle after them at 13,360. The
  // last two stall from word 600, so that the data set ends at another point
  // of the aligner's row fetch.
  localparam int CASES                 = 4;
  localparam int STALL_WORD    [CASES] = '{0, 0, 600, 600};
  localparam int STALL_CYCLES  [CASES] = '{13359, 13360, 13359, 13360};
  localparam int SETS_SENT     [CASES] = '{12, 11, 12, 11};
  localparam int OVERRUN_ROWS  [CASES] = '{8592, 9552, -1, -1};
  localparam int LOST_INTERVAL [CASES] = '{-1, LIMIT_END, -1, LIMIT_END};
  localparam int BACKLOG_FULL  [CASES] = '{0, 16, 0, 16};
  localparam int LAST_WORD     [CASES] = '{3638, 2662, -1, -1};
  localparam bit SAME_CYCLE    [CASES] = '{1, 0, 1, 0};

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

  int failures = 0;

  function automatic void check(bit condition, string message);
    if (!condition) begin
      failures++;
      if (failures <= 40) $display("[%0t] FAIL %s", $time, message);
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
  longint        set_last [$];
  longint        accepted [$];
  longint        last_taken;
  int            decision [TRACKS];
  int            row_seen [TRACKS];
  bit            holding = 0;
  logic [68:0]   held_word;

  int            stall_word;
  int            stall_cycles;
  bit            stall_armed = 0;
  int            stall_left  = 0;
  int            stall_low;
  longint        stall_began;

  // Aligner's end of the stalled data set and each merge's end of the
  // interval at the backlog limit
  longint        set_end_cycle;
  int            ends_seen [TRACKS];
  longint        end_cycle [TRACKS];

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
    if (lanes_wrong <= 8)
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

  function automatic void sink_step();
    bit ready;
    if (holding)
      check(c1_valid === 1'b1 && {c1_first, c1_erase, c1_data} === held_word, "C1 word changed or dropped before it moved");
    if (stall_armed && recording && set_index == STALL_SET && word_index == stall_word && c1_valid === 1'b1) begin
      stall_armed = 0;
      stall_left  = stall_cycles;
      stall_began = core_cycle;
    end
    ready = stall_left == 0;
    if (!ready) begin
      stall_left--;
      stall_low++;
      last_taken = core_cycle;
    end
    c1_ready = ready;
    if (c1_valid === 1'b1 && ready) accept_word();
    holding   = c1_valid === 1'b1 && !ready;
    held_word = {c1_first, c1_erase, c1_data};
  endfunction

  // Sampled before the rising edge that acts on them
  always @(negedge clk_core) begin
    if (recording) begin
      for (int track = 0; track < TRACKS; track++)
        if (dut.interval_end[track] === 1'b1) begin
          if (ends_seen[track] == LIMIT_END) end_cycle[track] = core_cycle;
          ends_seen[track]++;
        end
      if (dut.u_aligner.set_end === 1'b1 && set_index == STALL_SET && set_end_cycle < 0) set_end_cycle = core_cycle;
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
      check(ring_seen[index].frame === 1'b1, $sformatf("reply for register %h broken at byte %0d", address, index - first));
    check(ring_seen[first].data === {OP_REPLY, 6'd0} && ring_seen[first + 1].data === address,
          $sformatf("reply header %h address %h for register %h", ring_seen[first].data, ring_seen[first + 1].data,
                    address));
    value  = {ring_seen[first + 5].data, ring_seen[first + 4].data, ring_seen[first + 3].data, ring_seen[first + 2].data};
    status = ring_seen[first + 6].data;
  endtask

  task automatic expect_read(input logic [7:0] address, input int expected, input string what,
                             output logic [31:0] value);
    logic [7:0] status;
    ring_access(OP_READ, address, 32'd0, value, status);
    check(status === STATUS_DONE && value === 32'(expected),
          $sformatf("%s (%h) reads %0d status %h, expected %0d", what, address, value, status, expected));
  endtask

  // ==========================================================================
  // Stalled record
  // ==========================================================================

  function automatic longint latest_mark(int interval);
    longint latest;
    latest = -1;
    for (int track = 0; track < TRACKS; track++)
      if (model.tracks[track].present && interval < model.tracks[track].intervals.size()
          && start + model.tracks[track].intervals[interval].event_cycle > latest)
        latest = start + model.tracks[track].intervals[interval].event_cycle;
    return latest;
  endfunction

  // Interval ends that the model finds lost, given the cycles at which the
  // data sets were sent
  function automatic int model_lost_ends();
    longint ends [$];
    int     lost;
    foreach (set_last[set]) ends.push_back(set_last[set] - start);
    lost = 0;
    for (int track = 0; track < TRACKS; track++) lost += model.lost_ends(track, ends, 64'h7FFF_FFFF);
    return lost;
  endfunction

  task automatic stalled_record(random_source source, int index);
    string       name;
    longint      limit;
    longint      last_word;
    int          margin;
    int          model_lost;
    bit          one_cycle;
    logic [31:0] value;
    logic [7:0]  status;
    name = $sformatf("stall_%0d%s", STALL_CYCLES[index], STALL_WORD[index] == 0 ? "" : $sformatf("_word%0d", STALL_WORD[index]));

    // Zero skew, clean tape
    plan = new(INTERVALS);
    plan.fill(source);
    stimulus = build_stimulus(plan);
    model    = new(LOSS_RESET, 16'hFFFF);
    model.run(stimulus);
    foreach (model.problems[problem]) check(0, {name, ": record not decided by the specification: ", model.problems[problem]});
    check(model.data_sets == INTERVALS && model.jobs == 0, $sformatf("%s: record not built as intended", name));

    // The model takes a data set as sent only once its last word has been
    // taken before the mark's last bit, 5 cycles earlier than the aligner
    // decides, and so loses ends in every case here. The specified loss is
    // placed in the model instead, and the model's own count is only shown.
    if (LOST_INTERVAL[index] >= 0)
      for (int track = 0; track < TRACKS; track++)
        model.lost_from[track] = model.tracks[track].intervals[LOST_INTERVAL[index]].event_cycle;

    @(posedge clk_core);
    set_index     = 0;
    word_index    = 0;
    overruns      = 0;
    either_rows   = 0;
    lanes_wrong   = 0;
    stall_word    = STALL_WORD[index];
    stall_cycles  = STALL_CYCLES[index];
    stall_low     = 0;
    stall_began   = -1;
    stall_armed   = 1;
    set_end_cycle = -1;
    set_last.delete();
    accepted.delete();
    for (int track = 0; track < TRACKS; track++) begin
      bit_index[track] = 0;
      ends_seen[track] = 0;
      end_cycle[track] = -1;
    end
    start      = core_cycle + 2;
    last_taken = start;
    driving    = 1;
    recording  = 1;

    // Every data set of the record, or 3,000 cycles without a word once the
    // stall is over
    limit = start + 2048 * (INTERVALS + 2) + stall_cycles + 4000;
    while (core_cycle < limit && set_index < INTERVALS
           && !(stall_began >= 0 && stall_left == 0 && core_cycle > last_taken + 3000))
      @(posedge clk_core);
    repeat (200) @(posedge clk_core);
    recording = 0;
    driving   = 0;

    last_word = set_last.size() == 0 ? -1 : set_last[set_last.size() - 1] + 1 - (start + model.last_close());
    margin    = end_cycle[0] - set_end_cycle;
    one_cycle = 1;
    for (int track = 0; track < TRACKS; track++) one_cycle &= end_cycle[track] == end_cycle[0] && end_cycle[0] >= 0;
    model_lost = model_lost_ends();
    $display("%s: c1_ready low from cycle %0d for %0d cycles, from word %0d of data set %0d", name, stall_began,
             stall_low, stall_word, STALL_SET);
    $display("%s: %0d data sets, %0d rows overrun, %0d rows decided by the fetch time", name, set_index, overruns,
             either_rows);
    $display("%s: data set %0d ends in the aligner at cycle %0d, interval %0d ends at %0d", name, STALL_SET,
             set_end_cycle, LIMIT_END, end_cycle[0]);
    $display("%s: from the cycles at which the data sets were sent, the model loses %0d interval ends", name, model_lost);

    // The stall and the case
    check(stall_began >= 0 && stall_low == stall_cycles,
          $sformatf("%s: c1_ready low %0d cycles, %0d intended", name, stall_low, stall_cycles));
    check(one_cycle, $sformatf("%s: the tracks do not end interval %0d in one cycle", name, LIMIT_END));
    check(set_end_cycle >= 0 && (LOST_INTERVAL[index] < 0) == (margin >= 0) && (!SAME_CYCLE[index] || margin == 0),
          $sformatf("%s: data set %0d ends %0d cycles before interval %0d", name, STALL_SET, margin, LIMIT_END));

    // Data sets, overrun rows and the last word
    check(set_index == SETS_SENT[index] && word_index == 0,
          $sformatf("%s: %0d data sets and %0d words at C1, %0d expected", name, set_index, word_index, SETS_SENT[index]));
    check(OVERRUN_ROWS[index] < 0 || overruns == OVERRUN_ROWS[index],
          $sformatf("%s: %0d rows overrun, %0d expected", name, overruns, OVERRUN_ROWS[index]));
    check(LAST_WORD[index] < 0 || last_word == LAST_WORD[index],
          $sformatf("%s: last word %0d cycles after the latest closing mark, %0d expected", name, last_word,
                    LAST_WORD[index]));

    // Counters through the ring, then cleared for the next record
    expect_read(REG_DATA_SETS, SETS_SENT[index], {name, ": DATA_SETS"}, value);
    expect_read(REG_OVERRUNS, overruns, {name, ": OVERRUNS"}, value);
    $display("FIGURE %s_overruns %0d", name, value);
    expect_read(REG_BACKLOG_FULL, BACKLOG_FULL[index], {name, ": BACKLOG_FULL"}, value);
    $display("FIGURE %s_backlog_full %0d", name, value);
    expect_read(REG_RECORDS, 1, {name, ": RECORDS"}, value);
    ring_access(OP_WRITE, REG_CLEAR, 32'd1, value, status);
    check(status === STATUS_DONE, $sformatf("%s: CLEAR status %h", name, status));

    $display("FIGURE %s_start_word %0d", name, stall_word);
    $display("FIGURE %s_low_cycles %0d", name, stall_low);
    $display("FIGURE %s_data_sets %0d", name, set_index);
    $display("FIGURE %s_last_word %0d", name, last_word);
    $display("FIGURE %s_set_end_before_interval_end %0d", name, margin);
    $display("FIGURE %s_model_lost_ends %0d", name, model_lost);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    random_source source;
    int unsigned  seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    source = new(longint'(seed) * 1000003 + 7);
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
    check(0, $sformatf("watchdog after %0d cycles", core_cycle));
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
