diff --git a/rtl/abalone_tra.sv b/rtl/abalone_tra.sv
index b184043..d656953 100644
--- a/rtl/abalone_tra.sv
+++ b/rtl/abalone_tra.sv
@@ -102,6 +102,8 @@ module abalone_tra
   settings_t       settings;
   status_t         status;
   counter_events_t events;
+  logic [4:0]      sync_waiting_count;
+  logic [4:0]      backlog_full_count;
 
   register_ring u_register_ring (
     .clk_core       (clk_core),
@@ -115,7 +117,9 @@ module abalone_tra
     .ring_out_frame (ring_out_frame),
     .settings       (settings),
     .status         (status),
-    .events         (events)
+    .events         (events),
+    .sync_waiting_count (sync_waiting_count),
+    .backlog_full_count (backlog_full_count)
   );
 
   // ==========================================================================
@@ -166,11 +170,15 @@ module abalone_tra
   job_t [TRACK_COUNT-1:0]            post_job;
   logic [TRACK_COUNT-1:0]            loss_event;
   logic [TRACK_COUNT-1:0]            missed_event;
+  logic [TRACK_COUNT-1:0]            sync_waiting;
   logic [TRACK_COUNT-1:0]            forward_valid;
   align_request_t [TRACK_COUNT-1:0]  forward_request;
   logic [TRACK_COUNT-1:0][3:0]       forward_pending;
   logic [TRACK_COUNT-1:0]            forward_pop;
   logic [TRACK_COUNT-1:0][2:0]       interval_count;
+  logic [TRACK_COUNT-1:0]            interval_end;
+  logic [TRACK_COUNT-1:0]            interval_hold;
+  logic [TRACK_COUNT-1:0]            backlog_loss;
   logic [TRACK_COUNT-1:0][5:0]       words_posted;
   logic [TRACK_COUNT-1:0]            final_state;
   logic [TRACK_COUNT-1:0]            cut_valid;
@@ -257,7 +265,8 @@ module abalone_tra
       .post_valid     (post_valid[track]),
       .post_job       (post_job[track]),
       .loss_event     (loss_event[track]),
-      .missed_event   (missed_event[track])
+      .missed_event   (missed_event[track]),
+      .sync_waiting   (sync_waiting[track])
     );
 
     track_merge #(
@@ -282,6 +291,8 @@ module abalone_tra
       .forward_pending       (forward_pending[track]),
       .forward_pop           (forward_pop[track]),
       .interval_count        (interval_count[track]),
+      .interval_end          (interval_end[track]),
+      .interval_hold         (interval_hold[track]),
       .words_posted          (words_posted[track]),
       .final_state           (final_state[track])
     );
@@ -495,6 +506,8 @@ module abalone_tra
     .joined_mask    (joined_mask),
     .record_done    (record_done),
     .interval_count (interval_count),
+    .interval_end   (interval_end),
+    .interval_hold  (interval_hold),
     .words_posted   (words_posted),
     .final_state    (final_state),
     .job_pending    (job_pending),
@@ -512,7 +525,8 @@ module abalone_tra
     .c1_ready       (c1_ready),
     .erased_event   (erased_event),
     .data_set_event (data_set_event),
-    .overrun_count  (overrun_count)
+    .overrun_count  (overrun_count),
+    .backlog_loss   (backlog_loss)
   );
 
   // ==========================================================================
@@ -539,4 +553,23 @@ module abalone_tra
     events.record_started      = record_started;
   end
 
+  // Events of the record end, one track a cycle
+  logic [TRACK_COUNT-1:0] sync_waiting_joined;
+  logic                   sync_waiting_taken;
+  logic                   backlog_full_taken;
+
+  assign sync_waiting_joined = sync_waiting & joined_mask;
+
+  event_serializer u_event_serializer (
+    .clock      (clk_core),
+    .reset_n    (core_reset_n),
+    .sync_event (sync_waiting_joined),
+    .loss_event (backlog_loss),
+    .sync_count (sync_waiting_taken),
+    .loss_count (backlog_full_taken)
+  );
+
+  assign sync_waiting_count = {4'd0, sync_waiting_taken};
+  assign backlog_full_count = {4'd0, backlog_full_taken};
+
 endmodule
diff --git a/rtl/aligner.sv b/rtl/aligner.sv
index 16e832d..fc91011 100644
--- a/rtl/aligner.sv
+++ b/rtl/aligner.sv
@@ -17,6 +17,8 @@ module aligner
 
   // Track progress
   input  logic [TRACK_COUNT-1:0][2:0]          interval_count,
+  input  logic [TRACK_COUNT-1:0]               interval_end,
+  output logic [TRACK_COUNT-1:0]               interval_hold,
   input  logic [TRACK_COUNT-1:0][5:0]          words_posted,
   input  logic [TRACK_COUNT-1:0]               final_state,
   input  logic [TRACK_COUNT-1:0]               job_pending,
@@ -40,7 +42,8 @@ module aligner
   // Counter events
   output logic [TRACK_COUNT-1:0]               erased_event,
   output logic                                 data_set_event,
-  output logic [4:0]                           overrun_count
+  output logic [4:0]                           overrun_count,
+  output logic [TRACK_COUNT-1:0]               backlog_loss
 );
 
   // ==========================================================================
@@ -58,8 +61,10 @@ module aligner
   logic                    set_start;
   logic                    set_end;
   logic [5:0]              fetch_row;
+  logic [TRACK_COUNT-1:0]  set_absent;
 
-  // Interval numbers are compared with the data set number modulo 8
+  // Intervals ended and not yet sent, from the interval count that the
+  // merge holds at a backlog of 7
   logic [TRACK_COUNT-1:0][2:0] ahead;
 
   always_comb begin
@@ -68,14 +73,63 @@ module aligner
     end
   end
 
+  // Backlog limit
+  logic [TRACK_COUNT-1:0] set_taken;
+  logic [TRACK_COUNT-1:0] backlog_full;
+  logic [TRACK_COUNT-1:0] backlog_lost;
+
+  always_comb begin
+    for (int track = 0; track < TRACK_COUNT; track++) begin
+      set_taken[track]     = set_end && !set_absent[track];
+      interval_hold[track] = backlog_full[track] && !set_taken[track];
+      backlog_loss[track]  = interval_end[track] && interval_hold[track];
+    end
+  end
+
+  // The merges hold their interval count on this registered term, so that
+  // no path runs from the merges to the aligner and back in one cycle. It
+  // is exact because a track's interval ends lie about 2,000 cycles apart.
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      backlog_full <= '0;
+    end else begin
+      for (int track = 0; track < TRACK_COUNT; track++) begin
+        backlog_full[track] <= (ahead[track] == 3'd7) && !set_taken[track];
+      end
+    end
+  end
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      backlog_lost <= '0;
+    end else if (record_started) begin
+      backlog_lost <= '0;
+    end else begin
+      backlog_lost <= backlog_lost | backlog_loss;
+    end
+  end
+
+  // A track that has ended and is absent from one data set stays absent,
+  // since its difference wraps as the data sets go on
   always_ff @(posedge clock) begin
     for (int track = 0; track < TRACK_COUNT; track++) begin
       present[track]     <= joined_mask[track]
-                            && (!final_state[track] || ((ahead[track] != 3'd0) && (ahead[track] <= 3'd4)));
-      finished[track]    <= (ahead[track] != 3'd0) && (ahead[track] <= 3'd4)
-                            && !(job_pending[track] && (ahead[track] == 3'd1));
-      overrun_now[track] <= ((ahead[track] == 3'd2) && ({1'b0, words_posted[track]} + 7'd2 > {1'b0, fetch_row}))
-                            || ((ahead[track] >= 3'd3) && (ahead[track] <= 3'd5));
+                            && !(final_state[track] && ((ahead[track] == 3'd0) || set_absent[track]));
+      finished[track]    <= (ahead[track] != 3'd0) && !(job_pending[track] && (ahead[track] == 3'd1));
+      overrun_now[track] <= backlog_lost[track] || (ahead[track] >= 3'd3)
+                            || ((ahead[track] == 3'd2) && !final_state[track]
+                                && ({1'b0, words_posted[track]} + 7'd2 > {1'b0, fetch_row}));
+    end
+  end
+
+  always_ff @(posedge clock) begin
+    if (reset_n) begin
+      for (int track = 0; track < TRACK_COUNT; track++) begin
+        if (interval_end[track]) begin
+          assert (interval_hold[track] == ((ahead[track] == 3'd7) && !set_taken[track]))
+            else $error("track %0d interval end against a stale backlog limit", track);
+        end
+      end
     end
   end
 
@@ -121,10 +175,10 @@ module aligner
     end
   end
 
-  logic [TRACK_COUNT-1:0] set_absent;
-
   always_ff @(posedge clock) begin
-    if (set_start) begin
+    if (record_started) begin
+      set_absent <= '0;
+    end else if (set_start) begin
       set_absent <= ~present;
     end
   end
diff --git a/rtl/counter_bank.sv b/rtl/counter_bank.sv
index 9d8daac..e49c3d1 100644
--- a/rtl/counter_bank.sv
+++ b/rtl/counter_bank.sv
@@ -10,6 +10,8 @@ module counter_bank
   input  logic            reset_n,
   input  logic            scan_enable,
   input  counter_events_t events,
+  input  logic [4:0]      sync_waiting_count,
+  input  logic [4:0]      backlog_full_count,
   input  logic            clear,
   input  logic [7:0]      read_address,
   output logic [15:0]     read_data
@@ -24,6 +26,8 @@ module counter_bank
   logic [15:0]     missed [TRACK_COUNT];
   logic [15:0]     misc   [MISC_COUNT];
   logic [4:0]      misc_amount [MISC_COUNT];
+  logic [15:0]     sync_waiting;
+  logic [15:0]     backlog_full;
 
   logic [15:0]     losses_read;
   logic [15:0]     erased_read;
@@ -189,6 +193,23 @@ module counter_bank
     end
   end
 
+  // SYNC_WAITING and BACKLOG_FULL run on the core clock, since no gate of the
+  // bank opens for their events. Their counts arrive registered and they take
+  // the clear without the sample stage, so a count in the cycle of the clear
+  // is discarded, as an event in the clear's cycle is for the others.
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      sync_waiting <= 16'd0;
+      backlog_full <= 16'd0;
+    end else if (clear) begin
+      sync_waiting <= 16'd0;
+      backlog_full <= 16'd0;
+    end else begin
+      sync_waiting <= saturating_add(sync_waiting, sync_waiting_count);
+      backlog_full <= saturating_add(backlog_full, backlog_full_count);
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Read mux, two stages
   // --------------------------------------------------------------------------
@@ -199,6 +220,10 @@ module counter_bank
     missed_read <= missed[read_address[3:0]];
     if (read_address[3:0] < 4'(MISC_COUNT)) begin
       misc_read <= misc[read_address[2:0]];
+    end else if (read_address[3:0] == 4'h5) begin
+      misc_read <= sync_waiting;
+    end else if (read_address[3:0] == 4'h6) begin
+      misc_read <= backlog_full;
     end else begin
       misc_read <= 16'd0;
     end
diff --git a/rtl/event_serializer.sv b/rtl/event_serializer.sv
new file mode 100644
index 0000000..d7e073b
--- /dev/null
+++ b/rtl/event_serializer.sv
@@ -0,0 +1,58 @@
+// ============================================================================
+// event_serializer.sv
+// Per-track counter events taken one track a cycle
+// ============================================================================
+
+module event_serializer
+  import tra_pkg::*;
+(
+  input  logic                   clock,
+  input  logic                   reset_n,
+  input  logic [TRACK_COUNT-1:0] sync_event,
+  input  logic [TRACK_COUNT-1:0] loss_event,
+  output logic                   sync_count,
+  output logic                   loss_count
+);
+
+  // One pending flag for each track and kind holds an event until the
+  // track's turn. A track's events of one kind lie at least an interval
+  // apart, which is far longer than the 16 cycles of a round.
+  logic [3:0]             turn;
+  logic [TRACK_COUNT-1:0] turn_track;
+  logic [TRACK_COUNT-1:0] sync_pending;
+  logic [TRACK_COUNT-1:0] loss_pending;
+
+  always_comb begin
+    for (int track = 0; track < TRACK_COUNT; track++) begin
+      turn_track[track] = (turn == 4'(track));
+    end
+  end
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      turn         <= 4'd0;
+      sync_pending <= '0;
+      loss_pending <= '0;
+      sync_count   <= 1'b0;
+      loss_count   <= 1'b0;
+    end else begin
+      turn         <= turn + 4'd1;
+      sync_pending <= sync_event | (sync_pending & ~turn_track);
+      loss_pending <= loss_event | (loss_pending & ~turn_track);
+      sync_count   <= sync_pending[turn];
+      loss_count   <= loss_pending[turn];
+    end
+  end
+
+  always_ff @(posedge clock) begin
+    if (reset_n) begin
+      for (int track = 0; track < TRACK_COUNT; track++) begin
+        assert (!(sync_event[track] && sync_pending[track] && !turn_track[track]))
+          else $error("track %0d sync mark while one is pending", track);
+        assert (!(loss_event[track] && loss_pending[track] && !turn_track[track]))
+          else $error("track %0d backlog loss while one is pending", track);
+      end
+    end
+  end
+
+endmodule
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 60f033a..f4438fb 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -39,7 +39,7 @@ module register_file
   localparam logic [7:0]  ADDRESS_TRACK_ENABLE = 8'h02;
   localparam logic [7:0]  ADDRESS_STATUS       = 8'h03;
   localparam logic [7:0]  ADDRESS_CLEAR        = 8'h04;
-  localparam logic [7:0]  ADDRESS_RECORDS      = 8'h44;
+  localparam logic [7:0]  ADDRESS_BACKLOG_FULL = 8'h46;
 
   localparam logic [31:0] IDENTITY             = 32'h5452_0000 + 32'(ENGINE_COUNT);
   localparam logic [7:0]  ENGINE_MASK          = 8'((1 << ENGINE_COUNT) - 1);
@@ -87,7 +87,7 @@ module register_file
 
   assign select_settings   = (access_address <= ADDRESS_CLEAR);
   assign select_counter    = ((access_address[7:4] >= 4'h1) && (access_address[7:4] <= 4'h3))
-                          || ((access_address[7:4] == 4'h4) && (access_address <= ADDRESS_RECORDS));
+                          || ((access_address[7:4] == 4'h4) && (access_address <= ADDRESS_BACKLOG_FULL));
   assign mapped            = select_settings || select_counter;
 
   assign loss_fits         = (access_data[31:20] == 12'd0)
diff --git a/rtl/register_ring.sv b/rtl/register_ring.sv
index 4718b28..6844183 100644
--- a/rtl/register_ring.sv
+++ b/rtl/register_ring.sv
@@ -17,7 +17,9 @@ module register_ring
   output logic            ring_out_frame,
   output settings_t       settings,
   input  status_t         status,
-  input  counter_events_t events
+  input  counter_events_t events,
+  input  logic [4:0]      sync_waiting_count,
+  input  logic [4:0]      backlog_full_count
 );
 
   // Ring side
@@ -109,6 +111,8 @@ module register_ring
     .reset_n      (core_reset_n),
     .scan_enable  (scan_enable),
     .events       (events),
+    .sync_waiting_count (sync_waiting_count),
+    .backlog_full_count (backlog_full_count),
     .clear        (counter_clear),
     .read_address (access_address),
     .read_data    (counter_read_data)
diff --git a/rtl/track_framer.sv b/rtl/track_framer.sv
index d8c64d8..3f056c8 100644
--- a/rtl/track_framer.sv
+++ b/rtl/track_framer.sv
@@ -55,7 +55,8 @@ module track_framer
 
   // Counter events
   output logic        loss_event,
-  output logic        missed_event
+  output logic        missed_event,
+  output logic        sync_waiting
 );
 
   typedef enum logic [1:0] {
@@ -102,6 +103,10 @@ module track_framer
   assign sync_late      = search_allowed && !sync_early && late_mark && (late_kind == 2'b11);
   assign sync_found     = sync_early || sync_late;
 
+  // Sync mark while the record end waits, counted and otherwise ignored
+  assign sync_waiting   = (mode == DONE) && bits_valid
+                          && ((early_mark && (early_kind == 2'b11)) || (late_mark && (late_kind == 2'b11)));
+
   // Resync or closing mark in the window around the predicted position
   logic early_in_window;
   logic late_in_window;
diff --git a/rtl/track_merge.sv b/rtl/track_merge.sv
index 1edefc3..442e876 100644
--- a/rtl/track_merge.sv
+++ b/rtl/track_merge.sv
@@ -38,6 +38,8 @@ module track_merge
 
   // Progress for the aligner
   output logic [2:0]     interval_count,
+  output logic           interval_end,
+  input  logic           interval_hold,
   output logic [5:0]     words_posted,
   output logic           final_state
 );
@@ -131,6 +133,7 @@ module track_merge
   logic        load_erase;
 
   assign process_end = end_pending && last_seen;
+  assign interval_end = process_end;
 
   // A popped slot loads again in the next cycle, which keeps the pop out of
   // the load decision
@@ -314,7 +317,9 @@ module track_merge
         last_seen      <= 1'b0;
         lost           <= 1'b0;
         parity         <= !parity;
-        interval_count <= interval_count + 3'd1;
+        if (!interval_hold) begin
+          interval_count <= interval_count + 3'd1;
+        end
         words_posted   <= 6'd0;
         if (pending_final) begin
           active      <= 1'b0;
