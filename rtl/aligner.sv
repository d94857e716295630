// ============================================================================
// aligner.sv
// Data set fetch, interleave rotation and C1 output
// ============================================================================

module aligner
  import tra_pkg::*;
(
  input  logic                                 clock,
  input  logic                                 reset_n,
  input  logic                                 scan_enable,

  // Record
  input  logic                                 record_started,
  input  logic [TRACK_COUNT-1:0]               joined_mask,
  output logic                                 record_done,

  // Track progress
  input  logic [TRACK_COUNT-1:0][2:0]          interval_count,
  input  logic [TRACK_COUNT-1:0][5:0]          words_posted,
  input  logic [TRACK_COUNT-1:0]               final_state,
  input  logic [TRACK_COUNT-1:0]               job_pending,

  // Alignment-buffer reads
  output logic [ALIGN_COUNT-1:0]               read_valid,
  output logic [ALIGN_COUNT-1:0][8:0]          read_address,
  output logic [ALIGN_COUNT-1:0][2:0]          read_tag,
  input  logic [ALIGN_COUNT-1:0]               read_grant,
  input  logic [ALIGN_COUNT-1:0]               return_valid,
  input  logic [ALIGN_COUNT-1:0][2:0]          return_tag,
  input  logic [ALIGN_COUNT-1:0][63:0]         read_data,

  // C1 decoder
  output logic [63:0]                          c1_data,
  output logic [3:0]                           c1_erase,
  output logic                                 c1_first,
  output logic                                 c1_valid,
  input  logic                                 c1_ready,

  // Counter events
  output logic [TRACK_COUNT-1:0]               erased_event,
  output logic                                 data_set_event,
  output logic [4:0]                           overrun_count
);

  // ==========================================================================
  // Data set sequencing
  // ==========================================================================

  logic                    record_running;
  logic                    set_active;
  logic [2:0]              set_index;
  logic [TRACK_COUNT-1:0]  present;
  logic [TRACK_COUNT-1:0]  finished;
  logic [TRACK_COUNT-1:0]  overrun_now;
  logic                    all_finished;
  logic                    all_final;
  logic                    set_start;
  logic                    set_end;
  logic [5:0]              fetch_row;

  // Interval numbers are compared with the data set number modulo 8
  logic [TRACK_COUNT-1:0][2:0] ahead;

  always_comb begin
    for (int track = 0; track < TRACK_COUNT; track++) begin
      ahead[track] = interval_count[track] - set_index;
    end
  end

  always_ff @(posedge clock) begin
    for (int track = 0; track < TRACK_COUNT; track++) begin
      present[track]     <= joined_mask[track]
                            && (!final_state[track] || ((ahead[track] != 3'd0) && (ahead[track] <= 3'd4)));
      finished[track]    <= (ahead[track] != 3'd0) && (ahead[track] <= 3'd4)
                            && !(job_pending[track] && (ahead[track] == 3'd1));
      overrun_now[track] <= ((ahead[track] == 3'd2) && ({1'b0, words_posted[track]} + 7'd2 > {1'b0, fetch_row}))
                            || ((ahead[track] >= 3'd3) && (ahead[track] <= 3'd5));
    end
  end

  assign all_finished = &(finished | ~present);
  assign all_final    = &(final_state | ~joined_mask);

  // Presence is sampled again after each change of data set
  logic [1:0] settle;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      settle <= 2'd0;
    end else if (record_started || set_end) begin
      settle <= 2'd2;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  assign set_start   = record_running && !set_active && (settle == 2'd0) && (present != '0) && all_finished;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      record_running <= 1'b0;
      set_active     <= 1'b0;
      set_index      <= 3'd0;
      record_done    <= 1'b0;
    end else begin
      record_done <= 1'b0;
      if (record_started) begin
        record_running <= 1'b1;
        set_active     <= 1'b0;
        set_index      <= 3'd0;
      end else if (set_start) begin
        set_active <= 1'b1;
      end else if (set_end) begin
        set_active <= 1'b0;
        set_index  <= set_index + 3'd1;
      end else if (record_running && !set_active && (settle == 2'd0) && (present == '0) && all_final) begin
        record_running <= 1'b0;
        record_done    <= 1'b1;
      end
    end
  end

  logic [TRACK_COUNT-1:0] set_absent;

  always_ff @(posedge clock) begin
    if (set_start) begin
      set_absent <= ~present;
    end
  end

  // ==========================================================================
  // Row fetch
  // ==========================================================================

  // Each buffer serves eight reads a row: four data words and four flag words.
  // Step s < 4 reads track 4s + j, with j such that the track's word lies in
  // that buffer.
  logic                           fetch_busy;
  logic                           fetch_full;
  logic                           fetch_release;
  logic [ALIGN_COUNT-1:0][3:0]    fetch_step;
  logic [5:0]                     returns_counted;
  logic [ALIGN_COUNT-1:0][1:0]    data_member;
  logic [ALIGN_COUNT-1:0][1:0]    flag_member;

  always_comb begin
    for (int macro = 0; macro < ALIGN_COUNT; macro++) begin
      data_member[macro] = 2'(macro) - fetch_row[1:0];
      flag_member[macro] = 2'(macro) - fetch_row[5:4];
      if (fetch_step[macro][2] == 1'b0) begin
        read_address[macro] = {set_index[0], fetch_step[macro][1:0], data_member[macro], fetch_row[5:2]};
      end else begin
        read_address[macro] = {set_index[0], fetch_step[macro][1:0], flag_member[macro], 4'hF};
      end
      read_valid[macro] = fetch_busy && !fetch_step[macro][3];
      read_tag[macro]   = fetch_step[macro][2:0];
    end
  end

  logic fetch_begin;

  assign fetch_begin = set_start || (fetch_release && set_active && (fetch_row != 6'd59));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fetch_busy      <= 1'b0;
      fetch_full      <= 1'b0;
      fetch_step      <= '0;
      returns_counted <= 6'd0;
      fetch_row       <= 6'd0;
    end else begin
      if (fetch_begin) begin
        fetch_busy      <= 1'b1;
        fetch_step      <= '0;
        returns_counted <= 6'd0;
        fetch_row       <= set_start ? 6'd0 : fetch_row + 6'd1;
      end else begin
        for (int macro = 0; macro < ALIGN_COUNT; macro++) begin
          if (read_valid[macro] && read_grant[macro]) begin
            fetch_step[macro] <= fetch_step[macro] + 4'd1;
          end
        end
        returns_counted <= returns_counted + 6'(return_valid[0]) + 6'(return_valid[1])
                           + 6'(return_valid[2]) + 6'(return_valid[3]);
        if (fetch_busy && returns_counted == 6'd32) begin
          fetch_busy <= 1'b0;
          fetch_full <= 1'b1;
        end
      end
      if (fetch_release) begin
        fetch_full <= 1'b0;
      end
    end
  end

  // Overrun is judged once per row, two cycles into its fetch when the
  // registered check has seen the new row number
  logic [TRACK_COUNT-1:0] fetch_overrun;
  logic                   overrun_wait;
  logic                   overrun_sample;
  logic [4:0]             overrun_sum;

  always_comb begin
    overrun_sum = 5'd0;
    for (int track = 0; track < TRACK_COUNT; track++) begin
      overrun_sum = overrun_sum + {4'b0, overrun_now[track] && !set_absent[track]};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      overrun_wait   <= 1'b0;
      overrun_sample <= 1'b0;
      overrun_count  <= 5'd0;
    end else begin
      overrun_wait   <= fetch_begin;
      overrun_sample <= overrun_wait;
      overrun_count  <= overrun_sample ? overrun_sum : 5'd0;
    end
  end

  // ==========================================================================
  // Fetch bank
  // ==========================================================================

  logic fetch_clock;
  logic fetch_clock_enable;

  assign fetch_clock_enable = fetch_busy;

  clock_gate u_fetch_gate (
    .clock       (clock),
    .enable      (fetch_clock_enable),
    .test_enable (scan_enable),
    .gated_clock (fetch_clock)
  );

  logic [TRACK_COUNT-1:0][63:0] fetch_data;
  logic [TRACK_COUNT-1:0][3:0]  fetch_flags;

  // Sources of each position j within a group of four tracks
  logic [3:0][63:0] member_data;
  logic [3:0][3:0]  member_flags;
  logic [3:0][3:0]  macro_flags;
  logic [3:0]       flag_bit;

  assign flag_bit = fetch_row[3:0];

  always_comb begin
    for (int macro = 0; macro < ALIGN_COUNT; macro++) begin
      macro_flags[macro] = read_data[macro][4*flag_bit +: 4];
    end
    for (int member = 0; member < 4; member++) begin
      member_data[member]  = read_data[2'(member) + fetch_row[1:0]];
      member_flags[member] = macro_flags[2'(member) + fetch_row[5:4]];
    end
  end

  // Track 4x + j takes its word from buffer (j + w) mod 4
  logic [TRACK_COUNT-1:0] track_data_write;
  logic [TRACK_COUNT-1:0] track_flag_write;

  always_comb begin
    for (int track = 0; track < TRACK_COUNT; track++) begin
      track_data_write[track] = return_valid[2'(track % 4) + fetch_row[1:0]]
                                && (return_tag[2'(track % 4) + fetch_row[1:0]] == {1'b0, 2'(track / 4)});
      track_flag_write[track] = return_valid[2'(track % 4) + fetch_row[5:4]]
                                && (return_tag[2'(track % 4) + fetch_row[5:4]] == {1'b1, 2'(track / 4)});
    end
  end

  always_ff @(posedge fetch_clock) begin
    for (int track = 0; track < TRACK_COUNT; track++) begin
      if (track_data_write[track]) begin
        fetch_data[track] <= member_data[track % 4];
      end
      if (track_flag_write[track]) begin
        fetch_flags[track] <= member_flags[track % 4];
      end
    end
    if (overrun_sample) begin
      fetch_overrun <= overrun_now;
    end
  end

  // ==========================================================================
  // Output bank
  // ==========================================================================

  logic                         output_valid;
  logic [1:0]                   output_next_q;
  logic [5:0]                   output_row;
  logic                         output_load;
  logic                         output_clock;
  logic [TRACK_COUNT-1:0][63:0] output_data;
  logic [TRACK_COUNT-1:0][3:0]  output_flags;
  logic [TRACK_COUNT-1:0]       output_erased;

  logic                         select_valid;
  logic                         select_load;
  logic [1:0]                   select_q;
  logic [5:0]                   select_row;
  logic [1:0]                   select_g;
  logic                         emit;
  logic                         word_clock;
  logic                         word_clock_enable;

  assign select_load   = output_valid && (!select_valid || (emit && select_g == 2'd3));
  assign output_load   = fetch_full && (!output_valid || (select_load && output_next_q == 2'd3));
  assign fetch_release = output_load;

  clock_gate u_output_gate (
    .clock       (clock),
    .enable      (output_load),
    .test_enable (scan_enable),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    output_data   <= fetch_data;
    output_flags  <= fetch_flags;
    output_erased <= fetch_overrun | set_absent;
    output_row    <= fetch_row;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      output_valid  <= 1'b0;
      output_next_q <= 2'd0;
    end else begin
      if (output_load) begin
        output_valid  <= 1'b1;
        output_next_q <= 2'd0;
      end else if (select_load) begin
        output_next_q <= output_next_q + 2'd1;
        if (output_next_q == 2'd3) begin
          output_valid <= 1'b0;
        end
      end
    end
  end

  // One codeword of every track, erased lanes cleared
  logic [TRACK_COUNT-1:0][15:0] select_data;
  logic [TRACK_COUNT-1:0]       select_erase;
  logic [TRACK_COUNT-1:0]       lane_erase;

  always_comb begin
    for (int track = 0; track < TRACK_COUNT; track++) begin
      lane_erase[track] = output_flags[track][output_next_q] || output_erased[track];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
    end else if (select_load) begin
      select_valid <= 1'b1;
    end else if (emit && select_g == 2'd3) begin
      select_valid <= 1'b0;
    end
  end

  always_ff @(posedge word_clock) begin
    if (select_load) begin
      select_q   <= output_next_q;
      select_row <= output_row;
      select_g   <= 2'd0;
      for (int track = 0; track < TRACK_COUNT; track++) begin
        select_erase[track] <= lane_erase[track];
        select_data[track]  <= lane_erase[track] ? 16'd0 : output_data[track][16*output_next_q +: 16];
      end
    end else if (emit) begin
      select_g <= select_g + 2'd1;
    end
  end

  // ==========================================================================
  // Rotation and skid buffer
  // ==========================================================================

  // Lane i of word (q, g) of row w carries track (4g + i + 4w + q) mod 16
  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  erase;
    logic        first;
    logic        last;
    logic [3:0]  base;
  } word_t;

  word_t       word_new;
  word_t [1:0] skid;
  logic        skid_read;
  logic        skid_write;
  logic [1:0]  skid_count;
  logic        advance;
  logic        transfer;
  logic [3:0]  rotation;

  assign rotation = {select_g + select_row[1:0], select_q};
  assign emit     = select_valid && (skid_count != 2'd2);
  assign set_end  = emit && word_new.last;

  // Select, skid and output words share a gate. A filled skid buffer stands
  // in for its read, which keeps c1_ready off the enable.
  assign word_clock_enable = select_load || emit || (skid_count != 2'd0);

  clock_gate u_word_gate (
    .clock       (clock),
    .enable      (word_clock_enable),
    .test_enable (scan_enable),
    .gated_clock (word_clock)
  );

  always_comb begin
    word_new.first = (select_row == 6'd0) && (select_q == 2'd0) && (select_g == 2'd0);
    word_new.last  = (select_row == 6'd59) && (select_q == 2'd3) && (select_g == 2'd3);
    word_new.base  = rotation;
    for (int lane = 0; lane < 4; lane++) begin
      word_new.data[16*lane +: 16] = select_data[rotation + 4'(lane)];
      word_new.erase[lane]         = select_erase[rotation + 4'(lane)];
    end
  end

  // c1_ready acts only on the output register and the skid read side
  assign advance  = c1_ready || !c1_valid;
  assign transfer = c1_valid && c1_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
      skid_count <= 2'd0;
      c1_valid   <= 1'b0;
      c1_erase   <= '0;
      c1_first   <= 1'b0;
    end else begin
      if (advance && skid_count != 2'd0) begin
        c1_erase <= skid[skid_read].erase;
        c1_first <= skid[skid_read].first;
      end
      if (emit) begin
        skid_write <= !skid_write;
      end
      if (advance && skid_count != 2'd0) begin
        skid_read <= !skid_read;
      end
      case ({emit, advance && (skid_count != 2'd0)})
        2'b10:   skid_count <= skid_count + 2'd1;
        2'b01:   skid_count <= skid_count - 2'd1;
        default: skid_count <= skid_count;
      endcase
      if (advance) begin
        c1_valid <= skid_count != 2'd0;
      end
    end
  end

  always_ff @(posedge word_clock) begin
    if (emit) begin
      skid[skid_write] <= word_new;
    end
  end

  logic       output_last;
  logic [3:0] output_base;

  always_ff @(posedge word_clock) begin
    if (advance && skid_count != 2'd0) begin
      c1_data     <= skid[skid_read].data;
      output_last <= skid[skid_read].last;
      output_base <= skid[skid_read].base;
    end
  end

  // ==========================================================================
  // Counter events
  // ==========================================================================

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      erased_event   <= '0;
      data_set_event <= 1'b0;
    end else begin
      data_set_event <= transfer && output_last;
      erased_event   <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (transfer && c1_erase[lane]) begin
          erased_event[output_base + 4'(lane)] <= 1'b1;
        end
      end
    end
  end

endmodule
