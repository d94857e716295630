// ============================================================================
// track_merge_pair.sv
// Track 15's merge and its mutant on one decoder group
// ============================================================================

// Wired as gen_decoder[3] and gen_track[12..15] of abalone_tra, with the
// merge and its mutant side by side on the same framers. The decoded data,
// its validity and the framer's loss outputs come from free inputs, which
// covers every value the framers could give. The merges of tracks 12 to 14
// are left out because nothing of theirs returns to the framers or the
// decoder.
module track_merge_pair
  import tra_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,

  // Framer inputs
  input  logic [3:0]           bits_valid,
  input  logic [3:0][1:0]      bits,
  input  logic [3:0][12:0]     bit_address,
  input  logic [5:0]           window_size,
  input  logic [5:0]           threshold,
  input  logic [3:0]           guard,
  input  logic [3:0]           track_enabled,
  input  logic                 record_active,
  input  logic                 join_open,
  input  logic                 record_closing,
  input  logic                 record_end,

  // Decoded data and loss span
  input  logic [15:0]          result_data,
  input  logic                 result_known,
  input  logic                 loss_pulse,
  input  logic                 end_erase,
  input  logic [7:0]           loss_point,
  input  logic [7:0]           declaration_point,

  // Track 15's merge
  output logic                 forward_valid,
  output align_request_t       forward_request,
  output logic [3:0]           forward_pending,
  input  logic                 forward_pop,
  output logic [2:0]           interval_count,
  output logic [5:0]           words_posted,
  output logic                 final_state
);

  logic [3:0]        cut_valid;
  logic [3:0][7:0]   cut_index;
  logic [3:0][16:0]  cut_codeword;
  logic [3:0]        cut_taken;
  logic [3:0]        result_valid;
  logic [7:0]        result_index;

  logic [3:0]        joined;
  logic [3:0]        end_valid;
  logic [3:0]        end_final;

  // ==========================================================================
  // Decoder and framers
  // ==========================================================================

  forward_decoder u_decoder (
    .clock        (clock),
    .reset_n      (reset_n),
    .cut_valid    (cut_valid),
    .cut_index    (cut_index),
    .cut_codeword (cut_codeword),
    .cut_taken    (cut_taken),
    .result_valid (result_valid),
    .result_index (result_index),
    .result_data  (),
    .result_known ()
  );

  for (genvar member = 0; member < 4; member++) begin : gen_member
    track_framer u_framer (
      .clock          (clock),
      .reset_n        (reset_n),
      .scan_enable     (1'b0),
      .bits_valid     (bits_valid[member]),
      .bits           (bits[member]),
      .bit_address    (bit_address[member]),
      .window_size    (window_size),
      .threshold      (threshold),
      .guard          (guard),
      .track_enabled  (track_enabled[member]),
      .record_active  (record_active),
      .join_open      (join_open),
      .record_closing (record_closing),
      .record_end     (record_end),
      .result_valid   (result_valid[member]),
      .result_index   (result_index),
      .result_known   (result_known),
      .cut_valid      (cut_valid[member]),
      .cut_index      (cut_index[member]),
      .cut_codeword   (cut_codeword[member]),
      .cut_taken      (cut_taken[member]),
      .joined         (joined[member]),
      .closing_found  (),
      .left           (),
      .loss_pulse     (),
      .end_valid      (end_valid[member]),
      .end_erase      (),
      .end_final      (end_final[member]),
      .post_valid     (),
      .post_job       (),
      .loss_event     (),
      .missed_event   ()
    );
  end

  // ==========================================================================
  // Merge of track 15 and its mutant
  // ==========================================================================

  track_merge #(
    .TRACK (15)
  ) u_merge (
    .clock             (clock),
    .reset_n           (reset_n),
    .scan_enable        (1'b0),
    .joined            (joined[3]),
    .result_valid      (result_valid[3]),
    .result_index      (result_index),
    .result_data       (result_data),
    .result_known      (result_known),
    .loss_pulse        (loss_pulse),
    .end_valid         (end_valid[3]),
    .end_erase         (end_erase),
    .end_final         (end_final[3]),
    .loss_point        (loss_point),
    .declaration_point (declaration_point),
    .forward_valid     (forward_valid),
    .forward_request   (forward_request),
    .forward_pending   (forward_pending),
    .forward_pop       (forward_pop),
    .interval_count    (interval_count),
    .words_posted      (words_posted),
    .final_state       (final_state)
  );

  logic            mutant_forward_valid;
  align_request_t  mutant_forward_request;
  logic [3:0]      mutant_forward_pending;
  logic [2:0]      mutant_interval_count;
  logic [5:0]      mutant_words_posted;
  logic            mutant_final_state;

  track_merge_mutant #(
    .TRACK (15)
  ) u_mutant (
    .clock             (clock),
    .reset_n           (reset_n),
    .scan_enable        (1'b0),
    .joined            (joined[3]),
    .result_valid      (result_valid[3]),
    .result_index      (result_index),
    .result_data       (result_data),
    .result_known      (result_known),
    .loss_pulse        (loss_pulse),
    .end_valid         (end_valid[3]),
    .end_erase         (end_erase),
    .end_final         (end_final[3]),
    .loss_point        (loss_point),
    .declaration_point (declaration_point),
    .forward_valid     (mutant_forward_valid),
    .forward_request   (mutant_forward_request),
    .forward_pending   (mutant_forward_pending),
    .forward_pop       (forward_pop),
    .interval_count    (mutant_interval_count),
    .words_posted      (mutant_words_posted),
    .final_state       (mutant_final_state)
  );

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // These are proved together with the comparison, as assertions and not
  // as assumptions; they spare the prover from finding them on its own. The
  // merges may differ only after track 15's final interval, while its framer
  // cuts nothing but the next interval's codeword 0.
  logic framer_cutting;
  logic next_take_first;

  assign framer_cutting  = gen_member[3].u_framer.mode == 2'd1 && !joined[3];
  assign next_take_first = !framer_cutting
                           || (gen_member[3].u_framer.next_index == 8'd0 && !gen_member[3].u_framer.after_last
                               && !cut_valid[3] && !result_valid[3])
                           || (gen_member[3].u_framer.next_index == 8'd1 && !gen_member[3].u_framer.after_last
                               && (cut_valid[3] ? cut_index[3] == 8'd0 && !result_valid[3]
                                                : result_valid[3] && result_index == 8'd0));

  always_comb begin
    invariant_last: assert (!u_merge.last_seen || u_merge.active);
    invariant_active: assert (u_merge.active == u_mutant.active
                              || (!u_merge.active && u_merge.final_state && !u_merge.last_seen
                                  && !u_mutant.last_seen && !framer_cutting
                                  && (!cut_valid[3] || cut_index[3] == 8'd0)
                                  && (!result_valid[3] || result_index == 8'd0)));
    invariant_words: assert ((u_merge.lane_accumulator[15:0] == u_mutant.lane_accumulator[15:0]
                              && u_merge.chunk_accumulator[0] == u_mutant.chunk_accumulator[0]
                              && u_merge.forward_seen == u_mutant.forward_seen)
                             || next_take_first);
    invariant_top: assert (u_merge.forward_top == u_mutant.forward_top || next_take_first
                           || (!u_merge.forward_seen && !u_mutant.forward_seen));
  end

  // Every output in every cycle
  always_comb begin
    outputs_agree: assert ({forward_valid, forward_request, forward_pending,
                            interval_count, words_posted, final_state}
                           == {mutant_forward_valid, mutant_forward_request, mutant_forward_pending,
                               mutant_interval_count, mutant_words_posted, mutant_final_state});
  end

endmodule
