// ============================================================================
// track_framer_read_guard.sv
// Reads of track 2's job fields in the whole block
// ============================================================================

// The patched block from reset with its detector, C1, ring and reset inputs
// free. Both clocks take one clock, and scan and test mode are held off. The
// unread window is the one that track_framer_read hides, over the same
// framer signals, and the three assertions are the reads of the fields.
module track_framer_read_guard
  import tra_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        ring_reset_n,
  input  logic [31:0] det_data,
  input  logic [15:0] det_valid,
  input  logic        c1_ready,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame
);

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

  abalone_tra u_block (
    .clk_core       (clock),
    .rst_core_n     (reset_n),
    .clk_ring       (clock),
    .rst_ring_n     (ring_reset_n),
    .det_data       (det_data),
    .det_valid      (det_valid),
    .c1_data        (c1_data),
    .c1_erase       (c1_erase),
    .c1_first       (c1_first),
    .c1_valid       (c1_valid),
    .c1_ready       (c1_ready),
    .pass_in_data   (128'd0),
    .pass_in_tag    (4'd0),
    .pass_in_valid  (1'b0),
    .pass_out_data  (pass_out_data),
    .pass_out_tag   (pass_out_tag),
    .pass_out_valid (pass_out_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Unread window of track 2's framer
  logic framer_reset_n;
  logic joined;
  logic end_valid;
  logic sync_since;
  logic unread;

  assign framer_reset_n = u_block.core_reset_n;
  assign joined         = u_block.gen_track[2].u_framer.joined;
  assign end_valid      = u_block.gen_track[2].u_framer.end_valid;

  always_ff @(posedge clock or negedge framer_reset_n) begin
    if (!framer_reset_n) begin
      sync_since <= 1'b1;
    end else if (joined) begin
      sync_since <= 1'b1;
    end else if (end_valid) begin
      sync_since <= 1'b0;
    end
  end

  assign unread = joined || (sync_since && !end_valid);

  // Reads of the fields
  logic grant_read;
  logic erase_read;
  logic end_read;

  assign grant_read = u_block.u_dispatcher.grant_now && u_block.u_dispatcher.chosen[2];
  assign erase_read = u_block.gen_track[2].u_merge.erase_valid
                      || (u_block.gen_track[2].u_merge.process_end && u_block.gen_track[2].u_merge.pending_erase);
  assign end_read   = u_block.gen_track[2].u_merge.end_valid;

  always_comb begin
    environment_grant: assert (!(grant_read && unread));
    environment_erase: assert (!(erase_read && unread));
    environment_end:   assert (!(end_read && unread));
  end

endmodule
