// ============================================================================
// track_merge_source.sv
// Framer guarantees to track 15's merge
// ============================================================================

// Decoder group 3, its framers and track 15's RTL merge from reset, with the
// framer and record inputs free. The two assertions are the guarantees that
// track_merge_guarded assumes, over the same signals.
module track_merge_source
  import tra_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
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
  input  logic                 forward_pop
);

  track_group_slice u_slice (
    .clock           (clock),
    .reset_n         (reset_n),
    .bits_valid      (bits_valid),
    .bits            (bits),
    .bit_address     (bit_address),
    .window_size     (window_size),
    .threshold       (threshold),
    .guard           (guard),
    .track_enabled   (track_enabled),
    .record_active   (record_active),
    .join_open       (join_open),
    .record_closing  (record_closing),
    .record_end      (record_end),
    .forward_valid   (),
    .forward_request (),
    .forward_pending (),
    .forward_pop     (forward_pop),
    .interval_count  (),
    .words_posted    (),
    .final_state     ()
  );

  // ==========================================================================
  // Guarantees
  // ==========================================================================

  logic       joined;
  logic       result_valid;
  logic [7:0] result_index;
  logic       join_fresh;

  assign joined       = u_slice.joined[3];
  assign result_valid = u_slice.result_valid[3];
  assign result_index = u_slice.result_index;

  // Set by a join until the next decoded codeword
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      join_fresh <= 1'b0;
    end else if (joined) begin
      join_fresh <= 1'b1;
    end else if (result_valid) begin
      join_fresh <= 1'b0;
    end
  end

  // The framer can still cut the next interval's codeword 0 in the cycle it
  // misses the closing mark, so a codeword 0 may follow the final interval
  always_comb begin
    environment_final: assert (!(u_slice.u_merge.final_state && !u_slice.u_merge.active && result_valid)
                               || result_index == 8'd0);
    environment_join: assert (!(join_fresh && result_valid) || result_index == 8'd0);
  end

endmodule
