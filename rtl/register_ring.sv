// ============================================================================
// register_ring.sv
// Ring node, bridge, settings and counters
// ============================================================================

module register_ring
  import tra_pkg::*;
(
  input  logic            clk_core,
  input  logic            clk_ring,
  input  logic            core_reset_n,
  input  logic            ring_reset_n,
  input  logic            scan_enable,
  input  logic [7:0]      ring_in_data,
  input  logic            ring_in_frame,
  output logic [7:0]      ring_out_data,
  output logic            ring_out_frame,
  output settings_t       settings,
  input  status_t         status,
  input  counter_events_t events
);

  // Ring side
  logic        ring_request;
  logic        ring_acknowledge;
  logic        ring_core_available;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;

  // Core side
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic        response_valid;
  logic [31:0] response_data;
  logic        response_refused;
  logic        counter_clear;
  logic [15:0] counter_read_data;

  // --------------------------------------------------------------------------
  // Ring clock
  // --------------------------------------------------------------------------

  ring_node u_ring_node (
    .clock            (clk_ring),
    .reset_n          (ring_reset_n),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .core_available   (ring_core_available),
    .request          (ring_request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (ring_acknowledge),
    .response_data    (response_data),
    .response_refused (response_refused)
  );

  // --------------------------------------------------------------------------
  // Crossing
  // --------------------------------------------------------------------------

  ring_bridge u_ring_bridge (
    .clk_core            (clk_core),
    .clk_ring            (clk_ring),
    .core_reset_n        (core_reset_n),
    .ring_reset_n        (ring_reset_n),
    .scan_enable         (scan_enable),
    .ring_request        (ring_request),
    .ring_acknowledge    (ring_acknowledge),
    .ring_core_available (ring_core_available),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_data         (access_data),
    .response_valid      (response_valid)
  );

  // --------------------------------------------------------------------------
  // Core clock
  // --------------------------------------------------------------------------

  register_file u_register_file (
    .clock             (clk_core),
    .reset_n           (core_reset_n),
    .scan_enable       (scan_enable),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_data       (access_data),
    .response_valid    (response_valid),
    .response_data     (response_data),
    .response_refused  (response_refused),
    .settings          (settings),
    .status            (status),
    .counter_clear     (counter_clear),
    .counter_read_data (counter_read_data)
  );

  counter_bank u_counter_bank (
    .clock        (clk_core),
    .reset_n      (core_reset_n),
    .scan_enable  (scan_enable),
    .events       (events),
    .clear        (counter_clear),
    .read_address (access_address),
    .read_data    (counter_read_data)
  );

endmodule
