// ============================================================================
// track_framer_read.sv
// Framer with its interval fields shown where read
// ============================================================================

// The merge reads end_erase and end_final with end_valid, and the merge and
// the dispatcher read post_job only while a job or erasure of the last
// decided interval is due. The fields are shown as zero from a sync mark to
// the next mark decision and from reset to the first one, where
// track_framer_read_guard proves that the block reads none of them.
module track_framer_read
  import tra_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        bits_valid,
  input  logic [1:0]  bits,
  input  logic [12:0] bit_address,
  input  logic [5:0]  window_size,
  input  logic [5:0]  threshold,
  input  logic [3:0]  guard,

  input  logic        track_enabled,
  input  logic        record_active,
  input  logic        join_open,
  input  logic        record_closing,
  input  logic        record_end,

  input  logic        result_valid,
  input  logic [7:0]  result_index,
  input  logic        result_known,

  output logic        cut_valid,
  output logic [7:0]  cut_index,
  output logic [16:0] cut_codeword,
  input  logic        cut_taken,

  output logic        joined,
  output logic        closing_found,
  output logic        left,

  output logic        loss_pulse,
  output logic        end_valid,
  output logic        read_end_erase,
  output logic        read_end_final,

  output logic        post_valid,
  output job_t        read_post_job,
  output logic        unread,

  output logic        loss_event,
  output logic        missed_event,
  output logic        sync_waiting
);

  logic end_erase;
  logic end_final;
  job_t post_job;

  track_framer u_framer (
    .clock          (clock),
    .reset_n        (reset_n),
    .scan_enable    (scan_enable),
    .bits_valid     (bits_valid),
    .bits           (bits),
    .bit_address    (bit_address),
    .window_size    (window_size),
    .threshold      (threshold),
    .guard          (guard),
    .track_enabled  (track_enabled),
    .record_active  (record_active),
    .join_open      (join_open),
    .record_closing (record_closing),
    .record_end     (record_end),
    .result_valid   (result_valid),
    .result_index   (result_index),
    .result_known   (result_known),
    .cut_valid      (cut_valid),
    .cut_index      (cut_index),
    .cut_codeword   (cut_codeword),
    .cut_taken      (cut_taken),
    .joined         (joined),
    .closing_found  (closing_found),
    .left           (left),
    .loss_pulse     (loss_pulse),
    .end_valid      (end_valid),
    .end_erase      (end_erase),
    .end_final      (end_final),
    .post_valid     (post_valid),
    .post_job       (post_job),
    .loss_event     (loss_event),
    .missed_event   (missed_event),
    .sync_waiting   (sync_waiting)
  );

  // Unread window
  logic sync_since;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sync_since <= 1'b1;
    end else if (joined) begin
      sync_since <= 1'b1;
    end else if (end_valid) begin
      sync_since <= 1'b0;
    end
  end

  assign unread         = joined || (sync_since && !end_valid);
  assign read_end_erase = !unread && end_erase;
  assign read_end_final = !unread && end_final;
  assign read_post_job  = unread ? '0 : post_job;

endmodule
