// ============================================================================
// ring_bridge.sv
// Request and acknowledge handshake between ring and core
// ============================================================================

module ring_bridge (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        core_reset_n,
  input  logic        ring_reset_n,
  input  logic        scan_enable,

  // Ring side
  input  logic        ring_request,
  output logic        ring_acknowledge,
  output logic        ring_core_available,

  // Held request, ring domain
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,

  // Core side
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_data,
  input  logic        response_valid
);

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACKNOWLEDGE
  } core_state_t;

  // The core reports itself ready 16 cycles after its reset ends. The ring
  // side then sees even a short core reset, and answers busy to a request
  // whose last byte is sampled less than 208 ns after the reset ends.
  localparam logic [3:0] READY_DELAY = 4'd15;

  core_state_t core_state;
  logic [3:0]  ready_count;
  logic        core_ready;
  logic        acknowledge;
  logic        request_synced;
  logic        ring_active;
  logic        ring_running;
  logic        accept;

  // --------------------------------------------------------------------------
  // Ring reset as a register
  // --------------------------------------------------------------------------

  // The core learns of the ring reset from this register, so that the
  // reset net itself never feeds a synchronizer's data input.
  always_ff @(posedge clk_ring or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_active <= 1'b0;
    end else begin
      ring_active <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Synchronizers into the core
  // --------------------------------------------------------------------------

  sync_cell u_request_sync (
    .clock    (clk_core),
    .reset_n  (core_reset_n),
    .data_in  (ring_request),
    .data_out (request_synced)
  );

  sync_cell u_ring_running_sync (
    .clock    (clk_core),
    .reset_n  (core_reset_n),
    .data_in  (ring_active),
    .data_out (ring_running)
  );

  // --------------------------------------------------------------------------
  // Core ready
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ready_count <= 4'd0;
      core_ready  <= 1'b0;
    end else begin
      if (ready_count != READY_DELAY) begin
        ready_count <= ready_count + 4'd1;
      end
      core_ready <= (ready_count == READY_DELAY);
    end
  end

  // --------------------------------------------------------------------------
  // Core handshake
  // --------------------------------------------------------------------------

  assign accept = (core_state == CORE_IDLE) && request_synced && ring_running && core_ready;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_state   <= CORE_IDLE;
      acknowledge  <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= accept;
      case (core_state)
        CORE_IDLE: begin
          if (accept) begin
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (response_valid) begin
            acknowledge <= 1'b1;
            core_state  <= CORE_ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request_synced) begin
            acknowledge <= 1'b0;
            core_state  <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Held request taken once the synchronized request is seen. The gate also
  // opens in reset, so that the reset values are taken even where no reset
  // edge is seen.
  logic access_clock;

  clock_gate u_access_gate (
    .clock       (clk_core),
    .enable      (accept || !core_reset_n),
    .test_enable (scan_enable),
    .gated_clock (access_clock)
  );

  always_ff @(posedge access_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      access_write   <= 1'b0;
      access_address <= 8'd0;
      access_data    <= 32'd0;
    end else if (accept) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_data;
    end
  end

  // --------------------------------------------------------------------------
  // Synchronizers into the ring
  // --------------------------------------------------------------------------

  sync_cell u_acknowledge_sync (
    .clock    (clk_ring),
    .reset_n  (ring_reset_n),
    .data_in  (acknowledge),
    .data_out (ring_acknowledge)
  );

  sync_cell u_core_ready_sync (
    .clock    (clk_ring),
    .reset_n  (ring_reset_n),
    .data_in  (core_ready),
    .data_out (ring_core_available)
  );

endmodule
