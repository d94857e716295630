// ============================================================================
// track_writer.sv
// Packs one track's bits into track buffer words
// ============================================================================

module track_writer
  import tra_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  // Input pair, bit 1 earlier
  input  logic        bits_valid,
  input  logic [1:0]  bits,

  // Ring address of the pair's earlier bit
  output logic [12:0] bit_address,

  // Bits not yet in the track buffer
  output history_t    history,

  // Last complete word, announced by a toggle
  output logic        word_toggle,
  output logic [7:0]  word_index,
  output logic [31:0] word_data
);

  // Bit a of the ring sits at position 31 - a[4:0] of word a[12:5]
  logic [12:0] address;
  logic [31:0] partial;
  logic [31:0] last;
  logic [31:0] second_last;
  logic [31:0] partial_next;
  logic        complete;

  assign complete = bits_valid && (address[4:1] == 4'd15);

  always_comb begin
    partial_next = partial;
    for (int pair = 0; pair < 16; pair++) begin
      if (address[4:1] == 4'(pair)) begin
        partial_next[31-2*pair -: 2] = bits;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      address     <= 13'd0;
      word_toggle <= 1'b0;
    end else if (bits_valid) begin
      address <= address + 13'd2;
      if (complete) begin
        word_toggle <= !word_toggle;
      end
    end
  end

  // ==========================================================================
  // Partial word, one gate per quarter
  // ==========================================================================

  // Each quarter is gated on the address as well as on bits_valid. Outside
  // its quarter the next value equals the held one, so no load is dropped.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : gen_partial

    logic quarter_clock;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (bits_valid && (address[4:3] == 2'(quarter))),
      .test_enable (scan_enable),
      .gated_clock (quarter_clock)
    );

    always_ff @(posedge quarter_clock) begin
      if (bits_valid) begin
        partial[31-8*quarter -: 8] <= partial_next[31-8*quarter -: 8];
      end
    end

  end

  // ==========================================================================
  // Complete words
  // ==========================================================================

  logic history_clock;

  clock_gate u_history_gate (
    .clock       (clock),
    .enable      (complete),
    .test_enable (scan_enable),
    .gated_clock (history_clock)
  );

  always_ff @(posedge history_clock) begin
    if (complete) begin
      last        <= partial_next;
      second_last <= last;
    end
  end

  assign bit_address         = address;
  assign history.word_index  = address[12:5];
  assign history.partial     = partial;
  assign history.last        = last;
  assign history.second_last = second_last;
  assign word_index          = address[12:5] - 8'd1;
  assign word_data           = last;

endmodule
