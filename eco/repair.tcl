# ============================================================================
# repair.tcl
# Port buffers, repair and incremental global route
# ============================================================================

source eco/settings.tcl
load_eco_checkpoint $RESULTS_DIR/1_pins.odb

foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_wire_rc -clock -layers $CLOCK_WIRE_LAYERS

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set core   [$block getCoreArea]
set prefix $REPORTS_DIR/2_repair
set slacks [list [format "%-24s %10s %12s %10s %12s" step "setup WNS" "setup TNS" "hold WNS" "hold TNS"]]

# ----------------------------------------------------------------------------
# Cells at the base
# ----------------------------------------------------------------------------

remove_fillers

set base [dict create]
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

global_route -start_incremental

# Each moved port gets a buffer of its own beside its new pin, so that the
# long wire from the second register stage ends inside the block.
set moved_nets {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match $ECO_MOVED_PORTS $name]} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$core yMin] / double($dbu) + $ROW_HEIGHT / 2.0}]
  set base_name $ECO_NAME_PREFIX[string map {[ _ ] {}} $name]
  insert_buffer -buffer_cell $ECO_PORT_BUFFER -net [$bterm getNet] -location [list $x $y] \
    -buffer_name $base_name -net_name $base_name
  lappend moved_nets [$bterm getNet]
}
puts "[llength $moved_nets] port buffers inserted"

# ----------------------------------------------------------------------------
# Repair of the moved ports' nets
# ----------------------------------------------------------------------------

# Repair is held to the nets from the second register stage to the new pins.
# Everything else is marked dont_touch for the time of the repair, because
# the estimates of untouched routed nets are coarser than their extraction
# and would draw buffers and resizes into paths that the ECO does not change.
set eco_nets [dict create]
foreach net $moved_nets {
  dict set eco_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $base [$inst getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          dict set eco_nets [[$input getNet] getName] 1
        }
      }
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {![dict exists $eco_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $base [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

estimate_parasitics -placement
lappend slacks [slack_line "port buffers"]
repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
lappend slacks [slack_line "after setup repair"]
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
lappend slacks [slack_line "after hold repair"]

foreach object $held {
  $object setDoNotTouch 0
}
puts "[dict size $eco_nets] nets open to repair"

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

# Every cell of the base that kept its master is locked, so that only new
# and resized cells find sites; each gets its own status back afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base $name] && [lindex [dict get $base $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Changes and touched nets
# ----------------------------------------------------------------------------

set changes [dict create added {} resized {} moved {} removed {}]
set touched [dict create]
foreach net $moved_nets {
  dict set touched [$net getName] $net
}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $base $name]} {
    set kind added
  } else {
    lassign [dict get $base $name] base_master base_location
    if {$base_master ne $master} {
      set kind resized
    } elseif {$base_location ne [$inst getLocation]} {
      set kind moved
    } else {
      continue
    }
  }
  dict lappend changes $kind [list $name $master]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $base] {
  if {[$block findInst $name] eq "NULL"} {
    dict lappend changes removed [list $name [lindex [dict get $base $name] 0]]
  }
}

# Wires of every touched net are taken up, so that the incremental route
# lays them anew from the new pins and cells.
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental -congestion_report_file $prefix.congestion.rpt
write_guides $RESULTS_DIR/2_repair.guide
estimate_parasitics -global_routing
lappend slacks [slack_line "rerouted globally"]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $prefix.slack.txt w]
puts $report [join $slacks \n]
close $report

set report [open $prefix.changes.txt w]
puts $report [format "%-10s %-24s %8s" kind cell count]
foreach kind {added resized moved removed} {
  set by_master [dict create]
  foreach entry [dict get $changes $kind] {
    dict incr by_master [lindex $entry 1]
  }
  foreach master [lsort [dict keys $by_master]] {
    puts $report [format "%-10s %-24s %8d" $kind $master [dict get $by_master $master]]
  }
  puts $report [format "%-10s %-24s %8d" $kind total [llength [dict get $changes $kind]]]
}
puts $report [format "%-35s %8d" "nets rerouted" [dict size $touched]]
puts $report [format "%-35s %8d" "nets with old wires taken up" $destroyed]
close $report

foreach kind {added resized moved removed} {
  set names [lmap entry [dict get $changes $kind] {lindex $entry 0}]
  set report [open $prefix.$kind.txt w]
  puts $report [join [lsort $names] \n]
  close $report
}

# The route stage holds every net that is not on this list
set report [open $prefix.touched.txt w]
puts $report [join [lsort [dict keys $touched]] \n]
close $report

save_checkpoint 2_repair
