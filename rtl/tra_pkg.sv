// ============================================================================
// tra_pkg.sv
// Shared constants and types of the aligner
// ============================================================================

package tra_pkg;

  // Sizes
  localparam int ENGINE_COUNT = 6;
  localparam int TRACK_COUNT  = 16;
  localparam int BUFFER_COUNT = 8;
  localparam int ALIGN_COUNT  = 4;

  // Ring settings held in the core domain
  typedef struct packed {
    logic [5:0]  window;
    logic [5:0]  threshold;
    logic [3:0]  guard;
    logic [15:0] track_enable;
  } settings_t;

  // Core state read through STATUS
  typedef struct packed {
    logic [15:0] present;
    logic        record_active;
    logic        record_closing;
    logic [7:0]  engine_busy;
  } status_t;

  // Counter events, one cycle each
  typedef struct packed {
    logic [15:0] loss;
    logic [15:0] erased;
    logic [15:0] missed;
    logic        data_set;
    logic [4:0]  overrun_count;
    logic [4:0]  job_posted_count;
    logic [3:0]  job_abandoned_count;
    logic        record_started;
  } counter_events_t;

endpackage
