// ============================================================================
// recovery_engine.sv
// Backward decoder for one lost track interval
// ============================================================================

module recovery_engine
  import tra_pkg::*;
(
  input  logic           clock,
  input  logic           reset_n,

  // Job
  input  logic           start,
  input  engine_job_t    job,
  output logic           busy,
  output logic           released,
  output logic           finished,
  output logic           abandoned,

  // Track buffer reads through the crossbar
  output logic           read_valid,
  output logic [8:0]     read_address,
  input  logic           read_data_valid,
  input  logic [31:0]    read_data,

  // Alignment-buffer requests in order, sent against credits
  output logic           request_valid,
  output align_request_t request,
  input  logic           request_credit,

  // Forward words read back
  input  logic           return_valid,
  input  logic [63:0]    return_data
);

  localparam int RETURN_DEPTH = 2;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    FLUSH,
    ERASE,
    DRAIN
  } phase_t;

  phase_t      phase;
  logic [3:0]  track;
  logic [12:0] mark_address;
  logic [7:0]  loss_point;
  logic [7:0]  declaration_point;
  logic        displaced;
  logic        parity;
  logic [5:0]  window_size;
  logic [5:0]  threshold;
  logic [3:0]  guard;
  logic [7:0]  top_word;
  logic [1:0]  history_count;

  always_ff @(posedge clock) begin
    if (start) begin
      track             <= job.track;
      mark_address      <= job.job.mark_address;
      loss_point        <= job.job.loss_point;
      declaration_point <= job.job.declaration_point;
      displaced         <= job.job.displaced;
      parity            <= job.job.parity;
      window_size       <= job.window;
      threshold         <= job.threshold;
      guard             <= job.guard;
      top_word          <= job.top_word;
      history_count     <= job.history_count;
    end
  end

  // A displaced job decides every codeword down to 0
  logic [7:0] floor_point;
  logic [7:0] start_floor;

  assign floor_point = displaced ? 8'd0 : loss_point;
  assign start_floor = job.job.displaced ? 8'd0 : job.job.loss_point;

  // ==========================================================================
  // Phases
  // ==========================================================================

  logic        decisions_complete;
  logic        trip;
  logic        tripped;
  logic        abandon_now;
  logic        flush_fire;
  logic        erase_fire;
  logic        drain_complete;
  logic [7:0]  erase_base;
  logic [7:0]  erase_bottom;
  logic [7:0]  erase_top;
  logic        erase_skip;
  logic [1:0]  erase_word;
  logic [11:0] deadline_count;
  logic        deadline_reached;
  logic [2:0]  returns_outstanding;
  logic [3:0]  read_outstanding;
  logic [1:0]  queue_count;
  logic [1:0]  credit_count;
  logic        old_pending;
  logic [1:0]  old_count;

  assign abandon_now    = (phase == RUN) && deadline_reached;
  assign drain_complete = (queue_count == 2'd0) && (read_outstanding == 4'd0) && (returns_outstanding == 3'd0)
                          && !old_pending;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= RUN;
          end
        end
        RUN: begin
          if (trip || abandon_now) begin
            phase <= FLUSH;
          end else if (decisions_complete) begin
            phase <= DRAIN;
          end
        end
        FLUSH: begin
          if (flush_fire) begin
            phase <= erase_skip ? DRAIN : ERASE;
          end
        end
        ERASE: begin
          if (erase_fire && erase_word == erase_bottom[7:6]) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_complete) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign busy = (phase != IDLE) || old_pending;

  // Release and abandon come from state, because the clock stops once idle
  assign released  = (phase == DRAIN) && drain_complete;
  assign abandoned = abandon_now;

  // The engine is released once its reads are back and its queue is empty,
  // and can start the next job while the last requests of this one wait at
  // the alignment buffers. The job finishes when they are granted, which the
  // credits show, because the buffers take each engine's requests in order.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      old_pending <= 1'b0;
      old_count   <= 2'd0;
    end else if (released) begin
      old_pending <= 1'b1;
      old_count   <= 2'(REQUEST_CREDITS) - credit_count - {1'b0, request_credit};
    end else if (old_pending) begin
      if (old_count == 2'd0) begin
        old_pending <= 1'b0;
      end else if (request_credit) begin
        old_count <= old_count - 2'd1;
      end
    end
  end

  assign finished = old_pending && (old_count == 2'd0);

  always_ff @(posedge clock) begin
    if (start) begin
      deadline_count   <= job.deadline;
      deadline_reached <= job.deadline == 12'd0;
    end else if (!deadline_reached) begin
      deadline_count   <= deadline_count - 12'd1;
      deadline_reached <= deadline_count == 12'd1;
    end
  end

  // ==========================================================================
  // Read range
  // ==========================================================================

  logic [1:0]  plan_step;
  logic [11:0] bit_span;
  logic [7:0]  bottom_word;
  logic [7:0]  read_word;
  logic [7:0]  read_left;
  logic [7:0]  codeword_total;
  logic [12:5] bottom_bit;
  logic [8:0]  word_span;
  logic [8:0]  sram_words;

  assign codeword_total = 8'd240 - floor_point;
  assign bottom_bit     = 8'((mark_address - {1'b0, bit_span}) >> 5);
  assign word_span      = {1'b0, top_word - bottom_word} + 9'd1;
  assign sram_words     = word_span - {7'b0, history_count};

  always_ff @(posedge clock) begin
    if (start) begin
      plan_step <= 2'd0;
    end else if (phase == RUN && plan_step != 2'd3) begin
      plan_step <= plan_step + 2'd1;
    end
    if (phase == RUN && plan_step == 2'd0) begin
      bit_span <= {codeword_total, 4'b0000} + {4'b0000, codeword_total};
    end
    if (phase == RUN && plan_step == 2'd1) begin
      bottom_word <= bottom_bit;
    end
  end

  // ==========================================================================
  // Track buffer reads into the bit ring
  // ==========================================================================

  // The ring holds eight words in stream order, latest bit first: bit i of
  // slot s is stream bit 32s + i modulo 256. A word read from the track
  // buffer lands in the slot after the last one loaded. Eight slots cover
  // the four cycles a read is in flight at one word a cycle.
  logic [7:0][31:0] ring;
  logic [7:0]       read_position;
  logic [2:0]       load_slot;
  logic [9:0]       difference;
  logic [8:0]       available;
  logic [9:0]       committed;
  logic             read_launch;

  // Without history the read position starts inside the first word to
  // come, so the count of loaded bits not yet taken starts below zero
  assign available = difference[9] ? 9'd0 : difference[8:0];
  assign committed = {1'b0, available} + {1'b0, read_outstanding, 5'b0};

  // Reads start before the range is known; words read below the range are
  // never decoded
  assign read_launch = (phase == RUN) && ((plan_step != 2'd3) || (read_left != 8'd0))
                       && (committed <= 10'd224);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid       <= 1'b0;
      read_outstanding <= 4'd0;
    end else begin
      read_valid <= read_launch;
      case ({read_launch, read_data_valid})
        2'b10:   read_outstanding <= read_outstanding + 4'd1;
        2'b01:   read_outstanding <= read_outstanding - 4'd1;
        default: read_outstanding <= read_outstanding;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      read_word <= job.first_read;
    end else if (read_launch) begin
      read_word <= read_word - 8'd1;
    end
    if (start) begin
      read_left <= 8'd0;
    end else if (phase == RUN && plan_step == 2'd2) begin
      read_left <= (sram_words[8] || sram_words[7:0] <= read_left) ? 8'd0
                   : sram_words[7:0] - read_left - {7'b0, read_launch};
    end else if (read_launch) begin
      read_left <= (plan_step == 2'd3) ? read_left - 8'd1 : read_left + 8'd1;
    end
    read_address <= {track[0], read_word};
  end

  // The writer's words fill the first three slots
  always_ff @(posedge clock) begin
    if (start) begin
      ring[2:0] <= job.history_words;
    end else if (read_data_valid) begin
      ring[load_slot] <= read_data;
    end
  end

  // ==========================================================================
  // Codeword extraction
  // ==========================================================================

  typedef struct packed {
    logic [7:0]  codeword;
    logic [7:0]  low_codeword;
    logic        pair;
    logic        high_overlap;
    logic        low_overlap;
    logic        last;
    logic [15:0] high_data;
    logic        high_valid;
    logic [15:0] low_data;
    logic        low_valid;
  } decoded_t;

  logic [7:0]  next_codeword;
  logic [7:0]  codewords_left;

  decoded_t    decoded_queue [3];
  logic [1:0]  decoded_count;
  logic        decoded_pop;

  logic        take_two;
  logic        take_one;
  logic        extract_enable;

  // The decoders work on a registered extract, so that rotation and
  // decoding each have a cycle; room is judged with this cycle's decision
  logic        extract_valid;
  logic [33:0] extract_bits;
  logic [7:0]  extract_codeword;
  logic [7:0]  extract_low_codeword;
  logic        extract_pair;
  logic        extract_high_overlap;
  logic        extract_low_overlap;
  logic        extract_last;

  assign extract_enable = (phase == RUN)
                          && ({1'b0, decoded_count} + {2'b0, extract_valid} <= 3'd2);

  assign take_two = extract_enable && (available >= 9'd34) && (codewords_left >= 8'd2)
                    && next_codeword[0];

  // Single codewords only realign the pairs after codeword 239 and end the job
  assign take_one = extract_enable && !take_two && (available >= 9'd17)
                    && (codewords_left != 8'd0)
                    && (!next_codeword[0] || (next_codeword == 8'd239) || (codewords_left == 8'd1));

  logic [9:0] taken_bits;

  assign taken_bits = take_two ? 10'd34 : (take_one ? 10'd17 : 10'd0);

  always_ff @(posedge clock) begin
    if (start) begin
      read_position  <= {1'b0, job.start_position};
      load_slot      <= (job.history_count != 2'd0) ? 3'd3 : 3'd0;
      difference     <= (job.history_count != 2'd0) ? 10'd96 - {3'b000, job.start_position}
                                                     : 10'd0 - {3'b000, job.start_position};
      next_codeword  <= 8'd239;
      codewords_left <= 8'd240 - start_floor;
    end else begin
      if (read_data_valid) begin
        load_slot <= load_slot + 3'd1;
      end
      read_position <= read_position + taken_bits[7:0];
      difference    <= difference + (read_data_valid ? 10'd32 : 10'd0) - taken_bits;
      if (take_two) begin
        next_codeword  <= next_codeword - 8'd2;
        codewords_left <= codewords_left - 8'd2;
      end else if (take_one) begin
        next_codeword  <= next_codeword - 8'd1;
        codewords_left <= codewords_left - 8'd1;
      end
    end
  end

  // The 34 bits from the read position, rotated out of the ring with the
  // large steps first so that each stage keeps only the bits still needed
  logic [255:0] ring_bits;
  logic [160:0] rotate_128;
  logic [96:0]  rotate_64;
  logic [64:0]  rotate_32;
  logic [48:0]  rotate_16;
  logic [40:0]  rotate_8;
  logic [36:0]  rotate_4;
  logic [34:0]  rotate_2;
  logic [33:0]  latest;

  assign ring_bits = ring;

  always_comb begin
    for (int index = 0; index < 161; index++) begin
      rotate_128[index] = read_position[7] ? ring_bits[(index + 128) % 256] : ring_bits[index];
    end
    for (int index = 0; index < 97; index++) begin
      rotate_64[index] = read_position[6] ? rotate_128[index + 64] : rotate_128[index];
    end
    for (int index = 0; index < 65; index++) begin
      rotate_32[index] = read_position[5] ? rotate_64[index + 32] : rotate_64[index];
    end
    for (int index = 0; index < 49; index++) begin
      rotate_16[index] = read_position[4] ? rotate_32[index + 16] : rotate_32[index];
    end
    for (int index = 0; index < 41; index++) begin
      rotate_8[index] = read_position[3] ? rotate_16[index + 8] : rotate_16[index];
    end
    for (int index = 0; index < 37; index++) begin
      rotate_4[index] = read_position[2] ? rotate_8[index + 4] : rotate_8[index];
    end
    for (int index = 0; index < 35; index++) begin
      rotate_2[index] = read_position[1] ? rotate_4[index + 2] : rotate_4[index];
    end
    for (int index = 0; index < 34; index++) begin
      latest[index] = read_position[0] ? rotate_2[index + 1] : rotate_2[index];
    end
  end

  logic [7:0] new_low_codeword;

  assign new_low_codeword = take_two ? next_codeword - 8'd1 : next_codeword;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      extract_valid <= 1'b0;
    end else begin
      extract_valid <= take_two || take_one;
    end
  end

  always_ff @(posedge clock) begin
    extract_bits         <= latest;
    extract_codeword     <= next_codeword;
    extract_low_codeword <= new_low_codeword;
    extract_pair         <= take_two;
    extract_high_overlap <= next_codeword <= declaration_point;
    extract_low_overlap  <= new_low_codeword <= declaration_point;
    extract_last         <= new_low_codeword == floor_point;
  end

  // Two decoders on the extract
  decoded_t    decoded_new;
  logic [15:0] high_pair;
  logic        high_known;
  logic [15:0] low_pair;
  logic        low_known;

  codeword_decoder u_high_decoder (
    .codeword  (extract_bits[16:0]),
    .byte_pair (high_pair),
    .valid     (high_known)
  );

  codeword_decoder u_low_decoder (
    .codeword  (extract_bits[33:17]),
    .byte_pair (low_pair),
    .valid     (low_known)
  );

  assign decoded_new.codeword     = extract_codeword;
  assign decoded_new.low_codeword = extract_low_codeword;
  assign decoded_new.pair         = extract_pair;
  assign decoded_new.high_overlap = extract_high_overlap;
  assign decoded_new.low_overlap  = extract_low_overlap;
  assign decoded_new.last         = extract_last;
  assign decoded_new.high_data    = high_pair;
  assign decoded_new.high_valid   = high_known;
  assign decoded_new.low_data     = low_pair;
  assign decoded_new.low_valid    = low_known;

  // Three-entry queue of decoded pairs
  logic decoded_push;

  assign decoded_push = extract_valid && (phase == RUN);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      decoded_count <= 2'd0;
    end else if (phase != RUN) begin
      decoded_count <= 2'd0;
    end else begin
      case ({decoded_push, decoded_pop})
        2'b10:   decoded_count <= decoded_count + 2'd1;
        2'b01:   decoded_count <= decoded_count - 2'd1;
        default: decoded_count <= decoded_count;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (decoded_pop) begin
        if (decoded_push && 2'(slot) == decoded_count - 2'd1) begin
          decoded_queue[slot] <= decoded_new;
        end else if (slot < 2) begin
          decoded_queue[slot] <= decoded_queue[slot+1];
        end
      end else if (decoded_push && 2'(slot) == decoded_count) begin
        decoded_queue[slot] <= decoded_new;
      end
    end
  end

  // ==========================================================================
  // Forward read-back
  // ==========================================================================

  // Read-back waits for the first data write, unless that write lies at or
  // below D and must follow the read-back of its own word; then only that
  // word is read first. The data word of D goes first, then the flag word of
  // D's group, then the rest of the span, with the flag word of each lower
  // group read just ahead of its first data word.
  typedef enum logic [1:0] {
    BACK_FIRST,
    BACK_FLAG,
    BACK_DATA,
    BACK_DONE
  } back_stage_t;

  logic             first_write;
  back_stage_t      back_stage;
  logic [5:0]       back_word;
  logic [1:0]       back_group;
  back_stage_t      return_stage;
  logic [5:0]       return_word;
  logic [1:0]       return_group;
  logic             flag_returned;
  logic [1:0][63:0] flag_words;
  logic             more_data;
  logic [63:0]      return_head;
  logic [63:0]      return_next;
  logic [1:0]       return_count;
  logic [1:0]       data_outstanding;
  logic             return_pop;
  logic             back_launch;
  logic             back_is_data;
  logic             back_want;
  logic             return_is_flag;
  logic             return_is_data;

  always_ff @(posedge clock) begin
    if (start) begin
      more_data <= job.job.declaration_point[7:2] != start_floor[7:2];
    end
  end

  assign back_is_data   = (back_stage == BACK_FIRST) || (back_stage == BACK_DATA);
  assign back_want      = (phase == RUN) && (back_stage != BACK_DONE)
                          && (!first_write || ((declaration_point[7:2] == 6'd59) && (back_stage == BACK_FIRST)))
                          && (!back_is_data
                              || ({1'b0, data_outstanding} + {1'b0, return_count} < 3'(RETURN_DEPTH)));
  assign return_is_flag = return_stage == BACK_FLAG;
  assign return_is_data = return_valid && !return_is_flag;

  // Returns come back in the order of the reads, so their kinds follow the
  // same sequence one step behind
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      back_stage          <= BACK_DONE;
      return_stage        <= BACK_DONE;
      flag_returned       <= 1'b0;
      return_count        <= 2'd0;
      data_outstanding    <= 2'd0;
      returns_outstanding <= 3'd0;
    end else if (start) begin
      back_stage    <= BACK_FIRST;
      return_stage  <= BACK_FIRST;
      flag_returned <= 1'b0;
      return_count  <= 2'd0;
    end else begin
      if (phase != RUN) begin
        back_stage <= BACK_DONE;
      end else if (back_launch) begin
        case (back_stage)
          BACK_FIRST: back_stage <= BACK_FLAG;
          BACK_FLAG:  back_stage <= !more_data ? BACK_DONE
                                    : ((back_word[5:4] != back_group) ? BACK_FLAG : BACK_DATA);
          BACK_DATA:  back_stage <= (back_word == floor_point[7:2]) ? BACK_DONE
                                    : ((back_word[3:0] == 4'd0) ? BACK_FLAG : BACK_DATA);
          default:    back_stage <= BACK_DONE;
        endcase
      end
      if (return_valid) begin
        case (return_stage)
          BACK_FIRST: return_stage <= BACK_FLAG;
          BACK_FLAG:  return_stage <= (return_word[5:4] != return_group) ? BACK_FLAG : BACK_DATA;
          default:    return_stage <= (return_word[3:0] == 4'd0) ? BACK_FLAG : BACK_DATA;
        endcase
      end
      if (return_valid && return_is_flag) begin
        flag_returned <= 1'b1;
      end
      case ({return_is_data, return_pop})
        2'b10:   return_count <= return_count + 2'd1;
        2'b01:   return_count <= return_count - 2'd1;
        default: return_count <= return_count;
      endcase
      case ({back_launch && back_is_data, return_is_data})
        2'b10:   data_outstanding <= data_outstanding + 2'd1;
        2'b01:   data_outstanding <= data_outstanding - 2'd1;
        default: data_outstanding <= data_outstanding;
      endcase
      case ({back_launch, return_valid})
        2'b10:   returns_outstanding <= returns_outstanding + 3'd1;
        2'b01:   returns_outstanding <= returns_outstanding - 3'd1;
        default: returns_outstanding <= returns_outstanding;
      endcase
    end
  end

  // Two flag words suffice. The word of group g - 2 is read after the last
  // data word of g - 1, and the return depth holds that read back until
  // every codeword of group g has been decided.
  always_ff @(posedge clock) begin
    if (start) begin
      back_word    <= job.job.declaration_point[7:2];
      back_group   <= job.job.declaration_point[7:6];
      return_word  <= job.job.declaration_point[7:2];
      return_group <= job.job.declaration_point[7:6];
    end else begin
      if (back_launch && back_is_data) begin
        back_word <= back_word - 6'd1;
      end
      if (back_launch && back_stage == BACK_FLAG) begin
        back_group <= back_group - 2'd1;
      end
      if (return_is_data) begin
        return_word <= return_word - 6'd1;
      end
      if (return_valid && return_is_flag) begin
        return_group                <= return_group - 2'd1;
        flag_words[return_group[0]] <= return_data;
      end
    end
  end

  // Read-back words queue with the oldest in a fixed register, so that the
  // compare sees no read mux
  always_ff @(posedge clock) begin
    if (return_pop) begin
      return_head <= (return_count == 2'd2) ? return_next : return_data;
      if (return_is_data && return_count == 2'd2) begin
        return_next <= return_data;
      end
    end else if (return_is_data) begin
      if (return_count == 2'd0) begin
        return_head <= return_data;
      end else begin
        return_next <= return_data;
      end
    end
  end

  // ==========================================================================
  // Decisions
  // ==========================================================================

  decoded_t   head;
  logic       head_valid;
  logic [7:0] high_codeword;
  logic [7:0] low_codeword;
  logic [5:0] data_word;
  logic       step_a_done;
  logic       request_free;

  assign head          = decoded_queue[0];
  assign head_valid    = (phase == RUN) && (decoded_count != 2'd0);
  assign high_codeword = head.codeword;
  assign low_codeword  = head.low_codeword;
  assign data_word     = high_codeword[7:2];
  assign request_free  = queue_count != 2'd2;

  // Step A: data lanes and the engine's own invalid window
  logic        a_emit;
  logic        a_back_done;
  logic        a_fire;
  logic [63:0] lane_data;
  logic [31:0] lane_stash;
  logic        lane_stashed;
  logic [7:0]  stash_high;
  logic [1:0]  stash_low;
  logic        pair_writes;
  logic [1:0]  write_low;
  logic        word_ends;
  logic [31:0] invalid_queue;
  logic [5:0]  invalid_count;
  logic [5:0]  count_first;
  logic [5:0]  count_second;
  logic        trip_high;
  logic        trip_low;
  logic [7:0]  trip_codeword;

  // Lanes at or below D keep the forward data already written, because the
  // flags decide them. Only the first write, which must come early, carries
  // such lanes, and it follows the read-back of its word.
  assign pair_writes   = first_write || !head.high_overlap;
  assign write_low     = (first_write || !head.low_overlap) ? low_codeword[1:0] : high_codeword[1:0];
  assign word_ends     = (low_codeword[1:0] == 2'd0) || first_write || head.last;
  assign a_emit        = word_ends && (pair_writes || lane_stashed);
  assign a_back_done   = !(first_write && head.low_overlap) || (back_stage == BACK_DONE)
                         || ((back_stage != BACK_FIRST) && (back_word < data_word));
  assign a_fire        = head_valid && !abandon_now && !step_a_done && a_back_done
                         && (!a_emit || (request_free && !back_want));

  // Pairs start at an odd codeword, so a stash only ever holds lanes 3 and 2
  always_comb begin
    lane_data = {lane_stash, 32'b0};
    for (int lane = 0; lane < 4; lane++) begin
      if (lane[1:0] == high_codeword[1:0]) begin
        lane_data[16*lane +: 16] = head.high_data;
      end else if (head.pair && lane[1:0] == low_codeword[1:0]) begin
        lane_data[16*lane +: 16] = head.low_data;
      end
    end
  end

  // The last W validities move down one place per codeword, entering at
  // place W - 1 and leaving at place 0. The count stays below H until it
  // trips, so it is compared with H - 1 and H - 2 a cycle ahead.
  logic count_one_short;
  logic count_two_short;
  logic first_adds;
  logic first_keeps;
  logic second_adds;

  assign count_first  = invalid_count + {5'b0, !head.high_valid} - {5'b0, invalid_queue[0]};
  assign count_second = count_first + {5'b0, !head.low_valid} - {5'b0, invalid_queue[1]};
  assign first_adds   = !head.high_valid && !invalid_queue[0];
  assign first_keeps  = !head.high_valid == invalid_queue[0];
  assign second_adds  = !head.low_valid && !invalid_queue[1];
  assign trip_high    = count_one_short && first_adds;
  assign trip_low     = head.pair && !trip_high && second_adds
                        && ((count_one_short && first_keeps) || (count_two_short && first_adds));
  assign trip         = a_fire && (trip_high || trip_low);

  always_ff @(posedge clock) begin
    if (start) begin
      invalid_queue   <= 32'b0;
      invalid_count   <= 6'd0;
      count_one_short <= job.threshold == 6'd1;
      count_two_short <= job.threshold == 6'd2;
      lane_stashed    <= 1'b0;
      first_write     <= 1'b1;
    end else if (a_fire) begin
      for (int place = 0; place < 32; place++) begin
        if (head.pair) begin
          if (6'(place) == window_size - 6'd1) begin
            invalid_queue[place] <= !head.low_valid;
          end else if (6'(place) == window_size - 6'd2) begin
            invalid_queue[place] <= !head.high_valid;
          end else if (place < 30) begin
            invalid_queue[place] <= invalid_queue[place+2];
          end
        end else begin
          if (6'(place) == window_size - 6'd1) begin
            invalid_queue[place] <= !head.high_valid;
          end else if (place < 31) begin
            invalid_queue[place] <= invalid_queue[place+1];
          end
        end
      end
      invalid_count   <= head.pair ? count_second : count_first;
      count_one_short <= (head.pair ? count_second : count_first) == threshold - 6'd1;
      count_two_short <= (head.pair ? count_second : count_first) == threshold - 6'd2;
      if (word_ends) begin
        lane_stashed <= 1'b0;
        first_write  <= 1'b0;
      end else if (pair_writes) begin
        lane_stash   <= lane_data[63:32];
        lane_stashed <= 1'b1;
        stash_low    <= write_low;
        if (!lane_stashed) begin
          stash_high <= high_codeword;
        end
      end
    end
    if (trip) begin
      trip_codeword <= trip_high ? high_codeword : low_codeword;
    end
  end

  // Step B: erasure flags
  logic        b_forward_ready;
  logic        b_emit;
  logic        b_fire;
  logic [15:0] forward_high_data;
  logic [15:0] forward_low_data;
  logic        forward_high_flag;
  logic        forward_low_flag;
  logic        high_flag;
  logic        low_flag;
  logic [63:0] flag_bits;
  logic [63:0] flag_merged;
  logic        flag_accumulated;
  logic [5:0]  flag_high_bit;
  logic [5:0]  flag_low_bit;
  logic [1:0]  flag_word;
  logic [7:0]  flag_next;
  logic        decision_slot;
  logic [63:0] flag_current;

  assign forward_high_data = return_head[16*high_codeword[1:0] +: 16];
  assign forward_low_data  = return_head[16*low_codeword[1:0] +: 16];
  // Both codewords of a pair share one flag word. Its slot is kept in a
  // register rather than taken from the queue head, which keeps the word
  // select off the head's path.
  assign flag_current      = flag_words[decision_slot];
  assign forward_high_flag = flag_current[high_codeword[5:0]];
  assign forward_low_flag  = flag_current[low_codeword[5:0]];

  assign high_flag = head.high_overlap
                     ? !(head.high_valid && !forward_high_flag && (head.high_data == forward_high_data))
                     : !head.high_valid;
  assign low_flag  = head.low_overlap
                     ? !(head.low_valid && !forward_low_flag && (head.low_data == forward_low_data))
                     : !head.low_valid;

  assign b_forward_ready = !head.low_overlap || (flag_returned && (return_count != 2'd0));
  assign b_emit          = (low_codeword[5:0] == 6'd0) || head.last;
  assign b_fire          = head_valid && !abandon_now && (step_a_done || (a_fire && !trip))
                           && b_forward_ready
                           && (!b_emit || (request_free && !back_want && !(a_fire && a_emit)));

  always_comb begin
    flag_merged = flag_bits;
    flag_merged[high_codeword[5:0]] = high_flag;
    if (head.pair) begin
      flag_merged[low_codeword[5:0]] = low_flag;
    end
  end

  assign decoded_pop        = b_fire;
  assign return_pop         = (b_fire && head.low_overlap && ((low_codeword[1:0] == 2'd0) || head.last))
                              || ((phase != RUN) && (return_count != 2'd0));
  assign decisions_complete = b_fire && head.last;

  always_ff @(posedge clock) begin
    if (start) begin
      step_a_done      <= 1'b0;
      flag_accumulated <= 1'b0;
      flag_next        <= 8'd239;
      decision_slot    <= job.job.declaration_point[6];
    end else begin
      if (b_fire) begin
        step_a_done <= 1'b0;
      end else if (a_fire) begin
        step_a_done <= 1'b1;
      end
      if (b_fire && b_emit && head.low_overlap) begin
        decision_slot <= !decision_slot;
      end
      if (b_fire) begin
        flag_next <= low_codeword - 8'd1;
        if (b_emit) begin
          flag_accumulated <= 1'b0;
        end else begin
          flag_bits        <= flag_merged;
          flag_accumulated <= 1'b1;
          flag_low_bit     <= low_codeword[5:0];
          flag_word        <= low_codeword[7:6];
          if (!flag_accumulated) begin
            flag_high_bit <= high_codeword[5:0];
          end
        end
      end else if (flush_fire) begin
        flag_accumulated <= 1'b0;
      end
    end
  end

  // Erase range after a trip, min(L, e) to min(239, e + W - 1 + G), or
  // after an abandon, L up to the first undecided codeword. Stashed lanes
  // were never written, so an abandon erases them as well. A displaced job
  // abandoned below L has nothing left to erase.
  logic [8:0] trip_limit;

  assign trip_limit = {1'b0, trip_codeword} + {3'b0, window_size} + {5'b0, guard} - 9'd1;
  assign erase_skip = !tripped && (erase_base < loss_point);

  always_ff @(posedge clock) begin
    if (phase == RUN) begin
      erase_base <= lane_stashed ? stash_high : flag_next;
      tripped    <= trip;
    end
    if (phase == FLUSH) begin
      erase_bottom <= (tripped && trip_codeword < loss_point) ? trip_codeword : loss_point;
      if (!tripped) begin
        erase_top <= erase_base;
      end else if (trip_limit > 9'd239) begin
        erase_top <= 8'd239;
      end else begin
        erase_top <= trip_limit[7:0];
      end
    end
    if (phase == FLUSH && flush_fire) begin
      if (!tripped) begin
        erase_word <= erase_base[7:6];
      end else if (trip_limit > 9'd239) begin
        erase_word <= 2'd3;
      end else begin
        erase_word <= trip_limit[7:6];
      end
    end else if (erase_fire) begin
      erase_word <= erase_word - 2'd1;
    end
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  // Read-backs go ahead of the decisions' writes, which keeps the choice
  // between them shallow
  logic           flush_needed;
  logic           a_send;
  logic           b_send;
  logic           send;
  align_request_t next_request;

  assign flush_needed = flag_accumulated;
  assign a_send       = a_fire && a_emit;
  assign b_send       = b_fire && b_emit;
  assign flush_fire   = (phase == FLUSH) && (!flush_needed || request_free);
  assign erase_fire   = (phase == ERASE) && request_free;
  assign back_launch  = back_want && request_free;
  assign send         = a_send || b_send || back_launch || (flush_fire && flush_needed) || erase_fire;

  // Data word w of track t is at {p, t, w[5:2]} in buffer (t + w) mod 4.
  // The source is chosen from state alone and the decisions only enable
  // the queue: a read-back goes first, and while step A still has a word
  // to emit, step B cannot send.
  always_comb begin
    next_request       = '0;
    next_request.write = 1'b1;
    if (phase == FLUSH) begin
      next_request.macro     = track[1:0] + flag_word;
      next_request.address   = {parity, track, 4'hF};
      next_request.data      = flag_bits;
      next_request.mask_low  = flag_low_bit;
      next_request.mask_high = flag_high_bit;
    end else if (phase == ERASE) begin
      next_request.macro     = track[1:0] + erase_word;
      next_request.address   = {parity, track, 4'hF};
      next_request.data      = {64{1'b1}};
      next_request.mask_low  = (erase_word == erase_bottom[7:6]) ? erase_bottom[5:0] : 6'd0;
      next_request.mask_high = (erase_word == erase_top[7:6]) ? erase_top[5:0] : 6'd63;
    end else if (back_want) begin
      next_request.write = 1'b0;
      if (back_is_data) begin
        next_request.macro   = track[1:0] + back_word[1:0];
        next_request.address = {parity, track, back_word[5:2]};
      end else begin
        next_request.macro   = track[1:0] + back_group;
        next_request.address = {parity, track, 4'hF};
      end
    end else if (a_emit && !step_a_done) begin
      next_request.macro     = track[1:0] + data_word[1:0];
      next_request.address   = {parity, track, data_word[5:2]};
      next_request.data      = lane_data;
      next_request.mask_low  = {pair_writes ? write_low : stash_low, 4'b0000};
      next_request.mask_high = {lane_stashed ? stash_high[1:0] : high_codeword[1:0], 4'b1111};
    end else begin
      next_request.macro     = track[1:0] + low_codeword[7:6];
      next_request.address   = {parity, track, 4'hF};
      next_request.data      = flag_merged;
      next_request.mask_low  = low_codeword[5:0];
      next_request.mask_high = flag_accumulated ? flag_high_bit : high_codeword[5:0];
    end
  end


  // Two-entry request queue. The head goes out whenever the alignment
  // buffers hold a free entry for this engine; a returned credit counts in
  // its own cycle.
  typedef struct packed {
    logic        write;
    logic [1:0]  macro;
    logic [3:0]  row;
    logic [63:0] data;
    logic [5:0]  low;
    logic [5:0]  high;
  } queued_t;

  queued_t     queue_head;
  queued_t     queue_next;
  queued_t     queue_new;
  logic        transfer;

  assign queue_new.write = next_request.write;
  assign queue_new.macro = next_request.macro;
  assign queue_new.row   = next_request.address[3:0];
  assign queue_new.data  = next_request.data;
  assign queue_new.low   = next_request.mask_low;
  assign queue_new.high  = next_request.mask_high;

  assign transfer = (queue_count != 2'd0) && ((credit_count != 2'd0) || request_credit);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      credit_count <= 2'(REQUEST_CREDITS);
    end else begin
      case ({transfer, request_credit})
        2'b10:   credit_count <= credit_count - 2'd1;
        2'b01:   credit_count <= credit_count + 2'd1;
        default: credit_count <= credit_count;
      endcase
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_count <= 2'd0;
    end else begin
      case ({send, transfer})
        2'b10:   queue_count <= queue_count + 2'd1;
        2'b01:   queue_count <= queue_count - 2'd1;
        default: queue_count <= queue_count;
      endcase
    end
  end

  // The free entry takes the new request whether or not it is sent, which
  // keeps the decisions off the entries' enables; only the count follows
  // them
  always_ff @(posedge clock) begin
    if (transfer) begin
      queue_head <= (queue_count == 2'd2) ? queue_next : queue_new;
      if (queue_count == 2'd2) begin
        queue_next <= queue_new;
      end
    end else if (queue_count == 2'd0) begin
      queue_head <= queue_new;
    end else if (queue_count == 2'd1) begin
      queue_next <= queue_new;
    end
  end

  // The track and parity part of the address comes from the job registers
  assign request_valid     = transfer;
  assign request.write     = queue_head.write;
  assign request.macro     = queue_head.macro;
  assign request.address   = {parity, track, queue_head.row};
  assign request.data      = queue_head.data;
  assign request.mask_low  = queue_head.low;
  assign request.mask_high = queue_head.high;

endmodule
