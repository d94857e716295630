# ============================================================================
# fix_repair.tcl
# Repair of the changed cones and incremental global route
# ============================================================================

source eco/settings.tcl
load_eco_checkpoint $RESULTS_DIR/1_patch.odb

foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_wire_rc -clock -layers $CLOCK_WIRE_LAYERS

set block  [ord::get_db_block]
set prefix $REPORTS_DIR/2_repair
set slacks [list [format "%-24s %10s %12s %10s %12s" step "setup WNS" "setup TNS" "hold WNS" "hold TNS"]]

# ----------------------------------------------------------------------------
# Cells at the base
# ----------------------------------------------------------------------------

# The frozen layout's DEF lists each component as name, master and place
set base [dict create]
set file [open $ECO_BASE_DIR/final.def]
set inside 0
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> name master x y]} {
    dict set base $name [list $master [list $x $y]]
  }
}
close $file
if {![dict size $base]} {
  error "no placed component read from $ECO_BASE_DIR/final.def"
}

proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The timing ECO's database carries no global routes, and the router takes
# the nets that it reroutes beside changed cells from their guides, so such
# a start is routed globally once first
set guided 0
set signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    incr signal
    if {[llength [$net getGuides]]} {
      incr guided
    }
  }
}
set start_guides ""
if {$guided < $signal / 2} {
  global_route -allow_congestion
  set start_guides $RESULTS_DIR/2_start.guide
  write_guides $start_guides
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Repair of the changed cones
# ----------------------------------------------------------------------------

# Repair is held to the nets of new cells and of the changed cone roots,
# with their drivers. Everything else is marked dont_touch for the time of
# the repair, because the estimates of untouched routed nets are coarser
# than their extraction and would draw buffers and resizes into paths that
# the ECO does not change.
set eco_nets [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $base [$inst getName]] && ![string match $ECO_FIX_PREFIX*clkbuf* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set eco_nets [$net getName] 1
      }
    }
  }
}
set file [open $REPORTS_DIR/1_patch.roots.txt]
foreach name [split [string trim [read $file]] \n] {
  if {$name ne ""} {
    dict set eco_nets $name 1
  }
}
close $file
set held {}
foreach net [$block getNets] {
  if {![dict exists $eco_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set drivers [dict create]
dict for {name value} $eco_nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drivers [[$iterm getInst] getName] 1
    }
  }
}
# Registers and clock cells of the base are never resized or moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base $name] && (![dict exists $drivers $name] || [[$inst getMaster] isSequential]
      || [is_clock_cell $inst]) && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

# The repair legalizes its buffers by moving neighbours, dont_touch or not,
# so every cell of the base is locked in place while it runs
set pinned {}
foreach inst [$block getInsts] {
  if {[dict exists $base [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend pinned $inst
  }
}

# The worst ends of the start layout lie on held paths that the repair may
# not change (the track buffers' read paths), and a repair that goes by the
# worst end alone stops there; each end within reach is closed instead
set_opt_config -close_reachable 1
estimate_parasitics -placement
lappend slacks [slack_line "patched"]
repair_design
repair_timing -setup -setup_margin $ECO_FIX_SETUP_MARGIN
lappend slacks [slack_line "after setup repair"]
repair_timing -hold -hold_margin $ECO_FIX_HOLD_MARGIN
lappend slacks [slack_line "after hold repair"]

foreach object $held {
  $object setDoNotTouch 0
}
foreach inst $pinned {
  $inst setPlacementStatus PLACED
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
  if {[dict exists $base $name] && [$inst getPlacementStatus] eq "PLACED"
      && (([lindex [dict get $base $name] 0] eq [[$inst getMaster] getName]
           && [lindex [dict get $base $name] 1] eq [$inst getLocation])
          || [[$inst getMaster] isSequential] || [is_clock_cell $inst])} {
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
set file [open $REPORTS_DIR/1_patch.touched.txt]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$name ne "" && $net ne "NULL"} {
    dict set touched $name $net
  }
}
close $file
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [[$inst getMaster] getName] in $DECAP_CELLS} {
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
  if {[lindex [dict get $base $name] 0] ni [concat $FILL_CELLS $DECAP_CELLS] && [$block findInst $name] eq "NULL"} {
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

# The incremental route writes guides of the nets that it routed alone, so
# the start's guides are added for the other nets
proc read_guide_file {path} {
  set guides [dict create]
  set file [open $path]
  set net ""
  set body ""
  while {[gets $file line] >= 0} {
    if {$net eq ""} {
      set net $line
      set body ""
    } elseif {$line eq ")"} {
      dict set guides $net "$body)\n"
      set net ""
    } else {
      append body "$line\n"
    }
  }
  close $file
  return $guides
}
if {$start_guides ne ""} {
  set merged [read_guide_file $start_guides]
  dict for {net body} [read_guide_file $RESULTS_DIR/2_repair.guide] {
    dict set merged $net $body
  }
  set file [open $RESULTS_DIR/2_repair.guide w]
  dict for {net body} $merged {
    puts -nonewline $file "$net\n$body"
  }
  close $file
}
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
