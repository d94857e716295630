// ============================================================================
// track_merge_guarded.sv
// Track 15's merge and its mutant under framer guarantees
// ============================================================================

// Both merges see the same free inputs, restricted by the two guarantees
// that track_merge_source proves of the real framers and decoder. The
// guarantees are stated over the RTL merge's own state, which is the same
// function of the inputs in both harnesses.
module track_merge_guarded
  import tra_pkg::*;
(
  input  logic           clock,
  input  logic           reset_n,
  input  logic           joined,
  input  logic           result_valid,
  input  logic [7:0]     result_index,
  input  logic [15:0]    result_data,
  input  logic           result_known,
  input  logic           loss_pulse,
  input  logic           end_valid,
  input  logic           end_erase,
  input  logic           end_final,
  input  logic [7:0]     loss_point,
  input  logic [7:0]     declaration_point,
  input  logic           forward_pop,
  output logic           forward_valid,
  output align_request_t forward_request,
  output logic [3:0]     forward_pending,
  output logic [2:0]     interval_count,
  output logic [5:0]     words_posted,
  output logic           final_state
);

  // ==========================================================================
  // Merge of track 15 and its mutant
  // ==========================================================================

  track_merge #(.TRACK (15)) u_merge (
    .clock (clock), .reset_n (reset_n), .scan_enable (1'b0), .joined (joined),
    .result_valid (result_valid), .result_index (result_index), .result_data (result_data),
    .result_known (result_known), .loss_pulse (loss_pulse), .end_valid (end_valid),
    .end_erase (end_erase), .end_final (end_final), .loss_point (loss_point),
    .declaration_point (declaration_point), .forward_valid (forward_valid),
    .forward_request (forward_request), .forward_pending (forward_pending),
    .forward_pop (forward_pop), .interval_count (interval_count),
    .words_posted (words_posted), .final_state (final_state)
  );

  logic            mutant_forward_valid;
  align_request_t  mutant_forward_request;
  logic [3:0]      mutant_forward_pending;
  logic [2:0]      mutant_interval_count;
  logic [5:0]      mutant_words_posted;
  logic            mutant_final_state;

  track_merge_mutant #(.TRACK (15)) u_mutant (
    .clock (clock), .reset_n (reset_n), .scan_enable (1'b0), .joined (joined),
    .result_valid (result_valid), .result_index (result_index), .result_data (result_data),
    .result_known (result_known), .loss_pulse (loss_pulse), .end_valid (end_valid),
    .end_erase (end_erase), .end_final (end_final), .loss_point (loss_point),
    .declaration_point (declaration_point), .forward_valid (mutant_forward_valid),
    .forward_request (mutant_forward_request), .forward_pending (mutant_forward_pending),
    .forward_pop (forward_pop), .interval_count (mutant_interval_count),
    .words_posted (mutant_words_posted), .final_state (mutant_final_state)
  );

  // ==========================================================================
  // Guarantees and comparison
  // ==========================================================================

  // Set by a join until the next decoded codeword
  logic join_fresh;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      join_fresh <= 1'b0;
    end else if (joined) begin
      join_fresh <= 1'b1;
    end else if (result_valid) begin
      join_fresh <= 1'b0;
    end
  end

  // After the final interval no codeword but 0 arrives before the next
  // join, and the first codeword after a join is 0
  always_comb begin
    environment_final: assume (!(u_merge.final_state && !u_merge.active && result_valid) || result_index == 8'd0);
    environment_join: assume (!(join_fresh && result_valid) || result_index == 8'd0);
  end

  // Every output in every cycle
  always_comb begin
    outputs_agree: assert ({forward_valid, forward_request, forward_pending,
                            interval_count, words_posted, final_state}
                           == {mutant_forward_valid, mutant_forward_request, mutant_forward_pending,
                               mutant_interval_count, mutant_words_posted, mutant_final_state});
  end

endmodule
