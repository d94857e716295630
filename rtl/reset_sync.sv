// ============================================================================
// reset_sync.sv
// Reset synchronizer with test bypass
// ============================================================================

module reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage_1;
  logic stage_2;

  // Asserted at once, released on the second edge
  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // Scan drives the reset straight from the pin
  assign reset_out_n = test_mode ? reset_in_n : stage_2;

endmodule
