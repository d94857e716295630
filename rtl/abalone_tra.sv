// ============================================================================
// abalone_tra.sv
// Top level of the track read aligner
// ============================================================================

module abalone_tra
  import tra_pkg::*;
(
  // Clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,

  // Read detectors
  input  logic [31:0]  det_data,
  input  logic [15:0]  det_valid,

  // C1 decoder
  output logic [63:0]  c1_data,
  output logic [3:0]   c1_erase,
  output logic         c1_first,
  output logic         c1_valid,
  input  logic         c1_ready,

  // Write formatter pass-through
  input  logic [127:0] pass_in_data,
  input  logic [3:0]   pass_in_tag,
  input  logic         pass_in_valid,
  output logic [127:0] pass_out_data,
  output logic [3:0]   pass_out_tag,
  output logic         pass_out_valid,

  // Register ring
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
