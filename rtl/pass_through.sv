// ============================================================================
// pass_through.sv
// Two register stages for the write formatter bus
// ============================================================================

module pass_through (
  input  logic         clock,
  input  logic         reset_n,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_tag,
  input  logic         in_valid,
  output logic [127:0] out_data,
  output logic [3:0]   out_tag,
  output logic         out_valid
);

  logic [127:0] stage_1_data;
  logic [3:0]   stage_1_tag;
  logic         stage_1_valid;
  logic [127:0] stage_2_data;
  logic [3:0]   stage_2_tag;
  logic         stage_2_valid;

  // Valid bits
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_1_valid <= 1'b0;
      stage_2_valid <= 1'b0;
    end else begin
      stage_1_valid <= in_valid;
      stage_2_valid <= stage_1_valid;
    end
  end

  // Payload, not reset
  always_ff @(posedge clock) begin
    stage_1_data <= in_data;
    stage_1_tag  <= in_tag;
    stage_2_data <= stage_1_data;
    stage_2_tag  <= stage_1_tag;
  end

  assign out_data  = stage_2_data;
  assign out_tag   = stage_2_tag;
  assign out_valid = stage_2_valid;

endmodule
