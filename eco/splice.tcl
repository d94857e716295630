# ============================================================================
# splice.tcl
# Held and rerouted wiring joined and checked
# ============================================================================

source eco/settings.tcl

set step   [expr {[info exists ::env(ECO_ROUTE_STEP)] ? $::env(ECO_ROUTE_STEP) : "3"}]
set prefix $REPORTS_DIR/${step}_route

read_libraries
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $RESULTS_DIR/${step}_spliced.def
read_constraints $ECO_SDC_FILE
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_ROUTING_LAYERS

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $prefix.drc.rpt \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
set antennas [check_antennas -report_file $prefix.antennas.txt]

proc count_lines {path pattern} {
  set count 0
  if {[file exists $path]} {
    set file [open $path]
    while {[gets $file line] >= 0} {
      if {[string match $pattern $line]} {
        incr count
      }
    }
    close $file
  }
  return $count
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set file [open $prefix.rounds.txt]
set rounds [lindex [read $file] end]
close $file

set report [open $prefix.summary.txt w]
puts $report [format "%-32s %8d" "router violations" [count_lines $prefix.drc.rpt "violation type:*"]]
puts $report [format "%-32s %8d" "antenna violations" $antennas]
puts $report [format "%-32s %8d" "antenna rounds" $rounds]
puts $report [format "%-32s %8d" "wiring faults" [check_wiring]]
puts $report [format "%-32s %8d" "nets released" [count_lines $prefix.released.txt "?*"]]
puts $report [format "%-32s %8d" "instances" [llength [$block getInsts]]]
close $report

save_checkpoint ${step}_route
