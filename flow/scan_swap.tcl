# ============================================================================
# scan_swap.tcl
# Replaces every flop by its scan twin
# ============================================================================

source flow/load.tcl
load_checkpoint 2_floorplan

set block   [ord::get_db_block]
set db      [ord::get_db]
set enable  [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
set twins   [dict create]
foreach {plain scan} $SCAN_FLOP_MAP {
  dict set twins $plain [$db findMaster $scan]
}

# The router has no scan command and a flop cannot change its pin list in
# place, so each flop is rebuilt under its own name with the same nets.
set swapped [dict create]
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} {
    continue
  }
  set name  [$inst getName]
  set nets  {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_plain"
  set twin [odb::dbInst_create $block [dict get $twins $plain] $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable
  dict incr swapped $plain
}

set report [open $REPORTS_DIR/3_scan_swap.txt w]
dict for {plain count} $swapped {
  puts $report [format "%-20s -> %-20s %8d" $plain [[dict get $twins $plain] getName] $count]
}
set left 0
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    incr left
  }
}
puts $report [format "%-45s %8d" "flops left without scan" $left]
close $report
if {$left} {
  error "$left flops were not swapped"
}

save_checkpoint 3_scan
