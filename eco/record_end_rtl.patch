diff --git a/rtl/abalone_tra.sv b/rtl/abalone_tra.sv
index b184043..787f7ec 100644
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
@@ -166,11 +170,13 @@ module abalone_tra
   job_t [TRACK_COUNT-1:0]            post_job;
   logic [TRACK_COUNT-1:0]            loss_event;
   logic [TRACK_COUNT-1:0]            missed_event;
+  logic [TRACK_COUNT-1:0]            sync_waiting_event;
   logic [TRACK_COUNT-1:0]            forward_valid;
   align_request_t [TRACK_COUNT-1:0]  forward_request;
   logic [TRACK_COUNT-1:0][3:0]       forward_pending;
   logic [TRACK_COUNT-1:0]            forward_pop;
   logic [TRACK_COUNT-1:0][2:0]       interval_count;
+  logic [TRACK_COUNT-1:0]            interval_end;
   logic [TRACK_COUNT-1:0][5:0]       words_posted;
   logic [TRACK_COUNT-1:0]            final_state;
   logic [TRACK_COUNT-1:0]            cut_valid;
@@ -257,7 +263,8 @@ module abalone_tra
       .post_valid     (post_valid[track]),
       .post_job       (post_job[track]),
       .loss_event     (loss_event[track]),
-      .missed_event   (missed_event[track])
+      .missed_event   (missed_event[track]),
+      .sync_waiting_event (sync_waiting_event[track])
     );
 
     track_merge #(
@@ -282,6 +289,7 @@ module abalone_tra
       .forward_pending       (forward_pending[track]),
       .forward_pop           (forward_pop[track]),
       .interval_count        (interval_count[track]),
+      .interval_end          (interval_end[track]),
       .words_posted          (words_posted[track]),
       .final_state           (final_state[track])
     );
@@ -495,6 +503,7 @@ module abalone_tra
     .joined_mask    (joined_mask),
     .record_done    (record_done),
     .interval_count (interval_count),
+    .interval_end   (interval_end),
     .words_posted   (words_posted),
     .final_state    (final_state),
     .job_pending    (job_pending),
@@ -512,7 +521,8 @@ module abalone_tra
     .c1_ready       (c1_ready),
     .erased_event   (erased_event),
     .data_set_event (data_set_event),
-    .overrun_count  (overrun_count)
+    .overrun_count  (overrun_count),
+    .backlog_full_count (backlog_full_count)
   );
 
   // ==========================================================================
@@ -539,4 +549,23 @@ module abalone_tra
     events.record_started      = record_started;
   end
 
+  // One sync mark of each waiting track. The sum is registered here, since
+  // the framers lie across the die from the counter bank.
+  logic [4:0] sync_waiting_sum;
+
+  always_comb begin
+    sync_waiting_sum = 5'd0;
+    for (int track = 0; track < TRACK_COUNT; track++) begin
+      sync_waiting_sum = sync_waiting_sum + {4'b0, sync_waiting_event[track]};
+    end
+  end
+
+  always_ff @(posedge clk_core or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      sync_waiting_count <= 5'd0;
+    end else begin
+      sync_waiting_count <= sync_waiting_sum;
+    end
+  end
+
 endmodule
diff --git a/rtl/aligner.sv b/rtl/aligner.sv
index 16e832d..cbd15f4 100644
--- a/rtl/aligner.sv
+++ b/rtl/aligner.sv
@@ -17,6 +17,7 @@ module aligner
 
   // Track progress
   input  logic [TRACK_COUNT-1:0][2:0]          interval_count,
+  input  logic [TRACK_COUNT-1:0]               interval_end,
   input  logic [TRACK_COUNT-1:0][5:0]          words_posted,
   input  logic [TRACK_COUNT-1:0]               final_state,
   input  logic [TRACK_COUNT-1:0]               job_pending,
@@ -40,7 +41,8 @@ module aligner
   // Counter events
   output logic [TRACK_COUNT-1:0]               erased_event,
   output logic                                 data_set_event,
-  output logic [4:0]                           overrun_count
+  output logic [4:0]                           overrun_count,
+  output logic [4:0]                           backlog_full_count
 );
 
   // ==========================================================================
@@ -62,20 +64,48 @@ module aligner
   // Interval numbers are compared with the data set number modulo 8
   logic [TRACK_COUNT-1:0][2:0] ahead;
 
+  // Backlog: intervals ended by the merge and not yet sent. It is kept as
+  // ahead plus an offset, which goes up by one for each data set that did
+  // not count the track down and down by one for each interval end lost at
+  // a backlog of 7, so that the interval counts and the data set number
+  // keep their meaning.
+  logic [TRACK_COUNT-1:0][2:0] skipped;
+  logic [TRACK_COUNT-1:0][2:0] backlog;
+  logic [TRACK_COUNT-1:0]      backlog_full;
+  logic [TRACK_COUNT-1:0]      set_absent;
+
   always_comb begin
     for (int track = 0; track < TRACK_COUNT; track++) begin
       ahead[track] = interval_count[track] - set_index;
+      backlog[track]      = ahead[track] + skipped[track];
+      backlog_full[track] = interval_end[track] && (backlog[track] == 3'd7)
+                            && !(set_end && !set_absent[track]);
     end
   end
 
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      skipped <= '0;
+    end else if (record_started) begin
+      skipped <= '0;
+    end else begin
+      for (int track = 0; track < TRACK_COUNT; track++) begin
+        skipped[track] <= skipped[track] + {2'b00, set_end && set_absent[track]}
+                          - {2'b00, backlog_full[track]};
+      end
+    end
+  end
+
+  // A present track has an offset only after it lost an interval end. Its
+  // data sets then read intervals that belong to later ones, so its rows
+  // are erased until the record ends.
   always_ff @(posedge clock) begin
     for (int track = 0; track < TRACK_COUNT; track++) begin
-      present[track]     <= joined_mask[track]
-                            && (!final_state[track] || ((ahead[track] != 3'd0) && (ahead[track] <= 3'd4)));
-      finished[track]    <= (ahead[track] != 3'd0) && (ahead[track] <= 3'd4)
-                            && !(job_pending[track] && (ahead[track] == 3'd1));
-      overrun_now[track] <= ((ahead[track] == 3'd2) && ({1'b0, words_posted[track]} + 7'd2 > {1'b0, fetch_row}))
-                            || ((ahead[track] >= 3'd3) && (ahead[track] <= 3'd5));
+      present[track]     <= joined_mask[track] && (!final_state[track] || (backlog[track] != 3'd0));
+      finished[track]    <= (backlog[track] != 3'd0) && !(job_pending[track] && (backlog[track] == 3'd1));
+      overrun_now[track] <= (backlog[track] >= 3'd3) || (skipped[track] != 3'd0)
+                            || ((backlog[track] == 3'd2) && !final_state[track]
+                                && ({1'b0, words_posted[track]} + 7'd2 > {1'b0, fetch_row}));
     end
   end
 
@@ -121,8 +151,6 @@ module aligner
     end
   end
 
-  logic [TRACK_COUNT-1:0] set_absent;
-
   always_ff @(posedge clock) begin
     if (set_start) begin
       set_absent <= ~present;
@@ -220,6 +248,29 @@ module aligner
     end
   end
 
+  // Interval ends lost at a full backlog. The losses are registered by track
+  // before they are summed, since the interval ends and the backlog already
+  // fill the cycle.
+  logic [TRACK_COUNT-1:0] backlog_full_event;
+  logic [4:0]             backlog_full_sum;
+
+  always_comb begin
+    backlog_full_sum = 5'd0;
+    for (int track = 0; track < TRACK_COUNT; track++) begin
+      backlog_full_sum = backlog_full_sum + {4'b0, backlog_full_event[track]};
+    end
+  end
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      backlog_full_event <= '0;
+      backlog_full_count <= 5'd0;
+    end else begin
+      backlog_full_event <= backlog_full;
+      backlog_full_count <= backlog_full_sum;
+    end
+  end
+
   // ==========================================================================
   // Fetch bank
   // ==========================================================================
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
index d8c64d8..ccbd6b1 100644
--- a/rtl/track_framer.sv
+++ b/rtl/track_framer.sv
@@ -55,13 +55,17 @@ module track_framer
 
   // Counter events
   output logic        loss_event,
-  output logic        missed_event
+  output logic        missed_event,
+  output logic        sync_waiting_event
 );
 
+  // DONE holds a track that missed the join, WAITING one that ended or
+  // left the record
   typedef enum logic [1:0] {
     SEARCH,
     ACTIVE,
-    DONE
+    DONE,
+    WAITING
   } mode_t;
 
   mode_t       mode;
@@ -102,6 +106,12 @@ module track_framer
   assign sync_late      = search_allowed && !sync_early && late_mark && (late_kind == 2'b11);
   assign sync_found     = sync_early || sync_late;
 
+  // Sync marks while the record end waits, counted and otherwise ignored
+  logic sync_waiting;
+
+  assign sync_waiting   = (mode == WAITING) && bits_valid
+                          && ((early_mark && (early_kind == 2'b11)) || (late_mark && (late_kind == 2'b11)));
+
   // Resync or closing mark in the window around the predicted position
   logic early_in_window;
   logic late_in_window;
@@ -276,7 +286,7 @@ module track_framer
         end
         ACTIVE: begin
           if (decided && (ends_record || leaves_record)) begin
-            mode <= DONE;
+            mode <= WAITING;
           end
         end
         default: begin
@@ -384,6 +394,7 @@ module track_framer
       post_valid    <= 1'b0;
       loss_event    <= 1'b0;
       missed_event  <= 1'b0;
+      sync_waiting_event <= 1'b0;
     end else begin
       joined        <= sync_found;
       closing_found <= found && (found_kind == 2'b10);
@@ -393,6 +404,7 @@ module track_framer
       post_valid    <= found && (lost || !at_predicted);
       loss_event    <= declare || (decided && mark_loss);
       missed_event  <= missed;
+      sync_waiting_event <= sync_waiting;
     end
   end
 
diff --git a/rtl/track_merge.sv b/rtl/track_merge.sv
index 1edefc3..6509a48 100644
--- a/rtl/track_merge.sv
+++ b/rtl/track_merge.sv
@@ -38,6 +38,7 @@ module track_merge
 
   // Progress for the aligner
   output logic [2:0]     interval_count,
+  output logic           interval_end,
   output logic [5:0]     words_posted,
   output logic           final_state
 );
@@ -131,6 +132,7 @@ module track_merge
   logic        load_erase;
 
   assign process_end = end_pending && last_seen;
+  assign interval_end = process_end;
 
   // A popped slot loads again in the next cycle, which keeps the pop out of
   // the load decision
