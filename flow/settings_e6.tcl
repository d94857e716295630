# ============================================================================
# settings_e6.tcl
# Layout settings of the six-engine derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set LEVEL_NAME              abalone_tra_e6
set SDC_FILE                constraints/abalone_tra_e6_func.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die from the first synthesis of the complete six-engine RTL, 4.287 mm2 of
# cells and macros at 62% of the core, 1.4 times wider than high; frozen at
# its RTL freeze
set DIE_SIZE                {3138.24 2241.54}

set PASS_OUT_HALF           east

# The track-buffer column stands 160 um from the west edge, leaving room for
# the port wiring, and the front ends beside it in the open centre with the
# dispatcher and engines that take their history and jobs. At 400 um, as in
# the base, the front ends, crossbar and dispatcher stayed west of the column,
# and their buses to the engines overflowed the channels' mouths.
set FRONT_END_WIDTH         160.0

# The aligner's fetch, queued and output banks (some 3,300 flops) stand
# between the alignment buffers and the C1 pins. In a 200 um strip they ran
# the whole height of the die, and their wires overflowed the strip's
# vertical tracks; 400 um holds them beside the alignment-buffer column.
set C1_STAGE_WIDTH          400.0

# The east macros' west edges stand half a gcell into their gcells: at 1.4
# or 1.9 um in, the gcell under an alignment buffer's corner kept three to
# five vertical tracks for six or seven wires to the buffer's pins
set MACRO_GCELL_OFFSET      3.84

# The alignment-buffer channels filled with the writer's held queues and
# selects, and some 3,000 nets crossed the lower channel's west mouth, where
# the two buffers' write ports need about 200
set ALIGN_CHANNEL_DENSITY   20
set ALIGN_PORT_BAND         40.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Repair aims 0.15 ns over the flow's slack: the sign-off's slow corner,
# with 12% more wire capacitance, read the dispatcher's grant paths to the
# six engines' job registers 0.13 ns slower than the flow did
set SETUP_SLACK_MARGIN      0.15

# The repair on extracted wires aims higher: the core reset reaches the
# engines' clock gates through some 6 ns of repeated wire, which the
# sign-off's slow corner read 0.385 ns slower than the flow's extraction
set FINAL_SETUP_MARGIN      0.5

# Write port registers at their alignment-buffer pins, so that each
# channel's clock leaves stay inside it
set ALIGN_PORT_REGISTERS    1

# Placement swells cells where the global route crowds, so that the mouths
# of the track-buffer channels keep room for the read and job buses
set GPL_ROUTABILITY_DRIVEN  1

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Branches of the tree crossed the alignment-buffer column, whose memories
# leave only horizontal Metal5 free, and ran round its ends: up to 1.2 mm
# more wire than planned, which made the lower channel's registers the
# latest sinks after routing
set CLOCK_CHANNEL_TAPS      1

# ----------------------------------------------------------------------------
# Global route estimate
# ----------------------------------------------------------------------------

# The read buses of six engines leave the track-buffer channels on the
# horizontal layers, which keep less in reserve than in the base
set ROUTING_LAYER_ADJUSTMENT {
  Metal2 0.35
  Metal3 0.10
  Metal4 0.15
  Metal5 0.05
}
