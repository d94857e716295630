// ============================================================================
// recovery_path_tb.sv
// Recovery latency of both tracks of one track buffer
// ============================================================================

`timescale 1ns / 1ps

module recovery_path_tb;

  import tra_pkg::*;
  import tra_model_pkg::*;

  localparam int LATENCY_LIMIT = 11;
  localparam int PARITY        = 1;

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

  // ==========================================================================
  // Alignment buffer writes, seen half a cycle before the edge that takes them
  // ==========================================================================

  typedef struct {
    longint      cycle;
    int          buffer;
    logic [8:0]  address;
    logic [63:0] mask;
    logic [63:0] data;
  } buffer_write_t;

  buffer_write_t writes [$];

  for (genvar buffer = 0; buffer < ALIGN_COUNT; buffer++) begin : gen_probe
    always @(negedge clk_core) begin
      if (dut.gen_align_buffer[buffer].u_ram.enable === 1'b1 && dut.gen_align_buffer[buffer].u_ram.write === 1'b1) begin
        buffer_write_t entry;
        entry.cycle   = core_cycle + 1;
        entry.buffer  = buffer;
        entry.address = dut.gen_align_buffer[buffer].u_ram.address;
        entry.mask    = dut.gen_align_buffer[buffer].u_ram.mask;
        entry.data    = dut.gen_align_buffer[buffer].u_ram.write_data;
        writes.push_back(entry);
      end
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

  // Counted on the rising edge, so every falling-edge process reads the same value
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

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
      logic [63:0] data;
      logic [3:0]  erase;
      if (!model_ready) begin
        check(0, "unexpected C1 word");
      end else if (set_index >= model.data_sets) begin
        check(0, "unexpected C1 word");
      end else begin
        model.word(set_index, word_index, data, erase);
        check(c1_data === data && c1_erase === erase && c1_first === (word_index == 0),
              $sformatf("data set %0d word %0d: %h %b, expected %h %b", set_index, word_index, c1_data, c1_erase, data, erase));
        word_index++;
        if (word_index == SET_WORDS) begin
          word_index = 0;
          set_index++;
        end
      end
    end
  end

  // ==========================================================================
  // Records
  // ==========================================================================

  // Both tracks of a buffer lose sync in interval 1. The forward pass is slipped
  // so that the merge never writes the pair that the engine recovers, and far
  // enough below codeword 239 that the engine's trip erases nothing up there.
  function automatic record_plan pair_plan(random_source source, int track, int second_skew);
    record_plan plan;
    plan = new(3);
    plan.fill(source);
    for (int pair_track = track; pair_track <= track + 1; pair_track++) begin
      for (int codeword = 150; codeword <= 155; codeword++) plan.invalidate(pair_track, 1, codeword);
      plan.slip(pair_track, 1, 200, 6, 1, 1);
    end
    plan.skew[track + 1] = second_skew;
    return plan;
  endfunction

  function automatic bit pair_usable(record_model trial, int track);
    for (int pair_track = track; pair_track <= track + 1; pair_track++) begin
      interval_result result;
      result = trial.tracks[pair_track].intervals[1];
      if (!result.job || result.erased[CODEWORDS - 1]) return 0;
      if (result.forward_valid[CODEWORDS - 1] && result.forward_data[CODEWORDS - 1] == result.data[CODEWORDS - 1]) return 0;
    end
    return trial.jobs == 2 && trial.problems.size() == 0;
  endfunction

  task automatic measure_pair(random_source source, int track, int second_skew);
    record_plan plan;
    for (int attempt = 0; attempt < 50; attempt++) begin
      plan     = pair_plan(source, track, second_skew);
      driving  = 0;
      model    = new(LOSS_RESET, 16'hFFFF);
      model.run(build_stimulus(plan));
      if (pair_usable(model, track)) break;
    end
    check(pair_usable(model, track), "no usable data for the recovery record");
    model_ready = 1;

    writes.delete();
    set_index  = 0;
    word_index = 0;
    @(posedge clk_core);
    start    = core_cycle + 2;
    for (int other = 0; other < TRACKS; other++) bit_index[other] = 0;
    stimulus = build_stimulus(plan);
    driving  = 1;

    while (set_index < model.data_sets && core_cycle < start + 4 * 2048 + 3000) @(posedge clk_core);
    check(set_index == model.data_sets, $sformatf("only %0d of %0d data sets arrived", set_index, model.data_sets));
    repeat (50) @(posedge clk_core);

    for (int pair_track = track; pair_track <= track + 1; pair_track++) begin
      interval_result result;
      longint         mark_edge;
      longint         data_edge;
      longint         flag_edge;
      logic [8:0]     data_address;
      logic [8:0]     flag_address;
      longint         erase_edge;
      bit             late_erase;
      result       = model.tracks[pair_track].intervals[1];
      mark_edge    = start + stimulus.bit_cycle(pair_track, result.found + MARK_BITS - 1);
      data_address = {1'(PARITY), 4'(pair_track), 4'd14};
      flag_address = {1'(PARITY), 4'(pair_track), 4'd15};
      data_edge    = -1;
      flag_edge    = -1;
      erase_edge   = -1;
      late_erase   = 0;
      foreach (writes[index]) begin
        buffer_write_t entry;
        bit            flag_write;
        entry      = writes[index];
        flag_write = entry.buffer == (pair_track + 63) % 4 && entry.address == flag_address && entry.mask[47] == 1'b1;
        if (flag_write && entry.data[47] == 1'b1 && entry.cycle > mark_edge - 2048) begin
          if (flag_edge < 0) erase_edge = entry.cycle;
          else late_erase = 1;
        end
        if (entry.cycle < mark_edge) continue;
        if (data_edge < 0 && entry.buffer == (pair_track + 59) % 4 && entry.address == data_address
            && entry.mask[63:48] == 16'hFFFF && entry.data[63:48] == result.data[CODEWORDS - 1])
          data_edge = entry.cycle;
        if (flag_edge < 0 && flag_write && entry.data[47] == 1'b0)
          flag_edge = entry.cycle;
      end
      $display("FIGURE recovery_latency_track%0d %0d", pair_track, data_edge < 0 ? -1 : data_edge - mark_edge);
      $display("FIGURE recovery_flag_latency_track%0d %0d", pair_track, flag_edge < 0 ? -1 : flag_edge - mark_edge);
      check(data_edge >= 0, $sformatf("track %0d: recovered codeword 239 never written", pair_track));
      check(flag_edge >= 0, $sformatf("track %0d: flag of codeword 239 never cleared", pair_track));
      if (data_edge >= 0)
        check(data_edge - mark_edge <= LATENCY_LIMIT,
              $sformatf("track %0d: codeword 239 written %0d cycles after the mark", pair_track, data_edge - mark_edge));
      // The merge's flag word, with codeword 239 erased, must land before the engine clears it
      check(erase_edge >= 0 && erase_edge < flag_edge,
            $sformatf("track %0d: merge's flag word 63 not written before the engine's (%0d, %0d)", pair_track, erase_edge, flag_edge));
      check(!late_erase, $sformatf("track %0d: codeword 239 erased again after its recovery", pair_track));
    end
    driving = 0;
    repeat (3000) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    random_source source;
    int unsigned  seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    source = new(longint'(seed) + 5);
    $timeformat(-9, 1, " ns", 12);
    if (self_test() != 0) check(0, "reference model self-test");

    repeat (3) @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (20) @(posedge clk_core);

    // At zero skew every track completes words 59 and 63 at once before the mark
    measure_pair(source, 14, 0);
    measure_pair(source, 2, 3);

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
