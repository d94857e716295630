# ============================================================================
# pins.tcl
# Pass-through outputs moved to the east half
# ============================================================================

source eco/settings.tcl
load_eco_checkpoint $ECO_BASE_DIR/final.odb

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set prefix $REPORTS_DIR/1_pins

# ----------------------------------------------------------------------------
# Pins at the base
# ----------------------------------------------------------------------------

set pins {}
foreach bterm [$block getBTerms] {
  if {![string match $ECO_MOVED_PORTS [$bterm getName]]} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMin] != [$die yMin]} {
    error "[$bterm getName] is not on the south edge at the base"
  }
  lappend pins [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] [[$box getTechLayer] getName]]
}
set pins [lsort -integer -index 1 $pins]
if {![llength $pins]} {
  error "no port matches $ECO_MOVED_PORTS"
}
set layers [lsort -unique [lmap pin $pins {lindex $pin 2}]]
if {[llength $layers] != 1} {
  error "pass-through outputs on several layers at the base: $layers"
}
set layer [lindex $layers 0]

# ----------------------------------------------------------------------------
# New places
# ----------------------------------------------------------------------------

# Each pin keeps the gap to its neighbour that it had at the base. The one
# gap at the base that jumps from the front-end strip to the open centre
# closes to the least pitch on the track grid.
set track   [expr {round($SITE_WIDTH * $dbu)}]
set least   [expr {int(ceil($PIN_MIN_PITCH * $dbu / $track)) * $track}]
set start   [expr {([$die xMin] + [$die xMax]) / 2 + round($PIN_EDGE_CLEARANCE * $dbu)}]
set start   [expr {int(ceil(double($start) / $track)) * $track}]
set places  [list $start]
set jumps   0
foreach left [lrange $pins 0 end-1] right [lrange $pins 1 end] {
  set gap [expr {[lindex $right 1] - [lindex $left 1]}]
  if {$gap > 2 * $PIN_MIN_PITCH * $dbu} {
    set gap $least
    incr jumps
  }
  lappend places [expr {[lindex $places end] + $gap}]
}

# No wire reaches a pin under a macro, so the row of pins must end short of
# any macro that stands on the south edge of the core.
set clear [expr {round($PIN_EDGE_CLEARANCE * $dbu)}]
set first [lindex $places 0]
set last  [lindex $places end]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] > round([lindex $MACRO_PLACE_HALO 1] * $dbu)} {
    continue
  }
  if {$first < [$box xMax] + $clear && $last > [$box xMin] - $clear} {
    error "pass-through outputs from [expr {$first / double($dbu)}] to [expr {$last / double($dbu)}] um reach under [$inst getName]"
  }
}
if {$last > [$die xMax] - $clear} {
  error "pass-through outputs run past the south-east corner"
}

# ----------------------------------------------------------------------------
# Move
# ----------------------------------------------------------------------------

set report [open $prefix.txt w]
puts $report [format "%-20s %-8s %10s %10s" port layer "base um" "eco um"]
foreach pin $pins x $places {
  lassign $pin name base
  place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] 0] -force_to_die_boundary
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set placed [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$placed != $x} {
    error "$name placed at [expr {$placed / double($dbu)}] um instead of [expr {$x / double($dbu)}] um"
  }
  puts $report [format "%-20s %-8s %10.2f %10.2f" $name $layer [expr {$base / double($dbu)}] [expr {$x / double($dbu)}]]
}
puts $report [format "%d pins, %d gap closed, %.2f to %.2f um" [llength $pins] $jumps \
  [expr {$first / double($dbu)}] [expr {$last / double($dbu)}]]
close $report

save_checkpoint 1_pins
