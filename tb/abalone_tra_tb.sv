// ============================================================================
// abalone_tra_tb.sv
// Self-checking top-level testbench of the aligner
// ============================================================================

`timescale 1ns / 1ps

module abalone_tra_tb;

  import tra_pkg::*;
  import tra_model_pkg::*;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  localparam real RING_PERIOD = 40.0;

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
  logic [127:0] pass_in_data  = '0;
  logic [3:0]   pass_in_tag   = '0;
  logic         pass_in_valid = 1'b0;
  logic [127:0] pass_out_data;
  logic [3:0]   pass_out_tag;
  logic         pass_out_valid;
  logic [7:0]   ring_in_data  = '0;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  // Both resets fall before the first clock edge. An initial low value gives
  // no edge, so reset flops would keep a random start until their first clock.
  initial begin
    #1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = !clk_core;
  end

  // Ring clock starts off the core clock's grid
  initial begin
    #13.7;
    forever #(RING_PERIOD / 2.0) clk_ring = !clk_ring;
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
    .pass_in_data   (pass_in_data),
    .pass_in_tag    (pass_in_tag),
    .pass_in_valid  (pass_in_valid),
    .pass_out_data  (pass_out_data),
    .pass_out_tag   (pass_out_tag),
    .pass_out_valid (pass_out_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run state and failure reporting
  // ==========================================================================

  string        test_name = "workload";
  int unsigned  seed      = 1;
  random_source source;
  random_source traffic;
  int           failures  = 0;
  longint       cycle_limit;

  function automatic void check(bit condition, string message);
    if (!condition) begin
      failures++;
      if (failures <= 40) $display("[%0t] FAIL %s", $time, message);
    end
  endfunction

  function automatic void fail(string message);
    check(0, message);
  endfunction

  // ==========================================================================
  // Core cycle and reset accounting
  // ==========================================================================

  // Bench state changes only at the falling edge; sequences wait on the rising edge
  longint core_cycle = 0;
  int     core_edges = 0;
  logic   core_reset_sampled = 1'b0;
  bit     core_out_of_reset = 0;
  int     ring_edges = 0;
  logic   ring_reset_sampled = 1'b0;
  bit     ring_out_of_reset = 0;

  always @(posedge clk_core) core_reset_sampled <= rst_core_n;
  always @(posedge clk_ring) ring_reset_sampled <= rst_ring_n;

  // ==========================================================================
  // Detector stimulus
  // ==========================================================================

  track_stimulus active_stimulus;
  track_stimulus pending_stimulus;
  bit            stimulus_active = 0;
  bit            stimulus_pending = 0;
  longint        active_start;
  longint        pending_start;
  int            bit_index  [TRACKS];
  int            gap_index  [TRACKS];

  task automatic drive_detectors(longint cycle);
    // Handles are followed through flags, since a null test inside a longer condition is not reliable
    if (stimulus_pending && cycle == pending_start) begin
      active_stimulus  = pending_stimulus;
      active_start     = pending_start;
      stimulus_active  = 1;
      stimulus_pending = 0;
      for (int track = 0; track < TRACKS; track++) begin
        bit_index[track] = 0;
        gap_index[track] = 0;
      end
    end
    for (int track = 0; track < TRACKS; track++) begin
      if (!stimulus_active) begin
        det_valid[track]         = 1'b1;
        det_data[2 * track + 1]  = 1'b1;
        det_data[2 * track]      = 1'b0;
      end else if (gap_index[track] < active_stimulus.gaps[track].size()
                   && active_stimulus.gaps[track][gap_index[track]] == int'(cycle - active_start)) begin
        // Bits under a low valid are noise and must be ignored
        gap_index[track]++;
        det_valid[track]         = 1'b0;
        det_data[2 * track +: 2] = 2'(traffic.next());
      end else begin
        det_valid[track]         = 1'b1;
        det_data[2 * track + 1]  = active_stimulus.get(track, bit_index[track]);
        det_data[2 * track]      = active_stimulus.get(track, bit_index[track] + 1);
        bit_index[track]        += 2;
      end
    end
  endtask

  // ==========================================================================
  // Pass-through traffic
  // ==========================================================================

  logic [132:0] pass_history [3];

  task automatic pass_through_step();
    logic [132:0] expected_word;
    expected_word = pass_history[1];
    if (!rst_core_n || core_edges < 4) begin
      check(pass_out_valid === 1'b0, "pass_out_valid high in or just after a core reset");
    end else begin
      check(pass_out_valid === expected_word[132], $sformatf("pass_out_valid %b, sent %b two cycles before",
                                                             pass_out_valid, expected_word[132]));
      check({pass_out_tag, pass_out_data} === expected_word[131:0], "pass_out data or tag differ from two cycles before");
    end
    pass_history[1] = pass_history[0];
    pass_in_valid   = traffic.chance(70);
    pass_in_tag     = 4'(traffic.next());
    for (int part = 0; part < 4; part++) pass_in_data[32 * part +: 32] = traffic.next();
    pass_history[0] = {pass_in_valid, pass_in_tag, pass_in_data};
  endtask

  // ==========================================================================
  // C1 sink
  // ==========================================================================

  class expected_set;
    record_model model;
    record_plan  plan;
    int          set;
    bit          lenient;
    bit          overrun_only;
    bit          deadline;
    bit          row_hit       [TRACKS][CODEWORDS / 4];
    bit          lane_erased   [TRACKS][CODEWORDS];
    logic [15:0] lane_pair     [TRACKS][CODEWORDS];
    longint      first_cycle;
    int          wrong_clear;
    int          wrong_displaced;
    int          lanes_differ;

    function new(record_model model, record_plan plan, int set);
      this.model      = model;
      this.plan       = plan;
      this.set        = set;
      lenient         = 0;
      overrun_only    = 0;
      deadline        = 0;
      first_cycle     = -1;
      wrong_clear     = 0;
      wrong_displaced = 0;
      lanes_differ    = 0;
    endfunction
  endclass

  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_LOW
  } ready_mode_t;

  expected_set expected [$];
  int          word_index     = 0;
  int          sets_received  = 0;
  longint      words_received = 0;
  int          erased_seen [TRACKS];
  ready_mode_t ready_mode     = READY_HIGH;
  int          ready_budget   = 90;
  int          low_in_set     = 0;
  int          long_drop      = 0;
  bit          holding        = 0;
  logic [68:0] held_word;

  function automatic bit choose_ready();
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_LOW:  return 1'b0;
      default: begin
        int draw;
        if (long_drop > 0) begin
          long_drop--;
          low_in_set++;
          return 1'b0;
        end
        if (low_in_set >= ready_budget) return 1'b1;
        draw = traffic.range(0, 999);
        if (draw < 25) begin
          low_in_set++;
          return 1'b0;
        end
        if (draw < 28) begin
          int room;
          room      = ready_budget - low_in_set;
          long_drop = traffic.range(1, room < 40 ? room : 40) - 1;
          low_in_set++;
          return 1'b0;
        end
        return 1'b1;
      end
    endcase
  endfunction

  // Lanes that differ from the model, apart where a displaced job decides them:
  // below its L, or in the erase span of a trip below its L
  int lanes_displaced = 0;
  int lanes_elsewhere = 0;

  function automatic bit displaced_span(record_model model, int track, int set, int codeword);
    interval_result result;
    if (!model.tracks[track].present || set >= model.tracks[track].intervals.size()) return 0;
    result = model.tracks[track].intervals[set];
    if (!result.displaced) return 0;
    if (codeword < result.loss_point) return 1;
    return result.stop >= 0 && result.stop < result.loss_point
           && codeword <= result.stop + model.window - 1 + model.guard;
  endfunction

  task automatic accept_word();
    expected_set head;
    logic [63:0] data;
    logic [3:0]  erase;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected C1 word %h erase %b first %b", c1_data, c1_erase, c1_first));
      return;
    end
    head = expected[0];
    head.model.word(head.set, word_index, data, erase);
    check(c1_first === (word_index == 0), $sformatf("c1_first %b at word %0d of data set %0d", c1_first, word_index, head.set));

    for (int lane_index = 0; lane_index < 4; lane_index++) begin
      int          codeword;
      int          track;
      logic [15:0] pair;
      bit          flag;
      bit          same;
      bit          displaced;
      codeword = 4 * (word_index / 16) + (word_index / 4) % 4;
      track    = (4 * (word_index % 4) + lane_index + codeword) % TRACKS;
      pair     = c1_data[16 * lane_index +: 16];
      flag     = c1_erase[lane_index];
      same     = pair === data[16 * lane_index +: 16] && flag === erase[lane_index];
      erased_seen[track] += flag;
      head.lane_erased[track][codeword] = flag;
      head.lane_pair[track][codeword]   = pair;
      if (!flag && head.set < head.plan.intervals && pair != head.plan.pair(track, head.set, codeword)) begin
        head.wrong_clear++;
        if (displaced_span(head.model, track, head.set, codeword)) head.wrong_displaced++;
        if (head.wrong_clear <= 4)
          $display("data set %0d track %0d codeword %0d: wrong pair %h with a clear flag", head.set, track, codeword, pair);
      end
      if (head.deadline && job_interval(head.model, track, head.set)) continue;
      if (same) continue;
      // Stalled data sets may carry erased rows and abandoned codewords
      if (head.lenient && flag === 1'b1 && pair === 16'd0) begin
        head.row_hit[track][codeword / 4] = 1;
        continue;
      end
      head.lanes_differ++;
      displaced = displaced_span(head.model, track, head.set, codeword);
      if (displaced) lanes_displaced++;
      else lanes_elsewhere++;
      if (head.lanes_differ <= 4)
        fail($sformatf("data set %0d word %0d lane %0d (track %0d codeword %0d): got %h erase %b, expected %h erase %b%s",
                       head.set, word_index, lane_index, track, codeword, pair, flag,
                       data[16 * lane_index +: 16], erase[lane_index], displaced ? ", displaced job" : ""));
    end

    words_received++;
    word_index++;
    if (word_index == SET_WORDS) begin
      if (head.overrun_only) overrun_rows(head);
      if (head.deadline) judge_deadline(head);
      $display("data set %0d of record %0d: first word at cycle %0d, last at %0d", head.set, count_records, head.first_cycle, core_cycle);
      word_index = 0;
      sets_received++;
      low_in_set = 0;
      void'(expected.pop_front());
    end
  endtask

  function automatic bit job_interval(record_model model, int track, int set);
    if (!model.tracks[track].present || set >= model.tracks[track].intervals.size()) return 0;
    return model.tracks[track].intervals[set].job;
  endfunction

  // Each job of a data set held past its deadline shows either the finished
  // result or an abandoned one: the job's decisions from 239 down to some
  // codeword, erasure from there down to L, forward results below
  int deadline_jobs      = 0;
  int deadline_abandoned = 0;

  function automatic void judge_deadline(expected_set entry);
    for (int track = 0; track < TRACKS; track++) begin
      interval_result result;
      int             decided;
      int             first_wrong;
      if (!job_interval(entry.model, track, entry.set)) continue;
      result  = entry.model.tracks[track].intervals[entry.set];
      decided = -1;
      for (int boundary = 0; boundary <= CODEWORDS && decided < 0; boundary++) begin
        first_wrong = -1;
        for (int codeword = 0; codeword < CODEWORDS && first_wrong < 0; codeword++) begin
          logic [15:0] pair;
          bit          flag;
          entry.model.abandoned_lane(result, boundary, codeword, pair, flag);
          if (entry.lane_erased[track][codeword] !== flag || entry.lane_pair[track][codeword] !== pair)
            first_wrong = codeword;
        end
        if (first_wrong < 0) decided = boundary;
      end
      deadline_jobs++;
      if (decided < 0) begin
        fail($sformatf("data set %0d track %0d: lanes fit neither the finished job nor an abandoned one (L %0d, D %0d)",
                       entry.set, track, result.loss_point, result.declaration));
        for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
          logic [15:0] pair;
          bit          flag;
          entry.model.abandoned_lane(result, 0, codeword, pair, flag);
          if (entry.lane_erased[track][codeword] !== flag || entry.lane_pair[track][codeword] !== pair) begin
            $display("  codeword %0d: got %h erase %b, finished job gives %h erase %b", codeword,
                     entry.lane_pair[track][codeword], entry.lane_erased[track][codeword], pair, flag);
            break;
          end
        end
      end else if (decided > 0) begin
        deadline_abandoned++;
        $display("data set %0d track %0d: job abandoned with codewords %0d to 239 decided, L %0d",
                 entry.set, track, decided, result.loss_point);
      end else begin
        $display("data set %0d track %0d: job finished, L %0d", entry.set, track, result.loss_point);
      end
    end
  endfunction

  // A data set held after its jobs have ended can differ only by rows erased whole
  int overrun_rows_seen = 0;

  function automatic void overrun_rows(expected_set entry);
    for (int track = 0; track < TRACKS; track++)
      for (int row = 0; row < CODEWORDS / 4; row++)
        if (entry.row_hit[track][row]) begin
          overrun_rows_seen++;
          for (int quarter = 0; quarter < 4; quarter++)
            check(entry.lane_erased[track][4 * row + quarter],
                  $sformatf("data set %0d: track %0d row %0d erased only in part", entry.set, track, row));
        end
  endfunction

  task automatic sink_step();
    bit ready;
    if (!rst_core_n) check(c1_valid === 1'b0, "c1_valid high during a core reset");
    if (holding) begin
      check(c1_valid === 1'b1, "c1_valid dropped before the word moved");
      check({c1_first, c1_erase, c1_data} === held_word, "C1 word changed before it moved");
    end
    if (c1_valid === 1'b1 && expected.size() != 0 && word_index == 0) begin
      if (expected[0].first_cycle < 0) expected[0].first_cycle = core_cycle;
    end
    ready    = choose_ready();
    c1_ready = ready;
    if (c1_valid === 1'b1 && ready) accept_word();
    holding   = c1_valid === 1'b1 && !ready;
    held_word = {c1_first, c1_erase, c1_data};
  endtask

  // ==========================================================================
  // Falling edge of the core clock
  // ==========================================================================

  always @(negedge clk_core) begin
    core_cycle++;
    if (!rst_core_n) core_edges = 0;
    else if (core_reset_sampled) core_edges++;
    if (core_edges >= 2) core_out_of_reset = 1;
    drive_detectors(core_cycle + 1);
    pass_through_step();
    sink_step();
  end

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  // They can fail only in a four-state simulator
  always @(negedge clk_core) begin
    if (core_out_of_reset) begin
      assert (!$isunknown(c1_valid)) else begin
        failures++;
        $error("unknown c1_valid");
      end
      assert (!$isunknown(c1_first)) else begin
        failures++;
        $error("unknown c1_first");
      end
      assert (!$isunknown(c1_erase)) else begin
        failures++;
        $error("unknown c1_erase %b", c1_erase);
      end
      assert (!$isunknown(pass_out_valid)) else begin
        failures++;
        $error("unknown pass_out_valid");
      end
      if (ring_out_of_reset)
        assert (!$isunknown(scan_out)) else begin
          failures++;
          $error("unknown scan_out %b", scan_out);
        end
    end
  end

  always @(negedge clk_ring) begin
    if (!rst_ring_n) ring_edges = 0;
    else if (ring_reset_sampled) ring_edges++;
    if (ring_edges >= 2) ring_out_of_reset = 1;
    if (ring_out_of_reset)
      assert (!$isunknown(ring_out_frame)) else begin
        failures++;
        $error("unknown ring_out_frame");
      end
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================

  typedef struct packed {
    logic       frame;
    logic [7:0] data;
  } ring_sample_t;

  // Extra bytes are sent once the first packet comes out, so that they arrive during a reply
  class ring_job;
    logic [7:0]   bytes [$];
    logic [7:0]   extra [$];
    int           listen;
    bit           until_reply;
    realtime      posted;
    ring_sample_t seen [$];
  endclass

  // Checks of what came back, kept out of the call sites
  class ring_analysis;
    static function void passed(ring_sample_t seen [$], logic [7:0] bytes [$], ref string problems [$]);
      logic [7:0] expected_bytes [$];
      expected_bytes = bytes;
      if ((bytes[0][7:6] == OP_READ || bytes[0][7:6] == OP_WRITE) && bytes[0][5:0] != 0)
        expected_bytes[0] = bytes[0] - 8'd1;
      for (int index = 0; index < seen.size(); index++) begin
        ring_sample_t want;
        want = (index >= 1 && index <= bytes.size()) ? {1'b1, expected_bytes[index - 1]} : 9'd0;
        if (seen[index] !== want)
          problems.push_back($sformatf("passed packet %h: sample %0d is %h, expected %h", bytes[0], index, seen[index], want));
      end
    endfunction

    // Sample index i is taken before byte i is driven, so a passed byte would appear at i + 1
    static function void reply(ring_sample_t seen [$], logic [7:0] address, output logic [31:0] value,
                               output logic [7:0] status, ref string problems [$]);
      int first;
      value  = '0;
      status = 8'hFF;
      first  = -1;
      foreach (seen[index])
        if (seen[index].frame === 1'b1) begin
          first = index;
          break;
        end
      if (first < 0) begin
        problems.push_back($sformatf("no reply for register %h", address));
        return;
      end
      if (first < 8 || first > 22)
        problems.push_back($sformatf("reply for register %h starts at sample %0d, not 1 to 15 cycles after the request",
                                     address, first));
      foreach (seen[index]) begin
        if (index < first || index >= first + 7) begin
          if (seen[index] !== 9'd0)
            problems.push_back($sformatf("ring output %h at sample %0d outside the reply for register %h",
                                         seen[index], index, address));
        end else if (seen[index].frame !== 1'b1) begin
          problems.push_back($sformatf("reply for register %h broken at byte %0d", address, index - first));
        end
      end
      if (first + 7 > seen.size()) begin
        problems.push_back($sformatf("reply for register %h cut short", address));
        return;
      end
      if (seen[first].data !== {OP_REPLY, 6'd0})
        problems.push_back($sformatf("reply header %h for register %h", seen[first].data, address));
      if (seen[first + 1].data !== address)
        problems.push_back($sformatf("reply address %h for register %h", seen[first + 1].data, address));
      value  = {seen[first + 5].data, seen[first + 4].data, seen[first + 3].data, seen[first + 2].data};
      status = seen[first + 6].data;
    endfunction
  endclass

  ring_job ring_jobs [$];
  ring_job ring_current;
  bit      ring_running  = 0;
  int      ring_posted   = 0;
  int      ring_finished = 0;
  int      ring_index;
  int      ring_reply_seen;

  // One process drives the ring for every exchange. A job starts on the first falling edge
  // after it was posted, and its output must be idle whenever no job runs.
  always @(negedge clk_ring) begin
    if (!ring_running && ring_jobs.size() != 0) begin
      if (ring_jobs[0].posted < $realtime) begin
        ring_current    = ring_jobs.pop_front();
        ring_running    = 1;
        ring_index      = 0;
        ring_reply_seen = -1;
      end
    end

    if (!rst_ring_n || (!ring_running && ring_out_of_reset))
      check(ring_out_frame === 1'b0 && ring_out_data === 8'd0,
            $sformatf("ring output %b %h while idle", ring_out_frame, ring_out_data));

    if (ring_running) begin
      ring_sample_t sample;
      bit           finished;
      int           extra_index;
      sample = {ring_out_frame, ring_out_data};
      ring_current.seen.push_back(sample);
      if (ring_reply_seen < 0 && ring_out_frame === 1'b1) ring_reply_seen = ring_index;

      extra_index = ring_reply_seen < 0 ? -1 : ring_index - ring_reply_seen - 1;
      if (ring_index < ring_current.bytes.size()) begin
        ring_in_frame = 1'b1;
        ring_in_data  = ring_current.bytes[ring_index];
      end else if (extra_index >= 0 && extra_index < ring_current.extra.size()) begin
        ring_in_frame = 1'b1;
        ring_in_data  = ring_current.extra[extra_index];
      end else begin
        ring_in_frame = 1'b0;
        ring_in_data  = 8'd0;
      end

      // With until_reply the job ends two samples after the first packet out has ended
      finished = ring_index + 1 >= ring_current.bytes.size() + ring_current.listen;
      if (ring_current.until_reply && ring_reply_seen >= 0 && ring_index >= ring_current.bytes.size()
          && ring_index >= 2 && ring_current.seen[ring_index - 1].frame !== 1'b1
          && ring_current.seen[ring_index - 2].frame !== 1'b1 && ring_index > ring_reply_seen + 1)
        finished = 1;
      ring_index++;
      if (finished) begin
        ring_running = 0;
        ring_finished++;
      end
    end
  end

  function automatic ring_job new_job(logic [7:0] bytes [$], int listen, bit until_reply = 0);
    ring_job job;
    job             = new();
    job.bytes       = bytes;
    job.listen      = listen;
    job.until_reply = until_reply;
    return job;
  endfunction

  task automatic ring_exchange(ring_job job);
    int ticket;
    job.posted = $realtime;
    ring_jobs.push_back(job);
    ring_posted++;
    ticket = ring_posted;
    wait (ring_finished >= ticket);
  endtask

  function automatic void ring_packet(output logic [7:0] bytes [$], input logic [1:0] operation, input int hop,
                                      input logic [7:0] address, input logic [31:0] data, input logic [7:0] status);
    bytes.delete();
    bytes.push_back({operation, 6'(hop)});
    bytes.push_back(address);
    for (int index = 0; index < 4; index++) bytes.push_back(data[8 * index +: 8]);
    bytes.push_back(status);
  endfunction

  function automatic void report(string problems [$]);
    foreach (problems[index]) check(0, problems[index]);
  endfunction

  // Register operations are served by one process, so that the exchange code exists once
  class register_job;
    bit          pass;
    logic [1:0]  operation;
    int          hop;
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0]  status;
  endclass

  register_job register_jobs [$];
  int          register_posted   = 0;
  int          register_finished = 0;

  initial begin
    forever begin
      register_job  job;
      ring_job      exchange;
      logic [7:0]   bytes [$];
      string        problems [$];
      wait (register_jobs.size() != 0);
      job = register_jobs.pop_front();

      // A passed packet carries any status byte and must bring it back unchanged
      ring_packet(bytes, job.operation, job.hop, job.address, job.data, job.pass ? 8'h5A : STATUS_SENT);
      exchange = new_job(bytes, job.pass ? 4 : 23, !job.pass);
      ring_exchange(exchange);
      if (job.pass) ring_analysis::passed(exchange.seen, bytes, problems);
      else ring_analysis::reply(exchange.seen, job.address, job.value, job.status, problems);
      report(problems);
      register_finished++;
    end
  end

  task automatic register_operation(register_job job);
    int ticket;
    register_jobs.push_back(job);
    register_posted++;
    ticket = register_posted;
    wait (register_finished >= ticket);
  endtask

  // A packet that the node passes on, one cycle later and one hop nearer
  task automatic ring_pass(input logic [1:0] operation, input int hop, input logic [7:0] address, input logic [31:0] data);
    register_job job;
    job           = new();
    job.pass      = 1;
    job.operation = operation;
    job.hop       = hop;
    job.address   = address;
    job.data      = data;
    register_operation(job);
  endtask

  // A read or write addressed to the node, status 8'hFF when no reply came
  task automatic ring_access(input logic [1:0] operation, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] value, output logic [7:0] status);
    register_job job;
    job           = new();
    job.pass      = 0;
    job.operation = operation;
    job.hop       = 0;
    job.address   = address;
    job.data      = data;
    register_operation(job);
    value  = job.value;
    status = job.status;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value, output logic [7:0] status);
    ring_access(OP_READ, address, 32'd0, value, status);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected_value, input string what);
    logic [31:0] value;
    logic [7:0]  status;
    ring_read(address, value, status);
    check(status === STATUS_DONE && value === expected_value,
          $sformatf("read of %s (%h): %h status %h, expected %h", what, address, value, status, expected_value));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input logic [7:0] expected_status,
                              input logic [31:0] expected_value, input string what);
    logic [31:0] value;
    logic [7:0]  status;
    ring_access(OP_WRITE, address, data, value, status);
    check(status === expected_status && (expected_status == STATUS_BUSY || value === expected_value),
          $sformatf("write of %h to %s (%h): %h status %h, expected %h status %h",
                    data, what, address, value, status, expected_value, expected_status));
  endtask

  // ==========================================================================
  // Settings and counters kept by the bench
  // ==========================================================================

  logic [31:0] loss_value   = LOSS_RESET;
  logic [15:0] enable_value = 16'hFFFF;
  int          count_losses [TRACKS];
  int          count_missed [TRACKS];
  int          count_jobs;
  int          count_sets;
  int          count_records;
  int          erased_base  [TRACKS];
  bit          overrun_allowed;
  int          abandoned_low;
  int          abandoned_high;

  task automatic clear_counts();
    for (int track = 0; track < TRACKS; track++) begin
      count_losses[track] = 0;
      count_missed[track] = 0;
      erased_base[track]  = erased_seen[track];
    end
    count_jobs      = 0;
    count_sets      = 0;
    count_records   = 0;
    overrun_allowed = 0;
    abandoned_low   = 0;
    abandoned_high  = 0;
  endtask

  task automatic write_loss(int window, int threshold, int guard);
    logic [31:0] value;
    value = loss_setting(window, threshold, guard);
    expect_write(REG_LOSS, value, STATUS_DONE, value, "LOSS");
    loss_value = value;
  endtask

  task automatic write_enable(logic [15:0] mask);
    expect_write(REG_TRACK_ENABLE, {16'd0, mask}, STATUS_DONE, {16'd0, mask}, "TRACK_ENABLE");
    enable_value = mask;
  endtask

  // Every counter against the bench's own count, overruns only bounded after a
  // long stall, abandoned jobs within the range that the stalls allow
  task automatic check_counters();
    logic [7:0]  addresses [$];
    int          counts    [$];
    logic [31:0] value;
    logic [7:0]  status;
    for (int track = 0; track < TRACKS; track++) begin
      addresses.push_back(REG_LOSSES + 8'(track));
      counts.push_back(count_losses[track]);
      addresses.push_back(REG_ERASED + 8'(track));
      counts.push_back(erased_seen[track] - erased_base[track]);
      addresses.push_back(REG_MISSED + 8'(track));
      counts.push_back(count_missed[track]);
    end
    addresses.push_back(REG_DATA_SETS);
    counts.push_back(count_sets);
    addresses.push_back(REG_JOBS_POSTED);
    counts.push_back(count_jobs);
    addresses.push_back(REG_RECORDS);
    counts.push_back(count_records);
    addresses.push_back(REG_OVERRUNS);
    counts.push_back(0);
    addresses.push_back(REG_JOBS_ABANDONED);
    counts.push_back(abandoned_low);

    foreach (addresses[index]) begin
      ring_read(addresses[index], value, status);
      if (overrun_allowed && addresses[index] == REG_OVERRUNS)
        check(status === STATUS_DONE && value > 0 && value >= overrun_rows_seen && value <= 3 * TRACKS * CODEWORDS / 4,
              $sformatf("OVERRUNS %h after a long stall, %0d rows seen erased", value, overrun_rows_seen));
      else if (addresses[index] == REG_JOBS_ABANDONED)
        check(status === STATUS_DONE && value >= abandoned_low && value <= abandoned_high,
              $sformatf("JOBS_ABANDONED %h status %h, expected %0d to %0d", value, status, abandoned_low, abandoned_high));
      else
        check(status === STATUS_DONE && value === counts[index],
              $sformatf("counter %h is %h status %h, expected %h", addresses[index], value, status, counts[index]));
    end
  endtask

  // ==========================================================================
  // Records
  // ==========================================================================

  class record_run;
    record_plan    plan;
    track_stimulus stimulus;
    record_model   model;
    longint        start;
    int            first_set;
    expected_set   sets [$];

    function new(record_plan plan, logic [31:0] loss, logic [15:0] enable, int ignore_cycles);
      this.plan = plan;
      stimulus  = build_stimulus(plan, ignore_cycles);
      model     = new(loss, enable);
      model.run(stimulus);
      for (int set = 0; set < model.data_sets; set++) begin
        expected_set entry;
        entry = new(model, plan, set);
        sets.push_back(entry);
      end
    endfunction
  endclass

  int sets_queued = 0;

  // Build, predict and queue a record whose first bit is sampled at the given cycle
  task automatic start_record(input record_plan plan, output record_run run, input int ignore_cycles = 0,
                              input longint start = -1);
    run = new(plan, loss_value, enable_value, ignore_cycles);
    foreach (run.model.problems[index]) fail({"record not decided by the specification: ", run.model.problems[index]});
    check(run.model.started, "record without a sync mark");

    run.first_set = sets_queued;
    foreach (run.sets[set]) expected.push_back(run.sets[set]);
    sets_queued += run.model.data_sets;

    for (int track = 0; track < TRACKS; track++) begin
      count_losses[track] += run.model.losses[track];
      count_missed[track] += run.model.missed[track];
    end
    count_jobs    += run.model.jobs;
    count_sets    += run.model.data_sets;
    count_records += 1;

    if (start < 0) begin
      @(posedge clk_core);
      start = core_cycle + 2;
    end
    run.start        = start;
    pending_start    = start;
    pending_stimulus = run.stimulus;
    stimulus_pending = 1;
  endtask

  task automatic finish_record(record_run run);
    longint limit;
    limit = core_cycle + 3000 + 2048 * (run.model.data_sets + 2);
    while (sets_received < run.first_set + run.model.data_sets && core_cycle < limit) @(posedge clk_core);
    if (sets_received < run.first_set + run.model.data_sets)
      fail($sformatf("record stopped after %0d of %0d data sets", sets_received - run.first_set, run.model.data_sets));
    repeat (40) @(posedge clk_core);
  endtask

  task automatic play_record(input record_plan plan, output record_run run);
    start_record(plan, run);
    finish_record(run);
  endtask

  // Cycle at which the mark ending interval set was sampled, latest track
  function automatic longint mark_cycle(record_run run, int set);
    longint latest;
    latest = -1;
    for (int track = 0; track < TRACKS; track++)
      if (run.model.tracks[track].present && set < run.model.tracks[track].intervals.size())
        if (run.start + run.model.tracks[track].intervals[set].event_cycle > latest)
          latest = run.start + run.model.tracks[track].intervals[set].event_cycle;
    return latest;
  endfunction

  task automatic wait_until(longint cycle);
    while (core_cycle < cycle) @(posedge clk_core);
  endtask

  function automatic record_plan new_plan(int intervals);
    record_plan plan;
    plan = new(intervals);
    plan.fill(source);
    return plan;
  endfunction

  function automatic bit plan_decided(record_plan plan);
    record_model model;
    model = new(loss_value, enable_value);
    model.run(build_stimulus(plan));
    return model.problems.size() == 0;
  endfunction

  // Defects that the specification decides whatever the timing. Every draw is a statement of
  // its own, because the order in which arguments are evaluated differs between simulators.
  function automatic void random_defect(record_plan plan, int track, int interval);
    int codeword;
    int kind;
    int offset;
    int length;
    bit choice;
    codeword = source.range(0, CODEWORDS - 1);
    kind     = source.range(0, 7);
    offset   = source.range(0, 16);
    length   = source.range(40, 600);
    choice   = source.chance(50);
    case (kind)
      0: plan.slip(track, interval, codeword, offset, 1, choice);
      1: plan.slip(track, interval, codeword, offset, 0);
      2: plan.burst(track, interval, codeword < 200 ? codeword : 200, length);
      3: for (int count = 0; count < 6 && codeword + count < CODEWORDS; count++) plan.invalidate(track, interval, codeword + count);
      4: plan.flip(track, interval, codeword, offset);
      5: plan.shift_mark(track, interval + 1, choice ? 1 : -1);
      6: if (interval + 1 < plan.intervals) plan.destroy_mark(track, interval + 1);
      default: plan.slip(track, interval, CODEWORDS - 5 + codeword % 5, offset, choice);
    endcase
  endfunction

  function automatic void random_defects(record_plan plan, int count, int last_interval);
    for (int index = 0; index < count; index++) begin
      int track;
      int interval;
      track    = source.range(0, TRACKS - 1);
      interval = source.range(0, last_interval);
      random_defect(plan, track, interval);
    end
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_assert();
    @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b0;
    expected.delete();
    sets_queued = sets_received;
    word_index  = 0;
    holding     = 0;
  endtask

  // Released a quarter cycle after a rising edge, so the next edge is the first
  task automatic core_reset_release(output longint first_edge);
    @(posedge clk_core);
    first_edge = core_cycle + 2;
    #(core_period / 4.0);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset_assert();
    @(posedge clk_ring);
    #(RING_PERIOD / 4.0);
    rst_ring_n = 1'b0;
  endtask

  task automatic ring_reset_release();
    @(posedge clk_ring);
    #(RING_PERIOD / 4.0);
    rst_ring_n = 1'b1;
  endtask

  // The next exchange drives its first byte into the third ring edge after the release
  task automatic ring_wait_first_edge();
    @(negedge clk_ring);
    @(negedge clk_ring);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    record_run run;
    longint    cycles_start;
    int        periods;
    longint    period_sum;
    cycles_start = core_cycle;
    period_sum   = 0;
    periods      = 0;
    for (int record = 0; record < 2; record++) begin
      record_plan plan;
      plan = new_plan(5);
      for (int track = 0; track < TRACKS; track++) plan.skew[track] = source.range(0, 64);
      plan.common_gaps = 20;
      random_defects(plan, 5, plan.intervals - 2);
      plan.burst(source.range(0, TRACKS - 1), plan.intervals - 1, 120, 300);
      play_record(plan, run);
      for (int set = 1; set < run.sets.size(); set++) begin
        period_sum += run.sets[set].first_cycle - run.sets[set - 1].first_cycle;
        periods++;
      end
    end
    check_counters();
    $display("FIGURE pairs_per_kcycle %0d", (1000 * 4 * words_received) / (longint'(sets_received) * 2048));
    $display("FIGURE data_set_period_cycles %0d", period_sum / periods);
    $display("FIGURE cycles %0d", core_cycle - cycles_start);
    check(words_received == longint'(sets_received) * SET_WORDS, "words outside whole data sets");
    check(period_sum / periods <= 2048 + 64, "data sets fall behind the tape");
  endtask

  task automatic test_full_drop();
    string names [3] = '{"zero", "linear", "random"};
    for (int shape = 0; shape < 3; shape++) begin
      record_plan plan;
      record_run  run;
      longint     latency;
      int         rounds;
      plan = new_plan(3);
      for (int track = 0; track < TRACKS; track++) begin
        plan.skew[track] = shape == 0 ? 0 : shape == 1 ? 8 * track : source.range(0, MAX_SKEW);
        for (int codeword = 2; codeword <= 7; codeword++) plan.invalidate(track, 1, codeword);
        plan.burst(track, 1, 8, 300);
      end
      play_record(plan, run);
      latency = run.sets[1].first_cycle - mark_cycle(run, 1);
      rounds  = (TRACKS + ENGINE_COUNT - 1) / ENGINE_COUNT;
      $display("FIGURE full_drop_latency_%s %0d", names[shape], latency);
      for (int track = 0; track < TRACKS; track++)
        check(run.model.tracks[track].intervals[1].job, $sformatf("track %0d posts no job in the full drop", track));
      // Budget of 156 cycles a round, plus 100 for the aligner to start and fetch
      check(latency > 0 && latency <= 156 * rounds + 100,
            $sformatf("full drop (%s skew): first word %0d cycles after the latest mark, budget %0d",
                      names[shape], latency, 156 * rounds + 100));
    end
    check_counters();
  endtask

  task automatic test_max_skew();
    for (int record = 0; record < 2; record++) begin
      record_plan plan;
      record_run  run;
      int         early;
      int         late;
      plan  = new_plan(3);
      early = record == 0 ? 0 : 15;
      late  = record == 0 ? 15 : 0;
      for (int track = 0; track < TRACKS; track++) plan.skew[track] = source.range(0, MAX_SKEW);
      plan.skew[early] = 0;
      plan.skew[late]  = MAX_SKEW;
      plan.burst(early, 1, 30, 300);
      plan.burst(late, 1, 30, 300);
      plan.slip(late, 0, 180, 7, 1);
      plan.shift_mark(early, 2, -1);
      plan.slip(7, 2, 90, 2, 0);
      play_record(plan, run);
    end
    check_counters();
  endtask

  // Job deadline, 1,792 cycles after the last bit of the job's mark
  localparam int JOB_DEADLINE = 1792;

  // The record ends after interval 1, so nothing overwrites data set 0 while it is held
  task automatic deadline_stall();
    record_plan  plan;
    record_run   run;
    longint      stall_start;
    longint      deadline;
    logic [31:0] abandoned;
    logic [7:0]  status;
    plan = new_plan(2);
    for (int track = 0; track < TRACKS; track++) plan.skew[track] = source.range(0, 100);
    plan.burst(2, 1, 10, 500);
    plan.burst(7, 1, 100, 300);
    plan.burst(13, 1, 180, 200);
    start_record(plan, run);
    run.sets[1].deadline = 1;

    // Hold c1_ready low from the first word of data set 0 past every job's deadline
    do begin
      @(posedge clk_core);
      #(core_period / 4.0);
    end while (!(expected.size() != 0 && c1_valid === 1'b1 && sets_received == run.first_set));
    ready_mode  = READY_LOW;
    stall_start = core_cycle;
    deadline    = 0;
    for (int track = 0; track < TRACKS; track++)
      if (job_interval(run.model, track, 1) && run.start + run.model.tracks[track].intervals[1].event_cycle > deadline)
        deadline = run.start + run.model.tracks[track].intervals[1].event_cycle;
    deadline += JOB_DEADLINE;
    check(run.model.jobs == 3 && deadline > stall_start + JOB_DEADLINE, "deadline record not built as intended");

    // Input and pipeline registers take a few cycles beyond the mark's last bit
    wait_until(deadline + 100);
    ring_read(REG_JOBS_ABANDONED, abandoned, status);
    check(status === STATUS_DONE && abandoned <= run.model.jobs,
          $sformatf("JOBS_ABANDONED %h status %h during the stall, %0d jobs", abandoned, status, run.model.jobs));
    ready_mode = READY_HIGH;
    $display("c1_ready low from cycle %0d to %0d, %0d cycles past the last job deadline; JOBS_ABANDONED %0d of %0d jobs",
             stall_start, core_cycle, core_cycle - deadline, abandoned, run.model.jobs);
    finish_record(run);

    // Every job past its deadline is counted by then, and none after
    check(deadline_jobs == run.model.jobs && deadline_abandoned <= abandoned,
          $sformatf("%0d of %0d jobs judged, %0d seen abandoned, JOBS_ABANDONED %0d during the stall",
                    deadline_jobs, run.model.jobs, deadline_abandoned, abandoned));
    abandoned_low  += abandoned;
    abandoned_high += abandoned;
    check_counters();
  endtask

  task automatic test_c1_stall();
    record_plan plan;
    record_run  run;

    // Drops within the allowance, every word exact
    ready_mode = READY_RANDOM;
    plan = new_plan(4);
    for (int track = 0; track < TRACKS; track++) plan.skew[track] = source.range(0, 100);
    plan.burst(3, 1, 10, 500);
    plan.slip(8, 2, 100, 4, 0);
    plan.shift_mark(12, 3, 1);
    play_record(plan, run);

    // One data set held far beyond it, lanes correct or erased
    ready_mode = READY_HIGH;
    plan = new_plan(4);
    for (int track = 0; track < TRACKS; track++) plan.skew[track] = source.range(0, 100);
    plan.burst(5, 1, 10, 500);
    plan.burst(6, 2, 10, 500);
    start_record(plan, run);
    for (int set = 1; set < run.sets.size(); set++) run.sets[set].lenient = 1;
    run.sets[1].overrun_only = 1;
    overrun_allowed = 1;
    abandoned_high += run.model.jobs;
    do begin
      @(posedge clk_core);
      #(core_period / 4.0);
    end while (!(expected.size() != 0 && c1_valid === 1'b1 && sets_received == run.first_set + 1));
    ready_mode = READY_LOW;
    repeat (3000) @(posedge clk_core);
    ready_mode = READY_HIGH;
    finish_record(run);
    $display("%0d track rows of data set 1 seen erased by overrun", overrun_rows_seen);
    check(overrun_rows_seen > 0, "no row erased by the long stall");

    // Back to exact checking
    plan = new_plan(2);
    plan.burst(9, 0, 50, 300);
    play_record(plan, run);
    check_counters();

    // Counters from zero, so that the deadline record is checked exactly
    expect_write(REG_CLEAR, 1, STATUS_DONE, 0, "CLEAR");
    clear_counts();
    deadline_stall();
  endtask

  // Reset settings, under which a one-bit slip trips the window within window plus guard
  task automatic strong_settings();
    write_loss(16, 2, 15);
  endtask

  // With strict, no lane may carry a wrong pair with a clear flag, in the model or at C1
  task automatic play_checked(input record_plan plan, input bit strict, output record_run run);
    play_record(plan, run);
    if (strict) begin
      check(run.model.wrong_clear(plan) == 0,
            $sformatf("model: %0d wrong pairs with a clear flag", run.model.wrong_clear(plan)));
      foreach (run.sets[set])
        check(run.sets[set].wrong_clear == 0,
              $sformatf("data set %0d: %0d wrong pairs with a clear flag, %0d of them decided by displaced jobs",
                        set, run.sets[set].wrong_clear, run.sets[set].wrong_displaced));
    end
  endtask

  // Validity of the forward word after a deleted bit: the codeword's last
  // sixteen bits and the next one's first bit, which the code check never reads
  function automatic bit misframed_valid(logic [15:0] pair);
    logic [16:0] word;
    logic [15:0] decoded;
    word = encode_pair(pair);
    word = {word[15:0], 1'b0};
    return decode_word(word, decoded);
  endfunction

  // First pair from the drawn one, stepping its low byte and bit 11, whose
  // misframed word has the wanted validity
  function automatic logic [15:0] misframed_pair(logic [15:0] drawn, bit valid);
    for (int step = 0; step < 512; step++) begin
      logic [15:0] pair;
      pair       = drawn;
      pair[7:0]  = drawn[7:0] + 8'(step / 2);
      pair[11]   = drawn[11] ^ step[0];
      if (misframed_valid(pair) == valid) return pair;
    end
    fail($sformatf("no pair near %h with a misframed word of validity %0d", drawn, valid));
    return drawn;
  endfunction

  // One-bit slip at codeword 100 of clean data. The misframed forward words
  // are valid up to D - 2 and invalid at D - 1 and D, so the forward window
  // trips at D, 136 unless given, more than W + G after the slip at the
  // reset settings.
  localparam int LATE_SLIP        = 100;
  localparam int LATE_DECLARATION = 136;

  function automatic void late_trip_slip(record_plan plan, int track, int interval,
                                         int declaration = LATE_DECLARATION);
    for (int codeword = LATE_SLIP; codeword <= declaration; codeword++)
      plan.pairs[track][interval * CODEWORDS + codeword] =
        misframed_pair(plan.pair(track, interval, codeword), codeword <= declaration - 2);
    plan.slip(track, interval, LATE_SLIP, 0, 0);
  endfunction

  task automatic test_slips();
    record_plan     plan;
    record_run      run;
    interval_result late;
    int             loss_point;

    // Drawn once: no case is replaced by another draw
    strong_settings();
    plan = new_plan(3);
    plan.slip(0, 1, 10, 3, 1, 0);
    plan.slip(2, 1, 60, 8, 0);
    plan.slip(4, 1, 100, 16, 1, 1);
    plan.slip(6, 1, 150, 0, 0);
    plan.slip(9, 1, 200, 11, 1, 0);
    plan.slip(11, 0, 120, 5, 0);
    plan.shift_mark(13, 2, 1);
    plan.shift_mark(14, 2, -1);
    plan.shift_mark(15, 1, 1);
    late_trip_slip(plan, 1, 1);
    play_checked(plan, 1, run);

    // Late trip: D and L as the specification gives them, and a displaced job
    late       = run.model.tracks[1].intervals[1];
    loss_point = LATE_DECLARATION - 16 + 1 - 15;
    check(late.loss && late.declaration == LATE_DECLARATION && late.loss_point == loss_point,
          $sformatf("late slip: loss %0d at D %0d, L %0d; expected D %0d, L %0d",
                    late.loss, late.declaration, late.loss_point, LATE_DECLARATION, loss_point));
    check(late.declaration - LATE_SLIP > 16 + 15, "late slip trips within W + G of the slip");
    check(late.job && late.displaced, $sformatf("late slip: job %0d, displaced %0d", late.job, late.displaced));

    // With a higher threshold and a short guard the window may trip late, so only the model decides
    write_loss(16, 6, 4);
    plan = new_plan(2);
    plan.slip(1, 0, 40, 6, 1, 1);
    plan.slip(3, 0, 90, 9, 0);
    plan.slip(5, 1, 5, 2, 0);
    plan.shift_mark(7, 1, -1);
    plan.shift_mark(8, 2, 1);
    play_checked(plan, 0, run);
    check_counters();

    // Invalid words spread wider than the window declare no loss, however
    // many the interval holds
    strong_settings();
    plan = new_plan(2);
    for (int track = 0; track < TRACKS; track++)
      for (int codeword = 5 + track; codeword < CODEWORDS; codeword += 20) plan.invalidate(track, 1, codeword);
    play_record(plan, run);
    foreach (run.model.losses[track])
      check(run.model.losses[track] == 0, $sformatf("track %0d: spread invalid words modelled as a loss", track));

    // Late trip at D = 4w + 1 as the only job, so engine 0 takes it. The
    // engine holds codewords D + 2 and D + 1 until the word ends with D and
    // D - 1, whose write carries only the held lanes; both lie above the
    // engine's erased span.
    plan = new_plan(2);
    late_trip_slip(plan, 5, 1, LATE_DECLARATION + 1);
    play_checked(plan, 1, run);
    late = run.model.tracks[5].intervals[1];
    check(late.loss && late.declaration == LATE_DECLARATION + 1 && late.job && late.displaced
          && late.stop >= 0 && late.stop + 16 - 1 + 15 < LATE_DECLARATION + 1,
          $sformatf("late slip at D %0d: loss %0d at D %0d, job %0d, displaced %0d, stop %0d",
                    LATE_DECLARATION + 1, late.loss, late.declaration, late.job, late.displaced, late.stop));
    check_counters();
  endtask

  task automatic test_edges();
    record_plan plan;
    record_run  run;
    strong_settings();
    plan = new_plan(3);
    for (int track = 0; track < 5; track++) plan.slip(track, 1, CODEWORDS - 5 + track, 2 * track, track % 2 == 1, 1);
    for (int track = 5; track < 8; track++) plan.slip(track, 1, track - 5, 3 + track, track % 2 == 1, 0);
    plan.shift_mark(8, 1, 1);
    plan.shift_mark(9, 1, -1);
    plan.shift_mark(10, 2, 1);
    plan.shift_mark(11, 3, -1);
    plan.slip(12, 0, 0, 0, 1, 1);
    plan.slip(13, 2, CODEWORDS - 1, 16, 0);
    play_checked(plan, 1, run);

    // Marks at the edges of the window and just outside it. A mark moved by 17 bits is missed
    // and the next interval is framed one whole codeword off, so only the model decides.
    write_loss(16, 6, 4);
    plan = new_plan(2);
    plan.shift_mark(3, 1, MARK_WINDOW);
    plan.shift_mark(4, 1, -MARK_WINDOW);
    plan.shift_mark(5, 1, MARK_WINDOW + 1);
    plan.shift_mark(6, 2, -(MARK_WINDOW + 1));
    plan.shift_mark(7, 2, MARK_WINDOW);
    plan.skew[5] = 40;
    plan.skew[6] = 40;

    // Resync and closing patterns ahead of the sync mark, both on the earlier bit phase
    plan.prefix[11].push_back(1'b0);
    push_bits(plan.prefix[11], RESYNC_MARK, MARK_BITS);
    push_bits(plan.prefix[11], CLOSING_MARK, MARK_BITS);
    play_checked(plan, 0, run);
    check(run.model.tracks[3].intervals[0].job && run.model.tracks[4].intervals[0].job
          && run.model.tracks[5].intervals[0].missed && run.model.tracks[6].intervals[1].missed
          && run.model.tracks[7].intervals[1].job && run.model.tracks[11].sync_index == 1 + 2 * MARK_BITS + PREAMBLE_BITS,
          "window edge record not built as intended");
    check_counters();
  endtask

  task automatic test_buffer_pair();
    record_plan plan;
    record_run  run;

    // Both tracks of three buffers lose sync at once at zero skew, recovered pairs near the end.
    // The erased span below is worked out for W 16, H 6 and G 4.
    write_loss(16, 6, 4);
    plan = new_plan(3);
    plan.slip(2, 1, 40, 5, 1, 1);
    plan.slip(3, 1, 40, 5, 1, 1);
    plan.burst(6, 1, 20, 400);
    plan.burst(7, 1, 20, 400);
    for (int codeword = 200; codeword <= 205; codeword++) begin
      plan.invalidate(14, 1, codeword);
      plan.invalidate(15, 1, codeword);
    end
    // Gaps on track 4 alone move its buffer words off those of track 5 for the rest of the run
    plan.track_gaps[4] = 5;
    play_record(plan, run);
    // The engine's own window trips at codeword 200 and erases up to 219
    for (int codeword = 220; codeword < CODEWORDS; codeword++)
      check(!run.model.tracks[15].intervals[1].erased[codeword], "track 15 recovery not modelled as clear");

    // Skewed pair
    plan = new_plan(3);
    for (int track = 0; track < TRACKS; track++) plan.skew[track] = source.range(0, MAX_SKEW);
    plan.skew[4] = 0;
    plan.skew[5] = MAX_SKEW;
    plan.burst(4, 0, 100, 300);
    plan.burst(5, 0, 100, 300);
    plan.slip(0, 1, 3, 1, 0);
    plan.slip(1, 1, 3, 1, 0);
    play_record(plan, run);

    // Full jobs on both tracks of buffer 2, the port A reads meeting writes of one track at a time
    plan = new_plan(3);
    for (int track = 4; track <= 5; track++) begin
      for (int codeword = 2; codeword <= 7; codeword++) plan.invalidate(track, 1, codeword);
      plan.burst(track, 1, 8, 300);
    end
    play_record(plan, run);
    check(run.model.tracks[4].intervals[1].loss_point == 0 && run.model.tracks[5].intervals[1].loss_point == 0
          && run.model.tracks[4].intervals[1].job && run.model.tracks[5].intervals[1].job,
          "buffer 2 record not built as intended");
    check_counters();
  endtask

  task automatic test_core_reset();
    record_plan  plan;
    record_run   run;
    longint      first_edge;
    logic [31:0] value;
    logic [7:0]  status;

    write_loss(12, 5, 2);
    write_enable(16'hFF7F);
    plan = new_plan(3);
    plan.burst(2, 1, 10, 300);
    start_record(plan, run);
    wait_until(run.start + 3000);

    // Core reset alone in mid-traffic, ring answered busy
    core_reset_assert();
    fork
      begin
        ring_read(REG_LOSS, value, status);
        check(status === STATUS_BUSY, $sformatf("read during a core reset: status %h", status));
      end
      repeat (60) @(posedge clk_core);
    join
    check(rst_core_n === 1'b0, "core reset ended before the busy read");

    // Record starting on the third edge after the release
    plan = new_plan(2);
    plan.preamble[1] = 0;
    plan.prefix[1]   = '{1, 0, 1, 0};
    plan.preamble[0] = PREAMBLE_BITS;
    plan.prefix[0]   = '{1, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1};
    for (int track = 2; track < TRACKS; track++) plan.skew[track] = source.range(0, 40);
    plan.slip(9, 0, 70, 3, 1, 0);
    loss_value   = LOSS_RESET;
    enable_value = 16'hFFFF;
    clear_counts();
    core_reset_release(first_edge);
    start_record(plan, run, 2, first_edge);
    ring_read(REG_LOSS, value, status);
    check(status === STATUS_DONE && value === LOSS_RESET, $sformatf("LOSS after a core reset: %h status %h", value, status));
    expect_read(REG_TRACK_ENABLE, TRACK_ENABLE_RESET, "TRACK_ENABLE after a core reset");
    expect_read(REG_ID, ID_VALUE, "ID");
    finish_record(run);
    check(run.model.tracks[1].sync_index == 4 && run.model.tracks[0].sync_index == 16 + PREAMBLE_BITS
          && run.model.tracks[7].present, "core reset record not built as intended");
    check_counters();

    // A request ending just after a short core reset is still busy
    core_reset_assert();
    repeat (20) @(posedge clk_core);
    fork
      begin
        repeat (5) @(negedge clk_ring);
        core_reset_release(first_edge);
      end
      begin
        ring_access(OP_WRITE, REG_TRACK_ENABLE, 32'h0000_1234, value, status);
        check(status === STATUS_BUSY, $sformatf("write ending one ring cycle after a core reset: status %h", status));
      end
    join
    expect_read(REG_TRACK_ENABLE, TRACK_ENABLE_RESET, "TRACK_ENABLE after a busy write");

    // A write cut by a core reset is busy and may or may not have taken effect
    fork
      ring_access(OP_WRITE, REG_LOSS, loss_setting(20, 3, 1), value, status);
      begin
        repeat (3) @(negedge clk_ring);
        core_reset_assert();
        repeat (100) @(posedge clk_core);
        core_reset_release(first_edge);
      end
    join
    check(status === STATUS_BUSY, $sformatf("write cut by a core reset: status %h", status));
    clear_counts();
    ring_read(REG_LOSS, value, status);
    check(status === STATUS_DONE && (value === LOSS_RESET || value === loss_setting(20, 3, 1)),
          $sformatf("LOSS after a write cut by a core reset: %h", value));
    loss_value = value;
    plan = new_plan(2);
    plan.burst(4, 0, 30, 200);
    play_record(plan, run);
    check_counters();
  endtask

  task automatic test_ring_reset();
    record_plan  plan;
    record_run   run;
    write_loss(20, 7, 3);
    write_enable(16'hFFFF);
    plan = new_plan(3);
    for (int track = 0; track < TRACKS; track++) plan.skew[track] = source.range(0, 60);
    plan.burst(1, 1, 80, 400);
    plan.slip(10, 0, 30, 1, 0);
    start_record(plan, run);
    wait_until(run.start + 2500);

    // Ring reset in the middle of a request loses it without a reply
    fork
      begin
        logic [7:0] bytes [$];
        ring_job    exchange;
        ring_packet(bytes, OP_WRITE, 0, REG_LOSS, loss_setting(8, 2, 0), STATUS_SENT);
        exchange = new_job(bytes, 40);
        ring_exchange(exchange);
        foreach (exchange.seen[index])
          check(exchange.seen[index] === 9'd0, $sformatf("ring output %h after a request cut by a ring reset", exchange.seen[index]));
      end
      begin
        repeat (3) @(negedge clk_ring);
        ring_reset_assert();
        repeat (6) @(negedge clk_ring);
        ring_reset_release();
      end
    join

    // Access in the first cycle after a ring reset, settings kept
    ring_reset_assert();
    repeat (4) @(negedge clk_ring);
    ring_reset_release();
    ring_wait_first_edge();
    expect_read(REG_LOSS, loss_value, "LOSS after a ring reset");
    expect_read(REG_TRACK_ENABLE, {16'd0, enable_value}, "TRACK_ENABLE after a ring reset");

    // Ring reset during a reply idles the output at once
    fork
      begin
        logic [7:0] bytes [$];
        ring_packet(bytes, OP_READ, 0, REG_ID, 32'd0, STATUS_SENT);
        ring_exchange(new_job(bytes, 40));
      end
      begin
        wait (ring_out_frame === 1'b1);
        @(negedge clk_ring);
        ring_reset_assert();
        repeat (3) @(negedge clk_ring);
        ring_reset_release();
      end
    join
    finish_record(run);
    check_counters();
  endtask

  task automatic test_registers();
    record_plan  plan;
    record_run   run;
    logic [31:0] value;
    logic [7:0]  status;
    logic [7:0]  unmapped [6] = '{8'h05, 8'h0F, 8'h45, 8'h4F, 8'h80, 8'hFF};

    // Reset values
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_LOSS, LOSS_RESET, "LOSS");
    expect_read(REG_TRACK_ENABLE, TRACK_ENABLE_RESET, "TRACK_ENABLE");
    expect_read(REG_STATUS, 0, "STATUS");
    expect_read(REG_CLEAR, 0, "CLEAR");
    check_counters();
    foreach (unmapped[index]) begin
      ring_read(unmapped[index], value, status);
      check(status === STATUS_REFUSED && value === 0, $sformatf("read of unmapped %h: %h status %h", unmapped[index], value, status));
      expect_write(unmapped[index], 32'hFFFF_FFFF, STATUS_REFUSED, 0, "an unmapped address");
    end

    // Settings inside and outside their ranges
    write_loss(4, 1, 0);
    write_loss(32, 32, 15);
    write_loss(4, 4, 15);
    expect_write(REG_LOSS, loss_setting(3, 1, 0), STATUS_REFUSED, loss_value, "LOSS with W 3");
    expect_write(REG_LOSS, loss_setting(33, 2, 0), STATUS_REFUSED, loss_value, "LOSS with W 33");
    expect_write(REG_LOSS, loss_setting(63, 2, 0), STATUS_REFUSED, loss_value, "LOSS with W 63");
    expect_write(REG_LOSS, loss_setting(10, 0, 2), STATUS_REFUSED, loss_value, "LOSS with H 0");
    expect_write(REG_LOSS, loss_setting(10, 11, 2), STATUS_REFUSED, loss_value, "LOSS with H above W");
    expect_read(REG_LOSS, loss_value, "LOSS after refused writes");
    write_enable(16'h5AA5);
    write_enable(16'hFFFF);
    expect_write(REG_ID, 32'h1, STATUS_REFUSED, ID_VALUE, "ID");
    expect_write(REG_STATUS, 32'h1, STATUS_REFUSED, 0, "STATUS");
    expect_write(REG_DATA_SETS, 32'h1, STATUS_REFUSED, 0, "DATA_SETS");
    expect_write(REG_LOSSES + 8'd3, 32'h1, STATUS_REFUSED, 0, "LOSSES[3]");
    expect_write(REG_RECORDS, 32'h1, STATUS_REFUSED, 0, "RECORDS");

    // Packets for other nodes and other operations pass one cycle later
    ring_pass(OP_READ, 1, REG_LOSS, 32'd0);
    ring_pass(OP_WRITE, 1, REG_LOSS, loss_setting(5, 2, 1));
    ring_pass(OP_WRITE, 37, REG_TRACK_ENABLE, 32'h0000_0001);
    ring_pass(OP_READ, 63, REG_ID, 32'hDEAD_BEEF);
    ring_pass(OP_OTHER, 0, 8'h77, 32'h0102_0304);
    ring_pass(OP_OTHER, 12, 8'h01, 32'hFFFF_FFFF);
    ring_pass(OP_REPLY, 0, 8'h02, 32'h1234_5678);
    ring_pass(OP_REPLY, 5, 8'h03, 32'h0);
    expect_read(REG_LOSS, loss_value, "LOSS after passed writes");
    expect_read(REG_TRACK_ENABLE, 32'h0000_FFFF, "TRACK_ENABLE after passed writes");

    // A short packet for the node is dropped without a reply
    begin
      logic [7:0] bytes [$];
      ring_job    exchange;
      ring_packet(bytes, OP_WRITE, 0, REG_LOSS, loss_setting(9, 3, 3), STATUS_SENT);
      exchange = new_job(bytes[0:3], 30);
      ring_exchange(exchange);
      foreach (exchange.seen[index])
        check(exchange.seen[index] === 9'd0, $sformatf("ring output %h after a short packet", exchange.seen[index]));
      expect_read(REG_LOSS, loss_value, "LOSS after a short packet");
    end

    // Bytes that arrive during a reply are dropped, the reply goes out whole
    begin
      logic [7:0]   bytes [$];
      ring_job      exchange;
      string        problems [$];
      ring_packet(bytes, OP_READ, 0, REG_ID, 32'd0, STATUS_SENT);
      exchange = new_job(bytes, 40);
      for (int index = 0; index < 4; index++) exchange.extra.push_back(8'(17 * index));
      ring_exchange(exchange);
      ring_analysis::reply(exchange.seen, REG_ID, value, status, problems);
      report(problems);
      check(value === ID_VALUE && status === STATUS_DONE, $sformatf("reply disturbed by arriving bytes: %h %h", value, status));
    end

    // Counters against the model
    write_loss(14, 5, 6);
    plan = new_plan(3);
    for (int track = 0; track < TRACKS; track++) plan.skew[track] = source.range(0, 50);
    plan.burst(0, 0, 40, 400);
    plan.slip(3, 1, 77, 5, 1, 1);
    plan.destroy_mark(6, 1);
    plan.shift_mark(9, 2, 1);
    plan.invalidate(12, 2, 3);
    start_record(plan, run);
    wait_until(run.start + 3000);
    ring_read(REG_STATUS, value, status);
    check(status === STATUS_DONE && value[15:0] === 16'hFFFF && value[16] === 1'b1 && value[17] === 1'b0
          && value[23:18] === 0 && (value[31:24] >> ENGINE_COUNT) == 0,
          $sformatf("STATUS %h in the middle of a record", value));
    finish_record(run);
    ring_read(REG_STATUS, value, status);
    check(status === STATUS_DONE && value[31:16] === 0, $sformatf("STATUS %h after the record", value));
    check_counters();

    // CLEAR with bit 0 low does nothing, with it high zeroes every counter
    expect_write(REG_CLEAR, 0, STATUS_DONE, 0, "CLEAR");
    check_counters();
    expect_write(REG_CLEAR, 1, STATUS_DONE, 0, "CLEAR");
    clear_counts();
    check_counters();
    expect_read(REG_LOSS, loss_value, "LOSS after CLEAR");
  endtask

  task automatic test_missed_marks();
    record_plan plan;
    record_run  run;
    longint     latency;

    // The declaration and loss point of track 11 below are worked out for W 16, H 6 and G 4
    write_loss(16, 6, 4);
    plan = new_plan(3);
    for (int track = 0; track < TRACKS; track++) plan.skew[track] = source.range(0, 30);
    plan.destroy_mark(3, 1);
    plan.destroy_mark(9, 1);
    plan.destroy_mark(9, 2);
    plan.skew[12] = 300;
    plan.slip(5, 2, 120, 9, 0);
    plan.skew[10] = 60;
    plan.destroy_mark(10, 3);
    plan.shift_mark(11, 3, 1);

    // Misses on an odd interval, twice in a row, and after a loss spanning two flag words
    plan.destroy_mark(0, 2);
    plan.destroy_mark(4, 1);
    plan.destroy_mark(4, 2);
    for (int codeword = 65; codeword <= 70; codeword++) plan.invalidate(11, 1, codeword);
    plan.destroy_mark(11, 2);
    start_record(plan, run);

    // Disabling a track during a record waits for the next record
    wait_until(run.start + 1000);
    write_enable(16'hFFBF);
    finish_record(run);
    latency = run.sets[0].first_cycle - mark_cycle(run, 0);
    $display("FIGURE missed_mark_latency %0d", latency);
    check(latency > 0 && latency <= 100, $sformatf("data set 0 with a missed mark leaves %0d cycles after the latest mark", latency));
    check(!run.model.tracks[12].present && run.model.tracks[9].left && run.model.tracks[10].intervals[2].closing
          && run.model.tracks[5].intervals[2].job && run.model.tracks[6].present
          && run.model.tracks[0].intervals[1].missed && run.model.tracks[4].left
          && run.model.tracks[11].intervals[1].declaration == 70 && run.model.tracks[11].intervals[1].loss_point == 51
          && run.model.tracks[11].intervals[1].missed,
          "missed mark record not built as intended");

    plan = new_plan(2);
    plan.burst(2, 1, 30, 300);
    play_record(plan, run);
    check(!run.model.tracks[6].present, "disabled track present in the model");
    write_enable(16'hFFFF);
    check_counters();
  endtask

  task automatic test_random();
    for (int record = 0; record < 3; record++) begin
      record_plan plan;
      record_run  run;
      int         window;
      int         threshold;
      int         guard;
      int         disabled;
      window    = source.range(4, 32);
      threshold = source.range(1, window);
      guard     = source.range(0, 15);
      disabled  = source.range(-24, TRACKS - 1);
      write_loss(window, threshold, guard);
      write_enable(disabled < 0 ? 16'hFFFF : 16'hFFFF & ~(16'h1 << disabled));
      ready_mode = source.chance(50) ? READY_RANDOM : READY_HIGH;
      plan = new_plan(source.range(2, 3));
      // Gaps of one track alone add to its skew
      for (int track = 0; track < TRACKS; track++) plan.skew[track] = source.range(0, MAX_SKEW - 3);
      plan.common_gaps = source.range(0, 30);
      for (int track = 0; track < TRACKS; track++) plan.track_gaps[track] = source.range(0, 3);
      random_defects(plan, source.range(0, 8), plan.intervals - 1);
      // Random bursts can make a mark; draw again until the specification decides the record
      for (int attempt = 0; attempt < 10 && !plan_decided(plan); attempt++) plan.seed++;
      start_record(plan, run);
      if (source.chance(50)) begin
        logic [31:0] value;
        logic [7:0]  status;
        wait_until(run.start + source.range(100, 3000));
        ring_read(REG_LOSS, value, status);
        check(status === STATUS_DONE && value === loss_value, $sformatf("LOSS read during a record: %h", value));
      end
      finish_record(run);
    end
    ready_mode = READY_HIGH;
    check_counters();
  endtask

  // ==========================================================================
  // End of run and watchdog
  // ==========================================================================

  task automatic finish_run();
    if (expected.size() != 0) fail($sformatf("%0d data sets never arrived", expected.size()));
    $display("%0d data sets, %0d C1 words and %0d register operations checked in %0d cycles",
             sets_received, words_received, register_finished, core_cycle);
    if (lanes_displaced + lanes_elsewhere != 0)
      $display("lanes differing from the model: %0d decided by displaced jobs, %0d elsewhere",
               lanes_displaced, lanes_elsewhere);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
      $error("%0d checks failed", failures);
    end
    $finish;
  endtask

  initial begin
    #1;
    wait (cycle_limit > 0);
    forever begin
      @(posedge clk_core);
      if (core_cycle > cycle_limit) begin
        fail($sformatf("watchdog after %0d cycles in test %s", core_cycle, test_name));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    longint first_edge;
    longint name_hash;
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    name_hash = 0;
    for (int index = 0; index < test_name.len(); index++) name_hash = name_hash * 131 + test_name[index];
    source  = new(longint'(seed) * 1000003 + name_hash);
    traffic = new(longint'(seed) + 17);
    for (int track = 0; track < TRACKS; track++) erased_seen[track] = 0;
    clear_counts();
    cycle_limit = 80000;

    if (self_test() != 0) fail("reference model self-test");

    repeat (3) @(posedge clk_core);
    ring_reset_release();
    core_reset_release(first_edge);
    repeat (20) @(posedge clk_core);

    case (test_name)
      "workload":     test_workload();
      "full_drop":    test_full_drop();
      "max_skew":     test_max_skew();
      "c1_stall":     test_c1_stall();
      "slips":        test_slips();
      "edges":        test_edges();
      "buffer_pair":  test_buffer_pair();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "registers":    test_registers();
      "missed_marks": test_missed_marks();
      "random":       test_random();
      default:        fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
