# ============================================================================
# route.tcl
# Detailed routing of the touched nets and antennas
# ============================================================================

source eco/settings.tcl
load_eco_checkpoint $RESULTS_DIR/2_repair.odb

set block  [ord::get_db_block]
set prefix $REPORTS_DIR/3_route

proc route_detail {report} {
  detailed_route -output_drc $report \
    -bottom_routing_layer $::MIN_ROUTING_LAYER -top_routing_layer $::MAX_ROUTING_LAYER \
    -or_seed 1 -verbose 1
}

proc violations {report} {
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    while {[gets $file line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $file
  }
  return $count
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The router keeps the sound wires of the base and lays only the nets whose
# wires the repair stage took up.
route_detail $prefix.drc.rpt
set antennas [check_antennas -report_file $prefix.antennas.txt]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Long rerouted nets can break the antenna rules again. Each round adds
# diodes on the global routes and routes in detail once more.
set round 0
while {$antennas > 0 && $round < $ECO_ANTENNA_ROUNDS} {
  incr round
  repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
  route_detail $prefix.drc.rpt
  set antennas [check_antennas -report_file $prefix.antennas.txt]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $prefix.summary.txt w]
puts $report [format "%-32s %8d" "router violations" [violations $prefix.drc.rpt]]
puts $report [format "%-32s %8d" "antenna violations" $antennas]
puts $report [format "%-32s %8d" "antenna rounds" $round]
puts $report [format "%-32s %8d" "wiring faults" [check_wiring]]
puts $report [format "%-32s %8d" "instances" [llength [$block getInsts]]]
close $report

save_checkpoint 3_route
