# ============================================================================
# activity_power.tcl
# Power of the final layout from a simulated run's activity
# ============================================================================

source flow/settings.tcl

set saif   $::env(ACTIVITY_LIST)
set report $::env(ACTIVITY_REPORT)
set stage  [expr {[info exists ::env(ACTIVITY_STAGE)] ? $::env(ACTIVITY_STAGE) : "final"}]

# ----------------------------------------------------------------------------
# Typical corner views
# ----------------------------------------------------------------------------

read_liberty $PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $SRAM_DIR/lib/${TRACK_BUFFER}_typ_1p20V_25C.lib
read_liberty $SRAM_DIR/lib/${ALIGN_BUFFER}_typ_1p20V_25C.lib

read_db $RESULTS_DIR/$stage.odb
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
read_spef $RESULTS_DIR/$stage.spef

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------

# The simulator's activity names nets, not cell pins, so each net's toggles
# and duty go on every pin of the net. Pins that no net names keep the
# propagated activity, and their count is reported beside the power.
set missing 0
set nets 0
set list [open $saif]
while {[gets $list line] >= 0} {
  lassign $line name activity duty
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    incr missing
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -activity $activity -duty $duty
  }
  foreach port [get_ports -quiet $name] {
    set_power_activity -input_ports $port -activity $activity -duty $duty
  }
  incr nets
}
close $list
set out [open $report w]
puts $out "activity $saif, $nets nets annotated, $missing not found"
puts $out "layout   $RESULTS_DIR/$stage.odb"
close $out
report_activity_annotation > $report.annotation
report_power > $report.power
