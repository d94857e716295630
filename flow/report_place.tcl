# ============================================================================
# report_place.tcl
# Placed timing and a global-route congestion estimate
# ============================================================================

source flow/load.tcl
load_checkpoint 7_place

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Slack figures, worst paths, and the ends within a tenth of the period by
# unit, named by the first level of the endpoint's instance path
proc report_timing_set {prefix} {
  report_wns -digits 3                > $prefix.wns.txt
  report_tns -digits 3               >> $prefix.wns.txt
  report_worst_slack -max -digits 3  >> $prefix.wns.txt
  report_worst_slack -min -digits 3  >> $prefix.wns.txt
  report_checks -path_delay max -group_path_count 10 -sort_by_slack \
    -fields {fanout capacitance slew} -digits 3 > $prefix.setup_paths.txt
  report_checks -path_delay max -group_path_count 100000 -format end -digits 3 \
    -slack_max $::REPORT_SLACK_MAX            > $prefix.setup_ends.txt

  set units [dict create]
  set ends [open $prefix.setup_ends.txt]
  while {[gets $ends line] >= 0} {
    if {![regexp {^(\S+)(?:\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> end required arrival slack]} {
      continue
    }
    set unit [lindex [split $end ./] 0]
    set unit [regsub {\[\d+\]$} $unit {[*]}]
    if {![dict exists $units $unit]} {
      dict set units $unit [list 0 0.0 0.0]
    }
    lassign [dict get $units $unit] count worst total
    if {$count == 0} {
      set worst $slack
    }
    dict set units $unit [list [incr count] [expr {min($worst, $slack)}] [expr {$total + min(0.0, $slack)}]]
  }
  close $ends

  set report [open $prefix.units.txt w]
  puts $report [format "%-32s %8s %10s %12s" unit "ends" "worst" "negative"]
  foreach {unit figures} [lsort -stride 2 -real -index {1 1} $units] {
    lassign $figures count worst total
    puts $report [format "%-32s %8d %10.3f %12.3f" $unit $count $worst $total]
  }
  close $report
}

# ----------------------------------------------------------------------------
# Timing at the slow corner on placement wires, ideal clocks
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set prefix $REPORTS_DIR/7_place
report_timing_set $prefix
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $prefix.hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.txt
check_setup -verbose > $prefix.check_setup.txt

# ----------------------------------------------------------------------------
# Congestion and timing on global routes
# ----------------------------------------------------------------------------

global_route -congestion_report_file $prefix.congestion.rpt -allow_congestion

# Edges over their adjusted capacity, and the tracks that they lack
set edges  0
set excess 0
set worst  0
set file [open $prefix.congestion.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage over]} {
    incr edges
    incr excess $over
    set worst [expr {max($worst, $over)}]
  }
}
close $file
set report [open $REPORTS_DIR/7_groute.congestion.txt w]
puts $report [format "%-36s %8d" "gcell edges over adjusted capacity" $edges]
puts $report [format "%-36s %8d" "tracks lacking on them" $excess]
puts $report [format "%-36s %8d" "tracks lacking on the worst edge" $worst]
close $report

estimate_parasitics -global_routing
report_timing_set $REPORTS_DIR/7_groute
