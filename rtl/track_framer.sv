// ============================================================================
// track_framer.sv
// Mark search, codeword cutting and loss of sync
// ============================================================================

module track_framer
  import tra_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  // Input pair, bit 1 earlier, and the ring address of bit 1
  input  logic        bits_valid,
  input  logic [1:0]  bits,
  input  logic [12:0] bit_address,

  // Loss settings
  input  logic [5:0]  window_size,
  input  logic [5:0]  threshold,
  input  logic [3:0]  guard,

  // Record state
  input  logic        track_enabled,
  input  logic        record_active,
  input  logic        join_open,
  input  logic        record_closing,
  input  logic        record_end,

  // Validity of decoded codewords
  input  logic        result_valid,
  input  logic [7:0]  result_index,
  input  logic        result_known,

  // Codewords to the forward decoder, held until taken
  output logic        cut_valid,
  output logic [7:0]  cut_index,
  output logic [16:0] cut_codeword,
  input  logic        cut_taken,

  // Record events
  output logic        joined,
  output logic        closing_found,
  output logic        left,

  // Interval events for the merge
  output logic        loss_pulse,
  output logic        end_valid,
  output logic        end_erase,
  output logic        end_final,

  // Recovery job, held until the next mark decision
  output logic        post_valid,
  output job_t        post_job,

  // Counter events
  output logic        loss_event,
  output logic        missed_event
);

  typedef enum logic [1:0] {
    SEARCH,
    ACTIVE,
    DONE
  } mode_t;

  mode_t       mode;
  logic [15:0] recent;
  logic [5:0]  remaining;
  logic [7:0]  next_index;
  logic        after_last;
  logic        parity;
  logic        missed_previous;

  // ==========================================================================
  // Mark correlator, two bit phases
  // ==========================================================================

  logic [15:0] early_candidate;
  logic [15:0] late_candidate;
  logic        early_mark;
  logic        late_mark;
  logic [1:0]  early_kind;
  logic [1:0]  late_kind;

  assign early_candidate = {recent[14:0], bits[1]};
  assign late_candidate  = {recent[13:0], bits};
  assign early_mark      = early_candidate[13:0] == 14'h2001;
  assign late_mark       = late_candidate[13:0] == 14'h2001;
  assign early_kind      = early_candidate[15:14];
  assign late_kind       = late_candidate[15:14];

  // Sync search outside a record
  logic search_allowed;
  logic sync_early;
  logic sync_late;
  logic sync_found;

  assign search_allowed = (mode == SEARCH) && bits_valid && track_enabled
                          && (!record_active || join_open);
  assign sync_early     = search_allowed && early_mark && (early_kind == 2'b11);
  assign sync_late      = search_allowed && !sync_early && late_mark && (late_kind == 2'b11);
  assign sync_found     = sync_early || sync_late;

  // Resync or closing mark in the window around the predicted position
  logic early_in_window;
  logic late_in_window;
  logic found_early;
  logic found_late;
  logic found;
  logic [1:0] found_kind;
  logic at_predicted;
  logic missed;
  logic decided;

  // The cutter's place gives the window. Bits are counted from the mark's
  // first bit; codeword 239 ends at bit 4095 and, on the predicted framing,
  // the next interval's codeword 0 at bit 4128, so after codeword 239 the
  // pair's earlier bit is 4128 - remaining. The window holds last bits 4095
  // to 4127, and the mark at P ends at bit 4111.
  logic at_last_cut;

  assign at_last_cut     = !after_last && (next_index == 8'd239);
  assign early_in_window = (after_last && (remaining >= 6'd1)) || (at_last_cut && (remaining == 6'd0));
  assign late_in_window  = (after_last && (remaining >= 6'd2)) || (at_last_cut && (remaining <= 6'd1));
  assign found_early     = (mode == ACTIVE) && bits_valid && early_in_window && early_mark
                           && (early_kind[1] != early_kind[0]);
  assign found_late      = (mode == ACTIVE) && bits_valid && !found_early && late_in_window && late_mark
                           && (late_kind[1] != late_kind[0]);
  assign found           = found_early || found_late;
  assign found_kind      = found_early ? early_kind : late_kind;
  assign at_predicted    = after_last && (found_early ? (remaining == 6'd17) : (remaining == 6'd18));
  assign missed          = (mode == ACTIVE) && bits_valid && !found
                           && after_last && (remaining <= 6'd2);
  assign decided         = found || missed;

  // ==========================================================================
  // Codeword cutting
  // ==========================================================================

  logic cut_now;

  // After codeword 239 the cutter runs on the predicted framing, so a found
  // mark cancels a cut of the next interval's first codeword in its cycle
  assign cut_now = (mode == ACTIVE) && bits_valid && (remaining <= 6'd1) && !(found && after_last);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cut_valid <= 1'b0;
    end else if (cut_now) begin
      cut_valid <= 1'b1;
    end else if (cut_taken) begin
      cut_valid <= 1'b0;
    end
  end

  // The gate also serves the codeword count, which moves on a cut, a mark
  // or a miss. Its enable goes through the mark comparison, some eight gates
  // from recent and remaining.
  logic cut_clock;

  clock_gate u_cut_gate (
    .clock       (clock),
    .enable      (cut_now || sync_found || decided),
    .test_enable (scan_enable),
    .gated_clock (cut_clock)
  );

  always_ff @(posedge cut_clock) begin
    if (cut_now) begin
      cut_index    <= next_index;
      cut_codeword <= (remaining == 6'd0) ? {recent, bits[1]} : {recent[14:0], bits};
    end
  end

  // The group decoder takes a codeword well before the next is cut
  always_ff @(posedge clock) begin
    if (reset_n && cut_now) begin
      assert (!cut_valid || cut_taken)
        else $error("codeword cut before the previous one was decoded");
    end
  end

  // ==========================================================================
  // Loss window over decoded codewords
  // ==========================================================================

  logic [31:0] invalid_queue;
  logic [5:0]  invalid_count;
  logic        count_below;
  logic [4:0]  interval_window;
  logic [5:0]  interval_threshold;
  logic [5:0]  interval_reach;
  logic        interval_open;
  logic        lost;
  logic [7:0]  loss_point;
  logic [7:0]  declaration_point;

  logic        fresh;
  logic        leaving;
  logic [5:0]  count_new;
  logic        declare;
  logic [7:0]  window_loss_point;

  // The last W validities move down one place per codeword, entering at
  // place W - 1 and leaving at place 0. The count stays below H until a
  // loss, so it is compared with H - 1 ahead of time.
  assign fresh             = result_index == 8'd0;
  assign leaving           = !fresh && invalid_queue[0];
  assign count_new         = (fresh ? 6'd0 : invalid_count) + {5'b0, !result_known} - {5'b0, leaving};
  assign declare           = result_valid && (interval_open || fresh) && !lost && !decided
                             && !result_known && !leaving
                             && (fresh ? (interval_threshold == 6'd1) : count_below);
  assign window_loss_point = (result_index >= {2'b00, interval_reach})
                             ? result_index - {2'b00, interval_reach} : 8'd0;

  // A declaration needs result_valid, so the window's gate covers the loss
  // points too
  logic window_clock;

  clock_gate u_window_gate (
    .clock       (clock),
    .enable      (result_valid),
    .test_enable (scan_enable),
    .gated_clock (window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (result_valid) begin
      for (int place = 0; place < 32; place++) begin
        if (5'(place) == interval_window - 5'd1) begin
          invalid_queue[place] <= !result_known;
        end else if (fresh || place == 31) begin
          invalid_queue[place] <= 1'b0;
        end else begin
          invalid_queue[place] <= invalid_queue[place+1];
        end
      end
      invalid_count <= count_new;
      count_below   <= count_new == interval_threshold - 6'd1;
    end
    if (declare) begin
      loss_point        <= window_loss_point;
      declaration_point <= result_index;
    end
  end

  // ==========================================================================
  // Framing state
  // ==========================================================================

  logic       mark_loss;
  logic [7:0] mark_loss_point;
  logic       ends_record;
  logic       leaves_record;

  assign mark_loss_point = 8'd239 - {2'b00, interval_reach};
  assign mark_loss       = !lost && (missed || !at_predicted);
  assign ends_record     = (found && (found_kind == 2'b10)) || (missed && record_closing);
  assign leaves_record   = missed && missed_previous && !record_closing;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      mode            <= SEARCH;
      interval_open   <= 1'b0;
      lost            <= 1'b0;
      missed_previous <= 1'b0;
    end else begin
      case (mode)
        SEARCH: begin
          if (sync_found) begin
            mode <= ACTIVE;
          end else if (record_active && !join_open) begin
            mode <= DONE;
          end
        end
        ACTIVE: begin
          if (decided && (ends_record || leaves_record)) begin
            mode <= DONE;
          end
        end
        default: begin
          if (record_end) begin
            mode <= SEARCH;
          end
        end
      endcase

      if (sync_found || decided) begin
        interval_open   <= 1'b0;
        lost            <= 1'b0;
        missed_previous <= missed;
      end else begin
        if (result_valid && fresh) begin
          interval_open <= 1'b1;
        end
        if (declare) begin
          lost <= 1'b1;
        end
      end
    end
  end

  // Reset so that no unknown bit reaches the correlator
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      recent <= 16'd0;
    end else if (bits_valid) begin
      recent <= {recent[13:0], bits};
    end
  end

  always_ff @(posedge clock) begin
    if (sync_found || found) begin
      remaining <= (sync_early || found_early) ? 6'd15 : 6'd16;
    end else if (mode == ACTIVE && bits_valid) begin
      if (cut_now) begin
        if (next_index == 8'd239) begin
          remaining <= remaining + 6'd31;
        end else begin
          remaining <= remaining + 6'd15;
        end
      end else begin
        remaining <= remaining - 6'd2;
      end
    end
  end

  always_ff @(posedge cut_clock) begin
    if (sync_found || found) begin
      next_index <= 8'd0;
      after_last <= 1'b0;
    end else if (mode == ACTIVE && bits_valid) begin
      if (cut_now) begin
        if (next_index == 8'd239) begin
          next_index <= 8'd0;
          after_last <= 1'b1;
        end else begin
          next_index <= next_index + 8'd1;
        end
      end
      if (missed) begin
        after_last <= 1'b0;
      end
    end
  end

  // Settings, parity and the job change once an interval. The enable goes
  // through the mark comparison, some eight gates from recent and remaining.
  logic interval_clock;

  clock_gate u_interval_gate (
    .clock       (clock),
    .enable      (sync_found || decided),
    .test_enable (scan_enable),
    .gated_clock (interval_clock)
  );

  always_ff @(posedge interval_clock) begin
    if (sync_found || decided) begin
      interval_window    <= window_size[4:0];
      interval_threshold <= threshold;
      interval_reach     <= window_size - 6'd1 + {2'b00, guard};
    end

    if (sync_found) begin
      parity <= 1'b0;
    end else if (decided) begin
      parity <= !parity;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      joined        <= 1'b0;
      closing_found <= 1'b0;
      left          <= 1'b0;
      loss_pulse    <= 1'b0;
      end_valid     <= 1'b0;
      post_valid    <= 1'b0;
      loss_event    <= 1'b0;
      missed_event  <= 1'b0;
    end else begin
      joined        <= sync_found;
      closing_found <= found && (found_kind == 2'b10);
      left          <= decided && leaves_record;
      loss_pulse    <= declare;
      end_valid     <= decided;
      post_valid    <= found && (lost || !at_predicted);
      loss_event    <= declare || (decided && mark_loss);
      missed_event  <= missed;
    end
  end

  // Loss of the ending interval, for the job and for the merge
  logic [12:0] early_mark_address;
  logic [12:0] late_mark_address;

  assign early_mark_address = bit_address - 13'd15;
  assign late_mark_address  = bit_address - 13'd14;

  always_ff @(posedge interval_clock) begin
    if (decided) begin
      end_erase                  <= missed;
      end_final                  <= ends_record || leaves_record;
      post_job.mark_address      <= found_early ? early_mark_address : late_mark_address;
      post_job.loss_point        <= lost ? loss_point : mark_loss_point;
      post_job.declaration_point <= lost ? declaration_point : 8'd239;
      post_job.displaced         <= !at_predicted;
      post_job.parity            <= parity;
    end
  end

endmodule
