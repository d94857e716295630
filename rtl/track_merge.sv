// ============================================================================
// track_merge.sv
// Forward words and flags of one track
// ============================================================================

module track_merge
  import tra_pkg::*;
#(
  parameter int TRACK = 0
)
(
  input  logic           clock,
  input  logic           reset_n,
  input  logic           scan_enable,

  // Record
  input  logic           joined,

  // Decoded codewords
  input  logic           result_valid,
  input  logic [7:0]     result_index,
  input  logic [15:0]    result_data,
  input  logic           result_known,

  // Framer events, loss span held by the framer
  input  logic           loss_pulse,
  input  logic           end_valid,
  input  logic           end_erase,
  input  logic           end_final,
  input  logic [7:0]     loss_point,
  input  logic [7:0]     declaration_point,

  // Words to the alignment buffers
  output logic           forward_valid,
  output align_request_t forward_request,
  output logic [3:0]     forward_pending,
  input  logic           forward_pop,

  // Progress for the aligner
  output logic [2:0]     interval_count,
  output logic [5:0]     words_posted,
  output logic           final_state
);

  localparam logic [3:0] TRACK_BITS = 4'(TRACK);

  logic active;
  logic lost;
  logic parity;
  logic last_seen;
  logic end_pending;
  logic pending_erase;
  logic pending_final;

  // ==========================================================================
  // Packing
  // ==========================================================================

  // Flags leave in 16-bit pieces, so that one slot serves data and flags
  logic [47:0] lane_accumulator;
  logic [15:0] chunk_accumulator;
  logic [15:0] chunk_next;
  logic [15:0] value;
  logic        erased;
  logic        take;
  logic        data_complete;
  logic        chunk_complete;

  // Lanes after D are left to the recovery engine; their flags erase them
  // until then. The merge writes only the lanes up to D, so the engine's
  // data lanes need no ordering against the merge.
  logic       forward_seen;
  logic [1:0] forward_top;

  assign take           = result_valid && active;
  assign erased         = lost || !result_known;
  assign value          = erased ? 16'd0 : result_data;
  assign data_complete  = take && (result_index[1:0] == 2'd3);
  assign chunk_complete = take && (result_index[3:0] == 4'd15);

  always_comb begin
    chunk_next                    = chunk_accumulator;
    chunk_next[result_index[3:0]] = erased;
  end

  logic pack_clock;

  clock_gate u_pack_gate (
    .clock       (clock),
    .enable      (take),
    .test_enable (scan_enable),
    .gated_clock (pack_clock)
  );

  always_ff @(posedge pack_clock) begin
    if (take) begin
      if (result_index[1:0] == 2'd0) begin
        forward_seen <= !lost;
      end else if (!lost) begin
        forward_seen <= 1'b1;
      end
      if (!lost) begin
        forward_top <= result_index[1:0];
      end
      chunk_accumulator <= chunk_next;
      case (result_index[1:0])
        2'd0:    lane_accumulator[15:0]  <= value;
        2'd1:    lane_accumulator[31:16] <= value;
        2'd2:    lane_accumulator[47:32] <= value;
        default: lane_accumulator        <= lane_accumulator;
      endcase
    end
  end

  // ==========================================================================
  // Output slot
  // ==========================================================================

  logic        chunk_valid;
  logic [3:0]  chunk_index;
  logic        chunk_parity;
  logic [15:0] chunk_value;
  logic        erase_valid;
  logic [1:0]  erase_word;
  logic        erase_parity;
  logic        erase_last;
  logic        process_end;
  logic        slot_free;
  logic        load_data;
  logic        load_chunk;
  logic        load_erase;

  assign process_end = end_pending && last_seen;

  // A popped slot loads again in the next cycle, which keeps the pop out of
  // the load decision
  assign slot_free   = !forward_valid;
  assign load_data   = data_complete && (!lost || forward_seen);
  assign load_chunk  = slot_free && !data_complete && chunk_valid;
  assign load_erase  = slot_free && !data_complete && !chunk_valid && erase_valid;
  assign erase_last  = erase_word == loss_point[7:6];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      forward_valid <= 1'b0;
      chunk_valid   <= 1'b0;
      erase_valid   <= 1'b0;
    end else begin
      if (load_data || load_chunk || load_erase) begin
        forward_valid <= 1'b1;
      end else if (forward_pop) begin
        forward_valid <= 1'b0;
      end
      if (chunk_complete) begin
        chunk_valid <= 1'b1;
      end else if (load_chunk) begin
        chunk_valid <= 1'b0;
      end
      if (process_end && pending_erase) begin
        erase_valid <= 1'b1;
      end else if (load_erase && erase_last) begin
        erase_valid <= 1'b0;
      end
    end
  end

  logic chunk_clock;

  clock_gate u_chunk_gate (
    .clock       (clock),
    .enable      (chunk_complete || (process_end && pending_erase) || load_erase),
    .test_enable (scan_enable),
    .gated_clock (chunk_clock)
  );

  always_ff @(posedge chunk_clock) begin
    if (chunk_complete) begin
      chunk_index  <= result_index[7:4];
      chunk_parity <= parity;
      chunk_value  <= chunk_next;
    end
    if (process_end && pending_erase) begin
      erase_word   <= declaration_point[7:6];
      erase_parity <= parity;
    end else if (load_erase) begin
      erase_word <= erase_word - 2'd1;
    end
  end

  // Data word w at {p, t, w[5:2]} in buffer (t + w) mod 4, flags in words 60 to 63
  logic        slot_parity;
  logic [3:0]  slot_row;
  logic [1:0]  slot_macro;
  logic [63:0] slot_data;
  logic [5:0]  slot_low;
  logic [5:0]  slot_high;

  logic slot_clock;

  clock_gate u_slot_gate (
    .clock       (clock),
    .enable      (load_data || load_chunk || load_erase),
    .test_enable (scan_enable),
    .gated_clock (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    if (load_data) begin
      slot_macro  <= TRACK_BITS[1:0] + result_index[3:2];
      slot_parity <= parity;
      slot_row    <= result_index[7:4];
      slot_data   <= {value, lane_accumulator};
      slot_low    <= 6'd0;
      slot_high   <= {lost ? forward_top : 2'd3, 4'b1111};
    end else if (load_chunk) begin
      slot_macro  <= TRACK_BITS[1:0] + chunk_index[3:2];
      slot_parity <= chunk_parity;
      slot_row    <= 4'hF;
      slot_data   <= {4{chunk_value}};
      slot_low    <= {chunk_index[1:0], 4'b0000};
      slot_high   <= {chunk_index[1:0], 4'b1111};
    end else if (load_erase) begin
      slot_macro  <= TRACK_BITS[1:0] + erase_word;
      slot_parity <= erase_parity;
      slot_row    <= 4'hF;
      slot_data   <= {64{1'b1}};
      slot_low    <= erase_last ? loss_point[5:0] : 6'd0;
      slot_high   <= (erase_word == declaration_point[7:6]) ? declaration_point[5:0] : 6'd63;
    end
  end

  assign forward_request.write     = 1'b1;
  assign forward_request.macro     = slot_macro;
  assign forward_request.address   = {slot_parity, TRACK_BITS, slot_row};
  assign forward_request.data      = slot_data;
  assign forward_request.mask_low  = slot_low;
  assign forward_request.mask_high = slot_high;

  // Buffers this track still has words for
  always_comb begin
    forward_pending = 4'b0000;
    if (forward_valid) begin
      forward_pending[forward_request.macro] = 1'b1;
    end
    if (chunk_valid) begin
      forward_pending[TRACK_BITS[1:0] + chunk_index[3:2]] = 1'b1;
    end
    if (erase_valid) begin
      for (int word = 0; word < 4; word++) begin
        if (2'(word) <= erase_word && 2'(word) >= loss_point[7:6]) begin
          forward_pending[TRACK_BITS[1:0] + 2'(word)] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Interval state
  // ==========================================================================

  logic state_clock;
  logic state_load;

  assign state_load = joined || loss_pulse || (take && result_index == 8'd239) || data_complete
                      || end_valid || process_end;

  // Open in reset, so that a reset held from power-up with no falling edge
  // still loads the reset values
  clock_gate u_state_gate (
    .clock       (clock),
    .enable      (state_load || !reset_n),
    .test_enable (scan_enable),
    .gated_clock (state_clock)
  );

  always_ff @(posedge state_clock or negedge reset_n) begin
    if (!reset_n) begin
      active         <= 1'b0;
      lost           <= 1'b0;
      parity         <= 1'b0;
      last_seen      <= 1'b0;
      end_pending    <= 1'b0;
      final_state    <= 1'b0;
      interval_count <= 3'd0;
      words_posted   <= 6'd0;
      pending_erase  <= 1'b0;
      pending_final  <= 1'b0;
    end else if (joined) begin
      active         <= 1'b1;
      lost           <= 1'b0;
      parity         <= 1'b0;
      last_seen      <= 1'b0;
      end_pending    <= 1'b0;
      final_state    <= 1'b0;
      interval_count <= 3'd0;
      words_posted   <= 6'd0;
    end else begin
      if (loss_pulse) begin
        lost <= 1'b1;
      end
      if (take && result_index == 8'd239) begin
        last_seen <= 1'b1;
      end
      if (data_complete) begin
        words_posted <= words_posted + 6'd1;
      end
      if (end_valid) begin
        end_pending   <= 1'b1;
        pending_erase <= end_erase;
        pending_final <= end_final;
      end
      if (process_end) begin
        end_pending    <= 1'b0;
        last_seen      <= 1'b0;
        lost           <= 1'b0;
        parity         <= !parity;
        interval_count <= interval_count + 3'd1;
        words_posted   <= 6'd0;
        if (pending_final) begin
          active      <= 1'b0;
          final_state <= 1'b1;
        end
      end
    end
  end

  // The slot always drains before the next data word completes
  always_ff @(posedge clock) begin
    if (reset_n && data_complete) begin
      assert (!forward_valid || forward_pop)
        else $error("track %0d forward word overrun in the merge", TRACK);
    end
    if (reset_n && chunk_complete) begin
      assert (!chunk_valid)
        else $error("track %0d flag chunk overrun in the merge", TRACK);
    end
  end

endmodule
