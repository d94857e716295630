// ============================================================================
// record_figures_tb.sv
// Long stall outcomes and least record gaps, top level
// ============================================================================

`timescale 1ns / 1ps

module record_figures_tb;

  import tra_pkg::*;
  import tra_model_pkg::*;

  localparam int CYCLE_LIMIT = 4000000;
  localparam int FETCH_AHEAD = 64;
  localparam int ROW_WRITTEN = 0;
  localparam int ROW_OVERRUN = 1;
  localparam int ROW_EITHER  = 2;
  localparam int ROW_ABSENT  = 3;
  localparam int QUIET       = 3000;

  // An interval end meets a full backlog when the data set that would make
  // room has not been sent by then. Seen from the ports, that data set's last
  // word moves up to 3 cycles after it is sent, and the merge ends the
  // interval 1 to MERGE_LATENCY cycles after the mark's last bit. Between
  // the two margins below the outcome is read from the track's lanes in the
  // record's last data set.
  localparam int KEPT_MARGIN = 1;
  localparam int LOST_MARGIN = 3 + MERGE_LATENCY;

  // Stall cases: c1_ready goes low as word 0 of the data set named is first
  // presented, for the cycles given, or (0) until 100 cycles after the
  // latest closing mark
  localparam int STALL_CASES = 5;
  localparam string STALL_NAMES [STALL_CASES] = '{
    "stall_skew_13300", "stall_16000", "stall_set0_12000", "stall_set0_14000", "stall_to_close"
  };
  localparam int STALL_INTERVALS [STALL_CASES] = '{12, 12, 8, 8, 8};
  localparam int STALL_SET       [STALL_CASES] = '{1, 1, 0, 0, 1};
  localparam int STALL_CYCLES    [STALL_CASES] = '{13300, 16000, 12000, 14000, 0};
  localparam bit STALL_SKEWED    [STALL_CASES] = '{1, 0, 0, 0, 0};
  localparam int CLOSE_RELEASE = 100;

  // Each track's lateness in cycles in the skewed case, the listed vector
  // of the skewed stall bench
  localparam int SKEW [TRACKS] = '{25, 2, 0, 125, 115, 128, 90, 68, 80, 18, 124, 34, 105, 67, 84, 90};

  // Gap cases: record A's last interval clean, with all 16 tracks dropped
  // and every mark displaced, or after the stall of stall_to_close. Record
  // B is one clean interval.
  localparam int GAP_CASES = 3;
  localparam string GAP_NAMES [GAP_CASES] = '{"gap_clean", "gap_full_drop", "gap_stall"};
  localparam int GAP_INTERVALS [GAP_CASES] = '{2, 2, 8};
  localparam bit GAP_STALLED   [GAP_CASES] = '{0, 0, 1};

  // Search bounds: B is lost at GAP_LOW and delivered at GAP_HIGH, the job
  // deadline's bound without a stall and, after it, 1,020 cycles for each of
  // the seven data sets that the stall holds
  localparam int GAP_LOW = 200;
  localparam int GAP_HIGH [GAP_CASES] = '{2854, 2854, CLOSE_RELEASE + 7 * 1020 + 3};

  // Figures measured on this RTL, two engines then six. The last word
  // counts to the rising edge that takes it, as in the stall limit bench.
  localparam int EXPECT_SETS         [2][STALL_CASES] = '{'{12, 10, 8, 7, 8}, '{12, 10, 8, 7, 8}};
  localparam int EXPECT_OVERRUNS     [2][STALL_CASES] = '{'{8952, 8592, 5712, 6672, 4752},
                                                          '{8952, 8592, 5712, 6672, 4752}};
  localparam int EXPECT_BACKLOG_FULL [2][STALL_CASES] = '{'{6, 32, 0, 16, 0}, '{6, 32, 0, 16, 0}};
  localparam int EXPECT_LAST_WORD    [2][STALL_CASES] = '{'{3580, 4310, 5484, 6502, 6916},
                                                          '{3580, 4310, 5484, 6502, 6916}};
  localparam int EXPECT_LEAST_GAP    [2][GAP_CASES]   = '{'{985, 2264, 6919}, '{985, 1445, 6919}};

  localparam int VARIANT = ENGINE_COUNT == 2 ? 0 : ENGINE_COUNT == 6 ? 1 : -1;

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

  function automatic longint segments_end();
    longint last;
    last = 0;
    foreach (segments[index])
      for (int track = 0; track < TRACKS; track++)
        if (segment_start[index] + segments[index].bits[track].size() / 2 + 1 > last)
          last = segment_start[index] + segments[index].bits[track].size() / 2 + 1;
    return last;
  endfunction

  // ==========================================================================
  // C1 sink
  // ==========================================================================

  // Every word that moves is kept with its cycle and judged once the run is
  // over, when the interval ends lost at a full backlog are known
  typedef struct packed {
    longint      cycle;
    logic        first;
    logic [3:0]  erase;
    logic [63:0] data;
  } c1_word_t;

  c1_word_t    taken [$];
  longint      last_taken;
  bit          holding = 0;
  logic [68:0] held_word;

  // c1_ready goes low once stall_word words have moved and the next is
  // presented, for stall_cycles or until cycle stall_until
  int          stall_word  = -1;
  int          stall_cycles;
  longint      stall_until = -1;
  bit          stall_on    = 0;
  int          stall_low;
  longint      stall_began;

  function automatic void sink_step();
    bit ready;
    if (!rst_core_n) check(c1_valid === 1'b0, "c1_valid high during a core reset");
    if (holding)
      check(c1_valid === 1'b1 && {c1_first, c1_erase, c1_data} === held_word, "C1 word changed or dropped before it moved");
    if (stall_word >= 0 && taken.size() == stall_word && c1_valid === 1'b1) begin
      stall_word  = -1;
      stall_on    = 1;
      stall_began = core_cycle;
    end
    if (stall_on && (stall_until >= 0 ? core_cycle >= stall_until : stall_low == stall_cycles)) stall_on = 0;
    ready = !stall_on;
    if (!ready) stall_low++;
    c1_ready = ready;
    if (c1_valid === 1'b1 && ready) begin
      taken.push_back({core_cycle, c1_first, c1_erase, c1_data});
      last_taken = core_cycle;
    end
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

  // Request to the node at hop 0, then its reply of seven bytes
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

  task automatic read_register(input logic [7:0] address, input string what, output int value);
    logic [31:0] data;
    logic [7:0]  status;
    ring_access(OP_READ, address, 32'd0, data, status);
    check(status === STATUS_DONE && !$isunknown(data), $sformatf("%s (%h) read %h status %h", what, address, data, status));
    value = int'(data);
  endtask

  task automatic expect_read(input logic [7:0] address, input int expected, input string what);
    int value;
    read_register(address, what, value);
    check(value == expected, $sformatf("%s (%h) reads %0d, expected %0d", what, address, value, expected));
  endtask

  // ==========================================================================
  // Record runs
  // ==========================================================================

  class record_run;
    string         label;
    record_plan    plan;
    track_stimulus stimulus;
    record_model   model;
    longint        start;
    int            first_word;
    bit            strict;
    int            faults;

    // Backlog outcome
    longint        set_last     [$];
    int            lost         [TRACKS];
    int            undecided    [TRACKS];
    longint        limit_margin [TRACKS];
    longint        kept_most;
    longint        lost_least;
    int            sets;

    // Judged words
    int            words;
    int            overruns;
    int            either_rows;
    int            lanes_wrong;
    int            wrong_clear;
    int            erased [TRACKS];
    int            decision [TRACKS];
    int            row_seen [TRACKS];

    function new(string label, record_plan plan, track_stimulus stimulus, record_model model);
      this.label    = label;
      this.plan     = plan;
      this.stimulus = stimulus;
      this.model    = model;
      strict        = 1;
      faults        = 0;
    endfunction
  endclass

  // A run that must come out right fails the bench on a fault; a run on
  // trial only counts its faults
  function automatic void fault(record_run run, string message);
    run.faults++;
    if (run.strict) check(0, {run.label, ": ", message});
  endfunction

  function automatic record_model predict(track_stimulus stimulus);
    record_model model;
    model = new(LOSS_RESET, TRACK_ENABLE_RESET[15:0]);
    model.run(stimulus);
    return model;
  endfunction

  function automatic longint earliest_sync(record_model model);
    longint earliest;
    earliest = -1;
    for (int track = 0; track < TRACKS; track++)
      if (model.tracks[track].present && (earliest < 0 || model.tracks[track].sync_cycle < earliest))
        earliest = model.tracks[track].sync_cycle;
    return earliest;
  endfunction

  function automatic int track_of(int word, int lane);
    int codeword;
    codeword = 4 * (word / 16) + (word / 4) % 4;
    return (4 * (word % 4) + lane + codeword) % TRACKS;
  endfunction

  // Every lane of the track in data set set of the run came erased
  function automatic bit track_erased(record_run run, int track, int set);
    for (int word = 0; word < SET_WORDS; word++) begin
      int index;
      index = run.first_word + SET_WORDS * set + word;
      if (index >= taken.size()) return 0;
      for (int lane = 0; lane < 4; lane++)
        if (track_of(word, lane) == track
            && !(taken[index].erase[lane] === 1'b1 && taken[index].data[16 * lane +: 16] === 16'd0))
          return 0;
    end
    return 1;
  endfunction

  // Interval ends lost at a full backlog, from the cycles at which the data
  // sets' last words moved. Later intervals of a track that lost an end
  // count one lower, so its backlog at an end is the ends that it kept less
  // the data sets sent.
  function automatic void backlog_ends(record_run run, int received);
    run.set_last.delete();
    for (int set = 0; set < received; set++)
      run.set_last.push_back(taken[run.first_word + SET_WORDS * (set + 1) - 1].cycle);
    run.sets       = 0;
    run.kept_most  = -64'sd1000000;
    run.lost_least = 64'sd1000000;
    for (int track = 0; track < TRACKS; track++) begin
      int kept;
      run.lost[track]         = 0;
      run.undecided[track]    = 0;
      run.limit_margin[track] = 64'h7FFF_FFFF;
      run.model.lost_from[track] = -1;
      if (!run.model.tracks[track].present) continue;
      kept = 0;
      foreach (run.model.tracks[track].intervals[interval]) begin
        longint ended;
        longint margin;
        int     critical;
        bit     lost;
        ended    = run.start + run.model.tracks[track].intervals[interval].event_cycle;
        critical = kept - BACKLOG_LIMIT;
        if (critical < 0) begin
          kept++;
          continue;
        end
        margin = critical < run.set_last.size() ? run.set_last[critical] - ended : 64'h7FFF_FFFF;
        if (margin <= KEPT_MARGIN) begin
          lost = 0;
        end else if (margin > LOST_MARGIN) begin
          lost = 1;
        end else begin
          run.undecided[track]++;
          lost = received > 0 && track_erased(run, track, received - 1);
        end
        if (lost) begin
          if (run.lost[track] == 0) begin
            run.model.lost_from[track] = run.model.tracks[track].intervals[interval].event_cycle;
            run.limit_margin[track]    = margin;
          end
          if (margin < run.lost_least) run.lost_least = margin;
          run.lost[track]++;
        end else begin
          if (run.lost[track] == 0 && (run.limit_margin[track] == 64'h7FFF_FFFF || margin > run.limit_margin[track]))
            run.limit_margin[track] = margin;
          if (margin > run.kept_most) run.kept_most = margin;
          kept++;
        end
      end
      if (kept > run.sets) run.sets = kept;
      if (run.undecided[track] > 1)
        fault(run, $sformatf("track %0d has %0d interval ends near the backlog limit", track, run.undecided[track]));
    end
  endfunction

  function automatic int lost_total(record_run run);
    int total;
    total = 0;
    foreach (run.lost[track]) total += run.lost[track];
    return total;
  endfunction

  // One lane against the overrun rule, as in the stall limit bench: a row
  // that the rule leaves to its fetch time may come either way, but whole
  function automatic void judge_lane(record_run run, int set, int word, int lane, c1_word_t seen);
    logic [63:0] data;
    logic [3:0]  erase;
    logic [15:0] pair;
    bit          flag;
    bit          written;
    bit          erased;
    int          track;
    int          codeword;
    track    = track_of(word, lane);
    codeword = 4 * (word / 16) + (word / 4) % 4;
    run.model.word(set, word, data, erase);
    pair    = seen.data[16 * lane +: 16];
    flag    = seen.erase[lane];
    written = pair === data[16 * lane +: 16] && seen.erase[lane] === erase[lane];
    erased  = pair === 16'd0 && seen.erase[lane] === 1'b1;
    if (seen.erase[lane] === 1'b1) run.erased[track]++;
    if (seen.erase[lane] === 1'b0 && set < run.plan.intervals && pair !== run.plan.pair(track, set, codeword))
      run.wrong_clear++;
    case (run.decision[track])
      ROW_WRITTEN: if (written) return;
      ROW_OVERRUN, ROW_ABSENT: if (erased) return;
      default: begin
        if (written != erased) begin
          if (run.row_seen[track] < 0) run.row_seen[track] = erased;
          else if (run.row_seen[track] != erased)
            fault(run, $sformatf("data set %0d track %0d row %0d erased only in part", set, track, codeword / 4));
        end
        if (written || erased) return;
      end
    endcase
    run.lanes_wrong++;
    if (run.lanes_wrong <= 8)
      fault(run, $sformatf("data set %0d word %0d (track %0d codeword %0d) at cycle %0d: got %h erase %b, expected %s",
                           set, word, track, codeword, seen.cycle, pair, flag,
                           run.decision[track] == ROW_OVERRUN ? "erased by overrun"
                           : run.decision[track] == ROW_ABSENT ? "erased, track absent"
                           : $sformatf("%h erase %b%s", data[16 * lane +: 16], erase[lane],
                                       run.decision[track] == ROW_EITHER ? " or erased" : "")));
  endfunction

  // The run's data sets word by word, each row judged at both ends of the
  // time in which it can have been fetched: after the word 64 words before
  // its first moved, and before its first word moved
  function automatic void judge_run(record_run run);
    run.words       = 0;
    run.overruns    = 0;
    run.either_rows = 0;
    run.lanes_wrong = 0;
    run.wrong_clear = 0;
    foreach (run.erased[track]) run.erased[track] = 0;
    for (int set = 0; set < run.sets; set++)
      for (int word = 0; word < SET_WORDS; word++) begin
        int       index;
        c1_word_t seen;
        index = run.first_word + SET_WORDS * set + word;
        if (index >= taken.size()) begin
          fault(run, $sformatf("data set %0d ends after %0d words", set, word));
          return;
        end
        seen = taken[index];
        run.words++;
        if (seen.first !== (word == 0))
          fault(run, $sformatf("c1_first %b at word %0d of data set %0d", seen.first, word, set));
        if (word % 16 == 0) begin
          longint early;
          early = index - run.first_word >= FETCH_AHEAD ? taken[index - FETCH_AHEAD].cycle : run.start;
          for (int track = 0; track < TRACKS; track++) begin
            run.decision[track] = run.model.overrun_decision(track, set, word / 16, early - run.start,
                                                             seen.cycle - run.start);
            run.row_seen[track] = -1;

            // Past its part of the record a track that lost ends is absent
            if (run.lost[track] > 0 && set >= run.model.tracks[track].intervals.size() - run.lost[track])
              run.decision[track] = ROW_ABSENT;
          end
        end
        for (int lane = 0; lane < 4; lane++) judge_lane(run, set, word, lane, seen);
        if (word % 16 == 15)
          for (int track = 0; track < TRACKS; track++) begin
            if (run.decision[track] == ROW_EITHER) begin
              run.either_rows++;
              if (run.row_seen[track] < 0)
                fault(run, $sformatf("data set %0d track %0d row %0d: overrun not told apart from the model", set, track,
                                     word / 16));
            end
            if (run.decision[track] == ROW_OVERRUN || (run.decision[track] == ROW_EITHER && run.row_seen[track] == 1))
              run.overruns++;
          end
      end
    if (run.lanes_wrong > 8) fault(run, $sformatf("%0d lanes wrong in all", run.lanes_wrong));
    if (run.wrong_clear > 0) fault(run, $sformatf("%0d byte pairs differ from the tape with a clear flag", run.wrong_clear));
  endfunction

  // Last word of the run after its latest closing mark, counted at the
  // rising edge that takes it
  function automatic longint last_word(record_run run);
    if (run.set_last.size() == 0) return -1;
    return run.set_last[run.set_last.size() - 1] + 1 - (run.start + run.model.last_close());
  endfunction

  // ==========================================================================
  // Case frame
  // ==========================================================================

  // A core reset before every run, so that each starts from idle with the
  // reset settings and zero counters
  task automatic restart();
    segments.delete();
    segment_start.delete();
    taken.delete();
    holding     = 0;
    stall_word  = -1;
    stall_until = -1;
    stall_on    = 0;
    stall_low   = 0;
    stall_began = -1;
    @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b0;
    repeat (8) @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b1;
    repeat (100) @(posedge clk_core);
  endtask

  // Until the stall is over and no word has moved for a while, since the
  // last segment was driven too, or the limit
  task automatic settle(longint limit);
    last_taken = core_cycle;
    while (core_cycle < limit
           && (stall_word >= 0 || stall_on || core_cycle < segments_end() + QUIET || core_cycle < last_taken + QUIET))
      @(posedge clk_core);
    check(core_cycle < limit, $sformatf("still busy at cycle %0d", limit));
    check(stall_word < 0 && !stall_on, "c1_ready stall never began or never ended");
  endtask

  function automatic int expected(int figures [2][STALL_CASES], int index);
    return VARIANT < 0 ? -1 : figures[VARIANT][index];
  endfunction

  task automatic compare_figure(string figure, int value, int wanted);
    $display("FIGURE %s_%s %0d", case_name, figure, value);
    check(wanted >= 0, $sformatf("no expected %s for %0d engines", figure, ENGINE_COUNT));
    if (wanted >= 0) check(value == wanted, $sformatf("%s %0d, expected %0d", figure, value, wanted));
  endtask

  // ==========================================================================
  // Stall table rows
  // ==========================================================================

  task automatic stall_case(int index);
    random_source  source;
    record_plan    plan;
    track_stimulus stimulus;
    record_model   model;
    record_run     run;
    int            received;
    int            sets_read;
    int            overruns_read;
    int            backlog_read;
    string         list;

    source = new(longint'(index) * 1000003 + 29);
    plan   = new(STALL_INTERVALS[index]);
    plan.fill(source);
    if (STALL_SKEWED[index]) plan.skew = SKEW;
    stimulus = build_stimulus(plan);
    model    = predict(stimulus);
    foreach (model.problems[problem]) check(0, {"record not decided by the specification: ", model.problems[problem]});
    check(model.data_sets == STALL_INTERVALS[index] && model.jobs == 0 && model.present_mask() == 32'hFFFF,
          "record not built as intended");

    restart();
    run = new("record", plan, stimulus, model);
    run.start      = core_cycle + 20;
    run.first_word = 0;
    segments.push_back(stimulus);
    segment_start.push_back(run.start);
    stall_word   = SET_WORDS * STALL_SET[index];
    stall_cycles = STALL_CYCLES[index];
    stall_until  = STALL_CYCLES[index] == 0 ? run.start + model.last_close() + CLOSE_RELEASE : -1;
    settle(run.start + 2048 * (STALL_INTERVALS[index] + 4) + stall_cycles + 20000);

    // Interval ends lost, then every word against the rules
    received = taken.size() / SET_WORDS;
    check(taken.size() % SET_WORDS == 0,
          $sformatf("%0d words beyond %0d whole data sets", taken.size() % SET_WORDS, received));
    backlog_ends(run, received);
    check(received == run.sets,
          $sformatf("%0d data sets at C1, %0d expected from the interval ends kept", received, run.sets));
    judge_run(run);

    // One threshold must part the ends kept from those lost
    list = "";
    for (int track = 0; track < TRACKS; track++)
      if (run.limit_margin[track] != 64'h7FFF_FFFF)
        list = {list, $sformatf(" %0d:%0d%s", track, run.limit_margin[track], run.lost[track] > 0 ? "L" : "")};
    check(run.kept_most < run.lost_least,
          $sformatf("an end kept %0d cycles before the data set's last word, and one lost at %0d", run.kept_most,
                    run.lost_least));
    $display("%s: c1_ready low %0d cycles from cycle %0d, word 0 of data set %0d", case_name, stall_low, stall_began,
             STALL_SET[index]);
    $display("%s: last word of the data set that made room, cycles after each track's end at the backlog limit (L lost):%s",
             case_name, list);
    $display("%s: %0d data sets, %0d rows overrun, %0d rows decided by the fetch time, %0d ends lost", case_name,
             received, run.overruns, run.either_rows, lost_total(run));
    begin
      int undecided;
      undecided = 0;
      foreach (run.undecided[track]) undecided += run.undecided[track];
      $display("%s: %0d interval ends within the margins, decided by the lanes of the last data set", case_name,
               undecided);
    end
    check(STALL_CYCLES[index] == 0 || stall_low == STALL_CYCLES[index],
          $sformatf("c1_ready low %0d cycles, %0d intended", stall_low, STALL_CYCLES[index]));

    // Counters against the bench's own counts
    read_register(REG_DATA_SETS, "DATA_SETS", sets_read);
    check(sets_read == received, $sformatf("DATA_SETS %0d, %0d data sets at C1", sets_read, received));
    read_register(REG_OVERRUNS, "OVERRUNS", overruns_read);
    check(overruns_read == run.overruns, $sformatf("OVERRUNS %0d, %0d rows overrun at C1", overruns_read, run.overruns));
    read_register(REG_BACKLOG_FULL, "BACKLOG_FULL", backlog_read);
    check(backlog_read == lost_total(run), $sformatf("BACKLOG_FULL %0d, %0d ends lost", backlog_read, lost_total(run)));
    expect_read(REG_RECORDS, 1, "RECORDS");
    expect_read(REG_JOBS_POSTED, 0, "JOBS_POSTED");
    expect_read(REG_JOBS_ABANDONED, 0, "JOBS_ABANDONED");
    expect_read(REG_SYNC_WAITING, 0, "SYNC_WAITING");
    for (int track = 0; track < TRACKS; track++) begin
      expect_read(REG_ERASED + 8'(track), run.erased[track], $sformatf("ERASED[%0d]", track));
      expect_read(REG_LOSSES + 8'(track), 0, $sformatf("LOSSES[%0d]", track));
      expect_read(REG_MISSED + 8'(track), 0, $sformatf("MISSED[%0d]", track));
    end
    expect_read(REG_STATUS, 0, "STATUS after the record");

    $display("FIGURE %s_low_cycles %0d", case_name, stall_low);
    compare_figure("data_sets", received, expected(EXPECT_SETS, index));
    compare_figure("overruns", overruns_read, expected(EXPECT_OVERRUNS, index));
    compare_figure("backlog_full", backlog_read, expected(EXPECT_BACKLOG_FULL, index));
    compare_figure("last_word", int'(last_word(run)), expected(EXPECT_LAST_WORD, index));
  endtask

  // ==========================================================================
  // Least gap between records
  // ==========================================================================

  typedef struct {
    int     gap;
    bit     delivered;
    bit     lost;
    int     records;
    int     waiting;
    int     sets;
    int     b_words;
    int     b_faults;
    longint last_word;
  } trial_t;

  record_plan    plan_a;
  record_plan    plan_b;
  track_stimulus stimulus_a;
  track_stimulus stimulus_b;
  record_model   model_a;
  record_model   model_b;

  function automatic void gap_records(int index);
    random_source source;
    source = new(longint'(index) * 1000003 + 41);
    plan_a = new(GAP_INTERVALS[index]);
    plan_a.fill(source);

    // A bit inserted at the start of the last interval misframes its whole
    // forward pass and moves the closing mark by one bit
    if (GAP_NAMES[index] == "gap_full_drop")
      for (int track = 0; track < TRACKS; track++) plan_a.slip(track, GAP_INTERVALS[index] - 1, 0, 0, 1, 1);
    stimulus_a = build_stimulus(plan_a);
    model_a    = predict(stimulus_a);
    plan_b     = new(1);
    plan_b.fill(source);
    stimulus_b = build_stimulus(plan_b);
    model_b    = predict(stimulus_b);

    foreach (model_a.problems[problem]) check(0, {"record A not decided by the specification: ", model_a.problems[problem]});
    foreach (model_b.problems[problem]) check(0, {"record B not decided by the specification: ", model_b.problems[problem]});
    check(model_a.data_sets == GAP_INTERVALS[index] && model_a.present_mask() == 32'hFFFF && model_b.data_sets == 1
          && model_b.jobs == 0, "records not built as intended");
    if (GAP_NAMES[index] == "gap_full_drop") begin
      for (int track = 0; track < TRACKS; track++) begin
        interval_result last;
        last = model_a.tracks[track].intervals[GAP_INTERVALS[index] - 1];
        check(last.job && last.displaced && last.closing && last.stop < 0,
              $sformatf("track %0d: last interval not dropped with a displaced closing mark", track));
      end
      check(model_a.jobs == TRACKS, $sformatf("record A posts %0d jobs", model_a.jobs));
    end else begin
      check(model_a.jobs == 0, $sformatf("record A posts %0d jobs", model_a.jobs));
    end
  endfunction

  // Record A, then record B with its earliest sync mark gap cycles after A's
  // latest closing mark. A must come out right in every trial; B is
  // delivered whole, lost whole or neither.
  task automatic gap_trial(int index, int gap, output trial_t result);
    record_run run_a;
    record_run run_b;
    longint    close_a;
    longint    start_b;
    int        overruns;
    int        waiting_marks;

    restart();
    run_a = new("record A", plan_a, stimulus_a, model_a);
    run_a.start      = core_cycle + 20;
    run_a.first_word = 0;
    close_a          = run_a.start + model_a.last_close();
    start_b          = close_a + gap - earliest_sync(model_b);
    segments.push_back(stimulus_a);
    segment_start.push_back(run_a.start);
    segments.push_back(stimulus_b);
    segment_start.push_back(start_b);
    if (GAP_STALLED[index]) begin
      stall_word  = SET_WORDS;
      stall_until = close_a + CLOSE_RELEASE;
    end
    settle(close_a + gap + 2048 * 2 + 8 * 1100 + 20000);

    // Record A in full
    backlog_ends(run_a, taken.size() / SET_WORDS < model_a.data_sets ? taken.size() / SET_WORDS : model_a.data_sets);
    check(run_a.set_last.size() == model_a.data_sets && lost_total(run_a) == 0,
          $sformatf("gap %0d: record A gave %0d data sets and lost %0d interval ends", gap, run_a.set_last.size(),
                    lost_total(run_a)));
    judge_run(run_a);

    // Record B on trial
    run_b = new("record B", plan_b, stimulus_b, model_b);
    run_b.start      = start_b;
    run_b.first_word = SET_WORDS * model_a.data_sets;
    run_b.strict     = 0;
    run_b.sets       = 1;
    judge_run(run_b);

    result.gap       = gap;
    result.b_words   = taken.size() > run_b.first_word ? taken.size() - run_b.first_word : 0;
    result.b_faults  = run_b.faults;
    result.last_word = last_word(run_a);
    read_register(REG_RECORDS, "RECORDS", result.records);
    read_register(REG_SYNC_WAITING, "SYNC_WAITING", result.waiting);
    read_register(REG_DATA_SETS, "DATA_SETS", result.sets);
    read_register(REG_OVERRUNS, "OVERRUNS", overruns);
    check(overruns == run_a.overruns,
          $sformatf("gap %0d: OVERRUNS %0d, %0d rows overrun at C1", gap, overruns, run_a.overruns));
    expect_read(REG_BACKLOG_FULL, 0, "BACKLOG_FULL");
    expect_read(REG_JOBS_POSTED, model_a.jobs, "JOBS_POSTED");
    expect_read(REG_JOBS_ABANDONED, 0, "JOBS_ABANDONED");

    // Each track that ended A counts B's one sync mark
    waiting_marks = 0;
    for (int track = 0; track < TRACKS; track++) waiting_marks += model_a.closed_by(track, 64'h7FFF_FFFF);
    result.delivered = result.records == 2 && result.waiting == 0 && result.sets == model_a.data_sets + 1
                       && result.b_words == SET_WORDS && result.b_faults == 0;
    result.lost      = result.records == 1 && result.waiting == waiting_marks && result.sets == model_a.data_sets
                       && result.b_words == 0;
    $display("%s: gap %0d: B %s (RECORDS %0d, SYNC_WAITING %0d, DATA_SETS %0d, %0d words of B, %0d faults of B)",
             case_name, gap, result.delivered ? "delivered" : result.lost ? "lost" : "neither delivered nor lost",
             result.records, result.waiting, result.sets, result.b_words, result.b_faults);
    $display("%s: gap %0d: A's last word %0d cycles after its latest closing mark", case_name, gap, result.last_word);
  endtask

  // Bisection between a gap that loses B and one that delivers it
  task automatic gap_case(int index);
    trial_t low;
    trial_t high;
    trial_t middle;
    int     trials;

    gap_records(index);
    gap_trial(index, GAP_LOW, low);
    gap_trial(index, GAP_HIGH[index], high);
    trials = 2;
    check(low.lost, $sformatf("record B not lost at a gap of %0d", GAP_LOW));
    check(high.delivered, $sformatf("record B not delivered at a gap of %0d", GAP_HIGH[index]));
    if (low.lost && high.delivered)
      while (high.gap - low.gap > 1) begin
        gap_trial(index, (low.gap + high.gap) / 2, middle);
        trials++;
        if (middle.delivered) high = middle;
        else low = middle;
      end

    // One cycle less loses B whole, each track counting its sync mark
    check(low.lost, $sformatf("gap %0d, one less than the least: B neither delivered nor lost whole", low.gap));
    check(high.last_word >= 0 && high.gap - high.last_word >= 0 && high.gap - high.last_word <= 3,
          $sformatf("least gap %0d against A's last word %0d after its closing mark", high.gap, high.last_word));
    $display("%s: %0d trials, B delivered from a gap of %0d and lost at %0d with SYNC_WAITING %0d", case_name, trials,
             high.gap, low.gap, low.waiting);
    $display("FIGURE %s_last_word %0d", case_name, high.last_word);
    $display("FIGURE %s_waiting_below %0d", case_name, low.waiting);
    compare_figure("least_gap", high.gap, VARIANT < 0 ? -1 : EXPECT_LEAST_GAP[VARIANT][index]);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string chosen;
    int    ran;
    chosen = "";
    void'($value$plusargs("case=%s", chosen));
    case_name = "bench";
    check(self_test() == 0, "reference model self-test");
    $display("%0d engines", ENGINE_COUNT);

    repeat (3) @(posedge clk_core);
    @(posedge clk_ring);
    #10.0;
    rst_ring_n = 1'b1;
    repeat (20) @(posedge clk_core);

    ran = 0;
    for (int index = 0; index < STALL_CASES; index++)
      if (chosen == "" || chosen == STALL_NAMES[index]) begin
        case_name     = STALL_NAMES[index];
        case_failures = 0;
        stall_case(index);
        $display("%s %s", case_failures == 0 ? "PASS" : "FAIL", case_name);
        ran++;
      end
    for (int index = 0; index < GAP_CASES; index++)
      if (chosen == "" || chosen == GAP_NAMES[index]) begin
        case_name     = GAP_NAMES[index];
        case_failures = 0;
        gap_case(index);
        $display("%s %s", case_failures == 0 ? "PASS" : "FAIL", case_name);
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
