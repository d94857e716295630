# ============================================================================
# route.tcl
# Detailed routing of the touched nets around held wiring
# ============================================================================

source eco/settings.tcl

# The stage routes the nets that the stage FROM touched, as step STEP
set from   [expr {[info exists ::env(ECO_ROUTE_FROM)] ? $::env(ECO_ROUTE_FROM) : "2_repair"}]
set step   [expr {[info exists ::env(ECO_ROUTE_STEP)] ? $::env(ECO_ROUTE_STEP) : "3"}]
set prefix $REPORTS_DIR/${step}_route

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

# The router moves sound wires aside and bridges antennas on any regular
# net, whatever its dont_touch flag. Every net that the repair stage left
# alone is therefore read as special wiring, which the router keeps, unless
# its Metal1 or Metal2 lies at a pin of a new cell or of a moved port. Such a
# net is released so that the pin can be reached.
puts [exec $PYTHON eco/held_nets.py hold --def $RESULTS_DIR/$from.def \
  --touched $REPORTS_DIR/$from.touched.txt --lef $TECH_LEF --cell-lef $SC_LEF \
  --cells $REPORTS_DIR/$from.added.txt $REPORTS_DIR/$from.resized.txt $REPORTS_DIR/$from.moved.txt \
  --ports $ECO_MOVED_PORTS --clock-guard {*}$ECO_CLOCK_GUARD \
  --released $prefix.released.txt --guides $RESULTS_DIR/$from.guide \
  --guides-out $RESULTS_DIR/${step}_held.guide --out $RESULTS_DIR/${step}_held.def]

read_libraries
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $RESULTS_DIR/${step}_held.def
read_constraints $ECO_SDC_FILE
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_ROUTING_LAYERS
read_guides $RESULTS_DIR/${step}_held.guide

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The router's own count includes the held wiring, whose patches stand
# alone as special shapes. The splice stage counts on the whole layout.
proc route_detail {} {
  detailed_route -output_drc $::prefix.held_drc.rpt \
    -bottom_routing_layer $::MIN_ROUTING_LAYER -top_routing_layer $::MAX_ROUTING_LAYER \
    -or_seed 1 -verbose 1
}

route_detail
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
  route_detail
  set antennas [check_antennas -report_file $prefix.antennas.txt]
}

# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

write_def $RESULTS_DIR/${step}_routed.def
puts [exec $PYTHON eco/held_nets.py splice --def $RESULTS_DIR/$from.def \
  --routed $RESULTS_DIR/${step}_routed.def --out $RESULTS_DIR/${step}_spliced.def]

set report [open $prefix.rounds.txt w]
puts $report [format "%-32s %8d" "antenna rounds" $round]
close $report
