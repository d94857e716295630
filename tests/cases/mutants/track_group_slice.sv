// ============================================================================
// track_group_slice.sv
// Decoder group 3 with its framers and track 15's merge
// ============================================================================

// Wired as gen_decoder[3] and gen_track[12..15] of abalone_tra. The merges of
// tracks 12 to 14 are left out because nothing of theirs returns to the
// framers or the decoder.
module track_group_slice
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
  logic [15:0]       result_data;
  logic              result_known;

  logic [3:0]        joined;
  logic [3:0]        loss_pulse;
  logic [3:0]        end_valid;
  logic [3:0]        end_erase;
  logic [3:0]        end_final;
  job_t [3:0]        post_job;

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
    .result_data  (result_data),
    .result_known (result_known)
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
      .loss_pulse     (loss_pulse[member]),
      .end_valid      (end_valid[member]),
      .end_erase      (end_erase[member]),
      .end_final      (end_final[member]),
      .post_valid     (),
      .post_job       (post_job[member]),
      .loss_event     (),
      .missed_event   ()
    );
  end

  // ==========================================================================
  // Merge of track 15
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
    .loss_pulse        (loss_pulse[3]),
    .end_valid         (end_valid[3]),
    .end_erase         (end_erase[3]),
    .end_final         (end_final[3]),
    .loss_point        (post_job[3].loss_point),
    .declaration_point (post_job[3].declaration_point),
    .forward_valid     (forward_valid),
    .forward_request   (forward_request),
    .forward_pending   (forward_pending),
    .forward_pop       (forward_pop),
    .interval_count    (interval_count),
    .words_posted      (words_posted),
    .final_state       (final_state)
  );

endmodule
