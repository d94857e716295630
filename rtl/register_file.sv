// ============================================================================
// register_file.sv
// Settings, register decode and read pipeline
// ============================================================================

module register_file
  import tra_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  // Access from the bridge
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_data,

  // Response, held for the ring side
  output logic        response_valid,
  output logic [31:0] response_data,
  output logic        response_refused,

  // Core
  output settings_t   settings,
  input  status_t     status,

  // Counter bank
  output logic        counter_clear,
  input  logic [15:0] counter_read_data
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0]  ADDRESS_ID           = 8'h00;
  localparam logic [7:0]  ADDRESS_LOSS         = 8'h01;
  localparam logic [7:0]  ADDRESS_TRACK_ENABLE = 8'h02;
  localparam logic [7:0]  ADDRESS_STATUS       = 8'h03;
  localparam logic [7:0]  ADDRESS_CLEAR        = 8'h04;
  localparam logic [7:0]  ADDRESS_RECORDS      = 8'h44;

  localparam logic [31:0] IDENTITY             = 32'h5452_0000 + 32'(ENGINE_COUNT);
  localparam logic [7:0]  ENGINE_MASK          = 8'((1 << ENGINE_COUNT) - 1);

  localparam settings_t   SETTINGS_RESET       = '{
    window:       6'd16,
    threshold:    6'd2,
    guard:        4'd15,
    track_enable: 16'hFFFF
  };

  logic        select_settings;
  logic        select_counter;
  logic        mapped;
  logic        loss_fits;
  logic        track_enable_fits;
  logic        clear_fits;
  logic        write_allowed;

  logic        decode_valid;
  logic        decode_settings;
  logic        decode_counter;
  logic        decode_refused;
  logic        write_loss;
  logic        write_track_enable;
  logic        write_clear;
  logic        update_valid;
  logic        update_settings;
  logic        update_counter;
  logic        update_refused;
  logic        read_valid;
  logic        read_settings;
  logic        read_counter;
  logic        read_refused;

  status_t     status_sample;
  logic [31:0] loss_word;
  logic [31:0] status_word;
  logic [31:0] settings_word;
  logic [31:0] settings_read;

  // --------------------------------------------------------------------------
  // Decode and range checks
  // --------------------------------------------------------------------------

  assign select_settings   = (access_address <= ADDRESS_CLEAR);
  assign select_counter    = ((access_address[7:4] >= 4'h1) && (access_address[7:4] <= 4'h3))
                          || ((access_address[7:4] == 4'h4) && (access_address <= ADDRESS_RECORDS));
  assign mapped            = select_settings || select_counter;

  assign loss_fits         = (access_data[31:20] == 12'd0)
                          && (access_data[15:14] == 2'd0)
                          && (access_data[7:6] == 2'd0)
                          && (access_data[5:0] >= 6'd4)
                          && (access_data[5:0] <= 6'd32)
                          && (access_data[13:8] >= 6'd1)
                          && (access_data[13:8] <= access_data[5:0]);
  assign track_enable_fits = (access_data[31:16] == 16'd0);
  assign clear_fits        = (access_data[31:1] == 31'd0);

  always_comb begin
    case (access_address)
      ADDRESS_LOSS:         write_allowed = loss_fits;
      ADDRESS_TRACK_ENABLE: write_allowed = track_enable_fits;
      ADDRESS_CLEAR:        write_allowed = clear_fits;
      default:              write_allowed = 1'b0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Access pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      decode_valid       <= 1'b0;
      decode_settings    <= 1'b0;
      decode_counter     <= 1'b0;
      decode_refused     <= 1'b0;
      write_loss         <= 1'b0;
      write_track_enable <= 1'b0;
      write_clear        <= 1'b0;
      update_valid       <= 1'b0;
      update_settings    <= 1'b0;
      update_counter     <= 1'b0;
      update_refused     <= 1'b0;
      counter_clear      <= 1'b0;
      read_valid         <= 1'b0;
      read_settings      <= 1'b0;
      read_counter       <= 1'b0;
      read_refused       <= 1'b0;
      response_valid     <= 1'b0;
    end else begin
      decode_valid       <= access_valid;
      decode_settings    <= select_settings;
      decode_counter     <= select_counter;
      decode_refused     <= !mapped || (access_write && !write_allowed);
      write_loss         <= access_valid && access_write && (access_address == ADDRESS_LOSS) && loss_fits;
      write_track_enable <= access_valid && access_write && (access_address == ADDRESS_TRACK_ENABLE) && track_enable_fits;
      write_clear        <= access_valid && access_write && (access_address == ADDRESS_CLEAR) && clear_fits && access_data[0];

      update_valid       <= decode_valid;
      update_settings    <= decode_settings;
      update_counter     <= decode_counter;
      update_refused     <= decode_refused;
      counter_clear      <= write_clear;

      read_valid         <= update_valid;
      read_settings      <= update_settings;
      read_counter       <= update_counter;
      read_refused       <= update_refused;

      response_valid     <= read_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  // Settings and the response share a gate, open for a settings write or
  // a response. It also opens in reset, so that the settings take their
  // reset values even where no reset edge is seen.
  logic hold_clock;
  logic hold_clock_enable;

  assign hold_clock_enable = write_loss || write_track_enable || read_valid || !reset_n;

  clock_gate u_hold_gate (
    .clock       (clock),
    .enable      (hold_clock_enable),
    .test_enable (scan_enable),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock or negedge reset_n) begin
    if (!reset_n) begin
      settings <= SETTINGS_RESET;
    end else begin
      if (write_loss) begin
        settings.window    <= access_data[5:0];
        settings.threshold <= access_data[13:8];
        settings.guard     <= access_data[19:16];
      end
      if (write_track_enable) begin
        settings.track_enable <= access_data[15:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      status_sample <= '0;
    end else begin
      status_sample <= status;
    end
  end

  assign loss_word   = {12'd0, settings.guard, 2'd0, settings.threshold, 2'd0, settings.window};
  assign status_word = {status_sample.engine_busy & ENGINE_MASK, 6'd0,
                        status_sample.record_closing, status_sample.record_active,
                        status_sample.present};

  always_comb begin
    case (access_address)
      ADDRESS_ID:           settings_word = IDENTITY;
      ADDRESS_LOSS:         settings_word = loss_word;
      ADDRESS_TRACK_ENABLE: settings_word = {16'd0, settings.track_enable};
      ADDRESS_STATUS:       settings_word = status_word;
      default:              settings_word = 32'd0;
    endcase
  end

  // Free running, sampled by the response once the write has landed
  always_ff @(posedge clock) begin
    settings_read <= settings_word;
  end

  // Response, not reset so that it holds while the ring side takes it
  always_ff @(posedge hold_clock) begin
    if (read_valid) begin
      response_refused <= read_refused;
      if (read_settings) begin
        response_data <= settings_read;
      end else if (read_counter) begin
        response_data <= {16'd0, counter_read_data};
      end else begin
        response_data <= 32'd0;
      end
    end
  end

endmodule
