# ============================================================================
# settings.tcl
# Settings and checkpoints of the timing ECO
# ============================================================================

source flow/load.tcl

# ----------------------------------------------------------------------------
# Frozen base and constraints
# ----------------------------------------------------------------------------

set ECO_BASE_DIR            [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/flow"}]
set ECO_SDC_FILE            [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "eco/abalone_tra_func.sdc"}]
set PYTHON                  [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]

# ----------------------------------------------------------------------------
# Pass-through outputs
# ----------------------------------------------------------------------------

set ECO_MOVED_PORTS         pass_out_*
set ECO_STAGE_2_REGISTERS   u_pass_through.stage_2_*
set ECO_PORT_BUFFER         sg13g2_buf_2
set ECO_NAME_PREFIX         eco_

# ----------------------------------------------------------------------------
# Repair and routing
# ----------------------------------------------------------------------------

set ECO_HOLD_MARGIN         0.05

# Width in um added to held clock wires in the route's view, by layer
# (LAYER:UM); a variant's own settings may set it first
if {![info exists ECO_CLOCK_GUARD]} {
  set ECO_CLOCK_GUARD       {}
}
# The functional ECO's setup repair aims above zero: its new paths cross the
# die on long wires, and the sign-off times the slow corner with 1.12 times
# the nominal capacitance, which read one such path 0.72 ns slower than this
# flow's own final timing
set ECO_SETUP_MARGIN        0.6
# The functional ECO's hold margin covers the sign-off's fast corner, which
# reads its wires with less capacitance than this flow's extraction: one
# new scan input that this flow timed at +0.051 ns read -0.003 ns there
set ECO_FIX_HOLD_MARGIN     0.1
set ECO_FIX_SETUP_MARGIN    0.3
set ECO_FIX_SCAN_HOLD_MARGIN 0.08
# The closing stage on the routed layout: setup margin at the slow corner
# with the sign-off's wire capacitance, the least gain that a sizing step
# must bring, the most steps, and the cell that goes ahead of a hold end
set ECO_CLOSE_SETUP_MARGIN  0.3
set ECO_CLOSE_LEAST_GAIN    0.002
set ECO_CLOSE_MOST_CHANGES  400
set ECO_CLOSE_HOLD_BUFFER   sg13g2_dlygate4sd1_1
set ECO_ANTENNA_ROUNDS      3

# ----------------------------------------------------------------------------
# Functional ECO
# ----------------------------------------------------------------------------

set ECO_FIX_PREFIX          eco_fix_
set ECO_CLOCK_REACH         40
set ECO_CLOCK_PARENT_REACH  500
set ECO_CLOCK_WIRE_COST     0.0005
set ECO_CLOCK_JOIN_TOLERANCE 0.1
set ECO_CLOCK_COPY_COST     0.05
# A new load joins a buffered copy of its function only where that copy's
# driver had this much setup slack at the start, if any copy has
set ECO_COPY_SLACK          0.5
# A function carried on this many buffered copies or more is a tree (the
# core reset, on 64): its new loads go in groups under new branch buffers
set ECO_TREE_COPIES         32
set ECO_TREE_GROUP          7
set ECO_TREE_REACH          60
set ECO_TREE_BUFFER         sg13g2_buf_4
set ECO_SCAN_ENABLE_REACH   150
set CLOCK_FANOUT_LIMIT      8
set ECO_PLACE_REACH         20
set ECO_DECAP_REACH         10
set ECO_DECAP_ROUNDS        10
set ECO_MOVE_OLD_CELLS      [expr {[info exists ::env(ECO_MOVE_OLD_CELLS)] ? $::env(ECO_MOVE_OLD_CELLS) : 0}]

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

proc load_eco_checkpoint {odb} {
  set ::clock_tree_built 1
  read_libraries
  read_db $odb
  read_constraints $::ECO_SDC_FILE
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER -clock $::CLOCK_ROUTING_LAYERS
}

# Extracted wires reach the timer only through a SPEF file. The constraints
# are read again after it, so that the port budgets' reference register is
# chosen on the extracted wires.
proc time_extracted {spef} {
  extract_parasitics -ext_model_file $::RCX_RULES
  write_spef $spef
  read_spef $spef
  read_constraints $::ECO_SDC_FILE
  set_propagated_clock [all_clocks]
}

proc slack_line {label} {
  format "%-24s %10.3f %12.3f %10.3f %12.3f" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
}
