# ============================================================================
# route_detail.tcl
# Fill cells and detailed routing
# ============================================================================

source flow/load.tcl
set ::clock_tree_built 1
load_checkpoint 9_groute
set_propagated_clock [all_clocks]

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_ROUTING_LAYERS
set block  [ord::get_db_block]
set prefix $REPORTS_DIR/10_route

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------

# Decap and fill go in ahead of routing, so the router sees the final rows
# and keeps its wires clear of the decap cells' Metal1.
filler_placement [concat $DECAP_CELLS $FILL_CELLS]
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route -output_drc $prefix.drc.rpt \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -or_seed 1 -verbose 1

set violations 0
if {[file exists $prefix.drc.rpt]} {
  set report [open $prefix.drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
}
set antennas [check_antennas -report_file $prefix.antennas.txt]
set wiring   [check_wiring]

set report [open $prefix.summary.txt w]
puts $report [format "%-32s %8d" "router violations" $violations]
puts $report [format "%-32s %8d" "antenna violations" $antennas]
puts $report [format "%-32s %8d" "wiring faults" $wiring]
puts $report [format "%-32s %8d" "instances" [llength [$block getInsts]]]
close $report

save_checkpoint 10_route
