# ============================================================================
# final.tcl
# Final views, extraction and timing of the ECO
# ============================================================================

source eco/settings.tcl
# The routed layout of the last route stage: 3_route, or 5_route after a
# closing stage
set routed [expr {[info exists ::env(ECO_FINAL_FROM)] ? $::env(ECO_FINAL_FROM) : "3_route"}]
load_eco_checkpoint $RESULTS_DIR/$routed.odb

set block  [ord::get_db_block]
set prefix $REPORTS_DIR/4_final

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the views are written first
save_checkpoint final
write_verilog -include_pwr_gnd $RESULTS_DIR/final_pg.v
write_verilog $RESULTS_DIR/final.v

# ----------------------------------------------------------------------------
# Cells against the frozen base
# ----------------------------------------------------------------------------

# The base's DEF lists each component as name, master and place. Fill is
# laid anew around the new cells and is not counted.
set base [dict create]
set file [open $ECO_BASE_DIR/final.def]
set inside 0
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> name master x y]} {
    dict set base $name [list $master $x $y]
  }
}
close $file
if {![dict size $base]} {
  error "no placed component read from $ECO_BASE_DIR/final.def"
}

set counts  [dict create]
set present [dict create]
set stage_2 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  dict set present $name 1
  if {$master in $FILL_CELLS} {
    continue
  }
  if {$master in $DECAP_CELLS} {
    if {![dict exists $base $name]} {
      dict incr counts "decap added $master"
    }
    continue
  }
  if {![dict exists $base $name]} {
    dict incr counts "added $master"
    continue
  }
  if {[string match $ECO_STAGE_2_REGISTERS $name] && [[$inst getMaster] isSequential]} {
    incr stage_2
  }
  lassign [dict get $base $name] base_master x y
  lassign [$inst getLocation] now_x now_y
  if {$base_master ne $master} {
    dict incr counts "resized $master"
  } elseif {$x != $now_x || $y != $now_y} {
    dict incr counts "moved $master"
  } else {
    continue
  }
  if {[string match $ECO_STAGE_2_REGISTERS $name]} {
    error "$name of the second register stage changed"
  }
}
if {!$stage_2} {
  error "no register matches $ECO_STAGE_2_REGISTERS"
}
dict for {name entry} $base {
  set master [lindex $entry 0]
  if {![dict exists $present $name] && $master ni $FILL_CELLS} {
    if {$master in $DECAP_CELLS} {
      dict incr counts "decap removed $master"
    } else {
      dict incr counts "removed $master"
    }
  }
}

set report [open $prefix.changes.txt w]
puts $report [format "%-10s %-24s %8s" kind cell count]
set changed 0
foreach kind {added resized moved removed} {
  set total 0
  foreach key [lsort [dict keys $counts "$kind *"]] {
    puts $report [format "%-10s %-24s %8d" $kind [lindex $key 1] [dict get $counts $key]]
    incr total [dict get $counts $key]
  }
  puts $report [format "%-10s %-24s %8d" $kind total $total]
  if {$kind ne "removed"} {
    incr changed $total
  } else {
    set removed $total
  }
}
foreach key [lsort [dict keys $counts "decap *"]] {
  puts $report [format "%-16s %-18s %8d" [lrange $key 0 1] [lindex $key 2] [dict get $counts $key]]
}
puts $report [format "%-35s %8d" "added, resized and moved" $changed]
puts $report [format "%-35s %8d" "added, removed, resized and moved" [expr {$changed + $removed}]]
close $report

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

time_extracted $RESULTS_DIR/final.spef

set report [open $prefix.summary.txt w]
foreach corner {slow fast} {
  puts $report [format "%-36s %8.3f" "setup slack $corner ns" [worst_slack -corner $corner -max]]
  puts $report [format "%-36s %8.3f" "hold slack $corner ns" [worst_slack -corner $corner -min]]
}
puts $report [format "%-36s %8d" "added, resized and moved cells" $changed]
puts $report [format "%-36s %8d" "added, removed, resized and moved" [expr {$changed + $removed}]]
puts $report [format "%-36s %8d" "second-stage registers in place" $stage_2]
puts $report [format "%-36s %8d" "instances" [llength [$block getInsts]]]
close $report

foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -sort_by_slack \
    -fields {fanout capacitance slew} -digits 3 > $prefix.setup_paths_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack \
    -digits 3 > $prefix.hold_paths_$corner.txt
}

# Paths of the changed budgets and of the moved pins
set c1_outputs [get_ports {c1_data[*] c1_erase[*] c1_first c1_valid}]
report_checks -corner slow -path_delay max -from [get_ports det_*] -fields {capacitance slew} -digits 3 \
  > $prefix.detector_inputs.txt
report_checks -corner slow -path_delay max -to $c1_outputs -fields {capacitance slew} -digits 3 \
  > $prefix.c1_outputs.txt
report_checks -corner slow -path_delay max -to [get_ports $ECO_MOVED_PORTS] -fields {capacitance slew} -digits 3 \
  > $prefix.moved_ports_setup.txt
report_checks -corner fast -path_delay min -to [get_ports $ECO_MOVED_PORTS] -digits 3 \
  > $prefix.moved_ports_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.txt
