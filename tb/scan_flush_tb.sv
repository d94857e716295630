// ============================================================================
// scan_flush_tb.sv
// Gate-level flush of every scan chain
// ============================================================================

module scan_flush_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int CHAINS       = 16;
  localparam int RING_CHAIN   = 15;

  // Cycles run beyond twice the reported length, so that a chain somewhat
  // longer than its report still shows where the pattern comes out.
  localparam int MARGIN       = 64;

  // Fewest matching bits that count as the pattern found
  localparam int MATCH_MIN    = 32;

  localparam int LENGTH_LIMIT = 100000;

  // --------------------------------------------------------------------------
  // Clocks, resets and the device
  // --------------------------------------------------------------------------

  int unsigned core_half = 20000;
  int unsigned ring_half = 20000;
  bit          clocks_on;

  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n;
  logic         rst_ring_n;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         c1_first;
  logic         c1_valid;
  logic [63:0]  c1_data;
  logic [3:0]   c1_erase;
  logic         pass_out_valid;
  logic [127:0] pass_out_data;
  logic [3:0]   pass_out_tag;
  logic         ring_out_frame;
  logic [7:0]   ring_out_data;

  // Half periods are kept in picoseconds
  initial begin
    wait (clocks_on);
    forever begin
      #(core_half * 1ps) clk_core = 1'b1;
      #(core_half * 1ps) clk_core = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    forever begin
      #(ring_half * 1ps) clk_ring = 1'b1;
      #(ring_half * 1ps) clk_ring = 1'b0;
    end
  end

  abalone_tra u_dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .det_data       (32'd0),
    .det_valid      (16'd0),
    .c1_ready       (1'b0),
    .c1_first       (c1_first),
    .c1_valid       (c1_valid),
    .c1_data        (c1_data),
    .c1_erase       (c1_erase),
    .pass_in_valid  (1'b0),
    .pass_in_data   (128'd0),
    .pass_in_tag    (4'd0),
    .pass_out_valid (pass_out_valid),
    .pass_out_data  (pass_out_data),
    .pass_out_tag   (pass_out_tag),
    .ring_in_frame  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_frame (ring_out_frame),
    .ring_out_data  (ring_out_data)
  );

  // --------------------------------------------------------------------------
  // Chain report
  // --------------------------------------------------------------------------

  string chains_file;
  int    expected_length [CHAINS];
  string chain_clock     [CHAINS];
  bit    listed          [CHAINS];
  int    input_errors;

  function automatic string expected_clock(int chain);
    return chain == RING_CHAIN ? "clk_ring" : "clk_core";
  endfunction

  function automatic bit blank(string text);
    foreach (text[index]) begin
      if (!(text[index] inside {" ", "\t", "\n", "\r"})) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void input_error(string message);
    $display("INPUT ERROR %s", message);
    input_errors++;
  endfunction

  task automatic read_chains();
    int    file;
    int    line_number;
    string line;
    string header;
    int    chain;
    string clock;
    int    flops;
    real   wire_length;

    if (!$value$plusargs("chains=%s", chains_file)) begin
      input_error("no +chains=FILE given");
      return;
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      input_error($sformatf("cannot open %s", chains_file));
      return;
    end

    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      if (blank(line)) begin
        continue;
      end
      if (line_number == 1) begin
        if ($sscanf(line, "%s", header) != 1 || header != "chain") begin
          input_error($sformatf("%s:1 is not the report header", chains_file));
        end
        continue;
      end
      if ($sscanf(line, "%d %s %d %f", chain, clock, flops, wire_length) != 4) begin
        input_error($sformatf("%s:%0d does not parse: %s", chains_file, line_number, line));
        continue;
      end
      if (chain < 0 || chain >= CHAINS) begin
        input_error($sformatf("%s:%0d names chain %0d", chains_file, line_number, chain));
        continue;
      end
      if (listed[chain]) begin
        input_error($sformatf("%s:%0d lists chain %0d again", chains_file, line_number, chain));
        continue;
      end
      if (clock != expected_clock(chain)) begin
        input_error($sformatf("%s:%0d gives chain %0d clock %s", chains_file, line_number, chain, clock));
      end
      if (flops < 1 || flops > LENGTH_LIMIT) begin
        input_error($sformatf("%s:%0d gives chain %0d length %0d", chains_file, line_number, chain, flops));
        continue;
      end
      listed[chain]          = 1'b1;
      chain_clock[chain]     = clock;
      expected_length[chain] = flops;
    end
    $fclose(file);

    if (line_number == 0) begin
      input_error($sformatf("%s is empty", chains_file));
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        input_error($sformatf("%s lists no chain %0d", chains_file, chain));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  int unsigned seed = 1;
  int          cycles [CHAINS];
  bit          sent   [CHAINS][$];
  logic        seen   [CHAINS][$];

  // Xorshift stream, one seed a chain
  function automatic void make_pattern(int chain);
    int unsigned state = 32'h9E37_79B9 * (chain + 1) ^ seed;
    int          rises;
    int          falls;

    if (state == 0) begin
      state = 32'h1;
    end
    sent[chain].delete();
    for (int cycle = 0; cycle < cycles[chain]; cycle++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      sent[chain].push_back(state[31]);
      if (cycle > 0) begin
        rises += sent[chain][cycle - 1] == 1'b0 && sent[chain][cycle] == 1'b1;
        falls += sent[chain][cycle - 1] == 1'b1 && sent[chain][cycle] == 1'b0;
      end
    end
    if (rises == 0 || falls == 0) begin
      input_error($sformatf("pattern of chain %0d lacks a rising or falling step", chain));
    end
  endfunction

  // Drives and samples mid-period, away from the capturing edge
  task automatic flush(int chain);
    for (int cycle = 0; cycle < cycles[chain]; cycle++) begin
      if (chain == RING_CHAIN) begin
        @(negedge clk_ring);
      end else begin
        @(negedge clk_core);
      end
      seen[chain].push_back(scan_out[chain]);
      scan_in[chain] = sent[chain][cycle];
    end
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Smallest delay at which the output repeats the pattern to the end of the
  // run, or -1 where none does
  function automatic int found_length(int chain);
    for (int delay = 0; delay <= cycles[chain] - MATCH_MIN; delay++) begin
      bit match = 1'b1;
      for (int cycle = delay; cycle < cycles[chain]; cycle++) begin
        if (seen[chain][cycle] !== sent[chain][cycle - delay]) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  int failures;

  task automatic check_chain(int chain);
    int length   = expected_length[chain];
    int found    = found_length(chain);
    int checked  = 0;
    int wrong    = 0;
    int unknown  = 0;
    bit good;

    for (int cycle = length; cycle < cycles[chain]; cycle++) begin
      checked++;
      if ($isunknown(seen[chain][cycle])) begin
        unknown++;
      end else if (seen[chain][cycle] !== sent[chain][cycle - length]) begin
        wrong++;
      end
    end

    good = found == length && wrong == 0 && unknown == 0;
    $display("chain %2d  %s  length %5d  found %5d  bits %5d  wrong %5d  unknown %5d  %s",
             chain, chain_clock[chain], length, found, checked, wrong, unknown,
             good ? "ok" : "FAIL");
    if (!good) begin
      failures++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  task automatic finish_bench();
    if (input_errors == 0 && failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d input errors, %0d chains failed", input_errors, failures);
    end
    $finish;
  endtask

  initial begin
    int unsigned period_ns;
    longint      longest;

    // Test mode also holds every clock gate open, so the gated flops shift
    // with the rest of their chain.
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    scan_in    = '0;

    if ($value$plusargs("core_period_ns=%d", period_ns)) begin
      core_half = period_ns * 500;
    end
    if ($value$plusargs("ring_period_ns=%d", period_ns)) begin
      ring_half = period_ns * 500;
    end
    if (core_half < 1000 || ring_half < 1000 || core_half > 1000000 || ring_half > 1000000) begin
      input_error("clock periods must lie between 2 ns and 2 us");
    end
    void'($value$plusargs("seed=%d", seed));

    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (listed[chain]) begin
        cycles[chain] = 2 * (expected_length[chain] + MARGIN);
        make_pattern(chain);
      end
    end
    if (input_errors != 0) begin
      finish_bench();
    end

    // Test mode takes the reset straight from the pins, so it is released
    // while both clocks are stopped to avoid a recovery race.
    #100ns;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    #100ns;
    clocks_on = 1'b1;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = cycles[chain] > longest ? cycles[chain] : longest;
    end

    fork
      begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          fork
            automatic int index = chain;
            flush(index);
          join_none
        end
        wait fork;
      end
      begin
        #((longest + 16) * 2 * (core_half > ring_half ? core_half : ring_half) * 1ps);
        $display("WATCHDOG the flush did not end in time");
        failures++;
      end
    join_any
    disable fork;

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    finish_bench();
  end

endmodule
