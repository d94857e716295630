// ============================================================================
// engine_cases_tb.sv
// Engine stash boundary and job deadline at the top
// ============================================================================

`timescale 1ns / 1ps

module engine_cases_tb;

  import tra_pkg::*;
  import tra_model_pkg::*;

  localparam int JOB_DEADLINE    = 1792;
  localparam int STASH_TRACK     = 5;
  localparam int STASH_INTERVAL  = 3;
  localparam int SLIP_CODEWORD   = 100;
  localparam int STASH_D         = 137;
  localparam int DEADLINE_TRACK  = 9;
  localparam int DEADLINE_SET    = 1;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  real          core_period = 8.0;
  logic         clk_core    = 1'b0;
  logic         clk_ring    = 1'b0;
  logic         rst_core_n  = 1'b0;
  logic         rst_ring_n  = 1'b0;
  logic [31:0]  det_data    = '0;
  logic [15:0]  det_valid   = '0;
  logic [63:0]  c1_data;
  logic [3:0]   c1_erase;
  logic         c1_first;
  logic         c1_valid;
  logic [127:0] pass_out_data;
  logic [3:0]   pass_out_tag;
  logic         pass_out_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [15:0]  scan_out;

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
    .c1_ready       (1'b1),
    .pass_in_data   (128'd0),
    .pass_in_tag    (4'd0),
    .pass_in_valid  (1'b0),
    .pass_out_data  (pass_out_data),
    .pass_out_tag   (pass_out_tag),
    .pass_out_valid (pass_out_valid),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  int     failures = 0;
  longint core_cycle = 0;

  function automatic void check(bit condition, string message);
    if (!condition) begin
      failures++;
      if (failures <= 20) $display("[%0t] FAIL %s", $time, message);
    end
  endfunction

  // Counted on the rising edge, so every falling-edge process reads the same value
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // ==========================================================================
  // Engine starts and abandons
  // ==========================================================================

  int     engine_starts [ENGINE_COUNT];
  longint abandon_cycle [$];

  for (genvar engine = 0; engine < ENGINE_COUNT; engine++) begin : gen_watch
    always @(negedge clk_core) begin
      if (dut.gen_engine[engine].u_engine.start === 1'b1) engine_starts[engine]++;
      if (dut.gen_engine[engine].u_engine.abandoned === 1'b1) abandon_cycle.push_back(core_cycle);
    end
  end

  // ==========================================================================
  // Detector drive and C1 check
  // ==========================================================================

  track_stimulus stimulus;
  record_model   model;
  bit            driving     = 0;
  bit            model_ready = 0;
  longint        start;
  int            bit_index [TRACKS];
  int            set_index;
  int            word_index;
  longint        first_word_cycle [$];
  int            erased_lanes [TRACKS];

  // Lanes of the interval whose job is abandoned are kept and judged once
  // the data set has been sent
  int            abandoned_track = -1;
  int            abandoned_set   = -1;
  logic [15:0]   abandoned_pair [CODEWORDS];
  bit            abandoned_flag [CODEWORDS];

  // Word j = 16w + 4q + g, lane i carries codeword 4w + q of track (4g + i + c) mod 16
  function automatic int lane_track(int index, int lane_index);
    return (4 * (index % 4) + lane_index + 4 * (index / 16) + (index / 4) % 4) % TRACKS;
  endfunction

  function automatic void check_word(int set, int index);
    int          codeword;
    logic [63:0] data;
    logic [3:0]  erase;
    codeword = 4 * (index / 16) + (index / 4) % 4;
    for (int lane_index = 0; lane_index < 4; lane_index++) begin
      logic [15:0] pair;
      bit          flag;
      int          track;
      track = lane_track(index, lane_index);
      if (track == abandoned_track && set == abandoned_set) begin
        abandoned_pair[codeword] = c1_data[16 * lane_index +: 16];
        abandoned_flag[codeword] = c1_erase[lane_index];
        pair = c1_data[16 * lane_index +: 16];
        flag = c1_erase[lane_index];
      end else begin
        model.lane(track, set, codeword, pair, flag);
      end
      data[16 * lane_index +: 16] = pair;
      erase[lane_index]           = flag;
      if (c1_erase[lane_index] === 1'b1) erased_lanes[track]++;
    end
    check(c1_data === data && c1_erase === erase && c1_first === (index == 0),
          $sformatf("data set %0d word %0d: %h %b, expected %h %b", set, index, c1_data, c1_erase, data, erase));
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

    if (c1_valid === 1'b1) begin
      if (!model_ready || set_index >= model.data_sets) begin
        check(0, "unexpected C1 word");
      end else begin
        check_word(set_index, word_index);
        if (word_index == 0) first_word_cycle.push_back(core_cycle);
        word_index++;
        if (word_index == SET_WORDS) begin
          word_index = 0;
          set_index++;
        end
      end
    end
  end

  // Plays a record whose model is built, and waits for its last data set
  task automatic play(record_plan plan);
    model_ready = 1;
    set_index   = 0;
    word_index  = 0;
    first_word_cycle.delete();
    abandon_cycle.delete();
    foreach (engine_starts[engine]) engine_starts[engine] = 0;
    foreach (erased_lanes[track]) erased_lanes[track] = 0;
    @(posedge clk_core);
    start = core_cycle + 2;
    foreach (bit_index[track]) bit_index[track] = 0;
    stimulus = build_stimulus(plan);
    driving  = 1;

    while (set_index < model.data_sets && core_cycle < start + (model.data_sets + 2) * 2048 + 3000) @(posedge clk_core);
    check(set_index == model.data_sets, $sformatf("only %0d of %0d data sets arrived", set_index, model.data_sets));
    repeat (50) @(posedge clk_core);
    driving = 0;
  endtask

  // Counters against the model and the lanes seen at C1; the ring's read
  // path is covered by the top-level bench, so they are read in place
  task automatic check_counters(int abandoned);
    check(dut.u_register_ring.u_counter_bank.misc[2] == 16'(model.jobs),
          $sformatf("JOBS_POSTED %0d, expected %0d", dut.u_register_ring.u_counter_bank.misc[2], model.jobs));
    check(dut.u_register_ring.u_counter_bank.misc[3] == 16'(abandoned),
          $sformatf("JOBS_ABANDONED %0d, expected %0d", dut.u_register_ring.u_counter_bank.misc[3], abandoned));
    check(dut.u_register_ring.u_counter_bank.misc[0] == 16'(model.data_sets),
          $sformatf("DATA_SETS %0d, expected %0d", dut.u_register_ring.u_counter_bank.misc[0], model.data_sets));
    for (int track = 0; track < TRACKS; track++) begin
      check(dut.u_register_ring.u_counter_bank.losses[track] == 16'(model.losses[track]),
            $sformatf("LOSSES of track %0d: %0d, expected %0d", track,
                      dut.u_register_ring.u_counter_bank.losses[track], model.losses[track]));
      check(dut.u_register_ring.u_counter_bank.erased[track] == 16'(erased_lanes[track]),
            $sformatf("ERASED of track %0d: %0d, expected %0d", track,
                      dut.u_register_ring.u_counter_bank.erased[track], erased_lanes[track]));
    end
  endtask

  // ==========================================================================
  // Stash at the declaration point
  // ==========================================================================

  // Validity of the forward word after a deleted bit: the codeword's last
  // sixteen bits and the next one's first bit
  function automatic bit shifted_valid(logic [15:0] pair);
    logic [16:0] word;
    logic [15:0] decoded;
    word = encode_pair(pair);
    return decode_word({word[15:0], 1'b0}, decoded);
  endfunction

  // First pair near the drawn one whose shifted word has the wanted validity
  function automatic logic [15:0] shifted_pair(logic [15:0] drawn, bit valid);
    for (int step = 0; step < 512; step++) begin
      logic [15:0] pair;
      pair      = drawn;
      pair[7:0] = drawn[7:0] + 8'(step / 2);
      pair[11]  = drawn[11] ^ step[0];
      if (shifted_valid(pair) == valid) return pair;
    end
    check(0, $sformatf("no pair near %h with a shifted word of validity %0d", drawn, valid));
    return drawn;
  endfunction

  // A bit deleted in the slip codeword. The pairs from there up to D are
  // chosen so that the misframed forward words are valid up to D - 2 and
  // invalid at D - 1 and D, which trips the forward window at D, far above
  // the slip.
  function automatic record_plan stash_plan(random_source source);
    record_plan plan;
    plan = new(STASH_INTERVAL + 1);
    plan.fill(source);
    for (int codeword = SLIP_CODEWORD; codeword <= STASH_D; codeword++)
      plan.pairs[STASH_TRACK][STASH_INTERVAL * CODEWORDS + codeword] =
        shifted_pair(plan.pair(STASH_TRACK, STASH_INTERVAL, codeword), codeword <= STASH_D - 2);
    plan.slip(STASH_TRACK, STASH_INTERVAL, SLIP_CODEWORD, 0, 0);
    return plan;
  endfunction

  // D = 4w + 1, so the engine holds D + 2 and D + 1 until the word ends with
  // D and D - 1, and that write carries only the held lanes. Its trip must
  // erase below D + 1, and D + 1 must differ from what the same lane held
  // two data sets before, or a lost write would go unseen.
  function automatic bit stash_usable(record_model trial, record_plan plan);
    interval_result result;
    result = trial.tracks[STASH_TRACK].intervals[STASH_INTERVAL];
    return trial.problems.size() == 0 && trial.jobs == 1 && result.loss && result.job
           && result.declaration == STASH_D && result.stop >= 0
           && result.stop + LOSS_RESET[5:0] - 1 + LOSS_RESET[19:16] < STASH_D + 1
           && !result.erased[STASH_D + 1] && !result.erased[STASH_D + 2]
           && result.data[STASH_D + 1] != trial.tracks[STASH_TRACK].intervals[STASH_INTERVAL - 2].data[STASH_D + 1];
  endfunction

  task automatic test_stash_boundary(random_source source);
    record_plan plan;
    for (int attempt = 0; attempt < 20; attempt++) begin
      plan  = stash_plan(source);
      model = new(LOSS_RESET, 16'hFFFF);
      model.run(build_stimulus(plan));
      if (stash_usable(model, plan)) break;
    end
    check(stash_usable(model, plan), "no usable data for the stash record");

    play(plan);
    check(engine_starts[0] == 1, $sformatf("engine 0 started %0d jobs, expected the only one", engine_starts[0]));
    check(abandon_cycle.size() == 0, "a job was abandoned");
    check_counters(0);
    $display("stash record: D %0d, L %0d, engine trip at %0d, codeword %0d sent as %h",
             model.tracks[STASH_TRACK].intervals[STASH_INTERVAL].declaration,
             model.tracks[STASH_TRACK].intervals[STASH_INTERVAL].loss_point,
             model.tracks[STASH_TRACK].intervals[STASH_INTERVAL].stop, STASH_D + 1,
             model.tracks[STASH_TRACK].intervals[STASH_INTERVAL].data[STASH_D + 1]);
  endtask

  // ==========================================================================
  // Job deadline
  // ==========================================================================

  // Codeword from which the kept lanes fit a job abandoned after deciding
  // 239 down to it, or -1. The search runs down from 240, which is a job
  // that decided nothing.
  function automatic int decided_boundary(interval_result result);
    for (int boundary = CODEWORDS; boundary >= 0; boundary--) begin
      bit fits;
      fits = 1;
      for (int codeword = 0; codeword < CODEWORDS && fits; codeword++) begin
        logic [15:0] pair;
        bit          flag;
        model.abandoned_lane(result, boundary, codeword, pair, flag);
        fits = abandoned_flag[codeword] === flag && abandoned_pair[codeword] === pair;
      end
      if (fits) return boundary;
    end
    return -1;
  endfunction

  // Two invalid codewords declare a loss at 101 with L = 71, and the mark is
  // found in place, so the job stops at L. The engines never wait on C1, so
  // the bench forces engine 0's read launch low for the whole job, as if the
  // track buffer never answered. The job can then decide only the codewords
  // that the writer's last words hold, which reach the engine with the job,
  // at most five. The force is released once the job is abandoned.
  task automatic test_deadline(random_source source);
    record_plan     plan;
    interval_result result;
    longint         mark_edge;
    longint         delay;
    int             decided;
    plan = new(3);
    plan.fill(source);
    plan.invalidate(DEADLINE_TRACK, DEADLINE_SET, 100);
    plan.invalidate(DEADLINE_TRACK, DEADLINE_SET, 101);
    model = new(LOSS_RESET, 16'hFFFF);
    model.run(build_stimulus(plan));
    result = model.tracks[DEADLINE_TRACK].intervals[DEADLINE_SET];
    check(model.problems.size() == 0 && model.jobs == 1 && result.job && !result.displaced
          && result.declaration == 101 && result.loss_point == 71,
          $sformatf("deadline record not built as intended: %0d jobs, D %0d, L %0d, displaced %0d",
                    model.jobs, result.declaration, result.loss_point, result.displaced));
    abandoned_track = DEADLINE_TRACK;
    abandoned_set   = DEADLINE_SET;
    foreach (abandoned_flag[codeword]) begin
      abandoned_flag[codeword] = 0;
      abandoned_pair[codeword] = 'x;
    end

    force dut.gen_engine[0].u_engine.read_launch = 1'b0;
    fork
      play(plan);
      begin
        wait (abandon_cycle.size() != 0);
        release dut.gen_engine[0].u_engine.read_launch;
      end
    join
    release dut.gen_engine[0].u_engine.read_launch;

    // The abandon is high in the job's last cycle, which ends on the 1,792nd
    // edge after the cycle that carries the mark's last bit
    mark_edge = start + stimulus.bit_cycle(DEADLINE_TRACK, result.found + MARK_BITS - 1);
    check(engine_starts[0] == 1, $sformatf("engine 0 started %0d jobs, expected the only one", engine_starts[0]));
    check(abandon_cycle.size() == 1, $sformatf("%0d abandons, expected 1", abandon_cycle.size()));
    if (abandon_cycle.size() != 0) begin
      delay = abandon_cycle[0] + 1 - mark_edge;
      $display("FIGURE deadline_abandon_cycles %0d", delay);
      check(delay == JOB_DEADLINE, $sformatf("job abandoned %0d cycles after the mark's last bit", delay));
      check(first_word_cycle.size() > DEADLINE_SET && first_word_cycle[DEADLINE_SET] > abandon_cycle[0],
            "data set of the abandoned job started before the abandon");
    end

    decided = decided_boundary(result);
    $display("FIGURE deadline_decided_from %0d", decided);
    check(decided >= CODEWORDS - 5 && decided <= CODEWORDS,
          $sformatf("track %0d: lanes of the abandoned job fit no boundary from 235 to 240 (found %0d, L %0d)",
                    DEADLINE_TRACK, decided, result.loss_point));
    check_counters(1);
    abandoned_track = -1;
    abandoned_set   = -1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    random_source source;
    int unsigned  seed;
    string        test;
    int           stash_start;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test)) test = "stash_boundary";
    source = new(longint'(seed) + 11);
    $timeformat(-9, 1, " ns", 12);
    if (self_test() != 0) check(0, "reference model self-test");

    // Power-up value of engine 0's stash registers, which have no reset;
    // unknown unless given
    if ($value$plusargs("stash_start=%d", stash_start)) begin
      force dut.gen_engine[0].u_engine.stash_low = 2'(stash_start);
      #1 release dut.gen_engine[0].u_engine.stash_low;
    end

    repeat (3) @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (20) @(posedge clk_core);

    case (test)
      "stash_boundary": test_stash_boundary(source);
      "deadline":       test_deadline(source);
      default:          check(0, $sformatf("unknown test %s", test));
    endcase

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", failures);
    end
    $finish;
  end

  initial begin
    #(4000000.0);
    $display("watchdog");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
