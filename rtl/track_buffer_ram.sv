// ============================================================================
// track_buffer_ram.sv
// Two-port 512x32 track buffer with read capture
// ============================================================================

module track_buffer_ram (
  input  logic        clock,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [8:0]  a_address,
  input  logic [31:0] a_write_data,
  output logic [31:0] a_read_data,
  input  logic        b_enable,
  input  logic [8:0]  b_address,
  output logic [31:0] b_read_data
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic [31:0] a_capture;
  logic [31:0] b_capture;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (~a_write),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clock),
    .B_MEN       (b_enable),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Read capture at the macro pins; the macro's output arrives late in the cycle
  always_ff @(posedge clock) begin
    a_capture <= a_dout;
    b_capture <= b_dout;
  end

  assign a_read_data = a_capture;
  assign b_read_data = b_capture;

  // Two ports never address one word in one cycle
  always_ff @(posedge clock) begin
    if (a_enable && b_enable) begin
      assert (a_address != b_address)
        else $error("track buffer ports collide on word %0d", a_address);
    end
  end

endmodule
