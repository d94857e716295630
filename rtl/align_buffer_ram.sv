// ============================================================================
// align_buffer_ram.sv
// Single-port 512x64 alignment buffer with read capture
// ============================================================================

module align_buffer_ram (
  input  logic        clock,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] mask,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] dout;
  logic [63:0] capture;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Read capture at the macro pins; the macro's output arrives late in the cycle
  always_ff @(posedge clock) begin
    capture <= dout;
  end

  assign read_data = capture;

endmodule
