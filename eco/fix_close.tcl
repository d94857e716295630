# ============================================================================
# fix_close.tcl
# Closing of the functional ECO on its routed and extracted layout
# ============================================================================
#
# The repair before routing times estimated wires, and on the routed layout
# the new cones, whose wires cross the die, read slower than it saw; the
# sign-off's slow corner reads 12% more wire capacitance still. This stage
# extracts the routed layout, times the slow corner on a copy of the
# extraction with that capacitance added, and closes the ends that miss the
# margin by sizing up cells on their paths, one cell at a time, keeping
# each change that gains. Hold at the fast corner, on the extraction as it
# is, gets a buffer ahead of each end that misses its margin. Only new cells
# and the old drivers of nets that the ECO touched change. The changed cells
# are legalized with every other cell locked, and their nets are rerouted
# by the route stage that follows.

source eco/settings.tcl
load_eco_checkpoint $RESULTS_DIR/3_route.odb

set block  [ord::get_db_block]
set db     [ord::get_db]
set prefix $REPORTS_DIR/4_close
set slacks [list [format "%-28s %10s %12s %10s %12s" step "setup WNS" "setup TNS" "hold WNS" "hold TNS"]]

proc close_line {label} {
  format "%-28s %10.3f %12.3f %10.3f %12.3f" $label \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
    [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]
}

# ----------------------------------------------------------------------------
# Cells that may change
# ----------------------------------------------------------------------------

set base [dict create]
set file [open $ECO_BASE_DIR/final.def]
set inside 0
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)\s} $line -> name master]} {
    dict set base $name $master
  }
}
close $file
if {![dict size $base]} {
  error "no component read from $ECO_BASE_DIR/final.def"
}

set touched_before [dict create]
set file [open $REPORTS_DIR/2_repair.touched.txt]
foreach name [split [string trim [read $file]] \n] {
  if {$name ne ""} {
    dict set touched_before $name 1
  }
}
close $file

proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# New cells other than clock buffers, and old logic cells that drive a net
# that the ECO touched; old registers and clock cells never change
proc may_change {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master getName] in [concat $::FILL_CELLS $::DECAP_CELLS]
      || [is_clock_cell $inst]} {
    return 0
  }
  if {![dict exists $::base [$inst getName]]} {
    return 1
  }
  if {[$master isSequential]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $::touched_before [$net getName]]} {
      return 1
    }
  }
  return 0
}

proc dont_use {name} {
  foreach pattern $::DONT_USE_CELLS {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Larger drives of the same function, by the kit's names (NAME_DRIVE), that
# the flow may use
set larger_cache [dict create]
proc larger_masters {master} {
  if {[dict exists $::larger_cache [$master getName]]} {
    return [dict get $::larger_cache [$master getName]]
  }
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> stem drive]} {
    return {}
  }
  set sizes {}
  foreach lib [$::db getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^[string map {. \\.} $stem]_(\[0-9\]+)\$" [$other getName] -> size] && $size > $drive
          && [llength [get_lib_cells -quiet [$other getName]]] && ![dont_use [$other getName]]} {
        lappend sizes [list $size $other]
      }
    }
  }
  set larger [lmap entry [lsort -integer -index 0 $sizes] {lindex $entry 1}]
  dict set ::larger_cache [$master getName] $larger
  return $larger
}

# ----------------------------------------------------------------------------
# Extracted wires, with the sign-off's capacitance at the slow corner
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $RCX_RULES
write_spef $RESULTS_DIR/4_close.spef
if {[catch {exec $PYTHON eco/scale_spef.py --spef $RESULTS_DIR/4_close.spef \
      --factor [expr {1.0 + $CAP_MARGIN / 100.0}] --out $RESULTS_DIR/4_close.slow.spef} message]} {
  error $message
}
puts $message
read_spef -corner slow $RESULTS_DIR/4_close.slow.spef
read_spef -corner fast $RESULTS_DIR/4_close.spef
read_constraints $ECO_SDC_FILE
set_propagated_clock [all_clocks]
lappend slacks [close_line "routed"]

# ----------------------------------------------------------------------------
# Setup: cells sized up along the paths that miss the margin
# ----------------------------------------------------------------------------

proc end_slack {pin} {
  get_property $pin slack_max
}

set resized [dict create]
set stuck   [dict create]
set changes 0
while {$changes < $ECO_CLOSE_MOST_CHANGES} {
  set worst_end ""
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $ECO_CLOSE_SETUP_MARGIN -sort_by_slack] {
    set pin [$path_end pin]
    if {![dict exists $stuck [get_full_name $pin]]} {
      set worst_end $path_end
      break
    }
  }
  if {$worst_end eq ""} {
    break
  }
  set end_pin [$worst_end pin]
  set before  [end_slack $end_pin]
  set floor   [expr {min([worst_slack -corner slow -max], $ECO_CLOSE_SETUP_MARGIN)}]
  set best ""
  set best_gain $ECO_CLOSE_LEAST_GAIN
  set seen [dict create]
  foreach pin [[$worst_end path] pins] {
    if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [dict exists $seen [$inst getName]] || ![may_change $inst]} {
      continue
    }
    dict set seen [$inst getName] 1
    set master [$inst getMaster]
    foreach bigger [lrange [larger_masters $master] 0 1] {
      replace_cell [$inst getName] [$bigger getName]
      set gain [expr {[end_slack $end_pin] - $before}]
      if {$gain > $best_gain && [worst_slack -corner slow -max] >= $floor - 1e-6} {
        set best [list $inst $bigger]
        set best_gain $gain
      }
      replace_cell [$inst getName] [$master getName]
    }
  }
  if {$best eq ""} {
    dict set stuck [get_full_name $end_pin] 1
    continue
  }
  lassign $best inst bigger
  if {![dict exists $resized [$inst getName]]} {
    dict set resized [$inst getName] [[$inst getMaster] getName]
  }
  replace_cell [$inst getName] [$bigger getName]
  incr changes
}
lappend slacks [close_line "after sizing"]

# ----------------------------------------------------------------------------
# Hold: a buffer ahead of each end of a touched net that misses the margin
# ----------------------------------------------------------------------------

set hold_buffers {}
set hold_master [$db findMaster $ECO_CLOSE_HOLD_BUFFER]
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max [expr {max($ECO_FIX_HOLD_MARGIN, $ECO_FIX_SCAN_HOLD_MARGIN)}] \
                    -sort_by_slack] {
  set pin  [$path_end pin]
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    continue
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || $iterm eq ""} {
    continue
  }
  set net  [$iterm getNet]
  set inst [$iterm getInst]
  if {$net eq "NULL"} {
    continue
  }

  # Scan inputs of old registers take a delay cell too: the new clock
  # buffers and the new wires beside the clock nets move the launch and
  # capture of chain links between old registers, and the sign-off read
  # their hold up to 0.06 ns below this timing, while shift setup is free
  set end_hold  [get_property $pin slack_min]
  set scan_link [expr {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"}]
  set untouched [expr {![dict exists $touched_before [$net getName]] && [dict exists $base [$inst getName]]}]
  if {$untouched && !($scan_link && $end_hold < $ECO_FIX_SCAN_HOLD_MARGIN)} {
    continue
  }
  if {!$untouched && $end_hold >= $ECO_FIX_HOLD_MARGIN} {
    continue
  }
  # A delay cell's slow edge breaks an SRAM input's slew limit, and the
  # SRAMs' inputs hold by their own margins
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set setup_before [get_property $pin slack_max]
  set hold_before  [get_property $pin slack_min]
  set index  [expr {[llength $hold_buffers] + 1}]
  set buffer [odb::dbInst_create $block $hold_master ${ECO_FIX_PREFIX}hold_$index]
  set branch [odb::dbNet_create $block ${ECO_FIX_PREFIX}holdnet_$index]
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $iterm connect $branch
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  lappend hold_buffers [list $buffer $name [$net getName] [$branch getName]]
  puts [format "hold buffer %s ahead of %s: hold %.3f -> %.3f ns, setup %.3f -> %.3f ns" [$buffer getName] $name \
    $hold_before [get_property $pin slack_min] $setup_before [get_property $pin slack_max]]
}
lappend slacks [close_line "after hold buffers"]

# ----------------------------------------------------------------------------
# Placement of changed cells
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $FILL_CELLS} {
    odb::dbInst_destroy $inst
  }
}
set movable [dict create]
dict for {name master} $resized {
  dict set movable $name 1
}
foreach entry $hold_buffers {
  dict set movable [[lindex $entry 0] getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set start [dict create]
foreach name [dict keys $movable] {
  dict set start $name [[$block findInst $name] getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
filler_placement $FILL_CELLS
# The routed database was read from DEF and holds no connection rules, so
# the cells' supply pins of new cells and fill are named here
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered} {
  error "$unpowered supply pins on no net after the global connection"
}

set largest 0
dict for {name location} $start {
  lassign $location x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set largest [expr {max($largest, abs($x1 - $x0) + abs($y1 - $y0))}]
}

# ----------------------------------------------------------------------------
# Touched nets, global route and timing of the result
# ----------------------------------------------------------------------------

set touched [dict create]
foreach name [dict keys $movable] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# The router takes the nets that it keeps from their guides, so the routed
# layout is routed globally once before the touched nets are opened
global_route -allow_congestion
set start_guides $RESULTS_DIR/4_close.start.guide
write_guides $start_guides
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $prefix.congestion.rpt
write_guides $RESULTS_DIR/4_close.guide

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
set merged [read_guide_file $start_guides]
dict for {net body} [read_guide_file $RESULTS_DIR/4_close.guide] {
  dict set merged $net $body
}
set file [open $RESULTS_DIR/4_close.guide w]
dict for {net body} $merged {
  puts -nonewline $file "$net\n$body"
}
close $file

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $prefix.slack.txt w]
puts $report "Slow corner with the extraction's wire capacitance times [expr {1.0 + $CAP_MARGIN / 100.0}], fast corner as extracted;"
puts $report "the last row times the changed cells on the routed wires that they had before this stage"
puts $report [join $slacks \n]
close $report

set report [open $prefix.cells.txt w]
puts $report [format "%-56s %-20s %-20s" cell from to]
dict for {name master} $resized {
  puts $report [format "%-56s %-20s %-20s" $name $master [[[$block findInst $name] getMaster] getName]]
}
foreach entry $hold_buffers {
  lassign $entry buffer end net branch
  puts $report [format "%-56s %-20s %-20s" [$buffer getName] added "$ECO_CLOSE_HOLD_BUFFER ahead of $end"]
}
close $report

set report [open $prefix.summary.txt w]
puts $report [format "%-36s %8d" "cells sized up" [dict size $resized]]
puts $report [format "%-36s %8d" "sizing steps" $changes]
puts $report [format "%-36s %8d" "hold buffers added" [llength $hold_buffers]]
puts $report [format "%-36s %8d" "ends left below the setup margin" [dict size $stuck]]
puts $report [format "%-36s %8.2f" "largest legalization move um" [expr {$largest / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
puts $report [format "%-36s %8d" "nets rerouted" [dict size $touched]]
close $report

# The route stage reads the cells that changed here and the nets to route
foreach {kind names} [list added [lmap entry $hold_buffers {[lindex $entry 0] getName}] \
                           resized [dict keys $resized] moved {}] {
  set file [open $prefix.$kind.txt w]
  puts $file [join [lsort $names] \n]
  close $file
}
set file [open $prefix.touched.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

save_checkpoint 4_close
