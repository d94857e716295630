// ============================================================================
// sg13g2_slgcp_1.sv
// Behavioral latch-based clock gate for simulation
// ============================================================================

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  // Transparent while the clock is low, so the enable cannot change a high pulse
  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
