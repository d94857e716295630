// ============================================================================
// record_control.sv
// Record start, track join window and record end
// ============================================================================

module record_control
  import tra_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset_n,

  input  logic [TRACK_COUNT-1:0] track_enable,

  // Track events
  input  logic [TRACK_COUNT-1:0] joined,
  input  logic [TRACK_COUNT-1:0] closing_found,
  input  logic [TRACK_COUNT-1:0] left,
  input  logic                   record_done,

  // Record state
  output logic                   record_active,
  output logic                   join_open,
  output logic                   record_closing,
  output logic                   record_started,
  output logic                   record_end,
  output logic [TRACK_COUNT-1:0] track_enabled,
  output logic [TRACK_COUNT-1:0] joined_mask,
  output logic [TRACK_COUNT-1:0] present
);

  logic [TRACK_COUNT-1:0] enable_latched;
  logic [TRACK_COUNT-1:0] left_mask;
  logic [8:0]             join_count;

  assign join_open     = join_count != 9'd0;
  assign track_enabled = record_active ? enable_latched : track_enable;
  assign present       = record_active ? (joined_mask & ~left_mask) : '0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      record_active  <= 1'b0;
      record_closing <= 1'b0;
      record_started <= 1'b0;
      record_end     <= 1'b0;
      join_count     <= 9'd0;
      enable_latched <= '0;
      joined_mask    <= '0;
      left_mask      <= '0;
    end else begin
      record_started <= 1'b0;
      record_end     <= 1'b0;
      if (!record_active) begin
        if (joined != '0) begin
          record_active  <= 1'b1;
          record_started <= 1'b1;
          join_count     <= 9'(JOIN_CYCLES);
          enable_latched <= track_enable;
          joined_mask    <= joined;
          left_mask      <= '0;
        end
      end else begin
        if (join_open) begin
          join_count <= join_count - 9'd1;
        end
        joined_mask <= joined_mask | joined;
        left_mask   <= left_mask | left;
        if (closing_found != '0) begin
          record_closing <= 1'b1;
        end
        if (record_done) begin
          record_active  <= 1'b0;
          record_closing <= 1'b0;
          record_end     <= 1'b1;
        end
      end
    end
  end

endmodule
