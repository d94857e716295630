// ============================================================================
// forward_decoder.sv
// Decodes the codewords of four tracks in turn
// ============================================================================

module forward_decoder (
  input  logic             clock,
  input  logic             reset_n,

  // Codewords held by the framers until taken
  input  logic [3:0]       cut_valid,
  input  logic [3:0][7:0]  cut_index,
  input  logic [3:0][16:0] cut_codeword,
  output logic [3:0]       cut_taken,

  // One result a cycle, marked with its track
  output logic [3:0]       result_valid,
  output logic [7:0]       result_index,
  output logic [15:0]      result_data,
  output logic             result_known
);

  // A track cuts a codeword every 8.5 cycles at most, so taking the lowest
  // waiting track first keeps every wait within three cycles
  logic [1:0]  member;
  logic [15:0] byte_pair;
  logic        known;

  always_comb begin
    cut_taken = 4'b0000;
    member    = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (cut_valid[index]) begin
        cut_taken        = 4'b0000;
        cut_taken[index] = 1'b1;
        member           = 2'(index);
      end
    end
  end

  codeword_decoder u_decoder (
    .codeword  (cut_codeword[member]),
    .byte_pair (byte_pair),
    .valid     (known)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      result_valid <= 4'b0000;
    end else begin
      result_valid <= cut_taken;
    end
  end

  always_ff @(posedge clock) begin
    result_index <= cut_index[member];
    result_data  <= byte_pair;
    result_known <= known;
  end

endmodule
