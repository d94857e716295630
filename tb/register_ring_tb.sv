// ============================================================================
// register_ring_tb.sv
// Unit testbench of the register ring
// ============================================================================

module register_ring_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import tra_pkg::*;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  // The ring period is 6 ps off 40 ns, so the two clocks drift through
  // every phase during the run.
  localparam longint CORE_HALF     = 4000;
  localparam longint RING_HALF     = 20003;
  localparam longint RING_PERIOD   = 2 * RING_HALF;

  localparam logic [1:0] OPERATION_OTHER = 2'b00;
  localparam logic [1:0] OPERATION_READ  = 2'b01;
  localparam logic [1:0] OPERATION_WRITE = 2'b10;
  localparam logic [1:0] OPERATION_REPLY = 2'b11;

  localparam logic [7:0] STATUS_DONE     = 8'h01;
  localparam logic [7:0] STATUS_BUSY     = 8'h02;
  localparam logic [7:0] STATUS_REFUSED  = 8'h03;

  localparam logic [31:0] LOSS_RESET     = 32'h000F_0210;
  localparam logic [15:0] TRACK_RESET    = 16'hFFFF;
  localparam logic [31:0] IDENTITY       = 32'h5452_0000 + 32'(ENGINE_COUNT);

  // Busy window after a core reset, from its end to the edge that samples
  // the last request byte: always busy below 200 ns, never above 216 ns.
  localparam longint BUSY_SURE           = 200000;
  localparam longint DONE_SURE           = 216000;

  localparam int REPLY_LIMIT             = 16;

  // --------------------------------------------------------------------------
  // Clocks, resets and the device
  // --------------------------------------------------------------------------

  logic            clk_core;
  logic            clk_ring;
  logic            rst_core_n;
  logic            rst_ring_n;
  logic            core_reset_n;
  logic            ring_reset_n;
  logic [7:0]      ring_in_data;
  logic            ring_in_frame;
  logic [7:0]      ring_out_data;
  logic            ring_out_frame;
  settings_t       settings;
  status_t         status;
  counter_events_t events;

  initial begin
    clk_core = 1'b0;
    forever #(CORE_HALF) clk_core = !clk_core;
  end

  initial begin
    clk_ring = 1'b0;
    #(1234);
    forever #(RING_HALF) clk_ring = !clk_ring;
  end

  reset_sync u_core_reset (
    .clock       (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (1'b0),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clock       (clk_ring),
    .reset_in_n  (rst_ring_n),
    .test_mode   (1'b0),
    .reset_out_n (ring_reset_n)
  );

  register_ring dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .core_reset_n   (core_reset_n),
    .ring_reset_n   (ring_reset_n),
    .scan_enable    (1'b0),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .settings       (settings),
    .status         (status),
    .events         (events)
  );

  // --------------------------------------------------------------------------
  // Result bookkeeping
  // --------------------------------------------------------------------------

  int errors;
  int checks;
  int model_checks;
  int busy_seen;
  int done_seen;
  int latency_worst;
  longint busy_farthest;
  longint done_nearest;
  longint reply_time;

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 40) begin
        $display("ERROR at %0t ps: %s", $time, message);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Ring cycle count and output monitor
  // --------------------------------------------------------------------------

  typedef struct {
    logic [7:0] bytes [16];
    int         length;
    int         start_cycle;
    longint     start_time;
  } packet_t;

  int      ring_cycle;
  packet_t received [$];
  packet_t current;
  bit      in_packet;

  always @(posedge clk_ring) begin
    ring_cycle++;
  end

  // Output sampled mid-cycle; a byte driven in cycle k leaves in cycle k + 1.
  // The clock's first step from unknown at time zero is skipped.
  always @(negedge clk_ring) begin
    if ($time != 0) begin
      if (ring_out_frame) begin
        if (!in_packet) begin
          current.length      = 0;
          current.start_cycle = ring_cycle;
          current.start_time  = $time - RING_HALF;
          in_packet           = 1'b1;
        end
        if (current.length < 16) begin
          current.bytes[current.length] = ring_out_data;
        end
        current.length++;
      end else begin
        check(ring_out_data == 8'd0, "idle output carries data");
        if (in_packet) begin
          received.push_back(current);
          in_packet = 1'b0;
        end
      end
      if (!ring_reset_n) begin
        check(!ring_out_frame, "ring output not idle in ring reset");
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core reset and core ready times
  // --------------------------------------------------------------------------

  longint core_release_time;
  longint core_assert_time;

  always @(posedge core_reset_n) begin
    core_release_time = $time;
  end

  always @(negedge core_reset_n) begin
    core_assert_time = $time;
  end

  // --------------------------------------------------------------------------
  // Register model
  // --------------------------------------------------------------------------

  logic [31:0] model_loss;
  logic [15:0] model_track;
  logic [15:0] status_present;
  logic        status_active;
  logic        status_closing;
  logic [7:0]  status_busy;

  assign status.present        = status_present;
  assign status.record_active  = status_active;
  assign status.record_closing = status_closing;
  assign status.engine_busy    = status_busy;

  int unsigned model_count [256];
  int unsigned model_lagged [256];
  int          core_up_edges;
  int          clear_pulses;
  int          event_mode;

  function automatic bit is_counter(input logic [7:0] address);
    return ((address >= 8'h10) && (address <= 8'h3F)) || ((address >= 8'h40) && (address <= 8'h44));
  endfunction

  function automatic bit is_mapped(input logic [7:0] address);
    return (address <= 8'h04) || is_counter(address);
  endfunction

  function automatic logic [31:0] status_word();
    logic [7:0] mask;
    mask = 8'((1 << ENGINE_COUNT) - 1);
    return {status_busy & mask, 6'd0, status_closing, status_active, status_present};
  endfunction

  function automatic logic [31:0] expected_value(input logic [7:0] address);
    if (address == 8'h00) begin
      return IDENTITY;
    end else if (address == 8'h01) begin
      return model_loss;
    end else if (address == 8'h02) begin
      return {16'd0, model_track};
    end else if (address == 8'h03) begin
      return status_word();
    end else if (is_counter(address)) begin
      return model_count[address];
    end
    return 32'd0;
  endfunction

  function automatic bit write_legal(input logic [7:0] address, input logic [31:0] data);
    int window;
    int threshold;
    window    = int'(data[5:0]);
    threshold = int'(data[13:8]);
    if (address == 8'h01) begin
      return ((data & ~32'h000F_3F3F) == 32'd0) && (window >= 4) && (window <= 32)
          && (threshold >= 1) && (threshold <= window);
    end else if (address == 8'h02) begin
      return data[31:16] == 16'd0;
    end else if (address == 8'h04) begin
      return data[31:1] == 31'd0;
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] random_legal_loss();
    int window;
    int threshold;
    int guard;
    window    = int'($urandom_range(4, 32));
    threshold = int'($urandom_range(1, window));
    guard     = int'($urandom_range(0, 15));
    return {12'd0, 4'(guard), 2'd0, 6'(threshold), 2'd0, 6'(window)};
  endfunction

  function automatic bit settings_match();
    return (settings.window == model_loss[5:0]) && (settings.threshold == model_loss[13:8])
        && (settings.guard == model_loss[19:16]) && (settings.track_enable == model_track);
  endfunction

  // --------------------------------------------------------------------------
  // Events and the counter model
  // --------------------------------------------------------------------------

  // Event modes: 0 quiet, 1 sparse, 2 dense, 3 every count at its maximum,
  // 4 driven by the test itself, 5 erasures as the aligner sends them
  int aligner_word;

  always @(negedge clk_core) begin
    case (event_mode)
      1: begin
        events.loss                = 16'($urandom) & 16'($urandom) & 16'($urandom);
        events.erased              = 16'($urandom) & 16'($urandom);
        events.missed              = 16'($urandom) & 16'($urandom) & 16'($urandom);
        events.data_set            = ($urandom_range(0, 7) == 0);
        events.overrun_count       = ($urandom_range(0, 3) == 0) ? 5'($urandom) : 5'd0;
        events.job_posted_count    = ($urandom_range(0, 3) == 0) ? 5'($urandom) : 5'd0;
        events.job_abandoned_count = ($urandom_range(0, 3) == 0) ? 4'($urandom) : 4'd0;
        events.record_started      = ($urandom_range(0, 15) == 0);
      end
      2: begin
        events = counter_events_t'({$urandom, $urandom});
      end
      3: begin
        events = '1;
      end
      4: begin
      end
      5: begin
        events = '0;
        events.erased = aligner_erasures();
      end
      default: begin
        events = '0;
      end
    endcase
  end

  // The device adds the events one cycle after they arrive, so its counters
  // are compared with the model as it stood one edge earlier.
  always @(posedge clk_core) begin
    if (core_reset_n && (core_up_edges >= 3)) begin
      for (int track = 0; track < TRACK_COUNT; track++) begin
        model_compare(dut.u_counter_bank.losses[track], 8'h10 + 8'(track));
        model_compare(dut.u_counter_bank.erased[track], 8'h20 + 8'(track));
        model_compare(dut.u_counter_bank.missed[track], 8'h30 + 8'(track));
      end
      for (int index = 0; index < 5; index++) begin
        model_compare(dut.u_counter_bank.misc[index], 8'h40 + 8'(index));
      end
    end
    model_lagged = model_count;

    if (!core_reset_n) begin
      for (int address = 0; address < 256; address++) begin
        model_count[address] = 0;
      end
      core_up_edges = 0;
    end else begin
      core_up_edges++;
      if (dut.counter_clear) begin
        clear_pulses++;
        for (int address = 0; address < 256; address++) begin
          model_count[address] = 0;
        end
      end else begin
        for (int track = 0; track < TRACK_COUNT; track++) begin
          model_count['h10 + track] = saturate(model_count['h10 + track] + 32'(events.loss[track]));
          model_count['h20 + track] = saturate(model_count['h20 + track] + 32'(events.erased[track]));
          model_count['h30 + track] = saturate(model_count['h30 + track] + 32'(events.missed[track]));
        end
        model_count[8'h40] = saturate(model_count[8'h40] + 32'(events.data_set));
        model_count[8'h41] = saturate(model_count[8'h41] + 32'(events.overrun_count));
        model_count[8'h42] = saturate(model_count[8'h42] + 32'(events.job_posted_count));
        model_count[8'h43] = saturate(model_count[8'h43] + 32'(events.job_abandoned_count));
        model_count[8'h44] = saturate(model_count[8'h44] + 32'(events.record_started));
      end
    end
  end

  // The aligner passes at most one word per core cycle, and its four lanes
  // carry the consecutive tracks (4g + 4w + q + lane) mod 16 of word g of
  // quarter q of row w, so every track sees at most one erasure in four
  // cycles. Most words here carry four erased lanes.
  function automatic logic [15:0] aligner_erasures();
    logic [3:0]  base;
    logic [3:0]  lanes;
    logic [31:0] window;
    if ($urandom_range(0, 15) == 0) begin
      return 16'd0;
    end
    base   = {2'(aligner_word / 16) + 2'(aligner_word % 4), 2'((aligner_word / 4) % 4)};
    lanes  = ($urandom_range(0, 3) == 0) ? 4'($urandom) : 4'hF;
    window = {16'd0, 12'd0, lanes} << base;
    aligner_word = (aligner_word + 1) % (60 * 16);
    return window[15:0] | window[31:16];
  endfunction

  function automatic int unsigned saturate(input int unsigned value);
    return (value > 32'hFFFF) ? 32'hFFFF : value;
  endfunction

  function automatic void model_compare(input logic [15:0] counter, input logic [7:0] address);
    model_checks++;
    if (counter != 16'(model_lagged[address])) begin
      errors++;
      if (errors <= 40) begin
        $display("ERROR at %0t ps: counter %02h is %04h, model %04h", $time, address, counter,
                 model_lagged[address]);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Ring master
  // --------------------------------------------------------------------------

  typedef logic [7:0] byte_array_t [16];

  int     sent_first_cycle;
  int     sent_last_cycle;
  longint sent_last_edge;

  // Bytes are driven mid-cycle and sampled at the next rising edge
  task automatic send_bytes(input byte_array_t bytes, input int length);
    for (int index = 0; index < length; index++) begin
      @(negedge clk_ring);
      ring_in_frame = 1'b1;
      ring_in_data  = bytes[index];
      if (index == 0) begin
        sent_first_cycle = ring_cycle;
      end
      sent_last_cycle = ring_cycle;
    end
    @(posedge clk_ring);
    sent_last_edge = $time;
    @(negedge clk_ring);
    ring_in_frame = 1'b0;
    ring_in_data  = 8'd0;
  endtask

  function automatic byte_array_t request_bytes(input logic [1:0] operation, input logic [7:0] address,
                                                input logic [31:0] data);
    byte_array_t bytes;
    for (int index = 0; index < 16; index++) begin
      bytes[index] = 8'($urandom);
    end
    bytes[0] = {operation, 6'd0};
    bytes[1] = address;
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    bytes[4] = data[23:16];
    bytes[5] = data[31:24];
    bytes[6] = 8'h00;
    return bytes;
  endfunction

  // Delays of a run-time length, in steps of known size
  task automatic wait_ps(input longint amount);
    repeat (int'(amount / 1000)) #1000;
    repeat (int'(amount % 1000)) #1;
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge clk_ring);
  endtask

  // Waits for one reply and checks its form and latency
  task automatic take_reply(input logic [7:0] address, output logic [31:0] value, output logic [7:0] status_byte,
                            output bit replied);
    int waited;
    int latency;
    waited = 0;
    while ((received.size() == 0) && (waited < 48)) begin
      @(negedge clk_ring);
      waited++;
    end
    ring_cycles(12);
    replied     = (received.size() != 0);
    value       = 32'd0;
    status_byte = 8'd0;
    reply_time  = 64'h7FFF_FFFF_FFFF_FFFF;
    check(received.size() == 1, $sformatf("expected one reply to address %02h, got %0d packets", address, received.size()));
    if (received.size() != 0) begin
      latency = received[0].start_cycle - sent_last_cycle;
      if (latency > latency_worst) begin
        latency_worst = latency;
      end
      check(latency <= REPLY_LIMIT, $sformatf("reply %0d cycles after the last byte", latency));
      check(received[0].length == 7, $sformatf("reply of %0d bytes", received[0].length));
      check(received[0].bytes[0] == {OPERATION_REPLY, 6'd0}, "reply header");
      check(received[0].bytes[1] == address, "reply address");
      value       = {received[0].bytes[5], received[0].bytes[4], received[0].bytes[3], received[0].bytes[2]};
      status_byte = received[0].bytes[6];
      reply_time  = received[0].start_time;
    end
    received.delete();
  endtask

  task automatic ring_access(input logic [1:0] operation, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] value, output logic [7:0] status_byte);
    bit replied;
    received.delete();
    send_bytes(request_bytes(operation, address, data), 7);
    take_reply(address, value, status_byte, replied);
  endtask

  // --------------------------------------------------------------------------
  // Register checks
  // --------------------------------------------------------------------------

  task automatic check_read(input logic [7:0] address);
    logic [31:0] value;
    logic [7:0]  status_byte;
    ring_access(OPERATION_READ, address, $urandom, value, status_byte);
    check(status_byte == (is_mapped(address) ? STATUS_DONE : STATUS_REFUSED),
          $sformatf("read %02h status %02h", address, status_byte));
    check(value == expected_value(address),
          $sformatf("read %02h gave %08h, expected %08h", address, value, expected_value(address)));
  endtask

  task automatic check_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic [7:0]  status_byte;
    logic [31:0] expected;
    bit          legal;
    int          pulses_before;
    legal         = write_legal(address, data);
    pulses_before = clear_pulses;
    ring_access(OPERATION_WRITE, address, data, value, status_byte);
    if (legal) begin
      if (address == 8'h01) begin
        model_loss = data;
      end else if (address == 8'h02) begin
        model_track = data[15:0];
      end
    end
    expected = expected_value(address);
    check(status_byte == (legal ? STATUS_DONE : STATUS_REFUSED),
          $sformatf("write %02h = %08h status %02h", address, data, status_byte));
    check(value == expected, $sformatf("write %02h = %08h replied %08h, expected %08h", address, data, value, expected));
    check(settings_match(), "settings port differs after a write");
    check(clear_pulses - pulses_before == ((legal && (address == 8'h04) && data[0]) ? 1 : 0),
          "CLEAR pulse count");
  endtask

  // --------------------------------------------------------------------------
  // Forwarding checks
  // --------------------------------------------------------------------------

  task automatic check_forward(input logic [1:0] operation, input logic [5:0] hop, input int length);
    byte_array_t bytes;
    bit          access;
    for (int index = 0; index < 16; index++) begin
      bytes[index] = 8'($urandom);
    end
    bytes[0] = {operation, hop};
    access   = (operation == OPERATION_READ) || (operation == OPERATION_WRITE);
    received.delete();
    send_bytes(bytes, length);
    ring_cycles(12);
    check(received.size() == 1, $sformatf("forward op %0d hop %0d length %0d gave %0d packets",
                                          operation, hop, length, received.size()));
    if (received.size() == 1) begin
      check(received[0].start_cycle == sent_first_cycle + 1, "forward latency is not one cycle");
      check(received[0].length == length, "forwarded length");
      check(received[0].bytes[0] == (access ? {operation, hop - 6'd1} : bytes[0]), "forwarded header");
      for (int index = 1; index < length; index++) begin
        check(received[0].bytes[index] == bytes[index], "forwarded byte");
      end
    end
    received.delete();
  endtask

  // --------------------------------------------------------------------------
  // Settling and read back
  // --------------------------------------------------------------------------

  task automatic quiet_and_settle();
    event_mode = 0;
    ring_cycles(8);
  endtask

  // Reads LOSS back, which must hold one of two values, and follows it
  task automatic resync_loss(input logic [31:0] first, input logic [31:0] second);
    logic [31:0] value;
    logic [7:0]  status_byte;
    ring_access(OPERATION_READ, 8'h01, 32'd0, value, status_byte);
    check(status_byte == STATUS_DONE, "read back after a reset not done");
    check((value == first) || (value == second),
          $sformatf("LOSS %08h after a reset, expected %08h or %08h", value, first, second));
    model_loss = value;
    check(settings_match(), "settings port differs from the read back");
    check_read(8'h02);
  endtask

  // --------------------------------------------------------------------------
  // Register tests
  // --------------------------------------------------------------------------

  task automatic test_reset_values();
    for (int address = 0; address < 256; address++) begin
      check_read(8'(address));
    end
    check(settings_match(), "settings port after reset");
  endtask

  task automatic test_writes();
    logic [31:0] data;

    // LOSS, legal and out of range
    repeat (24) begin
      check_write(8'h01, random_legal_loss());
      check_read(8'h01);
    end
    for (int window = 0; window < 64; window++) begin
      data = {12'd0, 4'd3, 2'd0, 6'd2, 2'd0, 6'(window)};
      check_write(8'h01, data);
    end
    for (int threshold = 0; threshold < 64; threshold++) begin
      data = {12'd0, 4'd9, 2'd0, 6'(threshold), 2'd0, 6'd20};
      check_write(8'h01, data);
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      check_write(8'h01, LOSS_RESET | (32'd1 << bit_index));
    end
    check_write(8'h01, 32'h000F_2020);
    check_write(8'h01, 32'h0000_0104);
    check_write(8'h01, 32'h0000_0504);
    check_read(8'h01);

    // TRACK_ENABLE
    repeat (8) begin
      check_write(8'h02, {16'd0, 16'($urandom)});
    end
    for (int bit_index = 16; bit_index < 32; bit_index++) begin
      check_write(8'h02, 32'h0000_5A5A | (32'd1 << bit_index));
    end
    check_write(8'h02, {16'd0, TRACK_RESET});

    // Read-only, write-only and unmapped
    check_write(8'h00, 32'd0);
    check_write(8'h00, IDENTITY);
    check_write(8'h03, 32'hFFFF_FFFF);
    check_write(8'h10, 32'd0);
    check_write(8'h2F, 32'h0000_1234);
    check_write(8'h44, 32'd0);
    for (int address = 5; address < 16; address++) begin
      check_write(8'(address), 32'd0);
    end
    for (int address = 'h45; address < 256; address += 7) begin
      check_write(8'(address), $urandom);
    end
    check_write(8'h04, 32'd0);
    check_write(8'h04, 32'd2);
    check_write(8'h04, 32'h8000_0001);
    check_read(8'h04);
  endtask

  task automatic test_status();
    repeat (12) begin
      status_present = 16'($urandom);
      status_active  = 1'($urandom);
      status_closing = 1'($urandom);
      status_busy    = 8'($urandom);
      ring_cycles(2);
      check_read(8'h03);
    end
    status_busy = 8'hFF;
    ring_cycles(2);
    check_read(8'h03);
  endtask

  task automatic read_counters();
    for (int index = 0; index < 53; index++) begin
      check_read((index < 48) ? 8'('h10 + index) : 8'('h40 + index - 48));
    end
  endtask

  task automatic test_counters();
    // Counting, then every counter read
    event_mode = 1;
    ring_cycles(200);
    quiet_and_settle();
    read_counters();
    check((model_count[8'h10] != 0) && (model_count[8'h41] != 0), "sparse events counted nothing");

    // CLEAR while events arrive in every cycle
    event_mode = 2;
    ring_cycles(50);
    check_write(8'h04, 32'd1);
    ring_cycles(20);
    quiet_and_settle();
    read_counters();

    // An event in the cycle of the clear and one in the cycle after
    event_mode = 4;
    events     = '0;
    fork
      begin
        check_write(8'h04, 32'd1);
      end
      begin
        @(posedge dut.counter_clear);
        @(negedge clk_core);
        events.loss[0]       = 1'b1;
        events.erased[5]     = 1'b1;
        events.overrun_count = 5'd7;
        @(negedge clk_core);
        events               = '0;
        events.missed[9]     = 1'b1;
        events.data_set      = 1'b1;
        @(negedge clk_core);
        events               = '0;
      end
    join
    event_mode = 0;
    ring_cycles(4);
    read_counters();
    check(model_count[8'h10] == 0, "LOSSES[0] event in the CLEAR cycle was counted");
    check(model_count[8'h25] == 0, "ERASED[5] event in the CLEAR cycle was counted");
    check(model_count[8'h41] == 0, "OVERRUNS in the CLEAR cycle were counted");
    check(model_count[8'h39] == 1, "MISSED[9] event after the CLEAR cycle was lost");
    check(model_count[8'h40] == 1, "DATA_SETS event after the CLEAR cycle was lost");

    // Saturation
    event_mode = 3;
    repeat (66000) @(posedge clk_core);
    quiet_and_settle();
    read_counters();
    for (int index = 0; index < 53; index++) begin
      check(model_count[(index < 48) ? ('h10 + index) : ('h40 + index - 48)] == 32'hFFFF, "counter not saturated");
    end
    check_write(8'h04, 32'd1);
    read_counters();
  endtask

  // Every ERASED counter past 8,192 with erasures at the aligner's rate
  task automatic test_erased_counts();
    check_write(8'h04, 32'd1);
    aligner_word = 0;
    event_mode   = 5;
    repeat (46000) @(posedge clk_core);
    quiet_and_settle();
    for (int track = 0; track < TRACK_COUNT; track++) begin
      check(model_count['h20 + track] > 8192, $sformatf("ERASED[%0d] counted only %0d", track, model_count['h20 + track]));
      check(model_count['h20 + track] < 16384, $sformatf("ERASED[%0d] counted %0d", track, model_count['h20 + track]));
      check_read(8'('h20 + track));
    end
  endtask

  // --------------------------------------------------------------------------
  // Packet tests
  // --------------------------------------------------------------------------

  task automatic test_forwarding();
    // Reads and writes for other nodes
    for (int hop = 1; hop < 64; hop++) begin
      check_forward(OPERATION_READ, 6'(hop), 7);
      check_forward(OPERATION_WRITE, 6'(hop), 7);
    end

    // Replies and other operations pass unchanged, whatever their hop count
    for (int hop = 0; hop < 64; hop += 9) begin
      check_forward(OPERATION_REPLY, 6'(hop), 7);
      check_forward(OPERATION_OTHER, 6'(hop), 7);
    end

    // Any length passes as it came
    for (int length = 1; length <= 12; length++) begin
      check_forward(OPERATION_OTHER, 6'd5, length);
      check_forward(OPERATION_READ, 6'd2, length);
    end
  endtask

  task automatic test_malformed();
    logic [31:0] written;
    logic [31:0] value;
    logic [7:0]  status_byte;
    logic [31:0] previous;
    bit          replied;

    // Short packets to the node are dropped without a reply or effect
    previous = model_loss;
    for (int length = 1; length <= 6; length++) begin
      received.delete();
      send_bytes(request_bytes(OPERATION_WRITE, 8'h01, random_legal_loss()), length);
      ring_cycles(30);
      check(received.size() == 0, $sformatf("short packet of %0d bytes answered", length));
    end
    check_read(8'h01);
    check(model_loss == previous, "model moved");

    // A longer one is taken at its seventh byte, and the rest is dropped
    received.delete();
    written = random_legal_loss();
    send_bytes(request_bytes(OPERATION_WRITE, 8'h01, written), 10);
    take_reply(8'h01, value, status_byte, replied);
    check(replied && (status_byte == STATUS_DONE) && (value == written), "long packet");
    model_loss = written;
    check_read(8'h01);
  endtask

  task automatic test_during_access();
    byte_array_t other;
    logic [31:0] written;
    int          forwarded;
    int          forwarded_total;
    int          replies;

    // A packet for another node during an access is forwarded, and a
    // second packet for this node is dropped. From a gap of three cycles
    // the packet may meet the reply, and is then dropped.
    forwarded_total = 0;
    for (int gap = 1; gap <= 6; gap++) begin
      for (int index = 0; index < 16; index++) begin
        other[index] = 8'($urandom);
      end
      other[0] = {OPERATION_READ, 6'd3};
      written  = random_legal_loss();
      received.delete();
      send_bytes(request_bytes(OPERATION_WRITE, 8'h01, written), 7);
      ring_cycles(gap - 1);
      send_bytes(other, 3);
      ring_cycles(30);
      forwarded = 0;
      replies   = 0;
      foreach (received[index]) begin
        if ((received[index].bytes[0] == {OPERATION_READ, 6'd2}) && (received[index].length == 3)) begin
          forwarded++;
        end
        if ((received[index].bytes[0] == {OPERATION_REPLY, 6'd0}) && (received[index].length == 7)) begin
          replies++;
          check(received[index].bytes[6] == STATUS_DONE, "reply beside a passing packet not done");
        end
      end
      check((replies == 1) && (received.size() == forwarded + 1) && ((forwarded == 1) || (gap >= 3)),
            $sformatf("packet %0d cycles after a request: %0d packets", gap, received.size()));
      forwarded_total += forwarded;
      model_loss = written;
      received.delete();

      send_bytes(request_bytes(OPERATION_READ, 8'h02, 32'd0), 7);
      ring_cycles(gap - 1);
      send_bytes(request_bytes(OPERATION_WRITE, 8'h01, random_legal_loss()), 7);
      ring_cycles(40);
      check(received.size() == 1, "second request during an access was answered");
      received.delete();
      check_read(8'h01);
    end
    check(forwarded_total >= 2, "no packet forwarded during an access");

    // A packet arriving during the reply, or in the cycle after it, is
    // dropped. Offset 5 starts it in the last reply cycle.
    for (int offset = 0; offset <= 7; offset++) begin
      for (int index = 0; index < 16; index++) begin
        other[index] = 8'($urandom);
      end
      other[0] = {OPERATION_WRITE, 6'd1};
      received.delete();
      send_bytes(request_bytes(OPERATION_READ, 8'h00, 32'd0), 7);
      while (!ring_out_frame) begin
        @(negedge clk_ring);
      end
      ring_cycles(offset);
      send_bytes(other, 7);
      ring_cycles(20);
      if (offset <= 5) begin
        check(received.size() == 1, $sformatf("packet %0d cycles into the reply not dropped", offset));
      end else begin
        check(received.size() == 2, $sformatf("packet %0d cycles after the reply not forwarded", offset));
        if (received.size() == 2) begin
          check(received[1].start_cycle > received[0].start_cycle + 7, "no idle cycle after the reply");
          check(received[1].bytes[0] == {OPERATION_WRITE, 6'd0}, "forwarded hop after a reply");
        end
      end
      if (received.size() != 0) begin
        check((received[0].length == 7) && (received[0].bytes[6] == STATUS_DONE), "reply cut by a packet");
        check({received[0].bytes[5], received[0].bytes[4], received[0].bytes[3], received[0].bytes[2]} == IDENTITY,
              "reply data cut by a packet");
      end
      received.delete();
    end
  endtask

  // --------------------------------------------------------------------------
  // Core reset tests
  // --------------------------------------------------------------------------

  // Classifies a reply by when the core reset came, and counts the outcome
  task automatic judge_core_reset(input logic [7:0] status_byte, input longint assert_time, input longint release_time);
    longint distance;
    if (assert_time >= sent_last_edge) begin
      // During the access: busy unless the reset came after the reply began
      if (assert_time < reply_time + 3 * RING_PERIOD) begin
        check(status_byte == STATUS_BUSY,
              $sformatf("core reset %0d ps after the last byte answered %02h", assert_time - sent_last_edge, status_byte));
      end
    end else begin
      distance = sent_last_edge - release_time;
      if ((status_byte == STATUS_BUSY) && (distance > busy_farthest)) begin
        busy_farthest = distance;
      end
      if ((status_byte == STATUS_DONE) && (distance < done_nearest)) begin
        done_nearest = distance;
      end
      if (distance < BUSY_SURE) begin
        check(status_byte == STATUS_BUSY, $sformatf("done %0d ps after the core reset ended", distance));
      end else if (distance > DONE_SURE) begin
        check(status_byte == STATUS_DONE, $sformatf("busy %0d ps after the core reset ended", distance));
      end
    end
    if (status_byte == STATUS_BUSY) begin
      busy_seen++;
    end else begin
      done_seen++;
    end
  endtask

  // Release swept from three ring cycles after the last request byte to
  // nine before it
  task automatic test_core_reset_window();
    logic [31:0] written;
    logic [31:0] value;
    logic [7:0]  status_byte;
    bit          replied;
    longint      distance;
    longint      release_delay;

    for (int step = 0; step < 96; step++) begin
      written    = random_legal_loss();
      rst_core_n = 1'b0;
      ring_cycles(4);
      model_loss  = LOSS_RESET;
      model_track = TRACK_RESET;
      received.delete();

      // The last byte is sampled 11.5 ring periods after the fork
      distance      = 360000 - longint'(step) * 5000 - longint'($urandom_range(0, 4999));
      release_delay = 11 * RING_PERIOD + RING_HALF - distance;
      fork
        begin
          ring_cycles(4);
          send_bytes(request_bytes(OPERATION_WRITE, 8'h01, written), 7);
        end
        begin
          wait_ps(release_delay);
          rst_core_n = 1'b1;
        end
      join
      take_reply(8'h01, value, status_byte, replied);
      check(replied, "no reply in the window sweep");
      judge_core_reset(status_byte, 0, core_release_time);
      if (status_byte == STATUS_BUSY) begin
        check(value == 32'd0, "busy reply carries data");
      end else begin
        check(value == written, "done reply data");
        model_loss = written;
      end

      // A busy access has no effect
      ring_cycles(4);
      check_read(8'h01);
      check(settings_match(), "settings after the window sweep");
    end
  endtask

  // Access begun in the first cycle after the core reset ends, and one
  // whose last byte falls in that cycle
  task automatic test_core_reset_first_cycle();
    logic [31:0] value;
    logic [7:0]  status_byte;
    logic [31:0] written;
    bit          replied;

    for (int trial = 0; trial < 10; trial++) begin
      rst_core_n = 1'b0;
      ring_cycles(3);
      model_loss  = LOSS_RESET;
      model_track = TRACK_RESET;
      wait_ps(longint'($urandom_range(0, 39999)));
      rst_core_n = 1'b1;
      @(posedge core_reset_n);
      written = random_legal_loss();
      ring_access(OPERATION_WRITE, 8'h01, written, value, status_byte);
      check(status_byte == STATUS_DONE, "access begun in the first cycle after a core reset not done");
      check(value == written, "access begun in the first cycle after a core reset replied wrong data");
      model_loss = written;
      check_read(8'h01);

      rst_core_n = 1'b0;
      model_loss  = LOSS_RESET;
      model_track = TRACK_RESET;
      received.delete();
      written = random_legal_loss();
      fork
        send_bytes(request_bytes(OPERATION_WRITE, 8'h01, written), 7);
        begin
          repeat (6) @(negedge clk_ring);
          wait_ps(longint'($urandom_range(0, 19999)));
          rst_core_n = 1'b1;
        end
      join
      take_reply(8'h01, value, status_byte, replied);
      check(core_release_time < sent_last_edge, "core reset released after the last byte");
      check(status_byte == STATUS_BUSY, "last byte in the first cycle after a core reset not busy");
      ring_cycles(6);
      check_read(8'h01);
    end
  endtask

  // Core resets of random length anywhere in an access, with events running
  task automatic test_core_reset_traffic();
    logic [31:0] written;
    logic [31:0] value;
    logic [7:0]  status_byte;
    bit          replied;
    longint      assert_delay;
    longint      hold;
    longint      assert_time;

    for (int trial = 0; trial < 80; trial++) begin
      written      = random_legal_loss();
      assert_delay = longint'($urandom_range(0, 24 * 40000));
      hold         = longint'($urandom_range(1, 12000)) * ((trial % 3 == 0) ? 1 : 20);
      event_mode   = 1;
      received.delete();
      fork
        begin
          send_bytes(request_bytes(OPERATION_WRITE, 8'h01, written), 7);
          take_reply(8'h01, value, status_byte, replied);
        end
        begin
          wait_ps(assert_delay);
          rst_core_n = 1'b0;
          wait_ps(hold);
          rst_core_n = 1'b1;
        end
      join
      assert_time = core_assert_time;
      ring_cycles(2);
      check(replied, "no reply during core resets");
      judge_core_reset(status_byte, assert_time, core_release_time);
      if (status_byte != STATUS_BUSY) begin
        check(value == written, "done reply data during core resets");
      end

      // Settings and counters are back at reset, or the write landed after it
      quiet_and_settle();
      ring_cycles(6);
      model_track = TRACK_RESET;
      resync_loss(LOSS_RESET, written);
      check_read(8'h10);
      check_read(8'h41);
    end
  endtask

  // A short core reset while the reply waits behind a passing packet
  task automatic test_core_reset_reply_wait();
    byte_array_t other;
    logic [31:0] written;

    for (int trial = 0; trial < 8; trial++) begin
      for (int index = 0; index < 16; index++) begin
        other[index] = 8'($urandom);
      end
      other[0] = {OPERATION_OTHER, 6'd7};
      written  = random_legal_loss();
      received.delete();
      send_bytes(request_bytes(OPERATION_WRITE, 8'h01, written), 7);
      fork
        begin
          // Sixteen cycles of passing traffic hold the reply back
          send_bytes(other, 16);
        end
        begin
          ring_cycles(9 + trial % 4);
          rst_core_n = 1'b0;
          wait_ps(longint'($urandom_range(1, 3000)));
          rst_core_n = 1'b1;
        end
      join
      ring_cycles(30);
      check(received.size() == 2, "passing packet and reply expected");
      if (received.size() == 2) begin
        check(received[0].length == 16, "passing packet cut");
        check(received[1].bytes[0] == {OPERATION_REPLY, 6'd0}, "reply after the passing packet");
        check(received[1].bytes[6] == STATUS_BUSY, "core reset while the reply waited not answered busy");
      end
      received.delete();
      ring_cycles(6);
      model_track = TRACK_RESET;
      resync_loss(LOSS_RESET, written);
    end
  endtask

  // --------------------------------------------------------------------------
  // Ring reset tests
  // --------------------------------------------------------------------------

  task automatic test_ring_reset();
    logic [31:0] written;
    logic [31:0] previous;
    logic [31:0] value;
    logic [7:0]  status_byte;
    longint      assert_delay;
    longint      hold;

    for (int trial = 0; trial < 80; trial++) begin
      written    = random_legal_loss();
      previous     = model_loss;
      event_mode = 1;
      received.delete();

      if (trial % 2 == 0) begin
        // Cut between its first and fourth byte: the packet is lost, and its
        // rest is dropped when the reset ends before it does
        assert_delay = longint'($urandom_range(0, 3 * 40000));
        hold         = longint'($urandom_range(1, 40000));
        fork
          send_bytes(request_bytes(OPERATION_WRITE, 8'h01, written), 7);
          begin
            @(negedge clk_ring);
            wait_ps(RING_HALF + 1000 + assert_delay);
            rst_ring_n = 1'b0;
            wait_ps(hold);
            rst_ring_n = 1'b1;
          end
        join
        ring_cycles(40);
        check(received.size() == 0, "packet cut by a ring reset was answered or passed");
        received.delete();
        quiet_and_settle();
        resync_loss(previous, previous);
      end else begin
        // Anywhere from the packet to past its reply, then an access in the
        // first cycle after the reset
        assert_delay = longint'($urandom_range(0, 22 * 40000));
        hold         = longint'($urandom_range(1, 200000));
        fork
          send_bytes(request_bytes(OPERATION_WRITE, 8'h01, written), 7);
          begin
            wait_ps(assert_delay);
            rst_ring_n = 1'b0;
            received.delete();
            wait_ps(hold);
            rst_ring_n = 1'b1;
          end
        join
        if (!ring_reset_n) begin
          @(posedge ring_reset_n);
        end
        ring_access(OPERATION_READ, 8'h01, 32'd0, value, status_byte);
        check(status_byte == STATUS_DONE, "access in the first cycle after a ring reset not done");
        check((value == written) || (value == previous), "LOSS after a ring reset is neither old nor written");
        model_loss = value;
        quiet_and_settle();
        resync_loss(previous, written);
      end
      check_read(8'h00);
      read_counters();
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  string test;

  initial begin
    rst_core_n     = 1'b0;
    rst_ring_n     = 1'b0;
    ring_in_frame  = 1'b0;
    ring_in_data   = 8'd0;
    event_mode     = 0;
    events         = '0;
    status_present = 16'h0000;
    status_active  = 1'b0;
    status_closing = 1'b0;
    status_busy    = 8'h00;
    model_loss     = LOSS_RESET;
    model_track    = TRACK_RESET;
    busy_farthest  = -1;
    done_nearest   = 64'h7FFF_FFFF_FFFF_FFFF;

    #(200000);
    rst_core_n = 1'b1;
    #(37000);
    rst_ring_n = 1'b1;
    ring_cycles(12);

    test_reset_values();
    $display("reset values       checks %0d errors %0d", checks, errors);
    test_erased_counts();
    $display("erased counts      checks %0d errors %0d", checks, errors);
    if ($value$plusargs("test=%s", test) && (test == "erased_counts")) begin
      finish_run();
    end
    test_writes();
    $display("writes             checks %0d errors %0d", checks, errors);
    test_status();
    $display("status             checks %0d errors %0d", checks, errors);
    test_forwarding();
    $display("forwarding         checks %0d errors %0d", checks, errors);
    test_malformed();
    $display("malformed packets  checks %0d errors %0d", checks, errors);
    test_during_access();
    $display("during an access   checks %0d errors %0d", checks, errors);
    test_counters();
    $display("counters           checks %0d errors %0d", checks, errors);
    test_core_reset_window();
    $display("core reset window  checks %0d errors %0d busy %0d done %0d", checks, errors, busy_seen, done_seen);
    $display("  busy at most %0d ps and done from %0d ps after the core reset ended", busy_farthest, done_nearest);
    test_core_reset_first_cycle();
    $display("core first cycle   checks %0d errors %0d", checks, errors);
    busy_seen = 0;
    done_seen = 0;
    test_core_reset_traffic();
    $display("core reset traffic checks %0d errors %0d busy %0d done %0d", checks, errors, busy_seen, done_seen);
    test_core_reset_reply_wait();
    $display("core reset in wait checks %0d errors %0d", checks, errors);
    test_ring_reset();
    $display("ring reset         checks %0d errors %0d", checks, errors);
    model_loss  = LOSS_RESET;
    model_track = TRACK_RESET;
    rst_core_n  = 1'b0;
    ring_cycles(3);
    rst_core_n  = 1'b1;
    ring_cycles(12);
    test_reset_values();

    finish_run();
  end

  task automatic finish_run();
    $display("worst reply latency %0d ring cycles, %0d counter comparisons", latency_worst, model_checks);
    if (errors != 0) begin
      $fatal(1, "register_ring_tb FAILED: %0d errors in %0d checks", errors, checks + model_checks);
    end
    $display("register_ring_tb PASSED: %0d checks", checks + model_checks);
    $finish;
  endtask

  // Watchdog
  initial begin
    #(64'd400_000_000_000);
    $fatal(1, "register_ring_tb timed out");
  end

endmodule
