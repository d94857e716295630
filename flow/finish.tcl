# ============================================================================
# finish.tcl
# Timing repair on extracted wires and final views
# ============================================================================

source flow/load.tcl
set ::clock_tree_built 1

# The sign-off's slow corner reads 12% more wire capacitance than the
# extraction rules. This stage repairs against a run-time copy of the slow
# cell view whose capacitance limits are cut by that share, so that every
# load the repair leaves stays within its limit there.
set cell_view [lindex $SLOW_LIB_FILES 0]
set tight_view $RESULTS_DIR/lib/[file tail $cell_view]
file mkdir [file dirname $tight_view]
set in  [open $cell_view]
set out [open $tight_view w]
while {[gets $in line] >= 0} {
  if {[regexp {^(\s*(default_)?max_capacitance\s*:\s*)([0-9.eE+-]+)(\s*;.*)$} $line -> head - value tail]} {
    set line $head[format %.6g [expr {$value / (1.0 + $CAP_MARGIN / 100.0)}]]$tail
  }
  puts $out $line
}
close $in
close $out
set SLOW_LIB_FILES [lreplace $SLOW_LIB_FILES 0 0 $tight_view]
load_checkpoint 10_route
set_propagated_clock [all_clocks]

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_ROUTING_LAYERS
set block  [ord::get_db_block]
set prefix $REPORTS_DIR/11_final

proc slack_line {label} {
  format "%-24s %10.3f %12.3f %10.3f %12.3f" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
}

# Extraction fills the database alone, and the timer reads the wires from
# the SPEF, so each report below reads it back. The constraints are read
# again after it, because the port budgets take their reference register
# from the clock arrivals at the time they are read.
proc annotate_wires {name} {
  extract_parasitics -ext_model_file $::RCX_RULES
  write_spef $::RESULTS_DIR/$name.spef
  read_spef $::RESULTS_DIR/$name.spef
  read_constraints
  set_propagated_clock [all_clocks]
}

set slacks [list [format "%-24s %10s %12s %10s %12s" step "setup WNS" "setup TNS" "hold WNS" "hold TNS"]]
annotate_wires 10_route
lappend slacks [slack_line "routed"]

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

set final_margin [expr {[info exists FINAL_SETUP_MARGIN] ? $FINAL_SETUP_MARGIN : $SETUP_SLACK_MARGIN}]
repair_routed_timing -setup_margin $final_margin -hold_margin $ROUTE_HOLD_MARGIN \
  -extract_args [list -ext_model_file $RCX_RULES -exact]
lappend slacks [slack_line "after routed repair"]

# Extraction drops the router's patches, so the markers are mended and the
# final views are written before the last extraction
set violations [finish_route]
save_checkpoint final
write_verilog -include_pwr_gnd $RESULTS_DIR/final_pg.v
write_verilog $RESULTS_DIR/final.v
annotate_wires final
lappend slacks [slack_line "final"]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $prefix.slack.txt w]
puts $report [join $slacks \n]
close $report

foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -sort_by_slack \
    -fields {fanout capacitance slew} -digits 3 > $prefix.setup_paths_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack \
    -digits 3 > $prefix.hold_paths_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.txt
check_setup -verbose > $prefix.check_setup.txt
set antennas [check_antennas -report_file $prefix.antennas.txt]
set wiring   [check_wiring]

# Signal nets with two or more pins and no wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}

# Macro data and control inputs driven by logic whose net has no diode, as
# where the repair put a hold buffer in front of the pin
set ties [list [lindex $TIEHI_CELL_AND_PORT 0] [lindex $TIELO_CELL_AND_PORT 0]]
set bare 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND} ||
        [regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set masters [lmap other [$net getITerms] { [[$other getInst] getMaster] getName }]
    set tied [expr {[lindex $ties 0] in $masters || [lindex $ties 1] in $masters}]
    if {$ANTENNA_DIODE ni $masters && !$tied} {
      incr bare
    }
  }
}

set supplies 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $prefix.grid_$net.txt}]} {
    incr supplies
  }
}

set unconstrained 0
set report [open $prefix.check_setup.txt]
while {[gets $report line] >= 0} {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoint} $line -> count]} {
    set unconstrained $count
  }
}
close $report

set report [open $prefix.summary.txt w]
puts $report [format "%-32s %8.3f" "setup slack slow ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "%-32s %8.3f" "hold slack ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "%-32s %8d" "router violations" $violations]
puts $report [format "%-32s %8d" "unconstrained endpoints" $unconstrained]
puts $report [format "%-32s %8d" "antenna violations" $antennas]
puts $report [format "%-32s %8d" "macro inputs without a diode" $bare]
puts $report [format "%-32s %8d" "wiring faults" $wiring]
puts $report [format "%-32s %8d" "unrouted nets" $unrouted]
puts $report [format "%-32s %8d" "supply nets in pieces" $supplies]
puts $report [format "%-32s %8d" "instances" [llength [$block getInsts]]]
close $report

