// ============================================================================
// clock_gate_open.sv
// Clock gate stand-in for the mutant proofs
// ============================================================================

// Every register behind a gate keeps its own load condition, so an open gate
// gives the same register values as the real one. The proofs read this
// model so that their units run on one clock.
module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  assign gated_clock = clock;

endmodule
