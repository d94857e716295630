// ============================================================================
// counter_bank.sv
// Saturating event counters and their read mux
// ============================================================================

module counter_bank
  import tra_pkg::*;
(
  input  logic            clock,
  input  logic            reset_n,
  input  logic            scan_enable,
  input  counter_events_t events,
  input  logic            clear,
  input  logic [7:0]      read_address,
  output logic [15:0]     read_data
);

  localparam int MISC_COUNT = 5;

  counter_events_t events_sample;
  logic            clear_sample;
  logic [15:0]     losses [TRACK_COUNT];
  logic [15:0]     erased [TRACK_COUNT];
  logic [15:0]     missed [TRACK_COUNT];
  logic [15:0]     misc   [MISC_COUNT];
  logic [4:0]      misc_amount [MISC_COUNT];

  logic [15:0]     losses_read;
  logic [15:0]     erased_read;
  logic [15:0]     missed_read;
  logic [15:0]     misc_read;

  logic            sample_clock;
  logic            losses_clock;
  logic            erased_clock;
  logic            missed_clock;
  logic            misc_clock;
  logic            sample_clock_enable;
  logic            losses_clock_enable;
  logic            erased_clock_enable;
  logic            missed_clock_enable;
  logic            misc_clock_enable;

  function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic [4:0] amount);
    logic [16:0] sum;
    sum = {1'b0, value} + {12'd0, amount};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Event and clear sampling
  // --------------------------------------------------------------------------

  // Events and clear are delayed alike, so an event in the cycle of the
  // clear is discarded. The sample rests at zero between events and needs
  // a clock only while one comes in or goes out. Its enable is a wide OR of
  // event registers from across the core, about four gates deep.
  //
  // Every gate of the bank also opens in reset, so that the reset values
  // are taken even where no reset edge is seen.
  assign sample_clock_enable = (events != '0) || (events_sample != '0) || clear || clear_sample || !reset_n;

  clock_gate u_sample_gate (
    .clock       (clock),
    .enable      (sample_clock_enable),
    .test_enable (scan_enable),
    .gated_clock (sample_clock)
  );

  always_ff @(posedge sample_clock or negedge reset_n) begin
    if (!reset_n) begin
      events_sample <= '0;
      clear_sample  <= 1'b0;
    end else begin
      events_sample <= events;
      clear_sample  <= clear;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // DATA_SETS, OVERRUNS, JOBS_POSTED, JOBS_ABANDONED, RECORDS
  assign misc_amount[0] = {4'd0, events_sample.data_set};
  assign misc_amount[1] = events_sample.overrun_count;
  assign misc_amount[2] = events_sample.job_posted_count;
  assign misc_amount[3] = {1'b0, events_sample.job_abandoned_count};
  assign misc_amount[4] = {4'd0, events_sample.record_started};

  // A counter moves only on its own events or a clear, so each kind of
  // counter has its own gate
  assign losses_clock_enable = clear_sample || (events_sample.loss != '0) || !reset_n;
  assign erased_clock_enable = clear_sample || (events_sample.erased != '0) || !reset_n;
  assign missed_clock_enable = clear_sample || (events_sample.missed != '0) || !reset_n;
  assign misc_clock_enable   = clear_sample || events_sample.data_set || events_sample.record_started
                            || (events_sample.overrun_count != '0) || (events_sample.job_posted_count != '0)
                            || (events_sample.job_abandoned_count != '0) || !reset_n;

  clock_gate u_losses_gate (
    .clock       (clock),
    .enable      (losses_clock_enable),
    .test_enable (scan_enable),
    .gated_clock (losses_clock)
  );

  clock_gate u_erased_gate (
    .clock       (clock),
    .enable      (erased_clock_enable),
    .test_enable (scan_enable),
    .gated_clock (erased_clock)
  );

  clock_gate u_missed_gate (
    .clock       (clock),
    .enable      (missed_clock_enable),
    .test_enable (scan_enable),
    .gated_clock (missed_clock)
  );

  clock_gate u_misc_gate (
    .clock       (clock),
    .enable      (misc_clock_enable),
    .test_enable (scan_enable),
    .gated_clock (misc_clock)
  );

  always_ff @(posedge losses_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int track = 0; track < TRACK_COUNT; track++) begin
        losses[track] <= 16'd0;
      end
    end else if (clear_sample) begin
      for (int track = 0; track < TRACK_COUNT; track++) begin
        losses[track] <= 16'd0;
      end
    end else begin
      for (int track = 0; track < TRACK_COUNT; track++) begin
        losses[track] <= saturating_add(losses[track], {4'd0, events_sample.loss[track]});
      end
    end
  end

  always_ff @(posedge erased_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int track = 0; track < TRACK_COUNT; track++) begin
        erased[track] <= 16'd0;
      end
    end else if (clear_sample) begin
      for (int track = 0; track < TRACK_COUNT; track++) begin
        erased[track] <= 16'd0;
      end
    end else begin
      for (int track = 0; track < TRACK_COUNT; track++) begin
        erased[track] <= saturating_add(erased[track], {4'd0, events_sample.erased[track]});
      end
    end
  end

  always_ff @(posedge missed_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int track = 0; track < TRACK_COUNT; track++) begin
        missed[track] <= 16'd0;
      end
    end else if (clear_sample) begin
      for (int track = 0; track < TRACK_COUNT; track++) begin
        missed[track] <= 16'd0;
      end
    end else begin
      for (int track = 0; track < TRACK_COUNT; track++) begin
        missed[track] <= saturating_add(missed[track], {4'd0, events_sample.missed[track]});
      end
    end
  end

  always_ff @(posedge misc_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int index = 0; index < MISC_COUNT; index++) begin
        misc[index] <= 16'd0;
      end
    end else if (clear_sample) begin
      for (int index = 0; index < MISC_COUNT; index++) begin
        misc[index] <= 16'd0;
      end
    end else begin
      for (int index = 0; index < MISC_COUNT; index++) begin
        misc[index] <= saturating_add(misc[index], misc_amount[index]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read mux, two stages
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    losses_read <= losses[read_address[3:0]];
    erased_read <= erased[read_address[3:0]];
    missed_read <= missed[read_address[3:0]];
    if (read_address[3:0] < 4'(MISC_COUNT)) begin
      misc_read <= misc[read_address[2:0]];
    end else begin
      misc_read <= 16'd0;
    end
  end

  always_ff @(posedge clock) begin
    case (read_address[7:4])
      4'h1:    read_data <= losses_read;
      4'h2:    read_data <= erased_read;
      4'h3:    read_data <= missed_read;
      4'h4:    read_data <= misc_read;
      default: read_data <= 16'd0;
    endcase
  end

endmodule
