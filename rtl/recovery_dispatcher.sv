// ============================================================================
// recovery_dispatcher.sv
// Job queue and engine and port grant
// ============================================================================

module recovery_dispatcher
  import tra_pkg::*;
(
  input  logic                                 clock,
  input  logic                                 reset_n,
  input  logic                                 scan_enable,

  // Posts from the framers, whose job fields hold until the next mark
  input  logic [TRACK_COUNT-1:0]               post_valid,
  input  job_t [TRACK_COUNT-1:0]               post_job,

  // Writer state and settings taken at grant
  input  history_t [TRACK_COUNT-1:0]           history,
  input  logic [5:0]                           window_size,
  input  logic [5:0]                           threshold,
  input  logic [3:0]                           guard,

  // Engines
  output logic [ENGINE_COUNT-1:0]              engine_start,
  output engine_job_t                          engine_job,
  input  logic [ENGINE_COUNT-1:0]              engine_released,
  input  logic [ENGINE_COUNT-1:0]              engine_finished,
  input  logic [ENGINE_COUNT-1:0]              engine_abandoned,

  // Assignment for the crossbar
  output logic [ENGINE_COUNT-1:0]              engine_active,
  output logic [ENGINE_COUNT-1:0][2:0]         engine_buffer,
  output logic [ENGINE_COUNT-1:0]              engine_port_a,

  // Jobs waiting or running, per track
  output logic [TRACK_COUNT-1:0]               job_pending,

  // Counter events
  output logic [4:0]                           job_posted_count,
  output logic [3:0]                           job_abandoned_count
);

  // ==========================================================================
  // Queue, one entry per track
  // ==========================================================================

  logic [TRACK_COUNT-1:0]        waiting;
  logic [TRACK_COUNT-1:0][10:0]  post_time;
  logic [10:0]                   now;
  logic                          queue_clock;
  logic                          queue_clock_enable;

  // older[i][j], i < j: job i was posted before job j
  logic [TRACK_COUNT-1:0][TRACK_COUNT-1:0] older;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      now <= 11'd0;
    end else begin
      now <= now + 11'd1;
    end
  end

  always_ff @(posedge queue_clock) begin
    for (int track = 0; track < TRACK_COUNT; track++) begin
      if (post_valid[track]) begin
        post_time[track] <= now;
      end
    end
  end

  // Jobs of one cycle are ordered lower track first
  always_ff @(posedge queue_clock or negedge reset_n) begin
    if (!reset_n) begin
      older <= '0;
    end else begin
      for (int first = 0; first < TRACK_COUNT; first++) begin
        for (int second = first + 1; second < TRACK_COUNT; second++) begin
          if (post_valid[second]) begin
            older[first][second] <= 1'b1;
          end else if (post_valid[first]) begin
            older[first][second] <= 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Oldest job and lowest free engine
  // ==========================================================================

  logic [TRACK_COUNT-1:0]  oldest;
  logic [TRACK_COUNT-1:0]  first_posted;
  logic [TRACK_COUNT-1:0]  chosen;
  logic                    any_waiting;
  logic                    bypass;
  logic [ENGINE_COUNT-1:0] chosen_engine;
  logic                    any_free;
  logic                    grant_now;
  logic [3:0]              chosen_track;

  always_comb begin
    for (int track = 0; track < TRACK_COUNT; track++) begin
      oldest[track] = waiting[track];
      for (int other = 0; other < TRACK_COUNT; other++) begin
        if (other < track) begin
          if (waiting[other] && older[other][track]) begin
            oldest[track] = 1'b0;
          end
        end else if (other > track) begin
          if (waiting[other] && !older[track][other]) begin
            oldest[track] = 1'b0;
          end
        end
      end
    end
  end

  // With no job waiting, a job just posted is granted at once, lowest
  // track first
  always_comb begin
    first_posted = '0;
    for (int track = TRACK_COUNT - 1; track >= 0; track--) begin
      if (post_valid[track]) begin
        first_posted        = '0;
        first_posted[track] = 1'b1;
      end
    end
  end

  assign any_waiting = waiting != '0;
  assign bypass      = !any_waiting && (post_valid != '0);
  assign chosen      = any_waiting ? oldest : first_posted;

  always_comb begin
    chosen_engine = '0;
    any_free      = 1'b0;
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      if (!engine_active[engine] && !any_free) begin
        chosen_engine[engine] = 1'b1;
        any_free              = 1'b1;
      end
    end
  end

  always_comb begin
    chosen_track = 4'd0;
    for (int track = 0; track < TRACK_COUNT; track++) begin
      if (chosen[track]) begin
        chosen_track = 4'(track);
      end
    end
  end

  assign grant_now = (any_waiting || bypass) && any_free;

  // Post times, order and engine assignment. The gate also opens in reset,
  // so that the order takes its reset value even where no reset edge is seen.
  assign queue_clock_enable = (post_valid != '0) || grant_now || (engine_released != '0) || !reset_n;

  clock_gate u_queue_gate (
    .clock       (clock),
    .enable      (queue_clock_enable),
    .test_enable (scan_enable),
    .gated_clock (queue_clock)
  );

  // ==========================================================================
  // Engine and port state
  // ==========================================================================

  logic [BUFFER_COUNT-1:0]       port_b_busy;
  logic [BUFFER_COUNT-1:0]       port_a_busy;
  logic [ENGINE_COUNT-1:0][3:0]  engine_track;
  logic [ENGINE_COUNT-1:0][3:0]  finishing_track;
  logic [BUFFER_COUNT-1:0]       chosen_pair;
  logic [2:0]                    chosen_buffer;
  logic                          chosen_port_a;

  always_comb begin
    for (int buffer = 0; buffer < BUFFER_COUNT; buffer++) begin
      chosen_pair[buffer] = chosen[2*buffer] || chosen[2*buffer+1];
    end
  end

  assign chosen_buffer = chosen_track[3:1];
  assign chosen_port_a = (chosen_pair & port_b_busy) != '0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      waiting       <= '0;
      job_pending   <= '0;
      engine_active <= '0;
      port_b_busy   <= '0;
      port_a_busy   <= '0;
    end else begin
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        if (engine_finished[engine]) begin
          job_pending[finishing_track[engine]] <= 1'b0;
        end
        if (engine_released[engine]) begin
          engine_active[engine] <= 1'b0;
          if (engine_port_a[engine]) begin
            port_a_busy[engine_buffer[engine]] <= 1'b0;
          end else begin
            port_b_busy[engine_buffer[engine]] <= 1'b0;
          end
        end
      end
      if (grant_now) begin
        for (int track = 0; track < TRACK_COUNT; track++) begin
          if (chosen[track]) begin
            waiting[track] <= 1'b0;
          end
        end
        for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
          if (chosen_engine[engine]) begin
            engine_active[engine] <= 1'b1;
          end
        end
        for (int buffer = 0; buffer < BUFFER_COUNT; buffer++) begin
          if (chosen_pair[buffer]) begin
            if (chosen_port_a) begin
              port_a_busy[buffer] <= 1'b1;
            end else begin
              port_b_busy[buffer] <= 1'b1;
            end
          end
        end
      end
      for (int track = 0; track < TRACK_COUNT; track++) begin
        if (post_valid[track]) begin
          waiting[track]     <= !(bypass && grant_now && first_posted[track]);
          job_pending[track] <= 1'b1;
        end
      end
    end
  end

  // A released engine's last requests may still wait at the alignment
  // buffers, so its track stays pending until the engine reports the job
  // finished
  always_ff @(posedge queue_clock) begin
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      if (engine_released[engine]) begin
        finishing_track[engine] <= engine_track[engine];
      end
      if (grant_now && chosen_engine[engine]) begin
        engine_track[engine]  <= chosen_track;
        engine_buffer[engine] <= chosen_buffer;
        engine_port_a[engine] <= chosen_port_a;
      end
    end
  end

  // ==========================================================================
  // Grant register
  // ==========================================================================

  logic [3:0]  grant_track;
  job_t        grant_job;
  logic [10:0] grant_post_time;
  logic [10:0] grant_time;
  logic [10:0] grant_age;
  history_t    grant_history;
  logic [5:0]  grant_window;
  logic [5:0]  grant_threshold;
  logic [3:0]  grant_guard;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      engine_start <= '0;
    end else begin
      engine_start <= grant_now ? chosen_engine : '0;
    end
  end

  // Fields are selected by the one-hot choice, which keeps a just-posted
  // job's path short
  job_t        chosen_job;
  logic [10:0] chosen_post_time;
  history_t    chosen_history;

  always_comb begin
    chosen_job       = '0;
    chosen_post_time = '0;
    chosen_history   = '0;
    for (int track = 0; track < TRACK_COUNT; track++) begin
      if (chosen[track]) begin
        chosen_job       = chosen_job | post_job[track];
        chosen_post_time = chosen_post_time | post_time[track];
        chosen_history   = chosen_history | history[track];
      end
    end
  end

  // The grant loads every cycle and counts only with its start pulse
  always_ff @(posedge clock) begin
    grant_track     <= chosen_track;
    grant_job       <= chosen_job;
    grant_post_time <= bypass ? now : chosen_post_time;
    grant_time      <= now;
    grant_history   <= chosen_history;
    grant_window    <= window_size;
    grant_threshold <= threshold;
    grant_guard     <= guard;
  end

  // ==========================================================================
  // History position
  // ==========================================================================

  // The writer's three words cover bit M - 1 whenever the grant follows the
  // mark closely; the engine then starts decoding inside them.
  logic [12:0] mark_before;
  logic [7:0]  top_word;
  logic [4:0]  drop;
  logic [7:0]  distance;
  logic        use_history;
  logic [11:0] deadline;

  assign mark_before = grant_job.mark_address - 13'd1;
  assign top_word    = mark_before[12:5];
  assign drop        = ~mark_before[4:0];
  assign distance    = grant_history.word_index - top_word;
  assign use_history = distance <= 8'd2;

  // The engine counts down from its first running cycle, which comes three
  // cycles plus the job's wait after the input register takes the mark's
  // last bit
  assign grant_age = grant_time - grant_post_time;
  assign deadline  = 12'(DEADLINE_CYCLES - 4) - {1'b0, grant_age};

  always_comb begin
    engine_job.track          = grant_track;
    engine_job.job            = grant_job;
    engine_job.deadline       = deadline[11] ? 12'd0 : deadline;
    engine_job.window         = grant_window;
    engine_job.threshold      = grant_threshold;
    engine_job.guard          = grant_guard;
    engine_job.history_words  = {grant_history.second_last, grant_history.last, grant_history.partial};
    engine_job.history_count  = use_history ? 2'd3 - distance[1:0] : 2'd0;
    engine_job.start_position = use_history ? {distance[1:0], drop} : {2'b00, drop};
    engine_job.first_read     = use_history ? grant_history.word_index - 8'd3 : top_word;
    engine_job.top_word       = top_word;
  end

  // ==========================================================================
  // Counter events
  // ==========================================================================

  logic [4:0] posted_sum;
  logic [3:0] abandoned_sum;

  always_comb begin
    posted_sum = 5'd0;
    for (int track = 0; track < TRACK_COUNT; track++) begin
      posted_sum = posted_sum + {4'b0, post_valid[track]};
    end
    abandoned_sum = 4'd0;
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      abandoned_sum = abandoned_sum + {3'b0, engine_abandoned[engine]};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      job_posted_count    <= 5'd0;
      job_abandoned_count <= 4'd0;
    end else begin
      job_posted_count    <= posted_sum;
      job_abandoned_count <= abandoned_sum;
    end
  end

  // A track buffer never holds more than two jobs
  always_ff @(posedge clock) begin
    if (reset_n && grant_now) begin
      assert (!(port_a_busy[chosen_buffer] && port_b_busy[chosen_buffer]))
        else $error("both ports of track buffer %0d busy at grant", chosen_buffer);
    end
  end

endmodule
